Ruwenzori-WAB design review
===========================

The plan had two rounds of review against the requirements, in which concrete
cases were worked through it step by step, and the table keeps the result. The
change of release 1.1, the zone-wait status, had one review, given the
requirements and the changed plan (rows Z-1 to Z-3). So had the floorplan change
of release 1.2, which places the monitor keep-out by package, before the first
layout of the derivative (rows P-1 to P-8). The plan of the 1 GHz grade had one
review against its budgets, read from release 1.3's sign-off tables and
Liberty (rows G-1 to G-5). Release 2.2 repairs three faults at the ports that
were found in release 2.1 (rows F-1 to F-3), and the repair had one review,
given the requirements, the interface description and the change, which found
row F-4. Release 2.3 repairs one more fault of the register handshake, found in
release 2.2 (row F-5), and the repair had one review, given the requirements,
the interface description and the change, which found rows F-6 and F-7.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - Two writes to one line at full rate. The first write's masked write and the
       second's tag read meet on one register-file row at the same edge, so the
       second reads undefined data, misses and takes a second way. A sweep visit
       to the other set of the row meets the same case.
     - high
     - L1 takes whole rows from L2 and from a new L3 on a row match, never the
       register-file read of such a row.
     - ``test=hazards`` with the register-file model that inverts such a read,
       the pipeline model
   * - DR-2
     - Nine writes to one set. Eight ways fill dirty, the ninth is held, and the
       sweep packs the eight lines into a page that waits for 16 lines, so every
       slice stops. A flush of a dirty count that is not a multiple of 16 hangs
       the same way.
     - high
     - A part-filled page is closed when a sweep pass ends without a nomination
       or when a write is held for lack of a way. Unused entries have an empty
       sector mask.
     - ``test=fullset``, ``test=flush``
   * - DR-3
     - Sixteen line entries fill the four descriptor beats and leave no room for
       the zone, the slice or a page number for the acknowledge.
     - medium
     - A header beat is added, so a page is 261 beats.
     - ``test=workload``, ``test=registers``, whose media model decodes every
       header and entry
   * - DR-4
     - The sweep nominates a line while a write to it is in L0, which took its
       tracker match before the entry existed. The write sets no redirty bit, and
       the acknowledge clears its sector.
     - high
     - L1 combines the registered match with the entry that an operation ahead
       allocates or releases.
     - ``test=hazards`` with delayed DRAM writes, the destage model, the pipeline
       model
   * - DR-5
     - A read hit on a clean way, then a write to a new line of the same set one
       cycle later. The write takes that way and rewrites the slot before the
       host reads it.
     - high
     - Clean lines age, a read hit sets the age to 0, and allocation needs age 2,
       so a hit way waits at least 256 cycles. The integration notes require the
       host's DRAM read within that time and same-address order in the DRAM
       controller.
     - ``test=hazards``, with a check that no slot is written between a hit
       response and the host's read
   * - DR-6
     - ``rst_n`` with a destage read in flight, credits owed and an acknowledge
       pending. Leftover beats fill the wrong line, credits are lost or counted
       twice, and a stale acknowledge marks a new page as written.
     - high
     - ``rst_n`` also resets the DRAM controller's read return and the media
       controller's stream, credits and acknowledges. The credit counter starts
       at 0.
     - ``test=core_reset``, ``test=credits``
   * - DR-7
     - A one- or two-cycle ``rst_n``. The top leaves reset before the slices, and a
       slice's old init-done flag lets a request in during tag initialization.
     - high
     - The top stretches its core reset by 17 cycles and keeps its own copies of
       the init-done flags, which its reset clears.
     - ``test=core_reset``
   * - DR-8
     - Sizing the tracker by cell count. A first synthesis of 25,000 cells would
       pick 16 entries and halve the destage rate, one of 23,000 would pick 48.
     - medium
     - None to the rule, which is a requirement of the project. A value below 32
       stands only if the workload still meets the throughput target, and the
       match vector is sized from the parameter.
     - the first routed run, ``test=workload`` at the chosen count
   * - DR-9
     - With the monitor's halo touching ``u_slice_nw``, the M4 pins facing it can
       leave only through the keep-out, where M5 is barred too, so their nets stay
       open in that instance.
     - medium
     - A routing gap of at least 4 um between halo and slice, counted in the spine
       width, and the slice clock pin on M6.
     - the floorplan check, the first routed run
   * - DR-10
     - Every macro input needs 50 ps of hold. Repair by buffers adds several cells
       on each of about 1,450 macro inputs per slice, a large share of the slice's
       cell estimate.
     - medium
     - The macros are clocked about 50 ps early from a designed tap, with their
       address and data registers next to the pins.
     - the first routed run
   * - DR-11
     - A register at every slice pin includes ``scan_en``, which then cannot
       switch the slice into shift.
     - low
     - ``scan_en`` and the chain ends have no port register.
     - the scan shift simulation
   * - R2-1
     - A write miss in a full set holds its slice. The destage read that would
       free a way waits for every staged write to the same slice and set, the held
       write included, so neither moves.
     - high
     - A destage read waits only for earlier staged writes to the same slot that
       DRAM has not yet accepted. The slice sends the read no earlier than the
       results of the lookups ahead of the nomination.
     - ``test=fullset``, the destage model
   * - R2-2
     - A way reused for a new line still holds the old line's data in the sectors
       that the new line has not written. A read of such a sector hits and returns
       the old line's data.
     - high
     - A read hits only on a valid tag match with the addressed sector dirty.
       Every other read misses.
     - ``test=hazards``, ``test=random`` (seeds 1 and 2)
   * - R2-3
     - The 256-cycle protection of a read hit counts from the lookup. While the
       host holds the response, the way can be allocated again and rewritten
       before the host reads it.
     - high
     - A slice raises no age while one of its read-hit responses waits for the
       host, by ``lk_age_hold`` from the top and an 8-cycle local hold after each
       read hit in L1.
     - ``test=hazards`` with ``host_rsp_ready`` held low, ``test=model_cases``,
       the destage model, ``test=random`` (seeds 1 and 2)
   * - R2-4
     - The media controller leaves reset with ``rst_n`` and returns its credits
       while the top's stretched reset still holds the counter, so the credits
       are lost and the stream stalls.
     - high
     - A new output ``media_credit_ready`` is low until the credit counter has
       left reset, and credits are returned only while it is high.
     - ``test=credits``, ``test=core_reset``
   * - R2-5
     - A flush with threshold 0 closes a page after each line. It uses up to 8,192
       zones of the 1,024 and stalls.
     - high
     - The threshold-0 closing rule is removed. A page closes when full, when a
       sweep pass ends without a nomination, or when a write is held for lack of
       a way.
     - ``test=flush``, ``test=registers``
   * - Z-1
     - The first plan counted a wait while the allocator offered no zone. A
       register access to a zone clears the allocator's pick, and none is offered
       until the access and a new search end, up to about 37 cycles. A page that
       becomes ready in that window, with 100 zones free, reads ZONE_WAIT as 1
       and raises ZONE_WAITS, so firmware's own wear reads look like waits.
     - medium
     - ZONE_WAIT is 1 only while a page is ready, no page is being sent and no
       zone is free (ZONE_FREE reads 0).
     - ``test=zone_wait``, with zone reads and writes timed around the end of
       each page while zones are free
   * - Z-2
     - A core reset that comes after the core has answered a read, but before
       ``reg_clk`` has taken the answer, reloads ``read_data`` during the reset,
       or in the first cycle after it, while the request is still held. The
       register port can then take a word with some bits from before the reset
       and some from after it, such as a ZONE_WAITS count that never existed.
       This was already so in release 1.0.
     - medium
     - ``read_data`` is loaded only when the core takes a request, and the
       core keeps a taken flag through its reset (F-3), so the word is not
       loaded again for the same request. The interface description states
       what such a read returns.
     - ``test=reg_cut`` (a read of CONTROL with a core reset after the
       answer), ``test=zone_wait`` (a core reset at each ``clk`` edge from
       the first after a read of ZONE_WAITS starts to four ``reg_clk``
       periods later); fault ``reg_cut_reload``
   * - Z-3
     - ZONE_WAITS wraps from 0xFFFFFFFF to 0, but each rise needs a page of 261
       beats in between, so a bench would need about 10\ :sup:`12` cycles to
       see the wrap, and the bench may not preset the count.
     - low
     - No design change. The count is a 32-bit register that adds one, and the
       equivalence proofs of the ECO's netlist against the patched RTL cover its
       top bits. A mutant there that the bench cannot reach is listed.
     - not covered by a bench run; the equivalence check of the ECO
   * - P-1
     - The requirements place the monitor beside the northwest slice, and a
       second top for a package whose hotspot lies beside ``u_slice_se`` gives a
       second GDS and four more placements to sign off.
     - high
     - No change. The requirements let the monitor's place follow the package
       hotspot. Each package's top is its own design built from the same flow,
       netlist and slice views, and each is signed off in its four placements by
       its own configuration with the same locked limits. The release package
       keeps the northwest place.
     - signoff-12, both tops
   * - P-2
     - Beside the keep-out, the SE slice's ``pg_data`` pins reach their station
       registers only around or over the halo, up to 45 um of wire with no room
       for a repeater, and budget 2 came from the release's layout alone. The
       slice is not re-implemented, so a short budget cannot be fixed at the
       slice.
     - high
     - The top of each variant is timed and repaired against the budget-2 share
       of every slice port, with a slice view bounded by the budget, and flat
       timing fails on any figure outside budget 2 on the top's side. No
       figure needed a new budget.
     - flat-07 and flat-08, 0 figures outside budget 2 in either mode
   * - P-3
     - The plan put the media pins, the south group with the least time inside
       the block (551 ps after the 590 ps budget and 35 ps of uncertainty),
       across the halo on M7. The other 566 south pins do not fit two tracks
       apart on M5 and M7 in the 36 um left beside the halo.
     - medium
     - No pin stands across the keep-out. The pins take M3 as well as M5 and M7,
       two tracks apart, on both edges. Media pins across the halo were tried
       first and overflowed global routing in the strip under the halo (top-19),
       and pins on every track left spacing faults at their vias (top-19).
     - the floorplan check's ``keepout_pins``; signoff-12, both variants routed with no marker
   * - P-4
     - Pins between the halo and ``u_slice_se`` would take the only M5 tracks by
       which that slice's M4 pins beside the halo leave.
     - medium
     - The edge is closed to pins from the slice's edge to 1 um past the halo's
       far side, in both variants.
     - the floorplan check's ``keepout_pins``
   * - P-5
     - With the zone SRAM against the SW station column and the halo beside the
       SE slice, rail pieces in the narrow columns beside them could be left
       without a strap.
     - medium
     - No change needed. The grid stage's connection check finds every shape of
       VDD and VSS connected in both variants, and the sign-off's grid and ir
       checks pass.
     - the floorplan logs and the ``grid`` and ``ir`` checks of signoff-12
   * - P-6
     - The halo and the moved zone SRAM take about a third of the south spine
       that held the DRAM and media logic, and no area was checked before the
       move.
     - medium
     - The first global route of the derivative overflowed at the halo's west
       edge with DRAM pin nets, whose port registers had no room above their
       pins (top-19). The zone SRAM now stands 15.36 um above the south edge,
       leaving a band for them, and the staging register files above it.
     - signoff-12, placement and global route with no overflow
   * - P-7
     - The plan gave the staging channel as 10.8 um on the axis, where the
       layout has 10.648 um, 0.13 um east of it.
     - low
     - No layout change. The channel follows from the register files' snap to
       the placement grid, and the plan's text was wrong.
     - none needed
   * - P-8
     - The allowed positions let the halo reach the die's edge, which removes
       the strip by which the slice's pins below it leave, and let it approach
       the clock trunk on the axis.
     - low
     - The floorplan check requires the halo to be at least 3.5 um from the
       die's edge and inside the named slice's half of the spine, and checks
       every built layout and a bad position.
     - the floorplan check on both variants and on a halo moved onto an SRAM
       (check-03)
   * - G-1
     - At 1 GHz most slice paths that fail by release 1.3's sign-off tables
       start at one register, ``u_pipeline.l1_forward2``, whose clock-to-output
       and buffer tree to 448 row selects take about 220 ps before the first
       gate of the tag compare. 80 of the 90 clock-gate enables are among them.
       The plan named the credit ripple, which is one end.
     - high
     - The forward selects ``l1_forward2`` and ``l1_forward3`` are registered
       once for each way, and each copy drives only its own way's row. The
       same-set loop keeps its one cycle. The clock-gate enables were timed as a
       group of their own after the change and need no further measure.
     - ghz-01 (the tree before the change), ghz-02 (worst placed path moves to
       a tag register file read; gate enables +57.9 ps at 1 GHz), the locked
       bench, coverage and mutants at both levels
   * - G-2
     - The outline and the 52% rule leave about 15 um2 of cells for closure,
       and release 1.3's placement repair took 129.3 um2 at 850 MHz. Release
       1.3's flow asked for 1 GHz closes the slice but places it at 52.9%.
     - high
     - Area-neutral measures first: SLVT cells, which have the footprints of
       the RVT and LVT cells, on logic of failing paths. Each change's placed
       area is stated in both grades. The outline and the rule stay.
     - ghz-01, ghz-02 (placed utilization 52.4% at 850 MHz and 52.0% at
       1 GHz), the own utilization check of both grades
   * - G-3
     - An earlier clock at the tag register files only moves their slack to
       the read-address inputs (``init_done_q`` into ``raddr_in[0]`` has
       +176.0 ps at 850 MHz, so about 0 ps at 1 GHz).
     - medium
     - The register files keep the 50 ps lead of the 850 MHz grade, so no slack
       moves. The same-set loop stays one cycle.
     - ghz-02 (read addresses +239.0 ps at 1 GHz in the routed slice)
   * - G-4
     - SLVT registers have about 12 ps less clock-to-output at FF, against a
       slice worst hold of +9.5 ps and 1,370 scan hops within 20 ps of zero. The
       top's sequential cells alone are 32.5% of its cells, so SLVT registers
       there would break the 32% cap.
     - medium
     - The 1 GHz layout may take SLVT for logic cells only. Scan flops, clock
       gates and latches in SLVT are barred, and the tree builder takes its
       buffers from a list of one flavour for each level and grade (LVT in the
       1 GHz slice, RVT elsewhere). Release 2.0 gave the builder no list, and
       its 1 GHz slice tree came out with 127 SLVT buffers. Hold is repaired at
       both corners after every setup repair that may swap flavours. Hold cells
       are counted by cause at the slice too.
     - ghz-02 (no SLVT register, latch or clock gate; SLVT share and hold at
       FF at each level), tree-01 (tree buffers by flavour at each level and
       grade), ``make hold-cells-slice``
   * - G-5
     - The top's failures at 1 GHz are its own wide counters, not its port
       paths, and ``host_req_valid`` into ``u_ingress.host_req_ready`` misses
       by 14.9 ps under the grade's host budget.
     - medium
     - Measured before any change. In a layout that repairs for 1 GHz the
       counters and the host ready meet, so no RTL change is made at the top.
       The only ends that failed were the scan ports in func under budget 1,
       which budget 2 takes from flat timing.
     - ghz-01 (top after placement), flat-13 and flat-14 (both packages under
       budget 2)
   * - F-1
     - A host request offered while ``rst_n`` falls is accepted at the fourth
       ``clk`` edge that samples ``rst_n`` low and never answered. The core
       reset was a register behind the synchronizer, and each port register
       that it clears saw it one edge later.
     - high
     - The core reset is the stretch register gated with the synchronizer's
       output, so every port register is cleared at the third edge and no
       port takes a transfer after it. The stretch still ends 17 cycles after
       the synchronizer's output rises.
     - ``test=reset_entry``; fault ``reset_entry_late``
   * - F-2
     - With one page's acknowledge held back, the 64th page of its slice after
       it reuses its page number. The newer page's acknowledge then clears the
       older page's lines while their only copy is in DRAM, and a read of
       such a line misses.
     - high
     - A slice opens a page only when no tracker entry holds the number that
       it would get. The tracker's acknowledge comparators make the check, and
       the slice waits while that page is outstanding.
     - ``test=page_reuse``; fault ``page_reuse_number``
   * - F-3
     - A core reset that ends before the core sees ``reg_req`` fall makes the
       core serve the request again, from whatever is then on the bus: a
       ZONE_FREE that firmware never wrote frees a zone, or a CONTROL write
       that the reset undid is made again.
     - high
     - The core side keeps a taken flag that its reset leaves as it is and
       that clears only when the request falls. A taken request is
       acknowledged after the reset without being performed again; a request
       raised during the reset is served after it.
     - ``test=reg_cut``; fault ``reg_cut_served_twice``
   * - F-4
     - The first repair of F-3 marked a request only once it was answered. A
       ZONE_COUNT write cut by a core reset while the allocator performed it
       was performed again after the reset, and since the reset clears
       ZONE_INDEX the second write went to zone 0, so one write changed two
       counts.
     - medium
     - The flag is set when the core takes the request, before any zone
       operation starts. A zone read cut this way returns 0.
     - ``test=reg_cut``
   * - F-5
     - A one-cycle ``reg_rst_n`` pulse two to four ``reg_clk`` edges after the
       host saw ``reg_ack``, with ``reg_req`` already low, makes ``reg_ack``
       high for one cycle after the reset with no request. The acknowledge
       register is cleared only once the synchronizer's output falls, two
       edges after the pin, and the pin is high again before then.
     - medium
     - ``reg_ack`` is gated with a ``reg_clk`` register of ``reg_rst_n`` too,
       which holds it low through the cycle between the pin's rise and the
       fall of the synchronizer's output.
     - ``test=reg_pulse``; fault ``reg_reset_pulse``
   * - F-6
     - A register write whose ``reg_req`` is first sampled at the first or
       second ``reg_clk`` edge of a register reset is passed to the core at
       once, since the register side sees the reset only when the
       synchronizer's output falls, and is served again after the reset. A
       ZONE_FREE of a zone that a waiting page takes in between hands the zone
       to two pages.
     - medium
     - The register side passes a request on only when the pin and its
       register are high too, so such a request is performed once, after the
       reset.
     - ``test=reg_pulse``; fault ``reg_reset_early``
   * - F-7
     - A write whose ``reg_req`` is held high through a register reset that
       came after the core performed it is served again after the reset.
     - low
     - None in the design, which cannot tell such a request from one raised
       during the reset. The interface description states it and tells the
       host to lower ``reg_req`` during a register reset.
     - interface description, section Resets
