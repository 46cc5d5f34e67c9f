Run eco_clip_guard: the clip guard as an ECO on release 1.0
=============================================================

The ECO ran in the working build on the final database of release 1.0
(``6_final.odb``, sha256 8960885c6531, run ``signoff_ninth``), with the flow of
commit 1c7e881 and the later fix to ``make eco-scan-sim``, at 8 threads,
between 16:40 and 19:06. It was followed by one ``signoff run`` of the
configuration ``helvite_dpd_clip_guard`` (19:07 to 19:35). A second run of
``make signoff`` from a clean checkout of 1c7e881 was started and stopped
before its ECO stages (section Clean checkout). Release 1.1 is not signed off
and is not tagged.

Stages
------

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

Sign-off
--------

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
layout was not finished in this session (section Clean checkout gives what
else was not run), so every figure below is from the first layout.

Figures
-------

.. table:: Release 1.0 against the ECO (SS unless named)

   ==============================  ===================  ===================
   figure                          1.0 (signoff_ninth)  ECO (eco_clip_guard)
   ==============================  ===================  ===================
   setup, func                     +65.2 ps             +77.9 ps
   setup, shift                    +629.7 ps            +549.3 ps
   hold, func FF                   +3.2 ps              +3.5 ps
   hold, shift FF                  +4.0 ps              +3.6 ps
   clock-pin slew, TT              47.4 ps              47.5 ps
   placed cells                    69,091               69,215
   utilization                     54.63%               54.65%
   wire length                     643,883 um           651,762 um
   router violations, DRC, LVS     0, pass, pass        0, pass, pass
   bench (RTL), throughput         8 per arm per cycle  8 per arm per cycle
   loop latency                    10.0 ns              10.0 ns
   mutants, all and control        96.7%, 90.0%         96.7%, 90.0%
   gate-level simulation           pass                 fails (table 1)
   ==============================  ===================  ===================

.. table:: Frozen check of the ECO layout against release 1.0

   ===================  ======  =================================================
   figure               value   note
   ===================  ======  =================================================
   cells_added          567     530 of the logic difference, 37 repair buffers
   cells_removed        443     all in the configuration's exceptions
   cells_resized        1       by the repairs
   cells_moved          0
   nets_rerouted        35,702  the route from kept guides redraws every net
   ===================  ======  =================================================

The goal ``cells_added`` at most 1,060 (twice the logic difference) passed.
Ports, pins, pin order, outline, placement and clock tree passed with the 443
removed cells and the 5 new clock sinks as the exceptions. The scan shift
simulation passed through all 16 chains of the ECO netlist (``make
eco-scan-sim``). The engine channel before and after the change is in
``runs/eco_clip_guard_before.png`` and ``runs/eco_clip_guard_after.png`` (M1
grey, M2 blue, M3 red, M4 green, M5 orange, x 11.6 to 54.6 um).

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
fail the configuration's own check ``make eco-frozen-check``. Not run: the
ECO stages and sign-off from a clean checkout, the hand-off views of 1.1 and
``signoff run --release`` on the ECO.
