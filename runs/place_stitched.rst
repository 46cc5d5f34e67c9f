Placement with stitched scan chains
===================================

The flow was rerun through detailed placement (``make report``, 8 threads)
after the scan chains were stitched after global placement and the clock
generator gained its settled-stop force. Everything else is as in run
``place_d3``.

.. table:: Worst setup slack at SS, before and after

   ================  ==================  ====================
   group             place_d3 (ps)       place_stitched (ps)
   ================  ==================  ====================
   clk_dsp           +61.7               -15.3 (1 endpoint)
   clk_dac           +240.8              +156.7
   clk_dac_gated     +545.8              +511.3
   clk_fr            +394.2              +354.4
   dac_clk           +804.8              +707.5
   hclk              +1579.4             +1574.6
   path delay        +510.9              +556.3
   ================  ==================  ====================

::

   core 448.20 x 89.64 um, 69350 cells of 9615.5 um2, macros 11797.6 um2, utilization 53.3%
   Startpoint: u_clkgen._351_ (rising edge-triggered flip-flop clocked by clk_dsp)
   Endpoint: u_slice0._22909_ (rising edge-triggered flip-flop clocked by clk_dsp)
     u_slice0._12315_/Y (NOR3x1_ASAP7_75t_R)   slew 172.1   delay 110.4
     u_slice0._21835_/Y (AND3x1_ASAP7_75t_R)   slew 238.7   delay 156.2
     u_slice0._21837_/Y (OR3x1_ASAP7_75t_R)    slew 228.4   delay 150.3
                                               -15.3   slack (VIOLATED)

The worst path is still the merged domain reset from the sequencer, now
ending in three weak x1 gates with slews over 170 ps that placement repair
left alone. The miss is within the 5% target (-50 ps on ``clk_dsp``), but it
is the path that the clock trees will make worse: the reset registers are to
be replicated per unit, and the repair at placement allowed to size these
gates.

The project's own checks on this placement: utilization 53.30% (52 +- 3),
aspect 5.000:1, SLVT share 18.13%, four-state power-up simulation PASS. The
scan shift simulation passes on all 16 chains of the stitched netlist (run in
a separate build at 6 threads, whose global placement differs slightly).

.. image:: place_stitched.png
   :width: 100%
