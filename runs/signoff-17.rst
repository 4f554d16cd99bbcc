signoff-17: the clean make signoff of release 2.1, 1 GHz grade
==============================================================

One ``make signoff GRADE=1ghz SIGNOFF_JOBS=8`` from a clean clone of commit
59db000, with an empty build folder, with --record, in 75 min (other runs
shared the machine for part of it). The commit holds the named clock tree
buffers (tree-01), the bench timed from both clocks of the run (bench-03), the
packer proof (bench-04), three bench faults in the tops' configurations and an
empty ``signoff/pending``.

.. code-block:: text

   SIGNOFF PASS wab_slice_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS wab_top_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS wab_top_se_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, record

The review of the bench (bench-03, section Review) then widened the Z-2 cut
reads and added a third fault, at commit 0bc2e6c, which changes only the bench,
the tops' fault lists, tests and documents. The layouts of this run are
therefore those of 0bc2e6c: its flow inputs are the same files. The checks that
read the bench or the fault lists were run again on this run's build at
0bc2e6c (section Function checks at the release commit).

.. list-table::
   :header-rows: 1

   * - Check
     - Slice
     - Release package
     - Derivative
   * - setup SS, hold FF (func and shift)
     - +32.1 ps, +10.6 ps
     - +42.4 ps, +11.3 ps
     - +67.5 ps, +11.1 ps
   * - static IR drop
     - 1.036%
     - 1.263%
     - 1.282%
   * - power at TT on the workload
     - 94.4 mW, leakage 1.56 mW
     - 421.5 mW, own 8.10 mW, clock 2.32 mW
     - 421.8 mW, own 8.35 mW, clock 2.64 mW
   * - SLVT share (own check)
     - 1.5% (233 of 15,984)
     - 1.4% (338 of 24,218)
     - 3.0% (729 of 24,140)
   * - hold cells
     - 658, 45.2 um2
     - 1,883, 144.7 um2
     - 1,805, 133.4 um2
   * - own checks, floorplan check
     - PASS
     - PASS
     - PASS
   * - flat timing, flat clock
     -
     - PASS (flat-17), copies 8.6 to 11.7 ps early at SS, 4.2 to 6.3 ps late at FF
     - PASS (flat-18), copies 13.2 to 19.6 ps early at SS, 1.8 ps early to 2.6 ps late at FF
   * - hand-off SDC check
     -
     - PASS, 8 figures within 0.001 ps
     - PASS, 8 figures within 0.001 ps

Against signoff-16
------------------

The slice's tree is now LVT in place of a mostly SLVT one (tree-01), which
costs the slice 20 ps of setup (+52.2 to +32.1 ps) and shifts its setup repair:
the SLVT share falls from 6.4% to 1.5%, and hold cells from 747 to 658. Every
top tree was rebuilt from the same RVT cells. The release package loses 13 ps
(+55.5 to +42.4 ps) and the derivative 14 ps (+81.9 to +67.5 ps); the
derivative's tree grew from 295 to 418 buffers and its own power from 8.15 to
8.35 mW. Flat timing (flat-17-compare.rst and flat-18-compare.rst beside this
record) keeps every figure non-negative and none outside budget 2; the slice
ports' worst setup falls from +119.9 to +66.6 ps (release package) and from
+108.1 to +67.7 ps (derivative), and the top ports' from +49.0 to +41.6 ps and
+82.5 to +73.5 ps.

Function checks at the release commit
-------------------------------------

At 0bc2e6c, in the clone of this run with its build, ``signoff run
signoff/NAME.toml --only lock,design,bench,gatesim,coverage,mutants,faults
--record -j 4`` for each 1 GHz configuration, one after the other, each with
its own ``--out`` (14 to 21 min each, beside the 850 MHz grade's clean run):

.. list-table::
   :header-rows: 1

   * - Check
     - Slice
     - Release package
     - Derivative
   * - bench (RTL, 12 runs)
     - PASS, 17.7 s of simulation
     - PASS, 23.5 s
     - PASS, 23.4 s
   * - gate-level runs, both netlists, four starts
     - PASS, 24 of 24
     - PASS, 24 of 24
     - PASS, 24 of 24
   * - coverage, lines and branches
     - 100%, 100%
     - 99.44%, 99.56%
     - 99.44%, 99.56%
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - faults
     - none listed
     - 3 of 3 caught
     - 3 of 3 caught

The survivors are the slice's tracker entry 26 mask bit (bench-01) and the
tops' survivor 105, which bench-04 proves changes no output. Every other
figure of the clean run stands. The written ``runs/signoff.csv`` rows of the
grade are those of this rerun and of the clean run for the other checks.
