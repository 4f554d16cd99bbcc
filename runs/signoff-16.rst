signoff-16: the clean make signoff of release 2.0, 1 GHz grade
==============================================================

One ``make signoff GRADE=1ghz SIGNOFF_JOBS=8`` from a clean clone of commit
3152531, the commit of signoff-15, with an empty build folder, in 53 min 9 s,
with --record. The commit holds the four pending rows that signoff-14 showed
(the locked bench's ``test=zone_wait`` at 1.000 ns and the checks that rest on
it) and names the grade's functional constraints in the design descriptions.

.. code-block:: text

   SIGNOFF PASS wab_slice_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN wab_top_1ghz (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN wab_top_se_1ghz (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, faults, record

Every layout and figure equals signoff-14's: the flat timing tables of both
packages are byte for byte those of flat-13 and flat-14, and the sign-off
figures below are the same.

.. list-table::
   :header-rows: 1

   * - Check
     - Slice
     - Release package
     - Derivative
   * - setup SS, hold FF (func and shift)
     - +52.2 ps, +10.9 ps
     - +55.5 ps, +9.5 ps
     - +81.9 ps, +9.5 ps
   * - static IR drop
     - 1.036%
     - 1.267%
     - 1.281%
   * - power at TT on the workload
     - 94.3 mW
     - 421.1 mW, own 8.07 mW
     - 421.1 mW, own 8.15 mW
   * - SLVT share (own check)
     - 6.4%
     - 3.0%
     - 2.9%
   * - hold cells
     - 747, 49.6 um2
     - 1,921, 141.3 um2
     - 1,807, 133.8 um2
   * - own checks, floorplan check
     - PASS
     - PASS, 27 of 27
     - PASS, 27 of 27
   * - flat timing, flat clock
     - 
     - PASS (flat-13), copies 14.9 to 16.4 ps early at SS
     - PASS (flat-14), copies 9.5 to 15.7 ps early at SS
   * - hand-off SDC check
     - 
     - PASS, 8 figures within 0.001 ps
     - PASS, 8 figures within 0.001 ps

The hand-off holds 32 views a variant (454 and 442 MB on disk) in
``build/1ghz/handoff/`` and ``build/1ghz/handoff_se/``.
