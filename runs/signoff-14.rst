signoff-14: the first clean make signoff of the 1 GHz grade
===========================================================

One ``make signoff GRADE=1ghz SIGNOFF_JOBS=8`` from a clean clone of commit
1753ac6, with an empty build folder, in 63 min 25 s, with --record. A run of
the commit before it (d56803b) was stopped after the slice's sign-off:
the Makefile named each top's configuration through make's ``call`` with a
shell variable, which came out as ``signoff/.toml`` (SIGNOFF ERROR), and the
fix is in 1753ac6.

.. code-block:: text

   SIGNOFF PASS wab_slice_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL wab_top_1ghz (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL wab_top_se_1ghz (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, faults, record

All four failures of each top come from one bench run:

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 468 s
           fail run/test=zone_wait: BENCH FAIL: 4 errors, after: ERROR [58476000] zone wait: no STATUS read at offset 1 from a page end with the next page ready
   FAIL  gatesim      22 of 24 items passed, 654 s
   ERROR coverage     1 of 2 items passed, 467 s
   ERROR mutants      0 of 1 items passed, 680 s

The run's own log shows why: at the 1.000 ns clock the bench's pages end at
261 beats where it waits for a stall one beat short of the end, so it places
only 2 STATUS reads over 12 page ends and finds no stalled page for the cut
write.

.. code-block:: text

   page end: the page stalled after 261 beats, not 260
   zone wait: 2 STATUS reads over 12 page ends, offset:gap -1:7 0:7 1:-1 2:-1 3:-1
   ERROR zone wait: no page stalled before its last beat for the cut write

The same RTL passes the run at 1.176 ns (the 850 MHz grade, and a simulator
run of the same sources). In the simulator the run also fails at 0.995 ns and
0.99 ns, where ``reg_clk`` drifts against ``clk``, and at 1.000 ns with seeds 2
and 3, each with the same errors. No data or protocol check of the bench
failed. The bench is locked, so the four items went to ``signoff/pending``
(commit 616f25b) and the grade was run again at the release commit
(signoff-16).

Every other check passed on both tops. The flow's final stage read:

.. code-block:: text

   release     final: func_ss  on extracted wires, wns 11.2 ps, tns 0.0 ps, worst hold 28.5 ps, hold tns 0.0 ps
               final: func_ff  on extracted wires, wns 263.0 ps, tns 0.0 ps, worst hold 13.0 ps, hold tns 0.0 ps
   derivative  final: func_ss  on extracted wires, wns 6.2 ps, tns 0.0 ps, worst hold 20.7 ps, hold tns 0.0 ps
               final: func_ff  on extracted wires, wns 266.2 ps, tns 0.0 ps, worst hold 13.1 ps, hold tns 0.0 ps

Sign-off setup and hold: slice +52.2 ps and +10.9 ps, release package +55.5
and +9.5 ps, derivative +81.9 and +9.5 ps. Flat timing of both packages
(flat-13, flat-14), flat-clock, the floorplan checks, the own checks and the
hand-off SDC checks passed.
