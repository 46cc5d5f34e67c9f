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

![Placement at CORR_DEPTH 3](runs/place_stitched.png)

The picture is the detailed placement of run `place_stitched` (units in
colour, SRAMs in grey, engine at the west end, AHB slave at the east end).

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
Yosys with `read_slang`, Verilator, KLayout, Python 3 (standard library
only), GNU make, and the ASAP7 platform of OpenROAD-flow-scripts under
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

Other targets: `make synth`, `floorplan`, `pdn`, `scan`, `global_place`,
`place`, `report`, `early`, `flowcheck`, `scan-sim` (shift simulation through
every chain), `targets-check` (utilization, aspect, SLVT share, insertion
delay and skew, four-state power-up simulation), `cts`, `global_route`,
`detail_route`, `final` and `signoff` (the whole `signoff run` and the
targets), and `make cases`, which regenerates `tests/cases/` from the model
(`model/gen_cases.py`). Every stage saves a
database under `build/flow/results/` and reruns only when the content of
its inputs changes.

## Status

Figures are from commit 4fbb437 (run `place_stitched`) unless a row names
another run.

Closed:

- Full-size RTL at CORR_DEPTH 3 passes its eleven testbench runs bit-exactly
  against the model, from zero, all-ones and random starts, with the design
  review's DR-1 to DR-7, DR-12 and DR-13 covered.
- Coverage and mutants pass the sign-off bars, and both run in CI.
- The placement of the full design on the planned floorplan is within 5% of
  every period at SS with ideal clocks (worst -15.3 ps on `clk_dsp`).
- Scan chains are stitched by location into 16 chains within their clock
  domains, and the shift simulation passes through all of them.
- The four-state power-up simulation leaves no control output unknown.

Open:

- The design is not signed off. One whole `signoff run` on a trial route
  (run `signoff_first`, from the placement before scan stitching) gave
  SIGNOFF FAIL with 20 checks passed (routing, DRC, LVS, IR drop 1.23%,
  equivalence, gate-level simulation among them) and 9 failed: slack
  (`dac_data` hold -115 to -145 ps, shift-mode `scan_en`), clocks (gated nets
  without trees), electrical (post-route slew), structure and constrained
  (unstitched scan in that placement), crossings (no list yet), exceptions,
  rtl (netlist older than the RTL) and record. The misses are not yet rows in
  `signoff/pending`.
- The first clock trees miss every insertion-delay and skew limit at SS
  (500 to 600 ps of insertion against 350 and 420, skew up to 184 ps against
  80, run `cts_first`). The planned balanced trunks are not built yet.
- The domain resets leave the sequencer through one merged register that
  drives the whole strip. It is the worst path at placement and must be
  replicated per unit before the clock trees.
- Placement regions are not enforced, and some cells of slices 2 and 3
  cross into the next channel.
- Three or four mutant survivors remain, depending on the draw (in
  `dpd_load`, `dpd_engine`, `dpd_clkgen` and `dpd_window`). Each was traced to
  logic whose effect no input sequence that the interface allows can reach: a
  request already low at every reset release, a repeated record read whose
  data no update uses, a phase copy that differs only in a power-up state, and
  a window copy whose record the fill count always discards. No test was found
  for them.
- STATUS.READY is not checked in the first four `hclk` cycles after a short
  `rst_n`.
- The RTL is not frozen.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| clock | 1.0 GHz at SS | setup -15.3 ps on `clk_dsp` at placement (ideal clocks); +11.8 ps at SS on the trial route; hold misses on `dac_data` | place_stitched, signoff_first |
| throughput | 8 samples per arm per cycle | 8.00 | bench `workload` |
| loop latency | at most 18 ns | 10.0 ns | bench `workload` |
| size | about 50,000 cells | 60,972 mapped, 56,651 without ABC buffers (D = 3) | synth_depth |
| outline | 5:1 | core 448.20 x 89.64 um (5.000:1) | place_stitched |
| utilization | 52% | 53.3% after placement | place_stitched |
| SLVT share | at most 35% | 18.1% | place_stitched |
| uncertainty, derates, port budgets | limits file | in the SDC; `signoff --early` sdc and constrained pass | CI |
| skew | 80 ps per domain and between related clocks | 95 to 121 ps per domain, 109 to 184 ps between clocks at SS | cts_first |
| insertion delay | 350 ps, 420 ps through a divider | 500 ps `clk_dsp`, 594 to 603 ps divided, at SS | cts_first |
| hold at FF | 8 ps uncertainty | +6.8 ps worst after the first trees (placement parasitics) | cts_first |
| static IR | 2% per rail | 1.23% | signoff_first |
| signal layers | M1 to M7 | no signal wire above M7 | drt_first |
| routing, DRC, LVS | clean | 0 router violations, DRC and LVS pass | signoff_first |
| power | workload | 88.7 mW | signoff_first |
