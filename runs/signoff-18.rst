signoff-18: the clean make signoff of release 2.1, 850 MHz grade
================================================================

One ``make signoff SIGNOFF_JOBS=8`` from a clean clone of commit 0bc2e6c, the
release commit, with an empty build folder, with --record, in 74 min (the 1 GHz
grade's function checks ran beside it). An earlier start at 59db000 was stopped
during the slice's sign-off, once the bench review called for a change.

.. code-block:: text

   SIGNOFF PASS wab_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS wab_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS wab_top_se: 30 passed; not applicable: frozen, antenna, rebuilt, record

.. list-table::
   :header-rows: 1

   * - Check
     - Slice
     - Release package
     - Derivative
   * - setup SS, hold FF (func and shift)
     - +72.9 ps, +8.8 ps
     - +60.5 ps, +11.1 ps
     - +55.5 ps, +9.5 ps
   * - static IR drop
     - 0.878%
     - 1.073%
     - 1.092%
   * - power at TT on the workload
     - 79.9 mW, leakage 1.55 mW
     - 357.1 mW, own 7.34 mW, clock 2.24 mW
     - 356.9 mW, own 7.14 mW, clock 2.07 mW
   * - SLVT share (own check)
     - 0%
     - 0%
     - 0%
   * - hold cells
     - 1,528, 92.0 um2
     - 1,806, 130.6 um2
     - 1,852, 125.6 um2
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - faults
     - none listed
     - 3 of 3 caught
     - 3 of 3 caught
   * - own checks, floorplan check
     - PASS
     - PASS, 27 of 27
     - PASS, 27 of 27
   * - flat timing, flat clock
     -
     - PASS (flat-19), copies 3.6 to 6.9 ps late at SS, 2.6 to 4.9 ps late at FF
     - PASS (flat-20), copies 3.3 to 13.9 ps late at SS, 0.7 ps early to 5.7 ps late at FF
   * - hand-off SDC check
     -
     - PASS, 8 figures within 0.001 ps
     - PASS, 8 figures within 0.001 ps

Against signoff-15
------------------

Only the clock trees changed in the layout (tree-01): the builder now takes
RVT buffers from a list, as it had chosen them itself. The slice's tree has
282 buffers in place of 264 and gains 17.7 ps of setup (+55.2 to +72.9 ps),
with hold unchanged. The release package gains 12.2 ps (+48.3 to +60.5 ps) and
its own power rises from 7.12 to 7.34 mW with a tree of 361 buffers in place
of 214. The derivative gains 31.2 ps (+24.3 to +55.5 ps), and its own power is
7.14 mW (7.17 mW before), under release 1.2's 7.37 mW. Hold cells of the
derivative rose from 1,535 to 1,852 (107.9 to 125.6 um2); their cause was not
analysed path by path. Flat timing (flat-19-compare.rst and
flat-20-compare.rst beside this record) keeps every figure non-negative and
none outside budget 2; the slice ports' worst setup moves from +108.0 to
+97.9 ps and from +140.8 to +90.1 ps, and the top ports' from +35.2 to +61.7 ps
and +21.1 to +49.0 ps.

The survivors of the mutant draws are the slice's tracker entry 26 mask bit
(bench-01) and the tops' survivor 105, which bench-04 proves changes no
output.
