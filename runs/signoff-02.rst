signoff-02: second whole sign-off of the slice
==============================================

The whole sign-off ran again on the same routed slice as signoff-01, with the
bench of commit af4772c, which checks reset timing, page numbers up to 0xAF and
the nomination match at high tracker entries.

.. code-block:: text

   PASS  mutants      all: 90 % (at least 85), 27 of 30 caught
                      control: 100 % (at least 70), 20 of 20 caught
                      pending/*: nothing fails under the pending row wab_slice:mutants: remove the row
   ERROR record       runs/signoff.csv has no row for wab_slice

Every other figure equals signoff-01: setup +0.068 ns at SS, hold +0.007 ns at
FF, static IR drop 0.88%, 79.8 mW on the workload, 100% of lines and branches.
The mutant row was then taken off the pending list. Three survivors remain: an
issued flag of tracker entry 39 that release clears anyway, an age bit on the
forwarding path two operations back, and a sector-mask bit of entry 26, which
only a write to that sector while the entry is tracked could show. The record
check stays open until a run with the record option writes runs/signoff.csv.
