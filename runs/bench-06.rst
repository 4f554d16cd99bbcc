bench-06: the register handshake at short register resets
=========================================================

Release 2.2 raised ``reg_ack`` for one ``reg_clk`` cycle with no request after
a one-cycle register reset, in both grades (design review F-5). The repair
(6addd5e) had one review, given the requirements, the interface description
and the change, which found one more fault of the same cause (F-6) and a gap
in the interface description (F-7). F-6 was repaired too (a6e3069). The bench
has one test, ``test=reg_pulse``, that covers both faults and fails on
release 2.2 (commits 7778363 and c5bcc30).

Cause and repair
----------------

The register side sees ``reg_rst_n`` only through its two-stage synchronizer,
whose output falls two edges after the first edge that samples the pin low.
``reg_ack`` was gated with the pin and the synchronizer's output. After a
one-cycle pulse the pin was high again while the synchronizer's output had
not yet fallen, so for one cycle nothing held ``reg_ack`` low, and the
acknowledge register still held the answer to the access before the reset.
``reg_ack`` is now also gated with a ``reg_clk`` register of the pin, which
covers that cycle (F-5).

At the same two edges the register side still passed a new request on to the
core (F-6). A write raised there was performed at once, and, held by the
host, served again after the reset. A ZONE_FREE of a zone that a waiting page
took in between handed the zone to two pages. The register side now passes a
request on only when the pin and its register are high as well. The delay to
the first access after a reset is unchanged, since the synchronizer's output
is low at those edges anyway.

A write that the host holds through a register reset that came after the core
performed it is served again after the reset (F-7). The block cannot tell it
from a request raised during the reset, so the interface description now
states it and tells the host to lower ``reg_req`` during a register reset.

The review's harness ran some 106,000 placements of register resets of one to
six cycles against CONTROL accesses, alone and with core resets, at both clk
periods and four clock phases. On the first repair it found no ``reg_ack``
fault, and on release 2.2 it flagged 106, all at one-cycle resets. It was not
committed.

Test
----

``test=reg_pulse`` runs in mid-traffic. With pages waiting for a zone and no
zone free, it raises a ZONE_FREE and a CONTROL write with ``reg_req`` first
sampled high at the first edge that samples ``reg_rst_n`` low and at the edge
after, in resets of one, two and six cycles. Each write must be answered
after the reset and take effect once, and the freed zone must go to exactly
one page. It then places one-cycle resets at each of the first five edges
after the host sees ``reg_ack``, and two- and three-cycle resets at the first
three, with the host lowering ``reg_req`` at once or a cycle later. ``reg_ack``
must stay low from the first edge that samples the reset until a new request
is answered. Every run now checks that ``reg_ack`` rises only while
``reg_req`` is high.

.. list-table::
   :header-rows: 1

   * - RTL
     - 1.176 ns, seeds 1 to 3
     - 1.000 ns, seeds 1 to 3
   * - release 2.2's register port
     - 3 of 3 fail (20 errors, the bench's cap)
     - 3 of 3 fail (20 errors)
   * - first repair, F-5 only (fault ``reg_reset_early``)
     - 3 of 3 fail (13 errors, a zone to two pages)
     - 3 of 3 fail (14 errors)
   * - second repair less the ``reg_ack`` gate (fault ``reg_reset_pulse``)
     - 3 of 3 fail (20 errors)
     - 3 of 3 fail (20 errors)
   * - release 2.3
     - 3 of 3 pass
     - 3 of 3 pass

.. code-block:: text

   ERROR [3777000] page 0x40 sent to zone 517 with no zone free
   ERROR [3807000] reg pulse: ZONE_FREE of zone 517 write raised in a 1-cycle register reset, reg_req first high at edge L+0: the zone went to 2 pages
   ERROR [12158000] reg pulse: CONTROL read, reg_req lowered after edge a+0, reg_rst_n low at edge a+1 only: reg_ack 1 at edge a+2 with no request since the reset

On release 2.2 the first version of the test, before F-6's cases and with 96
placements, failed in 14 of its 32 one-cycle cases, at the first to third
edge after ``reg_ack`` with ``reg_req`` lowered at once and at the first to
fourth with it lowered a cycle later. No two- or three-cycle case failed.

A reference-model miss
----------------------

The first run of the extended test at 1.176 ns, seed 2, reported a read miss
of a dirty sector. The read was accepted while an earlier write to its sector
waited for the DRAM port. A write ahead of it in the same slice waited for a
way until the page that carried the sector was acknowledged, then took the
line's way, so the read's lookup found another line and missed, with the
written data on media. The reference model expected a hit and compared media
with data that it recorded only at the write's second DRAM beat. It now takes
a read's expected data from the last queued write to the sector and allows a
miss when that sector's page is acknowledged after the read is accepted. The
interface description, section Where requests meet, states the case. Over
four periods and seeds 1 to 6 the run had failed once in 24.

After the change, ``make sim-periods`` passed 188 of 188 runs (four periods,
seeds 1 to 3) in 58 s with twelve runs at a time. ``test=reg_pulse`` takes
1.2 to 1.7 s in the simulator with four threads. The test's zone cases use no
random values, so seeds change only the traffic around them.
