bench-04: proof that survivor 105 of the packer changes no output
=================================================================

The top's control draw of the 850 MHz grade (signoff-15) left one survivor:

.. code-block:: text

   survivor 105 (control): rtl/slice/wab_slice_packer.sv:208: u_slice_se.u_packer.nominate stuck at 1 in 'nominate && current == 1'(b)', in the logic of u_slice_se.u_packer.g_buffer[1].g_line[5].u_gate.enable

With this mutant, the clock gate of line entry 5 of buffer 1 opens in every
cycle where buffer 1 is current and the low four bits of its count are 5. A
normal gate opens only when a line is nominated. Each extra load takes
whatever the nomination bus carries. Line 5 goes out in beat 2 of its page,
and only when the page's count is above 5. The count leaves 5 only through a
nomination, which loads line 5 in both packers alike. It comes back to 5 only
after the buffer is opened again, and that clears the count first. The one
other count with 5 in its low bits is 21, and the count cannot pass 16 while
nominations need a free slot. The proof below shows this holds for every input
sequence that the pipeline can give.

Set-up
------

The proof compares two copies of the packer, the RTL as written and a copy in
which line 208 reads ``((b == 1 && slot == 5) || nominate) && current ==
1'(b) && ...``. That copy changes the one enable that the survivor's line
names. Yosys builds a miter of both copies, and ABC's ``dprove`` proves that
its output is never asserted. Only one input is constrained. Every other
input is left free, which covers more sequences than the slice can produce.

.. list-table::
   :header-rows: 1
   :widths: 20 34 46

   * - Item
     - In the proof
     - Reason, from the RTL that drives the packer
   * - ``nominate``
     - ``nominate_request && slot_available``
     - The packer's ``nominate`` is the pipeline's ``allocate``
       (``wab_slice.sv:256``, ``wab_slice_pipeline.sv:391``), which is
       asserted only with ``slot_available`` (``wab_slice_pipeline.sv:361``).
       That signal is the packer's own output (``wab_slice.sv:203`` and
       ``260``).
   * - ``nominate_tag``, ``nominate_set``, ``nominate_mask``
     - free in every cycle
     - the pipeline's ``allocate_*`` data (``wab_slice_pipeline.sv:392`` to
       ``405``), on which the packer places no rule
   * - ``pass_close``, ``hold_active``
     - free
     - pipeline registers (``wab_slice_pipeline.sv:431`` and ``452``)
   * - ``fill_valid``, ``fill_data``, ``page_credit``, ``ack_page``
     - free
     - the slice's input registers on its pins (``wab_slice.sv:103`` to
       ``129`` and ``141`` to ``143``)
   * - ``rst_n``, ``scan_en``
     - free
     - the slice's pins (``wab_slice.sv:7``, ``8``, ``254``, ``255``). A reset
       may come in any cycle, and the test enable opens every gate.
   * - Clock
     - one clock, every register moves in every cycle
     - Every register of the packer is on ``clk`` (``wab_slice_packer.sv:100``,
       ``129``, ``140``, ``157``, ``175``) or behind one of its 33 clock gates
       (``206`` to ``215`` for the line entries, ``246`` to ``255`` for
       ``pg_data``).
   * - Clock gates
     - read as enables (``formalff -declockgate``), so a gated register loads
       at an edge where ``ENA | SE`` was 1
     - The cell model (``tb/cells/ICGx1_ASAP7_75t_R.sv:12`` to ``18``) latches
       ``ENA | SE`` while ``CLK`` is low and passes the edge when the latch
       holds 1. The script stops if a gate latch is left.
   * - Page SRAMs
     - cut out. Their read data are inputs shared by both copies. Their clock,
       enable, write, address and write data are outputs, compared like the
       packer's.
     - An SRAM's read data depend only on the history of its pins. If the pins
       agree in every cycle, both copies read the same data, whatever the SRAM
       holds. Free read data also cover the model's inverted data after an idle
       cycle (``tb/macros/fakeram_256x64.sv``).
   * - Start
     - every register at 0
     - the reset state for the registers that have a reset. The sign-off's own
       mutant analysis also starts from zeros (sign-off help, section mutants).
   * - Comparison
     - every output and SRAM pin in every cycle, valid or not
     - The mutant check counts an output in every cycle.
   * - Undefined bits
     - tied to 0 in both copies
     - the padding of indexed selects, which no index reaches (a 1-bit buffer
       index into two entries, a 4-bit slot index into sixteen), and proc's
       branches that a later assignment overrides

The miter has 430 inputs, 2,440 registers (1,220 for each copy) and 18,171
AND nodes. ABC's register correspondence brings it down to 389 registers.

To repeat the proof, run::

   make prove-packer

The target runs ``scripts/prove_packer.sh``, which writes the mutated copy for
each case and builds the miter with ``scripts/prove_packer.ys`` around the
environment ``scripts/prove_packer_env.sv``. It then runs ``dprove`` with the
time limit of its last stage raised from 60 s to 600 s, and the whole call
limited to 900 s (``PROVE_LIMIT_S``). A counterexample is replayed on the
word-level miter and summarized by ``scripts/prove_packer_trace.py``. The
target fails unless survivor 105 is proven equal and line 0 gives a
counterexample. An undecided answer fails either case. Everything is written
under ``build/prove-packer/``.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 22 18 12 30 18

   * - Case
     - Mutated enable
     - Expected
     - ABC's answer
     - Time
   * - ``survivor-105``
     - buffer 1, line 5
     - equal
     - equivalent
     - 43.4 to 61.5 s over three runs
   * - ``line-0``
     - buffer 0, line 0
     - differ
     - not equivalent, output asserted in frame 674
     - 14.6 to 20.0 s
   * - survivor 105 without the nomination rule (run once, not in the target)
     - buffer 1, line 5
     - differ
     - not equivalent, output asserted in frame 461
     - 34.1 s

The whole target took 1 min 17 s to 1 min 50 s, with Yosys and ABC on one
thread each. The spread comes from the machine's load. For survivor 105, BMC
found no failure in 20 frames and interpolation was undecided, and
property-directed reachability then closed the proof (first run):

.. code-block:: text

   No output failed in 19 frames.  Time =     0.47 sec
   Latch-corr (I= 16):   Latches =   501. Nodes =   3305. Time =     0.46 sec
   Property UNDECIDED after interpolation.  Time =    17.51 sec
   Invariant F[268] : 270 clauses with 0 flops (out of 389) (cex = 0, ave = 26.99)
   Verification of invariant with 270 clauses was successful.  Time =     0.00 sec
   Networks are equivalent.  Time =    53.71 sec

Survivor 105 changes no output of the packer and no pin of its SRAMs under
the pipeline's nomination rule. The rest of the slice sees only these outputs,
so the mutant changes no output of the block either.

The set-up fails on a bad input
-------------------------------

The same change on line 0 of buffer 0 does change an output. When a page
closes with 16 lines, the low four bits of its count are 0 again. The mutant
then reloads line 0 from the nomination bus, and beat 1 carries lines 0 to 3.
The target's summary of ABC's trace:

.. code-block:: text

   prove-packer: line-0: Networks are NOT EQUIVALENT.  Time =    19.24 sec
   prove-packer: line-0: trace of 675 cycles, outputs differ first in cycle 674
   prove-packer: line-0:   pg_data: gold 0x10000000100000001000000010, gate 0x10000000100000001000000000
   prove-packer: line-0:   buffer 0 line 0 differs from cycle 671, loaded by the mutant alone with the count at 16
   prove-packer: line-0:   cycle 669: buffer 0 closes with 16 lines
   prove-packer: line-0:   cycle 671: buffer 0 sends beat 0 with 16 lines (523 credits so far)
   prove-packer: line-0:   cycle 672: reset low to the end
   prove-packer: line-0:   cycle 673: test enable high to cycle 673

The trace is not the shortest. It sends two pages of one line first, and it
raises the test enable for two single cycles. The second comes during a final
reset and opens the data register's gate, so beat 1 still reaches
``pg_data``. The fault does not depend on these cycles: any page of 16 lines in buffer 0 shows
it, and the bench catches this mutant on every full page (bench-02). The
trace was replayed once in the simulator on the RTL as written, with the
clock-gate cell model and the SRAM model and every register started at 0.
``pg_data`` differed in cycle 674 with the same two values, so the set-up's
abstractions did not make this difference up.

Without the nomination rule (``nominate`` driven straight from the free
input), survivor 105 gets a counterexample too. Nominations go on after
buffer 1 has closed with 13 lines. Its count reaches 21, whose low four bits
are 5, and the mutant reloads line 5. The page then goes out with a count of
21, and beat 2 differs in bits 63:32. The rule at
``wab_slice_pipeline.sv:361`` is what keeps the mutant harmless. The sign-off's
analysis replaces a mutant only when it changes no output under any inputs,
so it keeps survivor 105 in its count.

Not proven
----------

- Power-up values other than 0 of the registers without a reset (page
  numbers, counts, line entries, the stage beat and buffer, ``pg_data``).
- The scan chains, which are stitched after synthesis and are not in the RTL.
  The proof covers only the test enable's opening of the gates.
- The clock-gate reading depends on each enable settling while the clock is
  low. The gates' setup checks in timing cover this, not the proof.
- The proof runs on the RTL as Yosys reads it, with the mutant written by hand
  from the survivor's line. The sign-off's own mutated design and the netlists
  were not checked.
- The shortest counterexample for line 0. ABC's ``bmc3`` from frame 255 to 300
  had not finished after its 25-minute limit.
- The mutant check still counts survivor 105, since the locked bench takes no
  new case. The other survivors, the staging read enable (bench-02) and the
  slice's mask bit of tracker entry 26 (bench-01), were not looked at.
