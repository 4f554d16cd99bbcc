ir-02: the top's grid over the slices
=====================================

Cause
-----

On top-13 the command's IR check of the top read 4.38% on VSS and 1.45% on VDD,
both at ``u_slice_nw``. The command takes each slice's 114 mA (79.8 mW of the
slice's run of signoff-08) at the middle of each of the slice's 17 M6 supply
pins on each net. The nearest M7 VSS strap lay 5.3 um from that middle, so the
current ran along the 0.288 um M6 pin, which took about 25 mV of the 30.7 mV.
On VDD the M7 strap passed 0.13 um from the middle, but the middle pin lay
2.9 um along that strap from the nearest M8 VDD strap, and the 3.4 mA on it
took about 7 mV of the 10.1 mV.

Fix
---

The top's grid (``flow/top/pdn.tcl``) now places its straps over the slices from
the slices' own pins, which it reads from the database. Each pair is a VSS and a
VDD strap side by side, centred on the pins.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width and spacing (um)
     - Pitch (um)
     - Placed on
   * - M7, the slices' own grid
     - 0.544 and 0.072
     - 10.8
     - the middle of the pins, 61.533 um from each slice's lower left corner
   * - M8, the slices' own grid
     - 0.96 and 0.5
     - 5.4, that of the pins
     - each VSS and VDD pin pair
   * - M9, the top's pins
     - 0.96 and 0.5
     - 10.845
     - the middle of the pins of both slice columns, which lie 18 pitches apart
   * - M7, the spine
     - 0.544 and 0.916
     - 10.845
     - under the M9 straps

The slices' M8 replaces the mesh's M8 over the slices. After the grid is built,
the floorplan stops unless every slice pin has an M7, an M8 and an M9 strap of its
own net whose centre line lies within half a pair of the pin's middle (0.308 um
on M7, 0.73 um on M8 and M9). On the floorplan database it stopped with the M7
offset of top-13, with the M8 pair swapped and with the M9 pitch and offset of
top-13.

Results
-------

Each row is ``signoff run signoff/wab_top.toml --only ir``, with the slice's run
of signoff-08 in the build folder. The last row is the layout top-16.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - Worst node
   * - top-13
     - 1.448%, 10.1 mV
     - 4.382%, 30.7 mV
     - ``u_slice_nw``
   * - M7 pairs only
     - 1.436%, 10.1 mV
     - 2.260%, 15.8 mV
     - ``u_slice_ne``
   * - M7, M8 and M9 pairs
     - 1.101%, 7.71 mV
     - 1.366%, 9.56 mV
     - stage register files; slices 3.83 and 4.05 mV
   * - and the spine's M7 under M9 (top-16)
     - 1.060%, 7.42 mV
     - 1.075%, 7.52 mV
     - stage register files; slices 3.83 and 4.05 mV

::

    drop/VDD 1.0597 % (at most 1.5), 7.42 mV at u_stage.g_rf[1].u_rf.u_macro (168.772, 130.848)
    drop/VSS 1.0747 % (at most 1.5), 7.52 mV at u_stage.g_rf[0].u_rf.u_macro (149.764, 130.848)

With the M9 pairs alone, the spine's M7 straps kept the old pitch and drifted
away from the M9 straps, so the stage register files' current ran up to 5.6 um
along M8. With the spine's M7 under the M9 pairs they drop less than on top-13
(7.52 mV on VSS against 8.66 mV).

Note that a run of the command without the slice's own run in the build folder
counts each slice at 0 mW, and on top-13 it then passed at 1.24% with no note.

On top-16 global routing has no overflow (15.1% of the resources on M2 to M7),
detailed routing leaves 0 markers, and the floorplan check passes 24 of 24 on the
placed layout. The top has 27,873 routed cells, 5,548 of them hold buffers
against 4,833 on top-13.

The command's checks that the grid and the new placement can change also pass on
top-16: size, macros, grid, routing, DRC, slack and electrical in one run
(``--only size,macros,grid,routing,drc,slack,electrical``) and LVS in another.
Setup slack is +74.6 ps and hold slack +6.6 ps. DRC ran on 122 of the die's 608
windows, the command's sample, and LVS traced the metal to the cells' pins only,
since the kit has no LVS deck. The rest of the top's sign-off, among it power,
equivalence, clocks and the flat checks, has not been run on top-16.
