eco-01: the zone-wait ECO on the routed top of release 1.0
==========================================================

The ECO stages (``make eco``) were brought up on the layouts of signoff-10,
rebuilt from commit 8d5c09d, between commits 4a57d0d and e73d9a9. Each stage
takes a few seconds to two minutes on 4 threads, so every step below is a whole
run from the edit onward. Figures in this record are the flow's, on its own
extraction, unless a line names the sign-off. The clean run of release 1.1 is
signoff-11.

The edit
--------

The patched top synthesized to 18,918 cells, 435 more than the release's
18,483 (7,771 registers against 7,738). ``scripts/eco_cones.py`` walked back
from the D pins of the 65 changed registers (``read_data[31:0]``, ``zone_wait``,
``zone_waits[31:0]``) to registers, macros and ports: 484 gates, 837 nets, 342
edges on registers and 11 on ports (``reg_addr[11:2]``, ``reg_write``). The edit
stage copied them into the routed top, added the 33 new registers as scan flops,
moved each changed register onto its new cone, and swept 199 cells of the old
cones that then fed nothing. An input port's edge is the net at the end of the
port's buffer chain, where the release's own logic hangs. A first try took the
port buffer's output, which bypasses the release's hold buffers on those ports.
The new cells start at the mean of what they connect to, held
inside the box of the changed registers (168.6 to 180.5 um by 64.8 to 96.4 um),
and only they are legalized.

With the release's own synthesis as the patch, the same stage ran as a no-op
check of the mechanics: 239 cells copied, 199 removed, 0 routing markers in 8 s.

.. figure:: pictures/wab_top_eco.png
   :width: 480

   The spine around the register port after the ECO (signoff-11): the copied
   cones in green and the 33 new registers in yellow, east of the zone-count
   SRAM and below the staging register files. The east slices are on the
   right, with the channel between them.

Repairs, step by step
---------------------

.. list-table::
   :header-rows: 1
   :widths: 34 14 12 12 28

   * - Step
     - Setup, SS
     - Hold, FF
     - Cells
     - Seen
   * - edit only, before repair
     - -286.5 ps
     - +10.4 ps
     - 25,671
     - ``reg_addr[2]`` into ``read_data``, the synthesized cone's weak drivers
   * - func setup and hold repair, then shift hold
     - -78.8 ps
     - +10.4 ps
     - 26,688
     - 863 hold buffers: the repair pads every end that meets hold narrowly;
       shift's hold buffers on ``reg_addr`` broke func setup
   * - func, shift, func again; hold margin 3 ps
     - +11.0 ps
     - +10.4 ps
     - 26,034
     - still 131 padding hold buffers
   * - hold repaired only at ends that miss
     - +9.5 ps
     - +8.7 ps
     - 26,033
     - sign-off frozen check: 15 cells of the release moved one site
   * - release cells held and locked during repair
     - +7.6 ps
     - +10.3 ps
     - 26,032
     - frozen: only the 199 removed cells; sign-off setup +20.0 ps
   * - setup margin 30 ps
     - +18.9 ps
     - +8.6 ps
     - 26,024
     - flat: ``dram_rd_addr`` 40 ps worse, a slew buffer on a release net
   * - release nets held unless they reach an ECO cell
     - +10.8 ps
     - +10.4 ps
     - 25,824
     - 611 routed nets differ from the release, against 841
   * - new registers kept off the stations' clock leaves
     - +8.3 ps
     - +6.5 ps
     - 25,801
     - the stations' slice-port figures no longer move by the added load
   * - setup margin 60 ps
     - +15.8 ps
     - +6.5 ps
     - 25,806
     - the stages as committed

The flow's hold figure includes the shift paths, since the flow leaves
``scan_en`` free in func. The repair's setup estimate on extracted wires prices
the new buffers' wires only once they are routed, so the first func pass ended
between -24.8 and +5.7 ps, well short of its aim, and the func pass after shift
closed it.

Two causes were found in the paths and the layouts, not by trying settings.
The sign-off's frozen check named the release cells that had moved, all of them
resized by the repair and shifted by one site in legalization, so the release's
cells are now held unchanged and locked while the repair runs. The flat table
showed ``dram_rd_addr`` 40 ps worse, and its path held ``load_slew7835``, a
buffer that the slew repair had put on a release net far from the ECO, so the
repair now buffers only nets that reach an ECO cell.

What still moves
----------------

The router reroutes neighbours of the changed nets, and the new wires couple to
nets that they pass. In the step that kept the new registers off the stations'
leaves (setup margin 30 ps), 611 of 26,946 nets in the DEF differed from the
release, 9 clock leaves and one branch net among them (``clknet_5_9__f_clk``,
whose pin access moved 36 nm), and ``clknet_2_1_0_clk`` rose from 22.04 to
22.19 fF, which delayed the clock at ``u_station_se`` by 0.19 ps at FF. Five
func slice-port figures that lay outside budget 2 (hold at ``u_slice_se`` and
``u_slice_ne``) then moved 0.1 to 0.2 ps further outside, and the same five in
shift.

The committed stages, with the 60 ps setup margin, are those of the clean run
signoff-11, and there the larger repair of the read path brought new wires
beside the branch from ``clock_u_slice_ne`` to the slice's clock pin. Its net
(``clock_u_slice_ne_out``) rose from 13.17 to 13.99 fF, with its route
unchanged, so the pin is reached 0.5 ps later at FF (99.41 to 99.90 ps) and
0.6 ps later at SS. The branch runs on M7 at x = 174.3 um from y = 97.4 to
141.6 um, beside the ECO. Within 0.3 um of it now run the routed-again port
net of ``reg_addr`` that feeds the new cones (``net3075``, 39 um alongside), a
net of the new cones (``net7657``) and release nets that the router moved
(``net35``, ``net33``). Fourteen hold
figures of ``u_slice_ne`` that lay outside budget 2 moved 0.8 ps further
outside, one more left the budget by 0.8 ps, and the same in shift (flat-06).
No flat figure is negative. One try kept the ECO's routes on M2 to M6, below
the branch: the edit's detailed routing then ended with 3,675 markers, since
the nets that it routes again had used M7, and the repair stopped in extraction,
so it was dropped. Holding those clock nets' wires would take routing the ECO
in a separate session with the held nets made special, which was not tried.

Mutant probes
-------------

The sign-off's default draw of the top's mutants on the patched RTL caught 30 of
30 and 20 of 20 in control logic, with no mutant drawn in the new logic. Two
more draws, ``--seed 2`` and ``--seed 3``, ran as probes of the new logic with
``--only mutants`` on the ECO configuration. Neither drew a survivor in the new
logic. Both left survivors in logic of release 1.0:

.. code-block:: text

   seed 2: wab_stage_rf.sv:14: u_stage.g_rf[0].u_rf.rd_en stuck at 1 at pin ren_in of u_stage.g_rf[3].u_rf.u_macro
   seed 2: wab_reg_port.sv:246: 'state == IDLE && request_core' inverted as the condition of the zone operation's load
   seed 2: wab_slice_packer.sv:208: 'nominate && current == 1'(b)' stuck at 1
   seed 3: wab_media_arbiter.sv:208: the value after 'page_outstanding[p] <= 1'b0;' inverted
   seed 3: wab_slice_way_pick.sv:16: 'age[w] >= age[v]' stuck at 1
   seed 3: wab_slice_pipeline.sv:410: track_match[58] inverted in 'track_match[e] & write_hit_way'
   seed 3: wab_slice_packer.sv:208: 'nominate && current == 1'(b)' stuck at 1 (two line enables)

They are listed as weaknesses of the bench, and no case was added for them in
release 1.1, whose bench change is the zone-wait run.
