signoff-15: the clean make signoff of release 2.0, 850 MHz grade
================================================================

One ``make signoff SIGNOFF_JOBS=8`` from a clean clone of commit 3152531, with
an empty build folder, in 63 min 36 s, with --record. The slice's RTL changed
in this release (the forward-select copies), so the whole grade was built and
signed off again.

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
     - +48.3 ps, +10.7 ps (1.3: +48.9, +10.5)
     - +24.3 ps, +10.2 ps (1.3: +37.6, +10.1)
   * - own checks (xprop, SLVT, scan, utilization)
     - PASS
     - PASS
   * - floorplan check
     - 27 checks, 0 failed
     - 27 checks, 0 failed
   * - hold cells (``make hold-cells``)
     - 1,752, 125.4 um2 (1.3: 1,580, 116.0)
     - 1,535, 107.9 um2 (1.3: 1,511, 99.5)
   * - flat timing
     - PASS, 728 rows, every slack non-negative, 0 outside budget 2 (flat-15)
     - PASS, the same (flat-16)
   * - flat clock
     - PASS, copies 4.7 to 10.6 ps late at SS, 3.8 to 7.9 ps at FF
     - PASS, copies -4.0 to +4.4 ps at SS, -1.5 to +3.6 ps at FF
   * - hand-off SDC check
     - PASS, 8 figures within 0.001 ps
     - PASS, 8 figures within 0.001 ps
   * - own power, of it clock
     - 7.12 mW, 2.00 mW (1.3: 7.09, 2.03)
     - 7.17 mW, 2.08 mW (1.3: 7.47, 2.42)

The slice: setup +55.2 ps (1.3: +44.4), hold +8.8 ps (1.3: +9.5), 52.39% after
placement and repair (1.3: 52.21%), 17,378 routed cells, 79.9 mW, static drop
0.878%, 1,555 hold cells of 92.3 um2 (1.3: 1,666, 99.9 um2), mutants 29 of 30
and 20 of 20. The tops: static drop 1.073% and 1.088%, power 357.0 mW each,
coverage 99.44% and 99.56%, mutants 30 of 30 and 19 of 20 on both. The
survivor of the control draw is new, since the changed RTL moved the draw:

.. code-block:: text

   survivor 105 (control): rtl/slice/wab_slice_packer.sv:208: u_slice_se.u_packer.nominate stuck at 1 in 'nominate && current == 1'(b)', in the logic of u_slice_se.u_packer.g_buffer[1].g_line[5].u_gate.enable

It holds a packer line's clock gate open, like the three survivors of
bench-02 that a proof showed to change no output; no proof was run for this
one, and the locked bench takes no new case.

The worst setup of both tops is the register read from ``reg_addr`` into
``u_reg_port.read_data``, timed by the 5 ns crossing bound less the 4 ns port
budget. The derivative's figure fell by 13.3 ps with the register port's
placement on the changed slice views (run top-23). The flow's final stage
read, on its own extraction and the bounded slice views:

.. code-block:: text

   release     final: func_ss  on extracted wires, wns 3.5 ps, tns 0.0 ps, worst hold 25.5 ps, hold tns 0.0 ps
               final: func_ff  on extracted wires, wns 345.9 ps, tns 0.0 ps, worst hold 13.2 ps, hold tns 0.0 ps
   derivative  final: func_ss  on extracted wires, wns 1.7 ps, tns 0.0 ps, worst hold 19.8 ps, hold tns 0.0 ps
               final: func_ff  on extracted wires, wns 347.6 ps, tns 0.0 ps, worst hold 13.0 ps, hold tns 0.0 ps

Flat slack against release 1.3:

.. include:: flat-15-compare.rst

.. include:: flat-16-compare.rst

The hand-off holds 32 views a variant (470 and 457 MB on disk).
