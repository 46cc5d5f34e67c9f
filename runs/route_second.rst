Second route: trees for every gated net, hold one corner at a time
==================================================================

From the placement of run ``place_copies``, with the stage scripts of commit
3084fb2 (``make cts global_route detail_route final``, 8 threads).

Clock trees
-----------

The tree builder got the four roots, ``hclk`` and all 484 nets behind the
clock gates that synthesis inferred; the root muxes and gate cells were
stacked over the ``clk_dsp`` pin. The tree took about 4 minutes.

::

   4_1_cts.log   before repair   worst slack max -51.5   worst slack min -538.6 (two corners loaded)
                 after repair    worst slack max 104.0

A first try repaired hold in the same two-corner session: 6,182 endpoints
read as misses down to -539 ps and the repair had not finished after 25
minutes, so it was stopped. Loaded alone, the fast corner read -238.4 ps:

::

   4_2_hold_func.log   hold at FF with constraints/func.sdc, before repair   worst slack min -238.4
                       Found 5332 endpoints with hold violations.  Inserted 13020 hold buffers.
                       after repair   worst slack min 4.3
   4_3_hold_shift.log  hold at FF with constraints/shift.sdc, before repair  worst slack min -93.8
                       Inserted 425 hold buffers.   after repair   worst slack min 9.8

The misses come from two skews in the trees, read on the worst paths at FF:

- ``clk_dac`` reaches its registers about 150 ps after ``clk_dsp``, where the
  specification plans 60 ps: the divider flop (SDFHx1, QN) drives its root mux
  through an INVx1 (46 + 39 ps), and the mux and root buffer (BUFx4) take
  55 + 64 ps against 32 + 50 on the ``clk_dsp`` root. About 500 endpoints
  from ``clk_dsp`` to ``clk_dac`` missed by 100 to 140 ps.
- Registers behind the inferred clock gates hang one gate and one small tree
  below a separate tree for the gates, whose leaves drive up to 112 ps; they
  are clocked up to 80 ps after the ungated registers beside them.
- The record SRAMs' clock pins were hung on one ``clk_dac`` leaf, which then
  took 87 ps, plus 66 ps of wire to the SRAM pin.

Global and detailed route
-------------------------

::

   5_1_grt.log   Total  4981690  941417  18.90%  0 / 0 / 0   (no overflow)
                 78821 cells; worst slack max 5.8 (two corners)
   single-corner check of 5_1_grt.odb, placement parasitics:
                 SS setup +115.2 (clk_dsp), SS hold -0.02 (clk_dac), FF hold -23.2 (clk_dac)
   5_2_route.log Number of violations = 0.   elapsed time = 00:26:37, peak 13827 MB
   6_final       6_final.gds 130,168,990 bytes

Insertion delay and skew
------------------------

``make check-clock-skew`` on ``6_final.odb`` (placement parasitics, the
project's own check):

.. table:: Insertion delay and skew at SS, ps

   ================  =========  ======  =======
   clock             insertion  limit   skew
   ================  =========  ======  =======
   clk_dsp           595.0      350     110.7
   clk_dac           769.1      420     95.7
   clk_dac, gated    701.4      420     94.7
   clk_fr            639.0      420     28.0
   hclk              238.5      -       70.2
   ================  =========  ======  =======

Between clocks at the flops that exchange data: ``clk_dsp``/``clk_dac``
298.9 ps (to the record SRAM's ``wclk``), ``clk_dsp``/``clk_fr`` 128.3 ps,
against 80 ps. Every insertion-delay and skew limit is missed at SS.

.. image:: route_second.png
   :width: 100%

The picture is the GDS of this run (``make layout-picture``): M2 blue, M3
red, M4 green, M5 orange. The SRAMs' cells have no layout in the kit's views
and show blank.
