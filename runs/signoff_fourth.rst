Whole run signoff_fourth (stopped in detailed routing)
======================================================

``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout with an empty
build folder and an empty HOME, at 8 threads: synthesis to placement at
commit ef1806a, then the tree stage onward at commit c4af1c6 (the commits
between change only the tree stage, the skew check and records, so make's
content stamps kept synthesis to placement). The machine had 15 cores; a CI
run and scratch runs shared it for part of the time.

Stages
------

::

   stage                    figure                                              log
   floorplan                core 449.55 x 89.91 um, 51.7% with scan flops      2_1_floorplan.log
   global placement         density 0.52, 6,136 strays fenced, HPWL +2%          3_1_global_place.log
   placement                setup +6.8 ps at SS (placement parasitics)          3_2_place.log
   clock trees              522 clock buffers; setup -12.2 -> +6.9 ps at SS     4_cts.log
   global route             0 overflows, 807,107 um, 4 min 20 s                  5_1_grt.log
     repair on its wires    setup -411.2 -> -130.9 ps, TNS -1,061.8 ps at SS
   hold, FF func            hold -157.0 -> +9.6 ps, 2,775 hold buffers           5_1_hold_ff_func.log
   hold, FF shift           hold -31.3 -> +9.8 ps, 228 more                      5_1_hold_ff_shift.log
   hold, TT func / shift    +13.3 / +15.5 ps, none added
   hold, SS shift           +22.5 ps, none added
   setup, SS func           -135.4 -> -3.0 ps, TNS -3.0 ps, 7 cells              5_1_grt.log
   hold buffers in all      3,003 (run signoff_third: 13,020)

The slack before the global-route repair came from 181 slew misses on long
nets (repair_design added 259 buffers on 132 nets); the worst path left after
it ran from a gated ``clk_dsp`` flop in slice 3 through a NAND2x1 of 198 ps.

Detailed routing
----------------

::

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 52562.
   [INFO DRT-0199]   Number of violations = 32131.
   [INFO DRT-0199]   Number of violations = 30696.
   ...
   [INFO DRT-0199]   Number of violations = 26686.

The router took about 17 minutes an iteration and still had 26,686
violations after five (run ``drt_first``, unfenced: 18,345, 2,021, 1,150,
17, 0 in 33 minutes). Shorts and end-of-line keep-outs on M2 to M4
dominated. The run was stopped after 80 minutes of detailed routing, so it
reached no post-route change, final stage or sign-off.

A global route of this run's tree database at a reserve of 0.25 and 0.30
(scratch, 10 iterations) read 903 overflows, all at x 370 to 390 um, the
west edge of slice 3's channel, where the cell area reached 58% against 3%
at its east edge. The cause and the fix that followed are in
``place_density`` (order kept, commit e78cf45).
