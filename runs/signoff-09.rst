signoff-09: the top with the bench's nomination case
=====================================================

The whole sign-off of ``wab_top`` ran with the record option at commit 182b9b4
on the routed top of top-13, after the slice's run of signoff-08, in 40 minutes
with 10 jobs beside a CI run.

.. code-block:: text

   PASS  levels       1 of 1 items passed
   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  ir           1 of 2 items passed
           fail drop/VSS: 4.3819 % (at most 1.5), 30.7 mV at u_slice_nw
   SIGNOFF OPEN wab_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Mutants are 29 of 30 (96.7%) and 20 of 20 in control logic. The nomination
case kills survivors 22 and 29 of signoff-07. Survivor 26 remains: the
forwarding of entry 8 in way 7 stuck off in u_slice_sw, since the case walks
every entry and way in slice 0 only. Coverage is 99.2% of lines and 99.1% of
branches. Every recorded figure equals that of signoff-07.
