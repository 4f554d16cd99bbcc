signoff-12: the clean make signoff of release 1.2
=================================================

One ``make signoff SIGNOFF_JOBS=8`` from a clean clone of commit de9b13e, with
an empty build folder, in 52 min 7 s, with --record. Two earlier clean runs
stopped: the first at the stage-sum race between the two variants (fixed in
07c5a68), the second on the derivative's shift hold at the register port
(top-20).

.. code-block:: text

   SIGNOFF PASS wab_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS wab_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS wab_top_se: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Release package
     - Derivative
   * - setup SS, hold FF (func and shift)
     - +35.3 ps, +8.7 ps
     - +18.4 ps, +9.1 ps
   * - own checks (xprop, SLVT, scan, utilization)
     - PASS
     - PASS
   * - floorplan check
     - 27 checks, 0 failed
     - 27 checks, 2 failed (staging_files, zone_sram: rules of the release's plan)
   * - flat timing
     - PASS, 728 rows, every slack non-negative, 0 outside budget 2 (flat-07)
     - PASS, the same (flat-08)
   * - flat clock
     - FAIL, u_slice_sw 31.4 ps late at SS, bound 30 ps
     - PASS, within 10.2 ps
   * - hand-off SDC check
     - PASS, 8 figures within 0.334 ps
     - FAIL, func setup SS 15.782 ps against 18.415 ps (-2.633 ps)

The three misses stand in signoff/pending. Hold buffers 3,994 and 4,476, routed
cells 26,695 and 27,161, power 356.7 and 356.8 mW, static drop 1.063/1.077% and
1.038/1.089%. Mutants 30 of 30 and 20 of 20 on both tops, slice 29 of 30 and 20
of 20; coverage 99.44% and 99.56% on both tops.
