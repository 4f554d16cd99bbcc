Top-21: the spine clock tree of the two packages
================================================

The top's clock stage builds the spine's tree from the ``clk`` pin on the north
edge, then hangs it behind ``clock_spine`` at the die centre and balances it
against the four slice branches. In release 1.2 the derivative's spine
registers took the clock at 454.8 ps on average at SS against 394.5 ps in the
release package, and its slice pins at 180 to 184 ps against 152 ps, because
the balance had to put eight delay buffers ahead of the slice branches instead
of four. This record finds where the derivative's tree loses the time and
takes it out at the clock tree stage. The trees were read from both variants'
``cts.odb`` on placement estimates and from ``final/wab_top.odb`` with the SS
and FF SPEF, at commit 9521d4e.

Cause
-----

The derivative's tree is not longer where its registers are. Its 7728 flops
lie 63.0 um from ``clock_spine`` on average against 65.6 um, and the farthest
129.7 um against 129.3 um. The stations keep their distances within about
10 um either way, the zone allocator is 6 um nearer and the register port 34 um
nearer. The time is lost in the two cells right below ``clock_spine``:

- The tree builder leaves its root buffer at the ``clk`` pin, so behind
  ``clock_spine`` the clock runs 98 um north to it and back south. The builder
  sized it BUFx12f in the release package and BUFx5 in the derivative, where it
  drives 83 um instead of 66 um. It takes 53 ps against 35 ps, and its edge at
  the next buffer's input is 57 ps against 29 ps.
- The next buffer is a BUFx12 with 122 um of net in the derivative and a
  BUFx16f with 170 um in the release package. With the slower edge at its input
  it takes 58 ps against 39 ps.

Below these two cells the trees differ by 6 to 7 ps on average. The zone
allocator's 3226 flops, 42 % of the spine's, have one cell more in the
derivative (seven between ``clock_spine`` and the flop against six), since
their gate stands 16 um from the branch point (65 um in the release package)
and the builder pads it with a BUFx12f of 32 ps. Their arrival past the second cell is 8.5 ps later for it.
The derivative's tree also has fewer, fuller leaves (191 leaf drivers of 43.7
flops on average against 228 of 37.0, largest slew at a flop 67.6 ps against
51.4 ps), which costs no leaf delay. The SRAM and port taps do not explain the
difference either: they make the release package's spine registers 15.8 ps
later, because ``port_clock_1`` at the south edge hangs on its second-level
net, and the derivative's only 5.7 ps later.

.. list-table:: Mean clk arrival of the spine's flops at SS along the tree, final layout with SPEF (ps)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Stage
     - Release package
     - Derivative
     - Difference
   * - ``clock_spine`` output
     - 115.2
     - 120.7
     - +5.5
   * - root buffer at the ``clk`` pin, wire up and cell
     - +45.0
     - +68.9
     - +23.9
   * - next buffer, wire down and cell
     - +44.4
     - +68.6
     - +24.2
   * - rest of the tree to the flop
     - +189.8
     - +196.6
     - +6.8
   * - flops
     - 394.5
     - 454.8
     - +60.3

On the clock stage's estimates the same steps read +2.4, +17.1, +20.5 and
+6.1 ps, 46.0 ps in all. The builder reports the difference itself, before any
of the flow's own steps:

.. code-block:: text

   release     CTS-0901  Latency 256.9 - 276.7 ps, skew 19.8 ps, largest slew at a register 51.4 ps, wire 10222 um
   derivative  CTS-0901  Latency 300.8 - 321.9 ps, skew 21.1 ps, largest slew at a register 67.6 ps, wire 9980 um

The latest groups are the stations, the register port and the core reset in
both packages, all within 9 ps of each other at SS (452.5 to 460.8 ps in the derivative,
400.6 to 404.3 ps in the release package). The register port is the latest
group of the derivative although it lies 11 um from ``clock_spine``, so no far
group sets the depth. Only the port-clocked ingress and DRAM fill registers
come earlier, as the port clock taps intend.

Fix
---

``flow/top/cts.tcl`` now takes the builder's root buffer out after the tree is
built and has ``clock_spine`` drive its loads. This saves the 98 um detour and
the root's delay in both packages, more in the derivative. Before the SRAM and
port taps the spine registers came 55.6 ps earlier in the release package
(387.5 to 331.9 ps at SS) and 89.2 ps earlier in the derivative (444.6 to
355.4 ps). Both trees then come out ahead of the slices, and the balance puts
one delay buffer ahead of ``clock_spine`` instead of delay buffers ahead of
the slice branches.

.. code-block:: text

   derivative  cts: root buffer clkbuf_0_clk (BUFx5_ASAP7_75t_R) at the clk pin taken out, the spine branch drives its loads
               cts: balance step 0, slices 29.1 ps (ss) and 15.7 ps (ff) after the spine registers
               cts: balance step 1, slices -2.3 ps (ss) and 0.1 ps (ff) after the spine registers
   release     cts: root buffer clkbuf_0_clk (BUFx12f_ASAP7_75t_R) at the clk pin taken out, the spine branch drives its loads
               cts: balance step 0, slices 40.0 ps (ss) and 18.2 ps (ff) after the spine registers
               cts: balance step 1, slices 8.7 ps (ss) and 2.7 ps (ff) after the spine registers

.. list-table:: Clock tree stage before and after (``make top-cts``, one variant at a time, 4 threads)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Release before
     - Release after
     - Derivative before
     - Derivative after
   * - Spine registers, SS (ps)
     - 397.4
     - 377.2
     - 445.6
     - 392.2
   * - Spine registers, FF (ps)
     - 230.4
     - 212.8
     - 250.9
     - 217.6
   * - Slice pins, SS (ps)
     - 152.6 to 153.9
     - 125.2 to 125.9
     - 179.2 to 179.9
     - 127.5 to 128.4
   * - Slice pins, FF (ps)
     - 86.6 to 87.5
     - 73.4 to 73.9
     - 100.2 to 100.7
     - 74.8 to 75.5
   * - Slices after the spine before balance, SS and FF (ps)
     - -15.7, -17.4
     - +40.0, +18.2
     - -60.1, -35.8
     - +29.1, +15.7
   * - Balance delay buffers
     - 4, ahead of the slices
     - 1, ahead of the spine
     - 8, ahead of the slices
     - 1, ahead of the spine
   * - ``reg_clk`` delay buffers
     - 14
     - 12
     - 16
     - 13
   * - WNS at SS (ps)
     - -0.0
     - +1.5
     - +1.0
     - -1.0 (TNS -1.0)
   * - Worst hold at SS (ps)
     - 12.6
     - 13.2
     - 24.8
     - 18.6
   * - Worst hold at FF (ps)
     - 6.8
     - 4.4
     - 7.5
     - 5.0
   * - Hold buffers, func repair
     - 2573
     - 2579
     - 2673
     - 2866
   * - Hold buffers, shift repair
     - 324
     - 253
     - 525
     - 311

The derivative's spine registers now lie 15.0 ps after the release package's
at SS and 4.8 ps at FF, and 5.2 ps before the release package's as built in
release 1.2. Of what remains below ``clock_spine``, about 7 ps is the
derivative's BUFx12 at the branch point and 6 ps lies below it, most of it the
zone allocator's padding buffer.

Two other changes were tried on the tree alone and dropped. A BUFx16f root
(``-root_buf``) made the release package's spine registers 20.3 ps later
(407.8 ps at SS) and the derivative's only 23.8 ps earlier. Building the tree
from ``clock_spine_out`` with ``-clk_nets`` left the gated branches unbuffered
(all 3077 zone allocator flops on one gate, latency up to 2.3 ns).

Open at the time
----------------

Only the clock tree stage was run here. These results of that stage were
taken up in run top-22:

- The derivative's setup at SS was -1.0 ps on ``u_station_ne.down_inv[177]``
  into ``u_slice_ne``, and worst hold at FF fell to 4.4 and 5.0 ps on station
  registers into the slice pins, below the repair's 8 ps margin at the time.
- The derivative's ``scan_out[0]`` net from ``u_slice_sw`` failed max slew,
  330 ps against 320 ps; the scan-out buffers now stand beside the slice pins.
- Flat timing had found the release package's slice copies 27.4 to 31.4 ps
  late at SS (flat-07); the balance on the slices' insertion at the pin's
  transition put them within 15 ps (signoff-13).
