tree-01: clock tree buffers named by level and grade
=====================================================

Release 2.0 gave the tree builder no list of cells, so each tree's flavour was
the builder's own pick. Every tree of the 850 MHz grade and both 1 GHz tops
came out RVT, but the routed 1 GHz slice of signoff-16 holds 127 SLVT, 62 LVT
and 2 RVT buffers on its clock nets (counted from its final DEF). That breaks
the grade's own rule that clock buffers keep RVT or LVT, which the design
review's row G-4 and the specification stated as met. The SLVT share of the
slice (6.4%) stays far under the 32% limit either way.

Fix
---

``flow/grade.mk`` now names the tree buffers for each level and grade
(``SLICE_CTS_BUFFERS``, ``TOP_CTS_BUFFERS``): the BUFx2 to BUFx24 cells of one
flavour, LVT for the 1 GHz slice, which is nearest to the timing of the tree
that it replaces, and RVT for every other tree. Both levels pass the list as
``clock_tree_synthesis -buf_list``, and the cts and final stages print the
buffers on clock nets by flavour.

Two other forms were tried on the 1 GHz slice and judged after the tree stage.
Giving the same list to ``-root_buf``, ``-tree_buf`` and
``-sink_clustering_buffer`` as well built the same tree as ``-buf_list`` alone
(240 buffers, +23.2 ps setup and +6.0 ps hold after the stage's repair).
Barring every other buffer and inverter with ``set_dont_use`` while the tree is
built, in place of a list, gave 657 buffers, 62 ps of spread in register
arrival and 100 um2 more cell area, so it was dropped.

Results
-------

Flow runs of commit f816d2a (both grades, slices and both top variants) and a
sign-off of the routed layouts with ``--only slack,clocks,electrical,power``
(each ``-j 4``, own ``--out``). All four checks passed on all six
configurations. The before column is the clean run of release 2.0 (signoff-15
for 850 MHz, signoff-16 for 1 GHz). The clean runs of release 2.1 are recorded
in their own run records.

.. list-table::
   :header-rows: 1

   * - Level
     - Tree buffers, before
     - Tree buffers, after
     - Setup / hold (ps), before
     - Setup / hold (ps), after
     - Clock power (mW), before / after
   * - wab_slice
     - 264 RVT
     - 282 RVT
     - +55.2 / +8.8
     - +72.9 / +8.8
     - 1.42 / 1.39
   * - wab_top
     - 214 RVT
     - 361 RVT
     - +48.3 / +10.7
     - +60.5 / +11.1
     - 2.00 / 2.24
   * - wab_top_se
     - 334 RVT
     - 300 RVT
     - +24.3 / +10.2
     - +55.5 / +9.5
     - 2.08 / 2.07
   * - wab_slice_1ghz
     - 127 SLVT, 62 LVT, 2 RVT
     - 240 LVT
     - +52.2 / +10.9
     - +32.1 / +10.6
     - 1.68 / 1.80
   * - wab_top_1ghz
     - 224 RVT
     - 209 RVT
     - +55.5 / +9.5
     - +42.4 / +11.3
     - 2.34 / 2.32
   * - wab_top_se_1ghz
     - 295 RVT
     - 418 RVT
     - +81.9 / +9.5
     - +67.5 / +11.1
     - 2.45 / 2.64

Tree buffers count the builder's cells and the tops' own trunk and branch
buffers (names ``clkbuf*`` and ``clock_*``), not the macro clock buffers,
which were RVT by setting before and after. The tops' own power, total less
the macros, moved from 7.12 to 7.33 mW (850 MHz release package), 7.17 to 7.13
(850 MHz derivative), 8.07 to 8.10 (1 GHz release package) and 8.15 to 8.35 mW
(1 GHz derivative), following the tree's size.

The 1 GHz slice loses 20 ps of setup. Its LVT tree is slower than the mostly
SLVT one, so the builder made 240 buffers in place of 191, and the worst path
after routing moved with it. The slice still closes with +32.1 ps. Every top
tree was rebuilt differently from the same RVT cells: given its full list, the
builder sizes the leaves smaller (more BUFx6f and BUFx8 leaves, fewer BUFx16f)
than when it picked RVT cells itself among all flavours.

Not run here: the function checks, DRC, LVS, IR and the flat timing of these
layouts, which the clean runs of release 2.1 cover.
