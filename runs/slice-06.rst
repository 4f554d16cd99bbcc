slice-06: the 52% outline with 48 tracker entries
=================================================

Cause
-----

With 48 tracker entries (slice-05) the standard cells take 2,481.0 um2 after the
scan swap. The 52% rule then asks for a core of 124.686 x 83.7 um, which the
macro rows reach only if the band between them shrinks from 10.8 to 5.4 um.

Result
------

.. list-table::
   :header-rows: 1

   * - Run
     - Outline (um)
     - Utilization at floorplan, placed
     - WNS (ns)
     - Die over routable demand
   * - slice-05
     - 126.846 x 90.720
     - 45.9%, 48.2%
     - 0.077
     - 1.1%
   * - slice-06
     - 126.846 x 85.860
     - 51.7%, 54.4%
     - 0.001
     - 11.7%

The worst path of slice-06 runs from the tracker's valid bits to the lookup
credit counter (24 stages, ``u_tracker.valid_q[27]`` to
``u_pipeline.credit_q[2]``). Its tightest spot lies at the west pin edge of the
first page SRAM.

Decision
--------

The band between the macro rows carries the east-west traffic of the lookup
pipeline, tracker and packer, and narrowing it took away both the timing margin
and the routing room. The outline of slice-05 stays: 126.846 x 90.720 um, 48.2% after placement. The outline is
frozen when the RTL is, and the 52% figure is then met by the floorplan rule
only if the cells grow to fill the band.
