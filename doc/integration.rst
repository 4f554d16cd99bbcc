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

All 1,147 signal pins lie over the spine, on the north and the south edge, on
M3, M5 and M7, two tracks apart. They keep clear of the M5 supply straps that
reach the edge and of the keep-out's stretch of the nearer edge (section Monitor
keep-out). The clock pin sits on the spine's axis, at x = 159.120 um on the north
edge, so that the tree inside runs straight down to the die's centre. The pin
placer sets each pin's place from the logic that it serves, so the two variants
differ in where each group lies.

.. list-table:: Pins of the top in each variant (run signoff-12)
   :header-rows: 1
   :widths: 8 30 7 20 20 15

   * - Edge
     - Ports
     - Pins
     - ``release``: x (um), M3/M5/M7
     - ``se``: x (um), M3/M5/M7
     - External delay
   * - north
     - ``clk``
     - 1
     - 159.12, M7
     - 159.12, M7
     - clock
   * - north
     - ``rst_n``
     - 1
     - 182.35, M7
     - 159.90, M5
     - none
   * - north
     - ``host_*``
     - 356
     - 158.42 to 194.17, 154/120/82
     - 124.11 to 194.17, 160/109/87
     - 530 ps on ``clk``
   * - north
     - ``reg_*``, with ``reg_clk`` and ``reg_rst_n``
     - 81
     - 171.90 to 193.37, 33/27/21
     - 124.09 to 160.46, 37/24/20
     - 4 ns on ``reg_clk``
   * - south
     - ``dram_*``
     - 547
     - 130.51 to 191.77, 246/180/121
     - 127.57 to 159.89, 240/179/128
     - 470 ps on ``clk``
   * - south
     - ``media_*``
     - 142
     - 138.93 to 186.38, 62/47/33
     - 126.16 to 148.05, 57/44/41
     - 590 ps on ``clk``
   * - south
     - ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - 19
     - 124.09 to 194.17, 7/7/5
     - 124.09 to 142.42, 7/7/5
     - none in ``func``, 3 ns in ``shift``

The external delays are the specification's (section Timing budgets). Your side
of each port may take at most that delay for setup and must take at least 0 ps
for hold, both counted from the mean clock arrival at the block's registers.
``rst_n`` and the scan ports have no functional budget in the specification, and
the block is closed with half the period outside on them. Every input is driven
by ``BUFx2_ASAP7_75t_R`` and every output loaded with 5 fF. Under these budgets
the release package meets setup at SS with 35.3 ps of slack and hold at FF
with 8.7 ps in both modes, and the derivative 18.4 ps and 9.1 ps (signoff-12). Both figures are estimates where a path touches an SRAM,
because the kit gives only typical timing views of the SRAMs.

Inside the block
----------------

A vertical spine of 72.144 um runs down the middle of the die, with two slices
on each side. Every slice is placed from one abstract of 123.066 x 90.720 um,
whose 366 signal pins lie on its west edge, 183 on M4 and 183 on M6. The east
slices are placed R0 and the west slices mirrored (MY, which DEF writes as FN),
so every slice's pin edge faces the spine. A change to the slice therefore
changes all four instances together.

.. list-table:: Slice placements, the same in every release and variant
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
zone SRAM at the south. In the derivative the zone SRAM stands in the spine's
west half, above a band for the port registers (section Release 1.2).

Monitor keep-out
----------------

The thermal and process monitor takes a keep-out of 20 x 20 um with a 5 um halo,
30 x 30 um in all. No cells are placed in the halo, and M1 to M5 stay free of
wiring there. M6 and M7 may cross it. Its place follows the package's hotspot,
so the top is built in one variant for each package, from the same netlist and
the same slice views. Select the variant with ``TOP_VARIANT``.

.. list-table:: Keep-out of each variant, in die coordinates
   :header-rows: 1
   :widths: 16 16 22 46

   * - ``TOP_VARIANT``
     - Beside
     - Centre (um)
     - Halo
   * - ``release``
     - ``u_slice_nw``
     - 142.386, 168.216
     - (127.386, 153.216) to (157.386, 183.216), 4.32 um east of the slice,
       3.70 um below the north edge
   * - ``se``
     - ``u_slice_se``
     - 175.89, 18.70
     - (160.89, 3.70) to (190.89, 33.70), 4.32 um west of the slice, 3.70 um
       above the south edge

The derivative's centre is the point reflection of the release's through the
die's centre, (159.138, 93.456) um, rounded to 10 nm. Each variant's setting
is a line ``MONITOR_<variant>`` in ``flow/flow.mk`` that names the slice and the
centre. The allowed places are these: in the spine half of the named slice, at
least 4 um from that slice's edge, so that its M4 pins facing the keep-out can
leave on M5, within the slice's height, at least 3.5 um from the die's edge,
and over no SRAM or register file. The floorplan stops on a place outside these
rules, and ``make check-floorplan-top`` checks them on the built layout, with
the pins beside the keep-out. That check failed as it should on a layout whose
keep-out was moved onto a staging register file (run check-03).

What moves with the keep-out:

- The edge nearest the keep-out takes no pins from the named slice's edge to
  1 um past the halo's far side, since a pin across the halo could only leave
  through it, and pins in the routing gap would take the tracks by which the
  slice's own pins leave.
- The station region of the named slice stops at the halo's height range, and
  the registers of the pins facing the halo get a box 10.8 um deep beyond the
  halo, clear of the SRAMs.
- Where the halo overlaps the zone SRAM's place on the spine's axis, as it does
  beside ``u_slice_se``, the SRAM moves into the other half of the spine
  (section Release 1.2).

``make check-floorplan-top`` also holds the SRAMs to the variant's plan, which
a line ``SRAM_PLAN_<variant>`` in ``flow/top.mk`` names:

.. list-table:: SRAM plans of the floorplan check
   :header-rows: 1
   :widths: 12 20 68

   * - Plan
     - Variant
     - Zone SRAM
   * - ``axis``
     - ``release``
     - on the spine's axis in its south half, R0
   * - ``west``
     - ``se``
     - in the spine's west half against the west station column (10.8 um
       deep), MY, at least 15.36 um above the south edge

In both plans the staging register files must stand on the axis in two facing
pairs, one above the other and 1.92 um apart, centred on the die's middle or,
where the zone SRAM reaches that far, starting 1.92 um above it. Places are
checked to one grid step (0.432 um across, 0.192 um up). A keep-out beside
``u_slice_sw`` would move the zone SRAM into the east half, for which the check
has no plan yet.

A new place rebuilds the top from its floorplan; the slices and their views stay
as they are. Add a variant to ``TOP_VARIANTS`` with its own ``MONITOR_`` and
``SRAM_PLAN_`` lines and a sign-off configuration like
``signoff/wab_top_se.toml``, then run
``make top-final top-views TOP_VARIANT=<variant>``, ``make check-floorplan-top``,
``make flat-timing flat-clock FLAT_REQUIRE_BUDGET=1``, the variant's sign-off,
whose ``ir`` check gives the static drop at the new place, and ``make handoff``,
each with the same ``TOP_VARIANT``.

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
``reg_clk`` has a small tree of its own in the spine. The table gives release
1.0's figures; release 1.3 balances the slices at their clock pins' own
transitions, and its figures are in section Release 1.3.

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
the sector's latest write has already been accepted. A read and a write of one
address accepted in the same cycle may complete in either order. The controller
must also accept a ``dram_rdata_ready`` that is high at most every other cycle.

On a read hit the transaction layer reads the sector from DRAM at the returned
slot. Its DRAM read must be accepted within 256 cycles of the host's acceptance
of the response, because the block may allocate the way again after that. On a
read miss it reads the sector from media. You may hold a response back, but a
slice whose read-hit response waits raises no ages meanwhile, so its destage
slows.

The media controller must return no more than 255 credits, write only the
sectors of each line entry's mask, and acknowledge every page exactly once. No
two outstanding pages share a page number, and a slice whose next number is still
outstanding sends no new page until that page is acknowledged. The block counts ``media_credit`` only while ``media_credit_ready`` is high. That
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
An access that the core took before a core reset is acknowledged after it and
not performed again.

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
   * - ``clk`` edges that sample ``rst_n`` low, up to the one at which the core
       enters reset
     - 3
   * - core reset held after the synchronized ``rst_n`` rises
     - 17
   * - tag store initialization in each slice after that
     - 128
   * - from the synchronized ``rst_n`` rising to ``host_req_ready``
     - 149
   * - from the first edge that samples ``rst_n`` high to the first edge that
       samples ``media_credit_ready`` high
     - 20

A port can still take a transfer at the first three edges that sample a short
``rst_n`` pulse low, and none from the fourth on. While the core is in reset, ``host_req_ready``,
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

Releases 1.0 and 1.1 closed the top against the slice's routed views, not
against its budget, so 46 and 47 of the 528 ``func`` slice-port figures lay
outside budget 2 on the top's side, each with positive flat slack (runs flat-05
and flat-06). At those ports the top took more of the period than budget 2
gives it, and spent slack that only the routed slice had. From release 1.2 the
top's layout times every slice port against the more restrictive of the slice's
routed view and the port's budget-2 share, in both modes, by a slice view
bounded by the budget (``scripts/budget_views.py``), and flat timing fails on
any figure outside budget 2. In both variants no figure lies outside it (runs
flat-07 and flat-08 of release 1.2, flat-09 and flat-10 of release 1.3). A later change of the slice that keeps to budget 2 in its
own sign-off therefore keeps every flat figure non-negative with the top as
built, since the top relies on nothing that the slice leaves beyond its budget.
The cost is in the top's hold buffers at the slice ports, where budget 2's
minimum delays ask for more delay than the routed slice needs (section Release
1.2).

Flat slack of release 1.2 under budget 2, release package (run flat-07), with
the budget column giving each port's minimum and maximum delay in ps:

.. include:: ../runs/flat-07-tables.rst

Flat slack of release 1.2 under budget 2, derivative (run flat-08):

.. include:: ../runs/flat-08-tables.rst

Hand-off views
--------------

``make handoff`` copies every view of the slice and of one top variant, the one
that ``TOP_VARIANT`` selects, from the flow stage that made it, and nothing is
made again on the way. The release package's views go into ``build/handoff/``
and the derivative's into ``build/handoff_se/``, each with its own manifest.
The GDS, DEF and the slice's LEF and Liberty files are those that the sign-off
runs read. The target fails when a view is missing or empty. The file
``MANIFEST`` in each folder lists, in CSV, each file with its level, view, corner
or mode (both, as in ``func/ss``, for an SDC view), size in bytes, SHA-256, the
stage that made it, its source and the git commit, marked ``-dirty`` when the
working tree had changes.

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
     - ``slice-final``, ``top-final``
   * - DEF
     - ``wab_slice.def``, ``wab_top.def``
     - none
     - ``slice-final``, ``top-final``
   * - LEF
     - ``wab_slice.lef``, ``wab_top.lef``
     - none
     - ``slice-views``, ``top-views``
   * - Liberty
     - ``wab_slice_<corner>.lib``, ``wab_top_<corner>.lib``
     - SS, TT, FF
     - ``slice-views``, ``top-views``
   * - netlist
     - ``wab_slice.v``, ``wab_top.v``
     - none
     - ``slice-final``, ``top-final``
   * - SPEF
     - ``wab_slice_<corner>.spef``, ``wab_top_<corner>.spef``
     - SS, TT, FF
     - the sign-off run of each level
   * - SDC
     - ``wab_slice_<corner>.<mode>.sdc``, ``wab_top_<corner>.<mode>.sdc``
     - ``func``, ``shift``, each at SS, TT, FF
     - ``slice-sdc``, ``top-sdc``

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
or the sign-off command. Each mode has one view for each corner, and you read
the view of the corner that you time. The SDC stages read each mode's committed
constraints on the routed DEF with the sign-off's parasitics and libraries of
one corner, with the clock tree built and, in ``func``, ``scan_en`` held at 0
as sign-off holds it. The timer then writes them back. Every port delay names
its reference register with ``-reference_pin``, the register nearest the mean
clock arrival at that corner, and the clocks are propagated. These are the
registers that sign-off picks at each corner, so the views of two corners can
name different registers. The files hold no ``source``, no Tcl variables and no
control flow. They state their units (ps and fF) with ``set_units``, and
``set_driving_cell`` names no library, so your timer takes
``BUFx2_ASAP7_75t_R`` from the corner's own library.

``make handoff-sdc-check`` times each level from its hand-off netlist, SPEF and
SDC alone, with the kit's libraries and, at the top, the slice's hand-off
Liberty, in a fresh OpenSTA session, setup at SS and hold at FF in both modes.
Each worst slack must lie within 1 ps of the figure of that level's sign-off
run on the same DEF. On release 1.2 all eight figures of each package variant
agree with sign-off within 0.001 ps (run handoff-sdc-02). With one view for all
three corners, as the hand-off of release 1.2 had it, the derivative's func
setup at SS read 15.782 ps against 18.415 ps, because that view's reference
register on ``clk`` reaches the clock 2.6 ps later at SS than the register that
sign-off picks there. With the flow's extraction in place of the sign-off's,
three figures differed by up to 8 ps, which is why the SPEF views are the
sign-off's.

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

Release 1.1 is built from its commit, 9fcbe71, where ``make signoff`` builds
release 1.0 and the ECO together. Release 1.2 folds the change into the RTL and
re-implements the top (section Release 1.2).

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


Release 1.2
-----------

Release 1.2 builds the top for two module packages and closes it against budget
2 at every slice port. The RTL is that of release 1.1, now in the sources, and
the slice and its views are those of release 1.0, byte for byte. Each variant
has its own GDS, DEF, netlist, SPEF, SDC, LEF and Liberty views, and its own
sign-off configuration (``signoff/wab_top.toml`` for the release package,
``signoff/wab_top_se.toml`` for the derivative) with the same locked limits.
The ports, their budgets, the outline, the slices' places and the pin edges are
the same in both, so either drops into the chip where the other stood.

.. figure:: ../runs/pictures/wab_top_se_placed.png
   :width: 480

   The placed derivative of release 2.3 (run signoff-21). The keep-out (dark
   square) stands beside ``u_slice_se`` at the south edge, and the zone SRAM in
   the spine's west half above the south pins.

In the derivative the south of the spine is laid out again around the keep-out:

- The zone SRAM stands at (133.920, 15.360) um, mirrored, with its pins facing
  the axis. Its place on the axis lies under the halo, and the spine's east half
  has no 84 um of height beside the halo. It stands against the SW station
  column so that the 10 um column between its pins and the halo stays free.
  It starts 15.36 um above the edge because it stands over most of the south
  pins, and a first layout with it at the edge routed the DRAM pins' nets along
  the edge to port registers that had no room above their pins (run top-19).
- The allocator's registers lie east of the zone SRAM's pins, mostly in the
  spine's east half between the halo and the staging register files (the
  middle 80% of its cells in each direction lie between x = 155 and 183 um
  and between y = 52 and 142 um).
- The staging register files keep their pairs on the axis and move up to
  start 1.92 um above the zone SRAM, at y = 101.376 um.
- The media arbiter lies beside and above the halo, around (167, 37) um, and
  the SE station's ``pg_data`` registers in the box west of the halo and in
  the station column above it.
- The DRAM read and fill logic spreads from the band below the zone SRAM up the
  column beside it to the staging register files, where most of it lies.
- All 707 south pins lie between x = 124 and 160 um, on M3, M5 and M7, since
  the edge from the halo to ``u_slice_se`` takes none (design review P-3, P-4).

The clock tree keeps its shape: the trunk runs down the axis, 1.75 um west of
the halo, and the branch to ``u_slice_se``'s clock pin passes 11.7 um above it.
The derivative's spine tree came out about 50 ps deeper than the release's, and
the balance step put eight delay buffers ahead of the four slice branches alike,
so each copy's registers are clocked within 10.2 ps of the top's mean in
flat timing (flat-08). In the release package the copies came out 27.4 to
31.4 ps late at SS, one of them past the 30 ps bound (flat-07), because the
clock tree stage reads the slice branches about 23 ps early on its estimates.

.. list-table:: Release 1.2 against releases 1.0 and 1.1 (runs signoff-10, signoff-11 and signoff-12)
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - Figure
     - 1.0
     - 1.1 (ECO)
     - 1.2 release package
     - 1.2 derivative
   * - Setup at SS (ps)
     - +48.6
     - +20.9
     - +35.3
     - +18.4
   * - Hold at FF, func (ps)
     - +9.9
     - +9.9
     - +8.7
     - +9.1
   * - Hold at FF, shift (ps)
     - +1.8
     - +1.6
     - +8.7
     - +9.1
   * - Hold buffers
     - 3,149
     - 3,146
     - 3,994
     - 4,476
   * - Routed cells of the top
     - 25,353
     - 25,806
     - 26,695
     - 27,161
   * - Power at TT (mW)
     - 356.7
     - 356.7
     - 356.7
     - 356.8
   * - Static drop VDD, VSS (%)
     - 1.060, 1.073
     - 1.060, 1.073
     - 1.063, 1.077
     - 1.038, 1.089
   * - Slice-port figures outside budget 2, func
     - 46
     - 47
     - 0
     - 0

The causes, read from the paths:

- Setup. In release 1.1 the register read path from ``reg_addr`` into
  ``read_data`` bound at +20.9 ps because the ECO sized only its own cells.
  Laid out again, the release package's worst setup is on that path once more,
  at +35.3 ps: it is the path that shares its input buffers with the shift
  repair's margin at the register port (top-20). The derivative's worst setup
  (+18.4 ps) runs from ``host_req_valid`` into ``host_req_ready``, an input
  port path whose budget counts from the spine's mean clock arrival; its
  cause was not read further.
- Hold. Budget 2's minimum delays at the slice ports ask for more delay than
  the routed slice needs, so about 1,580 hold buffers in each variant sit on
  paths into or out of slice ports. The shift repair's 20 ps margin at the
  register port (top-20) adds 324 and 525 more. The worst hold is a scan path,
  the same in both modes: inside the NE station (+8.7 ps, release package) and
  inside the reorder buffer (+9.1 ps, derivative), both near the repair's 8 ps
  margin.
- Static drop. The worst node is the upper staging register files in every
  variant; in the derivative they stand 14.4 um further north, and VSS reads
  1.089% there against 1.077%.
- Power. The workload and the slices are unchanged, so the block's power
  moves by 0.1 mW at most.

Flat slack of each variant against release 1.1 (flat-06):

.. include:: ../runs/flat-07-compare.rst

.. include:: ../runs/flat-08-compare.rst

Release 1.3
-----------

Release 1.3 lays out both tops again with a reworked hold repair, clock balance
and scan order. The RTL, the bench, the slice and its views, the outline, the
pins, the floorplans of both variants and the locked limits are those of
release 1.2, so either top drops into the chip where release 1.2's stood.

Hold is repaired for the last time on the routed layout, from extracted wires,
in func and shift at SS and FF at once, with the kit's delay cells (HB1xp67 to
HB4xp67) besides buffers. Every repair pads only the ends below its margin of
13 ps, and a few ends that the repair leaves below it get a buffer at their
load pin where setup has room. The 20 ps shift margin before routing is gone;
the crossings from ``reg_clk`` to ``clk`` get 8 ps more at the routed stage
alone, for the clock arrival that the layout's extraction reads early against
the sign-off's on the ``clk`` trunk. The spine's scan bands are stitched again
by clock arrival after the tree. Each hold cell below counts under the first
cause that its path meets, in the order of the table (``make hold-cells``).

.. list-table:: Hold cells by cause, count and area (runs signoff-12 and signoff-13)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Cause
     - 1.2 release package
     - 1.3 release package
     - 1.2 derivative
     - 1.3 derivative
   * - Top input ports
     - 1,063, 92.9 um2
     - 813, 67.0 um2
     - 1,460, 128.6 um2
     - 316, 23.5 um2
   * - Slice ports under budget 2
     - 1,580, 129.9 um2
     - 386, 26.4 um2
     - 1,618, 127.5 um2
     - 590, 38.6 um2
   * - Register-port crossings
     - 3, 0.3 um2
     - 0
     - 6, 0.6 um2
     - 1, 0.1 um2
   * - Scan paths
     - 959, 78.6 um2
     - 285, 16.8 um2
     - 932, 76.1 um2
     - 314, 18.5 um2
   * - The rest
     - 389, 30.4 um2
     - 96, 5.9 um2
     - 460, 36.9 um2
     - 290, 18.8 um2
   * - All
     - 3,994, 332.0 um2
     - 1,580, 116.0 um2
     - 4,476, 369.6 um2
     - 1,511, 99.5 um2

The release 1.3 cells are HB1xp67 to HB4xp67 but for 31 and 37 buffers: 761,
205, 353 and 230 of the four delay cells in the release package, 988, 303, 122
and 61 in the derivative.

The causes that were taken away, read from the paths (run top-22):

- Padding beyond the margin. The repair pads ends that meet its margin
  narrowly unless it is told to pad only those that miss; that alone took the
  release package's hold cells from 2,785 to about 1,200 at one margin.
- Scan hops from an early leaf to a late one. The chains were stitched by place
  before the tree; ordered by clock arrival, each hop runs from a register
  clocked at most 4 ps before the next at FF.
- The register clock's delay chain stays. It brings the ``reg_clk``
  registers level with their ``clk`` partners at FF, so that the crossings in
  shift need no hold cells (0 and 1 in the two variants). Without it the ``clk``
  registers would take the shift clock about 160 ps after the ``reg_clk``
  registers at FF, some six of the largest delay cells on each of 34 crossing
  ends, against 13 buffers in the chain.
- Slice ports under budget 2. Budget 2's minimum delays still ask the top for
  delay on paths into and out of the slices; these cells fell with the rest
  because every repair stops at the margin and the bounded views take the
  slices' insertion at the clock pin's own transition.

The clock tree keeps its structure. The tree builder's root buffer at the
``clk`` pin, which took the spine's branch back north to the pin and back
(98 um) and made the derivative's spine registers about 45 ps later than the
release package's, is taken out after the tree is built, so that the spine
branch starts at the die's centre (run top-21). The slices' mean register
insertion is now given for each transition at the slice's clock pin, since the
tree gives the pins 19 to 43 ps and the mean grows by 0.34 ps for each ps at SS;
the balance and the final stage take it at each pin's own transition and aim
at the worse of SS and FF. The final stage's figure for each copy then agrees
with flat-clock within 0.1 ps.

.. list-table:: Release 1.3 against release 1.2 (runs signoff-12 and signoff-13)
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - Figure
     - 1.2 release package
     - 1.3 release package
     - 1.2 derivative
     - 1.3 derivative
   * - Setup at SS (ps)
     - +35.3
     - +48.9
     - +18.4
     - +37.6
   * - Hold at FF, func and shift (ps)
     - +8.7
     - +10.5
     - +9.1
     - +10.1
   * - Spine registers' mean clock at SS (ps)
     - 394.5
     - 409.2
     - 454.8
     - 402.7
   * - Copies against the top's mean, SS (ps)
     - +27.4 to +31.4
     - -14.4 to -10.7
     - -4.6 to +2.5
     - +4.5 to +8.1
   * - Copies against the top's mean, FF (ps)
     - +4.8 to +7.8
     - -5.3 to -2.6
     - -10.2 to -5.3
     - +3.5 to +5.9
   * - Routed cells of the top
     - 26,695
     - 24,147
     - 27,161
     - 24,123
   * - Top's own power, of it clock (mW)
     - 7.24, 2.05
     - 7.09, 2.03
     - 7.37, 2.10
     - 7.47, 2.42
   * - Static drop VDD, VSS (%)
     - 1.063, 1.077
     - 1.062, 1.077
     - 1.038, 1.089
     - 1.037, 1.089

The worst setup at sign-off is the register read path from ``reg_addr`` into
``read_data`` in both variants. The worst hold is a path into the staging
register file (release package) and a host data input (derivative), both near
the repair's margin less the few ps by which the flow reads hold better than the
sign-off.

Flat slack of each variant against release 1.2:

.. include:: ../runs/flat-09-compare.rst

.. include:: ../runs/flat-10-compare.rst

What stays open in release 1.3:

- The derivative's own power on the workload is above release 1.2's: the
  tree builder made 376 clock buffers (293 leaves) in its placement against
  212 (171 leaves) before, and clock power rose from 2.10 to 2.42 mW. A fixed
  leaf cluster size cut the leaves to 239 in one trial, but that placement
  left setup at -23.8 ps and it was dropped (top-22).
- The layout's extraction reads about 7% more wire capacitance than the
  sign-off's, and the ``clk`` trunk up to 7.5 ps earlier at FF, so the flow
  reads hold a few ps better than sign-off. The margins cover that; extracting
  with the sign-off's extractor was not tried.

1 GHz grade
-----------

Release 2.0 adds a 1 GHz grade of both tops and of the slice. The outline,
pins, floorplans, layers, power grids, clock structure, scan chains and the
hand-off views of the 850 MHz grade hold for it unchanged, so either grade of
either package drops into the same place in the chip. The differences at the
block's edge are the clock period and the port budgets (specification,
section 1 GHz grade), and the grade's own timing models, SDC views and
parasitics in its hand-off (``make handoff GRADE=1ghz``, into
``build/1ghz/handoff/``).

The slice's budgets were derived for the grade as for the 850 MHz grade, but
from the first routed assembly of both packages at once, so that one
constraint set serves all eight placements: each port's maximum is the latest
of the eight copies plus 40 ps, and its minimum the earliest less 10 ps.

.. include:: ../runs/budget-2-1ghz-table.rst

Flat slack of the 1 GHz grade under budget 1, first routed assembly, release
package (run flat-11) and derivative (run flat-12):

.. include:: ../runs/flat-11-tables.rst

.. include:: ../runs/flat-12-tables.rst

Flat slack of the 1 GHz grade under its budget 2, release package (run
flat-13) and derivative (run flat-14), the layouts of the clean run
signoff-14. Every figure is non-negative and none lies outside budget 2:

.. include:: ../runs/flat-13-tables.rst

.. include:: ../runs/flat-14-tables.rst

Release 2.1 rebuilt every clock tree from named buffers (run tree-01). Its
flat slack, 1 GHz grade (runs flat-17 and flat-18, clean run signoff-17) and
850 MHz grade (runs flat-19 and flat-20, clean run signoff-18), again with
every figure non-negative and none outside budget 2:

.. include:: ../runs/flat-17-tables.rst

.. include:: ../runs/flat-18-tables.rst

.. include:: ../runs/flat-19-tables.rst

.. include:: ../runs/flat-20-tables.rst

Releases 2.2 and 2.3 repaired faults at the ports and laid out both grades'
tops again, release 2.2 also the slices (runs flat-21 to flat-24 of release
2.2 are in ``runs/``). Release 2.3's flat slack, 850 MHz grade (runs flat-25
and flat-26, clean run signoff-21) and 1 GHz grade (runs flat-27 and flat-28,
clean run signoff-22), again with every figure non-negative and none outside
budget 2:

.. include:: ../runs/flat-25-tables.rst

.. include:: ../runs/flat-26-tables.rst

.. include:: ../runs/flat-27-tables.rst

.. include:: ../runs/flat-28-tables.rst

Hold cells by cause of both grades, count and area, each counted under the
first cause that its path meets (``make hold-cells``, ``make
hold-cells-slice``):

.. list-table:: Hold cells by cause (runs signoff-14 and signoff-15)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Cause
     - 850 MHz release package
     - 1 GHz release package
     - 850 MHz derivative
     - 1 GHz derivative
   * - Top input ports
     - 608, 54.9 um2
     - 559, 49.0 um2
     - 460, 39.5 um2
     - 506, 43.2 um2
   * - Slice ports under budget 2
     - 702, 44.5 um2
     - 802, 58.5 um2
     - 537, 35.6 um2
     - 713, 55.0 um2
   * - Register-port crossings
     - 0
     - 0
     - 3, 0.3 um2
     - 2, 0.1 um2
   * - Scan paths
     - 316, 18.6 um2
     - 431, 25.2 um2
     - 238, 14.1 um2
     - 335, 19.6 um2
   * - The rest
     - 126, 7.4 um2
     - 129, 8.6 um2
     - 297, 18.5 um2
     - 251, 15.9 um2
   * - All
     - 1,752, 125.4 um2
     - 1,921, 141.3 um2
     - 1,535, 107.9 um2
     - 1,807, 133.8 um2

.. list-table:: Hold cells of the slice by cause
   :header-rows: 1

   * - Cause
     - 850 MHz
     - 1 GHz
   * - Slice input ports
     - 135, 9.5 um2
     - 186, 16.9 um2
   * - Scan paths
     - 1,328, 77.5 um2
     - 514, 30.0 um2
   * - The rest
     - 92, 5.4 um2
     - 47, 2.8 um2
   * - All
     - 1,555, 92.3 um2
     - 747, 49.6 um2

The 1 GHz slice's registers take the clock within 13.7 ps of each other at SS
against about 31 ps at 850 MHz, since the tree builder, given the changed
placement, built a tighter tree. Its scan hops need fewer hold cells for it.
The 1 GHz grade's budget-2 minimums at the slice's inputs are lower than the
850 MHz grade's (-3 to 10 ps against 20 to 46 ps), so the slice pads its own
inputs more. The top's slice-port paths carry more hold cells at 1 GHz in both
packages; their cause was not analysed path by path.
