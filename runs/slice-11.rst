slice-11: clock tree, early macro clocks and routed timing
=========================================================

Cause
-----

The macros need 50 ps of hold on every input at every corner. On a tree of
their own they would be clocked far from the registers that feed them, and
hold repair would pad their 1,450 inputs. The tree builder also spends skew on
timing unless it is bounded.

Fix
---

The 20 clock pins of the 12 macros are taken off the clock before the tree is
built from the clk pin at the middle of the west edge, with its skew bounded at
30 ps and clock wires priced as M5. Each macro then gets a buffer of its own,
placed at its clock pins, whose input hangs on the tap of the register tree
that the timer finds nearest 50 ps (SS) ahead of the registers in the macro's
pin channel. Taps are tried one after the other, and the buffer is then sized
down from BUFx24 until the lead comes nearest 50 ps. The port budgets are read
again after the tree, so that they count from the registers' mean arrival.

Hold repair runs at SS and FF together, with a 4 ps margin after the tree and
a 13 ps margin on the global routes, because flat timing at the top read hold
inside a block 4 to 6 ps worse than the block alone. A 10 ps margin left only
5.3 ps of hold at sign-off, since the clocks of some gated registers in the
packer come out up to 25 ps later once routed than the estimate has them. The
delay cells HB1 to HB4 are freed for hold repair alone.

Before the repairs, each scan chain is stitched again within its own band of
flops, from the latest clock to the earliest in steps of 4 ps, so that no flop
shifts into one clocked more than 4 ps later. The clock inverters (CKINVDC)
are barred from the slice's repairs, because setup repair had put them into
the scan enable tree, where the scan shift check could not trace them. That
check passes on the routed slice.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - Figure (routed, extracted)
     - SS
     - FF
   * - Register clock arrival
     - 271.7 to 319.7 ps, mean 294.4 ps
     - 140.9 to 163.9 ps, mean 152.8 ps
   * - Macro clock lead on the registers around it
     - 46.2 to 64.3 ps
     - 22.1 to 40.8 ps

The tree builder reports a latency of 288.3 to 314.8 ps and a skew of 26.5 ps
before repair. On the routed slice sign-off reads a skew of 50.7 ps, a mean
latency of 294.7 ps at SS, a clock slew of 26.1 ps and 22.4 ps between the
port registers and the mean. Eleven macro buffers hang on second-level nets of
the tree and one on a third-level net, sized from BUFx4f to BUFx10.

Hold buffers
------------

.. list-table::
   :header-rows: 1

   * - Variant
     - Hold buffers
   * - chains from placement, 12 ps margin on global routes
     - 2,116 (1,310 at scan inputs, 91 at macro inputs)
   * - chains ordered by clock arrival
     - 1,615
   * - delay cells freed for hold
     - 1,480
   * - 10 ps margin on global routes
     - 1,467
   * - clock inverters kept off data paths
     - 1,291
   * - 13 ps margin on global routes (slice-11)
     - 1,359 (469 after the tree, 890 on global routes; 864 at scan inputs,
       183 at data inputs, 22 at macro inputs, 281 behind another hold cell)

The scan inputs keep most of the buffers even without skew, since the 10 ps of
hold uncertainty and the margin exceed the short path from one flop to the
next.

Routed timing
-------------

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS, TNS (ns)
     - Hold WNS (ns)
   * - SS
     - 0.056, 0.000
     - 0.033
   * - FF
     - 0.300, 0.000
     - 0.009

Detailed routing leaves no marker. Sign-off's layout and timing checks pass
(placement, macros, grid, routing, slack, clocks, electrical, sdc,
constrained, exceptions, corners, parasitics), with its own extraction:

::

    figures: die_area_um2=11165 core_area_um2=10707 cell_area_um2=2829.4 wire_length_um=1.8597e+05 period_ns=1.176 setup_slack_ns=0.068495 hold_slack_ns=0.007326 timed_endpoints=19760 exceptions=2 excepted_endpoints=0
    SIGNOFF PARTIAL wab_slice (not signed off): 12 passed
