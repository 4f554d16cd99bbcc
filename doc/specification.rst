Ruwenzori-WAB specification
===========================

The write-absorption buffer takes 64-byte host writes from the CXL.mem transaction
layer, stores them in a 2 MB region of module DRAM as 256-byte lines, and keeps
the lines' tags on chip. A rewrite of a buffered line lands in the same DRAM slot,
so rewrites are coalesced. A sweep ages the lines, and the oldest dirty lines are
read back from DRAM, packed 16 to a 4 KB page and written to the least-worn free
media zone. A line stays dirty until the media controller acknowledges its page.

The block is built in ASAP7 at 850 MHz (period 1.176 ns) on two levels.
``wab_slice`` is a hardened partition placed four times, and ``wab_top`` is the
spine between the slices. The ports, formats and registers seen from outside are
given in the Ruwenzori-WAB interface description.

Address map
-----------

Lines are interleaved over the four slices by address bits 9:8, so consecutive
lines go to different slices. Within its slice a line has a set (bits 17:10) and a
20-bit tag. Its DRAM slot is ``{slice, set, way}``, so the 8,192 slots of 256 bytes
fill the 2 MB region exactly and the slot follows from the lookup result without a
table. The field positions and the DRAM beat address are given in the interface
description, section Addresses.

Units
-----

wab_slice
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - lookup pipeline
     - One operation a cycle over 8 ways of 256 sets: host lookups, sweep visits
       and acknowledge clears. Stages L0 (port register and issue, tag SRAM read
       address, tracker set match), L1 (tag compare, hit or allocation way,
       tracker match, age and dirty update, forwarding), L2 (masked write of the
       updated ways, response) and L3 (a copy of L2's row kept for forwarding).
   * - tag store
     - Way ``w`` in tag register file ``w``. Each 64-bit row holds sets ``2r`` and
       ``2r+1``, 28 bits each: tag (19:0), valid (20), sector-dirty (24:21) and age
       (27:25). Set ``2r`` uses bits 27:0 and set ``2r+1`` bits 59:32. The write mask
       changes the ways of one set only.
   * - aging sweep
     - Visits sets 0 to 255 in turn in cycles that no other operation uses.
   * - destage tracker
     - ``TRACKER_ENTRIES`` entries, each a line between nomination and media
       acknowledge: set, way, tag, nominated sector mask, redirty mask, page.
   * - page packer
     - Two page buffers of 4 KB, each two 256x64 SRAMs side by side. One fills
       from DRAM while the other drains to the page stream.
   * - state init
     - After reset writes every tag row invalid, 128 cycles, before the first
       lookup is accepted.

wab_top
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - host ingress
     - Registers host requests at the north edge, assigns each a request number
       (0 to 31), stages write data and steers the lookup to its slice.
   * - write-data staging
     - Four 64x64 register files side by side give 64 rows of 256 bits, two rows
       (one per beat) for each request number.
   * - reorder buffer
     - One entry per request number: command, slot and state. Writes go to the DRAM
       write port and responses to the host in request order.
   * - spine stations
     - One register stage each way between the central logic and each slice.
   * - DRAM write arbiter
     - Issues each write's two beats once its slice has returned the slot.
   * - DRAM read arbiter and fill
     - Round-robin over the slices' destage reads. A read waits while an earlier
       write to the same slot is not yet accepted by the DRAM port. Each 256-bit
       read beat goes to its slice as two 128-bit fill words.
   * - media arbiter
     - Grants one slice's whole page at a time, inserts the zone and slice into the
       header, spends one credit per beat, and routes acknowledges back by page
       number.
   * - zone allocator
     - 1,024 zone write counts in one 256x128 SRAM, free bits and 2-bit wear bands
       in registers.
   * - register port
     - Four-phase handshake on ``reg_clk``. Every register lives in the core
       domain, and each access crosses by handshake synchronizers. From release
       1.1 it also holds the zone-wait flag and its count (section Release 1.1).
   * - reset
     - Two-stage reset synchronizers for ``rst_n`` and ``reg_rst_n``. The core
       reset follows the synchronizer's output in and is stretched by 17 cycles
       out, and reaches the slices through the stations.

Slice ports
-----------

Every slice port but ``scan_en`` and the scan chain ends has a register next to
its pin. Single-cycle signals called pulses are high for one cycle per event.

.. list-table::
   :header-rows: 1
   :widths: 30 6 64

   * - Port
     - Dir
     - Function
   * - ``clk``, ``rst_n``
     - in
     - Core clock; synchronous reset from the top's station, active low.
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - Scan enable and chains.
   * - ``lk_req_valid``
     - in
     - Pulse: one host lookup.
   * - ``lk_req_write``, ``lk_req_id[4:0]``, ``lk_req_sector[1:0]``,
       ``lk_req_set[7:0]``, ``lk_req_tag[19:0]``
     - in
     - The lookup: write or read, request number, sector, set and tag.
   * - ``lk_credit``
     - out
     - Pulse: one entry of the slice's lookup queue (8 entries) has been freed.
       The top starts with 8 credits and spends one per lookup.
   * - ``lk_rsp_valid``, ``lk_rsp_id[4:0]``, ``lk_rsp_hit``, ``lk_rsp_way[2:0]``
     - out
     - Pulse: the result of one lookup. Results come in the order of the slice's
       lookups. A read hits when the line is valid and the sector dirty; a write
       hits when the line is valid. ``lk_rsp_way`` is the line's way on a write
       and on a read hit.
   * - ``lk_age_hold``
     - in
     - High while a read-hit response of this slice waits for the host.
   * - ``rd_valid``, ``rd_set[7:0]``, ``rd_way[2:0]``
     - out
     - Pulse: destage read of one line. It leaves the slice no earlier than the
       result of every lookup ahead of the nominating visit.
   * - ``rd_credit``
     - in
     - Pulse: the top has freed one entry of its read queue for this slice (4
       entries). The slice starts with 4 credits.
   * - ``fill_valid``, ``fill_data[127:0]``
     - in
     - Pulse: one 128-bit word of DRAM read data. A line is 16 words in address
       order, lines in the order of the slice's reads. There is no backpressure.
   * - ``pg_ready``
     - out
     - Pulse: one page is closed, filled and ready to send.
   * - ``pg_credit``
     - in
     - Pulse: send one beat of the oldest ready page. The top sends 261 credits
       for each page.
   * - ``pg_valid``, ``pg_first``, ``pg_last``, ``pg_data[127:0]``
     - out
     - Pulse: one page beat, in the format of the media stream. The slice leaves
       the zone field and bits 17:16 of the header at 0 and gives the page
       sequence in bits 15:10.
   * - ``ack_valid``, ``ack_page[5:0]``
     - in
     - Pulse: the media controller has acknowledged page sequence ``ack_page``.
   * - ``cfg_age_threshold[2:0]``
     - in
     - Age threshold, held stable.
   * - ``sts_init_done``
     - out
     - The tag store has been initialized since the last reset.
   * - ``sts_dirty_lines[11:0]``
     - out
     - Number of dirty lines in the slice.

Lookup pipeline
---------------

The top presents a lookup at edge 1 (its station), the slice registers it at edge 2
(L0), the tag register files capture the set at edge 3 (L1) and the L2 register,
whose response flops sit at the slice pins, loads at edge 4. An operation that
cannot issue at L0 waits in the lookup queue. Acknowledge clears go first, then
host lookups in order, then sweep visits.

The same-set loop closes in L1 in one cycle: the compare, the age and dirty update,
and the forward of the updates still ahead. A tag row that L2 writes is captured
by the register file at the same edge as the read of an operation two behind it,
so L1 takes whole rows from L2 and from L3 on a row match (set bits 7:1), never
from the register file read of such a row. The tracker's set field is compared in
L0, and L1 combines the registered match vector with the hit way and with the entry
that an operation ahead allocates or releases.

A write miss with no allocatable way is held. The slice replays it, and every
later lookup, in order from L0 once a way may have been freed, and closes its
filling page.

Destage and allocation
----------------------

The sweep visits sets 0 to 255 in turn, one in each cycle that L0 gives to neither
an acknowledge clear nor a host lookup. A visit raises the age of every valid line
of the set by one, up to 7, and nominates the oldest dirty line of the set that has
no tracker entry and whose age is at least ``cfg_age_threshold``. While every
tracker entry is in use, a visit nominates nothing. A host write or a read hit sets
the line's age to 0.

A read hits only when the tag matches a valid line and the addressed sector is
dirty. A way that is allocated again keeps its slot, and the sectors that the new
line has not yet written still hold the old line's data in DRAM, so a read of such
a sector must miss (R2-2 in the Ruwenzori-WAB design review). A write hits when
the tag matches a valid line. A write miss allocates an invalid way, else the
oldest clean way that has no tracker entry and whose age is at least 2. The new
line starts with only the written sector dirty.

A read hit protects its way while the host may still read the slot. The slice
raises no age while ``lk_age_hold`` is high, and for 8 cycles after each read hit
in L1. The top holds ``lk_age_hold`` high while a read-hit response of that slice
waits in the reorder buffer or on the host port, and the 8 local cycles cover the
trip of the result to the top and of ``lk_age_hold`` back. A way reaches age 2 only
at the second visit after the hold ends, and visits to one set are at least 256
cycles apart, so the way is not allocated until at least 256 cycles after the host
has accepted the response. Counting from the lookup instead fails when the host
holds the response back (R2-3).

Each nomination takes a tracker entry with the line's set, way, tag and
nominated sector mask. A host write that hits a tracked line adds its sector to
the entry's redirty mask. This includes a write in L0 right behind the nominating
visit, which L1 matches against the entry being allocated (DR-4). The page's
acknowledge clears the nominated sectors that are not in the redirty mask and
releases the entry.

The slice sends a nominated line's ``rd_valid`` no earlier than the result of
every lookup ahead of the nominating visit, so the top already knows the slot of
every write ahead of the nomination. The top holds a destage read only while an
earlier staged write to the same slot has not been accepted by the DRAM port, and
the DRAM controller's same-address order then gives the read that write's data. A
write held for lack of a way has no slot yet and never holds a read. A read that
waited for every staged write to the same slice and set also waited for the held
write, which in turn waited for the way that the read would free (R2-1).

Lines are packed into the filling page in the order of their reads. A page is
closed when it holds 16 lines, when a sweep pass of all 256 sets ends without a
nomination, or when a write is held for lack of a way. A page that holds no line
is never closed, so an idle slice sends nothing. An age threshold of 0 has no
closing rule of its own. Closing a page after each line at threshold 0 would use
one zone a line during a flush, up to 8,192 of the 1,024 zones, and the flush would
stall (R2-5). When a page closes, filling moves to the other buffer as soon as
that buffer's page has been sent. A closed page raises ``pg_ready`` once all its
lines have been filled from DRAM.

Pages take the slice's 6-bit sequence numbers in turn. A slice opens a page only
when no tracker entry holds the number that the page would get, so no two
outstanding pages of a slice share a number, and an acknowledge always names one
page. The tracker's acknowledge comparators make this check in every cycle
without an acknowledge. A slice has at most 48 entries, so one of the 64 numbers
is always free once the outstanding pages are acknowledged, and until then the
slice opens no page.

The top's credit counter counts ``media_credit`` only while ``media_credit_ready``
is high. That output is a register that the core reset clears and that is set in
the first cycle after the stretched reset ends. The media controller leaves reset
with ``rst_n``, before the stretch ends, so credits that it returned at once would
otherwise be lost (R2-4).

Latency and throughput
----------------------

Edges are counted as in the interface description, section Latency. Without
contention a request passes the following registers.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Edge
     - Write
     - Read
   * - 0
     - host ingress register
     - host ingress register
   * - 1
     - station toward the slice, first beat written to staging
     - station toward the slice
   * - 2
     - slice port register (L0)
     - slice port register (L0)
   * - 3
     - tag register files capture the set (L1)
     - tag register files capture the set (L1)
   * - 4
     - L2 register, result at the slice pins
     - L2 register, result at the slice pins
   * - 5
     - station back, staging read launched
     - station back
   * - 6
     - DRAM write register loaded
     - response register loaded
   * - 7
     - DRAM port samples beat 0
     - host samples the response
   * - 8, 9
     - margin
     - margin

The limit is 9. The ingress register and the output registers sit next to the
top's pins, since the port budgets leave little of the period for wire inside the
block. The slice needs three edges (L0 to L2). That leaves edges 1 and 5,
so the spine has exactly one station each way, and each station must reach the
slice pin rows, the farthest instance included, within one cycle. Edges 8 and 9
are margin. Use them only where a timing report shows that a path needs them.

The target is one 64-byte host write every two cycles while destage runs. A write
is two request beats and two DRAM write beats, so at that rate both the host
request channel and the DRAM write channel are full, and the write path must have
no bubble. Destage is bounded by the 128-bit media stream at 16 bytes a cycle,
half the host write rate, and the DRAM read channel delivers the same, since
``dram_rdata_ready`` is high at most every other cycle. The target therefore holds
for traffic that rewrites lines already buffered. New lines at the full rate fill
the buffer, and ``host_req_ready`` then holds the host back.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 11 19 21 7 24 18

   * - Level
     - Use
     - Macro
     - Count
     - Ports
     - Size (um)
   * - slice
     - tags and line state
     - ``fakeregfile_128x64``
     - 8
     - 1R1W, bit write mask
     - 8.36 x 33.6
   * - slice
     - page buffers
     - ``fakeram_256x64``
     - 4
     - single port
     - 16.72 x 42.0
   * - top
     - write-data staging
     - ``fakeregfile_64x64``
     - 4
     - 1R1W, bit write mask
     - 8.36 x 28.0
   * - top
     - zone write counts
     - ``fakeram_256x128``
     - 1
     - single port, four counts a row
     - 16.72 x 84.0

That is 12 macros in each slice and 5 in the top, 53 in all. Every macro has its
signal pins on one long side, on M4, and obstructs M1 to M4. Each is instantiated
only through its wrapper.

A read and a write of one register-file row at the same edge give undefined read
data, and the design never uses such a read (see Lookup pipeline). The project's
own simulation models of the two register files return the inverted old row in
that case, so that any use shows up in the testbench.

The kit gives only a typical timing view of these macros: a read clock-to-output
of 218 ps and 50 ps of setup and hold on every input. Timing derates them by 10%,
and every figure that rests on this view is an estimate. For example, with the
tag register files clocked early (see Clock tree), their read data is valid
about 190 ps after the registers' edge, which leaves L1 about 950 ps for the
compare, the update and the setup of L2.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 15 25 35 25

   * - Clock
     - Port
     - Period
     - Mode
   * - core
     - ``clk``
     - 1.176 ns (850 MHz)
     - func
   * - register
     - ``reg_clk``
     - 10 ns (100 MHz), asynchronous to ``clk``
     - func
   * - shift
     - ``clk`` and ``reg_clk``
     - 10 ns (100 MHz)
     - shift

Every clock has 35 ps of setup and 10 ps of hold uncertainty. In mode ``func``,
``scan_en`` is 0. In mode ``shift`` it is 1, and both clock ports carry the shift
clock. The design has full scan, so every flip-flop is a scan flip-flop. Clock
gates are the kit's integrated clock gate (ICG) with its test enable on
``scan_en``, so every gated register shifts.

The kit has no scan flip-flop with an asynchronous reset, so every reset is
synchronous, and the clock must run while a reset is asserted. ``rst_n`` and
``reg_rst_n`` each enter a two-stage reset synchronizer in their own domain. The
core reset is the synchronizer's output gated with a stretch register, so the
top's registers see it at the third ``clk`` edge that samples ``rst_n`` low, and
every port register is cleared before a fourth edge could take a transfer. The
stretch holds the reset for 17 cycles after the synchronizer output rises, and
the slices receive it through the stations. The top keeps its
own copy of each slice's ``sts_init_done``, which the top's reset clears, and
``host_req_ready`` stays low until all four copies are set. A one- or two-cycle
``rst_n`` then cannot let a request in while a slice still shows its flag from
before the reset (DR-7).

Each domain can be reset alone, with the outcome given in the interface
description, section Resets. Register accesses cross between the domains by a
request and acknowledge pair through two-stage synchronizers, each fed straight
from a flop of the sending domain. The address, write data and direction stay
unchanged from the rise of the request to the rise of the acknowledge, and the
core samples them once, when it takes the request. The read data is loaded when
the core takes or answers the request and stays unchanged until it serves the
next one. The core side keeps a taken flag that the core reset leaves as it is
and that clears only when the request falls. A request that the core took
before a core reset is acknowledged after it, without being performed again or
reloading the read data, and a request raised during the reset is served after
it ends. A register-domain reset clears the register side, which then passes no
new request until it sees the core's acknowledge low, so an access that the core
is still finishing is never merged with the next. ``reg_ack`` is gated by
``reg_rst_n``, by a register of it and by the synchronizer's output, so it is
low from the first edge that samples the reset until the register side has been
cleared, however short the reset. The pin and its register also keep the
register side from passing a request on at the two edges before the
synchronizer's output falls, so a request raised there is performed once, after
the reset.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Chain
     - Clock
     - Path
   * - 0 to 7
     - ``clk``
     - ``scan_in[k]``, a segment of the top's core registers, chain ``k`` of
       each of the four slices, ``scan_out[k]``
   * - 8
     - ``reg_clk``
     - ``scan_in[8]``, the top's ``reg_clk`` registers, ``scan_out[8]``

The core flip-flops of each level are spread evenly over chains 0 to 7, and the
order of the slices along a chain follows their placement. Wherever a chain
crosses between the top and a slice, a lockup latch is placed in the top,
transparent while the clock is low, because the two ends sit on different branches
of the clock tree. ``scan_en`` and the chain ends have no register at the slice
pins, since a register on ``scan_en`` would itself need ``scan_en`` to shift
(DR-11). ``scan_en`` is distributed by a buffer tree in each level.

Floorplan
---------

A vertical spine runs down the middle of the die with two slices on each side. The
east slices (``u_slice_ne``, ``u_slice_se``) are placed R0 and the west slices
(``u_slice_nw``, ``u_slice_sw``) MY, and the north and south slices of a side are
alike. One slice abstract and one slice constraint set serve all four instances.
Between the north and the south slice of a side lies a plain channel, with no
cells, at most 12 um wide.

Slice pins lie on the spine-facing edge only, on M4 and M6 (both horizontal in
ASAP7). The clock pin is on M6 at the middle of that edge, so the four clock pins
are symmetric about the die's center. A slice has 366 signal pins. With about
half on each layer, M6 pins on every fourth track and the M4 spacing that the
monitor needs (see below), the spine-facing edge must be at least about 92 um
long. The top's pins are on M3, M5 and M7. Host, register, clock and reset pins
lie on the north edge over the spine, and DRAM, media and scan pins on the south
edge.

Inside a slice the macro pins face the logic that uses them. The tag register
files stand in pairs near the north end, with the pin sides of each pair facing
one shared channel, and the lookup pipeline and tracker lie between them and the
request pins. The page SRAMs form a row near the south end, with the packer
between them and the fill and page pins, because that end is nearer the DRAM and
media pins for the north and the south slices alike. In the spine, ingress,
steering and the register port lie at the north, the stations at the slices' pin
rows, the staging register files at the middle, and the DRAM arbiters, fill,
media arbiter and zone allocator at the south.

A thermal and process monitor occupies a 20 x 20 um keep-out with a 5 um halo, 30 x
30 um in all, in the spine beside one slice. No cells and no routing on M1 to M5
enter it, and M6 and M7 may cross it. Its place follows the package's hotspot,
so the top has one variant for each package, built from the same netlist and
slice views: the release package has it in the west half beside
``u_slice_nw``, and the derivative in the east half beside ``u_slice_se``, at
the point reflection of the release's place through the die's centre. A routing
gap of at least 4 um separates the halo from the slice edge, so that M4 pins
facing the monitor can leave on M5 to the north or the south (DR-9). The gap
holds about 80 M5 tracks. Because the same abstract serves every place of the
monitor, no 30 um stretch of the slice edge may hold more than 60 M4 pins. The
stations of the slice beside the monitor move around it by up to its 30 um, so
the slice budget must hold for that instance as well as for the nearest one.

Slice signals use M1 to M6, and top signals M1 to M7. M8 and M9 carry only power.

Utilization is the standard-cell area, after scan insertion and repair and
without fill, tap and decap cells, over the core area less the macros and their
halos. The slice outline is set at RTL freeze so that this is 52%. The slice core
area is therefore the cell area divided by 0.52 plus the area of the macros with
their halos, of which the macros alone take 5,056 um². The cell area comes from
the first synthesis after scan insertion, and it and the outline are recorded in
the run records.

The spine must hold the monitor's 30 um and the 4 um gap in either half, and it
stays centered on the die so that the clock pins stay symmetric. It is therefore
at least 68 um wide. At that width the staging register files (33.4 um side by
side) and the zone SRAM (16.7 um) fit across it. The edge nearest the monitor
loses its stretch from the slice to past the halo, about 36 um of the 72 um, so
pins take every second track of M3, M5 and M7, which gives about 700 sites
there against 707 south pins, less those beside the M5 straps. The spine is widened beyond 68 um only if the top's cells need it, and the
first floorplan's figure is recorded in the run records. The top's outline then
follows from the slices, the two channels and the spine.

Clock tree
----------

The ``clk`` tree starts at its north pin, runs down the spine to the die's center,
and branches symmetrically to the four slice clock pins. A separate branch feeds
the top's registers and macros; the tree builder's own root buffer at the pin is
taken out, so that this branch starts at the center (run top-21). It is balanced
to the mean clock arrival at the slices' registers, which the slice flow writes
beside its timing views for each corner and for each transition of the timing
model's index at the slice's clock pin, since the timing views give only the
latest register's arrival and the mean grows by about 0.34 ps for each ps of
transition at SS. The top takes it at the transition that its tree gives each
clock pin, and balances the worse of SS and FF. In flat timing each slice copy's
mean register arrival must lie within 30 ps of the mean arrival at the top's
registers, at SS and at FF.

The tree builder fills a leaf with up to 64 registers and is given the
specification's clock slew of 60 ps at the register pins as its aim, so a wide
leaf is split (run top-24). The clock gates of the host write data and of the
DRAM fill line take a tap of their own about 30 ps ahead of the spine's mean,
so that these wide inputs need fewer hold cells. A tap that leads by more than
the port skew limit less 15 ps (43.8 ps at 850 MHz and 35 ps at 1 GHz) is
taken only when no other is within reach, since the lead grew by 6.3 ps from
the tree stage to sign-off in top-24.

The macro clock pins are disconnected before clock tree synthesis and attached
afterwards to a tap about 50 ps ahead of the registers around each macro (DR-10).
Meeting the macros' input hold (see Memories) by buffering would take several
hold buffers on each of about 1,450 macro inputs per slice. With the early clock,
the address and data registers next to the macro pins absorb the skew in their
setup, and the read path gains the same time.

``reg_clk`` has its own small tree in the top. In mode ``shift`` both trees carry
the shift clock, and the register port's crossings are timed as synchronous.
Delay buffers at the ``reg_clk`` pin, 13 BUFx2 in both variants, bring its
registers level, at FF, with the ``clk`` registers that they exchange data with,
since hold binds there and func bounds the crossings' setup without clock
latency. Without them the ``clk`` registers would take the shift clock about
160 ps after the ``reg_clk`` registers at FF, and each of the 34 crossing ends
would need that much delay in hold cells, some six of the largest delay cells
apiece. The chain shares no clock path with ``clk``, so the 5% derate acts on
all of it. The routed hold repair times it on extracted wires, with 8 ps more
hold on the crossings from ``reg_clk`` to ``clk`` for the difference between
its extraction and the sign-off's on the ``clk`` trunk (run top-22).

Power
-----

Each slice has rails on M1 and M2 and straps on M5 and M6, and its supply pins
are its M6 straps, 17 on each net across the slice's width. The top has the same
in the spine and a mesh on M7, M8 and M9 over the whole die. The top's supply
pins are its M9 straps.

The static analysis takes a slice's current at the middle of each of its supply
pins, so every strap over a slice is placed from the slice's pins. A VSS and a
VDD strap stand side by side on M7 across the pins' middle, and on M8 across each
pair of pins, so that every pin reaches M9 within 0.73 um of its middle. The M9
straps are VSS and VDD pairs at a pitch of 10.845 um, which divides the
195.210 um between the middles of the west and east slices 18 times, so that a
pair lies over the middle of every slice. The spine's M7 straps lie under the M9
pairs. The M8 straps over the slices and the M9 straps are 0.96 um wide, because
below 1 um a pair needs 0.5 um of spacing instead of 1.0 um.

The static IR-drop limit of 3% is shared, because the drops of the two levels add.
The slice may drop 1.5% from its M6 pins, and the top 1.5% from its M9 pins to the
slice pins and its own cells. For IR each macro is counted as follows: 3 mW for a
256x64 or 256x128, 2 mW for a 128x64 and 1.5 mW for a 64x64. The macros of a slice
thus draw 28 mW, those of the top 9 mW, and the top's mesh carries 121 mW of macro
power in all, on top of the cells' power from the workload's activity.

Timing budgets
--------------

Setup is closed at SS (0.63 V, 100 C), and hold at SS and FF. OCV is 5% on cells
and nets and 10% on the macros. SLVT cells are at most 32% of the cells in each
level.

Each top port group has the following external delay, the same for input and
output, counted from the mean clock arrival at the registers. Every port is
driven by ``BUFx2_ASAP7_75t_R`` and loaded with 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 35 15 20 30

   * - Ports
     - Mode
     - Clock
     - External delay
   * - ``host_*``
     - func
     - ``clk``
     - 530 ps
   * - ``dram_*``
     - func
     - ``clk``
     - 470 ps
   * - ``media_*``
     - func
     - ``clk``
     - 590 ps
   * - ``reg_*``
     - func
     - ``reg_clk``
     - 4 ns
   * - every port
     - shift
     - shift
     - 3 ns

``rst_n`` and ``reg_rst_n`` enter reset synchronizers, and the scan ports are held
by ``scan_en`` in mode ``func``, so these carry no functional budget.

Every port budget counts from the mean clock arrival at the registers of its
own level. For the top's ports this is the mean over the spine's own registers,
without the slices' registers and without the SRAMs, as the top's own sign-off
takes it with the slices as hardened blocks. Flat timing counts the top's ports
from the same mean, so that both give one figure for one path. For a slice port
it is the mean over that slice copy's registers.

The slice has one constraint set per mode, used unchanged for all four instances.
Budget 1 gives every slice port half the period outside the slice and half
inside (588 ps in func, 3 ns in shift, and 0 ps of minimum delay). After the
first routed assembly, flat timing reads the top and the four slices with their
extracted parasitics and reports, for every slice port (a bus as its worst bit)
and every copy, the latest and the earliest arrival at the pin, as the port
delay from the copy's mean that would give the slice alone the flat slack.
Budget 2 sets each port's maximum delay to the latest of the four copies plus
a setup margin, and its minimum delay to the earliest of the four minus a hold
margin, in both modes. A port without a path (``scan_en``) keeps budget 1.

The margins cover what may move between the first assembly and the second
closure, when both levels are laid out again.

* The setup margin is 50 ps, about 4% of the period. The slice copies' mean
  clock arrivals lie within 4 ps of each other at SS (run flat-03), and the
  rest is for the top's side of each port, whose station registers, wires and
  tree are placed again in the second closure.
* The hold margin is 10 ps, the hold uncertainty. The copies' means differ by
  up to 2.7 ps at FF (run flat-03), and hold repair leaves most port paths
  within a few ps of its own margin, so a smaller figure could be used up by
  the second closure alone.

Each level closed within its own budget then gives flat slack no smaller than
the margin, as long as the other level's side of the port moves by less than
the margin. Every flat figure must be non-negative under budget 2. Both
budgets and their flat slack tables are in the integration notes, section
Budgets and flat slack.

Size
----

Cell counts are standard cells without macros, fill and tap cells. The
estimates were 24,000 cells for a slice and 14,000 for the top's own logic, and
about 110,000 for the block, which also holds 53 macros. The slice came out well
below its estimate and the top above it.

.. list-table::
   :header-rows: 1
   :widths: 28 18 27 27

   * - Level
     - Estimate
     - Synthesized
     - Routed
   * - ``wab_slice``
     - 24,000
     - 14,019 (signoff-10)
     - 17,291 (signoff-10)
   * - ``wab_top``, own
     - 14,000
     - 18,483 (signoff-10)
     - 25,353 (signoff-10)
   * - block, four slices and the top
     - 110,000
     - 74,559
     - 94,517

The synthesis logs count the macros as well: 14,031 cells for the slice with its
12 macros, and 18,492 for the top with its four slices and five SRAMs. Under
budget 1 the slice synthesized to 13,737 cells (signoff-08) and the top to
18,501 (signoff-09), and the routed layouts held 17,323 (slice-11) and 27,018
(top-13).

``TRACKER_ENTRIES`` (16 to 48) was set to the value whose slice cell count came
nearest 24,000 (DR-8). Trial synthesis gave 10,301 cells at 16 entries, 12,111
at 32 and 13,807 at 48 (synth-01), so the tracker stands at its limit of 48. At
16 only one page can be in flight and a slice's destage rate halves. At 48 a
third page can wait for its acknowledge while both buffers work. No function
was added or taken out to bring either level nearer its estimate.

In the slice the difference lies in the logic. Its 4,115 registers (slice-05)
sit in the tracker (1,318), the page packer (1,220), the lookup pipeline (1,097)
and the lookup queue (301), with 179 in the input port registers. The tracker's
set match and the tag compare and forwarding of the lookup map into ASAP7's
compound AND-OR and OR-AND cells, which make up 31% of the synthesized slice, so
the logic beside the registers takes only about 9,900 cells. Of the 3,272 cells
that layout adds in signoff-10, 1,666 are hold buffers (679 after the tree and
987 on the global routes), and the rest are port buffers and come from the
clock tree and the repairs.

At the top the difference lies in the registers. The netlist holds 7,738,
which make up 42% of its cells. The zone allocator keeps its 1,024 free bits and
1,024 two-bit wear bands in 3,072 flops. The three 256-bit registers of the host
write data, the DRAM write data and the fill line take 768, the four stations
1,392 and the reorder buffer 1,438. Layout adds 6,870 cells in signoff-10, of
which 3,149 are hold buffers, 287 clock buffers and 32 lockup latches. Most hold
buffers sit on the input ports' paths: a port's budget counts from the mean
clock arrival, and the 5% derate of both clock paths and the 10 ps hold
uncertainty take more than a port's input buffer gives. The clock gates of the
wide input registers are clocked ahead of the mean (run top-14), which cut
these buffers from 2,950 to 1,394.

Verification
------------

A transaction-level reference model in SystemVerilog and two protocol models
come before the RTL. The destage model covers host write, destage read, page,
acknowledge, redirty and reuse of a way. The pipeline model follows the lookup
pipeline cycle by cycle with its forwarding and tracker match. The self-checking
top-level testbench tests every slice where it stands and compares each response,
DRAM write and media page with the reference model. Its runs are the following.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Run
     - Checks
   * - ``test=workload``
     - Sustained writes and rewrites with destage running. Reports cycles per
       64-byte write (at most 2.0) and pages destaged (at least 4).
   * - ``test=latency``
     - Single requests without contention. Reports the worst write and read
       latency.
   * - ``test=random``
     - Random traffic on few sets with random ready, credit and acknowledge
       timing, seeds 1 and 2.
   * - ``test=hazards``
     - Back-to-back writes to one line and to both sets of one tag row (DR-1), a
       write right behind its line's nomination with DRAM writes delayed (DR-4),
       a read hit followed by a write miss to its set with the response held
       (DR-5), a host write meeting the acknowledge of its line, every
       slice's tracker filled to all 48 entries with rewrites of tracked lines
       and acknowledges out of order, and a host write exactly one lookup slot
       behind the nomination of its line for every tracker entry and way of
       every slice. The written sector must still be dirty at the line's next
       nomination. While the tracker is full, write hits in every way and
       sector of a set that no entry holds must leave every acknowledge
       clearing the sectors that were not rewritten. A sweep visit two lookup
       slots behind the visit of the other set of its tag row, which takes the
       row from L3, must nominate a line at age 2 with the threshold at 2, in
       each way of each slice.
   * - ``test=model_cases``
     - The counterexamples of the protocol models, each repeated over a range
       of offsets from the sweep position.
   * - ``test=fullset``
     - Nine writes to one set, a write held for lack of a way and its release.
       For every pair of ways of every slice, two dirty lines of one set that
       reach the threshold at one visit, the older in the higher way. The
       visit must nominate the older line alone, and the next visit the other.
   * - ``test=flush``
     - Threshold 0 with a dirty count that is not a multiple of 16.
   * - ``test=core_reset``
     - ``rst_n`` pulses of one, two and 24 cycles in mid-traffic. A host
       request, DRAM read data and media credits are offered while the core is
       in reset, and none may be taken. A register access made during the
       reset is acknowledged after it ends, and a request is taken in the first
       cycle after ``host_req_ready`` rises.
   * - ``test=reg_reset``
     - ``reg_rst_n`` alone in mid-traffic, during an access and with a write
       raised in the middle of the reset. ``reg_ack`` must stay low
       throughout the reset, and the raised write is served after it ends.
       After each reset that cuts an access, the next access starts in the
       first ``reg_clk`` cycle.
   * - ``test=credits``
     - No credit and no free zone, a single zone, and credits running out in the
       middle of a page.
   * - ``test=registers``
     - Every register, zone allocation and wear bands. With no page
       outstanding, an acknowledge of every page number in two cycles in a
       row, which PAGES_ACKED must not count.
   * - ``test=reset_entry``
     - ``rst_n`` pulses of one, two and five cycles with the block idle, and
       of one and five cycles in mid-traffic, with the host offering a read in
       every cycle. From the third edge that samples ``rst_n`` low,
       ``host_req_ready`` and the four valid outputs must stay low until
       ``host_req_ready`` rises again, and ``dram_rdata_ready`` and
       ``media_credit_ready`` while the core is in reset. The offered read is
       taken in the first cycle after ``host_req_ready`` rises.
   * - ``test=page_reuse``
     - Sector 0 of one line is written with the age threshold at 0, and the
       acknowledge of its page is held back while its slice sends pages of 16
       new lines, each acknowledged 10 to 30 cycles after its last beat. No
       page may carry the number of a page that is still outstanding, which
       every run checks, and a read of the held sector must hit at its slot.
       Once the slice stops sending, the held page is acknowledged. The slice
       must then send again, the held sector must read as a miss, and a flush
       must leave every line clean.
   * - ``test=reg_cut``
     - A CONTROL write cut by a one-cycle ``rst_n`` pulse at each ``clk`` edge
       from the rise of ``reg_ack`` until four edges past two ``reg_clk``
       periods and the host's delay, by when the core has seen ``reg_req``
       fall. The host lowers ``reg_req`` zero, one or two ``reg_clk`` cycles
       after it sees ``reg_ack``, in turn with the placement and the seed, so
       that seeds 1 to 3 cover every delay at every placement. It then leaves
       a ZONE_FREE write of zone 101 on the bus with no request. After the
       reset, ZONE_FREE must read 0 and CONTROL 4. A CONTROL read after a
       write of 5, cut at each edge from the third after its request edge to
       the second after ``reg_ack`` rises, must return 5. A ZONE_COUNT write
       to zone 613, cut at each edge from the one after its request edge to the
       end of its zone operation, which an uncut write's ``reg_ack`` bounds,
       must leave the count of zone 0 as it was and zone 613 with its old
       count or the new one.
   * - ``test=reg_pulse``
     - A CONTROL read or write in mid-traffic, with ``reg_req`` lowered zero or
       one ``reg_clk`` cycles after the host sees ``reg_ack``, and a
       ``reg_rst_n`` pulse first sampled low at an edge after that, of one
       cycle at each edge from the first to the fifth and of two or three
       cycles at each of the first three. ``reg_ack`` must stay low from that
       edge until the block answers a new request, and may rise only while
       ``reg_req`` is high, which every run checks. The next read, of CONTROL
       after a write and of ID after a read, must return the written value or
       ID. Before these, with pages waiting for a zone and no zone free, a
       ZONE_FREE write and a CONTROL write are raised in ``reg_rst_n`` pulses
       of one, two and six cycles, with ``reg_req`` first sampled high at the
       first edge that samples ``reg_rst_n`` low and at the edge after it. Each
       write must be answered after the reset and take effect once. The freed
       zone must go to exactly one page, whose header comes after the reset,
       and CONTROL must read the written value.

Besides the sign-off command, the project runs checks of its own. Each of them
fails when an input is missing or cannot be read, and each was seen to fail on a
damaged input.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - What it holds
   * - four-state reset
     - In a four-state simulation of the top, RTL and synthesized netlist, no
       control output is unknown after power-up, after a core reset alone and
       after a register reset alone.
   * - scan shift
     - Patterns longer than every chain are shifted through each of the 8 slice
       chains and the 9 top chains, with lengths and polarities traced from the
       netlist.
   * - floorplan
     - Utilization, keep-out contents and gap, pin sides and layers, macro
       orientations and pairs, channel widths and routing layers of both levels.
   * - utilization and SLVT share
     - Slice standard-cell utilization of 52% within 0.5 points, and at most 32%
       SLVT cells at each level.
   * - flat timing
     - Setup and hold at SS and FF of the assembly, with each slice's parasitics
       read by instance, per instance and per slice port group.
   * - clock across levels
     - Arrival of ``clk`` at every register and macro of the top and of the four
       slice copies, timed flat one corner a session. Each copy's mean register
       arrival lies within 30 ps of the top's at SS and FF. The global register
       skew is reported as a figure.
   * - bench over periods
     - Every bench run passes at ``clk`` periods of 0.950, 1.000, 1.176 and
       1.250 ns with seeds 1 to 3, in the project's simulator. A run without a
       verdict fails.

Release 1.1
-----------

Release 1.1 adds the zone-wait status of the interface description (STATUS bit
8, ZONE_WAIT, and ZONE_WAITS at 0x01C), so that firmware can tell a page held
for a free zone from an idle media stream. Two core registers in the register
port hold it. ``zone_wait`` takes, in every cycle, the media arbiter's
``page_waiting`` (a slice holds a ready page and no page is being sent) and
the allocator's free-zone count being 0. ``zone_waits`` adds one in each cycle
in which that condition holds and ``zone_wait`` is still 0, so a wait is
counted once when it begins. Both are cleared by the core reset only. The read
multiplexer takes ``zone_wait`` into STATUS bit 8 and ``zone_waits`` at index 7.
Both signals come from registers at the south of the spine and pass about
150 um to the register port in one cycle. The change also stops
``read_data`` from loading during a core reset (design review Z-2), because a
reload there could mix two words in a read that ``reg_clk`` is taking. The
handshake is unchanged, so an access still takes at most 12 ``reg_clk`` cycles.

Release 1.1 was built as a functional ECO on the routed top of release 1.0, so
that the release's slices, SRAMs, pins, power grid and clock tree stay as they
were. The RTL and bench changes were a patch, applied to a copy of the
sources. The patched top was synthesized as the release's top is, and the fan-in
cones of the changed registers (``read_data``, ``zone_wait`` and
``zone_waits``, 65 registers of which 33 are new) were copied into the routed
database beside the register port, while the cells of the old ``read_data``
cones were removed. The new registers are scan flops, clocked from the leaves of
the registers that they feed, except leaves that clock a spine station, and
stitched into core chain 4 ahead of ``read_data[8]``. Repairs after the ECO's
own routing size and move only the ECO's cells and buffer only the nets that
reach them, in func and then in shift, and func once more. The ECO had its
own sign-off configuration with the top's locked limits, a frozen table that
starts from the release's routed top, and a ceiling on added cells.

The bench runs of release 1.1 are those of release 1.0 and ``test=zone_wait``.
The sign-off takes at most twelve runs, so ``test=credits`` and
``test=registers`` run one after the other in one run. Between them the bench
holds ``reg_rst_n`` low for 8 ``reg_clk`` cycles and, inside that, ``rst_n``
for 8 cycles, and its agents and reference model start again from the state
that the interface description gives after both resets, with the zone counts
kept. A run of a single test is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Run
     - Checks
   * - ``test=zone_wait``
     - Pages wait with no zone free, and STATUS bit 8 and ZONE_WAITS are read
       while they wait, while a page is held for credits, once a zone is freed
       and the stream resumes, and when it is idle. A reset of the register
       domain alone and of the core alone in mid-wait, each followed by a read
       in the first ``reg_clk`` cycle after it. Zone reads and writes timed
       around the end of each page while zones are free, which must not count
       as waits (design review Z-1). STATUS reads whose request reaches the
       ``clk`` domain from three cycles before to one after the last beat of a
       page, which the bench places by holding back the page's last credit,
       with the next page ready and zones free. A page waits for the stream in the cycle after the last
       beat, and ZONE_WAIT must read 0 there. A ZONE_COUNT write cut by a
       register reset while a page takes its zone, with a write of another
       zone to an unlisted alias of ZONE_FREE left on the bus during the reset.
       The zone must count as before or as written and stay allocated, and the
       other zone must keep its count. A core reset at each ``clk`` edge from
       the first after a read of ZONE_WAITS starts to four ``reg_clk`` periods
       later (34 edges at 1.176 ns, 40 at 1.000 ns), which must return the
       word before or after the reset and never a mix (Z-2).
   * - ``test=credits,registers``
     - ``test=credits`` and then ``test=registers``, with both domains reset
       between them.


Release 1.2
-----------

Release 1.2 makes the change of release 1.1 part of the RTL and bench, builds the
top for a second module package, and closes the top against budget 2 at every
slice port. The slice is not built again: both tops use the slice of release
1.0 and its views.

The second package puts the die's hottest point in the spine beside
``u_slice_se``, near the south edge, so the derivative's monitor keep-out stands
there (section Floorplan). Its halo then covers the zone SRAM's place on the
axis. The SRAM moves into the west half of the spine, against the SW station
column, mirrored so that its pins face the axis and the allocator, and 15.36 um
above the south edge. Below it lies a band for the DRAM and media port
registers, since it stands over most of their pins. The staging register files
keep their place above it. The south edge takes no pins from ``u_slice_se`` to
1 um west of the halo, so all 707 south pins lie between x = 124 um and 160 um.

The top's layout times each slice port against budget 2 through slice timing
views bounded by the budget. For each budgeted port, an arc of the routed view
is replaced wherever the budget is tighter, with T the period, U the clock
uncertainty, I the slice's mean register insertion at the view's corner, and the
top's derates of 1.05 late and 0.95 early on the clock-to-output arcs:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Budget
     - Arc, corner
     - Bound
   * - input, maximum D
     - setup, SS
     - at least T - U\ :sub:`setup` - I - D
   * - input, minimum d
     - hold, FF
     - at least I + d - U\ :sub:`hold`
   * - output, maximum O
     - clock to output, SS
     - at least (T - U\ :sub:`setup` + I - O) / 1.05
   * - output, minimum o
     - clock to output, FF
     - at most (I + U\ :sub:`hold` - o) / 0.95

A port's timing in the top with such a view is that of a slice that meets its
budget exactly, so repair keeps the top to its own side of the budget. Every
maximum is tightened by 3 ps. The hold repair adds its own margin of 8 ps to
every hold check, so the bounded view gives that back on every minimum, and a
slice port gets 1 ps beyond its budget rather than 11 ps, since each hold buffer
there costs the same path's setup. Flat timing, which decides, counts each
copy's figures from that copy's own mean clock arrival, which came out 5 to
10 ps later than the flow's estimate of the slice's clock pin plus the slice's
insertion (runs flat-07 and flat-08). That moves input figures toward their
minimum and output figures toward their maximum, and in both variants every
figure still lies inside budget 2. One bounded view serves both modes, since
the modes' budgets agree but for the scan ports, whose shift budgets are half
periods that their lockup latches meet.

Release 1.3
-----------

Release 1.3 changes the top's layout flow alone. The RTL, the bench, the slice
and its views, the outline and the locked limits are those of release 1.2.

Hold is repaired on the routed layout. Every hold repair of the top may take
the kit's delay cells (HB1xp67 to HB4xp67) besides buffers, and pads only the
ends below its margin of 13 ps. After routing, a stage of its own times func and
shift at SS and FF on extracted wires in one session, repairs setup by sizing
and buffering, then hold with setup kept, and places and routes the new cells
into the layout as it stands; a second round sizes cells up where routed hold
cells cost setup. The 20 ps shift margin before routing is gone. Only the shift
crossings from ``reg_clk`` to ``clk`` get 8 ps more at the routed stage (section
Clock tree). The margin is 5 ps above release 1.2's because the flow's
extraction reads 7% more wire capacitance than the sign-off's, so that the flow
reads hold up to about 4 ps better (run top-22).

The spine's scan bands are stitched again after the tree, from the latest clock
at FF to the earliest, as the slice's chains are, so that a shift hop seldom
runs from an early leaf to a late one. Each chain's scan-out buffer stands
beside the slice pin that drives it.

The bounded views take the slice's insertion I at the clock transition of each
table row, since the tree gives the slice pins 19 to 43 ps. Every maximum is
tightened by 3 ps, and the hold repair's margin of 13 ps is given back on every
minimum, so a slice port gets 3 ps beyond its budget rather than 16 ps. Flat
timing, which decides, counts each copy's figures from that copy's own mean
clock arrival without the derates, while the flow times the bounded arcs with
the 5% derate on both clock paths and credits their common part, so the two
readings of one path differ by a few ps (run signoff-13).

The scan ports are timed in func as in shift, at both levels. The slice's one
constraint set gives them func budgets from flat timing like every other port,
and the top's sign-off times the lockup latches' paths into ``scan_in``
through the slice's view, whose scan checks carry no ``scan_en`` condition. In
func the scan flops ignore ``scan_in`` (``scan_en`` is held low), so these
figures cost only margin, and leaving them out of the flow would hide what the
sign-off reads.

1 GHz grade
-----------

Release 2.0 adds a faster speed grade. Both grades are built from the same
RTL, bench, macros, outline, floorplans and flow, and ``make GRADE=1ghz``
selects the faster one (section Build of the README). The function,
throughput and latency are those of the 850 MHz grade, cycle for cycle.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - 850 MHz grade
     - 1 GHz grade
   * - ``clk`` period at SS
     - 1.176 ns
     - 1.000 ns
   * - ``host_*`` external delay
     - 530 ps
     - 451 ps
   * - ``dram_*`` external delay
     - 470 ps
     - 400 ps
   * - ``media_*`` external delay
     - 590 ps
     - 502 ps
   * - Slice budget 1 in func
     - 588 ps
     - 500 ps
   * - Budget 2 setup margin
     - 50 ps
     - 40 ps
   * - Macro power for IR, 256x64 and 256x128
     - 3.0 mW
     - 3.6 mW
   * - Macro power for IR, 128x64
     - 2.0 mW
     - 2.4 mW
   * - Macro power for IR, 64x64
     - 1.5 mW
     - 1.8 mW

Every other target is shared: setup uncertainty 35 ps and hold uncertainty
10 ps, hold at SS and FF, OCV of 5% on cells and nets and 10% on the macros,
``reg_clk`` at 100 MHz with the ``reg_*`` ports at 4 ns, scan shift at
100 MHz with every port at 3 ns, SLVT at most 32% of each level's cells, and
static IR drop at most 1.5% at each level. Each port group keeps the share of
the period that it has in the 850 MHz grade.

Cell flavours
~~~~~~~~~~~~~

Synthesis maps to RVT and LVT cells in both grades. The 1 GHz layout also
loads the SLVT cells, and setup repair may swap a logic cell on a failing path
to the SLVT cell of the same footprint, which costs no area but more
leakage (the README's target tables give each level's leakage). Scan flops, clock gates, latches and
clock inverters are never SLVT, since a faster register takes hold slack
from the scan hops at FF. The tree builder takes its buffers from a list
that the flow names for each level and grade (``flow/grade.mk``): LVT in the
1 GHz slice and RVT in every other tree. Hold
is repaired at both corners after every setup repair, so each swap is timed
at FF before the stage ends. The later repairs give slack back for power, so
the routed slice holds about 6% SLVT cells and the top about 3%.

Forward selects
~~~~~~~~~~~~~~~

L1 takes a row from L2 or L3 when the lookup ahead wrote it (section Lookup
pipeline). The selects of that choice are registered once for each way in both
grades, so that each copy drives its own way's 56 row selects rather than one
register driving 448 through a buffer tree. The copies are loaded together and
always hold one value, the same-set loop keeps its one cycle, and no latency
changes.

Budgets of the grade
~~~~~~~~~~~~~~~~~~~~

Budget 1 gives every slice port half the period outside in func (500 ps) and
in shift, except the scan ports, which keep 3 ns in shift, so that one bounded
view of the slice serves both modes. Budget 2 was derived once from the flat
timing of the first routed assembly of both packages (runs flat-11 and
flat-12): each port's maximum is the latest of the eight copies plus 40 ps,
and its minimum the earliest less 10 ps. The setup margin keeps the 850 MHz
grade's share of about 4% of the period, and the hold margin stays at the
hold uncertainty. Under budget 1 every flat figure of both packages was
already non-negative, and both budgets with their tables are in the
integration notes, section 1 GHz grade.

Verification of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~

One bench serves both grades, and the sign-off gives it the grade's period.
The bench derives every timed placement from the two clocks of the run: the
request edges of timed register accesses, the page ends that it holds with
credits, and the bounds that cross ``reg_clk``, which it counts in time. Before
``test=zone_wait`` places a register access at a page end, it writes enough
lines for the pages that it needs, so that every offset and the cut write are
reached at any period. Release 2.0's bench failed ``test=zone_wait`` at 1.000
ns for want of such pages, and ``test=core_reset`` at some periods and seeds
through a race in its host agent. Both causes lay in the bench, not in the
block (run bench-03). ``make sim-periods`` runs every bench run at 0.950,
1.000, 1.176 and 1.250 ns with three seeds, and CI runs it.
