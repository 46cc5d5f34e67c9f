Run signoff_eleventh: first layout of release 1.2
=================================================

``make final THREADS=8`` in the working build, from synthesis, on the RTL of
commit c920bab (the clip guard in the main RTL and the AHB slave's own
synchronizer for ``rst_n``) and the die of 459ccd2, 461.808 x 92.61 um
(4.987:1), then ``signoff run`` on its final database
(``build/signoff/trial``) and ``make targets-check``. It ran from 07:23 to
08:31 UTC on 2026-12-25 (the flow 47 minutes, sign-off 15). The question was whether the 327-row die, 1.6 um
lower than the 333-row core of releases 1.0 and 1.1, closes with the flow as
it stands. It did, at the first try, with every figure near those of
release 1.0.

Stages
------

::

   stage                    figure                                             log
   floorplan                utilization with scan flops 51.6% (at most 55%)    2_1_floorplan.log
   placement                setup +102.2 ps at SS (placement parasitics)       3_2_place.log
   clock trees              530 clock buffers, no setup miss                   4_cts.log
   global route             0 overflows, 748,761 um; setup +50.9 -> +77.3 ps   5_1_grt_setup.log
   hold sessions            FF func 2,761, FF shift 484, TT and SS 0           5_1_hold_*.log
   detailed route           16,060  1,666  641  9  0 violations                5_2_route.log
   post-route change        11 slew buffers, hold FF func 8, FF shift 3;       5_3_eco_*.log
                            setup +79.0 ps at SS, extracted
   route from kept guides   16,593  1,674  771  24  0 violations;              5_3_eco_route.log
                            0 signal nets without wires

The global route used 35.8% of M2, 37.3% of M3 and 25.1% of M6, with no
overflow on any layer, so the lower die left the channels over and beside
the SRAMs (2.1 um above and below each, against 2.95 um before) enough
room.

Sign-off
--------

::

   SIGNOFF FAIL helvite_dpd (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` failed only because ``runs/signoff.csv`` did not yet hold the new
figure ``die_aspect`` and the excepted endpoints had moved from 4,828 to
4,844. Every other check passed, the goal ``die_aspect`` (4.987, 4.95 to
5.05) among them. The bench of this run was the working tree's at the
time, while the model's new reset window was being written; ``gatesim`` on
the same netlist with the bench of e0e3b10 passed again afterwards (24 of 24,
``build/signoff/gatesim_try``).

::

   setup  func   SS +81.0 ps   TT +347.6 ps   FF +494.4 ps
          shift  SS +622.1 ps  TT +1034.9 ps  FF +1254.1 ps
   hold   func   SS +20.2 ps   TT +10.6 ps    FF +3.8 ps
          shift  SS +20.3 ps   TT +11.8 ps    FF +4.7 ps
   68,602 placed cells, 56,624 logic cells, utilization 54.53%,
   wire 638,692 um, 0 router and DRC violations, LVS clean, IR 0.86%,
   power 87.2 mW at TT on the workload (SRAMs estimated)

The own checks passed: utilization 54.53% and die aspect 4.987:1, SLVT
share 18.81%, insertion delay up to 343.2 ps for ``clk_dsp`` (350) and
374.8 ps for ``clk_dac`` (420) at SS, skew up to 45.8 ps per domain and
``clk_dsp``/``clk_dac`` 73.4 ps at SS (80), four-state power-up, every
signal net routed. The ``clk_dsp``/``clk_dac`` pair has less room than in
release 1.0 (62.5 ps), on the same pair of cells: the enable flop of the
forwarded clock gates and the ``dac_clk`` gate.
