Whole run signoff_sixth
=======================

``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of commit fde2337
with an empty build folder and an empty HOME, at 8 threads, on a machine of
15 cores. It is the first run of the current flow to reach a sign-off verdict
on a routed layout.

::

   SIGNOFF FAIL helvite_dpd (not signed off): failed: slack; open: clocks, electrical;
   every other check passes (lvs, drc, routing, equiv, gatesim, ir, power, sdc, ...)

Stages
------

::

   stage                    figure                                                log
   floorplan                core 449.55 x 89.91 um, 51.7% with scan flops         2_1_floorplan.log
   placement                setup +60.1 ps at SS (placement parasitics)           3_2_place.log
   clock trees              525 clock buffers; setup -40.2 -> +40.1 ps at SS      4_cts.log
   global route             0 overflows, 755,081 um; setup +21.2 ps before repair 5_1_grt_setup.log
   hold sessions            3,196 hold buffers (2,938 FF func, 258 FF shift)      5_1_hold_*.log
   setup, SS func           +23.9 ps after the hold sessions                      5_1_grt.log
   detailed route           16,029  1,635  729  25  1  0 violations, 15.0 min     5_2_route.log
   post-route change        setup +37.6 ps at SS on extracted parasitics;         5_3_eco_*.log
                            2 slew buffers, 35 hold buffers (FF func), nothing else
   route after the change   15,116  1,643  775  31  1  1  0 violations, 15.0 min  5_3_eco_route.log

Sign-off figures
----------------

::

   setup  func  SS +25.1 ps  TT +319.7 ps  FF +473.6 ps     shift SS +578.3 ps
   hold   func  SS +13.9 ps  TT +3.5 ps    FF -2.9 ps (17 of 22,856 endpoints)
          shift SS +17.9 ps  TT +7.6 ps    FF -0.3 ps (1 of 33,988 endpoints)
   signal slew at SS   7 pins over 0.32 ns, worst _281_/B 0.378 ns (net window_out[89],
                       an INVx1 in slice 2 driving 80 um to the central column)
   clock-pin slew, TT  9 of 10,632 pins over 60 ps, worst u_ahb._1166_/CLK 65.4 ps
                       (all on clock gate u_ahb._1144_: 17 flops over 88 um)
   utilization 54.6%, cells 10,084 um2, wire 651,326 um, 0 router and DRC violations,
   power 87.3 mW, static IR 0.90%

The project's own checks (``make targets-check``): utilization 54.58% and
aspect 5.000:1 pass; SLVT 18.39% passes; four-state power-up passes; the
clock check passes every insertion delay (``clk_dsp`` 335.3 ps, ``clk_dac``
403.4 ps at SS) and every per-domain skew (at most 49.4 ps), and fails one
cross-clock figure at SS: ``clk_dsp``/``clk_dac`` 82.4 ps (limit 80), between
``u_clkgen._339_``, which launches the enable of the forwarded DAC clock gate,
and that gate, which sits on a branch at the port (70.5 ps at TT, 65.0 at FF).

Diagnosis of the hold misses
----------------------------

The post-route change repaired hold on the extracted wires of the first
route, with a 5 ps margin, and then routed every net again from a new global
route. Scratch timing sessions read the layout of a scratch run of the same
flow (6 threads) before and after that route, both with the flow's own
extraction, which gave the same worst hold slack and the same endpoint counts
as sign-off's parasitics on the final layout (-7.41 ps, 55 endpoints). The
change in hold slack per endpoint from the first route to the final layout:

::

   pair (FF)                  endpoints  1st pct   median   worst
   clk_dsp -> clk_dsp             15,468    -7.8      0.0    -32.0
   clk_dsp -> clk_dac                338   -20.6     +0.9    -21.4
   hclk -> clk_dsp (shift)         1,698   -27.9    -20.5    -30.4   (scan_en from its port)

On the worst path the launching ``clk_dsp`` flop moved from 188.0 to
179.7 ps and the capturing ``clk_dac`` flop from 229.1 to 239.2 ps: the clock
trees' own wires were routed anew. Fix (commit 4a626d5): the post-route
change keeps the guides of every untouched net, the clock nets included, and
its detailed route starts from them without a new global route.
