handoff-sdc-01: the hand-off SDC views against sign-off
=======================================================

The committed constraints source the sign-off command's helper for their port
budgets and read a flow variable, so a timer outside the project could not read
the hand-off SDC files of release 1.0 on their own. The new stages ``slice-sdc`` and
``top-sdc`` read each mode's committed constraints on the routed layout with
its parasitics at SS, TT and FF, with the clock tree counted as built and
``scan_en_free`` unset, and the timer writes them back as plain SDC. Every port
delay then names its reference register, chosen once for all three corners.
``make handoff`` takes these files, and the manifest names the two stages.

The layouts and sign-off runs of signoff-10 were copied into the build folder,
and ``make slice-sdc top-sdc handoff`` and ``make handoff-sdc-check`` ran on
them at commit 8d5c09d with this change in the working tree. The copied stage
sums named the layout hooks by the path of the tree that built them. They were
pointed at this tree with the same SHA-256, so no earlier stage ran again. The
views took 9 s for the slice and 15 s for the top, and the check 2 min 40 s.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Commands
     - Port delays
     - Reference registers
   * - ``wab_slice.func.sdc``, ``wab_slice.shift.sdc``
     - 1,111 each
     - 730
     - ``u_tracker.g_entry[35].page_field[2]``
   * - ``wab_top.func.sdc``
     - 3,460
     - 2,290
     - ``u_reorder.g_entry[27].tag_q[0]`` on ``clk``,
       ``u_reg_port.reg_rdata[16]`` on ``reg_clk``
   * - ``wab_top.shift.sdc``
     - 3,456
     - 2,290
     - the same

Sign-off picks a register for each corner on its own. At the slice it took
``u_tracker.g_entry[25].way_field[0]`` at SS and ``u_queue.g_entry[5].word_q[7]``
at FF, and at the top ``u_media.page_outstanding[230]`` and
``u_reg_port.reg_rdata[31]`` at SS and ``u_read_path.queue_line[68]`` and
``u_reg_port.reg_rdata[15]`` at FF, in both modes.

The timer names the slow corner's library in every ``set_driving_cell``, which
a session at FF does not hold, so the stage takes the name out. It also drops
the repeated derates of the macros, which come once for each corner's copy of
their library, and states the units with ``set_units -time ps -capacitance fF``.
The stage stops when the written file holds a Tcl command or a port delay
without a reference pin. It stopped on the slice's func constraints with the
helper replaced by ``-clock clk`` (730 of 730 port delays without a reference
pin), and, in a copy of the script that took the committed constraints as its
raw file, on their ``if``, ``set`` and ``source``.

The check
---------

A fresh OpenSTA session reads a level's hand-off netlist, SDC and SPEF, the
kit's libraries of the corner and, at the top, the slice's hand-off model. It
times setup at SS and hold at FF in each mode, and the worst slack must lie
within 1 ps of the sign-off's ``setup_slack_<mode>_SS_ns`` or
``hold_slack_<mode>_FF_ns`` in ``report.json``. The check also fails when a
session gives no figure or one it cannot read, and when the sign-off report's
DEF is not the hand-off DEF. The tolerance covers the reference register. The
view's register at the slice reaches the clock 0.33 ps earlier at SS than the
sign-off's (292.143 ps against 292.476 ps, late), and the slice's shift-mode
setup, a path to ``scan_out[4]``, moves by that much. A picosecond is about three
times the largest such move seen here.

.. code-block:: text

   handoff-sdc-check: wab_slice func  ss setup hand-off     40.160 ps, sign-off     44.377 ps, difference   -4.217 ps  OVER
   handoff-sdc-check: wab_top   shift ss setup hand-off   3743.943 ps, sign-off   3747.903 ps, difference   -3.960 ps  OVER
   handoff-sdc-check: wab_top   shift ff hold  hand-off      9.762 ps, sign-off      1.762 ps, difference   +8.000 ps  OVER
   handoff-sdc-check: FAIL, 3 of 8 figures differ from sign-off by more than 1.0 ps

The check fails on release 1.0 as handed off. The SDC views are not the cause.
With the sign-off's own parasitics put in place of the hand-off SPEF files, in
a copy of the hand-off folder, all eight figures lie within 0.334 ps.

.. list-table:: Worst slack (ps), sessions on the hand-off views
   :header-rows: 1

   * - Level, mode, check
     - signoff-10
     - Hand-off SPEF
     - Sign-off's SPEF
   * - ``wab_slice`` func, setup SS
     - 44.377
     - 40.160 (-4.217)
     - 44.377 (0.000)
   * - ``wab_slice`` func, hold FF
     - 9.545
     - 10.288 (+0.743)
     - 9.545 (0.000)
   * - ``wab_slice`` shift, setup SS
     - 4,535.238
     - 4,534.629 (-0.609)
     - 4,534.904 (-0.334)
   * - ``wab_slice`` shift, hold FF
     - 9.545
     - 10.288 (+0.743)
     - 9.545 (0.000)
   * - ``wab_top`` func, setup SS
     - 48.633
     - 48.964 (+0.331)
     - 48.525 (-0.108)
   * - ``wab_top`` func, hold FF
     - 9.864
     - 10.373 (+0.509)
     - 9.864 (0.000)
   * - ``wab_top`` shift, setup SS
     - 3,747.903
     - 3,743.943 (-3.960)
     - 3,747.903 (0.000)
   * - ``wab_top`` shift, hold FF
     - 1.762
     - 9.762 (+8.000)
     - 1.896 (+0.134)

The hand-off SPEF files are the flow's own extraction, written by the final
stage. Sign-off extracts again from the DEF with the same rules and with the
vias' resistance set. The flow's extraction holds 27.55 pF of wire capacitance
at the slice against the sign-off's 25.57 pF (7.7% more), and 55.02 pF at the
top against 51.03 pF (7.8% more).

The fix: the sign-off's extraction as the SPEF views
----------------------------------------------------

The hand-off now takes each level's SPEF files from its sign-off run
(``build/signoff/NAME/parasitics``), and the SDC stages read the same files to
choose the reference registers. ``make handoff HANDOFF_TOP=release`` and ``make
handoff-sdc-check HANDOFF_TOP=release`` then ran on the layouts of signoff-10 at
commit 4a57d0d with this change in the working tree:

.. code-block:: text

   handoff-sdc-check: wab_slice func  ss setup hand-off     44.377 ps, sign-off     44.377 ps, difference   +0.000 ps  OK
   handoff-sdc-check: wab_slice func  ff hold  hand-off      9.545 ps, sign-off      9.545 ps, difference   +0.000 ps  OK
   handoff-sdc-check: wab_slice shift ss setup hand-off   4534.904 ps, sign-off   4535.238 ps, difference   -0.334 ps  OK
   handoff-sdc-check: wab_slice shift ff hold  hand-off      9.545 ps, sign-off      9.545 ps, difference   +0.000 ps  OK
   handoff-sdc-check: wab_top   func  ss setup hand-off     48.870 ps, sign-off     48.633 ps, difference   +0.237 ps  OK
   handoff-sdc-check: wab_top   func  ff hold  hand-off      9.864 ps, sign-off      9.864 ps, difference   +0.000 ps  OK
   handoff-sdc-check: wab_top   shift ss setup hand-off   3747.904 ps, sign-off   3747.903 ps, difference   +0.001 ps  OK
   handoff-sdc-check: wab_top   shift ff hold  hand-off      1.824 ps, sign-off      1.762 ps, difference   +0.062 ps  OK
   handoff-sdc-check: PASS, 8 figures within 1.0 ps of sign-off, table build/handoff_check/handoff_sdc_check.csv

The flow's own stages, the timing models and flat timing still time with the
flow's extraction.

Other readings
--------------

OpenSTA passes no rising edge through a clock gate whose enable or test enable
is held at 1, because of the ``when`` condition on the kit's falling ``CLK`` to
``GCLK`` arcs, while the sign-off times the registers behind such gates. The
check therefore reads copies of the kit's SEQ libraries without that condition
(``scripts/clock_gate_arcs.py``, 10 arcs in each library). With the kit's
own files and the sign-off's parasitics, the slice's shift-mode setup read
8,868.4 ps and its hold 11.7 ps. With ``scan_en`` at 1 the condition holds, the
timer drops the gates' other arcs, and the view's reference register, behind
a gate, gets only a falling clock edge, so the scan outputs went unconstrained.

The layout tool's timer, in the same sessions, gave three figures outside the
tolerance on the sign-off's parasitics: the slice's shift setup 4,501.0 ps
(-34.2 ps), the top's shift setup 3,684.3 ps (-63.6 ps) and the top's shift hold
-1.110 ps (-2.9 ps). It counts an output delay from the early clock arrival at the reference register
on the capture side, where OpenSTA and sign-off take the late arrival, so the
check runs in OpenSTA.

Failing cases
-------------

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - the hand-off as it stands
     - FAIL, 3 of 8 figures over 1 ps (table above)
   * - ``wab_top.shift.sdc`` with every ``-reference_pin`` taken out, with the
       sign-off's parasitics
     - FAIL, the top's shift hold -227.984 ps against 1.762 ps
   * - a worst slack given in ``ns``, and one session's log removed, in a copy
       of the logs given to the comparison alone
     - FAIL, "cannot read" and "no log"
   * - the placed slice's DEF in place of the hand-off DEF
     - FAIL, "is not the layout that build/signoff/wab_slice/report.json
       signed off"
   * - the kit's unmodified SEQ libraries, with the sign-off's parasitics
     - FAIL, the slice's shift setup +4,333.1 ps and hold +2.2 ps over

Not run
-------

TT, setup at FF and hold at SS were not compared. The views were not read by
any timer other than OpenSTA and the layout tool. ``TOP_SDC_FINAL`` was
exercised only at its default, ``build/top/final``, in the first attempt. Neither
``make signoff`` nor CI ran in this run.
