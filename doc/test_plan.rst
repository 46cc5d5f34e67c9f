Helvite-DPD test plan
=====================

The top-level testbench ``tb_helvite_dpd`` (``tb/tb_helvite_dpd.sv``) drives
every port of ``helvite_dpd`` from a case and checks every output against the
bit-exact model in ``model/``. A case is a set of files under
``tests/cases/NAME/`` that ``model/gen_cases.py`` writes from the model:
framer words and monitor samples per forwarded clock edge, AHB transfers with
their expected responses, reset events, and the expected ``dac_data`` word at
every ``dac_clk`` edge. You regenerate every case with ``make cases`` after a
change to the model or the generator, and you never edit a case by hand.

Sign-off runs the bench once per case named in the run list of
``design.json``, and builds coverage and mutants from the same runs. You run
the function checks with ``make bench``. To repeat one case after a sign-off
run, start the bench that sign-off built, from the project's root::

   build/signoff/function/bench/obj/bench +test=reset_dsp +period_ns=1

Checks in every run
-------------------

The bench compares at these points, and any difference prints an ``ERROR``
line and ends the run with ``BENCH FAIL``.

.. table:: Checks made in every run

   ======================  ====================================================
   check                   rule
   ======================  ====================================================
   ``dac_data``            The word at each falling edge of ``dac_clk`` equals
                           the model's word for that edge, bit for bit.
   forwarded clock edges   Every rising edge of ``dac_clk``, ``fr_clk`` and
                           ``mon_clk`` lies within 50 ps of the model's time,
                           and each segment between resets has the model's
                           number of edges.
   DR-5                    Each ``fr_clk`` and ``mon_clk`` rising edge comes
                           with a ``dac_clk`` rising edge.
   DR-12                   No forwarded pulse or gap is shorter than its
                           nominal length less 50 ps.
   AHB response            OKAY or ERROR as the model gives it. An ERROR must
                           follow its first cycle (``ahb_hreadyout`` low with
                           ``ahb_hresp`` high).
   AHB read data           ``ahb_hrdata`` of every OKAY read that the model
                           predicts.
   wait states             The number of cycles with ``ahb_hreadyout`` low
                           between the address phase and the completing edge,
                           where the model gives one (see below).
   bus pitch               Each transfer is accepted at the ``hclk`` edge it
                           was scheduled for. A transfer that waits prints
                           ``bus busy``.
   end of run              Every transfer issued and completed, and the total
                           number of ``dac_clk`` edges as the model counts.
   watchdog                A run with no ``dac_clk`` edge for 5 us fails.
   ======================  ====================================================

Forwarded clocks are judged from 20 ns of simulated time, once the power-up
``rst_n`` has acted, because a random start state may pulse them earlier.

AHB expectations
~~~~~~~~~~~~~~~~

The model states the outcome of every transfer from the cycle at which its
address phase ends (edge h). These rules carry the specification's Register
handshakes and Resets sections and the interface's STATUS and Transfers and
wait states into the cases.

.. table:: Expected AHB outcomes

   ==========================================  ===================================================
   transfer                                    expected
   ==========================================  ===================================================
   ``ID``, ``STATUS``, ``SCRATCH``, IDLE,      OKAY with no wait state
   BUSY, not selected
   size, alignment, unmapped, read-only        ERROR with one wait state
   write, table tap of ``CORR_DEPTH`` or more
   ``clk_dsp`` side or engine, with the        ERROR with one wait state, refused in the
   ``hclk`` side of ``rst_n`` asserted at h,   address phase, so no handshake starts
   or READY low at h
   ``clk_dsp`` side or engine, otherwise       OKAY, or ERROR for a ``DELAY`` value below 2 or a
                                               pattern access outside load mode, with read
                                               data from the model and wait states not
                                               counted
   ==========================================  ===================================================

READY as ``STATUS`` returns it for edge h is 0 from the first ``hclk`` edge
after ``rst_n`` falls (the first edge that sees the ``hclk`` side of the reset
asserted) until the ready edge, and 1 from the ready edge on. The ready edge
is a + 2, where a is the first ``hclk`` edge after tick 34 of the segment,
because the last clear message commits at tick 34 and READY then crosses two
synchronizer flops.

Two groups of transfers are left unchecked, because their outcome depends on
where the handshake stands when a reset arrives. A ``clk_dsp``-side or engine
access whose address phase ends 4 to 9 edges before the first edge that sees
``rst_n`` may finish before the reset or end with ERROR. A transfer within 9
edges before ``ahb_hresetn`` asserts is dropped or finished, and is not judged.

Runs
----

.. table:: Bench runs

   ===================  ================================================================
   run                  what it drives and checks
   ===================  ================================================================
   ``workload``         Full pattern load, streaming at full rate, every table entry
                        written, closed-loop adaptation for 12 us. Prints the figures
                        ``arm_samples_per_cycle`` and ``loop_latency_ns`` (DR-7).
   ``dr1_adapt_off``    Engine registers and tables written and read back with
                        adaptation off, then on and off again (DR-1).
   ``dr2_reset``        The first framer word and first DAC words after ``rst_n``, and
                        ``rst_n`` in each tick from four before to four after an
                        update's delivery (DR-2).
   ``reset_dsp``        ``rst_n`` alone at 3 ns mid-traffic at seven phases, the first
                        access at READY writing entry 15 (DR-13), and every access
                        target in the first ``hclk`` cycle after a 3 ns or 40 ns
                        ``rst_n``, with READY read in every cycle until it rises.
   ``reset_ahb``        ``ahb_hresetn`` alone mid-traffic, with the first transfer after
                        it to ``SCRATCH``, an engine register, a table entry, ``CTRL``,
                        ``STATUS``, ``ADAPT`` and a pattern word (DR-3), and
                        ``ahb_hresetn`` at each cycle of a handshake.
   ``reset_both``       ``rst_n`` and ``ahb_hresetn`` together at four lengths and skews,
                        and the first transfer after both, with READY in every cycle
                        until it rises.
   ``reset_random``     Eight rounds of random traffic, table writes and ``rst_n`` at
                        random times and lengths from a fixed seed.
   ``reset_handshake``  ``rst_n`` at each ``hclk`` cycle of a ``CTRL``, ``ADAPT`` and
                        table handshake.
   ``dr4_delay``        d = 2 and 127, refused d = 0 and 1, adaptation enabled at READY,
                        d and the capture position changed while adapting (DR-4).
   ``dr6_slots``        Table writes in every AHB slot during adaptation, some aimed at
                        the entry that the next update reads, then a read-back of
                        every entry (DR-6).
   ``load_errors``      Load mode entered and left while streaming, pattern writes in
                        load mode, every ERROR class of the register map, IDLE and
                        unselected transfers.
   ``reset_first``      ``STATUS`` in the first ``hclk`` cycle after a 3 ns ``rst_n``
                        with no ``hclk`` edge inside it, and at the first edge of a
                        60 ns ``rst_n``. Not in the run list: it fails (see Known
                        misses).
   ===================  ================================================================

Accesses after each reset
~~~~~~~~~~~~~~~~~~~~~~~~~

The requirements ask for each reset alone, in mid-traffic, and for an access in
the first cycle after each reset ends. Every case streams framer traffic with
adaptation enabled when its resets arrive.

For ``rst_n`` the first cycle after the reset is the first ``hclk`` edge after
``rst_n`` rises. ``reset_dsp`` issues each of these targets there, after a 3 ns
pulse that falls 650 ps after an ``hclk`` edge (no edge inside the pulse) and
after one that falls 3650 ps after it (one edge inside): ``STATUS``, ``ID``,
``SCRATCH``, a ``CTRL`` write and read, an ``ADAPT`` write, a ``DELAY`` read, a
``GAIN`` write, a table write and read, and a pattern read. Each access to the
``clk_dsp`` side or the engine must end with ERROR and one wait state. Then
``STATUS`` is read in every cycle up to the ready edge and must read 0 until
it and 1 there, and the same target is accessed once more and must be
accepted. Two more rounds do the same after a 40 ns pulse, with ``STATUS``
and a table write first. ``STATUS`` first after a 3 ns pulse with no edge
inside is left to ``reset_first``.

For ``ahb_hresetn`` the first cycle is the first ``hclk`` edge that sees it
high. ``reset_ahb`` accesses ``SCRATCH``, ``GAIN``, a table entry, ``CTRL``,
``STATUS``, ``ADAPT`` and a pattern word there. READY must stay 1 and every
transfer must be accepted, since the datapath and engine run on through the
slave's reset.

For both resets together, ``reset_both`` lets ``rst_n`` end inside
``ahb_hresetn`` and reads ``STATUS`` first, and lets the ``hclk`` side of
``rst_n`` still be asserted at the first edge after ``ahb_hresetn``, where a
``CTRL`` write and a table write must be refused.

Release 1.1: clip guard
-----------------------

Release 1.1 adds the clip guard of the specification (section Clip guard) as
an ECO. Its RTL, bench and model changes are patches under ``eco/clip_guard``,
which ``make eco-copy`` applies to a copy of release 1.0 in
``build/eco/clip_guard``. ``make eco-cases`` writes every case from the copy's
model, and the 1.0 cases come out unchanged. To write only the new case, run::

   python3 build/eco/clip_guard/model/gen_cases.py clip_guard

Two cases in one run
~~~~~~~~~~~~~~~~~~~~

Sign-off allows twelve runs, and release 1.0 already uses all of them. The
bench therefore takes ``+then=NAME``, which runs a second case after the first
in the same simulation. When the first case ends, the bench pulls ``rst_n`` and
``ahb_hresetn`` low, lets the clocks stop, and starts the second case at least
100 ns later on a multiple of 10 ns, where ``clk_dsp`` and ``hclk`` have the
phases of a fresh run. The second case starts from its own reset with fresh
counters, and no check looks at the gap. The ECO's run list has
``+test=reset_first +then=clip_guard`` in place of ``+test=reset_first``, and
the run takes 60 us of simulated time.

The case
~~~~~~~~

In ``clip_guard`` the monitor samples come from a script instead of the plant,
so the case chooses x for each sample. After a first part on random traffic,
the framer repeats one word. The drive window of capture position 16 then
never changes, and t follows ``GAIN`` alone, so the case sets t exactly. Each
part writes the six table entries that the updates change and reads them back
with adaptation off. ``dac_data`` is checked at every edge throughout.

.. table:: Parts of clip_guard

   =========================  ===========================================  ==========================================
   part                       what it drives                               rule checked
   =========================  ===========================================  ==========================================
   random, CLIP off and on    Random traffic, t on both sides of 4095,     With ``CLIP`` at 0 every update is made as
                              x at 4095 for 40% of samples and 0 for 10%   in 1.0 and ``CLIPPED`` stays 0. With 1
                                                                           only updates of unknown sign are skipped.
   CLIP off, t 5000           x at 4095 between ordinary samples           Every update is made, as in 1.0.
   CLIP on, t 5000            The same, then ordinary samples only, then   A read returns ``CLIPPED`` and clears it,
                              4095 again                                   and the next skip sets it again.
   CLIP on, t 3000 to 16384   t of 3000, 4095, 4096, 8192 and 16384, and   x = 4095 is made while t is at most 4095.
                              x at 4095 or with one of its bits cleared    It is skipped for t with bit 12, 13 or 14
                                                                           set alone. Any other x is made.
   fill count                 ``DELAY`` of 60, x at 4095 only              No flag until the fill count allows
                                                                           updates.
   read meets skip            A read of ``ADAPT`` landing 4 ticks after,   The read returns the flag from before its
                              at and 4 ticks before a skip, and one at a   tick. A skip at that tick leaves it set.
                              skip with the flag already set
   write meets skip           A write that clears ``CLIP`` landing at a    The skip follows ``CLIP`` from before the
                              skip                                         write and sets ``CLIPPED``.
   write meets update         A write that sets ``CLIP`` landing at an     The update is made. The updates that the
                              update with x at 4095, and x at 4095 for     write cancels set no flag.
                              the next two samples
   table write meets skip     A table write in the slot before a skip of   The entry keeps the written value, or the
                              the same entry, and before a made update     written value plus the step.
   adaptation off, CLIP on    ``EN`` at 0 with ``CLIP`` at 1, x at 4095    The flag set before reads and clears with
                                                                           the gated clock stopped, and no skip
                                                                           sets it.
   ADAPT bits                 A write of every bit but ``EN``              Writes ignore ``CLIPPED``, unused bits
                                                                           read as 0.
   rst_n with CLIP on         ``rst_n`` while skips set the flag, an       ERROR in the first cycle, then ``CLIP``,
                              ``ADAPT`` read in the first ``hclk`` cycle   ``CLIPPED`` and the tables read 0.
                              after it
   after rst_n                Adaptation with ``CLIP`` at 0, then at 1     Updates as in 1.0 until ``CLIP`` is set.
   =========================  ===========================================  ==========================================

The generator checks its own intent against the model before it writes the
case. Every ``CLIPPED`` read must return what the table above says, every
targeted update must be made, skipped or cancelled as planned, and each table
write must land in the slot before an update of the same entry. It prints how
many updates were skipped and how many were made, by kind of sample.

Against the RTL of release 1.0 the case fails from the first skip of the
random part on, with 8,128 of its 18,515 ``dac_data`` words and 111 reads
wrong.

Sign-off's default draw of mutants on the copy catches 29 of 30 and 18 of 20,
and leaves the three survivors of release 1.0 (survivor 98 now sits at line 257
of ``dpd_engine.sv``). Only one mutant of that draw lies on a signal that
release 1.0 lacks, and it is caught. None lies in the guard's compare or in
``CLIPPED``, so a review that wants those mutants needs another draw
(``--seed``).

Misses found and fixed
----------------------

STATUS read READY high in the first cycle after a short rst_n
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``reset_first`` first failed five times on the RTL as frozen. Each failing
read was a ``STATUS`` read whose address phase ended at the first ``hclk``
edge that saw the ``hclk`` side of ``rst_n`` asserted, with READY 1 before the
reset.

.. table:: Failing reads in reset_first before the fix

   ========  ==========  ===========  ========================  ========  ====
   transfer  hclk edge   edge time    rst_n low                 expected  seen
   ========  ==========  ===========  ========================  ========  ====
   533       3862        19312.3 ns   19307.65 to 19310.65 ns   0         1
   551       3976        19882.3 ns   19877.95 to 19880.95 ns   0         1
   569       4090        20452.3 ns   20448.65 to 20451.65 ns   0         1
   587       4204        21022.3 ns   21019.25 to 21022.25 ns   0         1
   605       4318        21592.3 ns   21587.95 to 21647.95 ns   0         1
   ========  ==========  ===========  ========================  ========  ====

The slave answered ``STATUS`` from a register that took the READY
synchronizer's output in the address phase, and the ``hclk`` reset
synchronizer cleared that synchronizer only at the same edge, so the read
returned the value from before the reset, while the access decode, which reads
the ``hclk`` side of ``rst_n`` directly, refused other accesses at that edge.
The slave now registers READY as the synchronizer's output and the ``hclk``
side of ``rst_n`` together, the same term that the decode uses. With that
change ``reset_first`` passes and is in the run list of ``design.json``, so
every sign-off run makes it.

Mutant survivors
----------------

Sign-off draws 30 mutants over all modules and 20 more in control logic, and
the bench must catch 26 and 14 of them. The last run
(``build/tbwork/function``, default seed) caught 29 and 18 and leaves three
survivors. No test was found for any of them. Each is shown below to change no output for any input
that the specification allows, and each stays listed as a survivor.

.. table:: Survivors

   ======  =======  =============================  ==================================================
   number  draw     place                          change
   ======  =======  =============================  ==================================================
   9       all      ``dpd_load.sv`` line 57        reset value of ``primed`` 2'b10 instead of 0
   98      control  ``dpd_engine.sv`` line 249     ``read_enable`` of ``u_record_i`` stuck at 1
   110     control  ``dpd_clkgen.sv`` line 92      ``fr_phase`` toggles on ``~dac_phase &
                                                   ~(run | fr_phase)``
   ======  =======  =============================  ==================================================

Survivor 9: load request arming
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``primed`` delays the arming of the load unit's handshake receiver by two
ticks after its reset, so that a request is acted on only after it has been
seen low through the two-flop request synchronizer. With the mutant, the
receiver arms at the first tick after the reset on the synchronizer's reset
value. The two differ only if ``dsp_hs_req`` is high at the first
``clk_dsp`` edge after the unit's reset ends, and the mutant then acts on that
request.

No allowed input leaves the request high then. The unit is reset only by
``rst_n``. The slave raises a request only from an accepted access while
READY is 1 and the ``hclk`` side of ``rst_n`` is released, and it drops the
request at the first ``hclk`` edge that sees the ``hclk`` side of ``rst_n``
asserted, which comes within one ``hclk`` period of the fall. The unit's reset
ends 13 ticks after ``rst_n`` rises at the earliest, and READY stays low until
after tick 34. With ``hclk`` at 5 ns and ``rst_n`` low for at least 3 ns, the
request is low from at least 11 ns before the end of the reset until well after
it. A reset that falls during a start lets that start finish first, so the
unit's reset may end a few ticks after the fall, but READY has then been low
since the reset before and no request stands.

Two formal runs check this. ``load`` proves that the load unit and its
mutant have equal outputs at every step for any inputs in which the request
is low at the first edge after the reset, and its negative task shows the
mutant without that rule. ``request`` proves the rule for the real clock
generator and AHB slave in two parts. The ``ahb`` task shows that the slave
raises no request from an ``hclk`` edge that sees its side of ``rst_n``
asserted until an edge that sees it released with READY high, for any AHB
traffic. The ``release`` task shows that no such edge comes between the fall
of ``rst_n`` and the first edge after the load unit's reset. Their negative
tasks use a slave that keeps its request through ``rst_n`` and an ``hclk``
that may stop.

Survivor 98: record read enable
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The I record SRAM is read only at the ``clk_dac`` edges outside the AHB slot
(ticks 4i), which saves the read power of every other edge. With the mutant it
is also read at the slot edges (ticks 4i - 2).

The word read at tick 4i - 4 (record i - d) feeds the power registered at
tick 4i - 2 and the signs and indices taken at tick 4i, which the update at
tick 4i + 4 uses. With the mutant, the word read at tick 4i - 2 replaces it in
the signs and indices, and in the power registered at tick 4i. That power
reaches only the error registered at tick 4i + 4, which no update reads (the
update at tick 4i + 8 reads the error of tick 4i + 6).

An update at tick 4i + 4 needs its start at tick 4i - 4, with adaptation
enabled, so the gated read clock was running then, and no restart at any edge
from 4i - 4 to 4i + 2, because a restart clears the update stages. So
``delay`` is the same at ticks 4i - 4 and 4i - 2, and the read address
``write_pointer + 1 - delay`` is the same at both edges, because the write
pointer moves only at slot edges. The word at that address is not written in
between: the only write, at tick 4i - 2, goes to ``write_pointer``, which
differs from the read address for every d that ``DELAY`` can hold (2 to 127;
0 and 1 are refused). The extra read therefore returns the word already held
whenever an update uses it.

No formal run was written for this survivor. Each copy of the engine holds two
128 x 64 record SRAMs, and an equivalence of two copies would have to carry
their contents.

Survivor 110: divider phase tracking
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``dac_phase`` and ``fr_phase`` copy the two dividers on the root clock, so that
the sequencer knows when ``clk_dac`` will rise without a path from the
port-clocked dividers. ``fr_phase`` matters only while the dividers finish a
cycle after ``run`` is cleared. With the mutant, ``fr_phase`` stops toggling
while ``run`` is set and toggles wrongly while it is clear.

The sequencer reads the phases only through ``dac_rises``, and only while it
is open (``closed`` low), to choose the tick at which it closes. While it is
open, ``run`` is 1 and ``divider_clear`` is 0, so ``dac_rises`` is
``~dac_phase`` whatever ``fr_phase`` holds. ``run`` is cleared 12 ticks after
closing and ``divider_clear`` set 3 ticks later clears both phases, before the
next start sets ``run`` again. The two differ only from a start state with
the sequencer open and ``run`` low, and the 80-cycle power-up reset of the
specification's Resets section leaves no such state.

The formal run ``clkgen`` proves that the generator and its mutant have equal
outputs (roots, every reset copy, tick phase, ``hclk`` reset, forwarded
clocks) at every step after the power-up reset. Its negative task changes
``dac_rises`` to ``~dac_phase & (run & fr_phase)``, which moves a stop, and
must fail.

Formal runs
-----------

The runs live in ``tb/formal``. You start them with ``make``, which writes to
``build/formal`` unless you set ``OUT`` (a path from the project's root)::

   make -C tb/formal all

Each run first makes its mutant and negative copies of the RTL with ``sed``
and stops if a pattern no longer changes exactly the expected lines. It then
runs SymbiYosys on every task, in multiclock mode wherever two clocks meet.
A proof task must pass and a negative task must fail. Each proof starts from the state that the
power-up reset reaches, and the ``powerup`` task checks, by bounded model
checking over the whole power-up window, that 80 ticks of ``rst_n`` from all
zeros reach that state whatever the other inputs do.

.. table:: Formal tasks (run ``build/tbwork/formal/final``, 2 min 13 s in all)

   ========  ================  =============  ============================================  =================
   run       task              engine         claim                                         result
   ========  ================  =============  ============================================  =================
   clkgen    powerup           smtbmc, 162    both copies stopped at step 160               pass, 5 s
                               steps
   clkgen    survivor          abc pdr        every generator output equal at every step    proved, 110 s
   clkgen    negative          abc pdr        the same, with ``dac_rises`` from             fails at step 29
                                              ``run & fr_phase``
   load      survivor          abc pdr        every load output equal at every step         proved, 10 s
   load      negative          abc pdr        the same, without the request rule            fails at step 7
   request   powerup           smtbmc, 162    generator stopped, no request, READY low at   pass, 6 s
                               steps          step 160
   request   ahb               abc pdr        no request while blocked                      proved, 1 s
   request   ahb_negative      smtbmc, 20     the same, with the slave's request kept       fails at step 6
                               steps          through ``rst_n``
   request   release           smtbmc,        still blocked at the first edge after the     proved, 7 s
                               induction, 90  load unit's reset
                               steps
   request   release_negative  smtbmc, 240    the same, with an ``hclk`` that may stop      fails at step 93
                               steps
   ========  ================  =============  ============================================  =================

``abc pdr`` did not finish the ``release`` claim in 2 hours, and neither did a
single ``request`` task that held the slave and the generator together. The
induction succeeds at a depth of 68 steps (34 ticks).

.. table:: Formal environment

   ==============  ==============================================================
   input           model
   ==============  ==============================================================
   ``clk_dsp``     1.0 ns, two solver steps per tick
   ``hclk``        each level held 2 to 3 ns, any phase (``release``); free in
                   ``clkgen``, where it drives only the ``hclk`` reset
                   synchronizer; the only clock of the ``ahb`` task
   ``rst_n``       low for the first 80 ticks, then any pulses of at least 3 ns
   scan            ``scan_mode`` and ``scan_en`` low
   AHB inputs      free at every step, ``ahb_hresetn`` and the answers of both
                   handshake receivers included; in the ``ahb`` task the
                   ``hclk`` side of ``rst_n`` and READY are free as well
   READY           cleared by slice 0's reset copy, set at any later tick, which
                   covers the end of the table clear
   load inputs     free in ``load``, request, address, data and reset included
   kit cells       behavioural models in ``tb/formal/cells.sv``
   ==============  ==============================================================

The proofs say nothing about a start state other than all zeros, nor about
``hclk`` levels outside 2 to 3 ns or ``rst_n`` pulses under 3 ns, which the
specification does not allow.
