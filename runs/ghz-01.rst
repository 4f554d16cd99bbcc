Ghz-01: release 1.3 at 1 GHz, before any change
================================================

Both levels were synthesized and laid out at a period of 1.000 ns with the RTL
and flow of release 1.3, the 1 GHz grade's top port budgets (host 451 ps, DRAM
400 ps, media 502 ps) and budget 1 at the slice ports (half the period outside
each port in func). The cells were those of release 1.3, RVT and LVT. The
slice ran the whole flow, since the top's placement needs the routed slice's
views, and the top ran through placement in both packages. Paths were read at
SS in func with ``scan_en`` held low (``scripts/path_summary.tcl`` and
``scripts/path_summary.awk``), from a worktree of commit 598d88f with
``FLAVORS_1ghz="R L"``.

Slice
-----

Synthesis estimated 13,897 cells with 4,115 registers and an area of
7151.1 um2. Its latest path on ideal clocks, before any repair, ran from
``u_pipeline.l1_forward2`` to ``u_pipeline.l2_dirty_decrement`` at -330 ps.
The register drives the row select of all eight ways, and in the placed
layout of the same netlist its output passed an inverter, an OR2, an
inverter with 16 loads and a buffer with 40 loads, 225 ps, before the first
gate of the tag compare.

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup
     - Ends below 0 ps
     - What they share
     - Utilization
   * - placement (ideal clocks)
     - -15.7 ps
     - 2
     - a tag register file's read into ``l2_dirty_decrement`` and ``l2_row``
     - 52.9%
   * - routed, flow extraction
     - +31.4 ps
     - 0
     - 
     - 

So release 1.3's flow, asked for 1 GHz, closes the slice's timing after the
tree and routing repairs. The 1,335 endpoints that have less than 176 ps of
slack in release 1.3's sign-off are not a measure of what fails at 1 GHz,
because the 850 MHz flow stops repairing once a path has 10 ps. The price is
area: after placement and its repair the slice stands at 52.9% (2679.3 um2 of
cells, 16,001 cells), above the 52.5% that the own check allows.

Top
---

Synthesis estimated 18,793 cells with 7,771 registers. After placement, with
the trial slice's views bounded by budget 1, 40 ends lay below 0 ps, worst
-106.0 ps, and all of them are scan paths in func mode: the eight top
``scan_out`` ports fed from a slice's ``scan_out``, and the 32 ends between the
lockup latches and the slices' ``scan_in``. Budget 1 gives each slice scan
port half the period outside, which a lockup latch that launches on the
falling edge cannot meet. Budget 2 takes these figures from flat timing.

The top's own logic and its port paths all met:

.. list-table::
   :header-rows: 1

   * - Start
     - Ends within 60 ps
     - Worst
   * - ``u_zone_alloc.row_free``
     - 1
     - +3.5 ps
   * - ``dram_wr_ready``
     - 13
     - +45.7 ps
   * - ``u_zone_alloc.applied_band``
     - 8
     - +52.0 ps
   * - ``u_zone_alloc.count``
     - 1
     - +54.6 ps
   * - ``host_req_valid``
     - 1
     - +55.0 ps

The wide counters that the plan review expected to fail (G-5) do not fail in a
layout that repairs for 1 GHz, and ``host_req_valid`` into
``u_ingress.host_req_ready`` has +53.9 ps after placement. These figures are
on ideal clocks, so the tree and the routes can still take some of them.

Decisions
---------

- The slice needs area-neutral speed, so that it closes inside the outline. SLVT is allowed on logic cells in the
  1 GHz layout, and the forward selects get a register copy for each way
  (run ghz-02).
- The top needs no RTL change yet. Its scan ports go to budget 2.
- Not run here: clock tree, routing and sign-off of the trial top.
