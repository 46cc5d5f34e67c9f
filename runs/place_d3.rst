Placement at CORR_DEPTH 3
=========================

The full design was taken through synthesis, floorplan, power grid, scan flop
swap, global and detailed placement with ``make place`` (8 threads) at
CORR_DEPTH 3. Timing is reported with placement parasitics and ideal clocks.

.. table:: Worst setup slack at SS

   ================  ========  ========  =============================================
   group             WNS ps    TNS ps    worst path
   ================  ========  ========  =============================================
   clk_dsp           +61.7     0.0       reset register in u_clkgen to slice 0 flops
   clk_dac           +240.8    0.0       the same register to engine flops
   clk_dac_gated     +545.8    0.0       the same register to the engine clock gate
   clk_fr            +394.2    0.0       the same register to engine flops
   dac_clk           +804.8    0.0       slice 3 output register to ``dac_data``
   hclk              +1579.4   0.0       AHB register to ``ahb_hrdata``
   path delay        +510.9    0.0       AHB at the east end to the engine, 2.0 ns bound
   ================  ========  ========  =============================================

::

   core 448.20 x 89.64 um, 69037 cells of 9554.9 um2, macros 11797.6 um2, utilization 53.1%

Every clock meets setup within the 5% target, and the worst path on every
related clock is the same one. Synthesis merged the three domain resets of
the sequencer into one register, which drives every synchronously reset flop
of the strip; about 820 ps of the path is buffer chains. It will lose margin
once the clock trees add skew, so the reset registers are to be replicated per
unit before the trees are built.

The SLVT share of the synthesized cells is 18.1%, against 35%.

Not done in this run: hold (no clock tree), the placement regions (the placer's
fences fail with GPL-0304 when the fixed SRAMs count against every region, so
each unit is seeded in its channel instead, and some cells of slices 2 and 3
cross into the next channel), and the checks of the full sign-off.

.. image:: place_d3.png
   :width: 100%
