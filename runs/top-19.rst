top-19: first layouts of the two package variants
=================================================

These runs built both top variants of release 1.2 from the folded RTL and the
release's slice views, for the first time with the slice views bounded by
budget 2 (commit 1c97e13 holds the flow that came out of them). Each ran from
its floorplan, at 4 threads, side by side, in about 6 minutes.

Release package
---------------

With the bounded views and the hold repair's 8 ps added on top of every slice
port's minimum, the top took 5,643 hold buffers (release 1.0: 3,149) and came
out 3.5 ps short of the bounded setup at SS. The worst paths ran from slice
outputs with a minimum budget of a few ps through five or six hold buffers into
their station registers:

.. code-block:: text

   u_slice_se/lk_rsp_id[3] -> hold6677 .. hold9106 (5 buffers, 138 ps) -> u_station_se.spine_lk_rsp_id[3]/D
   slack -1.517 ps at SS (bounded view, clock to output 1175.9 ps after the 1.05 derate)

The bounded views now give the repair's own hold margin back at the slice
ports (specification, section Release 1.2), which took the hold buffers to
3,811 at commit 1c97e13. Flat timing of the first layout (before that change) found
every figure non-negative and two ``scan_in`` hold rows of ``u_slice_se``
outside budget 2 by 4.4 ps, whose ports the first bounded view had left at the
routed view's hold arcs. Every port, the scan ports included, is now bounded.

The layout also left one clock buffer without loads after the SRAM and port
taps, so its net had no parasitics and the flat clock check stopped on it. The
clock tree stage now removes such buffers (two in the release package, one or
two in the derivative).

Derivative
----------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Try
     - Result
     - Cause read and change
   * - zone SRAM at (133.92, 0.96) MY, media pins on M7 across the halo, other
       pins two tracks apart
     - floorplan stopped: 566 pins for 514 sites on the south edge
     - the edge beside the keep-out keeps about half the spine
   * - the same, pins on every track
     - global routing overflowed, 213% at (168.7, 3.4) um
     - the media pins' nets ran west under the halo, in the 3.7 um strip below
       it, to logic placed west of it
   * - no pins across the halo, pins on every track
     - global routing overflowed, 413% at (160.7, 3.4) um
     - DRAM pin nets (``dram_rdata``, ``dram_wr_data``) ran east along the edge
       to port registers that had no room above their pins, where the zone SRAM
       stood from y = 0.96 um
   * - zone SRAM raised to y = 15.36 um
     - global route clean (118% at the zone SRAM's pins, 0.9% of the die over
       100%); detailed routing stalled at 4 to 15 markers (M5 and M6 spacing,
       V4 cut spacing) after 13 minutes and was stopped
     - pins on adjacent M5 tracks, whose vias could not be spaced
   * - pins on M3, M5 and M7, two tracks apart
     - routed with 0 markers (commit 1c97e13)
     - 501, 364 and 370 pins on the three layers in the derivative

Design review P-3 and P-6 name the first and third rows.
