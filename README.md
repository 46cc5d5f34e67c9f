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

The figures are from the third whole sign-off run (run `signoff_third`), on
the layout that the scripts of commit 21e16c0 build, unless a row names
another run. The design is not signed off: that run gave

    SIGNOFF FAIL helvite_dpd (not signed off): 25 passed; failed: slack, clocks,
    electrical

and every failing item stands in `signoff/pending` with its figure.

Closed (passed in `signoff_third`): lock, size, design, structure, bench,
coverage (97.8% lines, 97.4% branches), mutants (96.7%, control 90.0%),
equiv, rtl, crossings (four listed schemes: synchronizers, handshake data,
read data, reset), placement, grid and IR (1.15% static drop; design review
DR-8), routing (0 router violations), DRC, LVS, macros, parasitics, gatesim,
corners, power (89.5 mW on the workload), sdc, constrained, exceptions and
goals (throughput 8.00 samples per arm per cycle, loop latency 10.0 ns).
Functional setup passes at every corner: +68.9 ps SS, +324.2 ps TT, +455.2 ps
FF. Among the project's own checks, the SLVT share (16.87%), the aspect
(5.000:1), the four-state power-up simulation and the scan shift simulation
pass; the shift simulation ran on the netlist of the final database of run
`eco_first` (`make scan-sim SCAN_ODB=...`): all 16 chains return the pattern
after their length.

Open:

- Hold: -35.7 ps at FF on 937 endpoints in func and -35.1 ps on 892 in shift,
  -14.7 ps at TT, all scan inputs; -2.7 ps at SS from `scan_in[15]`. The
  post-route change judged its repairs without wire parasitics (its sessions
  extract them but never read the SPEF back: on the worst path such a session
  reads +76.3 ps where sign-off reads -35.7 ps; with the SPEF read back it
  reads -35.7 ps too), and then rerouted every net
  (the incremental reroute lost guides over moved pins and crashed the
  router). The previous run (`signoff_second`) had
  203 misses, worst -25.0 ps. Next: read the SPEF back in the change, repair
  hold on global-route parasitics before detailed routing, and make the
  post-route reroute incremental.
- Shift setup: -238.6 ps on 633 scan-enable pins against the 2 ns bound from
  the `scan_en` pin; its net is a chain of repair buffers. Next: a balanced
  scan-enable tree.
- Clock-pin slew 74.1 ps at TT on 2 pins (limit 60), and 9 signal pins over
  0.32 ns at SS.
- Clock trees miss every insertion-delay and skew target at SS (table
  below). Sizing the root path (`flow/scripts/cts_size_roots.tcl`, run
  `cts_sized`) took `clk_dac` from 771 to 518 ps and the
  `clk_dsp`/`clk_dac` skew from 301 to 150 ps at the tree; it is not wired
  into the flow yet. The gated branches, which hang below a separate tree
  for the clock gates, and the record SRAMs' clock pins set the rest.
- Utilization 57.2% against 52% +- 3: the tree, 13,020 hold buffers after the
  tree and the repairs added 10,000 cells to a 53.0% placement.
- The own skew check reads placement parasitics; the final stage writes no
  SPEF yet.
- Placement regions are not enforced, and some cells of slices 2 and 3
  cross into the next channel.
- Three mutant survivors remain in the last run's draw (in `dpd_load`,
  `dpd_engine` and `dpd_clkgen`), each traced to logic whose effect no input
  sequence that the interface allows can reach. No test was found for them.
- STATUS.READY is not checked in the first four `hclk` cycles after a short
  `rst_n`.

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
