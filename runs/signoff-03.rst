signoff-03: first whole sign-off of the top
===========================================

The whole sign-off of ``wab_top`` ran on the routed top of top-09, rebuilt from
the clock tree after the trunk nets were renamed (commit 5ea046c), with the
slice views of signoff-02. It took about 40 minutes with 8 jobs.

.. code-block:: text

   SIGNOFF FAIL wab_top (not signed off): 21 passed; failed: mutants, equiv,
     rtl, structure, crossings, ir, slack, levels, record
   equiv       32 of 1475 macro inputs differ from the synthesised netlist: u_slice_sw/scan_in[0] ...
   rtl         13 of 7737 registers' next states are undecided: u_reg_port.dirty_total[10] ...
   structure   9 constant outputs, 25 unread inputs, 8 undriven nets (rebuffer2584.A ...)
   crossings   1830 crossings with no [[crossing]] entry: reg_addr[5] (reg_clk) to u_reg_port.zone_op_zone[9] (clk) ...
   ir          drop/VSS 4.3819 % (at most 1.5), 30.7 mV at u_slice_nw
   slack       hold/shift/FF -0.010058 ns, reg_write to u_reg_port.zone_op_kind[1]

Passed among others: DRC and routing with no marker, LVS, gate simulation of
every run, setup slack +0.048 ns at SS, clocks (skew 0.038 ns), power
(356.9 mW, most of it the slices' own runs) and coverage (99.3% of lines, 99.1%
of branches). The mutant failure was only the pending row, which was then
removed.

Causes, as far as read:

- equiv, rtl: the scan stitch rewires each slice's scan_in pins, which the
  configuration names only at the top's ports.
- structure: reserved bits of the command and response, which the
  specification defines as ignored and 0, are not listed; eight repair buffers
  were left with open inputs by the flow.
- crossings: the register port's handshake synchronizers and the data they
  qualify need their [[crossing]] entries (synchroniser and qualified).
- ir: the slices draw their current through the top's M7 straps into their M6
  pins. The drop lands at the NW slice, beside the keep-out, where the mesh
  is thinnest. This needs more straps or sources there.
- slack: the shift-mode hold repair of the register port's crossings leaves
  10 ps at FF.

Each miss stands in the pending list with its figure.
