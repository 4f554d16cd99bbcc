bench-01: cases for the mutant survivors and the reset runs
===========================================================

The sign-off command's mutant check left three survivors at commit 182b9b4:
bit 110 of the slice's L3 row register stuck at 0, one nominated-mask bit of
tracker entry 26 stuck at 1 (both in the slice's run, signoff-08), and the
forwarding of tracker entry 8 in way 7 stuck off in ``u_slice_sw`` (the top's
run, signoff-09). The bench was extended from the specification at commit
dd63ea9, and each new check was seen to fail on a hand-applied mutant in a
scratch copy of the RTL.

Cases
-----

* test=hazards: the nomination case now walks all 48 tracker entries and all
  8 ways in every slice, one slice a sweep pass so that the DRAM read port's
  rate holds, and checks each acknowledge through the page's sector masks at
  the line's next nomination. A new case puts a sweep visit two lookup slots
  behind a visit to the other set of its tag row, with a host read between,
  so that L1 must take the row from L3 to nominate a line of age 2.
* test=core_reset: a 24-cycle reset in mid-traffic, with a host request, DRAM
  read data and media credits offered while the core is in reset, none of
  which may be taken, and a request in the first cycle that
  ``host_req_ready`` is high again.
* test=reg_reset: a register write raised during the register-domain reset,
  ``reg_ack`` low from the reset's first edge, the held request served after
  the reset ends, and the next access started at the release edge.

.. list-table:: Hand-applied mutants and the check that caught each
   :header-rows: 1

   * - Mutant
     - Message
   * - ``l3_row[110]`` stuck at 0
     - row from L3: line in way 1 at age 2 was not nominated (all four slices)
   * - entry 8, way 7 forwarding off in ``u_slice_sw``
     - DIRTY_LINES 191, expected 192; entry 8, way 7 of slice 3 was not
       destaged again
   * - entry 8, way 0 forwarding off in ``u_slice_sw``
     - the write right behind its nomination in entry 8, way 0, was lost
   * - ``reg_ack`` not gated by the reset
     - reg_ack high during the register reset
   * - a request seen in reset dropped
     - write raised during the register reset was not served after it
   * - credit counter not reset
     - CREDITS 73 after the core reset, 64 returned since
   * - read-data ready left on in a second reset
     - DRAM read data taken while the core is in reset
   * - ``media_credit_ready`` left high in a second reset
     - media credit counted while the core is in reset

Results
-------

``signoff run ... --only bench,coverage,mutants`` on both levels:

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants, all
     - Control logic
     - Coverage, lines and branches
     - Mutant check
   * - ``wab_slice``
     - 29 of 30
     - 20 of 20
     - 100%, 100%
     - 589 s
   * - ``wab_top``
     - 30 of 30
     - 20 of 20
     - 99.24%, 99.10%
     - 783 s

test=hazards now simulates 110 us (99 us before), and the twelve runs together
552 to 563 us. Under load the whole bench took 26.7 to 32.2 s in these runs,
within the 40 s that ``designs/*.json`` allow.

Open
----

The nominated-mask bit of tracker entry 26 stuck at 1 survives. A sector that
is dirty when an entry's clear reaches L1 is always in the entry's nominated
mask or in its redirty mask, so a mask bit stuck at 1 only clears a sector that
is already clean. The bench passes with every entry's nominated mask forced to
all ones. No proof was reached: the equivalence checker refused the candidate
(parameters on an instance), and it compares the tag register files at their
pins, where that fact is lost.
