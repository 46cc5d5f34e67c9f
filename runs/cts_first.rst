First clock trees
=================

The first clock tree run (``flow/scripts/cts.tcl``) took the placement of run
``place_d3`` (before scan stitching) through clock tree synthesis with the
SRAM clock pins moved onto the ``clk_dsp`` register tree, clock wires timed as
M5, then repair with propagated clocks at SS and FF. Figures come from the
tree report and from the project's own skew check
(``flow/checks/clock_skew.tcl``) on that database, with placement parasitics.

.. table:: Worst slack after the tree and repair, ps

   ===============  ==========  ==========  ==========  ==========
   group            setup SS    hold SS     setup FF    hold FF
   ===============  ==========  ==========  ==========  ==========
   clk_dsp          +41.5       +11.6       +418.0      +6.8
   clk_dac          -129.0      +59.4       +489.0      +9.8
   clk_dac_gated    +119.8      +122.9      +525.4      +8.1
   clk_fr           +37.8       +71.8       +444.0      +11.0
   hclk             +1557.6     -3.3        +1873.5     +11.7
   ===============  ==========  ==========  ==========  ==========

.. table:: Insertion delay and skew at SS, ps

   ===============  =========  =====  =============  ==========  =====
   clock            insertion  limit  domain skew    cross skew  limit
   ===============  =========  =====  =============  ==========  =====
   clk_dsp          499.7      350    107.4          -           80
   clk_dac          596.6      420    94.9           184.1       80
   clk_dac_gated    594.0      420    96.0           108.7       80
   clk_fr           603.1      420    120.8          139.9       80
   ===============  =========  =====  =============  ==========  =====

Every insertion delay and skew limit is missed at SS, and at FF only the
insertion delays and the gated ``clk_dac`` cross skew pass. The stock tree
builder gives each root its own tree of up to seven buffer levels along the
whole strip, and nothing balances the divided trees against ``clk_dsp``. The
setup miss on ``clk_dac`` is the cross-clock skew showing up in the gearbox
and window paths. The specification's budget needs the planned trunks: one
balanced east-west trunk per root from the central column, with local trees
per channel, built by hand and handed to the tree builder by ``-clk_nets``.
That is the next change to ``cts.tcl``.

Not judged here: the scan stitching (this placement predates it), and
everything after global routing.
