slice-04: slice outline and placement density
=============================================

Cause
-----

At 2,177.5 um2 of standard cells the first outline (slice-01) reached only 30.7%
utilization. The channels were narrowed toward the 52% target, while keeping
room for about five hold buffers on each macro input.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Outline (um)
     - Utilization
     - Channels west, tag, SRAM, east, middle (um)
     - Density
     - WNS (ns)
     - Die over routable demand
   * - slice-01
     - 137.646 x 96.120
     - 30.7%
     - 16.2, 14.04, 14.04, 10.26, 16.2
     - 0.62
     - 0.111
     - 0.6%
   * - slice-02
     - 126.846 x 88.020
     - 43.0%
     - 14.04, 11.88, 10.8, 8.1, 8.1
     - 0.62
     - 0.067
     - 7.2%
   * - slice-03
     - 126.846 x 90.720
     - 40.3%
     - 14.04, 11.88, 14.04, 8.1, 10.8
     - 0.62
     - 0.036
     - 6.5%
   * - slice-04
     - 126.846 x 90.720
     - 40.3%
     - 14.04, 11.88, 14.04, 8.1, 10.8
     - 0.5
     - 0.078
     - 4.7%

Global routing found no overflow in any run. The hot spots lie on the pin edges
of the page SRAMs, whose east-facing half is reached over its twin on M5 and M6.

Decision
--------

slice-04 is kept. With the current RTL the tag register file row sets the width
and the two macro rows set the height, so 52% cannot be reached without
squeezing the channels below the hold-buffer allowance. At the planned 24,000
cells the floorplan script's 52% rule sets the height instead.
