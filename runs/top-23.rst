Top-23: both tops at 1 GHz, and at 850 MHz on the changed slice
================================================================

The 1 GHz grade's tops were laid out twice with release 1.3's top flow, first
on the 1 GHz slice under budget 1 and then under the grade's budget 2, with
SLVT cells allowed for logic. The 850 MHz tops were laid out again on the
850 MHz slice with the forward-select copies (run ghz-02). Figures are the
flow's final stage unless marked as sign-off's, which come from ``signoff run
--only slack,clocks,electrical,power`` on the same layouts, at commit e9d447d
for the budget-2 layouts.

Budget 1
--------

Under budget 1 the only ends below 0 ps in both packages were the lockup
latches into the slices' ``scan_in`` in func (release package -132.5 ps,
derivative -150.3 ps). A lockup latch launches on the falling edge, 500 ps
into the period, and budget 1 gives the slice's ``scan_in`` half the period
outside, so the path has no time at all. Every other end met, the top's own
counters and the host ready among them. Flat timing of these layouts (flat-11
and flat-12) counts each copy from its own mean, and there every figure was
non-negative, so budget 2 was derived from them.

Budget 2
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1 GHz release package
     - 1 GHz derivative
     - 850 MHz release package
     - 850 MHz derivative
   * - Flow setup at SS, hold at FF
     - +11.2 ps, +13.0 ps
     - +6.2 ps, +13.1 ps
     - +3.5 ps, +13.2 ps
     - +1.7 ps, +13.0 ps
   * - Sign-off setup, hold
     - +55.5 ps, +9.5 ps
     - +81.9 ps, +9.5 ps
     - +48.3 ps, +10.7 ps
     - +24.3 ps, +10.2 ps
   * - Routed cells, area
     - 23,824, 4464.2 um2
     - 23,761, 4451.5 um2
     - 24,264, 4494.2 um2
     - 24,562, 4500.7 um2
   * - Hold cells
     - 1,921
     - 1,807
     - 1,752
     - 1,535
   * - Clock buffers
     - 217
     - 288
     - 205
     - 325
   * - Own power, of it clock
     - 8.07 mW, 2.34 mW
     - 8.15 mW, 2.45 mW
     - 7.12 mW, 2.00 mW
     - 7.17 mW, 2.08 mW
   * - SLVT of the routed cells
     - 718 (3.0%)
     - 687 (2.9%)
     - 0
     - 0

The flow reads setup at the top from the bounded slice views, which hold the
top to its side of every budget, so its figures lie well below the sign-off's,
which reads the slice's routed views. The sign-off's worst setup path in all
four is the register read from ``reg_addr`` into ``u_reg_port.read_data``,
which the 5 ns crossing bound less the 4 ns port budget times and not the core
period. Its figure moves with the placement of the register port: +24.3 ps in
the 850 MHz derivative against +37.6 ps in release 1.3.

The 850 MHz derivative's tree came out with 325 clock buffers against 380 in
release 1.3, and its own power fell from 7.47 to 7.17 mW, under release 1.2's
7.37 mW. Nothing in the clock flow changed; the tree builder's leaf count
follows the placement, as release 1.3 recorded, and the new placement came
from the changed slice views.

Not run here: the whole sign-off of these layouts, the own checks and the
hand-off, which the clean runs of release 2.0 do.
