Top-22: hold repair on the routed layout, with the kit's delay cells
=====================================================================

Release 1.2 repaired the top's hold three times before routing, on estimates,
with plain buffers only (the kit's delay cells were on the top's don't-use
list), with an 8 ps margin that every repair padded beyond, and with 20 ps more
on the register port's registers in shift. It left 3,994 hold buffers
(332.0 um2) in the release package and 4,476 (369.6 um2) in the derivative.
This record follows the flow's rework over twelve layout runs of both variants,
each from the placement on, at 4 threads, at commits after 9521d4e. Each row of
the table is one run of both variants; the figures are the flow's own, from the
final stage on its extraction, and the hold cells are counted by
``make hold-cells``.

What changed, in the order tried
--------------------------------

1. Every hold repair of the top takes the kit's delay cells HB1xp67 to
   HB4xp67 besides buffers. A new stage, ``top-hold`` (``flow/top/hold.tcl``),
   reads the routed layout, extracts it, times func and shift at SS and FF in
   one session (four scenes), repairs setup by sizing and buffering, then hold
   to its margin with setup kept, places the new cells into free sites with
   every other cell locked, routes every changed net again and extracts once
   more. The 20 ps shift margin before routing is gone. The final stage reports
   all four scenes. The slice's insertion is now a table over the clock pin's
   transition, and the balance aims at the worse corner (see below).
2. The scan chains' spine bands are stitched again after the tree, from the
   latest clock at FF to the earliest (``flow/top/scan_order.tcl``), as the
   slice does.
3. The tree builder's root buffer at the ``clk`` pin is taken out (run
   top-21), and every hold repair pads only the ends below its margin
   (``repair_hold_at_misses`` in ``tools/top_hooks.tcl``); the repairs before
   routing stopped at no margin.
4. The repairs before routing take the same margin as the routed stage.
5. The routed stage's own rerun of the derivative, stopped (see run 4).
6. Each chain's scan-out buffer stands beside the slice pin that drives it, not
   at the south edge, and the hold margin is 12 ps.
7. Hold margin 14 ps, and the tree's leaf clusters filled to 40 sinks.
8. A second routed round repairs setup by sizing where the first round's hold
   cells cost it.
9. Hold margin 13 ps, and the leaf clusters back to the tree builder's choice.
10. The routed stage widens hold by 8 ps on the shift mode's crossings from
    ``reg_clk`` to ``clk``.
11. The routed stage puts a cell in front of each load pin that its hold
    repair left below the margin, where setup at SS has 30 ps of room: a delay
    cell in run 11, a BUFx2 in run 12.

.. list-table:: Flow figures of each run, release package / derivative
   :header-rows: 1
   :widths: 8 22 22 24 24

   * - Run
     - Hold cells
     - Hold-cell area (um2)
     - Setup at SS, func (ps)
     - Hold at FF (ps)
   * - 1.2
     - 3,994 / 4,476
     - 332.0 / 369.6
     - +4.0 / -7.8
     - +8.7 / +9.7
   * - 1
     - 3,088 / 3,216
     - 199.9 / 210.5
     - +10.4 / -6.5
     - +10.1 / +10.0
   * - 2
     - 2,785 / 3,183
     - 181.1 / 207.1
     - +2.1 / +2.4
     - +11.0 / +10.1
   * - 3
     - 1,215 / failed
     - not counted
     - +1.3 / failed
     - +2.4 / failed
   * - 4
     - 1,209 / stopped
     - 87.5 / stopped
     - +6.1 / stopped
     - +8.8 / stopped
   * - 6
     - 1,457 / 1,405
     - 108.9 / 93.1
     - +4.3 / +6.0
     - +12.1 / +12.0
   * - 7, 8
     - 1,711 / 1,959
     - 116.0 / 133.9
     - +2.9 / -23.8, then -6.2
     - +13.6 / +7.1, then +7.6
   * - 9
     - 1,573 / 1,505
     - 115.6 / 99.1
     - +3.0 / +5.0
     - +13.1 / +11.3
   * - 10
     - 1,580 / 1,510
     - 116.0 / 99.4
     - +3.0 / +5.0
     - +13.1 / +11.3
   * - 11
     - 1,580 / 1,511
     - 116.0 / 99.5
     - +3.0 / +0.1
     - +13.1 / +13.1
   * - 12
     - 1,580 / 1,511
     - 116.0 / 99.5
     - +3.0 / +5.0
     - +13.1 / +13.1

What each run showed
--------------------

Run 1. With delay cells and one exact repair after routing, hold-cell area
fell by 40% in both variants. Shift hold at the register port, which the 20 ps
margin had covered, now met its margin on extracted wires.

Run 2. The spine's scan hops had taken 1,150 hold cells in the release package:
the chains were stitched by place before the tree, so many hops ran from an
early leaf to a late one. Ordered by clock arrival the release package's scan
cells fell to 700 (hops at most 3.8 ps later than their source at FF). In the
derivative they stayed at 1,039, and a path read there showed why: hops with
28 to 36 ps of slack carrying two and three delay cells, padded by the repairs
before routing beyond what the hop needed.

Run 3. The repair pads ends that meet its margin narrowly unless told
otherwise. Padding only the ends that missed took the release package to
1,215 hold cells. But with the repairs before routing at no margin, 558 ends
were left below the margin after routing, and on slice-port paths such as
``u_station_ne.down_inv[177]`` into ``u_slice_ne/lk_req_write`` setup forbade
any cell there (RSZ-0064); hold ended at +2.4 ps. The derivative's routed
stage left routing markers, and extraction stopped on them (RCX-0577).

Run 4. With the repairs before routing at the routed stage's margin, the
release package ended at 1,209 hold cells (87.5 um2) and +8.8 ps of hold. In
the derivative the routed stage's setup repair rebuffered 130 nets for a path
it could not mend, ``u_slice_sw/scan_out[0]`` to ``scan_out[0]`` at -2.6 ps,
whose slice pin drove the long wire to the south edge. Those nets run over the
zone SRAM, and four detailed routing calls left 107, 83, 58 and 50 markers.
The run was stopped.

Run 6. With the scan-out buffer beside the slice pin that path met setup, and
the routed stage changed 2 nets in each variant. Sign-off's timing, clock,
electrical and power checks on these layouts (``--only``):

.. code-block:: text

   release     setup/func/SS  0.043506 ns  reg_addr[8] to u_reg_port.read_data[20]$_DFFE_PP_/D
               hold/func/FF   0.010566 ns  u_zone_alloc.row_band[795]$_DFF_P_/QN to u_zone_alloc.state[1]$_DFFE_PP_/SI
   derivative  setup/func/SS  0.045501 ns  reg_addr[11] to u_reg_port.read_data[27]$_DFFE_PP_/D
               hold/func/FF   0.008941 ns  u_read_path.fill_line[48]$_DFF_P_/QN to u_station_sw.down_inv[59]$_DFF_P_/D

The flow read that derivative path at +12.6 ps. Its data cells take 2.5 ps
longer on the flow's extraction, whose wire capacitance is 7% above the
sign-off's over all nets (median 10% a net), and its clock skew 1.2 ps less.

Run 7 and 8. A 14 ps margin put HB1xp67 cells on the derivative's
``fill_data`` paths from ``u_station_sw`` into ``u_slice_sw``, where they landed
away from their pins and drove the rest of long wires (195 ps slew, 143 ps
delay in one cell), and setup fell to -23.8 ps. The second routed round, which
sizes cells up where setup was lost, brought it to -6.2 ps. The leaf clusters
of 40 sinks gave 239 leaf buffers in the derivative against 293, but that
placement also put ``u_slice_sw``'s clock pin behind a 42.5 ps transition.
Both were dropped.

Run 9. Margin 13 ps. Sign-off's checks on these layouts:

.. code-block:: text

   release     setup/func/SS  0.04894 ns   reg_addr[10] to u_reg_port.read_data[20]$_DFFE_PP_/D
               hold/func/FF   0.010465 ns  u_ingress.held_data[168]$_DFF_P_/QN to u_stage.g_rf[2].u_rf.u_macro/wdata_in[40]
   derivative  setup/func/SS  0.037602 ns  reg_addr[11] to u_reg_port.read_data[27]$_DFFE_PP_/D
               hold/func/FF   0.010101 ns  host_req_data[158] to u_ingress.held_data[158]$_DFF_P_/D
               hold/shift/FF  0.005566 ns  reg_write to u_reg_port.zone_op_kind[0]$_DFFE_PP_/D

The flow read the derivative's shift path at +14.2 ps. Both take the reference
register of ``reg_clk`` within 1 ps, but the sign-off clocks
``zone_op_kind[0]`` 7.5 ps later at FF, 6.8 ps of it in the trunk into
``clock_center`` (46.2 against 39.4 ps). Between ``reg_clk`` and ``clk``
no common clock path cancels such a difference. Setting the via resistances of
the platform's layer values before the flow's extraction changed neither
figure.

Run 10. The routed stage widens hold by 8 ps on the shift mode's crossings from
``reg_clk`` to ``clk`` alone, as an inter-clock uncertainty, to cover that
difference. It added 7 hold cells in the release package and 5 in the
derivative. Sign-off's checks on these layouts:

.. code-block:: text

   release     setup/func/SS  0.04894 ns   reg_addr[10] to u_reg_port.read_data[20]$_DFFE_PP_/D
               hold/func/FF   0.010465 ns  u_ingress.held_data[168]$_DFF_P_/QN to u_stage.g_rf[2].u_rf.u_macro/wdata_in[40]
               hold/shift/FF  0.010465 ns  (the same path)
               power 356.54 mW, of it macros 349.44 mW, clock 2.03 mW
   derivative  setup/func/SS  0.037598 ns  reg_addr[11] to u_reg_port.read_data[27]$_DFFE_PP_/D
               hold/func/FF   0.010101 ns  host_req_data[158] to u_ingress.held_data[158]$_DFF_P_/D
               hold/shift/FF  0.010101 ns  (the same path)
               power 356.90 mW, of it macros 349.43 mW, clock 2.42 mW

Flat timing of run 10 passed in the release package. In the derivative two
rows lay outside budget 2, the same path in both modes:

.. code-block:: text

   flat-timing: OUTSIDE func u_slice_ne lk_req_write input hold by 1.4 ps (external 25.6, budget 27)
   flat-timing: OUTSIDE shift u_slice_ne lk_req_write input hold by 1.4 ps (external 25.6, budget 27)

The flow read it at +11.3 ps against its 13 ps margin: the routed repair had
left it (RSZ-0064), though setup had 58.9 ps of room. Its register,
``u_station_ne.down_inv[177]``, stands at the slice pin in a full station row.
The flow times the port with the derates and an 8.7 ps common-path credit,
flat timing against the copy's mean clock arrival without them, and the two
readings of this port's hold differ by 2.9 ps.

Runs 11 and 12. The routed stage now puts a cell in front of each load pin that
the repair left below the margin, where setup at SS has room. An HB1xp67 there
took 56.8 ps at SS and left setup at +0.05 ps; a BUFx2 keeps +5.0 ps, with hold
at +13.1 ps. Flat timing of run 12 then passed in the derivative too, with no
row outside budget 2. This is the flow that the clean run of release 1.3
builds (signoff-13).

.. list-table:: Hold cells by cause after run 12 against release 1.2 (``make hold-cells``)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Cause
     - 1.2 release package
     - 1.3 release package
     - 1.2 derivative
     - 1.3 derivative
   * - Top input ports
     - 1,063 (92.9 um2)
     - 813 (67.0 um2)
     - 1,460 (128.6 um2)
     - 316 (23.5 um2)
   * - Slice ports under budget 2
     - 1,580 (129.9 um2)
     - 386 (26.4 um2)
     - 1,618 (127.5 um2)
     - 590 (38.6 um2)
   * - Register-port crossings
     - 3 (0.3 um2)
     - 0
     - 6 (0.6 um2)
     - 1 (0.1 um2)
   * - Scan paths
     - 959 (78.6 um2)
     - 285 (16.8 um2)
     - 932 (76.1 um2)
     - 314 (18.5 um2)
   * - The rest
     - 389 (30.4 um2)
     - 96 (5.9 um2)
     - 460 (36.9 um2)
     - 290 (18.8 um2)
   * - All
     - 3,994 (332.0 um2)
     - 1,580 (116.0 um2)
     - 4,476 (369.6 um2)
     - 1,511 (99.5 um2)

The causes follow ``scripts/hold_cells.py``, which counts each cell once, in
this order: a path from a top input port, a path into or out of a slice port,
a crossing between ``reg_clk`` and ``clk``, a scan path (lockup latch or scan
input), the rest. So the scan ports' own paths count as input ports and the
lockup latches' paths into the slices as slice ports. In release 1.2 the
shift repair before routing added 324 and 525 buffers for its 20 ps margin at
the register port; the count puts 108 and 188 cells of release 1.2 on paths
from the ``reg_*`` ports, under input ports.

Balance of the slices and the flow's clock figures
--------------------------------------------------

The slice's mean register insertion was measured with an ideal edge at its
clock pin, while the top's tree gives the pin a 19 to 43 ps transition, which
adds 0.34 ps of insertion per ps of transition at SS (260.9 ps at 0 ps,
268.2 ps at 20 ps, 275.0 ps at 40 ps). The slice's insertion stage now writes
the mean for each transition of the timing model's index, and the bounded
views, the balance and the final stage's figures take it at the pin's own
transition. The balance aims at the worse of SS and FF instead of their mean.
The final stage's figure for each copy now agrees with flat-clock within
0.1 ps, where release 1.2's differed by about 9 ps:

.. code-block:: text

   run 9  final:      ss u_slice_sw clock pin at 126.8 ps with 30.7 ps transition, registers at 398.6 ps, -10.6 ps from the spine's mean
          flat-clock: ss global register skew 68.2 ps, balance against the top (ps): u_slice_ne -13.7 u_slice_nw -13.6 u_slice_se -14.4 u_slice_sw -10.7
          final:      ss u_slice_sw clock pin at 138.3 ps with 32.8 ps transition, registers at 410.8 ps, +8.1 ps from the spine's mean   (derivative)
          flat-clock: ss global register skew 81.4 ps, balance against the top (ps): u_slice_ne +4.5 u_slice_nw +7.5 u_slice_se +4.6 u_slice_sw +8.1

Not done or unchecked
---------------------

- The flow's extraction and the sign-off's disagree by about 7% of wire
  capacitance and by up to 7.5 ps of clock arrival at FF on the trunk. The flow
  keeps 13 ps of hold margin, 3 ps over release 1.2's, and the 8 ps on the
  shift crossings, for that. Extracting with the sign-off's extractor was not
  tried.
- The derivative's own power on the workload was 7.47 mW in runs 6 and 9,
  against 7.37 mW in release 1.2: its clock tree power rose from 2.10 to
  2.42 mW, since the tree builder made 376 clock buffers (293 leaves) against
  212 (171 leaves). The fixed leaf cluster size of run 7 cut the leaves but
  was dropped with that run.
- The leaf cluster size was tried in one placement only.
