signoff-01: first whole sign-off of the slice
=============================================

The whole sign-off ran on the routed slice of slice-11 at commit 3c2fe82, in
both modes at SS, TT and FF, and took 35 minutes with 4 jobs.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL wab_slice (not signed off): 26 passed; failed: record; open: mutants

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS
     - +0.068 ns
   * - hold slack, FF (func and shift)
     - +0.007 ns
   * - clock latency and skew, SS
     - 0.295 ns, 0.051 ns
   * - port skew
     - 0.022 ns
   * - power (workload, typical corner)
     - 79.8 mW, of which 75.3 mW are the macros' counted power
   * - static IR drop
     - 0.88% (limit 1.5%)
   * - lines and branches covered
     - 100%, 100%
   * - die
     - 123.066 x 90.720 um
   * - placed cells
     - 17,323, 4,115 of them registers

Every check but two passed. The mutant check catches 25 of the 30 mutants drawn
over all modules, one short of the bar, and 20 of 20 in control logic. The
record check failed because no run had yet written runs/signoff.csv, which only a
run with the record option does. Both stand in the pending list. The hold slack
of 7 ps leaves little for flat timing, which read hold inside a block 4 to 6 ps
worse elsewhere in this kit, so the flat run of the assembly is the next check
of it.
