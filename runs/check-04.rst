check-04: the floorplan check on each variant's SRAM plan
==========================================================

The floorplan check of the top held both variants to the release package's
SRAM plan: the staging register files within 40 um of the die's middle and the
zone SRAM in the spine's south half. The derivative moves the zone SRAM into the
spine's west half, raised 15.36 um, and the staging register files up with it,
so its check failed both rules in signoff-12 although its layout follows its own
plan.

The check now takes the plan from ``FLOORPLAN_SRAMS``, which
``make check-floorplan-top`` sets from ``SRAM_PLAN_<variant>`` in
``flow/top.mk`` (``axis`` for the release package, ``west`` for the
derivative). ``zone_sram`` checks the place of that plan, relative to the die's
axis and middle and to the west station column found from the slices.
``staging_files`` checks what both plans share: two facing pairs, one above the
other and 1.92 um apart, on the axis, centred on the die's middle or starting
1.92 um above the zone SRAM, whichever is higher. Places are taken to one grid
step (0.432 um across, 0.192 um up). A missing or unknown plan fails
``zone_sram``. The slice level is unchanged.

The layouts are those of release 1.2 (signoff-12), copied into a separate build
folder. Each check was run with the recipe of ``make check-floorplan-top`` as
``make -n`` prints it, since the target's prerequisite would rebuild the
placement. For the derivative's final DEF:

.. code-block:: text

   FLOORPLAN_LEVEL=top FLOORPLAN_LAYOUT=build/top_se/final/wab_top.def FLOORPLAN_FLOW=flow/top/floorplan.tcl \
   FLOORPLAN_MONITOR="se 175.89 18.70" FLOORPLAN_SRAMS="west" \
   FLOORPLAN_LEFS="$TECH_LEF $SC_LEF fakeregfile_64x64.lef fakeram_256x128.lef build/slice/views/wab_slice.lef" \
   QT_QPA_PLATFORM=offscreen openroad -threads 2 -no_splash -no_init -exit \
       -log build/top_se/logs/check_floorplan.log scripts/check_floorplan.tcl

The release package's runs differ in ``TOP_VARIANT`` only, which gives
``build/top``, ``nw 142.386 168.216`` and ``axis``. Every one of the 27 checks
passed on all four layouts. The SRAM lines of the final DEFs:

.. code-block:: text

   PASS zone_sram: 1 zone SRAM on the spine's axis (within 0.432 um) in its south half, R0, found (150.768, 0.960)-(167.488, 84.960) R0
   PASS staging_files: 4 in facing pairs (MY then R0, channel at most 20 um), two rows 1.92 um apart on the spine's axis from y = 86.880 um (within 0.192), found (145.584, 86.976)-(172.952, 144.928), unpaired:
   floorplan check of top: 27 checks, 0 failed

   PASS zone_sram: 1 zone SRAM in the spine's west half, within 0.432 um east of the station column at 133.866, MY, at least 15.36 um above the south edge, found (133.920, 15.360)-(150.640, 99.360) MY
   PASS staging_files: 4 in facing pairs (MY then R0, channel at most 20 um), two rows 1.92 um apart on the spine's axis from y = 101.280 um (within 0.192), found (145.584, 101.376)-(172.952, 159.328), unpaired:
   floorplan check of top: 27 checks, 0 failed

.. list-table:: Rule results before and after, the same on the place and final DEFs
   :header-rows: 1

   * - Variant
     - ``staging_files``
     - ``zone_sram``
     - Checks failed
   * - release package, before
     - PASS
     - PASS
     - 0 of 27
   * - release package, after
     - PASS
     - PASS
     - 0 of 27
   * - derivative, before
     - FAIL (``u_stage.g_rf[0]`` and ``[1]`` outside 40 um)
     - FAIL
     - 2 of 27
   * - derivative, after
     - PASS
     - PASS
     - 0 of 27

Copies of the DEFs with SRAMs moved on their COMPONENTS lines by a short
script were checked the same way. Each failed with exit status 1:

.. list-table::
   :header-rows: 1

   * - Copy
     - Change
     - Failed
   * - release final DEF
     - zone SRAM moved north to (150.768, 100.032)
     - ``zone_sram``, ``staging_files``, ``keepout_macros``, ``keepout_cells``
   * - release final DEF
     - upper staging pair raised 5.76 um to y = 122.688
     - ``staging_files``
   * - derivative final DEF
     - zone SRAM back on the axis at the south edge, (150.768, 0.960) R0
     - ``zone_sram``, ``staging_files``, ``keepout_macros``, ``keepout_cells``
   * - derivative final DEF
     - zone SRAM in the east half above the halo, (176.112, 40.128) R0
     - ``zone_sram``, ``staging_files``
   * - derivative final DEF
     - staging register files at the release package's places
     - ``staging_files``
   * - derivative place DEF
     - zone SRAM in the west half at the south edge, (133.920, 0.960) MY
     - ``zone_sram``, ``staging_files``
   * - derivative place DEF, unchanged
     - ``FLOORPLAN_TOP_SRAMS=`` (no plan)
     - ``zone_sram``

.. code-block:: text

   FAIL zone_sram: 1 zone SRAM on the spine's axis (within 0.432 um) in its south half, R0, found (150.768, 100.032)-(167.488, 184.032) R0
   FAIL staging_files: 4 in facing pairs (MY then R0, channel at most 20 um), two rows 1.92 um apart on the spine's axis from y = 86.880 um (within 0.192), found (145.584, 86.976)-(172.952, 150.688), unpaired:
   FAIL zone_sram: 1 zone SRAM in the spine's west half, within 0.432 um east of the station column at 133.866, MY, at least 15.36 um above the south edge, found (150.768, 0.960)-(167.488, 84.960) R0
   FAIL zone_sram: 1 zone SRAM in the spine's west half, within 0.432 um east of the station column at 133.866, MY, at least 15.36 um above the south edge, found (176.112, 40.128)-(192.832, 124.128) R0
   FAIL staging_files: 4 in facing pairs (MY then R0, channel at most 20 um), two rows 1.92 um apart on the spine's axis from y = 101.280 um (within 0.192), found (145.584, 86.976)-(172.952, 144.928), unpaired:
   FAIL zone_sram: 1 zone SRAM in the spine's west half, within 0.432 um east of the station column at 133.866, MY, at least 15.36 um above the south edge, found (133.920, 0.960)-(150.640, 84.960) MY
   FAIL zone_sram: 1 zone SRAM in no plan: FLOORPLAN_SRAMS must be axis or west, not '', found (133.920, 15.360)-(150.640, 99.360) MY

A moved zone SRAM also fails ``staging_files``, since the staging register
files no longer start 1.92 um above it. The slice level gave 10 checks, 0 failed,
on the slice's place DEF of release 1.2.

Not checked: an ``east`` plan, which a keep-out beside ``u_slice_sw`` would
need, is not in the check. ``make check-floorplan-top`` itself was not run with
its prerequisite, and no ``make signoff`` has run with the change. The
``floorplan-check-se`` row of the pending list still stands.
