top-05: placement with the second slice views
=============================================

Cause
-----

The slice views were rewritten for a 123.606 x 90.720 um slice, so the die
shrank to 319.356 x 186.912 um. Placement was repeated on the current top
netlist.

Result
------

.. list-table::
   :header-rows: 1

   * - Run
     - Die (um)
     - WNS (ns)
     - TNS (ns)
     - Cells
     - Utilization of the spine rows
   * - top-03
     - 325.836 x 186.912
     - 0.042
     - 0.000
     - 19,785
     - 36.6%
   * - top-05
     - 319.356 x 186.912
     - -0.061
     - -0.112
     - 19,911
     - 36.8%

Three endpoints miss, all in u_reg_port.dirty_total, from
u_station_sw.spine_dirty_lines[1]:

::

    u_station_sw.spine_dirty_lines[1]$_DFF_P_/QN   108.6 ps
    14 FAx1 stages with their inverters             1061 ps
    u_reg_port.dirty_total[12]$_DFF_P_/D            arrival 1169.9, required 1108.6
    slack -61.263 (VIOLATED)

The path is a ripple adder over the four slices' dirty-line counts and almost
all logic. The station register drives 5.3 fF of wire and pins, which gives
108.6 ps from its clock. Every top port and slice pin meets its budget, and
global routing found no overflow.

Fed from the M9 straps, with 40 mW for each slice (its SRAMs' 28 mW and a
margin for logic) and the spine's own power at the tool's default activity,
the static drop is 0.85% on VDD and 0.91% on VSS against the top's 1.5%. This
is an estimate until the slices' power figures and the workload's activity
exist.

Open
----

DIRTY_LINES is a status register, so the sum can take a second cycle: the RTL
should register the partial sums of two slices each. The flow did not run
timing repair at this stage, and no clock tree exists yet, so the figures use
ideal clocks.
