signoff-10: the clean make signoff of release 1.0
=================================================

``make signoff SIGNOFF_JOBS=8`` ran on a fresh clone of commit dd63ea9 with an
empty build folder, in 55 minutes. It built both levels from synthesis to GDS
and views (the slice of slice-12 and the top of top-18, the same layouts cell
for cell), ran the project's own checks on the final databases, the sign-off
command with ``--record`` on the slice and then on the top, and flat timing
(flat-05) and the clock arrival check across both levels, with any negative
flat figure failing the run. ``make handoff`` then ran in the same clone.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS wab_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS wab_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   check-xprop: PASS on the RTL and the netlist
   check-slvt: PASS
   check-scan-slice: PASS
   check-util: PASS
   check-scan-top: PASS
   flat-timing: every slack non-negative
   flat-timing: PASS, every row present and parsed
   flat-clock: PASS, every copy within 30 ps of the top at ss and ff
   handoff: 24 views, 409.6 MB, commit dd63ea9a9984de21cf7a1f4768f7a9b4cc6626d0-dirty, manifest build/handoff/MANIFEST

The manifest's commit is marked dirty because the run itself rewrote the
layout pictures and ``runs/signoff.csv`` in the clone, which were then
committed. ``record`` is not applicable in a run that writes the record.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``wab_slice``
     - ``wab_top``
   * - Setup slack, func, SS
     - +44.4 ps
     - +48.6 ps (``reg_addr[11]`` into the register read data)
   * - Hold slack, FF (func, shift)
     - +9.5 ps, +9.5 ps
     - +9.9 ps, +1.8 ps (``reg_write`` into ``zone_op_kind[0]`` in shift)
   * - Static drop, VDD and VSS
     - 0.878%, 0.873%
     - 1.060%, 1.073%, at the staging register files
   * - Power at TT on the workload
     - 79.8 mW
     - 356.7 mW
   * - Cells, synthesized and placed
     - 14,019 and 17,291
     - 18,483 and 25,353 (3,149 hold buffers)
   * - Mutants, all and control logic
     - 29 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - Lines and branches covered
     - 100%, 100%
     - 99.24%, 99.10%
   * - Bench figures
     - 2.0 cycles a write, 17 pages, latency 7 and 7
     - 2.0 cycles a write, 17 pages, latency 7 and 7
   * - Outline goal
     - 11,165 um2 (at most 11,165)
     - 59,490 um2 (at most 59,490)

Every SRAM-touching figure is an estimate, since the kit gives only typical
views of the SRAMs. The top's shift-mode hold of 1.8 ps is thin: it is a
register-port input into a ``clk`` register, which only shift mode times as
synchronous, and the flow repairs shift-mode hold before routing only.

Flat timing under budget 2 (flat-05)
------------------------------------

All 705 figures with a path are non-negative.

.. list-table:: Worst flat slack (ps)
   :header-rows: 1

   * - Rows
     - func setup SS
     - func hold FF
     - shift setup SS
     - shift hold FF
   * - design
     - 39.4
     - 10.3
     - 3680.2
     - 7.0
   * - slice copies
     - 39.4 (inside)
     - 10.3 (inside)
     - 4554.6
     - 10.3
   * - slice ports
     - 63.5 (``scan_out``, sw)
     - 20.9 (``pg_ready``, ne)
     - 4554.6
     - 20.9
   * - top ports
     - 48.7 (``reg_addr``)
     - 14.3 (``reg_req``)
     - 3680.2
     - 7.0 (``reg_addr``)

The copies' mean clock arrival lies 9.9 to 14.1 ps after the spine's at SS and
1.6 to 4.1 ps ahead of it at FF. In func, 46 of the 528 slice-port figures lie
outside budget 2 with positive flat slack, by up to 41 ps for setup
(``pg_data``) and 37 ps for hold (lookup responses and requests): the top was
closed against the slice's new views, and its repair spent what the slice's
budget left it (flat-04). The tables per port, copy and top port are in
runs/flat-05-tables.rst.
