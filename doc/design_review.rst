Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. Each finding below names
the failing case, its severity, the fix that the specification now carries (or
the reason for none), and the test or run that covers it. Findings DR-1 to
DR-11 come from the first round, DR-12 to DR-14 from a second reading of the
plan, DR-15 to DR-23 from reading the routed design and its records, DR-24 to DR-27 from the detailed routes, post-route changes and whole runs of the current flow, DR-28 and DR-29 from reading release 1.1 against the AHB-Lite rules and the outline requirement, and DR-30 from sweeping ``rst_n`` around the handshake acknowledges of release 1.2. Rows ECO-1 to ECO-23, for the clip guard of release 1.1, are in section Release 1.1: clip guard. Test names are runs of the top-level testbench (``+test=NAME``).

.. list-table:: Review findings
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - With adaptation off the engine's gated clock is stopped, so an AHB write to an engine register or table waits forever, and gated flops miss their synchronous reset.
     - high
     - Only the LMS arithmetic is gated. Every register, table, handshake receiver and the message register run on free clocks. Clock gates are forced on in reset.
     - Bench run ``dr1_adapt_off``: engine registers and table entries written and read back with adaptation off. Gate-level simulation from random starts (signoff ``gatesim``, first full pass).
   * - DR-2
     - Divided clocks and forwarded clocks restart before their domains leave reset, so the first framer word is lost, the DAC takes a stale word, and an update in flight reaches the master only.
     - high
     - Reset sequencer: dividers start, divided domains see two own edges in reset and leave it together at tick 0, when the forwarded clocks start. A 16-message walk clears master and replicas.
     - Bench runs ``dr2_reset`` and ``reset_dsp``: first framer word used, first DAC word at code 128, ``rst_n`` in each tick of an update's delivery, then bit-exact output.
   * - DR-3
     - A synchronized ``hresetn`` keeps the slave in reset two cycles after the fabric's release, so a transfer is dropped with OKAY.
     - high
     - ``ahb_hresetn`` is synchronous to ``hclk`` and used directly as the slave's synchronous reset.
     - Bench run ``reset_ahb``: write and read in the first ``hclk`` cycle after release.
   * - DR-4
     - A loop delay of 0 or 1 reads a record before it is written, and after reset or a change of d, position or load mode the first records do not match their samples.
     - medium
     - d is 2 to 127, a smaller write gets ERROR. The fill count holds off updates until d records are written after a restart.
     - Bench run ``dr4_delay``: d = 2 and 127, adaptation enabled right after reset, d changed during adaptation.
   * - DR-5
     - A plain 2-bit divider makes ``clk_fr`` rise on a falling ``clk_dac`` edge, so a path timed at 2 ns has 1 ns in silicon.
     - medium
     - ``clk_fr`` toggles only where ``clk_dac`` rises.
     - Bench assertion in every run: each ``fr_clk`` and ``mon_clk`` rising edge coincides with a ``dac_clk`` rising edge.
   * - DR-6
     - One valid bit for the whole update message loses an AHB write or an LMS update that share a cycle.
     - medium
     - One valid bit per table. AHB table writes take the slot between LMS updates.
     - Bench run ``dr6_slots``: table writes in every slot during adaptation, read-back, bit-exact output.
   * - DR-7
     - Loop latency measured at ``dac_data`` is longer than the 10 ns budget, and stages added for timing could pass 18 ns.
     - medium
     - The specification fixes the stages from the monitor port to the replica commit and from the replica to ``dac_data``.
     - Workload run: ``FIGURE loop_latency_ns``, held by the goal at 18 ns.
   * - DR-8
     - M6 straps and M8 block-pin straps both run east-west, so the block pins float.
     - high
     - Vertical M7 straps join M6 to M8 with a cut pitch that keeps V6 and V7 spacing.
     - ``signoff`` grid and ir in the whole runs: both pass, static drop 1.11% and 1.15% (runs ``signoff_second``, ``signoff_third`` in runs/).
   * - DR-9
     - Divider flop and bypass gate put the divided roots 146 ps behind ``clk_dsp``, against 80 ps of skew.
     - medium
     - Every root has the same two cells (mux and gate cell), LVT or SLVT clock cells, and a per-tree budget.
     - The project's skew and insertion-delay check (``make targets-check``) at SS, TT and FF. Run ``signoff_third`` missed it (``clk_dac`` 759 ps, ``clk_dsp``/``clk_dac`` 278 ps at SS); the sized root path (run ``cts_sized``), the hand-built trees (DR-15) and the SLVT divider flops (DR-26) close it in run ``signoff_ninth``.
   * - DR-10
     - Rows under upright SRAMs vanish when the 5:1 outline is under 87 um tall.
     - medium
     - No logic above or below the SRAMs. The first synthesis checks the height for D = 3, 4 and 5.
     - Floorplan check script in CI, and the height table in the specification.
   * - DR-11
     - The locked ``cells`` limit is twice the planned size.
     - high as raised
     - Not changed: the locked value is a ceiling. D is set to come nearest 50,000 cells.
     - First-synthesis cell count per unit in the specification and README.
   * - DR-12
     - An asynchronous ``rst_n`` assertion reaches the dividers and clock gates directly and can cut a forwarded clock pulse short.
     - high
     - The synchronizer output feeds only two further flops, which drive the dividers, gates and resets. The sequencer closes the forwarded clocks first and lets the dividers finish their cycle.
     - Bench assertion in every run: every forwarded clock pulse and gap at the ports is at least its nominal length, with ``rst_n`` asserted at random ticks in ``reset_random``.
   * - DR-13
     - An AHB table write accepted during the table clear is erased by a later clear message.
     - high
     - The clear counts as part of reset: every ``clk_dsp``-side access ends with ERROR until the last clear message commits.
     - Bench run ``reset_dsp``: a write to entry 15 as the first access after READY reads back and stays.
   * - DR-14
     - The engine's gated ``clk_dac`` has no bypass, so its flops do not shift at the tester's clock.
     - medium
     - Every root has a bypass mux and then a gate cell: a clock gate for the engine, a clock buffer elsewhere.
     - ``signoff run --early`` in ``shift`` in CI (every register clocked), and the scan shift simulation through all 16 chains (``make scan-sim``).
   * - DR-15
     - The stock tree builder gives each inferred clock gate a tree of its own below a separate tree for the gates, with 8 buffer levels to the flops: 595 ps of ``clk_dsp`` insertion and 278 ps of ``clk_dsp``/``clk_dac`` skew at SS.
     - high
     - Trees built by hand: sized and isolated root paths, per channel leaves, branches and a channel root, gates among the leaves, a trunk of equal stage count, measured balancing, SRAM clock pins on their own buffers one level above the leaves.
     - The project's own insertion-delay and skew check on the final SPEF at SS, TT and FF (``make check-clock-skew``); runs ``cts_tree``, ``signoff_seventh`` and ``signoff_ninth``. In run ``signoff_ninth`` every insertion delay, per-domain skew and cross-clock skew passes at SS, TT and FF; run ``signoff_seventh`` missed ``clk_dsp``/``clk_dac`` at SS (DR-26).
   * - DR-16
     - Synthesis infers a clock gate for every enable register of four bits or more, which the specification did not state, and a gated register would miss a synchronous reset while its gate is closed.
     - medium
     - The specification lists the gated registers. Only registers without a reset are gated, and synthesis stops on a flop with a reset behind an inferred gate.
     - The gate check in every synthesis and its negative run ``make gate-check-negative`` (in CI); sign-off's equivalence and gate-level simulation.
   * - DR-17
     - The floorplan sized the core from each run's cell area, so any netlist change moved the frozen outline.
     - medium
     - The frozen die and core are settings of the flow. The floorplan reports the utilization and stops when the cells no longer fit.
     - Floorplan check "die and core as frozen" in CI; sign-off goal ``die_area_um2``.
   * - DR-18
     - Slices leave their channels (slice 3 had 3,874 cells in slice 2's channel), so their wires cross SRAM columns.
     - medium
     - Every unit is fenced into its channel after global placement and legalized there.
     - Floorplan check "unit cells outside their own channel" in CI with its negative run; run ``place_fenced``.
   * - DR-19
     - ``scan_en`` in shift was bounded by a figure of the project's own (2 ns from the pin) with hold waived, and was a chain of repair buffers.
     - medium
     - ``scan_en`` meets the tester budget (3.0 ns maximum, 0.0 ns minimum) against both tester clocks, hold included, on a planned buffer tree from its pin.
     - Sign-off timing in ``shift`` at SS, TT and FF.
   * - DR-20
     - Hold was repaired on placement estimates and the post-route change never read its extracted parasitics back.
     - high
     - Hold is repaired after global routing on its parasitics, one corner and one mode a session, then setup at SS; the post-route change reads the extracted SPEF back, keeps the route when nothing changed, and otherwise routes from the kept guides (DR-25).
     - Sign-off timing in both modes at SS, TT and FF (runs ``signoff_seventh`` and ``signoff_ninth``); their records give the hold buffer count (3,359 after the tree and 12 after routing in ``signoff_ninth``).
   * - DR-21
     - The own skew check and the cross-clock skew report read placement parasitics.
     - low
     - The final stage writes an extracted SPEF, which the check reads at SS, TT and FF.
     - ``make check-clock-skew`` on the final database.
   * - DR-22
     - ``STATUS.READY`` was not checked in the first four ``hclk`` cycles after a short ``rst_n``, though the requirements ask for an access in the first cycle after each reset ends.
     - medium
     - Bench case ``reset_first``: a STATUS read in every ``hclk`` cycle from the first after a minimum-length ``rst_n``. It found READY read as 1 at the first edge that sees the ``hclk`` side of ``rst_n``; the slave now registers READY together with that side of the reset.
     - Bench run ``reset_first``, in the sign-off run list.
   * - DR-23
     - Three mutants survive the bench (load request arming, record read enable, divider phase tracking), each in logic that no allowed input reaches.
     - low
     - No test can show them at the ports. The specification says what each piece of logic is for, and the test plan gives the argument for each.
     - Formal runs ``load``, ``request`` and ``clkgen`` (``make -C tb/formal all``) for survivors 9 and 110; survivor 98 rests on the written argument alone.
   * - DR-24
     - Each unit was spread evenly over its channel in x only, so the global placer's clumps in y stayed: 87% of the strip in front of SRAM (3,0)'s upper pins was filled and 2% of its lower one, and the detailed router's markers gathered there (611 left after 13 iterations).
     - high
     - Each channel is cut into upright stripes, and each stripe's cells are spread over the core height in the placer's order (``PLACE_STRIPE_UM``).
     - Run ``place_stripes``: every pin strip between 26% and 48%, detailed route clean in seven iterations; runs ``signoff_sixth`` and ``signoff_seventh``.
   * - DR-25
     - The post-route change routed every net again from a new global route, which moved the clock trees' wires and shifted hold slack at the clock crossings and on ``scan_en`` by 20 to 30 ps after the repair (run ``signoff_sixth``: hold -2.9 ps at FF).
     - high
     - The change keeps the guides of every untouched net, gives the nets that it creates a box guide, and routes from them; the route stops when a signal net has no wires (``flow/checks/routed_nets.tcl``).
     - Run ``eco_keep_guides`` (hold within 1.5 ps of the first route, first percentile) and the release run ``signoff_seventh``; ``make check-routed-nets``, seen to fail on ``eco_keep_guides``'s database with 42 open nets.
   * - DR-26
     - The flop that launches the enable of the three forwarded clock gates sat on a leaf behind the generator channel's delay buffers, 85.7 ps after the ``dac_clk`` gate, which is a leaf at its port; and the divider flop's clock-to-output put every divided root 72 ps after ``clk_dsp``'s, so the engine's ``clk_dac`` flops came up to 78 ps after the slices' ``clk_dsp`` flops that they feed (run ``signoff_seventh``).
     - high
     - The divider flops are SLVT (14 ps off every divided root), and the tree stage hangs the enable flop on the net of its clock path that lies best between the forwarded gates and the ``clk_dsp`` target.
     - Run ``cts_cross_pairs`` (four trials at the tree stage) and whole runs ``signoff_eighth`` and ``signoff_ninth``: ``clk_dsp``/``clk_dac`` 66.1 ps at SS in ``signoff_eighth`` (limit 80), every own check passed; ``make check-clock-skew``.
   * - DR-27
     - Synthesis did not repeat: two runs of the same inputs wrote netlists with the same cells and other net numbers, so two clean checkouts of one commit gave different layouts (setup +23.8 and +38.5 ps at SS, run ``signoff_eighth`` and its companion).
     - medium
     - ABC runs on one thread in synthesis, and the design is sorted by name after ABC and before renaming.
     - Two syntheses in two checkouts wrote byte-identical netlists, and the floorplan and placement that followed were byte-identical too (run ``signoff_ninth``'s record).
   * - DR-28
     - The AHB slave read the hclk side of ``rst_n``, which ``rst_n`` clears at any time, as data: in the HS_WAIT outputs, the state, both request flops and READY. A fall in the completing cycle of a handshake access turned an OKAY already driven into ERROR between ``hclk`` edges, and a fall inside a setup window could put the state in ERROR while a request flop kept its 1, so that the receiver never acted again and the next access to that side hung.
     - high
     - The slave takes the hclk side of ``rst_n`` through a two-flop synchronizer of its own, whose first flop is its only reader. Outputs, state, READY and requests read the synchronizer's output, and both requests drop at every edge that sees it low.
     - Bench case ``reset_response`` (120 falls at three points in every cycle of five handshake accesses, outputs held to their settled values between edges, a 12-wait-state bound), which the slave of release 1.1 fails. Formal run ``request``: a free choice per flop at the edge that samples the fall, proved for the slave of release 1.2, counterexamples for that of release 1.1 (``ahb_old``, ``ahb_old_completion``).
   * - DR-29
     - The outline that the neighbours see is the die, but only the core was 5:1: the die of releases 1.0 and 1.1 was 453.87 x 94.23 um (4.817:1), and the floorplan and utilization checks measured the core.
     - medium
     - Release 1.2 is laid out on a die of 461.808 x 92.61 um (4.987:1, 42,768 um2, inside the frozen area), 327 rows high. Both own checks measure the die's aspect, and sign-off judges it as a goal.
     - Sign-off goal ``die_aspect`` in the release run of 1.2 (``runs/signoff_twelfth.rst``), ``make ci-flow`` (floorplan check) and ``make targets-check``.
   * - DR-30
     - Both handshake receivers cleared their read data and error with their reset. The slave's acknowledge flops show an acknowledge taken before that reset for up to two more ``hclk`` edges, and the slave sees the lane reset only from the third edge after the fall, so a read could complete with OKAY and 0, and a ``PATTERN`` access outside load mode with OKAY.
     - high
     - The receivers hold their read data and error from the act until the next act, and their reset leaves them alone (specification, section Register handshakes). Synthesis folds the engine's response multiplexer into a reset that acts only while enabled, which the flow turns back into data before clock gating, so the gate check stays strict for every other register.
     - Bench case ``reset_read`` (56 falls of ``rst_n`` from 0.85 ns before to 6.15 ns after the acknowledge of seven kinds of access), which the receivers of release 1.2 fail 14 times, and the model's checks on every access that ``rst_n`` may cut (``runs/reset_read.rst``). The case passes at gate level on the layout of release 1.3 from every start (run ``signoff_thirteenth``).

Release 1.1: clip guard
-----------------------

Release 1.1 adds the clip guard of the specification (section Clip guard) as a
functional ECO on the layout of release 1.0. A review was held on the change's
specification against the requirements. The first table gives the five risks
that the change request named, ECO-1 to ECO-5, and the second the review's
findings, ECO-6 to ECO-23. The review graded each finding serious or minor,
and the second table gives these grades as high and low.

Each part named below is a part of the bench case ``clip_guard`` as the test
plan gives it (section Release 1.1: clip guard, table Parts of clip_guard).
The ECO's run list makes that case after ``reset_first`` in the same
simulation (``+test=reset_first +then=clip_guard``). Each sign-off check named
below is a check of the configuration ``helvite_dpd_clip_guard``, and the
figures of the ECO run are in its record (runs/eco_clip_guard.rst). In run
``signoff_tenth`` every one of those checks passed (``SIGNOFF PASS
helvite_dpd_clip_guard: 28 passed``), as did the scan shift simulation and
the frozen check. The first ECO layout had failed ``gatesim``, ``equiv`` and
``rtl`` through the failure that ECO-2 names: 11 master-entry clock gates
kept enables that missed table writes (runs/eco_clip_guard.rst, section
Diagnosis).

Release 1.2 carries the clip guard in the main RTL and is laid out anew, so
the rows below on the ECO's layout (the frozen check, the cells added and the
logic difference) describe release 1.1 only. The specification no longer
claims that the design with ``CLIP`` at 0 behaves as release 1.0 cycle for
cycle, because release 1.2 differs from 1.0 at the AHB ports around ``rst_n``
(DR-28), so ECO-7 applies to release 1.1 alone.

.. list-table:: Risks named by the change request
   :header-rows: 1
   :widths: 6 32 31 31

   * - id
     - failing case
     - fix
     - covered by
   * - ECO-1
     - A guard on every end code skips the updates of exact sign that bring the drive back from overload, such as x = 4095 with t = 3000.
     - The guard skips only updates with x at 4095 and t above 4095. The update is made when x is 4095 and t is at most 4095, and when x is 0.
     - Part "CLIP on, t 3000 to 16384", which sets t to 3000, 4095, 4096, 8192 and 16384 with x at 4095 or with one of its bits cleared. It checks that the update at x = 4095 is made while t is at most 4095.
   * - ECO-2
     - A changed master-write enable sits on inferred clock gates with new names, so a data cone copied with the old enable clears the master while the replicas keep the entry.
     - The ECO's logic difference (``flow/scripts/eco_diff.py``) rewires the enable pins of the 96 master-entry clock gates and keeps each gate's instance and place.
     - Sign-off check ``equiv`` of the ECO layout against the resynthesized netlist of release 1.1, and sign-off check ``gatesim``, which runs ``clip_guard`` on the ECO netlist.
   * - ECO-3
     - Clearing the flag by a write to ``ADAPT`` restarts adaptation and loses updates, because every write to ``ADAPT`` restarts the fill count.
     - ``CLIPPED`` is cleared by reads of ``ADAPT`` only, and writes leave it as it is.
     - Part "CLIP on, t 5000", in which a read returns ``CLIPPED`` and clears it and the next skip sets it again. Part "ADAPT bits", in which writes ignore ``CLIPPED``.
   * - ECO-4
     - A route of only the touched nets crashed the router on this design before (run ``eco_incremental``).
     - The ECO routes the whole design from the kept guides, the way the post-route change of release 1.0 routes clean (DR-25). An incremental global route gave none of the touched nets a guide, and box guides on them ended in a detailed-router crash, so the touched nets take their guides from a full global route of the changed design in a session that is not saved, and every other net keeps the guides of release 1.0.
     - The ECO run's record (runs/eco_clip_guard.rst).
   * - ECO-5
     - Copying whole cones adds logic that other cones already share.
     - The goal ``cells_added`` allows at most twice the cells of the logic difference.
     - Sign-off goal ``cells_added``, and the count in the ECO run's record (runs/eco_clip_guard.rst).

.. list-table:: Review findings on the clip guard
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - ECO-6
     - The rule that the flag stays 0 with ``CLIP`` at 0 contradicted the rule that a write landing at a skip tick uses the old ``CLIP``.
     - high
     - The specification now says that no skip is made while ``CLIP``, as it stood before the tick, is 0. A flag set before ``CLIP`` was cleared stays set until a read of ``ADAPT`` or ``rst_n``.
     - Part "write meets skip", in which a write that clears ``CLIP`` lands at a skip that follows the old ``CLIP`` and sets ``CLIPPED``. Parts "random, CLIP off and on" and "CLIP off, t 5000" check that every update is made with ``CLIP`` at 0. The test plan shows no part that reads the flag later with ``CLIP`` at 0, so a flag that stays set after ``CLIP`` is cleared is not covered by a directed case.
   * - ECO-7
     - The claim that release 1.1 with ``CLIP`` at 0 behaves as release 1.0 cycle for cycle was not stated precisely. The ECO's equivalence check does not prove it, because it compares the ECO layout with the RTL of release 1.1.
     - high
     - The specification (its opening note) states the claim from ``rst_n`` on, for as long as every write to ``ADAPT`` has bit 16 at 0.
     - Every bench case of release 1.0 passes on the copy of release 1.1 (sign-off check ``bench``). On 16,384 patterns, half of them with the handshake address registers held to the engine's register map, the ECO's logic difference (``flow/scripts/eco_diff.py``) checks that, with the change's registers at 0, every register, clock gate enable, SRAM input and output port of the netlist of release 1.1 computes the same function as in the layout of release 1.0. No formal equivalence of release 1.0 against release 1.1 with ``CLIP`` tied to 0 was run, so the claim is open.
   * - ECO-8
     - The specification did not say what the guard's register holds outside tick 4i + 2 and while the gated clock is stopped. A skip that is not qualified by an LMS update that would be made cancels AHB table writes.
     - high
     - The guard's register is loaded at every edge of the engine's gated clock, holds its value while adaptation is off, and is used only for an update that would be made. The guard acts only on LMS updates, and AHB table writes, the table clear and their messages are never skipped.
     - Part "adaptation off, CLIP on" checks that no skip sets the flag while the gated clock is stopped, and part "fill count" that no flag is set before the fill count allows updates. For table writes the test plan says only that each part writes the six entries that the updates change and reads them back with adaptation off. Part "table write meets skip" checks that a table write in the slot before a skip of the same entry keeps its value, and part "rst_n with CLIP on" reads the tables as 0 after the clear.
   * - ECO-9
     - The skip must change every master-write enable behind the inferred clock gates and every message valid bit together, or the master and the replicas part.
     - high
     - A skipped update writes no master entry and sends no message (specification, section Clip guard). The ECO rewires the enables of the master-entry clock gates (ECO-2).
     - The runs of ECO-2, sign-off checks ``equiv`` and ``gatesim``.
   * - ECO-10
     - The read-to-clear bit crosses from ``clk_dac`` to ``hclk`` through the handshake's read data register, so an ``ahb_hresetn`` during an ``ADAPT`` read can lose a ``CLIPPED`` event. ``ahb_hresetn`` leaves both new bits as they are.
     - low
     - The specification now says that ``ahb_hresetn`` does not clear ``CLIPPED``.
     - Sign-off check ``crossings`` covers the structure of the crossing. No bench case pulls ``ahb_hresetn`` during an ``ADAPT`` read with ``CLIPPED`` set, so the lost event is open.
   * - ECO-11
     - A read or a write of ``ADAPT`` that lands exactly at a skip tick rarely happens in random traffic.
     - high
     - Directed parts aim reads and writes of ``ADAPT`` at skip ticks.
     - Part "read meets skip", with reads 4 ticks after, at and 4 ticks before a skip and one at a skip with the flag already set. Part "write meets skip", with a write that lands at a skip.
   * - ECO-12
     - The specification did not give the boundary t = 4095, where e is 0, the update is made and ``CLIPPED`` is not set, nor the cases with x = 0.
     - low
     - The specification (section Clip guard) now gives both.
     - Part "CLIP on, t 3000 to 16384", which sets t to 4095 with x at 4095 and checks that the update is made. Part "random, CLIP off and on", in which x is 0 for 10% of the samples.
   * - ECO-13
     - Older sections of the specification and the interface still stated the behaviour of release 1.0.
     - low
     - Section Error and update of the specification now points to section Clip guard, and the interface (section Where requests meet) gives the cancel window up to tick 4i + 3.
     - A change of the documents, with no test of its own.
   * - ECO-14
     - A skip done as an update of sign 0 would write the unchanged value and send an identical message, which no port shows, so mutants of the new logic need a check of their own.
     - low
     - None yet.
     - Sign-off's mutant draw on the copy put one mutant on logic that release 1.0 lacks, and the bench caught it. Four draws with other seeds (runs/mutants_seeds.rst) put three more on it (the guard's compare stuck at 1, ``lms_skip`` stuck at 1, ``lms_due`` inverted), and the benches caught all three. No drawn mutant has yet lain in ``CLIPPED``'s register, so that part stays open.
   * - ECO-15
     - ``rst_n`` in mid-traffic, and the four-state start-up of the guard's register, which has no reset.
     - low
     - No change. The guard's register is used only for an update that would be made (ECO-8).
     - Part "rst_n with CLIP on", with ``rst_n`` while skips set the flag and an ``ADAPT`` read in the first ``hclk`` cycle after it. The project's four-state simulation ran on the RTL of release 1.0 only, so the four-state start-up of release 1.1 is open. It runs on the RTL of release 1.2, which contains the guard, and passes (``make check-fourstate`` in run ``signoff_twelfth``).
   * - ECO-16
     - A new register with a reset behind an inferred clock gate would miss its reset while the gate is closed (DR-16).
     - low
     - The guard's register runs on the engine's gated ``clk_dac``, and ``CLIP`` and ``CLIPPED`` run on the free ``clk_dac`` root. ``CLIPPED`` has a reset and so is not behind an inferred gate.
     - The gate check of synthesis passes on the netlist of release 1.1 ("no flop behind a clock gate has a reset (3922 gated flops)").
   * - ECO-17
     - The new flops must be scan flops on a chain of their own clock domain, or the tester cannot shift them.
     - high
     - The ECO stage puts each new register as a scan flop in front of the nearest register of the same clock (``flow/scripts/eco_apply.tcl``).
     - The scan shift simulation through all 16 chains on the ECO netlist (``make eco-scan-sim``), recorded in runs/eco_clip_guard.rst.
   * - ECO-18
     - The new compare, from ``clk_fr`` and the gated ``clk_dac`` into the guard's register, and its path to about 100 clock gate enables are new timing paths.
     - low
     - None needed.
     - Sign-off timing of the ECO configuration at SS, TT and FF with extracted parasitics.
   * - ECO-19
     - The workload runs with ``CLIP`` at 0, so it does not measure the loop latency with ``CLIP`` at 1.
     - low
     - None. The guard is decided from registers of the error stage, so the pipeline is unchanged (specification, section Clip guard).
     - Open. The latency with ``CLIP`` at 1 rests on the unchanged pipeline.
   * - ECO-20
     - The frozen check's list keeps the placement and the clock tree of release 1.0, but not its routing.
     - low
     - None.
     - Sign-off check ``frozen`` for the placement and the clock tree. The count ``nets_rerouted`` is in the ECO run's record (runs/eco_clip_guard.rst).
   * - ECO-21
     - Firmware must know that ``ID`` is unchanged, that any read of ``ADAPT`` clears ``CLIPPED``, and that a ``CLIPPED`` that stays set means that ``GAIN`` or the drive is out of range.
     - low
     - The specification now says that firmware that reads ``ADAPT`` for another field must keep the flag that the read returns. ``ID`` is unchanged.
     - Listed, with no change to the design.
   * - ECO-22
     - A skip on the same entry as an AHB table write had no row in the interface.
     - low
     - The interface (section Where requests meet) now has that row. The AHB value stands in the master and the replicas, and the skip sends no message.
     - Part "table write meets skip".
   * - ECO-23
     - The test plan, this review and the model had not been brought to release 1.1 when the review was held.
     - low
     - The ECO's model patch, the test plan's section Release 1.1: clip guard and this section now carry the change.
     - A change of the documents and the model, with no test of its own beyond those above.
