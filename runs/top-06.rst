top-06: placement of the current top netlist, and the first drop estimate
=========================================================================

Cause
-----

The top netlist was synthesized again from new RTL (16,969 cells, 7,462
registers), on the same 123.606 x 90.720 um slice views as top-05.

Result
------

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Cells
     - Area (um2)
     - Utilization of the spine rows
   * - top-05
     - -0.061
     - -0.112
     - -0.023
     - 19,911
     - 3,430.1
     - 36.8%
   * - top-06
     - 0.030
     - 0.000
     - -0.023
     - 19,603
     - 3,402.8
     - 36.5%

The worst setup paths now end in u_zone_alloc.count (30 to 45 ps of slack).
Every top port and slice pin meets its budget with 140 ps or more, and global
routing found no overflow. The floorplan check passes 24 of 24.

Static drop
-----------

The estimate feeds both nets from the M9 straps, counts each slice at 40 mW and
each spine SRAM at the sign-off limits' figure, and gives the spine's cells
their power at the tool's default activity (172 mW in all):

.. list-table::
   :header-rows: 1

   * - Net
     - Worst drop
     - At the slices' supply pins
   * - VDD
     - 1.72% (10.8 mV)
     - 0.54% (3.4 mV)
   * - VSS
     - 1.85% (11.7 mV)
     -

The worst point is the clock gate u_zone_alloc.u_array_gate.u_icg at the east
end of a row that stops at the zone SRAM's halo. Before the clock tree it
drives 3,077 clock pins alone, and its current runs 3.3 um along the M2 rail
from the nearest M5 strap, which costs 8 mV of the 10.8. In top-05, with the
same grid, the worst point was 0.85%.

Open
----

The drop exceeds the top's 1.5% only at that clock gate, and the tree will
move its load onto buffers. It is to be measured again after the clock tree,
with the slices' own power figures. If a row end at a macro halo still
carries a strong driver then, an M5 strap at every such row end is the fix.
