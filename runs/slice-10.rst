slice-10: routing the tag register file pins
============================================

Cause
-----

The first detailed route of the slice stopped with DRT-0073: 1,970 pins of the
twelve macros had no access point. The floorplan placed the macros at exact
positions from the outline, and with the core origin at 1.08 um their M4 pins
lay half a track (0.024 um) off the M4 tracks, which run every 0.048 um from
the die's origin.

With the macros on the track grid, the router still left 1,881 markers after
13 rounds (859 metal spacing, 312 end-of-line spacing, 304 end-of-line
keep-out, 224 shorts, 159 corner spacing), all on M4 at the pin edges of the
tag register files and nearly all against their own VDD and VSS stripes. The
register file LEF obstructs M4 only from 0.1 um inside its pin edge, while
its supply stripes start 0.048 um inside it. Vias dropped from M5 onto the
pins put M4 metal in that strip, too close to the stripe ends. The page SRAMs
obstruct M4 over their whole area and had no markers.

Fix
---

Every macro corner is put on the 0.048 um grid, and an M5 obstruction covers
the open 0.1 um strip along the pin edge of each tag register file, so that
the router enters these pins on M4 from the channel.

.. list-table::
   :header-rows: 1

   * - Run
     - Macros
     - Markers after detailed routing
     - Detailed routing time
   * - first try
     - off the M4 tracks
     - stopped, DRT-0073
     - 
   * - second try
     - on the tracks
     - 1,881 after 13 rounds
     - 122 s
   * - slice-10
     - on the tracks, M5 kept off the pin edges
     - 0
     - 18 s

::

    [WARNING DRT-9910] 1881 violations are left after 13 rounds; this layout does not close.
    route: 0 markers after detailed routing

A trial that set every second tag pair one track lower, so that facing pins
lie on different tracks, still left 2,178 markers and was dropped.
