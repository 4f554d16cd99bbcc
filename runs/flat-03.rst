flat-03: flat timing per slice port, copy and top port in both modes, budget 1
==============================================================================

``make flat-timing FLAT_TOP_DIR=build/routed/top_final
FLAT_SLICE_DIR=build/routed/slice_final`` read copies of the routed top of
top-13 (netlist and parasitics of 18:41) and the routed slice of slice-11
(14:42), each copy's parasitics by its instance path. Each mode and corner is
timed in a session of its own, setup at SS and hold at FF, with the top's func
and shift constraints, and the two modes run side by side. The four sessions
took 16 s together. The slice ports are timed under budget 1 (588 ps and 0 ps
in func, 3.0 ns and 0 ps in shift).

Cause and fix
-------------

In flat-02 the top's port delays counted from the mean clock arrival over
every register that clk reaches. Flat, these include the slices' registers,
so ``scan_in[4]`` read -4.5 ps of hold at FF. The constraints are now read as
before the tree, so that no port delay takes a reference register, and every
port delay is set again against the spine register nearest the mean of the
spine's own registers at that corner, as in the top's own sign-off. The
session writes the constraints back and stops unless every port delay names
that register, and stops on a top port path whose clock network delay is not
that register's arrival. Both stops were seen, once with the port delays not
set again (a port delay without a reference register) and once with the
reference arrival moved by 5 ps (``dram_rd_addr counts from 268.725 ps``).

.. list-table:: Mean register arrival of clk and the spine's reference (ps)
   :header-rows: 1

   * - Registers
     - SS
     - FF
   * - all 24,155, flat
     - 431.1
     - 238.1
   * - the top's own 7,695
     - 435.1
     - 249.8
   * - reference register, early:late
     - 400.4:469.8
     - 230.8:268.7
   * - u_slice_ne, nw, se, sw (4,115 each)
     - 427.5, 427.4, 430.4, 431.4
     - 231.5, 231.6, 233.4, 234.2

The reference is ``u_station_se.spine_pg_data[86]`` at SS and
``u_zone_alloc.applied_kind[1]`` at FF. reg_clk reaches only the spine's 43
registers (mean 451.4 ps at SS and 231.2 ps at FF). The means are equal in both
modes. The SRAMs and register files are left out of every mean.

.. list-table:: Design worst slack (ps), func mode
   :header-rows: 1

   * - Run
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - flat-02
     - 47.0
     - 28.3
     - 339.2
     - -4.5
   * - flat-03
     - 47.0
     - 31.2
     - 339.2
     - 6.5

``scan_in[4]`` now has 6.6 ps of hold at FF, and the design's worst hold is
6.5 ps inside the zone allocator.

Results
-------

Every slack of every section is non-negative in both modes, and the table
check passes with 8 design, 48 copy, 528 slice port and 144 top port rows.

.. list-table:: Worst slack per section (ps)
   :header-rows: 1

   * - Section
     - func setup SS
     - func hold FF
     - shift setup SS
     - shift hold FF
   * - design
     - 47.0
     - 6.5
     - 3700.6
     - 6.5
   * - slice copies, inside
     - 56.5
     - 9.0
     - 8880.5
     - 9.0
   * - slice copies, in and out
     - 116.9
     - 30.6
     - 4528.9
     - 30.6
   * - slice ports
     - 116.9 (``scan_out``)
     - 30.6 (``sts_dirty_lines``)
     - 4528.9 (``scan_out``)
     - 30.6 (``sts_dirty_lines``)
   * - top ports
     - 47.0 (``reg_addr``)
     - 6.6 (``scan_in``)
     - 3700.6 (``reg_ack``)
     - 6.6 (``scan_in``)

Hold at FF reads the same in both modes, row for row, with two exceptions.
``scan_in`` of the copies is launched by the top's lockup latches half a
period before capture, which is 5.0 ns in shift. The inputs ``reg_addr``,
``reg_wdata`` and ``reg_write`` have no hold path in func, where the crossing
from reg_clk has none, and 26.3 ps or more in shift, where both clocks are the
same shift clock.

The external figure tells where budget 1 is more optimistic than flat timing,
that is, where it lies above the budget for setup or below it for hold:

- ``scan_in`` setup, up to 760.2 ps in func (u_slice_se) and 5172.2 ps in
  shift, because the top's lockup latches launch on the falling edge. Flat
  slack is still 166.0 ps in func.
- ``scan_out`` setup, up to 671.7 ps in func (u_slice_se) and 5083.7 ps in
  shift, into the lockup latches.
- Hold of the outputs ``pg_data`` (-38.7 ps, u_slice_ne), ``sts_dirty_lines``
  (-27.9 ps), ``scan_out`` (-22.6 ps), ``sts_init_done`` (-18.6 ps) and
  ``pg_valid`` (-1.3 ps). The flat hold slack of these is 30.6 ps or more.

Every other port lies within budget 1 in every copy. The largest functional
input arrival is 285.1 ps (``lk_req_id``, u_slice_nw), and the largest output
delay that the top leaves is 195.9 ps (``lk_credit``, u_slice_nw).

The split of input paths differs from flat-02, because the reports now list
the input pins of cells. The crossing is the first cell pin inside the copy,
so the input buffer of the slice counts inside and the wire across the edge
outside.

Tables
------

The tables below were written from this run's table by
``scripts/flat_tables.py``.

.. include:: flat-03-tables.rst

Bad inputs
----------

The table check was run (``make flat-timing-check FLAT_TABLE=...``) on edited
copies of the table. It failed on a deleted hold row of ``lk_req_tag``
(``missing row``), on a slack of ``1O.5`` (``no slack in row 475``), on a table
without its copy rows (48 rows missing), on a row with a 15th field and on a
missing means file. A slack changed to -3.0 ps is listed as negative and
fails only with FLAT_REQUIRE_POSITIVE=1. The table generator stops on the
deleted row, the non-number, the missing copy rows, the 15th field and a
missing file.

Not checked
-----------

- The sign-off's own mean, in OpenROAD, also takes in the top's 32 lockup
  latches at their falling edge. They would move the spine's mean by 0.06 ps
  at SS and 0.04 ps at FF and are left out here.
- The port paths of the register port in func are timed by
  ``set_max_delay -ignore_clock_latency`` and show no clock network delay, so
  the path check above does not cover them. The written constraints do.
- The external figure is read from the path of least slack of each port, and
  another bit of a bus can have a larger (setup) or smaller (hold) figure.
- The figure counts from each copy's mean, while a port delay with a
  reference register counts an input from that register's late arrival for
  setup and early arrival for hold, and an output the other way round, with
  pessimism removal on the output paths only (as the top port paths of this
  run show). The slice's own sign-off also adds the driving cell and load of
  its constraints. For the spine's reference in this run the late arrival lies
  34.7 ps after the mean at SS and the early one 19.0 ps before it at FF.
