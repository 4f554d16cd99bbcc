Top-24: the repaired RTL laid out in both grades, a clock slew miss and a port skew miss
========================================================================================

The repaired RTL (a34d2c6) was laid out from empty build folders in both
grades, each grade's slice and both top variants, with the flow of release
2.1. Figures are the sign-off's, from ``signoff run --only
slack,clocks,electrical,power`` on each layout.

First layouts
-------------

Both slices and three of the four tops passed. The 1 GHz derivative failed
the clock slew check:

.. code-block:: text

   fail slew/func/TT: 65.102 ps (at most 60), u_station_sw.down_inv[161]$_DFF_P_/CLK; 48 of 7804 pins over

The pin's leaf net ``clknet_leaf_25_clk`` had one BUFx24 driving 64 station
registers spread over 31 x 27 um. The tree builder fills a leaf up to 64 sinks
and, unless told a slew at the sinks, aims at the library's limit, so a wide
leaf passed its own check. Every other top's worst clock slew was 35 to 38 ps.
The builder now gets ``-max_sink_slew`` of 60 ps, the specification's limit
(c72be78).

Second layouts
--------------

The four tops were laid out again from the clock tree on. The derivative at
1 GHz then passed, but the 1 GHz release package failed the port skew check:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.053203 ns (at most 0.05), u_read_path.fill_line[130]$_DFF_P_/CLK at 0.3158, mean 0.369; 89 of 1262 port registers over

The input port registers behind two clock gates get a tap of their own, the
one within reach whose arrival comes nearest a 30 ps lead on the mean. The
new tree offered taps that gave the DRAM fill registers a lead of 46.9 ps or
5.9 ps at the tree stage. The step took the first, which had grown to 53.2 ps
by sign-off. A tap whose lead exceeds the port skew limit less 15 ps (43.8 ps
at 850 MHz, 35 ps at 1 GHz) is now taken only when no other is within reach
(b508537).

Third layouts
-------------

The clock tree stage of all four tops ran again. In three of them the chosen
taps led by less than the new bound, so the tree stage wrote the same
database and every later stage stood as it was. The 1 GHz release package
took other taps (fill registers 6.5 ps and payload registers 10.7 ps off the
mean at SS after the tree stage) and was laid out again.

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup at SS
     - Hold at FF
     - Worst clock slew at TT
     - Worst port skew at SS
   * - 850 MHz release package, second
     - +20.1 ps
     - +10.1 ps
     - 35.5 ps
     - 37.4 ps (limit 58.8)
   * - 850 MHz derivative, second
     - +61.8 ps
     - +9.0 ps
     - pass
     - pass
   * - 1 GHz release package, first
     - +38.3 ps
     - +11.4 ps
     - 38.3 ps
     - 53.2 ps, failed (limit 50)
   * - 1 GHz release package, third
     - +58.1 ps
     - +11.2 ps
     - pass
     - pass
   * - 1 GHz derivative, first
     - +35.0 ps
     - +10.5 ps
     - 65.1 ps, failed
     - pass
   * - 1 GHz derivative, second
     - +42.3 ps
     - +11.6 ps
     - pass
     - pass

The 850 MHz release package's worst setup end is now ``reg_addr[11]`` into
``u_reg_port.read_data[23]``, under the 5 ns bound of the register port
crossings, which takes the new taken flag into the read word's enable. The
full sign-off figures are in signoff-19 and signoff-20. The slices passed on their first layouts: 850 MHz +60.9 / +10.2 ps, 1 GHz +37.9 / +9.1 ps.
