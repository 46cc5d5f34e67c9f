Helvite-DPD status by release
=============================

This page keeps the long status lists that the README summarizes. Each figure
names the run that made it, and each run has its record in this folder.

Release 1.3
-----------

Release 1.3 is the RTL of release 1.2 with handshake receivers that keep
their read data and error from one act to the next, through their own reset
(design review DR-30), laid out anew on the same die. Run
``signoff_thirteenth`` (``runs/signoff_thirteenth.rst``), one ``make signoff
SIGNOFF_FLAGS=--record`` in a clean clone, first failed in gate-level
simulation on a bench defect, and after the bench fix gave

::

    SIGNOFF PASS helvite_dpd: 27 passed; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults, record

on the same database, with every own check passing. On that database and
the renewed ``runs/signoff.csv``, ``signoff run signoff/helvite_dpd.toml
--release`` gave ``SIGNOFF PASS helvite_dpd: 28 passed`` with the release
bars met (``record`` 18 of 18).

Closed for release 1.3, each with its run:

- An access that completes with OKAY returns the response that its receiver
  gave when it acted, whenever ``rst_n`` falls. Bench case ``reset_read``
  pulls ``rst_n`` low at eight points around the acknowledge of seven kinds
  of access and passes on release 1.3. The receivers of release 1.2 fail it
  in 14 falls, and one refused ``PATTERN`` read of ``reset_response`` with
  them (``runs/reset_read.rst``).
- The model now checks every access that ``rst_n`` may cut from the tick of
  the receiver's acknowledge (test plan, section Accesses that rst_n may
  cut). Its rule that an acknowledge two or more ticks after the close
  expects ERROR was seen to fail on a slave fault.
- The bench judges forwarded clocks from 70 ns, after the latest power-up
  pulse that a random start allows, and the specification and the
  integration guide state those pulses.
- Setup +119.9 ps at SS and hold +5.0 ps at FF in ``func``, +4.1 ps in
  ``shift``. Utilization 54.76%, SLVT share 18.38%, ``clk_dsp`` insertion
  delay 335.9 of 350 ps, ``clk_dsp``/``clk_dac`` 58.5 of 80 ps at SS.

Open in release 1.3:

- Hold at FF is thin: +5.0 ps in ``func`` and +4.1 ps in ``shift``, on top
  of the 8 ps hold uncertainty.
- ``clk_dac`` insertion delay is 400.8 ps of 420 at SS, and ``clk_dsp``
  335.9 of 350.
- The three mutant survivors (9, 98, 110) remain, and the 17 survivors of the
  extra draws (``runs/mutants_seeds.rst``) still need better tests. No mutant
  of the default draw lies in the receivers' response registers.
- The model places the slot of one ``dr2_reset`` table write three ticks
  after the close, where the engine's slot comes one tick after it, so that
  expectation is stricter than the rule (``runs/reset_read.rst``).
- The receivers' response registers are X in simulation until their first
  act. The slave copies them only while it waits for an acknowledge.
- At power-up ``fr_clk``, ``mon_clk`` and ``dac_clk`` can pulse before the
  sequencer has stopped, up to the 68th ``clk_dsp`` edge. This is stated in
  the integration guide and not changed in the design.
- A ``rst_n`` fall inside a setup window is shown by the formal run only, and
  the formal receivers are abstract models at ``hclk`` edges.
- Review rows ECO-6, ECO-10, ECO-14 and ECO-19 stay open. ECO-7 applies to
  release 1.1 alone.
- The placement and tree stages end with ``optimize_mirroring``, whose ties
  can fall either way from run to run (``runs/release_repeat.rst``). A
  rebuild of release 1.3 from global placement at 8 threads gave the same
  final database.
- A stage's stamp records its inputs, not which run wrote its output, so two
  makes in one build can leave an output that its stamp does not describe
  (``runs/signoff_thirteenth.rst``, section After the run).

Release 1.2
-----------

Release 1.2 is the RTL of release 1.1, with the clip guard now in the main
RTL, plus the AHB slave's own synchronizer for ``rst_n``, laid out anew on a
die of 461.808 x 92.61 um (4.987:1). Run ``signoff_twelfth``
(``runs/signoff_twelfth.rst``), one ``make signoff SIGNOFF_FLAGS=--record``
in a clean clone, gave

::

    SIGNOFF PASS helvite_dpd: 27 passed; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults, record

with every own check passing on the same database. Its final database equals
that of run ``signoff_eleventh`` in the working build. On the same database
and the renewed ``runs/signoff.csv``, ``signoff run signoff/helvite_dpd.toml
--release`` in the clone gave ``SIGNOFF PASS helvite_dpd: 28 passed`` with
the release bars met (``record`` 18 of 18).

Closed for release 1.2, each with its run:

- The slave's view of the lane reset changes only at ``hclk`` edges, and both
  requests drop at every edge that sees it (design review DR-28). Bench case
  ``reset_response`` passes on release 1.2 and fails on the slave of 1.1;
  the formal run ``request`` proves the requests low and every transfer
  ending with a free choice per flop at the edge of the fall, and finds the
  hang in the slave of 1.1 (Helvite-DPD test plan, section Release 1.2).
- The die is 5:1 within 1% (sign-off goal ``die_aspect`` 4.987), inside the
  frozen area (42,768 of at most 42,770 um2), and both own floorplan checks
  measure the die (design review DR-29).
- Setup +81.0 ps at SS and hold +3.8 ps at FF in ``func``, +4.7 ps in
  ``shift``; utilization 54.53%, SLVT share 18.81%, insertion delay and skew
  inside their limits (``clk_dsp`` 343.2 of 350 ps, ``clk_dsp``/``clk_dac``
  73.4 of 80 ps at SS).
- The four-state start-up of the guard's register (ECO-15): the four-state
  simulation now runs on RTL that contains the guard, and passes.
- The scan shift simulation through all 16 chains and the hand-off views,
  each read back, on the final database.

Open in release 1.2:

- Hold at FF is thin: +3.8 ps in ``func`` and +4.7 ps in ``shift``, on top
  of the 8 ps hold uncertainty.
- Insertion delay of ``clk_dsp`` (343.2 ps of 350) and the
  ``clk_dsp``/``clk_dac`` pair (73.4 ps of 80) have less room than in
  release 1.0 (332.7 and 62.5 ps).
- The three mutant survivors (9, 98, 110) remain, and the 17 survivors of the
  extra draws (``runs/mutants_seeds.rst``) still need better tests.
- A ``rst_n`` fall inside a setup window cannot be made in a zero-delay
  simulation, so the hang of the slave of 1.1 is shown by the formal run
  only; the formal receivers are abstract models at ``hclk`` edges.
- Review rows ECO-6, ECO-10, ECO-14 and ECO-19 stay open. ECO-7 applies to
  release 1.1 alone.
- The placement and tree stages end with ``optimize_mirroring``, whose ties
  can fall either way from run to run (``runs/release_repeat.rst``); two
  builds of release 1.2 at 8 threads gave the same databases, but a rebuild
  is not certain to.

Release 1.1
-----------

Release 1.1 adds the clip guard (Helvite-DPD specification, section Clip
guard) as an ECO on the final database of release 1.0. Run
``signoff_tenth`` (``runs/signoff_tenth.rst``), one ``make signoff
SIGNOFF_FLAGS=--record`` in a clean checkout, rebuilt release 1.0 byte for
byte, laid the ECO on it and gave

::

    SIGNOFF PASS helvite_dpd_clip_guard: 28 passed; not applicable: lock,
    antenna, rebuilt, levels, faults, record

with the frozen check (every 1.0 cell in place; 431 removed cells and 5
clock sinks as listed exceptions; 559 cells added against a goal of at most
1,034), the scan shift simulation through all 16 chains, and every own
check of the project on the ECO's database. On the same database ``signoff run
signoff/helvite_dpd_clip_guard.toml --release`` gave ``SIGNOFF PASS
helvite_dpd_clip_guard: 29 passed`` with the release bars met, and ``make
eco-handoff`` built the views of 1.1 and read each back with no difference.

Closed for release 1.1, each with its run:

- The function: ``ADAPT.CLIP`` and ``ADAPT.CLIPPED`` as an RTL patch on the
  frozen RTL, the model and bench patches, and the bench case
  ``clip_guard``; every case of 1.0 passes on the copy, with the workload at
  8 samples per arm per cycle and 10.0 ns loop latency (sign-off check
  ``bench``).
- The logic difference copies only what changed (512 cells, 5 registers,
  944 rewired pins) and holds the handshake address registers to the
  register map in half of its patterns, after the first layout's 11 wrong
  clock-gate enables (``runs/eco_clip_guard.rst``, section Diagnosis).
- The layout: 0 DRC markers from the route of kept guides, slew and hold
  repaired on the touched nets at FF, TT and SS, setup +72.5 ps at SS and
  hold +2.5 ps at FF; gate-level simulation, equivalence with the netlist
  and with the RTL of 1.1, power and IR pass.

Open in release 1.1:

- Hold at FF is +2.5 ps in ``shift`` and +2.6 ps in ``func``, thinner than
  1.0's +3.2 ps.
- No formal proof that release 1.1 with ``CLIP`` at 0 equals release 1.0
  (Helvite-DPD design review, ECO-7); it rests on every 1.0 case passing on
  the copy and the logic difference's simulation check.
- The review rows left open there: a flag that stays set after ``CLIP`` is
  cleared (ECO-6), ``ahb_hresetn`` during an ``ADAPT`` read (ECO-10), no
  mutant drawn on the guard's compare (ECO-14), the four-state start-up of
  the guard's register (ECO-15) and the loop latency with ``CLIP`` at 1
  (ECO-19).
- The three mutant survivors of release 1.0 survive on the copy too.
- Four more mutant draws (seeds 11 to 14, ``runs/mutants_seeds.rst``)
  caught all three mutants that fell on the clip guard's logic, but left 17
  survivors elsewhere, and the draw of seed 13 reaches only 83.3% of the
  ``all`` draw's 85% bar. Each survivor needs a better test.

Release 1.0
-----------

Sign-off passes and every own check passes. Run ``signoff_ninth``
(``runs/signoff_ninth.rst``), one ``make signoff SIGNOFF_FLAGS=--record`` in a
clean checkout of commit 9e80214 with an empty build folder (68 minutes at 8
threads), ended with exit status 0:

::

    SIGNOFF PASS helvite_dpd: 27 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults, record

Setup and hold are met in both modes at SS, TT and FF (worst setup +65.2 ps
at SS, worst hold +3.2 ps at FF), slew, capacitance and clock-pin slew are
inside their limits, routing, DRC and LVS are clean, and ``signoff/pending`` is
empty. The project's own checks (``make targets-check``: utilization, aspect,
SLVT share, insertion delay and skew on the final SPEF at SS, TT and FF,
four-state power-up, every signal net routed) all pass in the same run. The
figures of release 1.0 in the README's target table are from that run.
Synthesis, floorplan and placement repeat byte for byte in a second checkout
(``runs/signoff_ninth.rst``, section Repeatability); the later stages were run once.

Open in release 1.0:

- Three mutant survivors stay listed; two are proved unobservable at the ports
  by formal runs (``tb/formal``), the third (record read enable) by a written
  argument only (Helvite-DPD test plan, section Survivor 98).
- The post-route change does not repair setup: ``repair_timing -setup`` on a
  routed database stopped the tool in every sequence tried
  (``runs/eco_in_place.rst``); the change reports setup at SS, and sign-off
  judges it.
- Hold at FF is thin: +3.2 ps in ``func`` (to a write-data pin of the I record
  SRAM) and +4.0 ps in ``shift``, on top of the specification's 8 ps hold
  uncertainty. The post-route change repairs to a 5 ps margin on the flow's
  own extraction and left +4.1 ps there; the block keeps no further margin
  for a flat top, whose hold inside a block can read a few ps worse.
- The setup slack depends on the netlist that synthesis happens to write:
  two netlists of the same flow gave +23.8 and +38.5 ps (run
  ``signoff_eighth`` and its companion) and this one +65.2 ps. Synthesis now
  repeats exactly, so each commit gives one figure.

Closed in release 1.0's flow, each with its run:

- Clock trees are built by hand (``flow/scripts/cts.tcl``): sized and isolated
  root paths, per-channel leaves, branches and a trunk of equal stage count,
  the inferred clock gates among the leaves, and SRAM clock pins on their own
  buffers. On the final SPEF at SS: insertion delay 332.7 ps ``clk_dsp``, 390.0
  ``clk_dac``, 369.1 ``clk_dac_gated``, 330.2 ``clk_fr``; skew 8 to 59 ps per
  domain; ``clk_dsp``/``clk_dac`` 62.5 ps at the flops that exchange data
  (``runs/cts_tree.rst``, ``runs/cts_cross_pairs.rst``).
- The ``clk_dsp``/``clk_dac`` miss of run ``signoff_seventh`` (85.7 ps): the
  divider flops are SLVT, and the enable flop of the forwarded clock gates
  hangs on the net of its clock path that lies between the gates and the
  ``clk_dsp`` target (``runs/cts_cross_pairs.rst``; 66.1 ps in run
  ``signoff_eighth``, 62.5 ps now).
- Routability: each unit is spread over its channel in the placer's order in x
  and, in upright stripes, over the core height (``runs/place_stripes.rst``);
  the detailed route ends clean in five iterations.
- Hold is repaired after global route on its parasitics, one corner and mode a
  session (3,359 hold buffers), and after routing on the extracted SPEF read
  back; the change then routes from the kept guides, so the clock wires stay
  put (``runs/eco_keep_guides.rst``).
- ``scan_en`` takes the 3 ns tester budget against both tester clocks, hold
  included, on a planned tree; shift setup +629.7 ps at SS and hold +4.0 ps
  at FF.
- The outline is frozen in the settings (die 453.87 x 94.23 um), every unit is
  kept in its own channel (negative run in CI), ``STATUS`` reads READY correctly
  after a short reset (bench case ``reset_first``), and synthesis stops on a reset
  behind an inferred clock gate (negative run in CI).
- Synthesis repeats exactly (ABC on one thread, the design sorted by name
  before renaming), so two clean checkouts of one commit give one layout.
- Hand-off views (``make handoff``): GDS, netlists, LEF, Liberty models and
  SPEF of run ``signoff_ninth``'s final database, with self-contained SDCs,
  each model written in a session of its own corner; every view read back
  with no difference (largest 0.001 ps), and ``make handoff-negative`` refuses
  a LEF without a pin and a slack moved by 1 ps. The tables of
  the integration guide are from them. The scan shift simulation passed on
  the final netlist (all 16 chains).

Release database
~~~~~~~~~~~~~~~~

Release 1.0 is the final database of run ``signoff_ninth`` (flow and RTL of
commit 9e80214). On that database, ``signoff run signoff/helvite_dpd.toml
--release`` gave

::

    SIGNOFF PASS helvite_dpd: 28 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults

with the release bars met and the record check passing against
``runs/signoff.csv``, which that run's ``--record`` wrote. ``make handoff
HANDOFF_RUN=signoff_ninth HANDOFF_SIGNOFF_RUN=signoff_ninth`` then builds the
views for chip integration from it. Run ``signoff_tenth`` rebuilt it byte
for byte from a clean checkout (every stage database equal), after the
placement and tree stages learned to run again when the tool's mirroring
breaks a tie the other way (``runs/release_repeat.rst``).

