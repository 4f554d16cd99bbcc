Top-25: the register port repairs laid out in both grades, and a setup miss left by the hold stage
==================================================================================================

The register port repairs change only the top's RTL, so each grade's slice
stood as built and the four tops were laid out again from synthesis, in
clones whose build folders held release 2.2's layouts. Flow figures are the
final stage's on extracted wires. Sign-off figures are from ``signoff run
--only slack,clocks,electrical`` on each layout.

First layouts
-------------

The first repair (6addd5e) laid out cleanly in three tops. The 850 MHz
derivative ended the hold stage 39.0 ps short of setup at SS on one end:

.. code-block:: text

   hold: func_ss  after round 1, wns -180.8 ps, tns -3819.1 ps
   hold: func_ss  after round 2, wns -39.0 ps, tns -39.0 ps
   u_station_sw.down_inv[84] (SDFHx1, 185 ps slew) -> hold8724 (BUFx2) -> u_slice_sw/fill_data[73]   -39.0 ps

Round 1's hold cells on ``u_slice_sw/fill_data`` cost up to 180.8 ps once
routed, as the stage's comment foresees for hold cells that land away from
their pins. Round 2's setup repair sized 61 cells and added 65 buffers and
reckoned +0.9 ps, but it also put a hold buffer of its own on
``fill_data[73]``, which drove the rest of the wire to the slice pin and left
-39.0 ps once routed. The stage ran only one such round. It now runs up to
three, each on the last extraction, while setup stays below its value before
the repair (8ee51ab). Round 3 resized one cell and the end met at +0.9 ps in
the flow; the other three tops had not needed round 2.

Second layouts
--------------

The review of the first repair found that a request raised at the first two
edges of a register reset was performed twice, and the second repair
(a6e3069) changed the register side's request condition. The four tops were
laid out again from synthesis. None needed more than round 1 of the hold
stage.

.. list-table::
   :header-rows: 1

   * - Layout
     - Flow setup, hold at SS/FF
     - Sign-off setup at SS, hold at FF
     - Cells, hold cells, clock buffers (flow)
   * - 850 MHz release package
     - +9.7 ps, +12.8 ps
     - +69.8 ps, +11.3 ps
     - 23,819, 1,931, 354
   * - 850 MHz derivative
     - +15.6 ps, +13.1 ps
     - +27.2 ps, +11.0 ps
     - 23,264, 1,261, 382
   * - 1 GHz release package
     - +6.3 ps, +13.1 ps
     - +63.1 ps, +10.5 ps
     - 23,834, 1,909, 407
   * - 1 GHz derivative
     - +5.8 ps, +13.0 ps
     - +59.5 ps, +10.6 ps
     - 24,236, 2,420, 259

Slack, clocks and electrical passed on all four. The sign-off of both grades
on these layouts is in signoff-21 and signoff-22.
