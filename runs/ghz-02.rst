Ghz-02: the slice at 1 GHz inside its outline
=============================================

Run ghz-01 showed that release 1.3's flow closes the slice's timing at 1 GHz
but places it at 52.9%, over the 52.5% that the utilization check allows,
because placement repair sizes and buffers the slow paths. Two measures that
cost no area or little were taken, one after the other, each with budget 1 at
the slice ports, and then the slice was closed again under the grade's budget
2. Figures are the flow's unless marked as sign-off's, which come from
``signoff run --only slack,clocks,electrical,power`` on the routed slice.

Cell flavours
-------------

The 1 GHz layout loads the SLVT libraries beside the RVT and LVT ones, and
the tool's setup repair may swap a cell to another flavour of the same
footprint. Synthesis still maps to RVT and LVT, so SLVT comes in only where a
repair asks for it. Scan flops, clock gates, latches and clock inverters in
SLVT are barred (``GRADE_DONT_USE_1ghz`` in ``flow/grade.mk``); plain flops
and latches are barred in every flavour as before. The rows are filled with
each flavour's own filler cells, since fill without SLVT fillers stopped the
first routing run (the log line is in ``tools/README.rst``, section Log
excerpts).

Forward selects
---------------

The ideal-clock worst path ran from ``u_pipeline.l1_forward2``, which drives
the row select of all eight ways. The register and ``l1_forward3`` now have a
copy for each way (commit 8dc1436), 14 more registers. A fresh review of the
change found no functional fault and two faults of record: the comment
overstated what the copies remove (each copy still drives its way's 56 selects
through an inverter and a buffer in the routed slice), and the area was not
stated. Both are taken in below and in the RTL comment.

.. list-table:: Slice at 1 GHz under budget 1
   :header-rows: 1

   * - Figure
     - Release 1.3 (ghz-01)
     - SLVT allowed
     - SLVT and copies
   * - Placed worst setup (``scan_en`` free)
     - -22.9 ps
     - +12.5 ps
     - +18.0 ps
   * - Start of the placed worst path
     - ``l1_forward2``
     - ``l1_forward2``
     - tag register file read
   * - Placed cells, area
     - 16,001, 2679.3 um2
     - 15,654, 2639.3 um2
     - 15,770, 2649.9 um2
   * - Placed utilization
     - 52.9%
     - 52.1%
     - 52.3%
   * - SLVT after placement
     - 0
     - 2,990
     - 2,932 (18.6%)
   * - Worst setup on global routes
     - +9.0 ps
     - +20.8 ps
     - +23.1 ps
   * - Routed worst setup, hold
     - +31.4 ps, +11.7 ps
     - not routed
     - +27.2 ps, +10.2 ps
   * - Sign-off setup, hold
     - not run
     - not run
     - +43.5 ps, +9.0 ps

The SLVT share falls through the later stages, whose repairs give slack back
for power (10.4% of the routed cells).

Budget 2
--------

With budget 2 from flat-11 and flat-12, the slice's side of most ports grows
from 500 ps to 700 to 830 ps, and the routed slice has more slack:

.. list-table:: Slice at 1 GHz under budget 2, against the 850 MHz grade
   :header-rows: 1

   * - Figure
     - 1 GHz
     - 850 MHz, with the copies
     - 850 MHz, release 1.3
   * - Placed cells, area
     - 15,292, 2632.3 um2
     - 15,750, 2653.7 um2
     - 15,533, 2644.4 um2
   * - Placed utilization
     - 52.0%
     - 52.4%
     - 52.2%
   * - Routed worst setup, hold (flow)
     - +40.7 ps, +8.6 ps
     - 
     - 
   * - Sign-off setup, hold
     - see signoff-15
     - +55.2 ps, +8.8 ps
     - +44.4 ps, +9.5 ps
   * - SLVT of routed cells
     - 1,027 (6.4%)
     - 0
     - 0
   * - Hold cells (``make hold-cells-slice``)
     - 747, 49.6 um2
     - 1,555, 92.3 um2
     - 1,666, 99.9 um2
   * - Clock arrival of the registers at SS
     - 188.9 to 202.6 ps
     - 254.3 to 285.6 ps
     - 248.9 to 286.4 ps

The copies cost 9.1 um2 of placed cells at 850 MHz (0.2 points of
utilization) and 10.6 um2 at 1 GHz under budget 1. At 850 MHz the slice's
sign-off hold figure is 0.7 ps lower than release 1.3's, since hold repair of
the changed netlist ends at a different worst path. It stays above 0 ps, and
the slice keeps 13 ps of margin in the flow.

Where the slack lies
--------------------

The routed 1 GHz slice under budget 2 at SS in func, by ``scripts/slice_groups.tcl``:

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - Worst at 1 GHz
     - Worst at 850 MHz
   * - Clock-gate enables
     - 90
     - +57.9 ps
     - +56.6 ps
   * - Tag register file read addresses
     - 56
     - +239.0 ps
     - +157.3 ps
   * - Tag register file write inputs
     - 1,088
     - +167.0 ps
     - +212.1 ps
   * - Page SRAM inputs
     - 296
     - +224.4 ps
     - +174.7 ps

The register files keep the 50 ps lead of the 850 MHz grade. Their read
addresses have over 150 ps in both grades, so the lead takes nothing from
them, and no earlier clock was needed.
