signoff-05: whole sign-off of the top after its fixes
======================================================

The whole sign-off of ``wab_top`` ran with the record option on the routed top
of top-13 at commit 564bbba, with the slice views of signoff-04, and took 40
minutes with 8 jobs. It wrote the top's rows of runs/signoff.csv.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  structure    7 of 7 items passed
   PASS  crossings    6 of 6 items passed
   PASS  drc          (0 violations)
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  ir           1 of 2 items passed
           fail drop/VSS: 4.3819 % (at most 1.5), 30.7 mV at u_slice_nw
   FAIL  levels       0 of 1 items passed
           fail wab_slice: build/signoff/wab_slice/report.json says PASS,
           but changed since: rtl/top/wab_reg_port.sv
   SIGNOFF FAIL wab_top (not signed off): 27 passed; failed: levels; open: ir

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup slack, func (ns)
     - 0.057
     - 0.257
     - 0.336
   * - Hold slack, func and shift (ns)
     - 0.032
     - 0.014
     - 0.006
   * - Mean clock arrival of clk (ns)
     - 0.441
     - 0.324
     - 0.256

Clock skew at the port registers is 0.063 ns. Coverage is 99.2% of lines and
99.1% of branches, mutants 27 of 30 (90%) and 20 of 20 in control logic. The
survivors are the three of the slice's own run (see the README). Power is
357.0 mW, 349.6 mW of it the four slices' own runs and the macros. The top has
27,018 placed cells of 4,756.2 um2, 319,220 um of signal wire and no router
marker. DRC found no violation beyond the kit's stock markers.

The static drop on VSS is the tool row of the pending list. The project's own
check (``make check-ir-top``), with each slice's current spread along its M6
pins, gives 1.074% on VDD and 1.237% on VSS on this layout with this run's
power; its worst point is a stage register file of the top.

The levels check failed because the slice's passing run (signoff-04) came
before the register port's RTL change, and the slice's bench reads the whole
RTL. The slice was signed off again (signoff-06) and the top after it.
