bench-03: a testbench that times its stimulus from the clocks of the run
========================================================================

Release 2.0 left the 1 GHz tops open on one run of the locked testbench,
``test=zone_wait`` at 1.000 ns, and the project's simulator also failed
``test=core_reset`` at some periods and seeds that the sign-off's simulator
passed. Both causes lie in the testbench, not in the block, so the RTL is
unchanged and the design review has no new row. The testbench now derives
every timed placement from the two clocks of the run, and ``make sim-periods``
runs every bench run at 0.950, 1.000, 1.176 and 1.250 ns in CI.

Every figure below is from runs on commit 27dcbe2 ("before") and on the same
commit with the testbench changes of this record ("after"). Log times are in
ps, cycles are ``clk`` edges as the bench counts them.

Causes
------

``test=zone_wait``
~~~~~~~~~~~~~~~~~~

The STATUS reads on page ends and the cut ZONE_COUNT write each need a page
that the bench stops one beat short of its end by holding credits, and a
second page ready behind it. All pages of the case come from one batch of 512
lines (32 pages) written at the start of the zone accesses at page ends. The
20 accesses of that case and the zone top-up before the page-end reads are
register accesses of fixed length in ``reg_clk`` time, while the pages flow
freely in ``clk`` time, so the shorter the period, the more pages go by
unused. At the first stall the media model had counted 29 pages at 1.176 ns,
34 at 1.000 ns and all 36 of the run at 0.950 ns. At 1.000 ns the read for
offset 1 was placed exactly as planned (raised at cycle 40548, request edge
40558, one ``reg_clk`` period later by design, last beat at 40559), but it was
the last page of the batch, so no header followed and the offset was placed
again::

   [40760000] zone wait: page end at 40559, planned for 40559, with reg_req at 40548; placed again
   [42774000] page end: the page stalled after 261 beats, not 260
   ... (11 more)
   ERROR [58886000] zone wait: no STATUS read at offset 1 from a page end with the next page ready
   ERROR [58886000] zone wait: no STATUS read at offset 2 from a page end with the next page ready
   ERROR [58886000] zone wait: no STATUS read at offset 3 from a page end with the next page ready
   ERROR [65411000] zone wait: no page stalled before its last beat for the cut write

From cycle 40759 on the stream was idle with 63 credits in the block, and the
stall task took a stream quiet after a whole page for one stopped for credits
at a page boundary, so it returned 260 credits. No page ran on them, since none
was left: the later "261 beats" notes read the beat count of the page that had
ended at 40559. At 0.950 ns the first stall already found the stream idle, and
the task gave up at once because the credit latency had not yet been measured,
so all five offsets and the cut write were missed.

The second error at 0.950 ns is a bound counted in core cycles across
``reg_clk``. A read queued as ``rst_n`` rises must be raised at the first
``reg_clk`` edge, which the bench checked as at most 9 cycles later. That is
one ``reg_clk`` period only near 1.176 ns (10 ns is 8.5 cycles)::

   ERROR [12378000] zone wait: read of 0x01c raised 10 cycles after rst_n rose, not in the first reg_clk cycle

``test=core_reset``
~~~~~~~~~~~~~~~~~~~

The error "first request taken at 0" means that the host request offered
through the reset was never taken after ``host_req_ready`` rose, because it had
been lost. The block may still take a transfer in the four edges after
``rst_n`` is first seen low, since its reset passes a two-stage synchronizer
and a register. The host agent kept the offered request at the head of its
queue only while ``rst_n`` was low. It popped the request and drove it in the
cycle in which the reset was driven, when it ran after the test thread at that
edge, and for one- and two-cycle pulses also once ``rst_n`` was high again. If
the block was ready in the next cycle, it took the request, the agent dropped
it as a transfer lost to the reset, and it was never offered again. Whether
that happened depended on the simulator's process order and on whether random
traffic had left the block ready, which is why the verdict changed with the
simulator, the seed and the period.

The reading that ``ready_seen`` was still set from before the reset is correct
for the one-cycle pulse of seed 1 at 1.000 ns: the test thread read it at the
edge where the pulse ends, before the reset monitor cleared it at the same
edge. It decides only when the check runs and which ready edge the error names
(159, the power-up's). With the reset driven at a falling edge alone, so that
``ready_seen`` is cleared before the test reads it, the same runs still failed,
now naming the ready edge after the reset::

   before:  ERROR [10291000] first request taken at 0, ready rose at 159
   falling-edge reset alone:  ERROR [10443000] first request taken at 0, ready rose at 10441

With the agent's hold alone, the runs that had failed (1.000 ns with seeds 1, 2
and 4, 0.999 and 1.001 ns with seed 1, 1.176 ns with seed 2) passed. The fix
keeps both.

Two more placements
~~~~~~~~~~~~~~~~~~~

The CONTROL read that ``test=core_reset`` makes during the reset was queued at
the second ``reg_clk`` edge after the last one before ``rst_n`` fell. Traced in
the simulator, it reached the core (two edges after its request edge) inside
the core's reset at 1.176 and 1.250 ns with one or two cycles to spare, and
after the reset for the one- and two-cycle pulses at 1.000 and 0.950 ns, where
no check noticed. For seed 1 at 1.000 ns and the one-cycle pulse, the core saw
the request at edge 10310 and was in reset from 10292 to 10308. The queueing
at a ``reg_clk`` edge also raced the register agent at that edge.

The period sweep also found a drain that waits for the last host requests
before it frees zones. In ``test=core_reset`` with seed 3 at 1.000 ns, once the
changes above had moved its random traffic, a write held for lack of a way
waited for a page, and the page for a zone, with no zone free (ZONE_WAIT 1)::

   ERROR [104359000] core reset: 10 requests still outstanding after 60000 cycles

At 0.999 and 1.001 ns the clock itself did not have the period that the bench
computed its edges from. Each half period of ``period_ns / 2`` was rounded to
the 1 ps time precision, so the clock ran at 1.000 ns, and by cycle 10,000 the
bench's edge arithmetic was 10 cycles off. The new placement check of
``test=core_reset`` showed it::

   ERROR [10472000] core reset: the CONTROL read reached the core at edge 10331, outside the reset from 10311 to 10327

The same drift moves every page-end placement of ``test=zone_wait`` at a
period with an odd number of ps, such as the 0.995 ns of release 2.0's trials.

Changes to the testbench
------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason
   * - ``REG_PERIOD_NS`` names the ``reg_clk`` period, which the clock, the
       request placement and the new bounds use
     - placements across the clocks are derived from both periods of the run
   * - The ``clk`` period is taken in whole ps, and the low phase is half of it
       rounded down, so that an odd number of ps gives a high phase 1 ps
       longer. ``clk_edge_after`` counts rising edges from the end of the low
       phase
     - the rounded half periods gave another period than the one the bench
       computed with. Periods of an even number of ps give the same clock as
       before
   * - Every core reset is driven by one task, ``pulse_core_reset``, at
       falling ``clk`` edges, together with the bench's own reset state and
       the offered request
     - removes the races between the test thread and the monitors and agents
       at the edge where ``rst_n`` changes. The block samples the same
       sequence of ``rst_n`` values as before
   * - The host agent keeps a request offered through a reset at the head of
       its queue for the whole quiet window after the reset
     - the block may take it before its reset acts, and the agent drops such
       a transfer, so the request was lost
   * - ``test=core_reset`` raises its CONTROL read at a ``reg_clk`` edge chosen
       ahead (``reg_access_edge``, ``reg_raise_at``) and lets ``rst_n`` fall in
       the ``clk`` cycle before it, and a new check requires the core to see
       the request inside its reset
     - the read reached the core after the reset at 1 GHz, and its queueing
       raced the register agent
   * - ``zone_wait_core_reset`` checks the read's raise time against the time
       ``rst_n`` rose, at most one ``reg_clk`` period, instead of 9 ``clk``
       cycles. The register agent records each access's start time
     - the cycle bound equals one ``reg_clk`` period only near 1.176 ns
   * - ``page_supply`` holds the stream, counts the lines still to be sent in
       the reference model (``lines_to_send``), and writes 16 lines to one
       slice for each page missing, with a zone for every page to come. The
       page-end reads call it for two pages before each attempt and the cut
       write for three
     - the page-end reads and the cut write always have a page to stop and
       a page ready behind it
   * - ``page_stall_before_last`` starts the next page when the stream stopped
       between pages, on the credits that the block holds or on 16 more, and
       sets the budget to 260 beats less those sent and those held
     - an idle stream with credits held was taken for a page stopped at its
       boundary
   * - The zone accesses at page ends place their request edges with
       ``reg_access_edge`` in five windows of one ``reg_clk`` period each, from
       15 cycles before the last beat
     - the offsets assumed 8.5 cycles for each ``reg_clk`` period. At 1.176 ns
       the windows cover the cycles that the old offsets reached
   * - The drain frees zones every 1000 cycles while host requests are still
       outstanding (``wait_idle`` with ``keep_zones``)
     - a held write waits for a page, and the page for a zone
   * - A timed access to a busy register port names the access in its error
     - the message is shared by all timed accesses now

Every check keeps its condition. Two bounds changed form. The read after a core
reset is bounded by one ``reg_clk`` period of time rather than by 9 cycles,
which is the same check (the read is raised at the first ``reg_clk`` edge after
``rst_n`` rises) and has no blind spot at any period. The page-end stall
computes its budget from the credits held, which is the old 260 less the beats
sent wherever the old task was right, since a page stopped inside itself holds
no credit. The five page-end offsets, the cut write and the 20 zone-access
bursts are reached in every run of the sweep.

Results
-------

The simulator, ``make sim-periods`` (seeds 1 to 3, ``test=random`` with its own
seeds 1 and 2, 140 runs), before and after. Each cell gives the runs passed.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Run
     - 0.950 ns
     - 1.000 ns
     - 1.176 ns
     - 1.250 ns
   * - ``test=core_reset`` before
     - 2 of 3 (seed 2 fails)
     - 1 of 3 (seeds 1, 2 fail)
     - 2 of 3 (seed 2 fails)
     - 2 of 3 (seed 2 fails)
   * - ``test=zone_wait`` before
     - 0 of 3 (7 errors each)
     - 0 of 3 (4 errors each)
     - 3 of 3
     - 3 of 3
   * - other 11 entries before
     - 32 of 32
     - 32 of 32
     - 32 of 32
     - 32 of 32
   * - all 13 entries after
     - 35 of 35
     - 35 of 35
     - 35 of 35
     - 35 of 35

Before, 11 of 140 runs failed. After, none failed, and the sweep took 83 s of
wall time with four runs of one thread at a time. Every ``test=zone_wait`` run
after placed all five offsets at their first page ends, with the next header 7
cycles after the last beat, reached the cut write and placed all 20 zone-access
bursts (at 1.000 ns with seed 1)::

   [45368000] zone wait: 5 STATUS reads over 5 page ends, offset:gap -1:7 0:7 1:7 2:7 3:7
   [47638000] zone wait: zone 1023 counts 600 after the cut write of 600
   [48458000] zone wait: 20 bursts over 23 page ends, 5 STATUS reads, 7 to 41 cycles from a last beat to the next header, ZONE_WAITS 0

``make sim`` and ``make sim GRADE=1ghz`` pass all 13 runs after, in 15 s
each.

The sign-off's bench in Verilator (``signoff run signoff/wab_top.toml --only
design,bench`` and the same for ``wab_top_1ghz.toml``, each with its own
``--out``):

.. list-table::
   :header-rows: 1

   * - Grade
     - Before
     - After
     - Simulated time, 12 runs
     - Wall time, 12 runs one after the other
   * - 850 MHz (1.176 ns)
     - 12 of 12 pass
     - 12 of 12 pass
     - 676 us before, 680 us after
     - 15.7 s before, 16.1 s after
   * - 1 GHz (1.000 ns)
     - 11 of 12, ``test=zone_wait`` 4 errors (open on its pending row)
     - 12 of 12 pass
     - 635 us before, 620 us after
     - 16.8 s before, 16.7 s after

After, the 1 GHz bench check fails only on the pending row
``wab_top*_1ghz:bench``, under which nothing fails any more.

Faults
------

Two deliberate faults in ``tests/faults/`` are listed as ``[[fault]]`` in the
sign-off configurations of all four tops. Each passes unapplied (the sweep
above) and fails its run when applied to a scratch copy, with seeds 1 to 3
in the simulator and seed 1 in Verilator.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Patch
     - Fault
     - Result
   * - ``zone_wait_pulse.patch``
     - ZONE_WAIT set for one cycle at each page end while zones are free,
       ZONE_WAITS unchanged
     - ``test=zone_wait`` fails with one error, the STATUS read at offset 1,
       in the simulator at 0.950, 1.000 and 1.176 ns and in Verilator at the
       same periods; no other run fails. "STATUS 0x000001f1 with zones free,
       request edge 42958, last beat 42959, expected 0x000000F1" (simulator,
       1.000 ns)
   * - ``core_reset_take.patch``
     - ``host_req_ready`` raised in the last cycle of a core reset when a
       request is offered, which the block then takes while its ingress is in
       reset
     - ``test=core_reset`` fails at the one-cycle pulse in the simulator at
       0.950, 1.000 and 1.176 ns and in Verilator at the same periods; no
       other run fails. "host_req_ready rose 18 cycles after rst_n, before the
       tag init could end", then "first request after reset: 1 requests still
       outstanding after 1000 cycles"

A third fault came from the review below. ``zone_wait_cut_reload.patch`` loads
``read_data`` during a core reset again, which undoes the fix of design review
row Z-2. On the bench with the review's fix, ``test=zone_wait`` fails with 13
errors at 0.950 ns and 14 at 1.000 and 1.176 ns, with seeds 1 to 3 each, in
the simulator (the period sweep's target run on a patched copy, ``make
sim-periods SIM_PERIODS=P BENCH_RUNS=zone_wait``). The same runs of the two
other faults on that bench failed every run as well (1 error for
``zone_wait_pulse``, 20 for ``core_reset_take``). All three are listed as
``[[fault]]`` in the four top configurations.

Verilator ran the patched copies through ``signoff run ... --only
design,bench`` of both grades, and at 0.950 ns through the sign-off's built
bench with ``+period_ns=0.95``. ``signoff run signoff/wab_top.toml --only
faults`` and the same for ``wab_top_1ghz.toml`` each gave "2 of 2 items
passed" (168 s and 177 s).

Not run, and open
-----------------

- The four 1 GHz rows of ``signoff/pending`` (bench, gatesim, coverage and
  mutants), which rested on the old bench's failure, are removed. The gate-level
  runs, coverage, mutants and faults of the changed bench are judged by the
  sign-off runs of release 2.1, not here.
- Besides the sweep, ``test=core_reset`` and ``test=zone_wait`` were run at
  0.999 and 1.001 ns with seeds 1, 2 and 4, and at 0.950, 1.000, 1.176 and
  1.250 ns with seed 4, and passed. No other period or seed was run.
- The bench still reads the page supply from its reference model, which takes
  a sector that an acknowledge left undecided as clean. A page of such lines
  would need a zone that the supply did not count; the STATUS checks would
  then fail rather than pass.

Review
------

An independent review read the old and new bench against the specification and
this change's aims, before reading this record, and planted faults in scratch
copies of the RTL to test the checks. It found one fault.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Finding
     - Severity
     - Fix and cover
   * - The Z-2 cut reads still placed the core reset at 20 ``clk`` edges after
       ``reg_req`` rose, a bound in core cycles across ``reg_clk`` that the
       change had left as it was. A word mixed by a reload during the reset
       shows only from about 18 to 35 ns after the rise, when the core has
       answered and ``reg_clk`` has not yet taken the word, and 20 edges end
       at 20 ns at 1.000 ns. With ``read_data`` loaded during the reset again
       (the Z-2 fix undone), ``test=zone_wait`` passed at 0.900 to 1.000 ns
       and failed only from 1.050 ns up.
     - high at 1 GHz
     - The cut reads now run from the first ``clk`` edge after the rise to
       four ``reg_clk`` periods later (34 edges at 1.176 ns, 40 at 1.000 ns,
       43 at 0.950 ns), and the run's watchdog is 200,000 cycles in place of
       120,000. Fault ``zone_wait_cut_reload`` fails the run at 0.950, 1.000
       and 1.176 ns (above). The specification's ``test=zone_wait`` row and
       design review row Z-2 give the new range.

It found sound, with runs: the core reset at falling ``clk`` edges, which
reaches the block at the same edges as before; the host agent's kept request,
which cannot hide a request taken during a reset, since the reset monitor flags
``host_req_ready`` from the fourth edge after ``rst_n`` falls on its own; the
bound of one ``reg_clk`` period on the read after a core reset; the page-end
reads and the cut write, reached at 13 periods from 0.900 to 1.500 ns; and the
other eleven runs, whose logs were note for note the same on both benches at
1.000 and 1.176 ns. A Z-1 fault (ZONE_WAIT taken from the allocator's ready in
place of a zero free-zone count) was caught at 0.950, 1.000, 1.176 and 1.250
ns. It did not check gate-level runs, seeds beyond 3, or block faults other
than the four named here.

After the fix, ``make sim-periods`` again passed 140 of 140 runs (86 s), and
the sign-off's bench in Verilator passed 12 of 12 at both grades, with 27.7 s
(1 GHz) and 22.4 s (850 MHz) of RTL simulation for the 12 runs on a loaded
machine, under the 40 s limit.
