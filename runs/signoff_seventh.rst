Whole run signoff_seventh
=========================

``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of commit 4a626d5
with an empty build folder and an empty HOME, at 8 threads. Its post-route
change left 33 nets open (no guides for the nets that it created), so the
checkout was moved to commit d961ade (box guides for those nets, the check of
routed nets, ``signoff/pending`` emptied) and ``make signoff`` ran again in
the same build folder. The content stamps reran the post-route change and
every stage after it; every stage before it had the same inputs in both
commits and was kept.

::

   SIGNOFF PASS helvite_dpd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The project's own checks (``make targets-check``, in the same ``make
signoff``) pass but for one cross-clock skew figure at SS, so ``make
signoff`` exits with an error:

::

   utilization 54.59% (52% +- 3), aspect 5.000:1                               ok
   SLVT share 18.39% (at most 35%)                                              ok
   four-state power-up                                                          PASS
   every signal net routed                                                      PASS
   insertion delay at SS: clk_dsp 339.1, clk_dac 398.0, clk_dac_gated 366.1,
     clk_fr 319.6 ps (350 / 420)                                                ok
   skew per domain at SS: 39.3, 50.1, 33.7, 5.2, hclk 47.9 ps (80)              ok
   clk_dsp/clk_dac skew at SS 85.7 ps (80), TT 73.2, FF 67.4                    FAIL at SS
   clk_dsp/clk_dac_gated 44.0, clk_dsp/clk_fr 27.2 ps at SS                     ok

The miss is one pair: ``u_clkgen._339_``, the ``clk_dsp`` flop that
launches the enable of the forwarded DAC clock gate, arrives at 323.6 ps, and
the gate ``u_clkgen.u_dac_clk_gate``, a ``clk_dac`` branch at the ``dac_clk``
port, at 236.0 ps (the report ``runs/clock_skew_signoff_seventh.rpt``).

Stages
------

::

   stage                    figure                                                log
   placement                setup +60.1 ps at SS (placement parasitics)           3_2_place.log
   clock trees              527 clock buffers (one spread gate given two leaves);  4_cts.log
                            setup -40.2 -> +40.1 ps at SS
   global route             0 overflows, 754,959 um; setup +18.3 ps before repair 5_1_grt_setup.log
   hold sessions            3,215 hold buffers                                    5_1_hold_*.log
   setup, SS func           +24.3 ps after the hold sessions                      5_1_grt.log
   detailed route           16,317  1,719  821  25  2  2  0 violations, 18.0 min  5_2_route.log
   post-route change        setup +34.3 ps at SS, extracted; 3 slew buffers;      5_3_eco_*.log
                            hold -2.5 ps FF func (21 buffers), -6.9 ps FF shift (9)
   route from kept guides   33 nets given box guides; 16,213  1,831  772  20  3  3  0
                            violations, 20.5 min; 0 signal nets without wires     5_3_eco_route.log

Sign-off figures
----------------

::

   setup  func   SS +29.3 ps   TT +322.0 ps   FF +473.7 ps
          shift  SS +613.2 ps  TT +1019.4 ps  FF +1239.2 ps
   hold   func   SS +18.0 ps   TT +11.2 ps    FF +4.8 ps
          shift  SS +20.9 ps   TT +12.5 ps    FF +6.2 ps
   signal slew at SS 0.285 ns worst (0.32); capacitance 17 fF worst (23.04)
   clock-pin slew at TT 49.3 ps worst (60)
   utilization 54.6%, cells 10,086 um2, 68,933 placed cells, wire 642,369 um,
   0 router and DRC violations, LVS clean, power 87.2 mW (SRAMs 68.7, clock 7.8),
   static IR 0.87%

The worst path of each clock group is in ``runs/signoff_seventh_paths.txt``
and the layout in ``runs/signoff_seventh.png``.
