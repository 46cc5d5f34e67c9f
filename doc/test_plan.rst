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
   transfer bound          A transfer still waiting after 12 wait states
                           prints ``no response`` once. No transfer of the
                           cases waits more than 9.
   outputs at ``rst_n``    At each fall of ``rst_n`` that comes more than 1 ns
                           after an ``hclk`` edge, ``ahb_hreadyout`` and
                           ``ahb_hresp`` 50 ps after the fall and 50 ps before
                           the next edge equal their values 1 ns after the
                           previous edge.
   watchdog                A run with no ``dac_clk`` edge for 5 us fails.
   ======================  ====================================================

At the end of each case the bench prints its longest transfer in wait states
and how many falls of ``rst_n`` it judged between ``hclk`` edges, and how many
came within 1 ns after an edge and were not judged. The outputs are taken 1 ns
after the edge, once they have settled, so that the check holds on the routed
netlist as well as on the RTL. It also prints how many of the reads that
``rst_n`` may cut (see below) ended with OKAY and with ERROR, in all and for
those with ``rst_n`` falling after the receiver's acknowledge.

Forwarded clocks are judged from 70 ns of simulated time, once the power-up
``rst_n`` has acted, because a random start state may pulse them until the
sequencer forces its stop 64 ticks after ``hold`` (specification, section
Resets), which is at 68 ns at the latest.

AHB expectations
~~~~~~~~~~~~~~~~

The model states the outcome of every transfer from the cycle at which its
address phase ends (edge h). These rules carry the specification's Register
handshakes and Resets sections and the interface's STATUS and Transfers and
wait states into the cases.

The bench counts the first cycle of a two-cycle ERROR as a wait state, so
"ERROR with one wait state" below is the refusal that the interface gives
with no wait state before its two cycles.

.. table:: Expected AHB outcomes

   ==========================================  ===================================================
   transfer                                    expected
   ==========================================  ===================================================
   ``ID``, ``STATUS``, ``SCRATCH``, IDLE,      OKAY with no wait state
   BUSY, not selected
   size, alignment, unmapped, read-only        ERROR with one wait state
   write, table tap of ``CORR_DEPTH`` or more
   ``clk_dsp`` side or engine, with the        ERROR with one wait state, refused in the
   slave's view of ``rst_n`` asserted at h,    address phase, so no handshake starts
   or READY low at h
   ``clk_dsp`` side or engine, with the        ERROR
   slave's view asserted at one of h + 1 to
   h + 3
   ``clk_dsp`` side or engine, with the        as in the table of accesses that ``rst_n``
   slave's view first asserted at one of       may cut, below
   h + 4 to h + 9
   ``clk_dsp`` side or engine, otherwise       OKAY, or ERROR for a ``DELAY`` value below 2 or a
                                               pattern access outside load mode, with read
                                               data from the model and wait states not
                                               counted
   ==========================================  ===================================================

The slave sees ``rst_n`` through its own two-flop synchronizer (the
specification's Resets section). With F the first ``hclk`` edge after
``rst_n`` falls and R the first after it rises, the edges that see the
slave's view asserted are F + 2 to R + 3. An access whose address phase ends
at F or F + 1 is therefore accepted, enters its handshake and ends with ERROR
at F + 2. A fall inside a flop's setup time, which moves the first such edge
to F + 3, does not occur in zero-delay simulation and is left to the formal
runs.

READY as ``STATUS`` returns it for edge h is 0 from F + 2 until the ready
edge, and 1 from the ready edge on. The ready edge is a + 2, where a is the
first ``hclk`` edge after tick 34 of the segment, because the last clear
message commits at tick 34 and READY then crosses two synchronizer flops. It
is never before R + 6, since the READY synchronizer is held clear while the
slave sees the reset, but with ``hclk`` at 5 ns tick 34 comes later.

A transfer within 9 edges before ``ahb_hresetn`` asserts is dropped or
finished, and is not judged.

Accesses that rst_n may cut
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ``clk_dsp``-side or engine access whose address phase ends 4 to 9 edges
before the first edge that sees the slave's view of ``rst_n`` may complete
before the slave sees the reset, or end with ERROR. Which one depends on
where the handshake stands, but the response that the receiver gives does
not. Each receiver holds its read data and error from the act until its next
act, through its own reset, so an access that completes with OKAY returns
what the receiver took at the act, and an access that the receiver refuses
ends with ERROR.

The model judges such an access from the tick A at which its receiver raises
the acknowledge, against the tick C at which the sequencer closes the clocks
for the reset. A is the act, or the AHB slot for a table write, or four
ticks after the act for a ``PATTERN`` read in load mode. The first rule that
applies gives the expectation:

.. table:: Expected outcome of an access that rst_n may cut

   ===========================================  ===============================================
   access                                       expected
   ===========================================  ===============================================
   refused by the receiver (``PATTERN``         ERROR
   outside load mode) or by the slave
   (``DELAY`` below 2)
   A at C + 2 or later                          ERROR, because the receiver is in reset by
                                                then and never acknowledges
   A within one tick of C, or the request       OKAY or ERROR, read data not checked
   may wait in HS_PENDING
   A at C - 2 or earlier                        OKAY or ERROR, and an OKAY read returns the
                                                model's read data
   ===========================================  ===============================================

The load unit still acts at the tick of the close, which the model does not
land, so the model settles nothing but a refusal within one tick of C. A
request waits in HS_PENDING while the slave still sees the acknowledge of the
previous access to the same side. The model finds the edge at which that
acknowledge is seen low, with one ``hclk`` edge of margin, but does not time
the wait itself. A waiting access acts later than the model lands it, so it
keeps only the two ERROR rules, which hold for any later act. The case marks
each read with its data checked whose ``rst_n`` falls after the acknowledge,
so that the bench can count them (bit 7 of the transfer's control word).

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
                        ``reset_read`` follows in the same run.
   ``reset_read``       ``rst_n`` at eight points from 0.85 ns before to 6.15 ns after
                        the receiver's acknowledge of reads of each register that
                        holds a known value, and of refused ``PATTERN`` accesses
                        (see Receiver responses across rst_n).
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
                        table handshake. ``reset_response`` follows in the same run.
   ``reset_response``   ``rst_n`` early, midway and late in each cycle of a handshake
                        access to each side, the completing cycle included, and the
                        next access to each side after every reset (see Release 1.2).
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
                        60 ns ``rst_n``. ``clip_guard`` follows in the same run.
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
``GAIN`` write, a table write and read, and a pattern read. The slave sees
these short pulses only from F + 2, so each access to the ``clk_dsp`` side or
the engine enters its handshake and must end with ERROR, after three wait
states for the pulse with no edge inside and two for the other. The next
transfer is placed in the ERROR's second cycle. Then ``STATUS`` is read in
every cycle up to the ready edge and must read 0 until it and 1 there, and
the same target is accessed once more and must be accepted. Two more rounds
do the same after a 40 ns pulse, with ``STATUS`` and a table write first,
which are refused in the address phase with one wait state. ``STATUS`` first
after a 3 ns pulse with no edge inside is left to ``reset_first``, where it
reads 1 in the first two cycles because READY is cleared only from F + 2.

For ``ahb_hresetn`` the first cycle is the first ``hclk`` edge that sees it
high. ``reset_ahb`` accesses ``SCRATCH``, ``GAIN``, a table entry, ``CTRL``,
``STATUS``, ``ADAPT`` and a pattern word there. READY must stay 1 and every
transfer must be accepted, since the datapath and engine run on through the
slave's reset.

For both resets together, ``reset_both`` lets ``rst_n`` end inside
``ahb_hresetn`` and reads ``STATUS`` first, and lets the slave's view of
``rst_n`` be asserted at the edge after the first address phase after
``ahb_hresetn``, where a ``CTRL`` write and a table write enter their
handshake and must end with ERROR after two wait states.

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

Release 1.2: lane reset synchronizer
------------------------------------

Release 1.2 gives the AHB slave a two-flop synchronizer of its own for the
``hclk`` side of ``rst_n`` (specification, sections Resets and Register
handshakes). The slave's outputs now change only at ``hclk`` edges, and both
requests drop at every edge that sees the reset. At the edge level the only
change is that the slave sees the reset two edges later, so the model's window
of edges that see it moves from F to R + 1 to F + 2 to R + 3. Nothing else in
the model changed. The READY edge is also kept at R + 6 or later, which no
case reaches.

Cases
~~~~~

``make cases`` rewrote every case from the model. The cases below changed, and
every change follows from the window. The first access after a short pulse now
ends with ERROR inside its handshake after two or three wait states instead of
being refused with one, so the generator places the next transfer in that
ERROR's second cycle and checks those wait states. The other cases are
unchanged.

.. table:: Cases changed by the window

   ===================  ==========================================================
   case                 change
   ===================  ==========================================================
   ``dr2_reset``        Seven table writes just before a reset are no longer
                        judged (ERROR before, now 4 to 9 edges before the window).
   ``reset_dsp``        Three ``STATUS`` reads in the first cycle after a pulse
                        read 1. The first access after each 3 ns pulse ends with
                        ERROR after three or two wait states, and 24 ``STATUS``
                        reads fewer follow it.
   ``reset_both``       The ``CTRL`` and table write after both resets end with
                        ERROR after two wait states, with two ``STATUS`` reads
                        fewer.
   ``reset_handshake``  Three accesses end with ERROR inside the handshake instead
                        of being refused, and six are no longer judged.
   ``reset_first``      Ten ``STATUS`` reads at F and F + 1 read 1.
   ``clip_guard``       The ``ADAPT`` read after the short ``rst_n`` ends with
                        ERROR after three wait states, with two ``STATUS`` reads
                        fewer.
   ===================  ==========================================================

The case reset_response
~~~~~~~~~~~~~~~~~~~~~~~

``reset_response`` checks the slave's responses when ``rst_n`` falls during a
handshake access. It runs after ``reset_handshake`` in the same run, with no
framer traffic, and takes 23.3 us of simulated time. It first makes each
access below once with no reset, and checks its wait states against the
timing of the specification's Register handshakes section. Then, for each
access, each fall point and each cycle of the access from the address phase
to the completing cycle, it makes the access, pulls ``rst_n`` low for 3 ns at
that point, waits for READY, and makes the next access to each side
(``CTRL`` and ``GAIN`` reads), whose data, response and wait states are
checked.

.. table:: Accesses of reset_response

   ==================  =========================================  ==============
   access              response with no reset                     cycles
   ==================  =========================================  ==============
   ``PATTERN`` read    ERROR from the receiver (load mode off)    6
   ``CTRL`` write      OKAY                                       5
   ``GAIN`` write      OKAY                                       5 or 6
   table read          OKAY                                       5 or 6
   ==================  =========================================  ==============

The engine's accesses take one cycle more when the request meets the
``clk_dac`` phase late, and each fall point then also gets that cycle. The
fall points lie 1.25 ns (early, after the 1 ns settling time), 2.5 ns (midway)
and 4.8 ns (200 ps before the next edge) after an ``hclk`` edge. Together
these give 66 falls, 14 of them in a completing cycle. A second part does the
same for a ``CTRL`` or ``GAIN`` read that follows one to the same side at
once and waits in HS_PENDING for the first acknowledge to fall, with a fall
in each of its first nine cycles at each point (54 falls). The model does not
time that wait, so only the reset's outcome and the next accesses are judged
there.

Each fall is judged by the check of the outputs at ``rst_n``. The bound of 12
wait states catches a next access that never completes. A fall inside a
flop's setup time cannot occur in zero-delay simulation, so the hang that it
caused in release 1.1 is shown by the formal runs alone.

Against the slave of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slave of release 1.1 was run in a scratch copy of the design with the
same bench and cases (sign-off run ``build/signoff/verif_old``). Bench fails
4 of its 12 runs.

.. table:: Release 1.1 slave against the release 1.2 cases

   ==========================================  ======  ====================================================
   run                                         errors  kind
   ==========================================  ======  ====================================================
   ``reset_dsp``                               19      window (``STATUS`` and wait states near resets)
   ``reset_both``                              2       window
   ``reset_handshake``, ``reset_response``     63      8 and 46 outputs at ``rst_n``, 9 window
   ``reset_first``, ``clip_guard``             11      window
   ==========================================  ======  ====================================================

In ``reset_handshake`` four falls and in ``reset_response`` 23 falls turned an
OKAY that was already driven into ERROR between edges. Of the latter, 11 lie
in a completing cycle of the first part (the ``PATTERN`` read's last cycle is
already ERROR, so its three do not show it), and 12 in the second part, whose
cycle 0 is also the completing cycle of the read before. Each prints both
samples, for example this one::

   rst_n fell 2500 ps after an hclk edge: HREADYOUT 0 HRESP 1 just after the fall, 1 0 after the edge

The count for ``reset_response`` comes from its run alone with
``+reports=100000``. To see the bound fire, a copy of the release 1.2 slave
that drops its requests only at the end of a transfer was run on
``reset_response`` (``build/signoff/verif_stuck``). The next ``CTRL`` read
after a fall in a handshake never completes, and the run fails with
``transfer 12 (read 0010 at hclk 109): no response after 12 wait states``.

Before the model moved its window, the release 1.2 slave failed ``dr2_reset``
(1 error), ``reset_dsp`` (283), ``reset_both`` (35), ``reset_handshake`` (5) and
``reset_first`` with ``clip_guard`` (28), with reads of ``STATUS`` returning 1
where 0 was expected and three wait states where one was expected
(``build/signoff/verif_before``).

Results
~~~~~~~

``signoff run signoff/helvite_dpd.toml --only lock,design,bench,coverage,mutants``
passes every item (run ``build/signoff/verif_all``).

.. table:: Function checks of release 1.2

   ==========  ===============================================================
   check       result
   ==========  ===============================================================
   bench       16 of 16 items, longest transfer 9 wait states
   lines       99.1 % (681 of 687)
   branches    99.0 % (309 of 312)
   mutants     29 of 30 caught over all modules, 18 of 20 in control logic
               (one proved equivalent, one set aside), survivors 9, 98 and 110
   ==========  ===============================================================

Three branches are not reached: the ``default`` of the slave's state machine,
which no state code reaches, the restart of a power-up count above 19 in
``dpd_clkgen``, and the lower saturation of an updated table entry in
``dpd_engine``. ``reset_response`` reaches HS_PENDING and its reset exit,
which no other case reaches. The gate-level runs of the bench were not made
here, because they need the routed netlist of release 1.2.

Receiver responses across rst_n
-------------------------------

Each receiver holds its read data and error from the act until its next act,
and its reset leaves them alone (specification, section Register
handshakes). The case ``reset_read`` pulls ``rst_n`` low around the
receiver's acknowledge, where a receiver that cleared its response in reset
would let the slave complete with OKAY and the cleared data. Until the first
act after power-up these registers are X in simulation, and the slave copies
them only during wait states.

``reset_read`` runs after ``reset_dsp`` in the same run, with no framer
traffic, and takes 10.4 us of simulated time. It first writes one pattern
word and reads it back in load mode. Then, for each access below and each
fall point, it writes the known value, makes the access, pulls ``rst_n`` low
for 3 ns at the fall point, waits for READY, and makes the same access once
more with its wait states checked. That access must return the reset value
(``DELAY`` 2, ``GAIN``, the table entry and ``CTRL`` 0), or ERROR for a
``PATTERN`` access, since load mode is off after the reset. At the end the
pattern word is read again in load mode and must be unchanged.

.. table:: Accesses of reset_read

   ===========================  ==================  ==================================
   access                       value before        expected
   ===========================  ==================  ==================================
   ``DELAY`` read               0x75                ERROR, or OKAY with the value
   ``GAIN`` read                0xA5C3              ERROR, or OKAY with the value
   table read, T(1, 2)[9]       -77 (0xFFFFFFB3)    ERROR, or OKAY with the value
   ``CTRL`` read                ``LOAD`` 1          ERROR, or OKAY with 1
   ``PATTERN`` read, load mode  the word, parts     ERROR, or OKAY with the part
                                0 to 3 in turn
   ``PATTERN`` read, outside    the same word       ERROR
   load mode
   ``PATTERN`` write, outside   the same word       ERROR
   load mode
   ===========================  ==================  ==================================

The fall points lie 0.85 ns before and 0.15, 0.65, 1.65, 2.65, 3.65, 4.65 and
6.15 ns after the receiver's acknowledge, so none lies on a ``clk_dsp`` edge
(whole ns) or an ``hclk`` edge (300 ps after one). Together they give 56
falls, 40 of them on reads with data checked. The critical window opens at
the ``hclk`` edge K at which the slave's first flop takes the acknowledge. A
fall in the next 0.7 ns puts the receiver's reset on the fourth or fifth tick
after K, before edge K + 1, while the slave's view of ``rst_n`` falls only at
the edge at which the access completes. K lies 2.3 ns after the acknowledge
for the load unit (3.3 ns for a ``PATTERN`` read in load mode), and at one of
two times in each segment for the engine, so the generator delays an engine
access by one edge where that puts K 350 ps before the fall. It counts two
falls in the window for each access, 14 in all, and stops if any access has
none, if a read lacks its data check or if a refusal expects anything but
ERROR. The bench prints how the reads ended::

   reads that rst_n may cut: 25 OKAY, 15 ERROR; of them with rst_n after the acknowledge: 25 OKAY, 10 ERROR

The five reads with ``rst_n`` before the acknowledge all end with ERROR. A
receiver that clears its response in reset fails 14 falls of this case, the
14 in the window, and one refused ``PATTERN`` read of ``reset_response``
(run record ``runs/reset_read.rst``).

The ERROR expected when the acknowledge comes two or more ticks after the
close decides one table write in each of ``dr2_reset`` and
``reset_handshake``. Both fail on a slave whose ``HS_WAIT`` state goes to
``IDLE`` instead of ``ERROR_FIRST`` when it sees the reset, since the writes
then end with OKAY. A sequencer that closes the clocks four ticks late and an
engine whose slot and receiver ignore their reset leave both writes with
ERROR, because their acknowledges would come after ``rst_n`` falls and the
slave sees the reset first (run record ``runs/reset_read.rst``). The model
places the slot of the ``dr2_reset`` write at three ticks after the close,
from the tick grid of the segment after the reset, while the engine's slot
comes one tick after the close. There the model should check nothing, so this
expectation is stricter than the rule and can only fail a correct design. No mutant of the default draw lies in the
response registers.

.. table:: Function checks of release 1.3 (sign-off run ``signoff_thirteenth``)

   ==========  ===============================================================
   check       result
   ==========  ===============================================================
   bench       16 of 16 items, longest transfer 9 wait states
   lines       99.1 % (679 of 685)
   branches    99.0 % (311 of 314)
   mutants     29 of 30 caught over all modules, 18 of 20 in control logic
               (one proved equivalent, one set aside), survivors 9, 98 and 110
   gatesim     24 of 24 items, the synthesized and the final netlist from
               three random starts and from all ones
   ==========  ===============================================================

The same three branches as in release 1.2 are not reached. The gate-level
runs passed only after the bench's start of judgement moved to 70 ns (see
below).

Misses found and fixed
----------------------

Forwarded clock pulse at 21 ns from a random start
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first sign-off run of release 1.3 (``signoff_thirteenth``) failed its
gate-level simulation on the final netlist from the second random start, in
all 12 runs, while the synthesized netlist and the other starts passed::

   ERROR 21.000 ns: fr_clk edge 0 of segment 0 at 21000 ps, expected 94000 ps

The bench then judged forwarded clocks from 20 ns, but a random start state
can leave the sequencer open or starting, and its stop can take up to 64
ticks after ``hold``. From that start, ``fr_clk``, ``mon_clk`` and
``dac_clk`` rose once at 21 ns, and every later edge was counted one place
early. A scratch simulation of ``dpd_clkgen`` alone from 3,000 random starts,
with ``rst_n`` low from time 0, gave forwarded edges in 1,202 of them, the
last at 23 ns. The bench now judges forwarded clocks from 70 ns, after the
forced stop. The netlists of releases 1.0 to 1.2 passed with 20 ns because
their random starts gave no forwarded edge after 20 ns.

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
(sign-off run ``signoff_thirteenth``, default seed) caught 29 and 18 and leaves three
survivors. No test was found for any of them. Each is shown below to change no output for any input
that the specification allows, and each stays listed as a survivor.

.. table:: Survivors

   ======  =======  =============================  ==================================================
   number  draw     place                          change
   ======  =======  =============================  ==================================================
   9       all      ``dpd_load.sv`` line 57        reset value of ``primed`` 2'b10 instead of 0
   98      control  ``dpd_engine.sv`` line 257     ``read_enable`` of ``u_record_i`` stuck at 1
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
READY is 1 and its view of ``rst_n`` is released, and it drops the request at
every ``hclk`` edge that sees its view asserted, the first of which comes
within four ``hclk`` periods (20 ns) of the fall. A reset of a running block
puts tick 0 at least 31 ns after the fall, and READY stays low until after
tick 34. The request is therefore low from at least 10 ns before the end of
the unit's reset until well after it. A reset that falls during a start lets that start finish first, so the
unit's reset may end a few ticks after the fall, but READY has then been low
since the reset before and no request stands.

Two formal runs check this. ``load`` proves that the load unit and its
mutant have equal outputs at every step for any inputs in which the request
is low at the first edge after the reset, and its negative task shows the
mutant without that rule. ``request`` proves the rule for the real clock
generator and AHB slave, for both receivers, in two parts (see Formal runs).
The ``ahb`` task shows that the slave raises no request from the first
``hclk`` edge by which all its flops have seen the reset until its READY
synchronizer takes READY again, for any AHB traffic and with every flop free
to miss the first edge of the reset. The ``release`` task shows that no such
end comes before either receiver's reset ends.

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
``build/formal`` unless you set ``OUT`` (a path from the project's root, or an
absolute one)::

   make -C tb/formal all
   make -C tb/formal request OUT=build/formal_verif

Each run first makes its mutant and negative copies of the RTL with ``sed``
and stops if a pattern no longer changes exactly the expected lines. It then
runs SymbiYosys on every task, in multiclock mode wherever two clocks meet.
A proof task must pass and a negative task must fail. Each proof starts from
the state that the power-up reset reaches, and the ``powerup`` task checks,
by bounded model checking over the whole power-up window, that 80 ticks of
``rst_n`` from all zeros reach that state whatever the other inputs do.

The lane reset in the ahb tasks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``hclk_rst_n`` falls at any time against ``hclk``, so a flop that reads it
may take the fall at the first edge after it or miss it there. The ``ahb``
tasks model this with ``tb/formal/reset_split.py``. Yosys writes the slave
flat, with plain flops, and the script copies its next-state logic with
``hclk_rst_n`` tied high. At the first edge that samples ``hclk_rst_n`` low
after high, each flop bit takes the next state of either copy, a free choice
per bit. At every other edge it takes the real one. A flop whose next state
does not read ``hclk_rst_n`` gets the same value from both. In release 1.2
only the first flop of the lane reset synchronizer reads it, so the slave
sees the reset from F + 2 or F + 3. In the slave of release 1.1 the state,
both requests, ``status_ready`` and the READY synchronizer read it, and a
request flop can miss the reset that sends the state to ERROR.

Each receiver is modelled at ``hclk`` edges as the specification's Register
handshakes section gives it: it sees the request one or two edges late, arms
only on a request seen low since its reset, acknowledges within two edges of
being able to act, and lowers the acknowledge when it sees the request low.
Its reset and READY are free inputs under the rules that the ``release``
task proves for the real generator, sampled at ``hclk`` edges.

.. table:: Claims of the request run

   ======================  ========================================================
   claim                   statement
   ======================  ========================================================
   blocked                 From the first edge by which every flop of the slave
                           has seen ``hclk_rst_n`` low (F + 3) until an edge at
                           which its READY synchronizer takes READY again.
   requests (``ahb``)      Both requests are low while blocked.
   completion (``ahb``)    ``ahb_hreadyout`` is never low for more than 16
                           edges in a row, so every transfer ends, the first
                           one after each lane reset included.
   receivers               The load unit's and the engine's resets end only
   (``release``)           while blocked (at their own first edge and at the
                           next ``hclk`` edge), start only at an ``hclk`` edge
                           that samples ``hclk_rst_n`` low, and are high with
                           READY only at the first edge that samples them high.
   ======================  ========================================================

The tables below give the run of release 1.2 (``build/formal_verif``, 19 s in
all). ``clkgen`` and ``load`` do not read the AHB slave and were not run again,
so their rows come from run ``build/tbwork/formal/final``, except the ``load``
rows, which come from its run on the RTL of release 1.3
(``build/formal``).

.. table:: Formal tasks

   ========  ==================  =============  ============================================  =================
   run       task                engine         claim                                         result
   ========  ==================  =============  ============================================  =================
   clkgen    powerup             smtbmc, 162    both copies stopped at step 160               pass, 5 s
                                 steps
   clkgen    survivor            abc pdr        every generator output equal at every step    proved, 110 s
   clkgen    negative            abc pdr        the same, with ``dac_rises`` from             fails at step 29
                                                ``run & fr_phase``
   load      survivor            abc pdr        every load output equal at every step         proved, 5 s
   load      negative            abc pdr        the same, without the request rule            fails at step 7
   request   powerup             smtbmc, 162    generator stopped, no request, READY low at   pass, 4 s
                                 steps          step 160, no request from step 96
   request   ahb                 abc pdr        requests and completion                       proved, 1 s
   request   ahb_cover           smtbmc, 40     a transfer to each side ends with OKAY after  reached at
                                 steps          a lane reset                                  step 16, 1 s
   request   ahb_negative        smtbmc, 20     requests, with the slave's requests kept      fails at step 12
                                 steps          through ``rst_n``
   request   ahb_old             smtbmc, 20     requests, slave of release 1.1                fails at step 10
                                 steps
   request   ahb_old_completion  smtbmc, 48     completion, slave of release 1.1              fails at step 30
                                 steps
   request   ahb_old_control     abc pdr        requests and completion, slave of release     proved, 11 s
                                                1.1 with every flop taking the reset at the
                                                same edge
   request   release             smtbmc,        receivers, and still blocked at each          proved, 13 s
                                 induction,     receiver's first edge after its reset
                                 140 steps
   request   release_negative    smtbmc, 240    still blocked at each receiver's first edge,  fails at step 153
                                 steps          with an ``hclk`` that may stop
   ========  ==================  =============  ============================================  =================

The counterexamples fail for the reasons stated. In ``ahb_old`` the state of
the release 1.1 slave takes the reset at the first edge and goes to ERROR,
while the request flop misses it and rises, and the request is never dropped
again. In ``ahb_old_completion`` the same happens to the engine's request, the
engine's receiver leaves reset without arming, and the next engine access
waits in HS_WAIT until the bound. ``ahb_old_control`` shows that without the
free choice the release 1.1 slave passes both claims, so the free choice alone
makes its negatives fail. In ``ahb_negative`` the state goes to ERROR at the
first edge that sees the reset and the request stays high. The release 1.1
slave of these tasks is made by ``sed`` from the release 1.2 RTL, and Yosys
proved it equivalent to the file of release 1.1 (``equiv_induct``, 289 of 289
cells).

Each of the three new release assertions was seen to fail on a bad input in a
scratch run: READY and a receiver's reset overlap when READY may rise at any
tick after the reset (step 32), and with an ``hclk`` reset synchronizer that
``rst_n`` does not clear, a receiver's reset starts with ``hclk_rst_n`` high
(step 36) and ends while not blocked (step 152).

``abc pdr`` did not finish an earlier form of the ``release`` claim in 35
minutes. The induction fails at 90 steps and passes at 140 (70 ticks).

.. table:: Formal environment

   ==============  ==============================================================
   input           model
   ==============  ==============================================================
   ``clk_dsp``     1.0 ns, two solver steps per tick
   ``hclk``        each level held 2 to 3 ns, any phase (``release``); free in
                   ``clkgen``, where it drives only the ``hclk`` reset
                   synchronizer; the only clock of the ``ahb`` tasks
   ``rst_n``       low for the first 80 ticks, then any pulses of at least 3 ns
   ``hclk_rst_n``  in the ``ahb`` tasks, low for the first five edges, then free,
                   except that an edge that samples it low after high is followed
                   by another that samples it low
   scan            ``scan_mode`` and ``scan_en`` low
   AHB inputs      free at every step, ``ahb_hresetn`` included; no request
                   during the first five edges of the ``ahb`` tasks
   receivers       the generator's reset copies (``release``); modelled at
                   ``hclk`` edges as above (``ahb`` tasks)
   READY           cleared by slice 0's reset copy, set at any tick from 32 ticks
                   after the copy is released, which covers the end of the table
                   clear at tick 34 (``release``); free under the receiver rules
                   (``ahb`` tasks)
   load inputs     free in ``load``, request, address, data and reset included
   kit cells       behavioural models in ``tb/formal/cells.sv``
   ==============  ==============================================================

The proofs say nothing about a start state other than all zeros, nor about
``hclk`` levels outside 2 to 3 ns or ``rst_n`` pulses under 3 ns, which the
specification does not allow. The receiver model of the ``ahb`` tasks is an
abstraction at ``hclk`` edges: it allows any acknowledge delay up to the
bound, but it is not the receivers' RTL.
