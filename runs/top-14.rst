top-14: the cost of hold at the top
===================================

The routed top of top-13 carried 4,833 hold buffers among its 27,018 cells,
2,950 of them on the input ports' paths. This series of layouts (top-14a to
top-14e) looked for their cause in the paths, at the same netlist and slice
views as top-13, each run from the clock tree stage on (a about 4 minutes).

Cause
-----

A script read every input port's path to its register in top-13's final
database with the extracted parasitics at FF.

.. code-block:: text

   dram_rdata      256 bits  1732 hold buffers  6.8 a bit  register clock 284.7 ps (mean 249.8)
   host_req_data   256 bits   904 hold buffers  3.5 a bit  register clock 273.9 ps
   host_req_cmd     64 bits   208 hold buffers  3.2 a bit

Two causes add up. First, the registers behind two clock gates, the DRAM fill
gate (256 registers) and the host ingress gate (303), sat at the end of long
branches, 35 ps (fill) and 24 ps after the mean clock arrival at FF, while the
input budgets count from the mean. Second, the route stage repaired hold on
estimated wires that read the clock 36 ps late at FF against extraction
(mean 282.0 ps against 245.7 ps). It inserted 1,866 buffers, and after
extraction ``dram_rdata[0]`` had 45 ps of hold slack with eight buffers.

.. code-block:: text

   placement        ff mean 250.4  fill_line[0] 232.0  held_data[7] 256.6
   global routes    ff mean 282.0  fill_line[0] 268.4  held_data[7] 298.9
   with the rules   ff mean 246.7  fill_line[0] 228.4  held_data[7] 251.9
   extracted        ff mean 245.7  fill_line[0] 227.9  held_data[7] 250.5

Fixes
-----

* A clock gate whose registers take input ports (at most 5% other registers)
  gets a clock buffer of its own beside its clock pin, tapped from the spine's
  tree where its registers come out 40 ps ahead of the spine's mean at SS, in
  trials on the estimate (``flow/top/port_clock.tcl``). The clocks check
  allows 58.8 ps (5% of the period) around the mean for port registers.
* Every layout stage prices its estimated wires by the kit's extraction rules,
  through the tool's hook, which brought the estimate within 1.5 ps of
  extraction.
* The route stage chooses the port budgets' reference register again once the
  global routes exist. It had been chosen before any wire was estimated. On
  these layouts it lay within 4 ps of the mean, so this changed little.
* The shift stage no longer widens hold between clk and reg_clk (by 60 and
  20 ps). The widening made up for the old estimate. In top-14d it cost the
  register port's func read path, which shares its input buffers with the shift
  mode's hold paths, 81 ps of setup.

Runs
----

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Hold buffers (tree, shift, route)
     - Setup SS
     - Hold FF
     - Cells
   * - top-13
     - before
     - 4,833 (2,743, 198, 1,892)
     - +57 (signoff-09)
     - +6 (signoff-09)
     - 27,018
   * - top-14a
     - fill gate on a tap of its own, lead 25 ps, reach 80 um
     - 5,176 (2,089, 188, 2,899)
     - +51.7
     - +8.3
     - 27,926
   * - top-14b
     - estimates by the extraction rules
     - 3,611 (2,795, 223, 593)
     - +54.2
     - +8.6
     - 25,480
   * - top-14c
     - lead 40 ps, reach 160 um, the ingress gate too
     - 3,759
     - -80.9
     - +9.2
     - 25,948
   * - top-14d
     - shift widening 8 ps each way
     - 3,608
     - -13.2
     - +9.0
     - 25,901
   * - top-14e
     - shift widening removed
     - 3,594 (1,990, 454, 1,174, less 24 that later repair took out)
     - +38.7
     - +9.1
     - 25,650

Setup and hold are the final stage's figures on extracted parasitics, except
for top-13, whose figures are those of its sign-off. In
top-14a the fill gate found no tap early enough within 80 um and stayed 17 ps
after the mean at SS. In top-14e the two gates come out 28 and 40 ps ahead of
the mean at SS at the tree stage, and the input ports' paths hold 1,394 buffers
(2.3 a bit on ``dram_rdata``, 2.2 on ``host_req_data``), against 2,950.

Open
----

About 2.3 buffers a bit remain on the wide inputs. They pay for the 5% derate
on both clock paths, which shares no credit between the reference register and
the capture register, and for the 10 ps hold uncertainty. The gates cannot
move further ahead without leaving the clocks check's window at SS. The 454
shift-mode buffers sit on the register port's inputs, whose clk registers
capture them only in shift mode. These figures are of the slice views of
slice-11; the top is laid out again on the slice of budget 2.
