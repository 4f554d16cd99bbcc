top-03: station regions
=======================

Cause
-----

In top-02 the placer spread each station over the spine: half of the NE and SE
station cells lay over 20 um from their slice's edge, some up to 60 um, while
the slice budget and the design review count the station register at the slice
pins (and 30 um further only for u_slice_nw beside the monitor).

Fix
---

The floorplan puts the cells of each station (u_station_ne and so on) in an
inclusive placement region, a 10.8 um column along its slice's pin edge. The
NW column is cut at the keep-out and goes on past it. Other logic may still use
the columns.

.. list-table::
   :header-rows: 1

   * - Station
     - Mean distance from the slice edge, without / with regions (um)
   * - ne
     - 30.9 / 6.8
   * - nw
     - 20.5 / 16.1
   * - se
     - 30.1 / 8.2
   * - sw
     - 19.3 / 8.0

The placer's random start moves the worst path more than the regions do, so
three seeds were run each way on the same netlist:

.. list-table::
   :header-rows: 1

   * - Seed
     - WNS without regions (ns)
     - WNS with regions (ns)
   * - 1
     - 0.126
     - 0.042
   * - 2
     - 0.029
     - 0.100
   * - 3
     - 0.093
     - 0.018

The worst paths run into u_zone_alloc.probe_col and u_zone_alloc.count (about
25 levels), and with regions in one seed from u_station_ne to
u_reg_port.dirty_total. Global routing found no overflow.

Decision
--------

The regions are kept. The three seeds ran side by side with two threads each,
so these runs took eight threads for about 20 seconds.
