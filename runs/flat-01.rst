flat-01: flat timing of the assembly under budget 1
===================================================

Setup
-----

``wab_top`` was linked with its four ``wab_slice`` copies (u_slice_ne,
u_slice_nw, u_slice_se, u_slice_sw) as their routed netlists, not as the
slice's timing model, and timed at SS and FF in one session with two corners.
The inputs were the routed slice (netlist and parasitics of 14:42) and the
routed top of 16:02. The top parasitics were
read once for the top and the slice parasitics once for each copy by its
instance path. The top constraints were read with the clock tree taken as
built and all clocks propagated, with their 5% derates on cells and nets and
10% on the top's macros. The slice's own macros got the same 10% as the slice
constraints give them, since the top constraints do not name them. The
functional mode holds scan_en low.

The run is ``make flat-timing`` and takes 30 to 45 s on 4 threads. It writes the
table build/flat/flat_timing.csv, the worst paths of the design and of each
copy, and the list of drivers without parasitics. Those 278 drivers are tie
cells, unused register file outputs and unloaded repair buffers, and none has
a load. A net across the slice edge is timed with both halves: the driver of
``pg_data[82]`` in u_slice_ne sees 1.98 fF at FF, 0.14 fF of slice wire, 1.29
fF of top wire and the flop's pin.

Results
-------

.. list-table:: Worst slack (ps)
   :header-rows: 1

   * - Scope
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - design
     - 46.0
     - 21.5
     - 331.7
     - -7.4
   * - u_slice_ne
     - 56.5
     - 36.9
     - 334.4
     - 9.0
   * - u_slice_nw
     - 56.5
     - 36.9
     - 331.7
     - 9.0
   * - u_slice_se
     - 56.5
     - 36.9
     - 333.6
     - 9.0
   * - u_slice_sw
     - 56.5
     - 36.9
     - 334.2
     - 9.0

The design's worst setup, 46.0 ps, is the register port's path from
``reg_addr[11]`` on reg_clk, outside the slices, as in the top's own run
(45.4 ps). A copy's figure is the worst path that ends in it or starts from it. In
every copy this is an inner path (setup from ``l2_allocate_index`` to
``l2_dirty_decrement``, hold inside the packer), 11.5 ps worse in setup and
2 ps better in hold than the slice's own sign-off.

The only negative figure is hold at FF, -7.4 ps (total -93.1 ps), from the
top input ``host_req_data[116]`` to ``u_ingress.held_data[116]``. It is not a
path of the slices. The top constraints count port delays from the mean clock
arrival over all registers that clk reaches, and flat this includes the
slices' registers. The mean moves 24.0 ps earlier at SS and 21.4 ps at FF
against the top's own run, where the same hold is 7.3 ps. The sign-off of the
top times the slices by their model and is not affected.

Port groups
-----------

Each row is the worst path through the group's pins of one direction, over
the four copies. Outside and inside split the data path of that path at the
slice edge, with the wire across the edge counted outside. The external
figure is the port delay, from the copy's mean clock arrival, that would give
the slice alone the same slack. For setup it is the largest over the copies
and for hold the smallest. Budget 1 gives 588 ps (max) and 0 ps (min).

.. list-table:: Slice port groups, worst copy (ps)
   :header-rows: 1

   * - Group
     - Setup SS
     - Outside / inside
     - External max
     - Setup FF
     - Hold SS
     - Hold FF
     - External min FF
   * - lk\_ in
     - 644.6
     - 244.9 / 89.3
     - 354.7
     - 884.8
     - 154.8
     - 85.7
     - 82.3
   * - lk\_ out
     - 647.3
     - 302.1 / 156.8
     - 303.7
     - 919.1
     - 179.7
     - 59.0
     - 25.1
   * - rd\_ in
     - 714.5
     - 214.9 / 91.2
     - 295.7
     - 926.0
     - 208.1
     - 100.9
     - 90.2
   * - rd\_ out
     - 646.8
     - 297.8 / 180.6
     - 314.2
     - 921.8
     - 182.9
     - 58.7
     - 21.2
   * - fill\_ in
     - 690.4
     - 213.9 / 1.5
     - 276.1
     - 909.3
     - 163.8
     - 78.4
     - 67.8
   * - pg\_ in
     - 746.9
     - 172.1 / 68.1
     - 242.7
     - 941.2
     - 187.1
     - 90.8
     - 67.3
   * - pg\_ out
     - 629.3
     - 223.6 / 230.2
     - 242.2
     - 913.5
     - 115.0
     - 37.5
     - -49.8
   * - ack\_ in
     - 706.0
     - 236.6 / 87.8
     - 307.8
     - 923.1
     - 175.2
     - 85.0
     - 69.0
   * - cfg\_ in
     - 717.5
     - 163.8 / 143.3
     - 242.0
     - 924.6
     - 197.1
     - 94.8
     - 79.9
   * - sts\_ out
     - 602.3
     - 43.3 / 426.7
     - 68.9
     - 865.1
     - 177.2
     - 57.7
     - -4.7
   * - rst_n in
     - 507.1
     - 158.3 / 336.2
     - 236.6
     - 793.0
     - 159.1
     - 82.2
     - 66.7
   * - scan\_ in
     - 144.7
     - 132.8 / 146.4
     - none
     - 331.7
     - 728.7
     - 653.8
     - none
   * - scan\_ out
     - 133.9
     - 45.0 / 331.3
     - none
     - 356.1
     - 140.3
     - 48.5
     - none

The external figure is given only for paths between edge-triggered registers
of clk. The worst fill\_ setup path ends at the fill clock gate, 1.5 ps
inside, so its figure comes from the next copy. The scan paths start or end
at the top's lockup latches and have none. The figures of every copy are in
the table, and each row's path in build/flat/ports.

For budget 2
------------

Every functional port group meets setup with 500 ps or more to spare, and
none uses more than 355 ps of the 588 ps that budget 1 keeps outside (lk\_
inputs the most, sts\_ outputs 69 ps). The scan paths, which run to and from
the lockup latches in half a cycle, keep 134 ps. The worst copy's external
figure plus 50 ps gives the port delays below, which move the split towards
the inside for every functional group.

.. list-table:: Port delays that the flat figures give, with 50 ps margin (ps)
   :header-rows: 1

   * - Group
     - Budget 1 max
     - Flat max (SS)
     - Budget 2 max
     - Budget 1 min
     - Flat min (SS, FF)
     - Budget 2 min
   * - lk\_ in
     - 588
     - 354.7
     - 405
     - 0
     - 82.3
     - 32
   * - lk\_ out
     - 588
     - 303.7
     - 354
     - 0
     - 25.1
     - -25
   * - rd\_ in
     - 588
     - 295.7
     - 346
     - 0
     - 90.2
     - 40
   * - rd\_ out
     - 588
     - 314.2
     - 364
     - 0
     - 21.2
     - -29
   * - fill\_ in
     - 588
     - 276.1
     - 326
     - 0
     - 67.8
     - 18
   * - pg\_ in
     - 588
     - 242.7
     - 293
     - 0
     - 67.3
     - 17
   * - pg\_ out
     - 588
     - 242.2
     - 292
     - 0
     - -64.9
     - -115
   * - ack\_ in
     - 588
     - 307.8
     - 358
     - 0
     - 69.0
     - 19
   * - cfg\_ in
     - 588
     - 242.0
     - 292
     - 0
     - 79.9
     - 30
   * - sts\_ out
     - 588
     - 68.9
     - 119
     - 0
     - -4.7
     - -55
   * - rst_n in
     - 588
     - 236.6
     - 287
     - 0
     - 66.7
     - 17
   * - scan\_ in
     - 588
     - none
     - 588
     - 0
     - none
     - 0
   * - scan\_ out
     - 588
     - none
     - 588
     - 0
     - none
     - 0

For hold the inputs arrive at least 66 ps after the mean, so their minimum of
0 was safe. Four output groups need a negative minimum, pg\_ the most. The
spine captures pg\_ data up to 65 ps later than budget 1 assumes, since its
registers are clocked later than the slice's mean and the wire outside is
short. Flat, pg\_ still holds by 37.5 ps at FF, but the slice alone saw that
hold about 50 ps too easily. The scan groups keep budget 1 in this mode,
since their figures do not apply to latches.

Not done
--------

- The TT corner and the shift mode.
- The top's port paths were not put back on the spine's own mean arrival, so
  the top's own hold at FF reads 21.4 ps worse here than in its run.
- The external figures leave out the driving cell that the slice constraints
  put on every input, and count the wire across the edge outside.
- Slack is listed by port group and copy, not by single port.
- The budget 2 delays above are figures for the next closure, and no
  constraint was changed.
