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

![Routed layout after the post-route change](runs/route_eco.png)

The picture is the GDS of run `eco_first` (M2 blue, M3 red, M4 green, M5
orange; the SRAMs have no layout in the kit's views and show blank; engine at
the west end, AHB slave at the east end). The placement by unit is in
`runs/place_copies.png`.

## Documents

- `doc/specification.rst`: function, tick-exact pipeline, clocks, resets,
  floorplan and the size table.
- `doc/interface.rst`: ports, budgets, registers and the outcome where
  requests meet.
- `doc/design_review.rst`: review findings and the tests that cover them.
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
delay and skew, four-state power-up simulation), `cts`, `global_route`,
`hold` (fast-corner hold after the tree), `detail_route`, `eco` (the
post-route change: slew at SS, hold at FF and TT, one corner a session, then
a new route), `final`, `layout-picture` and `signoff` (the whole `signoff
run` and the targets; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`), and `make cases`, which regenerates `tests/cases/` from the model
(`model/gen_cases.py`). Every stage saves a
database under `build/flow/results/` and reruns only when the content of
its inputs changes.

## Status

The design is not signed off, and release 1.0 has not been made. The last
whole sign-off run is still run `signoff_third` (layout of commit 21e16c0):

    SIGNOFF FAIL helvite_dpd (not signed off): 25 passed; failed: slack, clocks,
    electrical

Its failing items stand in `signoff/pending` with their figures, and its
figures are in the target table below. Run `signoff_fourth` of the current
flow (commit c4af1c6, `runs/signoff_fourth.rst`) reached detailed routing in
a clean checkout and was stopped there with 26,686 router violations after
five iterations: slices 2 and 3 were still packed against their channels'
west edges. Commit e78cf45 keeps the placer's order when it spreads each unit
over its channel (`runs/place_density.rst`). Its run, `signoff_fifth`
(`runs/signoff_fifth.rst`), in a clean checkout, reached detailed routing
with 0 global-route overflows, 706,619 um of wire, setup +116.1 ps at SS and
3,167 hold buffers on global-route parasitics (hold -12.4 ps at FF left for
the post-route change). Its detailed router converges (22,282 violations
after the first iteration, 495 after the fifteenth, most of them in one spot
beside the pins of SRAM (0,3)) but had not finished when this was written, so the run has no
post-route change, final layout or sign-off verdict yet.

Closed since `signoff_third`, each with its run:

- The outline is frozen in the settings (die 453.87 x 94.23 um); the
  floorplan reports 51.7% and stops when the cells no longer fit.
- Every unit is kept in its own channel and the floorplan check refuses a
  stray cell (negative run in CI). Placing at density 0.52 in place of 0.60
  and spreading each unit over its channel in the placer's order took a
  two-iteration global route from 8,383 overflows (run `grt_fenced`'s
  placement) to 119 at a larger reserve (0.25 in place of 0.10), and the wire
  from 963,270 to 626,592 um (run `place_density`). Whether the detailed
  router now converges is what run `signoff_fifth` shows.
- Timing on global-route parasitics in run `signoff_fifth`: setup +116.1 ps
  at SS after hold repair, against -130.9 ps before repair in
  `signoff_fourth`.
- The clock trees are built by hand (`flow/scripts/cts.tcl`), with the
  divided roots balanced toward `clk_dsp`. On the tree stage's database
  (placement parasitics) the project's own check passes at SS, TT and FF:
  `clk_dsp` 337.1 ps insertion, `clk_dac` 406.3 ps, skew 9 to 50 ps per
  domain, `clk_dsp`/`clk_dac` 79.7 ps at SS (run `cts_balance`). The routed
  figures are not yet measured.
- Hold is repaired after global route on its parasitics, one corner and mode a
  session: 3,167 hold buffers in run `signoff_fifth` (13,020 in
  `signoff_third`).
- `scan_en` takes the 3 ns tester budget against both tester clocks; the
  shift-mode crossing bound now starts at the registers, and sign-off's
  exceptions, constrained and sdc checks pass on it (early run in CI).
- `STATUS` read READY 1 in the first `hclk` cycle after a short `rst_n`
  (bench case `reset_first`); the slave now registers READY with the `hclk`
  side of `rst_n`, and the case is in the sign-off run list.
- Synthesis stops on a reset behind an inferred clock gate (negative run in
  CI), and the specification lists the gated registers.

Open:

- Sign-off of the current flow: no run of it has reached a routed layout, so
  slack, hold, slew and the clock figures on the routed layout are not yet
  judged.
- The post-route change routes the whole design again when it changes a
  cell; routing only the touched nets crashed the detailed router (run
  `eco_incremental`).
- Three mutant survivors stay listed; two are proved unobservable at the ports
  by formal runs (`tb/formal`), the third (record read enable) by a written
  argument only (`doc/test_plan.rst`).
- The hand-off views (`make handoff`, `doc/integration.rst`) have been built
  and read back only from the database of run `eco_first`.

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
| clock | 1.0 GHz at SS | setup +68.9 ps at SS, +324.2 TT, +455.2 FF (func); shift setup -238.6 ps at SS on `scan_en` | signoff_third |
| hold | 0 at every corner, both modes | +1.4 ps SS; -14.7 ps TT; -35.7 ps FF (937 endpoints) | signoff_third |
| throughput | 8 samples per arm per cycle | 8.00 | signoff_third (bench) |
| loop latency | at most 18 ns | 10.0 ns | signoff_third (bench) |
| size | about 50,000 cells | 56,870 logic cells, 61,177 with buffers (D = 3) | signoff_third |
| outline | 5:1 | core 449.55 x 89.91 um (5.000:1) | signoff_third |
| utilization | 52% | 53.0% at placement, 57.2% final | place_copies, signoff_third |
| SLVT share | at most 35% | 16.87% | signoff_third (targets-check) |
| uncertainty, derates, port budgets | limits file | in the SDC; sdc and constrained pass | signoff_third |
| skew | 80 ps per domain and between related clocks | 28 to 111 ps per domain; 128 ps `clk_dsp`/`clk_fr`, 278 ps `clk_dsp`/`clk_dac` at SS | signoff_third (targets-check) |
| insertion delay | 350 ps, 420 ps through a divider | 595 ps `clk_dsp`, 639 to 759 ps divided, at SS | signoff_third (targets-check) |
| clock-pin slew | 60 ps at TT | 74.1 ps on 2 pins | signoff_third |
| signal slew | 0.32 ns | 9 pins over at SS, worst 0.446 ns | signoff_third |
| static IR | 2% per rail | 1.15% | signoff_third |
| signal layers | M2 to M7 | no signal wire above M7 | signoff_third (routing) |
| routing, DRC, LVS | clean | 0 router violations, DRC and LVS pass | signoff_third |
| power | workload | 89.5 mW (SRAMs 68.7 mW, clock 10.1 mW) | signoff_third |
| coverage | 90% lines and branches | 97.8% and 97.4% | signoff_third |

The cross-clock skew report for chip integration is
`runs/clock_skew_eco_first.rpt` (written by `make check-clock-skew`).
