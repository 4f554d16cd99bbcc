handoff-sdc-02: one SDC view for each corner
============================================

The hand-off SDC check failed on the derivative of release 1.2. Timed from the
hand-off views, the top's func setup at SS read 15.782 ps against 18.415 ps at
sign-off, 2.633 ps below it with a tolerance of 1 ps. The release package
passed, with its largest difference at 0.334 ps. The cause is the reference
register of the port budgets on ``clk``. The SDC stage picked one register for
all three corners at once, in the layout tool, and sign-off picks one for each
corner in an OpenROAD session of that corner alone. The hand-off now has one SDC
view for each mode and corner, written by OpenROAD from the routed DEF in the
way that sign-off reads the constraints, and every figure of both variants
agrees with sign-off within 0.001 ps.

The clean build of release 1.2 (commit de9b13e, signoff-12) was copied into a
build folder of its own, and the runs below were made at commit 9521d4e with
the change in the working tree. The copied stage sums named the layout hooks by
the path of the tree that built them. They were pointed at this tree with the
same SHA-256, but the edit renewed their times, so the layout stages from
placement to the final stage ran again for both tops and from placement to
routing for the slice. Their DEF, netlists, databases and SPEF came out byte for
byte the same. The two top GDS files differed only in their time stamps and
were put back from the clean build.

The failing path
----------------

The worst path in both analyses runs from ``host_req_valid`` to
``u_ingress.host_req_ready``. The input delay of 530 ps counts from the late
clock arrival at the reference register, and only that register differs.

.. code-block:: text

   hand-off views, before:
                  40.283    1.612  495.843 ^ u_reorder.g_entry[8].tag_q[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                          530.000 1025.843 ^ input external delay
                                  1537.041   data arrival time
                                  1552.823   data required time
                                    15.782   slack (MET)

   sign-off, timing/func/SS/setup.rpt:
                    0.0458    0.0015    0.4932 ^ u_zone_alloc.row_free[713]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                              0.5300    1.0232 ^ input external delay
                                        1.5344   data arrival time
                                        1.5528   data required time
                                        0.0184   slack (MET)

Diagnosis
---------

The sign-off's SDC procedure ``at_mean_arrival`` takes the register whose mean of early and
late clock arrival lies nearest the mean over the clock's registers. Both
registers above lie within 0.17 ps of that mean at SS, but the clock of
``tag_q[4]`` arrives between 421.930 and 495.843 ps and that of
``row_free[713]`` between 424.898 and 493.210 ps, so the late arrivals lie
2.633 ps apart. Any register near the mean can therefore move a port
path by some picoseconds, and the view must name exactly the register that
sign-off names.

The sign-off's ``effective.sdc`` names a different register at each corner, in
both modes. The hand-off view held one register for all three. It was written
in the layout tool with SS, TT and FF loaded together, so the procedure ranked each
register by its largest distance from the mean over the three corners. A session
of one corner in the layout tool did not give the sign-off's register either.
The layout tool lacks OpenSTA's inner commands, so the procedure runs its second
procedure there, which leaves the 32 lockup latches out of the mean, and the
layout tool's clock arrivals lie up to about 0.1 ps below OpenSTA's. OpenSTA
alone, reading the netlist, has no database from which the procedure can learn the
macros, so it counts the clock pins of the four slices, the four register files
and the zone SRAM in the mean. Only OpenROAD reading the DEF with the macro LEF
files, as sign-off does, gave the sign-off's register and mean.

.. list-table:: The derivative's top, ``clk`` at SS in func
   :header-rows: 1

   * - Session
     - Reference register
     - Mean arrival (ps)
   * - sign-off
     - ``u_zone_alloc.row_free[713]``
     - 459.054 (7,760 registers)
   * - hand-off view, layout tool, three corners
     - ``u_reorder.g_entry[8].tag_q[4]``
     - 458.863
   * - layout tool, SS alone
     - ``u_media.page_outstanding[62]``
     - 458.863
   * - OpenSTA from the netlist, SS alone
     - ``u_zone_alloc.row_free[521]``
     - 458.874 (7,769 pins, macros counted)
   * - OpenROAD from the DEF, SS alone
     - ``u_zone_alloc.row_free[713]``
     - 459.054

The sign-off's SEQ libraries, with the clock gates' falling arcs unconditioned,
and the kit's own gave the same register in func at SS. The slice's view and
the release package had the same flaw. Their figures passed only because their
three-corner register happened to lie near the sign-off's at SS, by 0.334 ps at
the slice's shift setup and 0.118 ps at the release top's func setup.

The fix
-------

The SDC stages (``slice-sdc``, ``top-sdc``) now write
``<design>_<corner>.<mode>.sdc`` for func and shift at SS, TT and FF, 12 files
for each variant, each in an OpenROAD session of its own. A session reads the
kit's technology and cell LEF files, the level's macro LEF files and the routed
DEF, the libraries of one corner with the SEQ libraries copied as sign-off
reads them, and the sign-off's SPEF of that corner, and then the committed
constraints. The check reads the view of the corner that it times, and the
manifest gives an SDC view's mode and corner as ``func/ss``. In all 18 views
(both levels, both variants, both modes, three corners), the reference
registers are those of the sign-off's ``effective.sdc`` for the same mode and
corner. The two stages take about 4.5 minutes for each variant, about 18 s for
each slice session and 27 s for each top session, against about 10 s before.

The "before" figures of the derivative came from ``make handoff`` and ``make
handoff-sdc-check`` with ``TOP_VARIANT=se`` before the change, and those of the
release package from the earlier check script on the release 1.2 views. The
"after" figures came from these commands:

.. code-block:: text

   make handoff TOP_VARIANT=se
   make handoff-sdc-check TOP_VARIANT=se
   make handoff TOP_VARIANT=release
   make handoff-sdc-check TOP_VARIANT=release

Results
-------

"Before" is the check on the release 1.2 hand-off views, and "after" the check
on the new views. Differences from sign-off are in parentheses. The slice's
figures are the same in both variants.

.. list-table:: Worst slack (ps), release package (``wab_top``)
   :header-rows: 1

   * - Level, mode, check
     - Sign-off
     - Before
     - After
   * - ``wab_slice`` func, setup SS
     - 44.377
     - 44.377 (0.000)
     - 44.377 (0.000)
   * - ``wab_slice`` func, hold FF
     - 9.545
     - 9.545 (0.000)
     - 9.545 (0.000)
   * - ``wab_slice`` shift, setup SS
     - 4,535.238
     - 4,534.904 (-0.334)
     - 4,535.238 (0.000)
   * - ``wab_slice`` shift, hold FF
     - 9.545
     - 9.545 (0.000)
     - 9.545 (0.000)
   * - ``wab_top`` func, setup SS
     - 35.336
     - 35.218 (-0.118)
     - 35.336 (0.000)
   * - ``wab_top`` func, hold FF
     - 8.658
     - 8.658 (0.000)
     - 8.658 (0.000)
   * - ``wab_top`` shift, setup SS
     - 3,678.934
     - 3,678.934 (0.000)
     - 3,678.934 (0.000)
   * - ``wab_top`` shift, hold FF
     - 8.658
     - 8.658 (0.000)
     - 8.658 (0.000)

.. list-table:: Worst slack (ps), derivative (``wab_top_se``)
   :header-rows: 1

   * - Level, mode, check
     - Sign-off
     - Before
     - After
   * - ``wab_slice`` func, setup SS
     - 44.377
     - 44.377 (0.000)
     - 44.377 (0.000)
   * - ``wab_slice`` func, hold FF
     - 9.545
     - 9.545 (0.000)
     - 9.545 (0.000)
   * - ``wab_slice`` shift, setup SS
     - 4,535.238
     - 4,534.904 (-0.334)
     - 4,535.238 (0.000)
   * - ``wab_slice`` shift, hold FF
     - 9.545
     - 9.545 (0.000)
     - 9.545 (0.000)
   * - ``wab_top`` func, setup SS
     - 18.415
     - 15.782 (-2.633), over
     - 18.415 (0.000)
   * - ``wab_top`` func, hold FF
     - 9.090
     - 9.090 (0.000)
     - 9.090 (0.000)
   * - ``wab_top`` shift, setup SS
     - 3,642.195
     - 3,642.195 (0.000)
     - 3,642.195 (0.000)
   * - ``wab_top`` shift, hold FF
     - 9.090
     - 9.090 (0.000)
     - 9.090 (0.000)

Both checks printed ``PASS, 8 figures within 1.0 ps of sign-off`` after the
change, and the derivative's ``FAIL, 1 of 8 figures`` before it.

Failing cases
-------------

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - the release 1.2 hand-off views of the derivative
     - FAIL, func setup at SS 15.782 ps against 18.415 ps
   * - the derivative's FF func view copied over its SS func view, in a copy
       of the hand-off folder
     - FAIL, func setup at SS 16.004 ps against 18.415 ps (-2.411 ps)
   * - ``wab_top_tt.func.sdc`` moved out of the stage folder before ``make
       handoff``
     - FAIL, "wab_top sdc func/tt: build/top_se/views/wab_top_tt.func.sdc is
       missing", the hand-off folder left as it was

Not run
-------

The TT views were compared with sign-off only by their reference registers,
since the check times setup at SS and hold at FF alone. The views were read by
no timer other than OpenSTA. Neither ``make signoff`` nor CI ran in this run,
and the check's record in ``signoff/pending`` and the release 1.2 figures in
the README were left as they were.
