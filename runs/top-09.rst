top-09: port buffers, reg_clk level with clk, and hold in shift mode
====================================================================

Cause
-----

Sign-off of top-08 failed on ports without a buffer and on hold in shift
mode (see top-08). The flow was changed in steps, each run from synthesis or
from the tree to the GDS and signed off. The slice views changed twice more
meanwhile, and the run kept here used those of 14:43 (the slice's registers
319 ps into its tree at SS and 164 ps at FF) with the current top RTL (7,737
flops).

Fix
---

- Placement buffers every port after the chains are stitched.
- After the spine is balanced to the slices, delay buffers go in at the
  reg_clk pin until the reg_clk flops are level with the 35 clk flops that
  they exchange data with. In shift mode both clock pins carry one clock.
- A second session after the tree reads the shift constraints alone and
  repairs hold at both corners, since func has no hold check on the register
  port's crossings. Crossings from clk to reg_clk get 60 ps more hold margin
  there (see below).

.. list-table::
   :header-rows: 1

   * - Sign-off run
     - Change
     - Setup (ns)
     - Hold (ns)
     - Failing
   * - 1 (top-08)
     - none
     - 0.103
     - -0.192
     - port_buffers, hold in shift
   * - 2
     - port buffers, reg_clk level with the spine's mean, shift repair
     - 0.073
     - 0.009
     - none (views of 13:58)
   * - 3
     - the same on the views of 14:27
     - 0.065
     - -0.001
     - hold in shift, 1 endpoint
   * - 4
     - reg_clk level with its partners, views of 14:43
     - 0.064
     - -0.007
     - hold in shift, 5 endpoints
   * - 5
     - 60 ps more hold margin on clk to reg_clk in the shift repair
     - 0.069
     - 0.008
     - none

Runs 3 and 4 missed on paths from u_reg_port.read_data to u_reg_port.reg_rdata.
There sign-off took the clk flop 84 ps ahead of the reg_clk flop, where the
flow's estimate and its own extraction had them level. The wire-heavy clk
tree reads about 60 ps later in the flow than at sign-off (clock_center alone
42 against 25 ps), while the reg_clk tree, mostly delay cells, reads alike.
A wider hold margin on that one direction of crossing covers it, for 205 hold
buffers.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - Corner
     - Slice clock pins (ps)
     - Inside the slices (ps)
     - Spine flops, mean (ps)
     - Spine flops, spread (ps)
   * - SS
     - 124 to 125
     - 319
     - 457
     - 36
   * - FF
     - 73 to 74
     - 164
     - 260
     - 21

The tree builder gave the spine's tree 275 to 298 ps from the clk pin before
the trunk was laid in front of it. Two delay buffers ahead of the spine's
branch balance it, on the mean of the two corners, to -1 ps at SS and -13 ps
at FF in the estimate. After routing the slice branches came about 12 ps
earlier than estimated, so the slices lead the spine by 13 ps at SS and 23 ps
at FF. The two corners cannot both be met with buffers, because the slices'
tree scales by 1.95 from FF to SS and the spine's by 1.76. Fifteen delay
buffers bring reg_clk level. The SRAMs are clocked 46 to 66 ps (SS) and 27 to
35 ps (FF) ahead of the registers beside their pins.

Result
------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS SS (ns)
     - Hold SS (ns)
     - WNS FF (ns)
     - Hold FF (ns)
     - Hold buffers added
   * - tree, func
     - 0.018
     - 0.025
     - 0.338
     - 0.008
     - 3,068
   * - tree, shift
     -
     - 0.025
     -
     - 0.008
     - 205
   * - global routes, after repair
     - 0.028
     - 0.027
     - 0.297
     - 0.009
     - 4,013
   * - final, extracted
     - 0.045
     - 0.022
     - 0.332
     - 0.007
     -

The design routed with no global overflow and no router marker. It holds
29,680 standard cells (4,933 um2 without fill and taps), of them 7,283 hold
buffers, 261 clock buffers and 32 lockup latches. Of the hold buffers, 2,641
sit in chains from input ports: each port's budget counts from the mean
arrival taken early, while its register takes a clock about 460 ps into the
tree taken late, so the derates alone cost some 45 ps at SS. Most of the rest
feed the stations behind the slice outputs, where the slices lead the spine
at FF.

The GDS holds the four slices from the slice's own GDS, and the kit's
register files and SRAMs as empty cells. Until the GDS step got absolute LEF
paths, the DEF reader looked for the slice abstract beside the DEF, missed it
and placed the two mirrored west slices at x = -123 um, outside the die.

Sign-off
--------

Run 5 passed all ten checks that were run (placement, macros, grid,
routing, slack, clocks, electrical, sdc, constrained, exceptions). The other
checks were not run.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - setup slack, func (ns)
     - 0.069
     -
     - 0.347
   * - hold slack, func (ns)
     - 0.023
     - 0.013
     - 0.008
   * - hold slack, shift (ns)
     - 0.023
     - 0.013
     - 0.008
   * - mean clk arrival at the flops (ns)
     - 0.405
     -
     - 0.224
   * - mean reg_clk arrival at the flops (ns)
     - 0.461
     -
     - 0.237

Clock skew was 37.6 ps, port skew 28.7 ps and clock slew 37 ps. The router's
checker found no marker.

Open
----

- The hold buffers take a quarter of the cells. A lower tree, or input
  budgets whose minimum is not counted from the mean arrival taken early,
  would save most of those on the ports.
- The flow's estimate and extraction read the clk tree about 60 ps slower
  than sign-off, so the slices' balance at sign-off differs from the flow's
  figures by the trunk's share of that.
- The floorplan check stops at its signal_layers check on a routed DEF, so the
  monitor keep-out was checked on the routed DEF by a trace of its wires
  (none on M1 to M5 inside it).
