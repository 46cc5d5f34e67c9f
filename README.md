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

![Routed layout of run signoff_seventh](runs/signoff_seventh.png)

The picture is the GDS of run `signoff_seventh` (commit d961ade; M2 blue, M3
red, M4 green, M5 orange; the SRAMs have no layout in the kit's views and show
blank; engine at the west end, AHB slave at the east end). The placement by
unit of an earlier flow is in `runs/place_copies.png`.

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
delay and skew, four-state power-up simulation, every signal net routed), `cts`, `global_route`,
`hold` (fast-corner hold after the tree), `detail_route`, `eco` (the
post-route change: slew at SS, hold at FF, TT and SS, one corner and mode a
session, then a detailed route from the kept guides), `final`, `layout-picture` and `signoff` (the whole `signoff
run` and the project's own checks, `make targets-check`; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`), and `make cases`, which regenerates `tests/cases/` from the model
(`model/gen_cases.py`). Every stage saves a
database under `build/flow/results/` and reruns only when the content of
its inputs changes.

## Status

Sign-off passes. Run `signoff_seventh` (`runs/signoff_seventh.rst`), a
`make signoff SIGNOFF_FLAGS=--record` in a clean checkout of commit 4a626d5,
resumed at commit d961ade from the post-route change in the same build folder
(every earlier stage had the same inputs in both commits), gave:

    SIGNOFF PASS helvite_dpd: 27 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults, record

Setup and hold are met in both modes at SS, TT and FF (worst setup +29.3 ps at
SS, worst hold +4.8 ps at FF), slew, capacitance and clock-pin slew are inside
their limits, routing, DRC and LVS are clean, and `signoff/pending` is empty.
The figures in the tables below are from that run unless a row says otherwise.

Open:

- The project's own clock check misses one figure: `clk_dsp`/`clk_dac` skew
  85.7 ps at SS against 80 (73.2 at TT, 67.4 at FF), so `make signoff` ends
  with an error after the sign-off run. The pair is `u_clkgen._339_`, the
  `clk_dsp` flop that launches the enable of the forwarded DAC clock gate
  (323.6 ps), and that gate (236.0 ps), which sits on a `clk_dac` branch at the
  `dac_clk` port. Every other pair of the 2,158 paths is inside the limit.
  Best figure 80.9 ps (a scratch run of the flow of fde2337), 82.4 ps in run
  `signoff_sixth`. What was tried: root paths balanced toward the `clk_dsp`
  target (`runs/cts_balance.rst`, 79.7 ps at the tree stage on placement
  parasitics); delaying the gate, which the DAC port's hold (+12.1 ps at FF
  on `dac_data`) does not leave room for; clocking the enable flop earlier,
  which would take it 90 ps from the other `clk_dsp` flops and break the
  domain's own skew. Not closed.
- Three mutant survivors stay listed; two are proved unobservable at the ports
  by formal runs (`tb/formal`), the third (record read enable) by a written
  argument only (`doc/test_plan.rst`).
- The hand-off views (`make handoff`, `doc/integration.rst`) have been built
  and read back only from the database of run `eco_first`, not from run
  `signoff_seventh`'s.
- The post-route change does not repair setup: `repair_timing -setup` on a
  routed database stopped the tool in every sequence tried
  (`runs/eco_in_place.rst`); the change reports setup at SS, and sign-off
  judges it.

Closed in this flow, each with its run:

- Routability: each unit is spread over its channel in the placer's order in x
  and, in upright stripes, over the core height (`runs/place_stripes.rst`):
  the detailed route ends clean in seven iterations (611 violations left after
  thirteen without the stripes).
- The clock trees are built by hand (`flow/scripts/cts.tcl`): on the final
  SPEF, insertion delay 339.1 ps `clk_dsp` and 398.0 ps `clk_dac` at SS,
  skew 5 to 50 ps per domain; a clock gate with flops spread over more than
  40 um gets two leaves (clock-pin slew 65.4 ps on 9 pins in run
  `signoff_sixth`, 49.3 ps worst now).
- Hold is repaired after global route on its parasitics, one corner and mode a
  session (3,215 hold buffers), and after routing on the extracted SPEF read
  back; the change then routes from the kept guides, so the clock wires stay
  put (`runs/eco_keep_guides.rst`; a new global route had moved hold by 20 to
  30 ps at the crossings, run `signoff_sixth`).
- `scan_en` takes the 3 ns tester budget against both tester clocks, hold
  included, on a planned tree; shift setup +613.2 ps and hold +6.2 ps at FF.
- The outline is frozen in the settings (die 453.87 x 94.23 um), every unit is
  kept in its own channel (negative run in CI), `STATUS` reads READY correctly
  after a short reset (bench case `reset_first`), and synthesis stops on a reset
  behind an inferred clock gate (negative run in CI).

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
| clock | 1.0 GHz at SS | setup +29.3 ps at SS, +322.0 TT, +473.7 FF (func); shift +613.2 ps at SS | signoff_seventh |
| hold | 0 at every corner, both modes | func +18.0 SS, +11.2 TT, +4.8 FF; shift +20.9, +12.5, +6.2 ps | signoff_seventh |
| throughput | 8 samples per arm per cycle | 8.00 | signoff_seventh (bench) |
| loop latency | at most 18 ns | 10.0 ns | signoff_seventh (bench) |
| size | about 50,000 cells | 56,871 logic cells, 61,179 mapped with buffers (D = 3), 68,933 placed | signoff_seventh |
| outline | 5:1 | core 449.55 x 89.91 um (5.000:1), die 453.87 x 94.23 um | signoff_seventh |
| utilization | 52% | 51.7% at the floorplan, 54.6% final (within 52 +- 3) | signoff_seventh (targets-check) |
| SLVT share | at most 35% | 18.39% | signoff_seventh (targets-check) |
| uncertainty, derates, port budgets | limits file | in the SDC; sdc, constrained and exceptions pass | signoff_seventh |
| skew | 80 ps per domain and between related clocks | 5 to 50 ps per domain; `clk_dsp`/`clk_dac` 85.7 ps at SS (miss), 73.2 TT, 67.4 FF; `clk_dsp`/`clk_fr` 27.2 ps | signoff_seventh (targets-check) |
| insertion delay | 350 ps, 420 ps through a divider | 339.1 ps `clk_dsp`, 398.0 `clk_dac`, 366.1 `clk_dac_gated`, 319.6 `clk_fr` at SS | signoff_seventh (targets-check) |
| clock-pin slew | 60 ps at TT | 49.3 ps | signoff_seventh |
| signal slew | 0.32 ns | 0.285 ns worst at SS, no pin over | signoff_seventh |
| static IR | 2% per rail | 0.87% | signoff_seventh |
| signal layers | M2 to M7 | no signal wire above M7 | signoff_seventh (routing) |
| routing, DRC, LVS | clean | 0 router violations, DRC and LVS pass | signoff_seventh |
| power | workload | 87.2 mW (SRAMs 68.7 mW, clock 7.8 mW) | signoff_seventh |
| coverage | 90% lines and branches | 97.8% and 97.4% | signoff_seventh |

The cross-clock skew report for chip integration is
`runs/clock_skew_signoff_seventh.rpt` (written by `make check-clock-skew` on
the final SPEF), and the worst path of each clock group at SS and FF is in
`runs/signoff_seventh_paths.txt` (written by `flow/scripts/path_excerpts.py`
from sign-off's timing reports).
