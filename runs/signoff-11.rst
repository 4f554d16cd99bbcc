signoff-11: the clean make signoff of release 1.1
=================================================

``make signoff SIGNOFF_JOBS=8`` ran on a fresh clone of commit 9fcbe71 with an
empty build folder, in 92 minutes, with CI (ci-08) running beside it for its
first 23 minutes. It built release 1.0 from synthesis to GDS and views, applied
the zone-wait ECO to the release's routed top (eco-01), ran the project's
checks on the release's final databases, the sign-off command with
``--record`` on ``wab_slice``, ``wab_top`` and ``wab_top_eco``, the project's
checks on the ECO'd top, flat timing and the clock check of both assemblies,
``make handoff`` and the hand-off SDC check.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS wab_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS wab_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS wab_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   check-xprop: PASS on the RTL and the netlist          (release 1.0, then the patched RTL)
   check-slvt: PASS                                       (both)
   check-scan-slice: PASS
   check-util: PASS
   check-scan-top: PASS                                   (both; chain 4 of release 1.1 has 3,051 flops)
   flat-timing: every slack non-negative                  (both)
   flat-clock: PASS, every copy within 30 ps of the top at ss and ff   (both)
   handoff: 24 views, 478.3 MB, commit 9fcbe71ffd79b61a034de1d7dcc0ef7e9c912969-dirty, manifest build/handoff/MANIFEST
   handoff-sdc-check: FAIL, wab_top: build/signoff/wab_top_eco/report.json names 2 layouts of wab_top

The last step failed on the check's own reading of the ECO's report, which
names both the ECO's DEF and the frozen check's start. Commit adc9ddb takes the
layout by its path, and ``make handoff-sdc-check`` then ran again in the same
build with the fixed script:

.. code-block:: text

   handoff-sdc-check: wab_slice func  ss setup hand-off     44.377 ps, sign-off     44.377 ps, difference   +0.000 ps  OK
   handoff-sdc-check: wab_slice func  ff hold  hand-off      9.545 ps, sign-off      9.545 ps, difference   +0.000 ps  OK
   handoff-sdc-check: wab_slice shift ss setup hand-off   4534.904 ps, sign-off   4535.238 ps, difference   -0.334 ps  OK
   handoff-sdc-check: wab_slice shift ff hold  hand-off      9.545 ps, sign-off      9.545 ps, difference   +0.000 ps  OK
   handoff-sdc-check: wab_top   func  ss setup hand-off     21.152 ps, sign-off     20.914 ps, difference   +0.238 ps  OK
   handoff-sdc-check: wab_top   func  ff hold  hand-off      9.864 ps, sign-off      9.864 ps, difference   +0.000 ps  OK
   handoff-sdc-check: wab_top   shift ss setup hand-off   3747.903 ps, sign-off   3747.903 ps, difference   +0.000 ps  OK
   handoff-sdc-check: wab_top   shift ff hold  hand-off      1.617 ps, sign-off      1.556 ps, difference   +0.061 ps  OK
   handoff-sdc-check: PASS, 8 figures within 1.0 ps of sign-off, table build/handoff_check/handoff_sdc_check.csv

Given the ECO's hand-off views with the release's DEF named as the layout, the
fixed check fails ("build/handoff/wab_top.def is not the layout that
build/signoff/wab_top_eco/report.json signed off").

Release 1.0 rebuilt
-------------------

The rows of ``wab_slice`` and ``wab_top`` in ``runs/signoff.csv`` are the same as
those of signoff-10, figure for figure, and the release's flat timing table is
the same as flat-05, row for row. The layout pictures came out byte for byte as
committed.

Release 1.1 against release 1.0
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``wab_top`` (release 1.0)
     - ``wab_top_eco`` (release 1.1)
   * - Setup slack, func, SS
     - +48.6 ps
     - +20.9 ps, ``reg_addr`` into ``read_data``
   * - Hold slack, FF, func and shift
     - +9.9 ps, +1.8 ps
     - +9.9 ps, +1.6 ps (``reg_write`` into ``zone_op_kind[0]`` in shift)
   * - Static drop, VDD and VSS
     - 1.060%, 1.073%
     - 1.060%, 1.073%
   * - Power at TT on the workload
     - 356.7 mW
     - 356.7 mW
   * - Cells, synthesized (sign-off's count) and routed
     - 18,483 and 25,353
     - 18,909 and 25,806 (3,146 hold buffers)
   * - Frozen: added, removed, resized, moved
     - none
     - 652 (at most 1,034), 199, 0, 0; 1,467 nets rerouted
   * - Mutants, all and control logic
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - Lines and branches covered
     - 99.24%, 99.10%
     - 99.25%, 99.11%
   * - Bench
     - 12 runs
     - 12 runs, with ``test=zone_wait`` and ``test=credits,registers``

The shift-mode hold from ``reg_write`` into ``zone_op_kind[0]`` lies beside the
ECO but outside it: neither register nor its cone changed. It went from 1.762 to
1.556 ps at FF. The flow's own timing read the path at 13.7 ps, on its own
extraction and timer, so the ECO's shift repair, which aims at 3 ps, saw
nothing to mend there.

Flat timing of release 1.1
--------------------------

The ECO's flat table is ``runs/flat-06.csv``, with the tables in
``runs/flat-06-tables.rst``. Against flat-05 (``scripts/flat_compare.py``):

.. include:: flat-06-compare.rst

The clock check of release 1.1 put the copies 9.8 to 14.4 ps after the top at
SS and 1.1 to 4.2 ps before it at FF. The moves at ``u_slice_ne`` come from the
coupling of the ECO's new wires to that slice's clock branch (eco-01).

Not run
-------

CI ran on 9fcbe71 beside this run (ci-08). The later commits change the
hand-off check's script and the records and documents only.
