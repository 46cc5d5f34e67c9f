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

![Routed layout of release 1.1, run signoff_tenth](runs/signoff_tenth.png)

The picture is the GDS of release 1.1 (run `signoff_tenth`, the ECO's final
database; M2 blue, M3 red, M4 green, M5 orange; the SRAMs have no layout in
the kit's views and show blank; engine at the west end, AHB slave at the east
end). The change sits in the engine's channel (`runs/eco_clip_guard.rst`).

## Targets

Release 1.0 and release 1.1 are signed off. Release 1.1 adds the clip guard
(`ADAPT.CLIP` and `ADAPT.CLIPPED`) as an ECO on the layout of 1.0. Both
columns come from one `make signoff` in a clean checkout of commit dd64d22,
run `signoff_tenth` (`runs/signoff_tenth.rst`), which rebuilt release 1.0
byte for byte (the database of run `signoff_ninth`) and the ECO on it.

| target | limit | 1.0 (signoff_ninth, signoff_tenth) | 1.1 (signoff_tenth) |
|---|---|---|---|
| clock | 1.0 GHz at SS | setup +65.2 ps func, +629.7 ps shift | +72.5 ps func, +460.8 ps shift |
| hold | 0 with 8 ps uncertainty, every corner | +3.2 ps func, +4.0 ps shift at FF | +2.6 ps func, +2.5 ps shift at FF |
| throughput | 8 samples per arm per cycle | 8.00 (RTL bench) | 8.00 (RTL bench of 1.1) |
| loop latency | at most 18 ns | 10.0 ns | 10.0 ns |
| function on the layout | gate-level bench passes | pass | pass, with the `clip_guard` case |
| size | about 50,000 cells | 56,871 logic cells, 69,091 placed | 56,629 logic cells, 69,219 placed |
| outline | 5:1, die at most 42,770 um2 | 453.87 x 94.23 um (42,768 um2) | unchanged, pins unchanged |
| utilization | 52 +- 3% | 54.63% | 54.65% |
| SLVT share | at most 35% | 18.37% | 18.31% |
| skew, insertion delay | 80 ps; 350 ps, 420 ps through a divider | 8.2 to 58.6 ps, 62.5 across; 330.2 to 390.0 ps at SS | 8.8 to 59.0 ps, 63.7 across; 330.5 to 391.4 ps at SS |
| clock-pin slew | 60 ps at TT | 47.4 ps | 47.3 ps |
| signal slew, capacitance | 0.32 ns, 23.04 fF | 0.280 ns, 14.3 fF | 0.280 ns, 14.2 fF |
| static IR | 2% per rail | 0.85% | 0.85% |
| routing, DRC, LVS | clean | 0 violations, pass, pass | 0 violations, pass, pass |
| power | workload | 87.3 mW at TT (SRAMs estimated) | 87.3 mW at TT |
| coverage, mutants | 90%; 85% and 70% | 97.8% and 97.4%; 96.7% and 90.0% | 97.8% and 97.4%; 96.7% and 90.0% (RTL of 1.1) |
| frozen layout (1.1) | every 1.0 cell in place | - | 0 moved; 431 removed and 5 clock sinks as listed exceptions |
| cells added (1.1) | at most twice the logic difference | - | 559 of at most 1,034 (517 logic, 42 repair buffers) |

## Status

- Release 1.0 is signed off (`SIGNOFF PASS helvite_dpd: 27 passed`, release
  run 28 passed). Run `signoff_tenth` rebuilt it byte for byte from a clean
  checkout: the placement and tree stages check their result against release
  1.0's stage list and run again, up to six times, when a tie in the tool's
  mirroring falls the other way (`runs/release_repeat.rst`).
- Release 1.1 is signed off: `SIGNOFF PASS helvite_dpd_clip_guard: 28
  passed` in run `signoff_tenth` and 29 passed in its release run, with the frozen check, the scan shift simulation and every
  own check passing, and its hand-off views read back
  (`runs/eco_clip_guard.rst`, `doc/integration.rst`).
- Open: three mutant survivors (both releases) and 17 more in four draws with
  other seeds, one draw below its bar (`runs/mutants_seeds.rst`), hold at FF of +2.5 ps in
  1.1, no formal proof that 1.1 with `CLIP` at 0 equals 1.0 (design review
  ECO-7), and the review rows listed open (`runs/status.rst`).

## Releases

| release | tag | commit | database |
|---|---|---|---|
| 1.0 | `v1.0` | d4eab16 (flow and RTL of 9e80214) | final database of run `signoff_ninth` (6_final.odb sha256 8960885c6531) |
| 1.1 | `v1.1` | the commit that `v1.1` tags (flow of dd64d22; later commits change documents only) | ECO final database of run `signoff_tenth` (6_final.odb sha256 b159b4e86636) |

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
  `signoff run` on both configurations, the project's own checks and
  `make release-check`, which compares every stage database of 1.0 with
  release 1.0's list (`flow/release_1_0.sha256`); `SIGNOFF_FLAGS=--record`
  renews `runs/signoff.csv`. It took 145 minutes at 8 threads (run
  `signoff_tenth`).
- ECO stages: `make eco-copy`, `eco-synth`, `eco-diff`, `eco-apply`,
  `eco-route`, `eco-final`, `eco-scan-sim`, `eco-picture`, `eco-frozen`
  (renews the configuration's exceptions), `eco-handoff` (views of 1.1,
  read back; `ECO_RUN` names the run) and `eco-handoff-doc`.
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
