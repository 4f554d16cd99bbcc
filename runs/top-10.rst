top-10 to top-13: the top's misses of signoff-03
================================================

Cause
-----

The first whole sign-off of the top (signoff-03) failed on crossings,
structure, equivalence, hold in shift mode and static drop. Runs top-10 to
top-13 each went from synthesis or from the tree to the GDS on the slice of
signoff-04, on 4 threads, in about four minutes each. The checks named below
were run alone on each result with their own output folders.

Changes and results
-------------------

.. list-table::
   :header-rows: 1
   :widths: 10 40 12 12 26

   * - Run
     - Change
     - Setup SS (ps)
     - Hold FF (ps)
     - Sign-off checks run
   * - top-10
     - ``ack_core`` in front of the acknowledge synchronizer (RTL); the stitch
       drops the 19 placement buffers left without a driver; 30 ps shift hold
       margin from ``reg_clk`` to ``clk``; structure and crossing entries
     - +59.8
     - +8.5
     - structure, crossings, equiv, rtl pass; hold in shift mode -31.6 ps at
       FF on 75 endpoints
   * - top-11
     - shift hold margin 80 ps
     - +45.8
     - +7.8
     - hold in shift mode -30.4 ps at FF on 124 endpoints
   * - top-12
     - shift hold buffers kept as dont_touch, margin 40 ps; the spine balanced
       to the slices' mean register arrival
     - -7.5
     - +5.6
     - flat clock balance passes
   * - top-13
     - margin 20 ps
     - +47.2
     - +6.5
     - slack passes in both modes at every corner; flat clock balance passes

Figures for setup and hold are the flow's own, on its extraction.

Findings
--------

- The crossings check found the acknowledge synchronizer fed by a decode of
  the core's state (``state == ACK``), two foreign bits into one first stage.
  A flop of its own, set and cleared with the state, now feeds it.
- Equivalence compared the slices' ``scan_in`` pins, which the stitch rewires
  through lockup latches. With those pins held at 0 beside ``scan_en``, as the
  slices ignore them in func mode, equiv and rtl pass. The 13 undecided
  ``u_reg_port.dirty_total`` registers of signoff-03 were decided once the
  differences at the slice pins were gone.
- Raising the shift-mode hold margin did not help. The route stage's func
  setup repair removed the shift hold buffers again, because func has no
  hold check on the register port's crossings: ``reg_wdata[12]`` had seven
  hold buffers after the tree and none after routing. Marked dont_touch, they
  stay. Those paths also carry the register reads, whose func budget is 1 ns
  inside the block, and with a 40 ps margin the read path from
  ``reg_addr[11]`` to ``u_reg_port.read_data[31]`` missed setup by 7.5 ps. At
  20 ps both modes meet.
- The flat clock check measured every slice copy's registers 31 to 36 ps
  early against the top's on the top of top-09. The timing view's
  ``max_clock_tree_path`` (319.3 ps at SS) is the latest slice register, while
  the mean is 286.6 ps. Balanced to the mean, the copies lie 3.8 to 7.7 ps
  early at SS and 15.6 to 18.3 ps early at FF (flat-02). The top then needs
  4,833 hold buffers instead of 8,124 (top-11), since its input ports reach
  earlier registers.

Clock tree of top-13
--------------------

.. list-table::
   :header-rows: 1

   * - Corner
     - Slice clock pins (ps)
     - Inside the slices, mean (ps)
     - Spine flops, mean (ps)
     - Spine flops, spread (ps)
   * - SS
     - 131.5 to 133.5
     - 286.6
     - 435.1
     - 61.0
   * - FF
     - 76.5 to 78.2
     - 149.4
     - 249.8
     - 25.4

Top-13 has 27,018 standard cells of 4,756.2 um2 without fill and taps, with
32 lockup latches, 329 clock buffers and 4,833 hold buffers, and routes with
no marker.
