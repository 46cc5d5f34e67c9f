Whole run signoff_eighth
========================

``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of commit ac489c4
with an empty build folder and an empty HOME, at 8 threads, from synthesis to
the project's own checks in one uninterrupted run (87 minutes, beside another
8-thread run on the same 15 cores). ``make signoff`` ended with exit status 0:

::

   SIGNOFF PASS helvite_dpd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The project's own checks (``make targets-check``, in the same ``make
signoff``) all pass:

::

   utilization 54.59% (52% +- 3), aspect 5.000:1                               ok
   SLVT share, four-state power-up, every signal net routed                     PASS
   insertion delay at SS: clk_dsp 335.3, clk_dac 383.1, clk_dac_gated 350.7,
     clk_fr 326.1 ps (350 / 420)                                                ok
   skew per domain at SS: clk_dsp 63.1, clk_dac 47.5, clk_dac_gated 33.6,
     clk_fr 29.3, hclk 47.6 ps (80)                                             ok
   clk_dsp/clk_dac skew at SS 66.1 ps (80), TT 55.8, FF 50.0                    ok
   clk_dsp/clk_dac_gated 30.1, clk_dsp/clk_fr 32.1 ps at SS                     ok

The cross-clock skew report is ``runs/clock_skew_signoff_eighth.rpt``. The
worst ``clk_dsp``/``clk_dac`` pair at SS runs from ``u_engine._18515_``
(``clk_dac``) to ``u_slice2._23783_`` (``clk_dsp``). The enable flop of the
forwarded clock gates, whose pair failed run ``signoff_seventh``, arrives at
272.3 ps, 50.5 ps after the ``dac_clk`` gate and 32.1 ps before the
``fr_clk`` gate. The ``clk_dsp`` domain's 63.1 ps is that flop,
hung higher in the tree on purpose, against the domain's latest flop; without
it the domain spans 299.8 to 339.1 ps in run ``signoff_seventh``. The tree
changes are in ``runs/cts_cross_pairs.rst``.

Stages
------

::

   stage                    figure                                                log
   placement                setup +60.1 ps at SS (placement parasitics)           3_2_place.log
   clock trees              528 clock buffers (one spread gate given two leaves);  4_cts.log
                            enable flop on clk_dsp_root_top_17_net;
                            setup +3.5 ps at SS, nothing under the margin of 0
   global route             0 overflows, 756,599 um; setup -21.8 -> +19.2 ps      5_1_grt_setup.log
   hold sessions            3,232 hold buffers                                    5_1_hold_*.log
   setup, SS func           +21.0 ps after the hold sessions                      5_1_grt.log
   detailed route           16,397  1,726  671  15  4  0 violations, 15.7 min     5_2_route.log
   post-route change        setup +22.7 ps at SS, extracted; 5 slew buffers;      5_3_eco_*.log
                            hold -0.9 ps FF func (15 buffers), -2.9 ps FF shift (7)
   route from kept guides   27 nets given box guides; 16,623  1,859  793  14  0
                            violations, 16.6 min; 0 signal nets without wires     5_3_eco_route.log

Sign-off figures
----------------

::

   setup  func   SS +23.8 ps   TT +318.5 ps   FF +470.7 ps
          shift  SS +579.3 ps  TT +995.4 ps   FF +1229.4 ps
   hold   func   SS +20.6 ps   TT +11.9 ps    FF +4.9 ps
          shift  SS +20.6 ps   TT +12.9 ps    FF +5.6 ps
   output hold at FF: dac_data +7.4 ps (run signoff_seventh: +12.1)
   signal slew at SS 0.282 ns worst (0.32); capacitance 16.8 fF worst (23.04)
   clock-pin slew at TT 47.2 ps worst (60)
   port skew at SS: clk_dac 24.8 ps (100), clk_fr 22.3 (200), hclk 26.7 (250)
   utilization 54.6%, cells 10,088 um2, 68,947 placed cells, wire 643,421 um,
   0 router and DRC violations, LVS clean, power 87.2 mW at TT on the workload
   (SRAMs 68.7, clock 7.8), static IR 0.87% (VDD) and 0.84% (VSS)

The worst path of each clock group is in ``runs/signoff_eighth_paths.txt``
and the layout in ``runs/signoff_eighth.png``.

A second run of the same flow
-----------------------------

A scratch checkout of commit 0f4f4f0 with the tree scripts of ac489c4,
resumed at the tree stage from the placement of run ``signoff_seventh``
(synthesis to placement had the same inputs), ran beside this one at 8
threads to the same end. It also gave SIGNOFF PASS (28 passed, with the
record check, which it ran without ``--record``) and passed every own check:
``clk_dsp``/``clk_dac`` 66.3 ps at SS, setup +38.5 ps at SS, hold +4.8 ps
(func) and +6.1 ps (shift) at FF. The two runs' netlists have the same cells
with other net numbers: synthesis did not repeat exactly at this commit (the
next commit, bfce64c, makes it), so their layouts and figures differ.
