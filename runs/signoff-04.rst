signoff-04: the slice signed off
================================

The whole sign-off of ``wab_slice`` ran with the record option on the routed
slice of slice-11, at commit 78aac80 with the record row taken off the pending
list, and took 18 minutes with 12 jobs. It wrote runs/signoff.csv.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS wab_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The figures equal those of signoff-02. Paths that touch the SRAMs rest on their
typical-only timing views, derated by 10%, and are estimates. The slice is
signed off at its own level under budget 1. It is signed off again under
budget 2, after the flat timing of the assembly sets the new split.
