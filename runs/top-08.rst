top-08: scan, clock tree and routing of the top
===============================================

Cause
-----

The top was taken past placement for the first time: scan flops and chains,
the clock tree with early SRAM clocks, repair at both corners, routing, fill,
the final views and the GDS with the four slices merged (top-09 corrects the
place of the west slices in it). The slice views changed three times during
the work (placed slice, then routed slices of 123.066 x 90.720 um), so the
die is now 318.276 x 186.912 um. The deciding runs used the routed slice
views of 13:10 (run A) and 13:24 (run B).

Scan
----

Every top flop becomes the scan flop of its drive and flavor at the start of
the floorplan, and the chains are stitched by place after global placement.
Chains 0 to 7 start with one of eight bands of the top's clk flops, counted
from the north, and then pass all four slices in the order with the shortest
hops to their scan_out pin. A lockup latch (DLLx1_ASAP7_75t_R, transparent
while clk is low) sits in the spine ahead of each slice's scan_in. The last
slice drives scan_out through a buffer at the pin, with no latch, because a
latch there would move the port's launch by half a period and the port has a
func budget of 588 ps. A synchronizer's first stage always enters a chain
right ahead of its own second stage.

.. list-table::
   :header-rows: 1

   * - Chains
     - Top flops
     - Slice order
     - Flops a chain
     - Lockup latches
   * - 0 to 3
     - 927 to 930
     - nw, ne, se, sw
     - about 2,985
     - 4 each
   * - 4 to 7
     - 927 or 928
     - se, ne, nw, sw
     - about 2,985
     - 4 each
   * - 8
     - 39 reg_clk flops
     - none
     - 39
     - none

Chain 8 ends on u_reg_port.reg_rdata, not on a synchronizer stage.

Clock tree
----------

The SRAM and slice clock pins are taken off clk, and the tree builder builds
the spine's tree, gated branches included, and the reg_clk tree. The trunk is
then laid in front of the spine's tree: a buffer under the clk pin, one at the
die centre, and from there one buffer for each slice pin, placed alike around
the centre, and one for the spine's tree. Delay buffers balance the slices,
with the insertion delay of their timing model (max_clock_tree_path), against
the mean of the spine's registers. Each SRAM gets a buffer of its own beside
its clock pins, hung on the tap of the spine's tree that brings it nearest
50 ps ahead of the registers beside its pins.

Routing
-------

The first detailed route left 62 markers, all at north and south pins beside
the M5 straps, whose via stacks to the edge rails hem in the pins' wires. The
pins are now placed after the power grid and kept 0.3 um clear of every M5
strap that reaches the edge. The clk pin was 0.064 um wide, which the M7
width table does not allow (2 markers), and is now 0.032 um. Both later runs
routed without markers and without global overflow, and no wire on M1 to M5
lies in the monitor keep-out.

Result
------

.. list-table::
   :header-rows: 1

   * - Run
     - WNS SS (ns)
     - Hold SS (ns)
     - Hold FF (ns)
     - Slice pins + inside vs spine, SS (ps)
     - Hold buffers
   * - A
     - 0.079
     - 0.007
     - -0.007
     - 130 + 269 vs 423
     - 3,024
   * - B
     - 0.093
     - 0.031
     - 0.008
     - 131 to 135 + 280 vs 420
     - 5,150

In run A the balance held at SS only, and after routing the slices' clock
came 25 ps ahead of the spine's registers at FF, so the stations behind the
slice outputs missed hold by up to 7 ps. Run B balances on the mean of the
SS and FF gaps and repairs hold again on the global routes.

Sign-off
--------

Sign-off of run B (placement, macros, grid, routing, slack, clocks,
electrical, sdc, constrained, exceptions) failed two checks:

- electrical port_buffers: 273 ports met logic with no buffer between.
- slack hold/shift: -0.192 ns at SS, -0.141 ns at TT and -0.118 ns at FF, on
  180 to 189 endpoints, all on the register port: reg_* inputs and the
  request synchronizer. In shift mode both clock pins carry one clock, but
  the reg_clk tree had 111 ps of latency against 367 ps on clk, and func
  leaves these crossings without a hold check, so no repair saw them.

Setup slack was 0.103 ns, clock skew 28.6 ps and clock slew 34.8 ps. The
other eight checks passed. top-09 takes up both failures.
