bench-02: cases for the survivors of two more mutant draws
==========================================================

Two extra draws of the top's mutants, ``--seed 2`` and ``--seed 3``, had left
survivors in logic of release 1.0 (eco-01), and a fault that takes STATUS
bit 8 from the page-ready condition alone was not caught. Each got a case in
one of the existing twelve runs, written from the interface description and
the specification, and was seen to fail on a hand-applied copy of the drawn
mutant in a scratch copy of the RTL, and to pass on the unchanged RTL.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Mutant
     - Why the bench missed it
     - Case, and the error it gave on the mutant
   * - seed 2, ``wab_reg_port.sv:246``, the zone operation's load condition
       inverted (the draw changes the load of ``zone_op_zone``)
     - the register inputs change during an access only when a register reset
       cuts it, which no case did while the allocator was busy
     - ``test=zone_wait``: a ZONE_COUNT write cut by a register reset while a
       page takes its zone, with a write of another zone left on the bus
       during the reset; "zone 1022 counts 600 after a cut write to zone 1023,
       was 700"
   * - seed 3, ``wab_media_arbiter.sv:208``, an acknowledged page's
       outstanding mark set again (page 0xFD only)
     - page 0xFD was never used, and the only stray acknowledge went to 0xC5
     - ``test=registers``: with no page outstanding, every page number is
       acknowledged in two cycles in a row, and PAGES_ACKED must not change;
       "PAGES_ACKED went from 8 to 10"
   * - seed 3, ``wab_slice_way_pick.sv:16``, ``age[w] >= age[v]`` stuck at 1
       (ways 1 and 5 of ``u_slice_sw``)
     - no sweep visit had two dirty lines with the older in the higher way
     - ``test=fullset``: 7 sets a slice with a line in every way; in 4 rounds
       every pair of ways gets the higher way written one pass before the
       lower, and the older line must be nominated alone (112 pairs); "page
       0xc6 entry 3: line ... is not buffered"
   * - seed 3, ``wab_slice_pipeline.sv:410``, ``track_match[58]`` inverted in
       the redirty logic
     - a missed redirty and a false one cancelled out
     - ``test=hazards``: with all 48 entries in use, write hits in every way
       and sector of a set that no entry holds, and the sectors not rewritten
       must read clean after the acknowledges; "sector 2 hit, the sector should
       be clean"
   * - STATUS bit 8 taken from the page-ready condition alone
     - a page is ready and unsent for one cycle at each page end when zones are
       free
     - ``test=zone_wait``: STATUS reads whose request reaches ``clk`` at each
       offset from 3 cycles before to 1 after a page's last beat, the last
       credit held to place it, the next page ready and zones free, which must
       read 0x000000F1; "STATUS 0x000001f1 with zones free"

Survivors left, with their reasons:

- The packer's line enables of slots 1 to 15 stuck at 1 (seed 2
  ``u_slice_sw`` buffer 0 line 15; seed 3 ``u_slice_nw`` buffer 1 line 5 and
  ``u_slice_sw`` buffer 1 line 14). A forced enable on slot s reloads an entry
  only while the buffer's count is s, and that entry is read out only once the
  count is above s, after it was written again. An equivalence proof of the
  packer against the mutated packer (Yosys with ABC's ``dprove``, the
  nomination limited to a free slot as the pipeline gives it, the clock gates
  read as enables and the page SRAM replaced by a function of its pins) found
  slots 1 to 15 of both buffers equal, about 1 s each. Slot 0 gave a
  counterexample, so the set-up can fail, and the bench catches slot 0 on any
  full page.
- The staging read enable stuck at 1 (seed 2). The data register matters only
  when a DRAM write issues, and it was last loaded from the same row with no
  write to that row in between, since a request number is reused only after
  its response. The proof was not reached: ABC's ``dprove`` was undecided after
  60 s, and ``pdr`` after ``&scorr`` reached frame 28 in its 30-minute limit, on
  a miter of the ingress, the reorder buffer and the staging with one data
  column of one register file. A faulty variant gave a counterexample at frame
  11, so the set-up can fail. The mutant stays listed.

Draws with the new cases (``signoff run signoff/wab_top.toml --only
bench,mutants -j 4``, each with its own ``--out``, on the bench of commit
db32d8f with the nomination-entries search still at six sweep positions, a
difference that touches no drawn mutant):

.. code-block:: text

   default  all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
            control: 100 % (at least 70), 20 of 20 caught (2 others proved equivalent)
   seed 2   all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 2 set aside)
            control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
            survivor 21: wab_stage_rf.sv:14: u_stage.g_rf[0].u_rf.rd_en stuck at 1 at pin ren_in of u_stage.g_rf[3].u_rf.u_macro
            survivor 108: wab_slice_packer.sv:208: 'nominate && current == 1'(b)' stuck at 1 ... g_buffer[0].g_line[15]
   seed 3   all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 2 set aside)
            control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
            survivor 94: ... u_slice_nw.u_packer.g_buffer[1].g_line[5].u_gate.enable
            survivor 98: ... u_slice_sw.u_packer.g_buffer[1].g_line[14].u_gate.enable

Before the cases, seed 2 left three survivors and seed 3 four (eco-01, on
release 1.1), whose figures that record does not keep.

With ``+seed=1`` the new tracker-fill lines of ``test=hazards`` held the set
that the nomination-entries case found at its sweep positions, and that case
failed (``make sim``); it now looks at ten positions instead of six. The
bench's simulated time rose from about 648 us to 676 us, mostly in
``test=fullset`` (20 to 38 us) and ``test=zone_wait`` (85 to 93 us), and the
sign-off's RTL simulation took 21.3 s of its 40 s with the machine loaded
(load average about 10), and 14.5 s before the change on a quiet machine.
