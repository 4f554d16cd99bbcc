slice-01: first placement of the slice RTL
==========================================

Cause
-----

The slice RTL elaborated for the first time, with 13 source files. The flow had
been brought up on a stand-in netlist with the slice's ports and macros
(slice-00).

Result
------

Synthesis gave 12,062 cells, 3,664 of them registers. After the scan swap the
standard cells take 2,177.5 um2, so the outline is set by the macro arrangement
(one row of tag register files, one row of page SRAMs) and not by the 52% rule.

.. code-block:: text

   floorplan: die 137.646 x 96.120 um, core 135.486 x 93.960 um, utilization 30.7%
   scan swap: 3664 flops replaced by scan flops
   scan stitch: 3664 scan flops in 8 chains (458 each)
   worst slack max 110.86  (ps, SS, derated, ideal clock)
   worst slack min -11.44
   place: 13167 standard cells, 2284.6 um2 without taps

The early sign-off run on this placement failed its SDC check twice: the clock
port had no driving cell, and the early ``-cell_check`` derate on the macros
shortened their hold checks by 10%.

Fix
---

Every input, the clock included, is now driven by ``BUFx2_ASAP7_75t_R``. The
macros keep a late check derate only. After the fix the early run passed its
lock, placement (taps), exceptions, constrained and sdc checks in both modes.
