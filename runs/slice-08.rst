slice-08: slice outline within the utilization target
=====================================================

Cause
-----

The floorplan check holds the slice to 52% utilization within 3 points, counted
over the rows. The outline of slice-05 gave 48.6% of the rows and failed it.
slice-06 had shown that the band between the macro rows cannot go down to
5.4 um.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Outline (um)
     - West strip, east channel, band (um)
     - Placed, of rows
     - WNS (ns)
     - Die over routable demand
   * - slice-05
     - 126.846 x 90.720
     - 14.04, 8.1, 10.8
     - 48.2%, 48.6%
     - 0.077
     - 1.1%
   * - slice-07
     - 126.846 x 88.020
     - 14.04, 8.1, 8.1
     - 51.6%, 52.0%
     - 0.034
     - 6.0%
   * - slice-08
     - 123.606 x 90.720
     - 11.88, 7.02, 10.8
     - 51.1%, 51.5%
     - 0.068
     - 6.4%

Global routing found no overflow in any of them (23.5% of the tracks in use in
slice-08). The tightest spots lie over the first page SRAM pair, whose east
half is reached over its twin on M5 and M6.

Decision
--------

slice-08 is kept: it passes the floorplan check and keeps most of the timing
margin, because the band between the macro rows stays at 10.8 um. The worst
path runs from tag register file 6 through the tag compare to
``u_pipeline.l2_dirty_decrement`` (23 stages, 67.6 ps of slack at SS).
