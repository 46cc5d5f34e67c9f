# Helvite-DPD

Helvite-DPD is the transmit predistorter for one wavelength of a four-lane
8 GBd PAM4 transmitter. It takes 32 PAM4 symbols per 250 MHz framer cycle,
filters them with a 17-tap complex FIR built as a pattern lookup in eight
256x128 SRAMs, maps each arm's field to an 8-bit drive code through a fixed
inverse sine, adds a cross-arm memory-polynomial correction, and sends a
256-bit word to the dual DAC every 500 MHz cycle. An adaptation engine aligns
monitor photodiode samples with their drive windows in two 128x64 SRAMs and
trains the correction tables by sign-error LMS. Control is AHB-Lite.

The block `helvite_dpd` is one flat level in ASAP7 at 1.0 GHz (SS, 0.63 V,
100 C), with on-block divide-by-2 and divide-by-4 clocks, a 5:1 strip outline
and full scan.

![Routed layout of run signoff_ninth](runs/signoff_ninth.png)

The picture is the GDS of run `signoff_ninth` (commit 9e80214; M2 blue, M3
red, M4 green, M5 orange; the SRAMs have no layout in the kit's views and show
blank; engine at the west end, AHB slave at the east end). The placement by
unit of an earlier flow is in `runs/place_copies.png`.

## Documents

- `doc/specification.rst`: function, tick-exact pipeline, clocks, resets,
  floorplan and the size table.
- `doc/interface.rst`: ports, budgets, registers and the outcome where
  requests meet.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `doc/test_plan.rst`: the bench's cases, the mutant survivors and the
  formal runs.
- `doc/integration.rst`: hand-off views, pins, clocks, timing, scan, power
  and keep-outs for chip integration.
- `runs/`: the table of runs and a record of each run that decided something.

## Tools

The project needs these installed tools: `signoff` (the sign-off command,
which judges every check; only its SIGNOFF PASS is a sign-off), OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3
(standard library only; `$PYTHON_EXE` with KLayout's module for the
pictures), GNU make, and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME/platforms/asap7`. Nothing is downloaded.

## Test command

    make test

This is what `.ci/run` calls. It runs `signoff run signoff/helvite_dpd.toml
--only lock,design,bench,coverage,mutants`, then the flow through global
placement (`make ci-flow`): synthesis, floorplan, power grid, scan flop swap
and global placement, which stops on a floating supply, an illegal macro or
an unconstrained endpoint, then `signoff run --early` on that placement and
the floorplan check with its negative run. It takes about 15 minutes on 8
threads.

Hand-off views for chip integration: `make handoff` writes GDS, netlists,
abstract LEF, Liberty models, SPEF and self-contained SDCs under
`build/handoff/` and reads each back (`doc/integration.rst`).

Other targets: `make synth`, `floorplan`, `pdn`, `scan`, `global_place`,
`place`, `report`, `early`, `flowcheck`, `scan-sim` (shift simulation through
every chain), `targets-check` (utilization, aspect, SLVT share, insertion
delay and skew, four-state power-up simulation, every signal net routed), `cts`, `global_route`,
`hold` (fast-corner hold after the tree), `detail_route`, `eco` (the
post-route change: slew at SS, hold at FF, TT and SS, one corner and mode a
session, then a detailed route from the kept guides), `final`, `layout-picture` and `signoff` (the whole `signoff
run` and the project's own checks, `make targets-check`; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`), and `make cases`, which regenerates `tests/cases/` from the model
(`model/gen_cases.py`). Every stage saves a
database under `build/flow/results/` and reruns only when the content of
its inputs changes.

## Status

Sign-off passes and every own check passes. Run `signoff_ninth`
(`runs/signoff_ninth.rst`), one `make signoff SIGNOFF_FLAGS=--record` in a
clean checkout of commit 9e80214 with an empty build folder (68 minutes at 8
threads), ended with exit status 0:

    SIGNOFF PASS helvite_dpd: 27 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults, record

Setup and hold are met in both modes at SS, TT and FF (worst setup +65.2 ps
at SS, worst hold +3.2 ps at FF), slew, capacitance and clock-pin slew are
inside their limits, routing, DRC and LVS are clean, and `signoff/pending` is
empty. The project's own checks (`make targets-check`: utilization, aspect,
SLVT share, insertion delay and skew on the final SPEF at SS, TT and FF,
four-state power-up, every signal net routed) all pass in the same run. The
figures in the tables below are from that run unless a row says otherwise.
Synthesis, floorplan and placement repeat byte for byte in a second checkout
(`runs/signoff_ninth.rst`, *Repeatability*); the later stages were run once.

Open:

- Three mutant survivors stay listed; two are proved unobservable at the ports
  by formal runs (`tb/formal`), the third (record read enable) by a written
  argument only (`doc/test_plan.rst`, *Survivor 98*).
- The post-route change does not repair setup: `repair_timing -setup` on a
  routed database stopped the tool in every sequence tried
  (`runs/eco_in_place.rst`); the change reports setup at SS, and sign-off
  judges it.
- Hold at FF is thin: +3.2 ps in `func` (to a write-data pin of the I record
  SRAM) and +4.0 ps in `shift`, on top of the specification's 8 ps hold
  uncertainty. The post-route change repairs to a 5 ps margin on the flow's
  own extraction and left +4.1 ps there; the block keeps no further margin
  for a flat top, whose hold inside a block can read a few ps worse.
- The setup slack depends on the netlist that synthesis happens to write:
  two netlists of the same flow gave +23.8 and +38.5 ps (run
  `signoff_eighth` and its companion) and this one +65.2 ps. Synthesis now
  repeats exactly, so each commit gives one figure.

Closed in this flow, each with its run:

- Clock trees are built by hand (`flow/scripts/cts.tcl`): sized and isolated
  root paths, per-channel leaves, branches and a trunk of equal stage count,
  the inferred clock gates among the leaves, and SRAM clock pins on their own
  buffers. On the final SPEF at SS: insertion delay 332.7 ps `clk_dsp`, 390.0
  `clk_dac`, 369.1 `clk_dac_gated`, 330.2 `clk_fr`; skew 8 to 59 ps per
  domain; `clk_dsp`/`clk_dac` 62.5 ps at the flops that exchange data
  (`runs/cts_tree.rst`, `runs/cts_cross_pairs.rst`).
- The `clk_dsp`/`clk_dac` miss of run `signoff_seventh` (85.7 ps): the
  divider flops are SLVT, and the enable flop of the forwarded clock gates
  hangs on the net of its clock path that lies between the gates and the
  `clk_dsp` target (`runs/cts_cross_pairs.rst`; 66.1 ps in run
  `signoff_eighth`, 62.5 ps now).
- Routability: each unit is spread over its channel in the placer's order in x
  and, in upright stripes, over the core height (`runs/place_stripes.rst`);
  the detailed route ends clean in five iterations.
- Hold is repaired after global route on its parasitics, one corner and mode a
  session (3,359 hold buffers), and after routing on the extracted SPEF read
  back; the change then routes from the kept guides, so the clock wires stay
  put (`runs/eco_keep_guides.rst`).
- `scan_en` takes the 3 ns tester budget against both tester clocks, hold
  included, on a planned tree; shift setup +629.7 ps at SS and hold +4.0 ps
  at FF.
- The outline is frozen in the settings (die 453.87 x 94.23 um), every unit is
  kept in its own channel (negative run in CI), `STATUS` reads READY correctly
  after a short reset (bench case `reset_first`), and synthesis stops on a reset
  behind an inferred clock gate (negative run in CI).
- Synthesis repeats exactly (ABC on one thread, the design sorted by name
  before renaming), so two clean checkouts of one commit give one layout.
- Hand-off views (`make handoff`): GDS, netlists, LEF, Liberty models and
  SPEF of run `signoff_ninth`'s final database, with self-contained SDCs,
  each model written in a session of its own corner; every view read back
  with no difference (largest 0.001 ps), and `make handoff-negative` refuses
  a LEF without a pin and a slack moved by 1 ps. The tables of
  `doc/integration.rst` are from them. The scan shift simulation passed on
  the final netlist (all 16 chains).

## Release

Release 1.0 is the final database of run `signoff_ninth` (flow and RTL of
commit 9e80214). On that database, `signoff run signoff/helvite_dpd.toml
--release` gave

    SIGNOFF PASS helvite_dpd: 28 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults

with the release bars met and the record check passing against
`runs/signoff.csv`, which that run's `--record` wrote. `make handoff
HANDOFF_RUN=signoff_ninth HANDOFF_SIGNOFF_RUN=signoff_ninth` then builds the
views for chip integration from it. Since synthesis to placement repeat byte
for byte, a clean checkout rebuilds the same netlist and placement; the
later stages were run once for this release.

## RTL freeze

The RTL is frozen at commit 1a69ecd, as the specification's section *RTL
freeze* states: `CORR_DEPTH` 3, 61,187 mapped cells with the ten SRAMs
(56,870 logic cells as sign-off counts them), 19,701.5 um2 of cell and macro
area of which the SRAMs take 11,797.6 um2, and the outline that 5:1 and 52%
utilization give: core 449.55 x 89.91 um (5.000:1), die 453.87 x 94.23 um.
After the freeze an RTL change needs a reason from a report, a review or a
failing test.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| clock | 1.0 GHz at SS | setup +65.2 ps at SS, +337.6 TT, +469.6 FF (func); shift +629.7 ps at SS | signoff_ninth |
| hold | 0 at every corner, both modes, with 8 ps uncertainty | func +12.1 SS, +8.9 TT, +3.2 FF; shift +12.1, +8.9, +4.0 ps | signoff_ninth |
| throughput | 8 samples per arm per cycle | 8.00 | signoff_ninth (bench) |
| loop latency | at most 18 ns | 10.0 ns | signoff_ninth (bench) |
| size | about 50,000 cells | 56,871 logic cells, 61,179 mapped with buffers (D = 3), 69,091 placed | signoff_ninth |
| outline | 5:1 | core 449.55 x 89.91 um (5.000:1), die 453.87 x 94.23 um (42,768 um2, goal at most 42,770) | signoff_ninth |
| utilization | 52% | 51.7% at the floorplan, 54.63% final (within 52 +- 3) | signoff_ninth (targets-check) |
| SLVT share | at most 35% | 18.37% | signoff_ninth (targets-check) |
| uncertainty, derates, port budgets | limits file | in the SDC; sdc, constrained and exceptions pass; port skew within limits | signoff_ninth |
| skew | 80 ps per domain and between related clocks | 8.2 to 58.6 ps per domain at SS; `clk_dsp`/`clk_dac` 62.5 ps SS, 52.0 TT, 46.0 FF; `clk_dsp`/`clk_dac_gated` 32.4, `clk_dsp`/`clk_fr` 32.7 ps at SS | signoff_ninth (targets-check, final SPEF) |
| insertion delay | 350 ps, 420 ps through a divider | 332.7 ps `clk_dsp`, 390.0 `clk_dac`, 369.1 `clk_dac_gated`, 330.2 `clk_fr` at SS | signoff_ninth (targets-check, final SPEF) |
| clock-pin slew | 60 ps at TT | 47.4 ps | signoff_ninth |
| signal slew, capacitance | 0.32 ns, 23.04 fF | 0.280 ns and 14.3 fF worst, no pin over | signoff_ninth |
| static IR | 2% per rail | 0.85% | signoff_ninth |
| signal layers | M2 to M7 | no signal wire above M7 (2,185 um on M7) | signoff_ninth (routing) |
| routing, DRC, LVS | clean | 0 router violations, DRC and LVS pass | signoff_ninth |
| power | workload | 87.3 mW at TT (SRAMs 68.7 mW, an estimate from their abstract models; clock 7.9 mW) | signoff_ninth |
| coverage | 90% lines and branches | 97.8% and 97.4%; mutants 96.7% (all) and 90.0% (control) caught | signoff_ninth |

The cross-clock skew report for chip integration is
`runs/clock_skew_signoff_ninth.rpt` (written by `make check-clock-skew` on
the final SPEF), and the worst path of each clock group at SS and FF is in
`runs/signoff_ninth_paths.txt` (written by `flow/scripts/path_excerpts.py`
from sign-off's timing reports).
