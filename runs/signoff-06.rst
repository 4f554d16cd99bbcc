signoff-06: the slice signed off again after the register port's change
=======================================================================

The slice's bench reads the whole RTL, so the register port's change (commit
9255497) made the top's levels check refuse the slice's run of signoff-04. The
whole sign-off of ``wab_slice`` ran again with the record option at commit
564bbba on the unchanged slice layout of slice-11, in 20 minutes with 8 jobs
beside a CI run.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS wab_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every recorded figure equals that of signoff-04: setup +0.068 ns at SS, hold
+0.007 ns at FF, 79.8 mW, 13,737 synthesized cells. Mutants are 27 of 30 and 20
of 20 in control logic. The survivors of this level's draw are a stuck
``clear_index`` compare in the tracker's issue logic (wab_slice_tracker.sv line
81), bit 110 of the L3 row register stuck at 0 (wab_slice_pipeline.sv line 507)
and one mask bit of tracker entry 26 stuck at 1 (wab_slice_tracker.sv line 116).
