Ruwenzori-WAB integration notes
===============================

``wab_top`` is delivered as one hard block that contains the four ``wab_slice``
partitions. It sits between the CXL.mem transaction layer at its north edge and
the DRAM and media controllers at its south edge, and firmware configures it
through the register port. Its ports, formats and registers are given in the
Ruwenzori-WAB interface description, and its design in the Ruwenzori-WAB
specification.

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

The media controller must return no more than 255 credits, write only the sectors
of each line entry's mask, and acknowledge every page exactly once. After a core
reset it returns its full credit count only while ``media_credit_ready`` is high.

Resets
------

Both resets are synchronous, so keep the clock of each domain running while its
reset is asserted. ``rst_n`` must be low for at least one ``clk`` cycle and
``reg_rst_n`` for at least one ``reg_clk`` cycle.

``rst_n`` must also reset the DRAM controller's read return and the media
controller's write stream, credits and acknowledges. Otherwise leftover read beats
would fill the wrong line, credits would be lost or counted twice, and a stale
acknowledge would mark a new page as written. ``host_req_ready`` rises no earlier
than 144 cycles after the synchronized ``rst_n`` rises, however short the pulse.

A core reset abandons every dirty line still in DRAM. To keep the data, flush
before the reset: stop host writes, write an age threshold of 0 to CONTROL, and
wait until DIRTY_LINES reads 0. After the reset the zone counts are kept, but no
zone is free and every band is 0. For each zone, select it in ZONE_INDEX, read
ZONE_COUNT and write the value back to restore its band, and then free it through
ZONE_FREE.

Register port
-------------

Keep ``reg_addr``, ``reg_write`` and ``reg_wdata`` stable from the rise of
``reg_req`` to the rise of ``reg_ack``, and raise ``reg_req`` again only when
``reg_ack`` is low. An access made during a core reset is acknowledged after the
reset ends. A register port reset ends the access in progress, and a write cut
off this way may or may not have taken effect, so read the register back.

Clocks and test
---------------

``clk`` and ``reg_clk`` are asynchronous to each other. Hold ``scan_en`` at 0 in
functional mode. For scan shift, set ``scan_en`` to 1 and drive the 100 MHz shift
clock on both ``clk`` and ``reg_clk``. Chains 0 to 7 shift on ``clk`` and chain 8
on ``reg_clk``.

Placement
---------

Place the transaction layer at the block's north edge and the DRAM and media
controllers at its south edge. The block's signal pins are on M5 and M7, and its
supply pins are its M9 straps. The block is closed with every port driven by
``BUFx2_ASAP7_75t_R`` and loaded with 5 fF, and with the external delays of the
Ruwenzori-WAB specification, section Timing budgets, which your side of each port must meet. The
3% static IR-drop limit is spent inside the block from its M9 pins, so the chip's
own drop to those pins comes on top.

Inside the block, the four slices are placed from one abstract with one
constraint set. The east slices (``u_slice_ne``, ``u_slice_se``) are placed R0
and the west slices (``u_slice_nw``, ``u_slice_sw``) MY. A change to the slice
therefore changes all four instances together.

The thermal and process monitor takes a 20 x 20 um keep-out with a 5 um halo in
the spine beside ``u_slice_nw``, and the block leaves M1 to M5 inside it free.
Its position is a variable of the top's floorplan script. To move it to the
package hotspot, set the variable and rebuild the top. The slices stay as they
are, but flat timing of ``u_slice_nw`` must be run again.

Hand-off views
--------------

The Makefile builds the following views from a clean checkout. None of them is
kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 14 24 62

   * - View
     - Levels
     - Contents
   * - GDS
     - ``wab_top``
     - Assembled layout with the four slices, the kit's cells and the macros
       merged.
   * - LEF
     - ``wab_top``, ``wab_slice``
     - Abstract with outline, pins, supply pins and obstructions.
   * - Liberty
     - ``wab_top``, ``wab_slice``
     - Timing model at SS for setup and at FF for hold.
   * - Netlist
     - ``wab_top``, ``wab_slice``
     - Routed Verilog netlist with the scan chains.
   * - SPEF
     - ``wab_top``, ``wab_slice``
     - Parasitics extracted from the routed layout.
   * - SDC
     - ``wab_top``, ``wab_slice``
     - Constraints for modes ``func`` and ``shift``. The slice set carries
       budget 2.
