Ruwenzori-WAB interface
=======================

The block is seen from outside through the ports of ``wab_top``. This page gives
every port, every transfer format and every register, and what happens where two
requests meet on one address or resource. A testbench can be written from it
alone.

All ports but ``reg_*`` and ``reg_clk`` are synchronous to ``clk``. A transfer on
a valid/ready pair takes place at a rising edge of ``clk`` at which both are
high. Valid never waits for ready, and the payload is held while valid is high
and ready is low.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 26 6 68

   * - Port
     - Dir
     - Function
   * - ``clk``
     - in
     - Core clock, 850 MHz (period 1.176 ns).
   * - ``rst_n``
     - in
     - Core reset, active low, any length from one ``clk`` cycle. Synchronized
       inside.
   * - ``reg_clk``
     - in
     - Register port clock, 100 MHz, asynchronous to ``clk``.
   * - ``reg_rst_n``
     - in
     - Register port reset, active low, any length from one ``reg_clk`` cycle.
   * - ``host_req_valid``, ``host_req_ready``
     - in, out
     - Host request handshake.
   * - ``host_req_cmd[63:0]``
     - in
     - Command (see `Host requests`_).
   * - ``host_req_data[255:0]``
     - in
     - Write data beat, 32 bytes, byte 0 in bits 7:0. Ignored for a read.
   * - ``host_rsp_valid``, ``host_rsp_ready``
     - out, in
     - Host response handshake.
   * - ``host_rsp_data[31:0]``
     - out
     - Response (see `Host responses`_).
   * - ``dram_wr_valid``, ``dram_wr_ready``
     - out, in
     - DRAM write beat handshake.
   * - ``dram_wr_addr[15:0]``
     - out
     - DRAM write beat address in 32-byte units: ``{slot[12:0], sector[1:0], beat}``.
   * - ``dram_wr_data[255:0]``
     - out
     - DRAM write beat data.
   * - ``dram_rd_valid``, ``dram_rd_ready``
     - out, in
     - DRAM read request handshake. Each request reads one 256-byte line.
   * - ``dram_rd_addr[12:0]``
     - out
     - Slot of the line to read.
   * - ``dram_rdata_valid``, ``dram_rdata_ready``
     - in, out
     - DRAM read data handshake. Eight beats a request, in request order.
   * - ``dram_rdata[255:0]``
     - in
     - Read data beat, bytes ``32*k`` to ``32*k+31`` of the line in beat ``k``.
   * - ``media_wr_valid``
     - out
     - One media stream beat this cycle. Each beat spends one credit.
   * - ``media_wr_first``, ``media_wr_last``
     - out
     - The beat is the first (header) or the last beat of a page.
   * - ``media_wr_data[127:0]``
     - out
     - Media stream beat (see `Media pages`_).
   * - ``media_credit``
     - in
     - One credit returned in each cycle in which it is high.
   * - ``media_credit_ready``
     - out
     - High once the credit counter has left reset. The media controller returns
       credits only while it is high. After a core reset it is first sampled high
       at the 20th edge after the first edge that samples ``rst_n`` high.
   * - ``media_ack_valid``
     - in
     - The media controller has written the page named by ``media_ack_page``.
   * - ``media_ack_page[7:0]``
     - in
     - Page number from the page's header beat.
   * - ``reg_req``, ``reg_ack``
     - in, out
     - Four-phase register handshake on ``reg_clk``.
   * - ``reg_write``
     - in
     - 1 for a write, 0 for a read.
   * - ``reg_addr[11:0]``
     - in
     - Byte address of a 32-bit register. Bits 1:0 are ignored.
   * - ``reg_wdata[31:0]``
     - in
     - Write data.
   * - ``reg_rdata[31:0]``
     - out
     - Read data, valid while ``reg_ack`` is high after a read.
   * - ``scan_en``
     - in
     - Scan shift enable. Held at 0 in functional mode.
   * - ``scan_in[8:0]``, ``scan_out[8:0]``
     - in, out
     - Scan chains. Chains 0 to 7 are clocked by ``clk``, chain 8 by ``reg_clk``.

Addresses
---------

A host address is a 38-bit byte address. A line is 256 bytes and the line address
is bits 37:8.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Use
   * - sector
     - 7:6
     - 64-byte sector within the line
   * - slice
     - 9:8
     - slice that owns the line
   * - set
     - 17:10
     - set within the slice
   * - tag
     - 37:18
     - 20-bit tag

A DRAM slot is ``{slice[1:0], set[7:0], way[2:0]}``. Slot ``s`` occupies bytes
``256*s`` to ``256*s+255`` of the 2 MB DRAM region, so sector ``k`` of the slot is
at byte ``256*s + 64*k``.

Host requests
-------------

.. list-table::
   :header-rows: 1

   * - ``host_req_cmd`` bits
     - Field
   * - 37:0
     - byte address (bits 5:0 are ignored)
   * - 47:38
     - reserved, 0
   * - 55:48
     - request tag, returned in the response
   * - 62:56
     - reserved, 0
   * - 63
     - 1 for a write, 0 for a read

A read is one request beat. A write is two request beats with the same command,
accepted one after the other with no other request between them. The first beat
carries bytes 0 to 31 of the 64-byte sector and the second beat bytes 32 to 63.
The host may hold the second beat back for any number of cycles, and the block
may hold ``host_req_ready`` low between the two beats.

``host_req_ready`` is low while the core is in reset, until every slice has
initialized its tag store after reset, while 32 requests are outstanding, except
for the second beat of a write (a request is outstanding from its acceptance
until its response is accepted), and while the request accepted last waits for
room in the lookup queue of its slice, which holds 8 lookups, a held write among
them. A request to another slice waits behind it.

Host responses
--------------

Every request gets exactly one response, and responses are returned in the order
in which their requests were accepted.

.. list-table::
   :header-rows: 1

   * - ``host_rsp_data`` bits
     - Field
   * - 12:0
     - slot; 0 for a read miss
   * - 21:13
     - reserved, 0
   * - 22
     - hit
   * - 23
     - 1 for a write, 0 for a read
   * - 31:24
     - request tag

A read hits when the line is buffered and the addressed sector is dirty. The
transaction layer then reads the sector from DRAM at the returned slot. On a miss
the current data of the sector is on media. A read response is returned only
after every earlier write has been accepted by the DRAM port.

A write response is returned once both DRAM write beats of that write have been
accepted by the DRAM port. Its hit bit is 1 when the line was already buffered
and 0 when a way was allocated for it. The sector is dirty from then on.

Latency
-------

Cycles count from the edge at which ``host_req_valid`` and ``host_req_ready`` are
both high (edge 0). Without contention (DRAM ready high, no earlier request
outstanding, the host's second write beat at edge 1) the DRAM port samples
``dram_wr_valid`` with the write's first beat at edge 7, and the host samples
``host_rsp_valid`` of a read at edge 7. The limit is 9.

A write's response follows the DRAM acceptance of its second beat by at least one
cycle. Without contention the host samples it at edge 10.

DRAM ports
----------

Each write is two DRAM write beats, beat 0 (bytes 0 to 31 of the sector) then
beat 1, with ``dram_wr_addr = {slot, sector, beat}``. Writes are issued in the
order in which their requests were accepted.

Each destage read is one request on ``dram_rd_*`` with the line's slot, answered
by eight beats on ``dram_rdata_*`` in order. ``dram_rdata_ready`` is high at most
every other cycle.

The DRAM controller must complete accesses to one address in the order in which
it accepts them, across both channels. A read and a write of one address accepted
in the same cycle may complete in either order.

Media pages
-----------

A page is always 261 beats of 128 bits, sent with ``media_wr_first`` on beat 0
and ``media_wr_last`` on beat 260. The block sends a beat only while it holds a
credit. The credit counter is 0 after reset, counts up to 255, and the media
controller must not return more credits than that.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Content
   * - 0
     - 9:0
     - media zone
   * - 0
     - 17:10
     - page number ``{slice[1:0], sequence[5:0]}``
   * - 0
     - 22:18
     - line count, 0 to 16
   * - 0
     - 127:23
     - 0
   * - 1 to 4
     - ``32*j+31 : 32*j``
     - line entry ``4*(beat-1) + j``: tag in bits 19:0, set in 27:20, sector mask
       in 31:28
   * - ``5 + 16*i + k``
     - 127:0
     - bytes ``16*k`` to ``16*k+15`` of line ``i``

The line address of entry ``i`` is ``{tag, set, slice}``. Only the sectors of its
mask are to be written to media. Entries from the line count on have an empty
mask, and their data beats are padding of no defined value.

``media_ack_valid`` with ``media_ack_page`` acknowledges one page that has been
sent and not yet acknowledged. Each page is acknowledged exactly once, in any
order. An acknowledge of a page that is not outstanding is ignored.

A slice gives its pages the sequence numbers 0 to 63 in turn, and no two
outstanding pages share a page number. While the page that had the next number
is outstanding, the slice opens no new page, and its next page is sent once that
page is acknowledged.

Registers
---------

Every register is 32 bits. An address that is not listed reads 0 and ignores
writes. Writes to read-only fields are ignored. Bits outside the listed fields
read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 10 54

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x57414201
     - block identifier
   * - 0x004
     - CONTROL
     - RW
     - 0x00000004
     - 2:0 age threshold. A line is destaged once its age reaches it; 0 flushes
       every dirty line.
   * - 0x008
     - STATUS
     - RO
     -
     - 0 all slices initialized; 7:4 initialized flag of slices 3 to 0; 8
       ZONE_WAIT (added in release 1.1)
   * - 0x00C
     - DIRTY_LINES
     - RO
     - 0
     - 13:0 dirty lines over all slices
   * - 0x010
     - PAGES_SENT
     - RO
     - 0
     - pages sent on the media stream, wraps. A page is counted in a read that
       the core samples in the cycle of its last beat or later.
   * - 0x014
     - PAGES_ACKED
     - RO
     - 0
     - pages acknowledged, wraps
   * - 0x018
     - CREDITS
     - RO
     - 0
     - 8:0 media credits held
   * - 0x01C
     - ZONE_WAITS
     - RO
     - 0
     - rises of ZONE_WAIT, wraps (added in release 1.1)
   * - 0x020
     - ZONE_FREE
     - RW
     - 0
     - write: 9:0 zone to mark free. read: 10:0 number of free zones. A zone freed
       by a write is counted from the write's acknowledge. A zone taken for a page
       is no longer counted in a read that the core samples 16 or more cycles
       after the cycle of the page's header beat.
   * - 0x024
     - ZONE_INDEX
     - RW
     - 0
     - 9:0 zone for ZONE_COUNT and ZONE_STATE
   * - 0x028
     - ZONE_COUNT
     - RW
     - undefined
     - write count of zone ZONE_INDEX. A write loads it and sets the zone's band
   * - 0x02C
     - LAST_ZONE
     - RO
     - 0
     - 9:0 last zone allocated; 31 set once a zone has been allocated. A zone
       shows from the grant of its page, before the page's header beat.
   * - 0x030
     - BAND_LIMIT1
     - RW
     - 0xFFFFFFFF
     - least count of band 1
   * - 0x034
     - BAND_LIMIT2
     - RW
     - 0xFFFFFFFF
     - least count of band 2
   * - 0x038
     - BAND_LIMIT3
     - RW
     - 0xFFFFFFFF
     - least count of band 3
   * - 0x03C
     - ZONE_STATE
     - RO
     - 0
     - zone ZONE_INDEX: 0 free, 2:1 band. A ZONE_FREE or ZONE_COUNT write shows
       from its acknowledge, and a zone taken for a page reads as taken from the
       grant of the page, before its header beat.

A zone's band is the number of BAND_LIMIT registers whose value is at most its
count. The band is set when ZONE_COUNT is written and when the allocator
increments the count. Changing a BAND_LIMIT register does not move zones that
are already banded.

Zone allocation
~~~~~~~~~~~~~~~

After reset no zone is free and every band is 0. Firmware loads each zone's count
through ZONE_INDEX and ZONE_COUNT and then frees it through ZONE_FREE. When a page
is granted the media stream, the allocator takes the free zone of lowest number
in the lowest band that has a free zone, clears its free bit, and increments its
count by one. The increment wraps a count of 0xFFFFFFFF to 0. A page waits in its
slice while no zone is free.

Zone waits
~~~~~~~~~~

ZONE_WAIT (STATUS bit 8) is 1 in every ``clk`` cycle in which a slice holds a
page that is ready for the media stream, no page is being sent, and the
allocator has no free zone to offer (ZONE_FREE reads 0). It is 0 otherwise, so an
idle media stream reads 0 and a stream that is held for a zone reads 1. The
allocator's own work does not count as a wait: while a register access to a zone
or the search after a freed zone keeps the allocator busy for a few cycles, free
zones remain and ZONE_WAIT stays 0. The flag passes one register before the read
takes it, so a read returns the state of the cycle before the one in which the
core samples the access. ZONE_WAITS counts each cycle in which ZONE_WAIT rises
from 0 to 1, in 32 bits, and wraps from 0xFFFFFFFF to 0. Both fields were added
in release 1.1. Before it, STATUS bit 8 and address 0x01C read 0.

Register handshake
~~~~~~~~~~~~~~~~~~

The host sets ``reg_addr``, ``reg_write`` and ``reg_wdata`` and raises
``reg_req``. The block performs the access in the core domain and raises
``reg_ack``, with ``reg_rdata`` valid for a read. The host then lowers ``reg_req``,
and the block lowers ``reg_ack``. The inputs must be stable from the rise of
``reg_req`` to the rise of ``reg_ack``, and ``reg_req`` must not rise again until
``reg_ack`` is low. An access takes at most 12 ``reg_clk`` cycles from ``reg_req``
to ``reg_ack`` while the core is running.

Destage
-------

Each slice ages its lines with a sweep that visits one set in each cycle that no
lookup or acknowledge uses. A visit raises the age of every valid line of the set
by one, up to 7, and nominates the oldest dirty line that is not already being
destaged and whose age before the visit is at least the threshold. A host write
or a read hit sets the line's age to 0. While a read-hit response of a slice is
waiting for the host, that slice's sweep raises no age, so a way that gave a read
hit is not allocated again until at least 256 cycles after the host has accepted
the response.

A nominated line is read from DRAM and packed into the slice's filling page. A
page is closed when it holds 16 lines, when a sweep pass of all 256 sets ends
without a nomination, or when a write is held for lack of a way. A closed page is
sent once all its lines have been read, and each slice has two page buffers. A
line stays dirty until its page is acknowledged. Sectors written after the line
was nominated stay dirty after the acknowledge.

A write miss allocates an invalid way, else the oldest clean way that is not
being destaged and whose age is at least 2. When there is none, the slice holds
the write and every later lookup of that slice until a way is freed. Among lines
of equal age, and among invalid ways, the lowest way is taken.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - two writes to one sector in a row
     - both are written to DRAM in order, the second wins
   * - write then read of one sector
     - the read response waits for the write's DRAM acceptance and hits. If a
       write ahead of the read waits for a way in that set, the line can be
       destaged with the written data, acknowledged and replaced before the
       read's lookup, and the read then misses with that data on media
   * - read of a sector that was never written, or whose line is clean
     - miss
   * - host write to a line being destaged
     - the written sector stays dirty after the acknowledge
   * - host write in the cycle after its line's nomination
     - the written sector stays dirty after the acknowledge
   * - host write and media acknowledge of that line in one cycle
     - the written sector stays dirty
   * - host write waiting in its slice behind a held write while its line's
       page is acknowledged
     - the acknowledge comes first, because a write takes effect at its lookup in
       the slice, and a slice's lookups keep their order; the write then finds the
       line clean, or gone if the held write took its way, and is placed like any
       other write
   * - write miss with no allocatable way
     - that slice's lookups wait, its filling page is closed and sent, and the
       write proceeds once a way becomes allocatable
   * - destage read of a slot with an earlier write to that slot not yet accepted
       by DRAM
     - the read waits for that write, and for no other. Later destage reads of
       the same slice wait behind it.
   * - read hit, then a write miss to the same set
     - the hit way is not allocated for at least 256 cycles after the response
   * - zone freed by register write while the allocator picks
     - the order is free; a zone is never handed out twice
   * - ZONE_COUNT written for a zone that the allocator takes
     - the order is free; the count ends as written or one more, and the band
       follows it
   * - two slices with pages ready
     - the media stream is granted round-robin, one whole page at a time
   * - two slices with destage reads ready
     - the DRAM read port is granted round-robin, one request at a time, among
       the slices that have a read waiting when the previous read is presented

Resets
------

A core reset (``rst_n`` low) clears every line's state and every queue, so dirty
data still in DRAM is abandoned. To keep it, firmware first writes an age threshold
of 0 and waits until DIRTY_LINES reads 0. The DRAM controller's read return and the
media controller's stream, credits and acknowledges must be reset with ``rst_n``.
The core enters reset at the third ``clk`` edge that samples ``rst_n`` low,
because ``rst_n`` passes a two-stage synchronizer, and stays in reset for 17
cycles after the synchronized ``rst_n`` rises. A port can therefore still take a
transfer at the first three edges that sample a short ``rst_n`` pulse low, and
none from the fourth on. After its own reset, the media
controller returns credits only once it has seen ``media_credit_ready`` low and
then high again, so that no credit is returned into the block's reset. Each
slice then writes its tag store for 128 cycles. ``host_req_ready`` rises only
after that, however short the ``rst_n`` pulse was. While the core is in reset,
``host_req_ready``, ``dram_rdata_ready`` and ``media_credit_ready`` are low, so
no request, read data beat or credit is taken, ``host_rsp_valid``,
``dram_wr_valid``, ``dram_rd_valid`` and ``media_wr_valid`` are low, and
acknowledges are ignored. The register port keeps working, and a register access
made during a core reset is acknowledged after the reset ends. Register values
return to their reset values, and zone counts are kept. ZONE_WAIT is 0 during
the reset and after it until a page waits again, and ZONE_WAITS is 0. An access
that a core reset cuts is performed at most once. If the core had taken it before
the reset, it is acknowledged after the reset ends and not performed again, and a
read returns the word that the core loaded when it took it (0 for a ZONE_COUNT or
ZONE_STATE read that the reset cut before the value was read). A ZONE_COUNT write
taken this way may or may not have taken effect, so read it back. An access that
the core had not taken is served after the reset ends.

A register port reset (``reg_rst_n`` low) leaves the core untouched. It ends any
access in progress, whose write may or may not have taken effect. ``reg_ack``
falls with ``reg_rst_n`` and stays low from the first ``reg_clk`` edge that
samples it low until the block answers a request after it, however short the
reset. A ``reg_req`` that is high when the reset ends is served once, after the
reset, as a new request, whether it was raised during the reset or before it. A
write held through the reset can therefore take effect twice, so lower
``reg_req`` during the reset to avoid that. ZONE_WAIT and ZONE_WAITS are core
registers, so such a reset leaves them as they are, and a wait that goes on
through it is counted once.

The first request after ``host_req_ready`` rises, and the first register access
after ``reg_rst_n`` rises, are served normally.
