First whole sign-off run
========================

The routed design of run ``drt_first`` went through the final stage (filler
cells, netlist, DEF and GDS streamed with KLayout) and then one whole
``signoff run`` in both modes at every corner, on a copy of the
configuration whose files point at that build. It took about 155 minutes.
The design predates the scan stitching and the last clock generator change,
so this is a trial of the whole chain.

::

   SIGNOFF FAIL: 20 passed, 9 failed (rtl, structure, crossings, slack, clocks,
   electrical, constrained, exceptions, record)

.. table:: Checks that passed, with their figures

   ===================  ==========================================================
   check                figure
   ===================  ==========================================================
   routing              0 router violations
   drc, lvs             clean
   ir                   1.23% static drop, limit 2%
   power                88.7 mW on the workload
   equiv                final netlist equals the synthesized one
   gatesim              bench passes on both netlists from random and all-ones starts
   grid, macros,        pass
   placement, sdc,
   parasitics, corners
   ===================  ==========================================================

.. table:: Checks that failed

   ===========  =================================================================
   check        what failed
   ===========  =================================================================
   slack        ``dac_data`` output hold -115 ps at SS, -133 at TT, -145 at FF on
                249 to 256 of 290 endpoints (left out of the flow's hold repair);
                hold -13 ps at FF on 6 SRAM ``we_in`` pins; in ``shift``, setup
                -3.17 ns from ``scan_en`` to 136 AHB flops and hold -10 to -15 ps.
                Functional setup passes: +11.8 ps SS, +238.6 ps TT, +377.1 ps FF.
   clocks       clock-pin slew 324 ps at TT against 60 ps on 458 flops behind
                clock gates, which got no tree; the ``clk_dsp`` port drives six
                generator flops directly
   electrical   slew over 0.32 ns on 116 pins at SS (no post-route repair);
                no buffer on the ``clk_dsp`` port
   structure,   10,547 undriven scan inputs (no stitching in this placement),
   constrained  constant ``scan_out``; 24 unread inputs not listed
   crossings    no ``[[crossing]]`` entries yet (about 15,400 crossings)
   exceptions   the four ``rst_n`` and ``hclk`` exceptions in the functional
                SDC match no path in this netlist
   rtl          1,173 registers differ, because the RTL changed after this
                netlist was synthesized
   record       no ``runs/signoff.csv`` yet
   ===========  =================================================================

Next fixes, in order: build the planned trunks and give the gated nets their
own trees; balance ``dac_clk`` against the DAC registers and repair their hold
in a one-corner session; rerun from the stitched placement and the current
RTL; add the crossing list; buffer ``scan_en`` for shift; repair slew after
routing. The ``clk_dsp`` port buffer conflicts with the dividers clocked from
the port net, which the specification asks for, so that point needs a
decision in the specification.
