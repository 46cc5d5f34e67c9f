Whole run signoff_fifth
=======================

``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of commit e78cf45
with an empty build folder and an empty HOME, at 8 threads. A CI run of the
same commit shared the machine for its first 20 minutes.

Stages
------

::

   stage                    figure                                              log
   floorplan                core 449.55 x 89.91 um, 51.7% with scan flops      2_1_floorplan.log
   global placement         units spread in the placer's order, HPWL +5%        3_1_global_place.log
   placement                setup +183.8 ps at SS (placement parasitics)        3_2_place.log
   clock trees              524 clock buffers; setup -53.1 -> +134.0 ps at SS   4_cts.log
   global route             0 overflows at 0.25/0.30, 706,619 um, 3 min         5_1_grt.log
     repair on its wires    setup +86.8 -> +118.3 ps at SS
   hold, FF func            hold -177.4 -> -12.4 ps, 2,958 hold buffers          5_1_hold_ff_func.log
   hold, FF shift           hold -25.6 -> +10.0 ps, 209 more                     5_1_hold_ff_shift.log
   hold, TT func / shift    +15.1 / +15.8 ps, none added
   hold, SS shift           +23.7 ps, none added
   setup, SS func           +116.1 ps, none added                                5_1_grt.log
   hold buffers in all      3,167 (run signoff_third: 13,020)

Against run ``signoff_fourth`` (units' strays moved back at random, reserve
0.10): placement slack +6.8 ps, global-route wire 807,107 um, setup -411.2 ps
on global-route parasitics before repair.

The FF ``func`` session's report lists no hold path under +10.1 ps, while its
worst hold slack reads -12.4 ps; the check that gives it was not read in this
session and is left to the post-route change and sign-off.

Detailed routing
----------------

::

   [INFO DRT-0199]   Number of violations = 22282.
   [INFO DRT-0199]   Number of violations = 5686.
   [INFO DRT-0199]   Number of violations = 4154.
   [INFO DRT-0199]   Number of violations = 1853.
   [INFO DRT-0199]   Number of violations = 1600.
   [INFO DRT-0199]   Number of violations = 1439.
   [INFO DRT-0199]   Number of violations = 1214.
   [INFO DRT-0199]   Number of violations = 1026.
   [INFO DRT-0199]   Number of violations = 926.
   [INFO DRT-0199]   Number of violations = 882.
   (iterations 11 to 15: 721, 634, 624, 592, 495)

Against ``signoff_fourth`` (52,562, 32,131, 30,696, ..., 26,686 after five
iterations of about 17 minutes) the router converges, at about 6 minutes an
iteration, 596,473 um of wire. End-of-line keep-outs and shorts on M2 to M4
are most of what was left after six iterations. The run was still routing
after fifteen iterations (495 violations, 2 h 20 min) when this record was
written.

The router's marker file after iteration 10 (``5_2_route_drc.rpt-10.rpt``,
721 markers) puts 674 of them in one spot, x 370 to 380 um and y 60 to
80 um: slice 3's channel just east of the pins of SRAM (0,3), whose edge is
at x 366.6 um. Nearly all name nets of slice 3 (1,285 mentions, against 37
for slice 0), with end-of-line keep-outs (348) and shorts (161) first. The
rest of the die is clean but for a few markers in slice 0. What is left to
try there: a partial placement blockage in front of that SRAM's pins, so
that fewer cells compete for the tracks that reach them.
