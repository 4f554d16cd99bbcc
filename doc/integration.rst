Ruwenzori-WAB integration notes
===============================

``wab_top`` is delivered as one hard block that contains the four ``wab_slice``
partitions and 53 SRAM macros. It sits between the CXL.mem transaction layer at
its north edge and the DRAM and media controllers at its south edge, and
firmware configures it through the register port. Its ports, formats and
registers are given in the Ruwenzori-WAB interface description, and its design
in the Ruwenzori-WAB specification. Release 1.0 is signed off: both levels give
SIGNOFF PASS in the clean build of run signoff-10, whose layouts the figures
below come from unless they name another run.

Outline and pins
----------------

The block is a rectangle of 318.276 x 186.912 um (59,489.6 um²), fixed at RTL
freeze. Its abstract is of class BLOCK and obstructs every layer from M1 to M9
over the whole outline, so no chip wiring may cross it. Place the transaction
layer at the north edge and the DRAM and media controllers at the south edge.

All 1,147 signal pins lie over the spine, between x = 124.09 um and
x = 194.17 um, on the north and the south edge. They alternate between M5 and
M7, two tracks apart, and keep clear of the M5 supply straps that reach the
edge. The clock pin sits on the spine's axis, at x = 159.120 um on the north
edge, so that the tree inside runs straight down to the die's center.

.. list-table:: Pins of the top, the same in top-13 and signoff-10
   :header-rows: 1
   :widths: 10 34 8 12 36

   * - Edge
     - Ports
     - Pins
     - M5, M7
     - External delay
   * - north
     - ``clk``
     - 1
     - 0, 1
     - clock
   * - north
     - ``rst_n``
     - 1
     - 0, 1
     - none
   * - north
     - ``host_*``
     - 356
     - 207, 149
     - 530 ps on ``clk``
   * - north
     - ``reg_*``, with ``reg_clk`` and ``reg_rst_n``
     - 81
     - 46, 35
     - 4 ns on ``reg_clk``
   * - south
     - ``dram_*``
     - 547
     - 304, 243
     - 470 ps on ``clk``
   * - south
     - ``media_*``
     - 142
     - 90, 52
     - 590 ps on ``clk``
   * - south
     - ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - 19
     - 12, 7
     - none in ``func``, 3 ns in ``shift``

The external delays are the specification's (section Timing budgets). Your side
of each port may take at most that delay for setup and must take at least 0 ps
for hold, both counted from the mean clock arrival at the block's registers.
``rst_n`` and the scan ports have no functional budget in the specification, and
the block is closed with half the period outside on them. Every input is driven
by ``BUFx2_ASAP7_75t_R`` and every output loaded with 5 fF. Under these budgets
the block meets setup at SS with 48.6 ps of slack, and hold at FF with 9.9 ps
in func and 1.8 ps in shift (signoff-10). Both figures are estimates where a path touches an SRAM,
because the kit gives only typical timing views of the SRAMs.

Inside the block
----------------

A vertical spine of 72.144 um runs down the middle of the die, with two slices
on each side. Every slice is placed from one abstract of 123.066 x 90.720 um,
whose 366 signal pins lie on its west edge, 183 on M4 and 183 on M6. The east
slices are placed R0 and the west slices mirrored (MY, which DEF writes as FN),
so every slice's pin edge faces the spine. A change to the slice therefore
changes all four instances together.

.. list-table:: Slice placements, the same in top-13 and signoff-10
   :header-rows: 1

   * - Instance
     - Origin (um)
     - Orientation
     - Pin edge in the die
   * - ``u_slice_sw``
     - 0, 0
     - MY
     - east
   * - ``u_slice_nw``
     - 0, 96.192
     - MY
     - east
   * - ``u_slice_se``
     - 195.210, 0
     - R0
     - west
   * - ``u_slice_ne``
     - 195.210, 96.192
     - R0
     - west

The north and the south slice of a side are separated by a plain channel of
5.472 um that holds no cells. The spine holds the host ingress and the register
port at the north, a station at the pin rows of each slice, the four staging
register files at the die's center, and the DRAM and media logic around the
zone SRAM at the south.

Monitor keep-out
----------------

The thermal and process monitor takes a keep-out of 20 x 20 um with a 5 um halo,
30 x 30 um in all, in the west half of the spine beside ``u_slice_nw``. In
signoff-10 the halo's lower-left corner is at (127.386, 153.216) um, 4.32 um from
the slice's edge. No cells are placed in the halo, and M1 to M5 stay free of
wiring there. M6 and M7 may cross it.

The position is the variable ``monitor_position`` at the head of the top's
floorplan script (``flow/top/floorplan.tcl``). It holds the halo's lower-left
corner in microns from the lower, spine-side corner of ``u_slice_nw``. The first
value is the routing gap to the slice and the second the height along the slice
edge. To follow the package hotspot, change the height. With the die and the
SRAMs as they stand, the height can lie between 48.736 um, where the halo
reaches the northern staging register files, and 60.720 um, where it reaches the
slice's north edge. The gap must stay at 4 um or more, so that the slice's M4
pins facing the monitor can leave on M5. A wider gap widens the spine and the
die beyond the outline fixed at RTL freeze. The floorplan stops with an error
when the keep-out overlaps an SRAM, leaves the side of ``u_slice_nw``, crosses
the spine's axis or comes nearer the slice than 4 um. A hotspot outside that
range needs the staging register files moved as well.

The floorplan script is an input of the top's floorplan stage, so a new
position rebuilds the top from its floorplan. The slices and their views stay
as they are. Run the following after the change:

- ``make top-final``, which builds the top through routing to its GDS
- ``make check-floorplan-top`` for the keep-out, its gap and the pin sides
- ``make flat-timing flat-clock``, because the stations of ``u_slice_nw`` move
  around the keep-out and its budget must hold at the new position
- the top's sign-off, ``signoff run signoff/wab_top.toml``, whose ``ir`` check
  gives the static drop at the new position
- ``make handoff`` for a new set of views

Layers
------

.. list-table::
   :header-rows: 1
   :widths: 10 12 39 39

   * - Layer
     - Direction
     - ``wab_slice``
     - ``wab_top``
   * - M1, M2
     - vertical, horizontal
     - rails, cell pins, signals on M2
     - rails, cell pins, signals on M2
   * - M3
     - vertical
     - signals
     - signals
   * - M4
     - horizontal
     - signals, clock, 183 pins, SRAM pins
     - signals, clock, SRAM pins
   * - M5
     - vertical
     - signals, clock, supply straps
     - signals, clock, 659 pins, supply straps
   * - M6
     - horizontal
     - signals, clock, 183 pins with ``clk``, supply straps and pins
     - signals, clock, supply straps
   * - M7
     - vertical
     - not used
     - signals, clock, 488 pins, supply straps over the slices
   * - M8, M9
     - horizontal, vertical
     - not used
     - supply mesh only, M9 straps are the supply pins

The SRAMs obstruct M1 to M4. A slice obstructs M1 to M6 over its whole outline,
so the top crosses the slices on M7 only.

Power
-----

Connect VDD and VSS to the block's M9 straps. They run the full height of the
block in VSS and VDD pairs, each strap 0.96 um wide with 0.5 um between the two,
at a pitch of 10.845 um, which places a pair over the middle of each slice
column. The abstract also lists the ends of the M6 to M8 straps at the die's
edge as pin shapes, but the block was analyzed with its supply entering on M9
only.

Inside the block, a VSS and VDD pair of M7 straps crosses the middle of each
slice's M6 supply pins, and an M8 pair runs along each pair of those pins, so
that both nets reach every slice pin where the slice's current is drawn. The
slice carries the supply down through its M5 and M6 straps to its M1 and M2
rails. The spine has the same rails and straps as a slice, with its M7 straps
under the M9 pairs.

The static drop limit of 3% is shared between the levels, because their drops
add. The chip's own drop to the M9 pins comes on top of it.

.. list-table::
   :header-rows: 1
   :widths: 34 12 34 20

   * - Level
     - Share
     - Worst static drop
     - Run
   * - ``wab_slice``, from its M6 pins
     - 1.5%
     - 0.88%
     - signoff-10
   * - ``wab_top``, from its M9 pins to the slice pins and its own cells
     - 1.5%
     - 1.060% on VDD and 1.073% on VSS, at the staging register files
     - signoff-10

The SRAMs count with the specification's figure for each macro, and each slice
with its own sign-off's power.

Clocks
------

``clk`` runs from its north pin down the spine to the die's center, where four
like branches go to the slice clock pins and one more to the spine's own tree.
The spine's registers are balanced to the mean clock arrival at the slices'
registers. Inside each slice and in the spine, every SRAM is clocked about
50 ps ahead of the registers around it, through a buffer of its own.
``reg_clk`` has a small tree of its own in the spine.

.. list-table:: Clock arrival of ``clk`` after the clock pin
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - SS
     - FF
     - Run
   * - Slice clock pins
     - 176.3 to 178.3 ps
     - 98.1 to 99.5 ps
     - signoff-10
   * - Mean register arrival inside a slice, from its clock pin
     - 260.9 ps
     - 142.1 ps
     - signoff-10
   * - Mean arrival at the spine's 7,695 registers
     - 436.4 ps
     - 249.6 ps
     - signoff-10
   * - Spread over the spine's registers
     - 45.2 ps
     - 24.0 ps
     - signoff-10
   * - Each slice copy's mean register arrival against the spine's
     - 9.9 to 14.1 ps late
     - 1.6 to 4.1 ps early
     - flat-05
   * - Register skew over all 24,155 ``clk`` registers, flat
     - 60.7 ps
     - 37.9 ps
     - flat-05

The specification bounds each copy's offset at 30 ps at SS and FF. The clock
gates of the host write data and of the DRAM fill line are clocked ahead of the
spine's mean, inside the sign-off's window of 58.8 ps for port registers, so
that these wide inputs need fewer hold buffers (top-14). Sign-off reads the
mean clock arrival at the top's registers as 0.447 ns at SS, 0.328 ns at TT and
0.259 ns at FF (signoff-10). The port budgets count from that arrival, so
balance your tree to the block's insertion. The timing models carry it as ``min_clock_tree_path`` and
``max_clock_tree_path`` on ``clk`` and ``reg_clk``.

Neighbours
----------

The DRAM controller must complete accesses to one address in the order in which
it accepts them. This holds across the block's write and read channels and the
transaction layer's own DRAM reads, because a read-hit response promises that
the sector's latest write has already been accepted. The controller must also
accept a ``dram_rdata_ready`` that is high at most every other cycle.

On a read hit the transaction layer reads the sector from DRAM at the returned
slot. Its DRAM read must be accepted within 256 cycles of the host's acceptance
of the response, because the block may allocate the way again after that. On a
read miss it reads the sector from media. You may hold a response back, but a
slice whose read-hit response waits raises no ages meanwhile, so its destage
slows.

The media controller must return no more than 255 credits, write only the
sectors of each line entry's mask, and acknowledge every page exactly once. The
block counts ``media_credit`` only while ``media_credit_ready`` is high. That
output is cleared by a core reset and set in the first cycle after the stretched
reset ends, so the media controller must return its credits only while it is
high. After its own reset it waits to see ``media_credit_ready`` low and then
high again before it returns its full count.

Register port
-------------

``clk`` and ``reg_clk`` are asynchronous to each other, so time no path between
them. Every register lives in the core domain, and each access crosses by a
four-phase handshake. The request and the acknowledge each pass a two-stage
synchronizer fed straight from a flop of the sending domain, and the address,
data and read data that they qualify stay unchanged while the other side samples
them. Inside the block the crossings are bounded at 5 ns with the clock latency
ignored, and the 4 ns budget of the ``reg_*`` ports leaves 1 ns inside the block
for those that cross.

Keep ``reg_addr``, ``reg_write`` and ``reg_wdata`` stable from the rise of
``reg_req`` to the rise of ``reg_ack``, and raise ``reg_req`` again only when
``reg_ack`` is low. An access takes at most 12 ``reg_clk`` cycles while the core
runs. An access made during a core reset is acknowledged after the reset ends.

Resets
------

Both resets are synchronous, so keep the clock of each domain running while its
reset is asserted. ``rst_n`` must be low for at least one ``clk`` cycle and
``reg_rst_n`` for at least one ``reg_clk`` cycle. Each enters a two-stage reset
synchronizer in its own domain.

.. list-table:: Core reset in ``clk`` cycles
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycles
   * - from ``rst_n`` falling to the core in reset
     - at most 3
   * - core reset held after the synchronized ``rst_n`` rises
     - 16
   * - tag store initialization in each slice after that
     - 128
   * - from the synchronized ``rst_n`` rising to ``host_req_ready``
     - at least 144

Outputs can still show a transfer in the first three cycles of a short
``rst_n`` pulse. While the core is in reset, ``host_req_ready``,
``dram_rdata_ready`` and ``media_credit_ready`` are low, so are
``host_rsp_valid``, ``dram_wr_valid``, ``dram_rd_valid`` and ``media_wr_valid``,
and acknowledges are ignored. ``rst_n`` must also reset the DRAM controller's
read return and the media controller's write stream, credits and acknowledges.
Otherwise leftover read beats would fill the wrong line, credits would be lost
or counted twice, and a stale acknowledge would mark a new page as written.

A core reset abandons every dirty line still in DRAM. To keep the data, flush
before the reset: stop host writes, write an age threshold of 0 to CONTROL, and
wait until DIRTY_LINES reads 0. After the reset the zone counts are kept, but no
zone is free and every band is 0. For each zone, select it in ZONE_INDEX, read
ZONE_COUNT and write the value back to restore its band, and then free it
through ZONE_FREE.

A register port reset leaves the core untouched. It ends the access in progress,
and ``reg_ack`` stays low while it lasts. A write cut off this way may or may
not have taken effect, so read the register back.

Scan
----

Hold ``scan_en`` at 0 in functional mode. For scan shift, set ``scan_en`` to 1
and drive the 100 MHz shift clock on both ``clk`` and ``reg_clk``. Every
flip-flop is a scan flip-flop, and every clock gate takes ``scan_en`` as its
test enable.

.. list-table:: Scan chains of signoff-10
   :header-rows: 1
   :widths: 10 12 58 20

   * - Chain
     - Clock
     - Path from ``scan_in[k]`` to ``scan_out[k]``
     - Flip-flops
   * - 0 to 3
     - ``clk``
     - 962 of the top's core flops, then chain ``k`` of ``u_slice_nw``,
       ``u_slice_ne``, ``u_slice_se`` and ``u_slice_sw``
     - 3,017 to 3,023
   * - 4 to 7
     - ``clk``
     - 961 or 962 of the top's core flops, then chain ``k`` of ``u_slice_se``,
       ``u_slice_ne``, ``u_slice_nw`` and ``u_slice_sw``
     - 3,017 to 3,023
   * - 8
     - ``reg_clk``
     - the top's ``reg_clk`` flops
     - 43

A slice chain holds 514 or 515 flops. A lockup latch stands in the top in front
of every slice on every chain, 32 in all, and is transparent while the clock is
low, because the top and the slice registers sit on different branches of the
tree. ``scan_en`` is buffered by a tree in each level and has no register at the
slice pins. Mode ``shift`` gives every port 3 ns at a 10 ns period.

Budgets and flat slack
----------------------

The four slices are timed with one constraint set, whose port budgets count
from the mean clock arrival at the slice's own registers. The top's port
budgets count from the mean over the spine's own registers, and flat timing
counts the top's ports from the same mean. Budget 1 gave every slice port half
the period outside the slice (588 ps in func, 3 ns in shift, minimum 0 ps).
Flat timing of the first routed assembly (run flat-03) then gave each port's
latest and earliest arrival in each copy, as a port delay from that copy's
mean. Budget 2 takes, for every port and mode, the latest of the four copies
plus 50 ps as its maximum delay and the earliest of the four less 10 ps as its
minimum delay. The margins are derived in the specification, section Timing
budgets. ``scan_en`` has no path and keeps budget 1.

.. include:: ../runs/budget-2-table.rst

Flat slack under budget 1 (run flat-03, layouts top-13 and slice-11):

.. include:: ../runs/flat-03-tables.rst

Flat slack under budget 2 (run flat-05, the layouts of signoff-10). Every
figure is non-negative. The budget column gives each port's minimum and
maximum delay in ps:

.. include:: ../runs/flat-05-tables.rst

In ``func``, 46 of the 528 slice-port figures lie outside budget 2 on the top's
side, each with positive flat slack (run flat-04 first showed them). The top was
closed against the slice's routed views, not against its budget, so at those
ports the top takes more of the period than budget 2 gives it, and the slack
that the slice shows alone is already partly spent outside it. A later change
of the slice that keeps to budget 2 alone can therefore fail flat at those ports
although the slice's own sign-off passes. Before you change the slice, read the
tables above for the ports that you touch, and either keep the slice's own
slack at those ports at least at the flat figure or close the top again against
budget 2. Release 1.1 does not re-implement the top, so the 46 figures stay;
the Release 1.1 section gives how far they moved.

Hand-off views
--------------

``make handoff`` copies every view of both levels into ``build/handoff/`` from
the flow stage that made it, and nothing is made again on the way. The top's
views are those of release 1.1, the ECO's database (section Release 1.1 below).
``make handoff HANDOFF_TOP=release`` hands off the top of release 1.0 instead.
The GDS, DEF and the slice's LEF and Liberty files are those that the sign-off
runs read. The target fails when a view is missing or empty. The file
``build/handoff/MANIFEST`` lists, in CSV, each file with its level, view, corner
or mode, size in bytes, SHA-256, the stage that made it, its source and the git
commit, marked ``-dirty`` when the working tree had changes.

.. list-table::
   :header-rows: 1
   :widths: 14 26 22 38

   * - View
     - Files
     - Corners, modes
     - Stage
   * - GDS
     - ``wab_slice.gds``, ``wab_top.gds``
     - none
     - ``slice-final``, ``eco-final``
   * - DEF
     - ``wab_slice.def``, ``wab_top.def``
     - none
     - ``slice-final``, ``eco-final``
   * - LEF
     - ``wab_slice.lef``, ``wab_top.lef``
     - none
     - ``slice-views``, ``eco-views``
   * - Liberty
     - ``wab_slice_<corner>.lib``, ``wab_top_<corner>.lib``
     - SS, TT, FF
     - ``slice-views``, ``eco-views``
   * - netlist
     - ``wab_slice.v``, ``wab_top.v``
     - none
     - ``slice-final``, ``eco-final``
   * - SPEF
     - ``wab_slice_<corner>.spef``, ``wab_top_<corner>.spef``
     - SS, TT, FF
     - the sign-off run of each level
   * - SDC
     - ``wab_slice.<mode>.sdc``, ``wab_top.<mode>.sdc``
     - ``func``, ``shift``
     - ``slice-sdc``, ``eco-sdc``

The top's GDS holds the four slices merged. Both GDS files leave the kit's SRAMs
and register files empty, since the kit has no layout for them. The netlists
are the routed ones, with the scan chains and without fill and tap cells.

The SPEF files are the sign-off's own extraction of each level, so that your
timer times what was signed off. The flow's stages extract with the kit's rules
in the layout tool, which gives about 8% more wire capacitance (27.55 pF against
25.57 pF at the slice, run handoff-sdc-01), and the flow's timing, the timing
models and flat timing use that extraction. The kit has one set of extraction
rules, so the three SPEF files of a level hold the same extraction.

The SDC views are plain SDC, which your timer reads without the project's flow
or the sign-off command. The SDC stages read each mode's committed constraints
on the routed layout with the sign-off's parasitics at SS, TT and FF, with the
clock tree built and, in ``func``, ``scan_en`` held at 0 as sign-off holds it.
The timer then writes them back. Every port delay names its reference register
with ``-reference_pin``, the register nearest the mean clock arrival at all
three corners together, and the clocks are propagated. The files hold no
``source``, no Tcl variables and no control flow. They state their units (ps and
fF) with ``set_units``, and ``set_driving_cell`` names no library, so each
corner takes ``BUFx2_ASAP7_75t_R`` from its own.

``make handoff-sdc-check`` times each level from its hand-off netlist, SPEF and
SDC alone, with the kit's libraries and, at the top, the slice's hand-off
Liberty, in a fresh OpenSTA session, setup at SS and hold at FF in both modes.
Each worst slack must lie within 1 ps of the figure of that level's sign-off
run on the same DEF. On release 1.0 all eight figures came within 0.34 ps (run
handoff-sdc-01). The remainder comes from the reference register, which sign-off
picks for each corner on its own. With the flow's extraction in place of the
sign-off's, three figures differed by up to 8 ps, which is why the SPEF views
are the sign-off's.

In ``shift``, read the kit's SEQ libraries with the ``when`` condition taken off
the clock gates' falling ``CLK`` to ``GCLK`` arcs. With ``scan_en`` at 1 that
condition holds, and OpenSTA then drops the gates' other arcs, so the registers
behind them get no rising clock edge and the slice's scan outputs go
unconstrained. ``make handoff-sdc-check`` reads such copies. Count an output
delay from the late clock arrival at its reference register on the capture side,
as sign-off does. A timer that takes the early arrival there gives the top's
setup in ``shift`` 64 ps less.

Each timing model was written in a session with only its own corner loaded, from
the ``func`` constraints without the ports' driving cells, so add your own
drivers. The models leave out the register port's clock-to-clock exceptions, so
they time the ``reg_*`` paths that cross tighter than the block's constraints
do. Their area is the sum of the cell areas, so take the outline from the LEF.
The slice's LEF and timing models are those from which the top was built. The
slice's netlist and SPEF serve flat timing of the block, with each copy's
parasitics read by its instance path.

Release 1.1
-----------

Release 1.1 adds the zone-wait status of the interface description, STATUS bit
8 and ZONE_WAITS at 0x01C, as a functional ECO on the routed top of release
1.0. Nothing at the block's pins changes: the ports, their budgets, the outline,
the power grid, the SRAMs, the slices and their views, and the clock tree stand
as they were, and a frozen check in the ECO's sign-off holds them. Only the
top's GDS, DEF, netlist, SPEF, SDC, LEF and Liberty views are new. Inside the
spine the register port has 33 more scan flops, stitched into chain 4, which is
now 3,051 flops long, and the cells of its read path are new.

Build release 1.0 and the ECO together with ``make signoff``, or the ECO alone
on a built release with ``make eco``. ``make handoff`` hands off release 1.1, and
``make handoff HANDOFF_TOP=release`` release 1.0.

The register read path now binds the top's setup, at +20.9 ps at SS against
+48.6 ps in release 1.0 (run signoff-11), because the ECO sizes and moves only
its own cells. It is a crossing from ``reg_clk`` inside the 1 ns that the
``reg_*`` budgets leave, so a later change of those budgets must leave room for
it.

Flat slack of release 1.1 under budget 2 (run flat-06, the layouts of
signoff-11) against release 1.0 (flat-05). Every figure is non-negative. The ECO
moved 14 hold figures of ``u_slice_ne`` 0.8 ps further outside budget 2, and one
more outside it, because its new wires couple to the branch that clocks that
slice, which is reached 0.5 ps later at FF:

.. include:: ../runs/flat-06-compare.rst

The full tables of release 1.1, with the budget column giving each port's
minimum and maximum delay in ps:

.. include:: ../runs/flat-06-tables.rst

