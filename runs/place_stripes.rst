Units spread over the core height (run place_stripes)
=====================================================

Run ``signoff_fifth`` (commit e78cf45) routed globally without overflow, but
its detailed router converged slowly and gathered its markers in one spot
beside the pins of SRAM (0,3). Two runs of the flow were made side by side:

- ``rel5``: a clean checkout of commit 5570827 (the flow of e78cf45), ``make
  signoff`` at 8 threads, stopped in its detailed route;
- ``place_stripes``: the same synthesis, floorplan and scan netlist, with
  ``flow/scripts/global_place.tcl`` as in commit fde2337 and the route
  settings of commit 069de9f, at 6 threads, to the end of detailed routing.

Cause
-----

A scratch script counted the cell area in the 10 um strip in front of each
pattern SRAM's pin edge, in bands of 20 um of height, on each run's
placement (``3_2_place.odb``)::

   SRAM   pin edge   y 0-20   20-40   40-60   60-80   80-95 um      (run rel5, spread in x only)
   (0,0)   72.4 um     26%     53%     47%     21%     12%
   (0,1)  130.9 um     11%     30%     84%     42%      7%
   (1,0)  166.6 um     43%     48%      7%     52%     13%
   (1,1)  224.9 um     37%     44%     28%     32%     23%
   (2,0)  272.5 um     13%     24%     54%     59%     19%
   (2,1)  330.9 um     56%     79%     24%      4%      3%
   (3,0)  366.6 um      2%      3%     42%     87%     47%
   (3,1)  424.7 um     11%     55%     44%     36%      3%

Spreading each unit evenly over its channel in x kept the global placer's y,
and the global placer had left each channel's cells in clumps along the
SRAM columns. The detailed router's markers lay where the clumps met the
SRAM pins: after its fifth iteration, 826 of 1,135 in x 370 to 380 um, y 60
to 80 um (SRAM (3,0), 87%), and 252 in x 120 to 130 um, y 40 to 60 um (SRAM
(0,1), 84%); end-of-line keep-outs (525) and shorts (299) first.

Fix
---

After the spread in x, each unit's channel is cut into upright stripes of
``PLACE_STRIPE_UM`` = 5 um, and the cells of each stripe are spread over the
core height by cumulative area in the order in y that the global placer gave
them. The detailed placer then legalizes inside the channels as before::

   SRAM   pin edge   y 0-20   20-40   40-60   60-80   80-95 um      (run place_stripes)
   (0,0)   72.4 um     30%     33%     34%     38%     28%
   (0,1)  130.9 um     30%     36%     48%     47%     26%
   (1,0)  166.6 um     32%     34%     33%     36%     29%
   (1,1)  224.9 um     31%     35%     36%     37%     29%
   (2,0)  272.5 um     29%     38%     37%     36%     30%
   (2,1)  330.9 um     37%     39%     35%     34%     26%
   (3,0)  366.6 um     31%     35%     44%     45%     28%
   (3,1)  424.7 um     30%     33%     32%     32%     26%

Before and after
----------------

::

   figure                                   rel5 / signoff_fifth (x only)     place_stripes (x and y)
   global placement HPWL, legalized         455,600 um                        524,270 um
   setup at SS after placement              +183.8 ps                         +60.1 ps
   setup at SS after the clock trees        +134.0 ps                         +40.1 ps
   global route                             0 overflows, 706,619 um (fifth)   0 overflows, 754,984 um
   setup at SS after the hold sessions      +126.5 ps                         +23.2 ps
   hold buffers                             3,082                             3,152
   detailed route, violations per iteration 21,822  5,481  4,336  1,742       16,260  1,603  741  19  1  1  0
                                            1,357  1,135  978  938  866
                                            810  672  617  611 (stopped)
   detailed route, time                     about 45 min for 13 iterations    19.8 min, 0 markers

The stripes cost about 100 ps of setup slack at SS on global-route
parasitics and 7% more wire, for a detailed route that ends clean in seven
iterations. The setup slack left, +23.2 ps at SS before the post-route
change, is what the routed timing has to hold.
