signoff-13: the clean make signoff of release 1.3
=================================================

One ``make signoff SIGNOFF_JOBS=8`` from a clean clone of commit 6418703, with
an empty build folder, in 60 min 40 s, with --record. A first clean run of the
commit before it (c540301) was stopped during its sign-off runs, once run
top-22 had shown that the derivative's flat timing would put one slice port
1.4 ps outside budget 2.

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
     - +48.9 ps, +10.5 ps
     - +37.6 ps, +10.1 ps
   * - own checks (xprop, SLVT, scan, utilization)
     - PASS
     - PASS
   * - floorplan check
     - 27 checks, 0 failed
     - 27 checks, 0 failed
   * - hold cells (``make hold-cells``)
     - 1,580, 116.0 um2
     - 1,511, 99.5 um2
   * - flat timing
     - PASS, 728 rows, every slack non-negative, 0 outside budget 2 (flat-09)
     - PASS, the same (flat-10)
   * - flat clock
     - PASS, copies 10.7 to 14.4 ps early at SS, 2.6 to 5.3 ps at FF
     - PASS, copies 4.5 to 8.1 ps late at SS, 3.5 to 5.9 ps at FF
   * - hand-off SDC check
     - PASS, 8 figures within 0.001 ps
     - PASS, 8 figures within 0.001 ps

``signoff/pending`` is empty. Routed cells of the top 24,147 and 24,123, power
356.5 and 356.9 mW (of it the top's own 7.09 and 7.47 mW, clock 2.03 and
2.42 mW), static drop 1.062/1.077% and 1.037/1.089%. Mutants 30 of 30 and 20 of
20 on both tops, slice 29 of 30 and 20 of 20; coverage 99.44% and 99.56% on both
tops. The hand-off holds 32 views a variant (480.2 and 472.8 MB); its manifest
names the commit as modified, since the run rewrites ``runs/signoff.csv`` and
the layout pictures in the checkout.

The flow's final stage read, on its own extraction and the bounded slice views:

.. code-block:: text

   release     final: func_ss  on extracted wires, wns 3.0 ps, tns 0.0 ps, worst hold 17.3 ps, hold tns 0.0 ps
               final: func_ff  on extracted wires, wns 329.9 ps, tns 0.0 ps, worst hold 13.1 ps, hold tns 0.0 ps
   derivative  final: func_ss  on extracted wires, wns 5.0 ps, tns 0.0 ps, worst hold 26.3 ps, hold tns 0.0 ps
               final: func_ff  on extracted wires, wns 329.8 ps, tns 0.0 ps, worst hold 13.1 ps, hold tns 0.0 ps

Setup in the flow lies 33 to 46 ps below the sign-off's, because the flow times
each slice port against its budget through the bounded views (tightened by
3 ps) and the sign-off against the routed slice's views. Hold lies 2.6 to
3.0 ps above the sign-off's, for the extraction's higher wire capacitance (run
top-22). The final stage's balance of each copy equals flat-clock's within
0.1 ps in both variants.

The slice was built again and gave its views of release 1.0: the LEF, the
Liberty views at SS, TT and FF, the netlist, the SPEF and the DEF have the
sha256 of release 1.2's clean build, and the GDS differs only in its time
stamps (its records equal once the BGNLIB and BGNSTR dates are left out).

Each figure equals that of the development runs top-22 (run 12) on the same
flow, so the layouts repeat at 4 threads.
