signoff-20: the sign-off of release 2.2, 1 GHz grade
====================================================

One ``make signoff GRADE=1ghz SIGNOFF_JOBS=8`` in a clean clone of commit
d271c41, the release commit, with --record, in 86 min; it started once the
850 MHz grade's last sign-off run (signoff-19) had ended, beside that run's
own checks. The clone's build folder was empty when its layouts were built
(run top-24), and every layout stage was up to date by the content of its
inputs, so the run signed off those layouts.

.. code-block:: text

   SIGNOFF PASS wab_slice_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS wab_top_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS wab_top_se_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, record

Release 2.1's figures (signoff-17) are given in brackets.

.. list-table::
   :header-rows: 1

   * - Check
     - Slice
     - Release package
     - Derivative
   * - setup SS, hold FF (func and shift)
     - +37.9 ps, +9.1 ps (+32.1, +10.6)
     - +58.1 ps, +11.2 ps (+42.4, +11.3)
     - +42.3 ps, +11.6 ps (+67.5, +11.1)
   * - static IR drop
     - 1.036% (1.036%)
     - 1.265% (1.263%)
     - 1.282% (1.282%)
   * - power at TT on the workload
     - 94.4 mW, leakage 1.56 mW
     - 421.5 mW, own 8.35 mW (8.10), clock 2.60 mW
     - 421.3 mW, own 8.15 mW (8.35), clock 2.40 mW
   * - cells, synthesized and placed
     - 13,934 and 17,028
     - 18,227 and 23,964
     - 18,227 and 24,004
   * - SLVT share (own check)
     - 1.9% (1.5%)
     - 2.9%
     - 3.3%
   * - utilization (own check)
     - 52.49% (51.97%)
     -
     -
   * - hold cells
     - 1,001, 64.1 um2 (658, 45.2)
     - 2,166, 153.0 um2 (1,883, 144.7)
     - 2,247, 160.2 um2 (1,805, 133.4)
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
     - PASS (flat-23), copies 4.8 to 7.9 ps late at SS, 12.7 to 14.9 ps late at FF
     - PASS (flat-24), copies 6.7 to 14.9 ps late at SS, 13.6 to 19.2 ps late at FF
   * - hand-off SDC check
     -
     - PASS, 8 figures within 1.0 ps
     - PASS, 8 figures within 1.0 ps

Against signoff-17
------------------

Every layout was built again on the repaired RTL. The slice gains 5.8 ps of
setup and loses 1.5 ps of hold; its worst flat end is in the tracker's clear
pick. Its utilization after placement and repair rose to 52.49%, 0.01 points
under the own check's bar of 52.5%, and its hold cells rose by 343. The
release package gains 15.7 ps of setup, with its port registers' taps chosen
under the new bound on their lead (top-24); the derivative loses 25.2 ps, its
worst end being the zone allocator's probe column. The derivative's own power
falls by 0.20 mW and the release package's rises by 0.25 mW with their new
trees. Hold cells of both tops rose (283 and 442); the causes were not
analysed path by path. Every flat figure is non-negative and none lies outside
budget 2 (flat-23-compare.rst and flat-24-compare.rst beside this record).
The tops' one control survivor is again the packer's line enable that ``make
prove-packer`` proves to change no output.
