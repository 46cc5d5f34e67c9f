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

The picture is the GDS of release 1.0 (run `signoff_ninth`, commit 9e80214;
M2 blue, M3 red, M4 green, M5 orange; the SRAMs have no layout in the kit's
views and show blank; engine at the west end, AHB slave at the east end).

## Targets

Release 1.0 is signed off. Release 1.1 adds the clip guard (`ADAPT.CLIP` and
`ADAPT.CLIPPED`) as an ECO on the layout of 1.0; its figures come from the
ECO run `eco_clip_guard` (`runs/eco_clip_guard.rst`), which is not signed off.

| target | limit | 1.0 (signoff_ninth) | 1.1 (eco_clip_guard) |
|---|---|---|---|
| clock | 1.0 GHz at SS | setup +65.2 ps func, +629.7 ps shift | +77.9 ps func, +549.3 ps shift |
| hold | 0 with 8 ps uncertainty, every corner | +3.2 ps func, +4.0 ps shift at FF | +3.5 ps func, +3.6 ps shift at FF |
| throughput | 8 samples per arm per cycle | 8.00 (RTL bench) | 8.00 (RTL bench of the copy) |
| loop latency | at most 18 ns | 10.0 ns | 10.0 ns |
| function on the layout | gate-level bench passes | pass | fails: table 1 entries read 0 |
| size | about 50,000 cells | 56,871 logic cells, 69,091 placed | 56,629 logic cells, 69,215 placed |
| outline | 5:1, die at most 42,770 um2 | 453.87 x 94.23 um (42,768 um2) | unchanged |
| utilization | 52 +- 3% | 54.63% | 54.65% |
| SLVT share | at most 35% | 18.37% | not measured |
| skew, insertion delay | 80 ps; 350 ps, 420 ps through a divider | 8.2 to 58.6 ps; 332.7 to 390.0 ps at SS | not measured |
| clock-pin slew | 60 ps at TT | 47.4 ps | 47.5 ps |
| signal slew, capacitance | 0.32 ns, 23.04 fF | 0.280 ns, 14.3 fF | electrical check passes |
| static IR | 2% per rail | 0.85% | not run (workload fails on the netlist) |
| routing, DRC, LVS | clean | 0 violations, pass, pass | 0 violations, pass, pass |
| power | workload | 87.3 mW at TT (SRAMs estimated) | not run |
| coverage, mutants | 90%; 85% and 70% | 97.8% and 97.4%; 96.7% and 90.0% | same on the copy |
| frozen layout (1.1) | 1.0 cells in place | - | 0 moved, 443 removed and 5 clock sinks as listed exceptions |
| cells added (1.1) | at most twice the logic difference | - | 567 of at most 1,060 (530 logic, 37 repair buffers) |

## Status

- Release 1.0 is signed off: `SIGNOFF PASS helvite_dpd: 27 passed`, every own
  check passed, release bars met (`runs/status.rst`, `runs/signoff_ninth.rst`).
  Open in it: three mutant survivors, no setup repair after routing, thin hold
  at FF, and a clock tree stage that does not repeat byte for byte (a clean
  checkout mirrored one instance fewer, `runs/eco_clip_guard.rst`).
- Release 1.1 is open. Its RTL, model, bench case and documents are in, and
  the ECO layout is placed, routed clean and meets timing, the frozen check and
  the scan shift simulation. The gate-level bench fails on the ECO netlist
  (entries of table 1 read 0 after AHB writes), so equivalence, power and IR
  fail too; `signoff/pending` lists each. The cause is traced to the logic
  difference, which matched nets on random patterns that seldom reach a decoded
  table write. It now holds the address registers to the register map in half
  of its patterns, and its netlist then agrees with release 1.0 on such writes;
  the layout of that netlist was not finished. The release run from a clean checkout, the hand-off views of
  1.1 and the `--release` verdict were not run.

## Releases

| release | tag | commit | database |
|---|---|---|---|
| 1.0 | `v1.0` | d4eab16 (flow and RTL of 9e80214) | final database of run `signoff_ninth` |
| 1.1 | not tagged | - | not released |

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
--only lock,design,bench,coverage,mutants`, the ECO copy's lock, design and
bench (`make bench-eco`), then the flow through global placement with
`signoff run --early`, the floorplan check and the negative runs (`make
ci-flow`), in about 20 minutes.

- `make signoff` rebuilds release 1.0 to GDS, the ECO on it
  (`eco/clip_guard/`, applied to a copy under `build/eco/clip_guard/`), runs
  `signoff run` on both configurations and the project's own checks
  (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`). It takes hours.
- ECO stages: `make eco-copy`, `eco-synth`, `eco-diff`, `eco-apply`,
  `eco-route`, `eco-final`, `eco-scan-sim`, `eco-picture`, `eco-frozen`
  (renews the configuration's exceptions) and `eco-handoff`.
- Release 1.0 stages: `make synth`, `floorplan`, `pdn`, `scan`,
  `global_place`, `place`, `cts`, `global_route`, `hold`, `detail_route`,
  `eco`, `final`, `targets-check`, `scan-sim` and `handoff`. Every stage
  saves a database and reruns only when the content of its inputs changes.
- `make cases` regenerates the bench cases of 1.0 from the model, and `make
  eco-cases` the clip guard case from the copy's model.

## RTL freeze

The RTL is frozen at commit 1a69ecd, as the specification's section *RTL
freeze* states: `CORR_DEPTH` 3, 61,187 mapped cells with the ten SRAMs
(56,870 logic cells as sign-off counts them), 19,701.5 um2 of cell and macro
area of which the SRAMs take 11,797.6 um2, and the outline that 5:1 and 52%
utilization give: core 449.55 x 89.91 um (5.000:1), die 453.87 x 94.23 um.
After the freeze an RTL change needs a reason from a report, a review or a
failing test.

## Documents

- `doc/specification.rst`, `doc/interface.rst`: function, timing, registers
  (release 1.1, with what 1.0 lacks).
- `doc/design_review.rst`, `doc/test_plan.rst`: review findings and the tests
  that cover them.
- `doc/integration.rst`: hand-off views and figures for chip integration.
- `runs/`: the table of runs, a record of each, and `runs/status.rst`.
