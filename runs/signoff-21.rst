signoff-21: the sign-off of release 2.3, 850 MHz grade
======================================================

One ``make signoff SIGNOFF_JOBS=12`` in a clean clone of commit ccba73a, the
release commit, with --record, in 86 min (CI ran beside it for the last 10
minutes). The clone's build folder held the layouts of run top-25, and every
layout stage was up to date by the content of its inputs, so the run signed
off those layouts. The slice's stages had been run again from placement in
top-25, because the clone stood at another path, and gave the same slice:
every sign-off figure of the slice equals signoff-19's. The hand-off manifest
names the commit as dirty because the flow rewrites the layout pictures in
``runs/pictures``.

.. code-block:: text

   SIGNOFF PASS wab_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS wab_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS wab_top_se: 30 passed; not applicable: frozen, antenna, rebuilt, record

Release 2.2's figures (signoff-19) are given in brackets where they differ.

.. list-table::
   :header-rows: 1

   * - Check
     - Slice
     - Release package
     - Derivative
   * - setup SS, hold FF (func and shift)
     - +60.9 ps, +10.2 ps
     - +69.8 ps, +11.3 ps (+20.1, +10.1)
     - +27.2 ps, +11.0 ps (+61.8, +9.0)
   * - static IR drop
     - 0.891%
     - 1.073%
     - 1.090% (1.089%)
   * - power at TT on the workload
     - 79.9 mW, leakage 1.55 mW
     - 357.1 mW, own 7.17 mW (7.19), clock 2.11 mW (2.17)
     - 357.2 mW, own 7.36 mW (7.26), clock 2.33 mW (2.25)
   * - cells, synthesized and placed
     - 14,067 and 17,300
     - 18,276 and 23,819 (18,259 and 24,073)
     - 18,276 and 23,264 (18,259 and 23,234)
   * - SLVT share (own check)
     - 0%
     - 0%
     - 0%
   * - utilization (own check)
     - 52.26%
     -
     -
   * - hold cells
     - 1,536, 93.8 um2
     - 1,931, 132.6 um2 (2,039, 135.7)
     - 1,261, 93.3 um2 (1,475, 101.2)
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - lines and branches covered
     - 100%, 100%
     - 99.44%, 99.56%
     - 99.44%, 99.56%
   * - faults
     - none listed
     - 8 of 8 caught (6 of 6)
     - 8 of 8 caught (6 of 6)
   * - bench runs, simulation time
     - 34.8 s
     - 44.7 s (42.0)
     - 43.0 s (40.2)
   * - own checks, floorplan check
     - PASS
     - PASS, 27 of 27
     - PASS, 27 of 27
   * - flat timing (every figure non-negative, none outside budget 2)
     -
     - PASS (flat-25), slice ports +141.4 ps setup and +33.8 ps hold, top ports +66.0 ps and +12.7 ps
     - PASS (flat-26), slice ports +122.5 ps and +33.8 ps, top ports +24.6 ps and +13.2 ps
   * - flat clock, copies against the spine
     -
     - PASS, 0.8 ps early to 1.8 ps late at SS, 0.3 ps early to 1.6 ps late at FF
     - PASS, 1.3 to 9.2 ps early at SS, 4.6 ps early to 0.2 ps late at FF
   * - hand-off SDC check
     -
     - PASS, 8 figures within 0.001 ps
     - PASS, 8 figures within 0.001 ps

Against signoff-19
------------------

The register port repairs add one ``reg_clk`` register and a few gates, and
the tops were laid out again from synthesis. In the release package the
register port's read word under the 5 ns crossing bound is again the worst
setup end (``reg_addr[10]`` into ``u_reg_port.read_data[31]``), now at
+69.8 ps against +20.1 ps. In the derivative the worst end is
``host_req_valid`` into ``u_ingress.host_req_ready`` at +27.2 ps under the host
budget, where signoff-19 gave +61.8 ps; flat timing gives the derivative's top
ports +24.6 ps. Both lie above the 18.4 ps target of the derivative. The
derivative's own power rose by 0.10 mW to 7.36 mW, all of it clock power
(382 clock buffers against 356 in the flow's count), and stands 0.01 mW under release 1.2's
7.37 mW, the derivative's target (goals check). The flat comparisons with
release 2.2 are in flat-25-compare.rst and flat-26-compare.rst beside this
record: every figure is non-negative and none lies outside budget 2.

The one survivor of the tops' control draw is the packer's line enable of
survivor 105 (now numbered 106, on line 215 of the packer), which ``make
prove-packer`` proves to change no output; the packer is unchanged since
release 2.2. The bench's runs took 44.7 s and 43.0 s of simulation, above the
40 s that the command's guide asks for (31.9 s in signoff-22); the command's bench, gate-level and fault checks passed.
