signoff-08: the slice with the bench's nomination case
=======================================================

The whole sign-off of ``wab_slice`` ran with the record option at commit
182b9b4, which adds the bench case of a host write one lookup slot behind the
nomination of its line, on the unchanged slice layout of slice-11, in 20
minutes with 8 jobs.

.. code-block:: text

   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS wab_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Mutants are 28 of 30 (93.3%) and 20 of 20 in control logic. The new case kills
the tracker's ``clear_index`` compare (survivor 17 of signoff-06). Two survive:
bit 110 of the L3 row register stuck at 0 (``wab_slice_pipeline.sv`` line 507)
and one mask bit of tracker entry 26 stuck at 1 (``wab_slice_tracker.sv`` line
116). Every other recorded figure equals that of signoff-06.
