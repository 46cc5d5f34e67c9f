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
100 C), with on-block divide-by-2 and divide-by-4 clocks, a 5:1 strip die
(461.808 x 92.61 um, 4.987:1) and full scan.

![Routed layout of release 1.3, run signoff_thirteenth](runs/signoff_thirteenth.png)

The picture is the GDS of release 1.3 (run `signoff_thirteenth`; M2 blue, M3
red, M4 green, M5 orange; the SRAMs have no layout in the kit's views and
show blank; engine at the west end, AHB slave at the east end).

## Targets

Release 1.3 is signed off. It is the RTL of release 1.2 with handshake
receivers that keep their read data and error from one act to the next,
through their own reset, laid out anew on the same die. The 1.3 column comes
from one `make signoff` in a clean clone, run `signoff_thirteenth`, whose
sign-off run passed at commit 1030204 (`runs/signoff_thirteenth.rst`). The
1.2 column is run `signoff_twelfth`.

| target | limit | 1.3 (signoff_thirteenth) | 1.2 (signoff_twelfth) |
|---|---|---|---|
| clock | 1.0 GHz at SS | setup +119.9 ps func, +539.7 ps shift | +81.0 ps func, +622.1 ps shift |
| hold | 0 with 8 ps uncertainty, every corner | +5.0 ps func, +4.1 ps shift at FF | +3.8 ps func, +4.7 ps shift at FF |
| throughput | 8 samples per arm per cycle | 8.00 (RTL bench) | 8.00 |
| loop latency | at most 18 ns | 10.0 ns | 10.0 ns |
| function on the layout | gate-level bench passes | pass, with `reset_read` | pass, with `reset_response` |
| size | about 50,000 cells | 56,836 logic cells, 69,321 placed | 56,624 logic cells, 68,602 placed |
| outline | die 5:1 within 1%, at most 42,770 um2 | 461.808 x 92.61 um, 4.987:1, 42,768 um2 | the same |
| utilization | 52 +- 3% | 54.76% | 54.53% |
| SLVT share | at most 35% | 18.38% | 18.81% |
| skew, insertion delay | 80 ps; 350 ps, 420 ps through a divider | 21.1 to 61.7 ps, 58.5 across; 329.8 to 401.5 ps at SS | 14.8 to 45.8 ps, 73.4 across; 326.9 to 374.8 ps at SS |
| clock-pin slew | 60 ps at TT | 51.4 ps | 49.6 ps |
| signal slew, capacitance | 0.32 ns, 23.04 fF | 0.291 ns, 12.3 fF | 0.282 ns, 11.3 fF |
| static IR | 2% per rail | 0.89% | 0.86% |
| routing, DRC, LVS | clean | 0 violations, pass, pass | 0 violations, pass, pass |
| power | workload | 87.3 mW at TT (SRAMs estimated) | 87.2 mW at TT |
| coverage, mutants | 90%; 85% and 70% | 99.1% and 99.0%; 96.7% and 90.0% | 99.1% and 99.0%; 96.7% and 90.0% |

## Status

- Release 1.3 is signed off: `SIGNOFF PASS helvite_dpd: 27 passed` in run
  `signoff_thirteenth`, with every own check passing (utilization and die
  aspect, SLVT share, insertion delay and skew at SS, TT and FF, four-state
  power-up, every net routed), the scan shift simulation through all 16
  chains and the hand-off views read back (`doc/integration.rst`). On the
  same database `signoff run --release` gave `SIGNOFF PASS helvite_dpd: 28
  passed` with the release bars met.
- A read that completes with OKAY returns its register's value whenever
  `rst_n` falls, and a refused access ends with ERROR: bench case
  `reset_read` passes on 1.3 and fails on the receivers of 1.2 (design
  review DR-30, `runs/reset_read.rst`).
- The run's first sign-off failed in gate-level simulation, because the
  bench judged forwarded clocks before the power-up reset had stopped them.
  The bench now judges them from 70 ns, and the specification and the
  integration guide state the power-up pulses (test plan, section Misses
  found and fixed).
- Open: hold at FF of +4.1 ps, `clk_dac` insertion delay 400.8 of 420 ps and
  `clk_dsp` 335.9 of 350 ps; three mutant survivors and 17 more from four
  draws with other seeds (`runs/mutants_seeds.rst`); review rows ECO-6, 10,
  14 and 19; one model expectation stricter than its rule; a `rst_n` fall
  inside a setup window is shown by the formal run only (`runs/status.rst`).

## Releases

| release | tag | commit | database |
|---|---|---|---|
| 1.0 | `v1.0` | d4eab16 (flow and RTL of 9e80214) | final database of run `signoff_ninth` (6_final.odb sha256 8960885c6531) |
| 1.1 | `v1.1` | the commit that `v1.1` tags (flow of dd64d22) | ECO final database of run `signoff_tenth` (6_final.odb sha256 b159b4e86636) |
| 1.2 | `v1.2` | the commit that `v1.2` tags (RTL and flow of e0e3b10; later commits change documents only) | final database of run `signoff_twelfth` (6_final.odb sha256 e84f6005c547) |
| 1.3 | `v1.3` | the commit that `v1.3` tags (RTL and flow of 4be9cde, bench of 1030204) | final database of run `signoff_thirteenth` (6_final.odb sha256 9fdf170fd9a2) |

Release 1.1 was an ECO on the layout of 1.0. Its scripts and patches
(`eco/clip_guard/`, `flow/eco.mk`, `flow/scripts/eco_*`,
`signoff/helvite_dpd_clip_guard.toml`) and release 1.0's stage list with
its compare script (`flow/release_1_0.sha256`,
`flow/scripts/release_manifest.py`) stay in the tree, outside the build and
CI, and run at commit ca4f0b7 (tag `v1.1`).

## Tools

The project needs these installed tools: `signoff` (the sign-off command,
which judges every check; only its SIGNOFF PASS is a sign-off), OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3
(standard library only; `$PYTHON_EXE` with KLayout's module for the
pictures), GNU make, and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME/platforms/asap7`. Nothing is downloaded.

## Build and test

    make test

This is what `.ci/run` calls. It runs `signoff run signoff/helvite_dpd.toml
--only lock,design,bench,coverage,mutants`, then the flow through global
placement with `signoff run --early`, the floorplan check and the negative
runs (`make ci-flow`), in about 11 minutes (`.ci/run` on a clean clone of
v1.3 with nothing else running, 11 min 17 s).

- `make signoff` builds the design to GDS, runs `signoff run` on the final
  database and the project's own checks (`make targets-check`);
  `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. The flow took 65
  minutes and the sign-off run 25 at 8 threads (run `signoff_thirteenth`).
  `THREADS` is part of every stage's stamp, so give every `make` in one
  build the same value, or the stages rerun. Run one `make` at a time in a
  build: a stamp records a stage's inputs, not which run wrote its output.
- Stages: `make synth`, `floorplan`, `pdn`, `scan`, `global_place`, `place`,
  `cts`, `global_route`, `hold`, `detail_route`, `eco` (the post-route
  change), `final`, `targets-check`, `scan-sim` and `handoff` (views read
  back; `HANDOFF_RUN` names the run), `handoff-negative` and `handoff-doc`.
  Every stage saves a database and reruns only when the content of its
  inputs changes.
- `make cases` regenerates the bench cases from the model, and `make -C
  tb/formal all` runs the formal runs (test plan, section Formal runs); they
  are not part of `make test` or `make signoff`.

## RTL freeze

The RTL was frozen at commit 1a69ecd, as the specification's section *RTL
freeze* states: `CORR_DEPTH` 3, 61,187 mapped cells with the ten SRAMs
(56,870 logic cells as sign-off counts them) and 19,701.5 um2 of cell and
macro area, of which the SRAMs take 11,797.6 um2. The die area of that
floorplan, 42,768 um2, is the frozen limit of 42,770 um2. Since then the RTL
has changed three times, each for a reason on record: the clip guard
(release 1.1), the slave's synchronizer for `rst_n` (design review DR-28)
and the receivers' responses held across their reset (DR-30, release 1.3).
Release 1.2 kept the area and made the die 5:1: 461.808 x 92.61 um, with a
core of 457.488 x 88.29 um (327 rows), which release 1.3 keeps.

## Documents

- `doc/specification.rst`, `doc/interface.rst`: function, timing, registers
  (release 1.3, with what earlier releases lack).
- `doc/design_review.rst`, `doc/test_plan.rst`: review findings and the tests
  that cover them.
- `doc/integration.rst`: hand-off views and figures for chip integration
  (release 1.3, run `signoff_thirteenth`).
- `runs/`: the table of runs, a record of each, and `runs/status.rst`.
