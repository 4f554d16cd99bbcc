top-04: floorplan check on damaged layouts
==========================================

The floorplan check (scripts/check_floorplan.tcl) was run on two copies of a
placed DEF, each damaged in one place, to see that it fails. It was run first
on the top-02 layout and again, with the same outcome, on the top-06 layout.

.. list-table::
   :header-rows: 1

   * - Copy
     - Damage
     - Exit status
     - Failed check
   * - slice_moved.def
     - u_slice_ne placed 8 um further north
     - 1
     - ``FAIL channel_e: 13.472 um (at most 12), 0 cells inside, hard blockage over it: 0``
   * - wire_in_keepout.def
     - an M3 wire of net _00001_ from (140.004, 160) to (140.004, 170) um
     - 1
     - ``FAIL keepout_shapes: 1 wire, via or pin shapes on M1 to M5 inside _00001_/M3``

In both runs the other 23 checks passed. The undamaged DEF passes all 24.

The slice level was run on the slice's placed DEF of the same day. Its first
run also failed tag_pairs on the two outer tag register files, because the
check took a pair as two files with their pins facing across a channel. The
plan's pairs are back to back (R0 then MY, backs together), with the pins of
neighbouring pairs facing, so the check was corrected to that and the top's
staging files keep the facing test. The slice then passed 9 of 10 checks and
failed on utilization (48.6% of the row area against 52% +/- 3), which the
slice's run records already show as open.
