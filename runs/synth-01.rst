synth-01: tracker size from the first synthesis
===============================================

The tracker size was chosen from trial synthesis of the slice at 1.176 ns with
the SS libraries, before the outline was set. The slice estimate is 24,000 cells,
and the tracker may have 16 to 48 entries.

.. list-table::
   :header-rows: 1

   * - Tracker entries
     - Cells
     - Registers
   * - 16
     - 10,301
     - 3,202
   * - 32
     - 12,111
     - 3,653
   * - 48
     - 13,807
     - 4,104

Every count includes the 12 macros, and each is far below the estimate. 48
entries come nearest to 24,000 and were taken. Unlike a smaller tracker they
remove no function: a third page's lines can wait for their acknowledge while
both page buffers work. The throughput figure of the workload at 48 entries is
recorded with the bench results.

The project's own synthesis script, which keeps every register by name, then
gave 13,749 cells and 4,115 registers at 48 entries (run slice-05). The count is
low against the estimate, and no logic was added to reach it.
