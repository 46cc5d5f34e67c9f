Run eco_clip_guard: the clip guard as an ECO on release 1.0
=============================================================

The clip guard of release 1.1 was laid out twice as an ECO on the final
database of release 1.0 (``6_final.odb``, sha256 8960885c6531, run
``signoff_ninth``), in the working build at 8 threads.

- The first layout (run ``eco_clip_guard``, flow of commit 1c7e881 with the
  later fix to ``make eco-scan-sim``, 16:40 to 19:35 of the first day) routed
  clean and met timing, but its gate-level bench failed: 11 master-entry clock
  gates had wrong enables (sections Stages to Diagnosis).
- The second layout (run ``eco_directed``, flow of commit 342b85a, 20:50 to
  22:26 of the second day) passed every check of the configuration
  (section Second layout).
- Run ``signoff_tenth`` repeated both releases from a clean checkout with
  one ``make signoff`` (``runs/signoff_tenth.rst``); its figures are the
  release figures of 1.1.

First layout: stages
--------------------

.. table:: ECO stages

   ======================  ===========================================================  ========
   stage                   result                                                       log
   ======================  ===========================================================  ========
   synthesis of the copy   60,918 cells, the frozen settings, gate check passes          1_synth
   logic difference        10,632 registers paired, 5 new; 530 cells and registers       7_0_diff
                           copied; 944 pins rewired (846 engine and 2 AHB register
                           data pins, 96 clock-gate enables); with the new registers
                           at 0, 0 of 11,442 endpoints differ from the 1.0 layout
   change and placement    530 cells added, 443 removed, 250 loads moved to the          7_1_apply
                           nearest branch of their buffer tree; 845 nets touched;
                           legalized with every released cell locked (max 2.6 um)
   guides                  16,194 guides for 856 of 858 touched nets from an unsaved     7_2_guides
                           full global route; every other net keeps its 1.0 guides
   route                   whole design from the guides, 0 DRC markers, 21.6 min         7_3_route
   repairs                 slew at SS on touched nets: 17 buffers in 8 nets; hold:       7_4_*
                           5 (FF func) and 15 (FF shift) buffers, none at TT or SS
   route                   0 DRC markers, 0 open nets, 19.8 min                          7_5_route
   final                   fill, DEF, netlist, GDS and SPEF by the frozen final stage    6_final
   ======================  ===========================================================  ========

The logic difference pairs the registers of the two syntheses, whose names
are enumerated and so differ, first by the public names of their data,
clock-gate enable and output nets, then by the function of their data and
enable, round by round, and it checks the pairing by requiring that every
endpoint agree with the 1.0 layout when the new registers hold 0. The five
new registers are ``ADAPT.CLIP``, ``CLIPPED``, the guard register of the error
stage and the read data registers of bits 16 and 24, which synthesis of 1.0
had merged into one sign-extension register. They are scan flops on chain 8
(now 629 flops) and hang on ``clk_dac_root_leaf_414_net``,
``clk_dac_root_leaf_416_net`` and ``clk_dac_gated_leaf_472_net``. The
removed cells are the old enable and data logic left driving nothing once the
96 master-entry clock gates and 846 register data pins were rewired, with the
hold and slew buffers on it.

Two attempts failed first. Box guides on the 856 touched nets ended in a
detailed-router crash in the fourth iteration::

    Error: eco_route.tcl, 91 vector::_M_fill_insert

and the first placement tied 78 new loads to the root of a reset copy
(``u_clkgen.g_dac_reset[5].u_copy._2_``), which gave 783 ps slew and -5.9 ps
setup at SS. Guides from a full global route and loads moved to the nearest
branch of their buffer tree fixed both.

First layout: sign-off
----------------------

``signoff run signoff/helvite_dpd_clip_guard.toml`` gave SIGNOFF FAIL with 23
checks passed. The checks that failed are listed in ``signoff/pending``::

    FAIL  gatesim   final/test=workload: fails from seed1, seed2, seed3, ones
    FAIL  equiv     256 of 293 outputs differ from the synthesised netlist
    FAIL  rtl       510 of 9026 registers' next states differ from the RTL
    FAIL  crossings 2 crossings with no [[crossing]] entry (fixed, see below)
    ERROR power, ir the workload test=workload fails on the final netlist
    ERROR record    runs/signoff.csv has no row for helvite_dpd_clip_guard

``equiv`` in that run compared with a netlist of release 1.0, because a
recursive ``make scan-sim`` rebuilt the flow of 1.0 in the ECO's folder while
the run started (fixed since: ``make eco-scan-sim`` calls the scan tools
directly). Run again on the resynthesized netlist of 1.1, it still fails with
213 and 314 registers without a partner. ``crossings`` passed once the two new
read data registers were named in the configuration's handshake entry.

The functional miss is real. Gate-level simulation of the ECO netlist reads
entries 0, 8 and 10 of table 1 (arm I, tap 1) as 0 after AHB writes::

    ERROR 292692.200 ns: transfer 8316 (read 0440 at hclk 58533): hrdata 00000000, expected ffffffe8

while the resynthesized netlist passes every run. The check of the logic
difference found no endpoint that differs on 8,192 patterns, but those are
random with biased stretches and seldom reach a decoded table write
(``eng_hs_addr`` in the table range with the write and act terms), so copied
nets were matched to 1.0 nets whose function differs only on such writes
(section Diagnosis). Not done: a formal check of the matches.

Diagnosis
---------

The miss was confirmed on the netlists by holding the handshake address
registers (``u_ahb._1156_`` to ``u_ahb._1171_``, ``dsp_hs_addr``) to engine
register-map addresses in the patterns, with every new register at 0. The
routed ECO then differed from release 1.0 at 11 master-entry clock-gate
enables (``u_engine._18261_/ENA`` among them), which are the entries that
read back 0. Holding the bus's net instead of its registers gave false
differences (153), because the resizer's branches of the bus kept their
random values.

The logic difference now holds the same registers to the engine's register
map (0x20, 0x24, 0x28 and 0x400 to 0x7FC) in every other one of 16,384
patterns (``ECO_DIRECTED``), after the registers are paired on random
patterns alone, since the directed values broke the pairing of the
``GAIN`` and ``ADAPT`` registers. It copies 512 cells and 5 registers (517,
so ``cells_added`` may reach 1,034) and removes 431. With the address
registers held to the map under another seed, that netlist differs from
release 1.0 only at the two read data registers that the change adds. Its
layout is the second layout below.

Second layout (run eco_directed)
--------------------------------

The flow of commit 342b85a, whose logic difference holds the handshake
address registers to the register map in half of its patterns (section
Diagnosis), ran in the working build on the same final database of release
1.0, at 8 threads, from 20:50 to 22:03, and ``signoff run
signoff/helvite_dpd_clip_guard.toml`` judged it from 22:05 to 22:26.

.. table:: Stages of the second layout

   ======================  ===========================================================  ==========
   stage                   result                                                       log
   ======================  ===========================================================  ==========
   logic difference        10,632 registers paired, 5 new; 512 cells and 5 registers     7_0_diff
                           copied; 944 pins rewired; with the new registers at 0, 0 of
                           11,442 endpoints differ from the 1.0 layout
   change and placement    517 cells added, 431 removed, 268 loads moved to the          7_1_apply
                           nearest branch of their buffer tree; 845 nets touched;
                           legalized with every released cell locked (max 2.8 um)
   guides                  16,328 guides for 843 of 845 touched nets                     7_2_guides
   route                   whole design from the guides, 0 DRC markers, 18.5 min         7_3_route
   repairs                 slew at SS: 19 buffers in 9 nets and 3 cells resized; hold:   7_4_*
                           7 (FF func) and 16 (FF shift) buffers, none at TT or SS;
                           setup at SS +70.5 ps before the route, no repair
   route                   0 DRC markers, 0 open nets, 18.9 min                          7_5_route
   final                   fill, DEF, netlist, GDS and SPEF by the frozen final stage    6_final
   ======================  ===========================================================  ==========

The sign-off run ended ``SIGNOFF FAIL helvite_dpd_clip_guard: 24 passed;
failed: gatesim, equiv, rtl, power, ir; open: record``. Each of the five
failed only on its pending row::

    fail pending/*: nothing fails under the pending row helvite_dpd_clip_guard:gatesim: remove the row

so the gate-level bench passed every case from all four starts, equivalence
of the ECO layout with the resynthesized netlist and with the RTL of release
1.1 passed, and power and IR were measured on the workload. The rows were
removed (commit dd64d22). ``make eco-frozen-check``, ``make eco-scan-sim``
(all 16 chains return the pattern after their length, chain 8 with 629
flops) and the project's checks on the ECO (``make targets-check`` with the
ECO's build: utilization, SLVT share 18.31%, skew and insertion delay at SS,
TT and FF, four-state power-up of the 1.1 netlist, every signal net routed)
passed. ``make eco-handoff`` built every view and read each back with no
difference (largest 0.001 ps), then refused to write the figures because
the sign-off report still held the IR check's pending failure.

The worst shift-mode setup path moved from +629.7 ps in release 1.0 to
+460.8 ps: it is now ``u_ahb._1171_/QN`` (a handshake address register) to
``u_engine._18278_/ENA``, a master-entry clock-gate enable that the change
rewired; it is met by 460.8 ps at SS.

Figures
-------

Every target row of the README, for release 1.0, the first layout and the
second layout, which is release 1.1. Figures are at SS unless named.

.. table:: Release 1.0 against release 1.1

   ========================  =====================  =====================  =====================
   target                    1.0 (signoff_ninth)    first layout           1.1 (eco_directed)
   ========================  =====================  =====================  =====================
   setup, func               +65.2 ps               +77.9 ps               +72.5 ps
   setup, shift              +629.7 ps              +549.3 ps              +460.8 ps
   hold at FF, func, shift   +3.2 ps, +4.0 ps       +3.5 ps, +3.6 ps       +2.6 ps, +2.5 ps
   hold at SS                +12.1 ps               +14.7 ps               +14.8 ps
   throughput (RTL bench)    8 per arm per cycle    8 per arm per cycle    8 per arm per cycle
   loop latency              10.0 ns                10.0 ns                10.0 ns
   gate-level bench          pass                   fails (table 1)        pass
   equivalence, RTL          pass, pass             fail, fail             pass, pass
   logic cells, placed       56,871, 69,091         56,629, 69,215         56,629, 69,219
   outline                   453.87 x 94.23 um      unchanged              unchanged
   utilization               54.63%                 54.65%                 54.65%
   SLVT share                18.37%                 not measured           18.31%
   skew, per clock           8.2 to 58.6 ps         not measured           8.8 to 59.0 ps
   skew, clk_dsp/clk_dac     62.5 ps                not measured           63.7 ps
   insertion delay           332.7 to 390.0 ps      not measured           330.5 to 391.4 ps
   clock-pin slew, TT        47.4 ps                47.5 ps                47.3 ps
   signal slew, capacitance  0.280 ns, 14.3 fF      pass                   0.280 ns, 14.2 fF
   static IR                 0.85%                  not run                0.85%
   wire length               643,883 um             651,762 um             651,963 um
   router, DRC, LVS          0, pass, pass          0, pass, pass          0, pass, pass
   power (workload, TT)      87.3 mW                not run                87.3 mW
   coverage                  97.8%, 97.4%           same on the copy       97.8%, 97.4%
   mutants, all and control  96.7%, 90.0%           same on the copy       96.7%, 90.0%
   scan shift, 16 chains     pass                   pass                   pass
   ========================  =====================  =====================  =====================

.. table:: Frozen check of release 1.1 against release 1.0

   ===================  ======  =================================================
   figure               value   note
   ===================  ======  =================================================
   cells_added          559     517 of the logic difference (512 cells, 5
                                registers), 19 slew and 23 hold buffers
   cells_removed        431     all in the configuration's exceptions
   cells_resized        1       by the slew repair
   cells_moved          0
   nets_rerouted        35,686  the route from kept guides redraws every net
   ===================  ======  =================================================

The goal ``cells_added`` at most 1,034 (twice the logic difference) passed.
Ports, pins, pin order, outline, placement and clock tree passed with the 431
removed cells and the 5 new clock sinks as the exceptions. The first
layout's frozen check gave 567 added (530 of its logic difference and 37
repair buffers) and 443 removed. The engine channel before and after the
change is in ``runs/eco_clip_guard_before.png`` and
``runs/eco_clip_guard_after.png`` (M1 grey, M2 blue, M3 red, M4 green, M5
orange, x 11.6 to 54.6 um), from the second layout.

Clean checkout
--------------

A ``make signoff -j2`` from a clean checkout of 1c7e881 was stopped at 19:40,
after the flow of release 1.0 and before the ECO's checks, because its
``make eco-scan-sim`` would have rebuilt release 1.0 in the ECO's folder. It
showed that release 1.0 does not rebuild byte for byte after placement:
``3_2_place.odb`` matched release 1.0, but the clock tree stage legalized with
one mirrored instance fewer::

    [INFO DPL-0020] Mirrored 21272 instances     (release 1.0)
    [INFO DPL-0020] Mirrored 21271 instances     (clean checkout)

so ``4_cts.odb`` and every later database differ (``6_final.odb`` sha256
c5880c5ce985 against 8960885c6531). The frozen exceptions of the ECO name
cells of the 1.0 database, so an ECO on a rebuilt database that differs can
fail the configuration's own check ``make eco-frozen-check``. The cause is
a tie in the tool's mirroring that falls either way from run to run
(``runs/release_repeat.rst``); the placement and tree stages now run again
when their result differs from release 1.0's, and run ``signoff_tenth``
rebuilt release 1.0 byte for byte and the ECO on it from a clean checkout
(``runs/signoff_tenth.rst``), with the hand-off views and the release run of
1.1.
