Placement with per-unit reset copies
====================================

Commit 1a69ecd: each unit takes its own copy of the clk_dsp, clk_dac and
clk_fr domain resets (17 registers), and the ``clk_dsp`` pin feeds one port
clock buffer. The flow was rerun from synthesis through detailed placement
(``make place``, 8 threads) and reported with ``make report``.

.. table:: Worst setup slack at SS, ideal clocks, placement parasitics

   ================  ======================  =====================
   group             place_stitched (ps)     place_copies (ps)
   ================  ======================  =====================
   clk_dsp           -15.3 (1 endpoint)      +164.2
   clk_dac           +156.7                  +455.2
   clk_dac_gated     +511.3                  +735.4
   clk_fr            +354.4                  +662.2
   dac_clk           +707.5                  +693.1
   hclk              +1574.6                 +1572.4
   path delay        +556.3                  +533.5
   ================  ======================  =====================

::

   synthesis: 61,187 cells (report synth_cells)
   core 449.55 x 89.91 um, 69340 cells of 9605.4 um2, macros 11797.6 um2, utilization 53.0%

The merged reset register, which was the worst path of every clock, is gone
from the top of the list: each copy is placed near the unit it drives.

.. image:: place_copies.png
   :width: 100%
