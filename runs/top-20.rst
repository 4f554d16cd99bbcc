top-20: the derivative's shift hold at the register port
========================================================

The second clean ``make signoff`` of release 1.2 (commit 07c5a68) gave SIGNOFF
PASS for ``wab_slice`` and ``wab_top``, with the release package's checks, flat
timing and hand-off passing, but failed ``wab_top_se`` on slack:

.. code-block:: text

   FAIL  slack        35 of 36 items passed
         fail hold/shift/FF: -0.006512 ns (at least 0), reg_write to u_reg_port.zone_op_kind[1]$_DFFE_PP_/D; 5 of 16812 endpoints miss

The path is a register-port input, counted from a ``reg_clk`` reference
register, into a ``clk`` register, which only shift mode times as
synchronous. The reference register took the clock at 222 ps at FF and
``zone_op_kind[1]`` at 285 ps, on a leaf of the spine's tree 63 ps later. The
flow's shift repair, which runs before routing, had the path at +8.0 ps, and
routing moved it by about 15 ps. Each try below ran both variants from the
clock tree stage (about 6 minutes) and the sign-off's slack check on each
(``--only slack``, about 2 minutes).

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Change
     - Release package
     - Derivative
   * - hold widened by 20 ps on every ``reg_clk`` to ``clk`` path in the shift
       repair
     - flow setup -46.7 ps at SS: seven hold buffers on ``reg_write`` ahead of
       ``read_data`` too, on the func read path's 1 ns; dropped
     - not timed
   * - ``reg_clk`` tree levelled with its ``clk`` partners at FF instead of the
       mean of both corners (two more delay buffers, kept)
     - setup +41.8 ps, hold +7.6 ps, PASS
     - hold -7.3 ps at FF, ``reg_wdata[14]`` into ``zone_op_value[14]``, 11
       endpoints
   * - and 20 ps more hold at ``u_reg_port.zone_op_*`` in the shift repair
     - setup +39.1 ps, hold +10.4 ps, PASS
     - hold -0.6 ps at FF, ``reg_wdata[9]`` into ``zone_index[9]``
   * - and the same at every register of the register port but ``read_data``
       (kept)
     - setup +35.3 ps, hold +8.7 ps, PASS
     - setup +18.4 ps, hold +9.1 ps, PASS

The last row is commit de9b13e, whose clean run is signoff-12. The margin costs
hold buffers: 324 and 525 new ones in the two variants' shift repair, against
95 and 244 with the tree change alone.
