bench-05: three faults at the ports, their repair and their tests
=================================================================

Release 2.1 broke three rules of the interface description at its ports, in
both grades. Each was repaired at its cause (commits dd1fead and a34d2c6), and
the bench has one test for each that fails on release 2.1 and passes on the
repaired RTL (commits e952884 and e45adcf). A review of the repair, given the
requirements, the interface description and the change, found one more case
of the third cause (design review F-4).

Causes and repairs
------------------

Core reset entry (F-1). ``core_rst_n`` was a register behind the two-stage
synchronizer, so it fell after the third edge that samples ``rst_n`` low, and
every port ready and valid, a register that it clears, was cleared one edge
later. A host read offered while ``rst_n`` fell was accepted at the fourth edge
and reset at the same edge, and never answered. The core reset is now the
stretch register gated with the synchronizer's output, so the port registers
are cleared at the third edge. The exit is unchanged: the core stays in reset
17 cycles after the synchronizer's output rises.

Page numbers (F-2). The packer gave each page the next value of its 6-bit
sequence counter. With one page's acknowledge held back, the 64th page of the
slice after it carried the same number, and the tracker cleared the older
page's lines at the newer page's acknowledge. The packer now opens a page only
when no tracker entry holds the number that the page would get. The tracker's
acknowledge comparators compare that number in every cycle without an
acknowledge, so the check adds a multiplexer in front of them and an OR of the
48 matches.

Register requests across a core reset (F-3, F-4). The register side holds its
request from the acknowledge until ``reg_req`` falls, and the core's ``IDLE``
state took any high request after its reset as a new one. A core reset that
ended before the core saw the request fall made it serve the request again
from whatever was then on the bus, and reload the read word while
``reg_clk`` could be taking it. The core side now keeps a flag that its reset
leaves as it is and that clears only when the request falls. The first repair
set the flag at the answer; the review showed that a ZONE_COUNT write cut
during its zone operation was then performed again after the reset, into zone
0, since the reset clears ZONE_INDEX. The flag is now set when the core takes
a request.

Tests
-----

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Test
     - Input
     - Checked
   * - ``test=reset_entry``
     - ``rst_n`` pulses placed so that a chosen edge is the first to sample
       them low, with a host read offered, idle and in mid-traffic
     - no handshake on any port from the fourth such edge until the block is
       ready again
   * - ``test=page_reuse``
     - one slice's page acknowledge held back while bursts of 16 new lines of
       that slice are destaged
     - the held line reads as a hit, no page number is sent again while
       outstanding, and the slice goes on once the page is acknowledged
   * - ``test=reg_cut``
     - a CONTROL write cut at each ``clk`` edge from its acknowledge, with the
       host lowering ``reg_req`` 0 to 2 ``reg_clk`` cycles after ``reg_ack``
       and a ZONE_FREE of zone 101 on the bus; a CONTROL read cut around its
       acknowledge; a ZONE_COUNT write cut at each edge of its zone operation
     - CONTROL reads 4 and ZONE_FREE 0 after the reset; the read returns the
       word answered before the reset; zone 0's count is unchanged

Verdicts in the project's simulator, seeds 1 to 3 (errors of each run):

.. list-table::
   :header-rows: 1

   * - Test
     - Release 2.1, 1.176 ns
     - Release 2.1, 1.000 ns
     - Repaired, both periods
   * - ``test=reset_entry``
     - 5, 5, 5
     - 5, 5, 5
     - pass
   * - ``test=page_reuse``
     - 20, 20, 20 (the bench's error limit)
     - 20, 20, 20
     - pass
   * - ``test=reg_cut``, without the zone case
     - 10, 11, 11
     - 18, 20, 19
     - pass
   * - ``test=reg_cut``, zone case
     - not run; dd1fead's register port: 15 placements fail in each run
     - not run; dd1fead's register port: 15 placements fail in each run
     - pass

First errors on release 2.1:

.. code-block:: text

   reset entry: at edge f+3, with rst_n first low at edge 2502, high: host_req_ready (request taken) media_credit_ready
   page number 0x00 sent again before its acknowledge
   page reuse: read of the held line after 65 new pages missed, its page is not acknowledged
   reg cut: write of CONTROL cut 0 edges after reg_ack rose, reg_req lowered 1 reg_clk cycles after it: ZONE_FREE reads 1 after the reset, expected 0
   reg cut: read of CONTROL cut 3 edges after its request edge ...: the read returned 4, expected 5

On the repaired RTL the held page's slice stops after 63 pages behind it and
goes on once it is acknowledged. ``make sim`` passes its 16 runs, and ``make
sim-periods`` passes 176 of 176 runs (0.950 to 1.250 ns). The sign-off's bench
check of ``wab_top`` at the release commit passed its twelve runs in 30.0 s of
simulation, under the 40 s that the command allows (run fn-faults at d271c41).

Faults
------

Four deliberate faults in ``tests/faults/`` undo one repair each, and stand as
``[[fault]]`` in the four top configurations. In the simulator each fails its
run at both periods: ``reset_entry_late`` 5 and 5 errors, ``page_reuse_number``
20 and 20, ``reg_cut_served_twice`` 12 and 18, ``reg_cut_reload`` 4 and 7. The
old fault ``zone_wait_cut_reload``, which loaded the read word during the
reset, no longer applies to the repaired register port, and with the taken
flag it changes no output, so it was replaced by ``reg_cut_reload``. The
sign-off's faults check of ``wab_top`` at d271c41 caught 6 of 6.

Review of the repair
--------------------

.. list-table::
   :header-rows: 1
   :widths: 50 12 38

   * - Finding
     - Severity
     - Outcome
   * - ``make prove-packer`` edited a fixed line number of the packer, which
     moved, and its environment lacked the new input
     - medium
     - the script finds the line by its text and leaves the input free;
       survivor 105 proven equal again (65 s), line 0 still differs
   * - the fault ``zone_wait_cut_reload`` no longer applies, and a port of it
     is not caught
     - medium
     - replaced, above
   * - a ZONE_COUNT write cut during its zone operation is performed twice
     - medium
     - repaired (F-4) and tested
   * - a one-cycle ``reg_rst_n`` pulse right after an acknowledge leaves
     ``reg_ack`` high for one ``reg_clk`` cycle after the reset, with no
     access in progress; release 2.1 does the same
     - low
     - not changed; listed as a weakness

The review also ran a harness of its own on the register port alone (14 seeds,
about 35,000 requests, 56,000 core resets and 1,200 register resets at
``clk`` periods of 0.95 to 1.25 ns): 0 errors on the repair with the flag set at
the answer, 694 to 1,076 errors per seed on release 2.1. That harness was not
run again on the final flag. It did not run synthesis, timing, equivalence or
scan; the sign-off runs of release 2.2 (signoff-19, signoff-20) did.
