signoff-07: the top open only on its static drop
================================================

The whole sign-off of ``wab_top`` ran again with the record option at commit
7f22736, on the routed top of top-13 and after the slice's run of signoff-06,
in 32 minutes with 10 jobs.

.. code-block:: text

   PASS  levels       1 of 1 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   OPEN  ir           1 of 2 items passed
           fail drop/VSS: 4.3819 % (at most 1.5), 30.7 mV at u_slice_nw
   SIGNOFF OPEN wab_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Every recorded figure equals that of signoff-05: setup +0.057 ns at SS, hold
+0.006 ns at FF in both modes, 357.0 mW, 18,501 synthesized cells, 4,756.2 um2
of standard cells. The mutant survivors are those of signoff-05. The one open
item is the tool row of the pending list, for which the own check of ir-01
stands in at 1.237%.
