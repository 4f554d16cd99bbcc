flat-02: flat timing and clock arrival of top-13 under budget 1
================================================================

``make flat-timing`` and ``make flat-clock`` read the routed top of top-13 with
the four copies of the routed slice of signoff-04, each copy's parasitics by
its instance path, with the flow's extraction. Flat timing runs both corners in
one session (56 s), the clock check one corner a session (45 s for both).

Timing
------

.. list-table:: Worst slack (ps)
   :header-rows: 1

   * - Scope
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - design
     - 47.0
     - 28.3
     - 339.2
     - -4.5
   * - each slice copy
     - 56.5
     - 36.9
     - 339.2 to 345.8
     - 9.0

Every slice port group meets setup and hold at both corners under budget 1.
The closest are the ``sts_`` outputs (hold 30.6 ps at FF, u_slice_ne), the
``pg_`` outputs (38.2 ps, u_slice_sw) and the scan outputs (42.3 ps,
u_slice_ne). The ``pg_`` and ``sts_`` outputs again need less than nothing
outside for hold (external -18.4 and -28.0 ps at FF), so budget 2 gives them a
negative minimum.

The design's one negative figure is hold at FF from ``scan_in[4]`` to
``u_station_se.spine_dirty_lines[1]``, -4.5 ps. The top constraints count
its input delay from the mean clock arrival, which flat timing takes over the
slices' registers as well: 238.1 ps at FF against 249.8 ps over the top's own. The top's
own sign-off (signoff-05) counts it from its own registers.

Clock arrival
-------------

.. list-table:: Mean register arrival of clk (ps)
   :header-rows: 1

   * - Group
     - SS
     - FF
   * - top, 7,695 registers
     - 435.1 (skew 61.0)
     - 249.8 (skew 25.4)
   * - u_slice_ne, against the top
     - -7.7
     - -18.3
   * - u_slice_nw, against the top
     - -7.7
     - -18.2
   * - u_slice_se, against the top
     - -4.7
     - -16.4
   * - u_slice_sw, against the top
     - -3.8
     - -15.6
   * - all 24,155 clk registers, skew
     - 79.3
     - 48.4

Each copy lies within the 30 ps bound of the specification at both corners,
so flat-clock passes. On top-09, balanced to the timing view's latest slice
register, the same check failed with every copy 31 to 36 ps early.

Bad inputs
----------

The clock check was seen to fail on the top of top-09 (every copy 31 to 36 ps
early), on a missing slice netlist, on a slice SPEF with one clock net taken
out, on a table with a figure changed to ``nan`` and a row deleted, and with
u_slice_se's clock cells derated by 1.3 (47.8 ps late at SS). With all four
copies derated by 1.1 it passes.
