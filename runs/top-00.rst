top-00: top power grid over the slices
=====================================

Cause
-----

The flow was brought up before the slice views existed, on a slice abstract of
85.104 x 160.128 um with the slice's port list and a trial netlist of the top.
The plan joined the M8 and M9 mesh to the slices' M6 supply pins by via stacks
from M9 down through M7 and M8.

Findings
--------

With the stacks defined as a connection of the slices' macro grid, pdngen drew
no M8 over the slices at all: the mesh's M8 stopped at the spine's edges, so
the mesh was not a mesh over the die. Stacks from the spine's M6 straps to M9
were refused beside the 1.6 um M8 straps, 6 of them for VDD against 427 for
VSS, and a narrower M6 pitch stopped pdngen with PDN-0179.

.. list-table::
   :header-rows: 1

   * - Grid
     - M8 over the slices
     - V6 in the spine (VDD, VSS)
     - Result
   * - stacks M6 to M9 at the slices and in the spine
     - none
     - 6, 427
     - rejected
   * - M7 straps (0.544 um, 10.8 um pitch) over the slices and the spine
     - full width
     - 366, 427
     - kept

Decision
--------

Every slice gets M7 straps of its own in its macro grid, joined to its M6 pins
below (cut pitch 0.078 um) and to the mesh's M8 above. The spine has the same
M7 straps. check_power_grid finds every shape of VDD and VSS connected, with
about 200 V6 vias per slice and net. The M7 straps take about a tenth of the
spine's M7 tracks, and none of the top's signals need M7 over a slice.

The placed result of this run (WNS 0.080 ns with ideal clocks) rests on the
trial netlist and only showed that every stage runs.
