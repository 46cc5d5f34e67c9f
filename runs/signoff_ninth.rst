Whole run signoff_ninth
=======================

``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of commit 9e80214
(the flow of bfce64c, whose synthesis repeats exactly; the commits after it
change records only) with an empty build folder, at 8 threads, from synthesis
to the project's own checks in one uninterrupted run (68 minutes, 07:23 to
08:32 UTC on 2026-12-24). ``make signoff`` ended with exit status 0:

::

   SIGNOFF PASS helvite_dpd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The project's own checks (``make targets-check``, in the same ``make
signoff``) all pass:

::

   utilization 54.63% (52% +- 3), aspect 5.000:1                               ok
   SLVT share 18.37% (35%): 12,690 SLVT, 13,284 LVT, 43,117 RVT cells            ok
   four-state power-up, every signal net routed                                 PASS
   insertion delay at SS: clk_dsp 332.7, clk_dac 390.0, clk_dac_gated 369.1,
     clk_fr 330.2 ps (350 / 420); hclk 178.9 ps (no budget)                     ok
   skew per domain at SS: clk_dsp 58.6, clk_dac 50.3, clk_dac_gated 36.0,
     clk_fr 8.2, hclk 47.3 ps (80)                                              ok
   clk_dsp/clk_dac skew at SS 62.5 ps (80), TT 52.0, FF 46.0                    ok
   clk_dsp/clk_dac_gated 32.4, clk_dsp/clk_fr 32.7 ps at SS                     ok

The check reads the final SPEF at SS, TT and FF; its report is
``runs/clock_skew_signoff_ninth.rpt``. The worst ``clk_dsp``/``clk_dac``
pair at SS runs from ``u_engine._18881_`` (``clk_dac``) to
``u_slice2._22786_`` (``clk_dsp``). The enable flop of the forwarded clock
gates, ``u_clkgen._400_``, was hung by the tree stage on
``clk_dsp_root_top_17_net`` and arrives at 274.1 ps at SS, the earliest
``clk_dsp`` flop; with the ``fr_clk`` gate it is the worst ``clk_dsp``/``clk_fr``
pair, 32.7 ps.

Stages
------

Times are wall-clock from the file dates of each stage's database.

::

   stage                    figure                                                 time    log
   synthesis to floorplan   netlist sha256 6b77f921..., 51.7% at the floorplan     1 min   1_synth.log
   placement                setup +102.9 ps at SS (placement parasitics)           2.5 min 3_2_place.log
   clock trees              529 clock buffers; enable flop u_clkgen._400_ moved    1.3 min 4_cts.log
                            to clk_dsp_root_top_17_net (gates at 224.0, 314.1,
                            321.9 ps, clk_dsp target 342.3 ps);
                            setup +19.7 ps at SS, nothing under the margin of 0
   global route             0 overflows, 753,188 um; setup +61.2 -> +69.1 ps       2.5 min 5_1_grt_setup.log
                            (201 buffers in 104 nets)
   hold sessions            FF func 2,874, FF shift 485, TT and SS 0:              5.5 min 5_1_hold_*.log
                            3,359 hold buffers
   setup, SS func           +69.1 ps after the hold sessions, hold +17.0 at SS    0.5 min 5_1_grt.log
   detailed route           16,692  1,714  699  17  0 violations                   15 min  5_2_route.log
   post-route change        10 slew buffers in 6 nets; hold FF func +4.1 ps        7 min   5_3_eco_*.log
                            (11 buffers), FF shift +2.3 ps (1); TT and SS shift
                            none; setup +65.0 ps at SS, extracted
   route from kept guides   22 nets given box guides; 16,998  1,558  724  6  1     14 min  5_3_eco_route.log
                            1  0 violations; 0 signal nets without wires
   sign-off run                                                                    16 min
   own checks                                                                      2 min

Sign-off figures
----------------

::

   setup  func   SS +65.2 ps   TT +337.6 ps   FF +469.6 ps
          shift  SS +629.7 ps  TT +1009.1 ps  FF +1230.2 ps
   hold   func   SS +12.1 ps   TT +8.9 ps     FF +3.2 ps
          shift  SS +12.1 ps   TT +8.9 ps     FF +4.0 ps
   output hold at FF: dac_data +6.9 ps (run signoff_eighth: +7.4)
   signal slew at SS 0.280 ns worst (0.32); capacitance 14.3 fF worst (23.04)
   clock-pin slew at TT 47.4 ps worst (60)
   port skew at SS: clk_dac 26.0 ps (100), clk_fr 4.5 (200), hclk 25.9 (250)
   utilization 54.6%, cells 10,102 um2, 69,091 placed cells, wire 643,883 um,
   0 router and DRC violations, LVS clean, power 87.3 mW at TT on the workload
   (SRAMs 68.7, clock 7.9), static IR 0.85%

The worst path of each clock group is in ``runs/signoff_ninth_paths.txt``
and the layout in ``runs/signoff_ninth.png``. The thinnest margin is hold at
FF in ``func``, +3.2 ps from ``u_engine._18913_`` to a write-data pin of the
I record SRAM, after the post-route change's 11 buffers.

Against run signoff_eighth
--------------------------

The flow is the same but for synthesis, which now repeats exactly (commit
bfce64c). Its netlist has the same cells with other net numbers, so the
layout differs.

::

   figure                          signoff_eighth   signoff_ninth
   setup func SS                   +23.8 ps         +65.2 ps
   hold func FF                    +4.9 ps          +3.2 ps
   hold shift FF                   +5.6 ps          +4.0 ps
   hold buffers after the tree     3,232            3,359
   clk_dsp/clk_dac skew SS         66.1 ps          62.5 ps
   clk_dsp insertion delay SS      335.3 ps         332.7 ps
   clk_dac insertion delay SS      383.1 ps         390.0 ps
   utilization                     54.59%           54.63%
   detailed route, first pass      16,397           16,692

The setup difference is that of two netlists, not of a fix: run
``signoff_eighth``'s companion, with another netlist of the same flow, gave
+38.5 ps.

Repeatability
-------------

A second clean checkout of the same commit, built at the same time to the
placement at 8 threads, wrote byte-identical results at every stage that it
ran:

::

   result                 sha256 (first 16)    both checkouts
   1_synth.v              6b77f92197535827     equal
   2_1_floorplan.odb      5b98dddf54aab6d9     equal
   2_2_pdn.odb            c727d368d7e31ed2     equal
   2_3_scan.odb           aaccf6f7652414b0     equal
   3_1_global_place.odb   7ee5c70fe5c79b73     equal
   3_2_place.odb          9312c881674b2465     equal

The stages after placement were not repeated in a
second checkout in this run.

Release run
-----------

On the same database, after ``--record`` had renewed ``runs/signoff.csv``,
``signoff run signoff/helvite_dpd.toml --release --out build/signoff/release
-j 4`` gave ``SIGNOFF PASS helvite_dpd: 28 passed; not applicable: lock,
frozen, antenna, rebuilt, levels, faults``, with the release bars met (report
``release`` true, nothing left unrun). ``make handoff`` (26 OpenROAD
sessions, under 4 minutes at ``-j4 HANDOFF_THREADS=2``) read every view back
with no difference, ``make handoff-negative`` refused both of its bad inputs,
and ``make scan-sim SCAN_ODB=build/flow/results/6_final.odb`` returned the
pattern from all 16 chains of the final netlist.
