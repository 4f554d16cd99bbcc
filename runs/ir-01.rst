ir-01: the top's static drop with the slices' current spread
=============================================================

Cause
-----

The command's IR check of the top reads 4.38% on VSS and 1.45% on VDD at every
slice (signoff-03 and signoff-05). Its current file shows each slice's 114 mA
drawn at one node in the middle of each of its 17 M6 supply pins, which span
the slice's width. The nearest M7 strap of the top lies 0.13 um from that point
on VDD and 5.3 um from it on VSS, so on VSS the current runs along the
0.288 um M6 strap: 130 mA of lateral M6 current in the NW slice against 24 mA on
VDD, about 20 mV. The slice draws its current into those straps from its own M5
straps, every 5.4 um along the whole width.

Check
-----

``make check-ir-top`` reads the top's final DEF with the kit's and the slice's
LEFs and solves each net in the same solver as the command, fed at the top's M9
pins, with the layer resistances of the kit's RC table and each instance's
power from the command's power table (each slice 79.8 mW of its own run, each
macro the limits' figure added). Each slice is replaced by a stand-in of its
outline whose M6 supply straps are cut into 22 pieces of about 5.5 um, each a
pin of its own, so that each piece draws 1/374 of the slice's current on each
net. A run takes about 2.5 minutes on 2 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - VDD
     - VSS
     - Result
   * - top-13, power of signoff-05, spread
     - 1.074%
     - 1.237% at ``u_stage.g_rf[1]``
     - PASS
   * - top-09, power of signoff-03, spread
     - 1.075%
     - 1.239%
     - PASS
   * - top-09, spreading off
     - 1.448%
     - 4.378%, 30.65 mV
     - FAIL, as the command (4.3819%, 30.673 mV)
   * - top-09, the 12 VSS M7 straps over u_slice_nw removed
     - 1.075%
     - solver stops on the open net
     - FAIL
   * - top-09, VSS fed from one M9 strap
     - 1.075%
     - 117.5%
     - FAIL
   * - power table older than the layout
     - not solved
     - not solved
     - FAIL

With the spreading every piece of every slice strap passes 0.3048 mA, and the
slices drop 0.36% to 0.92% on VSS. The worst point is then the top's own stage
register files.
