signoff-22: the sign-off of release 2.3, 1 GHz grade
====================================================

One ``make signoff GRADE=1ghz SIGNOFF_JOBS=12`` in a clean clone of commit
ccba73a, the release commit, with --record, in 64 min with nothing else
running. The clone's build folder held the layouts of run top-25, and every
layout stage was up to date by the content of its inputs. The slice's stages
had been run again from placement in top-25, because the clone stood at
another path, and gave the same slice: every sign-off figure of the slice
equals signoff-20's. The hand-off manifest names the commit as dirty because
the flow rewrites the layout pictures in ``runs/pictures``.

.. code-block:: text

   SIGNOFF PASS wab_slice_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS wab_top_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS wab_top_se_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, record

Release 2.2's figures (signoff-20) are given in brackets where they differ.

.. list-table::
   :header-rows: 1

   * - Check
     - Slice
     - Release package
     - Derivative
   * - setup SS, hold FF (func and shift)
     - +37.9 ps, +9.1 ps
     - +63.1 ps, +10.5 ps (+58.1, +11.2)
     - +59.5 ps, +10.6 ps (+42.3, +11.6)
   * - static IR drop
     - 1.036%
     - 1.264% (1.265%)
     - 1.281% (1.282%)
   * - power at TT on the workload
     - 94.4 mW, leakage 1.56 mW
     - 421.3 mW, own 8.14 mW (8.35), clock 2.42 mW (2.60)
     - 421.3 mW, own 8.16 mW (8.15), clock 2.36 mW (2.40)
   * - cells, synthesized and placed
     - 13,934 and 17,028
     - 18,336 and 23,834 (18,227 and 23,964)
     - 18,336 and 24,236 (18,227 and 24,004)
   * - SLVT share (own check)
     - 1.9%
     - 2.9%
     - 3.2% (3.3%)
   * - utilization (own check)
     - 52.49%
     -
     -
   * - hold cells
     - 1,001, 64.1 um2
     - 1,909, 133.5 um2 (2,166, 153.0)
     - 2,420, 178.3 um2 (2,247, 160.2)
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
     - 30.1 s
     - 31.9 s (37.4)
     - 31.9 s (45.5)
   * - own checks, floorplan check
     - PASS
     - PASS, 27 of 27
     - PASS, 27 of 27
   * - flat timing (every figure non-negative, none outside budget 2)
     -
     - PASS (flat-27), slice ports +92.0 ps setup and +32.7 ps hold, top ports +67.7 ps and +13.8 ps
     - PASS (flat-28), slice ports +104.3 ps and +36.9 ps, top ports +79.6 ps and +13.3 ps
   * - flat clock, copies against the spine
     -
     - PASS, 5.4 to 9.7 ps late at SS, 13.5 to 16.6 ps late at FF
     - PASS, 9.4 to 17.4 ps early at SS, 3.0 to 8.7 ps late at FF
   * - hand-off SDC check
     -
     - PASS, 8 figures within 0.001 ps
     - PASS, 8 figures within 0.001 ps

Against signoff-20
------------------

The tops were laid out again from synthesis with the register port repairs.
Both gain setup, and the worst end of each is now a zone allocator path
(``u_zone_alloc.search_band[0]`` and ``u_zone_alloc.inverted`` into
``u_zone_alloc.probe_col[0]``). Hold at FF lost 0.7 and 1.0 ps. The derivative's hold cells rose by 173 (18.1 um2)
and the release package's fell by 257; their causes were not analysed path
by path. The flat comparisons with release 2.2 are in flat-27-compare.rst and
flat-28-compare.rst beside this record: every figure is non-negative and none
lies outside budget 2.

The bench's runs took 31.9 s of simulation on each top with nothing else
running, within the 40 s that the command's guide asks for, against 43 to
45 s for the same bench in signoff-21; the difference was not analysed. The survivor of the tops' control draw is the packer's line enable of
survivor 105, which ``make prove-packer`` proves to change no output.
