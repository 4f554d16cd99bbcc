slice-09: outline at 52% with port buffers
==========================================

Cause
-----

The placed slice of slice-08 read 51.1%, short of the 52% that the
specification asks for. The sign-off check of ports also wants a buffer between
every switching port and its logic, and the 365 port buffers (BUFx3) that
placement now inserts add about 32 um2 of cells.

Fix
---

The east channel beside the last tag register file pair is narrowed from 7.02
to 6.48 um. It serves the pins of one register file, so it now matches half of
a shared tag channel (11.88 um). The middle band stays at 10.8 um and the west
strip at 11.88 um. Every macro now stands on the M4 track grid (0.048 um, see
slice-10).

.. list-table::
   :header-rows: 1

   * - Run
     - Outline (um)
     - Port buffers
     - Placed cells, area (um2)
     - Utilization placed
     - WNS (ns)
   * - slice-08
     - 123.606 x 90.720
     - no
     - 15,284, 2,612.4
     - 51.1%
     - 0.068
   * - slice-09
     - 123.066 x 90.720
     - yes
     - 15,682, 2,644.6
     - 52.2%
     - -0.004

The core is 120.906 x 88.560 um (10,707 um2), of which 5,065.2 um2 lie outside
the macros and their halos. The die is 11,165 um2. Trials on the way, each
judged after placement: the east channel at 5.94 um read 51.6%, with the west
strip at 11.34 um as well 52.2%, and a middle band of 10.26 um 51.7%.

Routability
-----------

The placement WNS is taken with ideal clocks, and the clock tree stage
repairs it (slice-11). Global routing after the clock tree finds no overflow,
with 24.7% of the tracks in use (M6 38.9%, M4 28.0%, M3 28.0%). The tightest
spot (121% of what detailed routing can fill) lies in the first tag channel,
and 8.8% of the die lies over 100%, against 0.4% before the hold repair on
global routes and the scan order of slice-11 were added. Detailed routing
closes with no marker in 18 s.

::

    place: 15682 standard cells, 2644.6 um2 without fill and taps, utilization 52.2% of 5065.2 um2
    Total          1302759        322129           24.73%             0 /  0 /  0
