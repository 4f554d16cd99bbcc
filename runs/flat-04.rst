flat-04: flat timing under budget 2
===================================

The slice was laid out again under budget 2 (slice-12) and the top on the new
slice views (top-15), both with estimates priced by the extraction rules and
the top's input gates clocked early (top-14). ``make flat-timing`` then read
the routed top and four copies of the routed slice, each copy with its own
parasitics, one session per mode and corner, and took each slice port's budget
from the slice's constraints of that mode. ``make flat-clock`` read the same
databases.

.. list-table:: The layouts
   :header-rows: 1

   * - Layout
     - Cells
     - Setup SS (flow)
     - Hold FF (flow)
     - Note
   * - slice-12
     - 17,291 (14,031 synthesized)
     - +39.4 ps
     - +10.3 ps
     - 52.2% after placement, 0 router markers
   * - top-15
     - 24,917, 2,801 hold buffers
     - +63.0 ps
     - +8.1 ps
     - 0 router markers

Results
-------

Every flat figure is non-negative in both modes, and the table check passes
with every row present.

.. code-block:: text

   flat-timing: func port     worst setup     84.9 ps, u_slice_sw scan_out output at ss
   flat-timing: func port     worst hold      21.9 ps, u_slice_nw rd_set output at ff
   flat-timing: func top      worst setup     65.2 ps, * host_req_valid input at ss
   flat-timing: func top      worst hold      12.3 ps, * host_req_data input at ff
   flat-timing: shift top      worst hold       4.2 ps, * reg_wdata input at ff
   flat-timing: every slack non-negative
   flat-clock: ff global register skew 46.5 ps, balance against the top (ps): u_slice_ne -10.1 u_slice_nw -11.3 u_slice_se -10.0 u_slice_sw -9.1
   flat-clock: PASS, every copy within 30 ps of the top at ss and ff

.. list-table:: Worst flat slack (ps), flat-03 under budget 1 and flat-04 under budget 2
   :header-rows: 1

   * - Rows
     - flat-03 setup SS
     - flat-03 hold FF
     - flat-04 setup SS
     - flat-04 hold FF
   * - design, func
     - 47.0
     - 6.5
     - 39.4
     - 8.1
   * - slice copies, inside, func
     - 56.5
     - 9.0
     - 39.4
     - 10.3
   * - slice ports, func
     - 116.9
     - 30.6
     - 84.9
     - 21.9
   * - top ports, func
     - 47.0
     - 6.6
     - 65.2
     - 12.3
   * - top ports, shift
     - 3700.6
     - 6.6
     - 3684.6
     - 4.2

The design's worst setup is inside the slice, from a tag register file to
``l2_dirty_decrement``, an SRAM path and so an estimate. Its worst hold in
func is in the top's reorder buffer. The shift figure of 4.2 ps is the
register port's ``reg_wdata[26]`` into ``u_reg_port.zone_op_value[26]``.

What budget 2 does not cover
----------------------------

Budget 2 was derived from flat-03, and the top was then laid out again on the
slice's new views. 27 of 528 port figures in func now lie outside the slice's
budget 2, all with positive flat slack: the setup of ``pg_data`` (145 and
159 ps against 118 in the south copies), ``pg_credit`` (218 against 203) and
``scan_out`` (723.4 against 722), and the hold of the lookup responses,
``rd_set``, ``rd_valid`` and ``pg_last`` (up to 33 ps earlier than the
budget), and of ``lk_req_sector``, ``lk_req_id``, ``lk_req_set`` and
``lk_age_hold`` (up to 19 ps). The top closes against the slice's timing
views, not against the slice's budget, so once the slice holds an output
longer the top's repair no longer pads that path and spends the difference.
Flat timing is what holds the two together, and every figure stays
non-negative. The smallest slice port figure is 21.9 ps of hold.

Tables
------

The full tables, per slice port and copy and per top port, are in
runs/flat-04-tables.rst, written by scripts/flat_tables.py.
