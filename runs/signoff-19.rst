signoff-19: the sign-off of release 2.2, 850 MHz grade
======================================================

One ``make signoff SIGNOFF_JOBS=8`` in a clean clone of commit d271c41, the
release commit, with --record, in 88 min (CI and the 1 GHz grade's layout
checks ran beside it for part of the time). The clone's build folder was empty
when its layouts were built (run top-24), and every layout stage was up to
date by the content of its inputs, so the run signed off those layouts. The
hand-off manifest names the commit as dirty because the flow rewrites the
layout pictures in ``runs/pictures``.

.. code-block:: text

   SIGNOFF PASS wab_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS wab_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS wab_top_se: 30 passed; not applicable: frozen, antenna, rebuilt, record

Release 2.1's figures (signoff-18) are given in brackets.

.. list-table::
   :header-rows: 1

   * - Check
     - Slice
     - Release package
     - Derivative
   * - setup SS, hold FF (func and shift)
     - +60.9 ps, +10.2 ps (+72.9, +8.8)
     - +20.1 ps, +10.1 ps (+60.5, +11.1)
     - +61.8 ps, +9.0 ps (+55.5, +9.5)
   * - static IR drop
     - 0.891% (0.878%)
     - 1.073% (1.073%)
     - 1.089% (1.092%)
   * - power at TT on the workload
     - 79.9 mW, leakage 1.55 mW
     - 357.1 mW, own 7.19 mW (7.34), clock 2.17 mW
     - 357.1 mW, own 7.26 mW (7.14), clock 2.25 mW
   * - cells, synthesized and placed
     - 14,067 and 17,300
     - 18,259 and 24,073
     - 18,259 and 23,234
   * - SLVT share (own check)
     - 0%
     - 0%
     - 0%
   * - utilization (own check)
     - 52.26% (52.39%)
     -
     -
   * - hold cells
     - 1,536, 93.8 um2 (1,528, 92.0)
     - 2,039, 135.7 um2 (1,806, 130.6)
     - 1,475, 101.2 um2 (1,852, 125.6)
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
     - 6 of 6 caught
     - 6 of 6 caught
   * - own checks, floorplan check
     - PASS
     - PASS, 27 of 27
     - PASS, 27 of 27
   * - flat timing, flat clock
     -
     - PASS (flat-21), copies 15.8 to 18.1 ps late at SS, 8.4 to 9.9 ps late at FF
     - PASS (flat-22), copies 0.9 ps early to 7.2 ps late at SS, 3.2 ps early to 2.1 ps late at FF
   * - hand-off SDC check
     -
     - PASS, 8 figures within 0.001 ps
     - PASS, 8 figures within 0.001 ps

Against signoff-18
------------------

The repairs change the RTL of both levels, so every layout was built again.
The slice loses 12.0 ps of setup; its worst end is now
``u_pipeline.l2_dirty_decrement`` from ``l2_allocate_index[0]``, not a path of
the changed logic. The release package's worst setup end is the register
port's read word under the 5 ns bound of the crossings
(``reg_addr[11]`` into ``u_reg_port.read_data[23]``, +20.1 ps; flat timing
gives +22.3 ps), whose enable now includes the taken flag; release 2.1's worst
end was elsewhere at +60.5 ps. The derivative gains 6.3 ps. The release
package's tree, built with the 60 ps sink slew aim, has 453 buffers where the
derivative's has 356, and the slice copies sit 16 to 18 ps later than the
spine at SS in the release package against 1 to 7 ps in the derivative; both
stay inside the 30 ps bound. Its hold cells rose by 233 (5.1 um2 more area),
those of the derivative fell by 377. The causes were not analysed path by
path. The comparisons of flat slack with release 2.1 are in
flat-21-compare.rst and flat-22-compare.rst beside this record: every figure
is non-negative and none lies outside budget 2.

The one survivor of the tops' control draw is the packer's line enable of
release 2.1's survivor 105 (now on line 215 of the packer), which ``make
prove-packer`` proves to change no output. The slice's draw set aside one
mutant by the command's own rule and proved one equivalent. The sign-off's
bench runs took 42.0 s (release package) and 40.2 s (derivative) of
simulation here, with other runs beside them, against 30.0 s for the same
runs with less load (bench-05); the command's bench check passed.
