check-03: the floorplan check on both variants and on a bad keep-out
====================================================================

The floorplan check of the top takes the keep-out's slice and centre from the
flow's setting (``MONITOR_<variant>`` in ``flow/flow.mk``) and, from release
1.2, also checks the halo's distance to the die's edge, the SRAMs and register
files under it, and the pins below M7 across it or in its routing gap.

On the placed release package of commit 1c97e13 (``make check-floorplan-top``) every
one of its 27 checks passed:

.. code-block:: text

   PASS keepout_gap: 4.320 um from u_slice_nw (at least 4), in its half of the spine: 1, beside it: 1
   PASS keepout_edge: 3.696 um from the nearer die edge (at least 3.5)
   PASS keepout_position: centre (142.386, 168.216) against the flow's 142.386 168.216
   PASS keepout_macros: SRAMs and register files overlapping it:
   PASS keepout_pins: 0 pins on M1 to M6 on the north edge from the slice to the keep-out's far side , 0 on M7 and above
   floorplan check of top: 27 checks, 0 failed

A copy of that DEF with the keep-out's six boxes (M1 to M5 and placement) moved
to the centre (142.386, 130.0) um, over the staging register file
``u_stage.g_rf[0]``, was checked with ``FLOORPLAN_TOP_MONITOR="nw 142.386 130.0"``
and ``FLOORPLAN_TOP_LAYOUT`` pointing at the copy. The check failed, exit 2:

.. code-block:: text

   FAIL keepout_macros: SRAMs and register files overlapping it: {u_stage.g_rf\[0\].u_rf.u_macro}
   FAIL keepout_cells: 1417 instances inside PHY_EDGE_ROW_425_2_Right_756 ...
   FAIL keepout_shapes: 68944 wire, via or pin shapes on M1 to M5 inside VDD/M1 VDD/M2 ...
   floorplan check of top: 27 checks, 3 failed

The floorplan itself refuses that position before any layout
(``monitor keep-out overlaps u_stage.g_rf\[0\].u_rf.u_macro``). The check of
both variants' routed layouts runs in every ``make signoff`` (signoff-12).
