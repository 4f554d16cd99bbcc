top-02: staging register files and zone SRAM in a short spine
=============================================================

Cause
-----

The slice views came with a slice of 126.846 x 90.720 um, so the die is only
186.912 um high. The zone SRAM (84 um) and the two pairs of staging register
files (28 um each) share the spine's axis, and in top-01 the zone SRAM stood
4.32 um above the south edge with gaps of 4.32 and 2.88 um above it. The
staging block was pushed north, and the floorplan check failed:

::

    FAIL staging_files: 4 in back-to-back pairs within 40 um of the die's middle, unpaired: ,
        outside: {u_stage.g_rf\[0\].u_rf.u_macro} {u_stage.g_rf\[1\].u_rf.u_macro}

Fix
---

The zone SRAM now stands 0.96 um above the south edge, and the gaps above it
and between the pairs are 1.92 um. The staging pins face the channel on the
axis, not the gaps, so the gaps carry no pins. The south pins above the zone
SRAM are reached on M5 and M7 over it.

.. list-table::
   :header-rows: 1

   * - Run
     - Zone SRAM y (um)
     - Upper pair centre from the die's middle (um)
     - WNS (ns)
     - Floorplan check
   * - top-01
     - 4.32
     - 44
     - 0.080
     - 23 of 24
   * - top-02
     - 0.96
     - 37
     - 0.094
     - 24 of 24

Global routing found no overflow in either run. With an 84 um SRAM in a
187 um die the staging block cannot be centred on the die while the SRAM stays
on the axis. Moving the SRAM off the axis would leave 3 um for a south slice's
stations, so the block sits right above it.
