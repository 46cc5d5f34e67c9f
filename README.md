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

![Placement at CORR_DEPTH 3](runs/place_d3.png)

The picture is the detailed placement of run `place_d3` (units in colour,
SRAMs in grey, engine at the west end, AHB slave at the east end).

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
`place`, `report`, `early`, `flowcheck`, and `make cases`, which regenerates
`tests/cases/` from the model (`model/gen_cases.py`). Every stage saves a
database under `build/flow/results/` and reruns only when the content of
its inputs changes.

## Status

Figures are from commit 66282ca unless a row names another run.

Closed:

- Full-size RTL at CORR_DEPTH 3 passes its eleven testbench runs bit-exactly
  against the model, from zero, all-ones and random starts, with the design
  review's DR-1 to DR-7 and DR-12 and DR-13 covered.
- Coverage and mutants pass the sign-off bars.
- The placement of the full design on the planned floorplan meets setup on
  every clock at SS with ideal clocks.

Open:

- The design is not signed off. No clock tree, routing, GDS or whole `signoff
  run` exists yet, so hold, skew, insertion delay, IR drop, DRC, LVS,
  equivalence, crossings and gate-level simulation are all unjudged.
- Scan chains are swapped to SDFH but not stitched, and the scan shift
  simulation does not exist yet.
- The domain resets leave the sequencer through one register that drives the
  whole strip. It is the worst path of every related clock at placement and
  must be replicated per unit before the clock trees.
- Placement regions are not enforced, and some cells of slices 2 and 3
  cross into the next channel.
- Four mutant survivors remain (in `dpd_load`, `dpd_engine`, `dpd_clkgen` and
  `dpd_window`). Each was traced to logic whose effect no input sequence that
  the interface allows can reach: a request already low at every reset
  release, a repeated record read whose data no update uses, a phase copy that
  differs only in a power-up state, and a window copy whose record the fill
  count always discards. No test was found for them.
- STATUS.READY is not checked in the first four `hclk` cycles after a short
  `rst_n`.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| clock | 1.0 GHz at SS | setup WNS +61.7 ps on `clk_dsp` (ideal clocks) | place_d3 |
| throughput | 8 samples per arm per cycle | 8.00 | bench `workload` |
| loop latency | at most 18 ns | 10.0 ns | bench `workload` |
| size | about 50,000 cells | 60,972 mapped, 56,651 without ABC buffers (D = 3) | synth_depth |
| outline | 5:1 | core 448.20 x 89.64 um (5.00:1) | place_d3 |
| utilization | 52% | 51.9% after scan swap, 53.1% after placement | place_d3 |
| SLVT share | at most 35% | 18.1% of synthesized cells | synth_depth |
| uncertainty, derates, port budgets | limits file | in the SDC; `signoff --early` sdc passes | CI |
| skew | 80 ps per domain and between related clocks | not measured (no clock tree) | - |
| insertion delay | 350 ps, 420 ps through a divider | not measured | - |
| hold at FF | 8 ps uncertainty | not measured | - |
| static IR | 2% per rail | not measured | - |
| signal layers | M1 to M7 | set in the flow; nothing routed | - |
