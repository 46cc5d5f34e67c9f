Helvite-DPD specification
=========================

Helvite-DPD is the transmit predistorter for one wavelength of a four-lane
PAM4 transmitter. It takes 32 PAM4 symbols per 250 MHz framer cycle, filters
them with a 17-tap complex FIR built as a pattern lookup, maps the in-phase and
quadrature fields to 8-bit drive codes for the two arms of a dual-parallel
Mach-Zehnder modulator, adds a cross-arm memory-polynomial correction, and
sends a 256-bit word to the dual DAC every 500 MHz cycle. An adaptation engine
compares monitor photodiode samples with the intended intensity and trains the
correction tables by sign-error LMS.

This document describes release 1.3. Release 1.0 lacks the clip guard
(section Clip guard) and the AHB slave's own synchronizer for ``rst_n``
(section Resets). Releases 1.0 to 1.2 clear the handshake receivers' read
data and error with their reset (section Register handshakes).

The block is ``helvite_dpd``, one flat level in ASAP7, timed at 1.0 GHz at the
SS corner (0.63 V, 100 C). The ports and registers are in the interface
document (Helvite-DPD interface). This document gives the function, the
cycle timing, the clocks and resets, and the floorplan. A bit-exact model of
the whole block is in ``model/``, and it uses the definitions below.

Terms
-----

``clk_dsp`` ticks
   Every cycle count in this document is in ``clk_dsp`` cycles (1.0 ns).
   Tick 0 of a run is the ``clk_dsp`` edge at which ``fr_clk``, ``mon_clk``
   and ``dac_clk`` first rise after ``rst_n`` is released. It is also the first
   rising edge of ``clk_fr``. ``clk_dac`` rises at every even tick and
   ``clk_fr`` at every tick that is a multiple of 4.

Cycle c
   The datapath handles one cycle of eight symbols per tick. Cycle c = 4j + q
   holds symbols 8q to 8q + 7 of framer word j (q = 0 to 3), so its samples are
   n = 8c to 8c + 7.

Arms
   Arm I takes the real part of the filtered field and arm Q the imaginary
   part. For arm A the other arm is B.

A register "captured at tick T" takes the value that its input had during the
cycle before tick T, and shows the new value until tick T + 1.

Data flow
---------

The framer word is 64 bits, with symbol s (0 to 31) in bits 2s + 1 to 2s as a
2-bit code (0 to 3). The mapping from code to PAM4 level is part of the
pattern memory contents, so the logic never sees levels.

Cycle c carries two groups of four symbols. Group 0 is symbols 8c to 8c + 3
and group 1 is 8c + 4 to 8c + 7. The 8 bits of a group, in the framer's order
(its first symbol in bits 1:0), form its pattern address.

The FIR response to one group spans 20 output positions (m = 0 to 19), so the
response to group g of cycle c adds to samples 8c + 4g + m. Every output sample
is the sum of five group responses, from the current cycle and the two before
it. The eight output positions of a cycle are lanes 0 to 7. Slice k (k = 0 to
3) computes lanes k and k + 4 for both arms. It holds two pattern SRAMs, (0, k)
and (1, k), whose words contain exactly the five response positions that those
lanes need:

.. table:: Lane sums of slice k

   =========  ==================================================================
   lane       sum
   =========  ==================================================================
   k          g0[c](k) + g0[c-1](k+8) + g0[c-2](k+16) + g1[c-1](k+4) + g1[c-2](k+12)
   k + 4      g0[c](k+4) + g0[c-1](k+12) + g1[c](k) + g1[c-1](k+8) + g1[c-2](k+16)
   =========  ==================================================================

Here gX[c](m) is response position m read from SRAM (X, k) at the pattern
address of group X of cycle c. A pattern SRAM word holds five complex entries
e = 0 to 4. Entry e lies in bits 24e + 23 to 24e, with I in the low 12 bits and
Q in the high 12 bits, both two's complement. Bits 127 to 120 are written as
zero and never read.

.. table:: Response positions by word entry

   ===========  ========  ========  ========  ========  ========
   SRAM         entry 0   entry 1   entry 2   entry 3   entry 4
   ===========  ========  ========  ========  ========  ========
   (0, k)       k         k + 8     k + 16    k + 4     k + 12
   (1, k)       k + 4     k + 12    k         k + 8     k + 16
   ===========  ========  ========  ========  ========  ========

So lane k uses entries 0 to 2 of (0, k) and entries 0 and 1 of (1, k), and lane
k + 4 uses entries 3 and 4 of (0, k) and entries 2 to 4 of (1, k).

Valid and idle cycles
~~~~~~~~~~~~~~~~~~~~~

A framer word is valid when ``fr_strobe`` is high with it. A cycle is valid
when its word is valid and the block is not in load mode, where load mode is
the value of ``CTRL.LOAD`` as the pattern address register sees it (tick c + 7).
The response of an invalid cycle counts as zero in every sum that it enters,
and the rest of the datapath works as usual. Every sample of a cycle that was
in load mode leaves as code 128 on both arms.

Overlap-add
~~~~~~~~~~~

Each arm of a lane is the sum of its five 12-bit terms, computed exactly and
saturated to [-2047, 2047]. This saturated value is the field f of that arm.

Inverse sine
~~~~~~~~~~~~

The inverse sine maps the field f to an 8-bit code in which 128 is zero field.
It is odd about 128. With magnitude m = abs(f) (0 to 2047) and sign s, the code is
128 + d(m) for f > 0, 128 - d(m) for f < 0, and 128 for f = 0. d(m) is
piecewise linear over ten segments. Segment i starts at b(i), is 2^w(i) wide,
has value V(i) at its start in units of 1/16 code, and rises by D(i) = V(i+1) -
V(i) over its width:

.. table:: Inverse sine segments

   ===  ======  ====  ======  =====
   i    b(i)    w(i)  V(i)    D(i)
   ===  ======  ====  ======  =====
   0    0       9     0       327
   1    512     9     327     351
   2    1024    9     678     420
   3    1536    8     1098    281
   4    1792    7     1379    195
   5    1920    6     1574    136
   6    1984    5     1710    97
   7    2016    4     1807    68
   8    2032    3     1875    50
   9    2040    3     1925    107
   ===  ======  ====  ======  =====

For m in segment i, with offset o = m - b(i):

   d(m) = (V(i) + ((o * D(i)) >> w(i)) + 8) >> 4

where >> is a shift toward minus infinity. V(i) is round(16 * 127 * (2/pi) *
asin(b(i) / 2047)) and the end value V(10) is 2032, which is 127 codes. d(m) is
monotonic, d(0) = 0 and d(2047) = 126. Its largest error against
127 * (2/pi) * asin(m / 2047) is 1.38 codes, at m = 1280.

Correction
~~~~~~~~~~

The correction depth D is the RTL parameter ``CORR_DEPTH`` (3 to 5, set to 3).
Each arm A has D tables T(A, k), k = 0 to D - 1, of 16 entries of 8 bits in two's
complement, in quarter codes. The index of a code x is its top four bits,
x >> 4. For sample n of arm A, with u(n) the inverse sine code and B the
other arm:

   S(A, n) = sum over k = 0 to D-1 of T(A, k)[u(B, n-k) >> 4]

   y(A, n) = min(255, max(0, u(A, n) + ((S(A, n) + 2) >> 2)))

The index uses the other arm's code before its own correction, so the arms form
no loop. Samples n - 1 to n - D + 1 come from other lanes of the same cycle and
from the last lanes of the previous cycle, over the index bus. While the
tables are being cleared after a reset, S is taken as 0 (see Resets).

DAC word
~~~~~~~~

The DAC word carries two consecutive cycles, an even cycle c in the first half
and c + 1 in the second. Slice k drives bits 64k + 63 to 64k. The code of arm
a (0 for I, 1 for Q) of lane k + 4l (l = 0 or 1) of the first (h = 0) or second
(h = 1) cycle lies in bits 64k + 32h + 16l + 8a + 7 to 64k + 32h + 16l + 8a.

Pipeline and latency
--------------------

The datapath runs on ``clk_dsp`` and takes a new cycle every tick with no
stall. Its stages are fixed, so latency is as fixed as throughput. For cycle c:

.. table:: Datapath stages

   ============  ============================  =================================
   tick          register                      unit
   ============  ============================  =================================
   c + 5         symbols of cycle c            ingress, central column
   c + 6         pattern address broadcast     ingress, central column
   c + 7         pattern address               each slice
   c + 8         SRAM read edge                pattern SRAMs
   c + 9         SRAM output register          each slice, beside the pins
   c + 10        overlap-add, carry-save       each slice
   c + 11        field, saturated              each slice
   c + 12        inverse sine, segment         each slice
   c + 13        inverse sine, product         each slice
   c + 14        code u                        each slice
   c + 15        index bus, cycle c            each slice registers all 64 bits
   c + 16        correction sum S              each slice
   c + 17        corrected code y              each slice
   ============  ============================  =================================

The DAC gearbox in each slice pairs cycles at odd ticks, and the ``clk_dac``
output register takes the pair at the next even tick. The word launched on
``dac_data`` at tick 2k (the rising edge k of ``dac_clk``, counted from 0)
holds cycles 2k - 20 and 2k - 19, and the DAC captures it at tick 2k + 2. The
datapath latency from the framer word to ``dac_data`` is therefore fixed: the
first cycle of framer word j leaves in the word launched at tick 4j + 20.

A cycle that started before tick 0 (c < 0) has no framer word. Its response is
zero, so its samples leave as 128 plus the correction, which is zero at that
time because the tables are being cleared. The word launched at tick 0 and
every word launched before the first valid cycle reaches the output therefore
carry code 128 on both arms. The word that the DAC captures at tick 0 is the
output register's reset value, also code 128.

Framer word j is launched by the framer on ``fr_clk`` edge j (tick 4j) and
captured on ``clk_fr`` at tick 4j + 4. The ingress reads 16 bits of it in each
of ticks 4j + 5 to 4j + 8.

Tables and adaptation
---------------------

Sixteen lanes spread over the strip cannot read one 1,024-bit table at 1 GHz,
so the engine keeps the master copy on ``clk_dac`` and each slice keeps a
replica on ``clk_dsp``. Every change of the master leaves the engine as an
update message in the same ``clk_dac`` cycle. The message holds, for each of
the 2D tables, a valid bit, a 4-bit index and the new 8-bit value (78 bits at
D = 3). It is registered on ``clk_dac`` at tick T, crosses into ``clk_dsp`` at
tick T + 1, passes two more registers of equal depth to every slice, and is
committed in all four replicas at tick T + 4. The correction sum of cycle c
(captured at tick c + 16) uses the replicas as committed at or before tick
c + 15.

Slots
~~~~~

The engine uses the ``clk_dac`` edges in two alternating slots. LMS updates
write the master at ticks that are multiples of 4 (the ``clk_fr`` edges). AHB
table writes use the other edges (ticks 4i + 2). An AHB write and an LMS
update therefore never share a cycle, and a later read-modify-write always
reads the AHB value. The table clear after a reset uses both slots.

Drive window records
~~~~~~~~~~~~~~~~~~~~

Once per framer word the datapath captures the drive window of the sample at
capture position p (``ADAPT.POS``, 0 to 31) of that word, that is lane p mod 8
of cycle 4j + p div 8. A window holds, for each arm A, the field f(A, n) and
the D indices u(B, n - k) >> 4 for k = 0 to D - 1, the same indices that the
correction of that sample used. The window also carries a valid bit, set when
the sample's cycle was valid, and the capture position that was used. The
datapath takes the capture position for word j from the engine's register at
tick 4j + 11 and holds it for the whole window.

The window of word j is handed to the engine at tick 4j + 20 and written at
tick 4j + 22 into both record SRAMs, one per arm, at address w mod 128, where w
= j + 5 counts the ``clk_fr`` cycles since tick 0. Record w therefore holds the
window of word w - 5. The record of arm A is:

.. table:: Record word of arm A

   ==============  ============================================
   bits            content
   ==============  ============================================
   11:0            field f(A, n)
   12 + 4k + 3:    index u(B, n - k) >> 4, k = 0 to D - 1
   12 + 4k
   47:43           capture position used
   63              valid
   ==============  ============================================

Other bits are written as zero.

The I record SRAM is read only at the ``clk_dac`` edges outside the AHB slot
(ticks 4i), which saves the read power of the slot edges. A read at a slot
edge would return the same word whenever an update uses it, because the read
address moves only with the write pointer at slot edges and the only write in
between goes to another address, so the choice shows only as read power at
the ports (test plan, mutant survivors).

Monitor samples and pairing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The monitor ADC launches a 12-bit unsigned sample on every ``mon_clk`` edge.
Monitor sample i is the one captured on ``clk_fr`` at tick 4i, which the ADC
launched at tick 4i - 4. It is paired with record i - d, where d is the loop
delay (``DELAY.D``, 2 to 127). You choose d so that record i - d holds the
window of the sample that the photodiode saw in monitor sample i.

The engine reads record i - d at tick 4i - 4. Because the record was written at
tick 4(i - d) + 2, d must be at least 2. A write of a smaller d ends with ERROR
and changes nothing.

Fill count and restarts
~~~~~~~~~~~~~~~~~~~~~~~

The fill count F counts the records written since the last restart. At each
record write it becomes 0 if the record is not valid or if the capture position
in the record differs from ``ADAPT.POS``, and otherwise increments, saturating
at 127. A restart sets F to 0: ``rst_n``, and every AHB write to ``ADAPT`` or
``DELAY`` at the tick at which it lands. A record written at the same tick as
a restart still counts after it.

The update for monitor sample i is made only if, at tick 4i - 4, adaptation is
enabled and F is at least d - 1 (so that records i - d to i - 2 were all written
after the last restart and are valid), and no restart lands at any tick from
4i - 4 to 4i + 3. Load mode makes every record invalid, so updates stop there,
and leaving load mode, moving the capture position, changing d or enabling
adaptation each hold off updates until d records have been written again.

Error and update
~~~~~~~~~~~~~~~~

For monitor sample i with fields fI and fQ from record i - d:

   P = fI * fI + fQ * fQ  (registered at tick 4i - 2)

   t = (G * P) >> 24  (registered at tick 4i), with G = ``GAIN.G``

   e = x - t, with x the monitor sample (sign registered at tick 4i + 2)

sign(v) is +1 for v > 0, -1 for v < 0 and 0 for v = 0. At tick 4i + 4, for each
arm A and each k, the entry T(A, k)[index k of A's record] becomes, unless the clip
guard skips the update (section Clip guard),

   min(127, max(-128, T + (-mu * sign(e) * sign(fA))))

with mu = 2^MU (``ADAPT.MU``, mu = 1, 2, 4 or 8). The master is written and the
update message, with every table marked valid, is registered in the same edge.
This is a one-cycle read-modify-write, so an update always sees the one before
it, even on the same entry.

Clip guard
~~~~~~~~~~

The monitor ADC clips at code 4095. When x is 4095 and t is above 4095 (t has
15 bits), the intensity at the photodiode is at or above full scale and the
sign of e is unknown. With ``ADAPT.CLIP`` at 0, and always in release 1.0, it
is taken as negative. With ``ADAPT.CLIP`` set, the engine skips every update
whose sign is unknown in this way. The update is still made when x is 4095
and t is at most 4095, and when x is 0, because the sign is exact there and
these are the updates that bring the drive back from overload.

The guard is decided from registers of the error stage, written at tick 4i + 2
together with the error sign, so the loop latency is unchanged. A skipped
update changes nothing: the master is not written, no message is sent, the
replicas keep their entries, and the fill count is not restarted. Updates for
later monitor samples go on as usual. The guard acts only on LMS updates. AHB
table writes, the table clear after a reset and their messages are never
skipped, and an AHB write to the entry of a skipped update stands in the
master and the replicas. The guard's register in the error stage is loaded at
every edge of the engine's gated clock and holds its value while adaptation
is off, but it is used only for an update that would be made.

With x = 4095 and t = 4095, e is 0: the update is made and changes no entry,
its message is sent, and ``CLIPPED`` is not set. With x = 0 the sign is exact
for every t, and the update is made.

``ADAPT.CLIPPED`` is set at tick 4i + 4 when the update for sample i would have
been made (adaptation enabled, the fill count and restart rules of section
Fill count and restarts met) and the guard skips it. A read of ``ADAPT`` returns
the flag as it stands before the tick at which the read lands, and clears it at
that tick, unless a skip is made at the same tick, which leaves it set. Writes
to ``ADAPT`` do not change it, so firmware can poll the flag with reads and
never restart adaptation by doing so. ``rst_n`` clears it, and ``ahb_hresetn``
does not. No skip is made, and so ``CLIPPED`` is not set, while ``ADAPT.CLIP``
is 0. A flag set before ``CLIP`` was cleared stays set until a read of
``ADAPT`` or ``rst_n``. Because any read of ``ADAPT`` clears the flag, firmware
that reads ``ADAPT`` for another field must keep the flag it returns. The guard at tick 4i + 4 uses ``ADAPT.CLIP`` as it stands
before that tick, so a write to ``ADAPT`` that lands at tick 4i + 4 takes effect
from the next update on.

Loop latency
~~~~~~~~~~~~

The monitor sample is valid at the port at tick 4i - 2 (2.0 ns after the
``mon_clk`` edge at the input budget) and is captured at tick 4i. The error is
registered at tick 4i + 2, the master and message at 4i + 4, and the replicas
commit at tick 4i + 8. The loop latency from the sample at ``mon_data`` to the
committed table entry is therefore 10.0 ns, against the limit of 18 ns. The
first cycle whose correction uses that entry is cycle 4i - 7, whose samples
leave in the word launched at tick 4i + 12 and reach the DAC at 4i + 14.

Measured at ``dac_data`` by a testbench, the latency is the tick at which the
first changed sample is launched, minus 5 when that sample is in the first
half of the word or minus 4 when it is in the second, minus the time at which
the monitor sample became valid at the port.

Load mode
---------

The pattern SRAMs are written and read back through the AHB only in load mode
(``CTRL.LOAD`` = 1), and the datapath sends code 128 on every sample meanwhile.
A pattern word is 128 bits. You write it as four 32-bit words to the same
SRAM word, lowest first, and the SRAM is written when the highest (offset 0xC)
arrives, with bits 127 to 120 as zero. A read returns the addressed 32 bits of
the SRAM word. An access outside load mode ends with ERROR.

Clocks
------

.. table:: Clocks

   ========  ==========  ==================================================
   clock     period      source and use
   ========  ==========  ==================================================
   clk_dsp   1.0 ns      port ``clk_dsp``; the datapath
   clk_dac   2.0 ns      divide-by-2; DAC gearbox and adaptation engine
   clk_fr    4.0 ns      divide-by-4; ingress and monitor capture
   hclk      5.0 ns      port ``hclk``, asynchronous; AHB-Lite slave
   ========  ==========  ==================================================

The clock generator sits in the central column over the ``clk_dsp`` pin. The
pin feeds one clock buffer, the port clock buffer, and nothing else: the two
divider flops, the reset synchronizer, the sequencer's port-clock flops and
both inputs of every root mux are clocked from its output, the port clock. The ``clk_dac``
divider toggles on every tick. The ``clk_fr`` divider toggles only on the ticks
at which ``clk_dac`` rises, so every ``clk_fr`` edge coincides with a rising
``clk_dac`` edge, as the constraints' waveforms assume.

Every root passes through the same two cells at the generator: a bypass mux and
then a gate cell. The mux selects the divider output in functional mode and
``clk_dsp`` when ``scan_mode`` is high, so that every domain shifts at the
tester's clock. For the engine's gated ``clk_dac`` the gate cell is a clock
gate whose enable is adaptation enable, forced on while the domain is in reset,
with ``scan_en`` as test enable. For the free-running roots it is a clock
buffer of matching delay. The ``clk_dsp`` root has the same mux, with
``clk_dsp`` on both inputs. The roots then differ only by the divider flop's
clock-to-output, about 60 ps in LVT at SS; the layout uses SLVT divider flops,
which take about 14 ps off every divided root (run ``cts_cross_pairs``).

.. table:: Roots

   ===============  ===================  =======================
   root             mux inputs           gate cell
   ===============  ===================  =======================
   clk_dsp          clk_dsp, clk_dsp     clock buffer
   clk_dac          divider, clk_dsp     clock buffer
   clk_dac, gated   divider, clk_dsp     clock gate, adaptation
   clk_fr           divider, clk_dsp     clock buffer
   ===============  ===================  =======================

The sequencer keeps its own copies of the two divider phases on the port clock
(``dac_phase`` and ``fr_phase``), so that it knows at which tick ``clk_dac``
rises without a timing path from the divider flops. It reads them only to
choose the tick at which it closes the clocks; while it is open ``clk_dac``'s
phase alone decides, and ``fr_phase`` matters only while the dividers finish
their cycle after a stop. The power-up reset leaves no state in which the
``fr_phase`` copy could be seen at the ports (test plan, mutant survivors).

Each forwarded clock leaves from a leaf of its tree placed at its port, through
a clock gate that is closed while ``rst_n`` is in effect. ``dac_clk`` comes from
``clk_dac`` at the central column, ``fr_clk`` from ``clk_fr`` under the framer
pins, and ``mon_clk`` from ``clk_fr`` at the west end. One ``clk_dsp`` flop
launches the enable of all three gates. Since the gates are clocked early, at
their ports, that flop is clocked higher in the ``clk_dsp`` tree than the
other flops, between the gates and the domain's latest flops, so that it stays
within 80 ps of each gate and of its own domain.

Crossings between related clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The three related clocks are timed at the edges that their ratios give, in
both directions. Every register that sends data from ``clk_dsp`` to
``clk_dac`` or ``clk_fr`` changes only at ticks at which its receiver does not
sample it. The DAC gearbox pairs cycles at odd ticks, the window hand-off
changes at ticks that are multiples of 4 and the engine reads it at 4j + 22,
and the reset sequencer changes its outputs only at odd ticks. This keeps the
zero-delay simulation of the generated clocks equal to the hardware.

Insertion delay budget
~~~~~~~~~~~~~~~~~~~~~~

.. table:: Insertion delay budget at SS, in ps

   ===============  =======  ==========  =====  =====  =====  =====
   clock            port in  divider     mux    gate   trunk  local
   ===============  =======  ==========  =====  =====  =====  =====
   clk_dsp          40       60 (match)  30     30     90     100
   clk_dac, clk_fr  40       60          30     30     90     100
   ===============  =======  ==========  =====  =====  =====  =====

The sum is 350 ps on each path, against 350 ps for ``clk_dsp`` and 420 ps
through a divider. The ``clk_dsp`` branches to the flops that exchange data with
a divided clock (the gearboxes, the message crossing and the window hand-off)
take the 60 ps that the divider adds, as extra delay in the local tree, so
that skew between those flops stays within 80 ps.

Clock gating
~~~~~~~~~~~~

Two kinds of clock gate are used. The engine's LMS arithmetic runs on the
gated ``clk_dac`` root, whose gate is described under the roots above: its
enable is adaptation enable, forced on while the domain is in reset, so the
gated flops see their synchronous reset on every ``clk_dac`` edge of the reset
sequence. Every register, table, handshake receiver and the message register
of the engine runs on a free root (design review DR-1).

Synthesis also gates data registers on free roots. Yosys replaces the enable
of every group of four or more flops that share a clock and an enable with an
``ICGx2_ASAP7_75t_R`` cell (``clockgate -min_net_size 4``), to save clock power.
It takes only registers without a reset, because a register whose synchronous
reset overrides its enable keeps the enable as logic. No register of this
design has a reset that acts only while it is enabled, so no reset passes
through an inferred gate. Synthesis does fold the zero of the engine's
response multiplexer into such a reset on the handshake receiver's response
register, which has none, so the flow turns it back into data before gating.
The gated registers are tables and data registers that a write, an update
message or a handshake act loads, and that the clear of the tables after tick
0, the next write or the act sets before they are read.

.. table:: Inferred clock gates in the frozen netlist

   =========  =====  ================================================
   unit       gates  gated registers
   =========  =====  ================================================
   slice      96     correction table replica (``tables``)
   engine     98     master table (``master_entries``), LMS indices,
                     error sign registers, handshake response
   load       1      load access registers
   AHB slave  2      handshake address, write data and direction
   =========  =====  ================================================

The slice row counts each of the four slices. In all, 485 inferred gates clock
3,942 flops. Synthesis stops if any flop behind an inferred gate has a reset
(the gate check in ``flow/scripts/gate_check.tcl``, which ``make
gate-check-negative`` shows refusing such a flop). Sign-off's equivalence
check proves the gated netlist against the RTL, and its gate-level simulation
from random starts covers the reset sequence with every gate in place.

Resets
------

``rst_n`` resets ``clk_dsp`` and its divided domains, and ``ahb_hresetn``
resets only the AHB side. Only the reset synchronizers use asynchronous flops.
Every functional flop has a synchronous reset or none, because no ASAP7 scan
flop has an asynchronous reset.

``rst_n``
~~~~~~~~~

``rst_n`` asserts asynchronously. It clears a two-flop synchronizer on the
port clock at once, and the synchronizer's output feeds only two
further ``clk_dsp`` flops. Everything else (dividers, sequencer, clock gates,
synchronous resets) is driven from the second of these, ``hold``. A second
two-flop synchronizer on ``hclk`` is also cleared at once and is released at
the second ``hclk`` edge after ``rst_n`` rises. Its output falls at any time
against ``hclk``, so the AHB slave reads it only through a two-flop
synchronizer of its own, whose first flop is its only reader, and the slave's
outputs change only at ``hclk`` edges. The AHB side sees the reset from the
third ``hclk`` edge after ``rst_n`` falls, or the fourth if the fall comes
within a flop's setup time of the first of these edges, and sees it end at
the fifth ``hclk`` edge after ``rst_n`` rises.

The reset sequencer on ``clk_dsp`` stops and starts the clocks in whole pulses:

.. table:: Reset sequence

   ==========================  ================================================
   when                        action
   ==========================  ================================================
   ``hold`` asserted           at the first tick at which ``clk_dac`` does not
                               rise (the close): forwarded clock gates closed,
                               all three domains' synchronous resets asserted
   12 ticks after the close    divider run cleared; the dividers finish their
                               cycle and stop with both outputs low
   15 ticks after the close    dividers cleared, and the stop has finished.
                               The clear changes nothing after a normal stop
                               and gives a known state at power-up.
   ``hold`` released           (once the stop has finished) divider run set at
                               the next tick, tick e
   tick e + 1                  first ``clk_dac`` and ``clk_fr`` rising edge;
                               their domains see reset there and at e + 5
   tick e + 8                  forwarded clock gates opened, resets released
   tick e + 9 = tick 0         first functional edge of every domain, first
                               ``fr_clk``, ``mon_clk`` and ``dac_clk`` edge
   ==========================  ================================================

``hold`` is released at the fourth ``clk_dsp`` edge after ``rst_n`` rises (two
synchronizer flops and two further flops), and the sequencer sees it at the
fifth, which is tick e. So tick 0 is the 14th ``clk_dsp`` edge after ``rst_n``
rises, when the stop has finished by then. A reset that arrives while the
dividers are running completes the stop before the start, so tick 0 is then
14 edges after ``rst_n`` rises or 14 edges after the stop has finished,
whichever is later. After a short reset from a running block, tick 0 comes 32
or 33 edges after ``rst_n`` falls, which is 29 or 30 edges after a 3 ns pulse
rises. A reset that falls after tick e - 2 of a start and rises at least four
edges before its tick 0, so that ``hold`` is released by then, is taken into
that start. The start completes, no stop follows, and tick 0 stays where the
start put it. The domains are held in reset through the whole start, so such
a reset loses nothing.

After tick 0 the engine clears the master and all replicas by 16 update
messages, message i (i = 0 to 15) at tick 2i with every table valid, index i
and value 0. The last commits at tick 34. Until then the correction sum is
taken as 0. The ``STATUS.READY`` bit in the AHB domain shows when accesses to
the ``clk_dsp`` side and the engine are accepted. It reads 1 from the third
``hclk`` edge after tick 34, and every such access ends with ERROR before.

Each domain's synchronous reset leaves the sequencer through one register per
unit, all loaded from the same next-state signal at the same tick: nine copies
for ``clk_dsp`` (the generator, the update broadcast, ingress, load, slices 0
to 3 and the engine), six for ``clk_dac`` (the generator, slices 0 to 3 and
the engine) and two for ``clk_fr`` (ingress and the engine). The copies are
equal in every cycle, so the design behaves as with one register per domain;
each copy is placed near its unit and drives only that unit's flops.

``rst_n`` must be low for at least 3 ns. The sequencer completes every stop and
start that it begins, so a longer reset changes only when tick 0 comes. At
power-up the sequencer starts from an unknown state and can need up to about 50
ticks to finish a stop. After 64 ticks of ``hold`` the sequencer forces its
stopped state, which it has reached by then in any case, so that a four-state
simulation also settles. Until that stop, ``fr_clk``, ``mon_clk`` and
``dac_clk`` can pulse, at the latest on the 68th ``clk_dsp`` edge of the
power-up reset. Hold ``rst_n`` low for at least 80 ``clk_dsp``
cycles after ``clk_dsp`` starts. Tick 0 then comes 14 edges after ``rst_n``
rises.

``ahb_hresetn``
~~~~~~~~~~~~~~~

``ahb_hresetn`` is deasserted synchronously by the fabric, so it is timed with
the other AHB inputs and used directly as the slave's synchronous reset. The
slave accepts a transfer in the first ``hclk`` cycle after it. The datapath and
engine run on through it. It must be low for at least 6 ``hclk`` cycles, so
that a request that reached the other side has finished before the slave
leaves reset.

Reset effects
~~~~~~~~~~~~~

.. table:: What each reset clears

   ===================  ===================================================
   reset                effect
   ===================  ===================================================
   ``rst_n``            dividers stopped, forwarded clocks stopped; ``CTRL``,
                        ``ADAPT``, ``DELAY``, ``GAIN`` to reset values; fill
                        count 0; pipeline flushed to zero response; master
                        and replicas cleared by the walk after tick 0; an
                        access to the ``clk_dsp`` side or the engine that
                        is in progress when the AHB slave sees the reset
                        ends with ERROR
   ``ahb_hresetn``      slave state, handshake senders, ``SCRATCH``; an
                        access in progress is dropped; the datapath, engine
                        and their registers are kept
   ===================  ===================================================

The pattern SRAMs and the record SRAMs keep their contents through both resets.

Register handshakes
-------------------

Registers live in the domain that uses them. The AHB slave reaches them through
a four-phase request and acknowledge handshake, one for the ``clk_dsp`` side
(``CTRL`` and the pattern SRAMs) and one for the engine on ``clk_dac``
(``ADAPT``, ``DELAY``, ``GAIN`` and the tables), and holds ``ahb_hreadyout``
low meanwhile. The model needs the exact timing:

1. The address phase ends at ``hclk`` edge H0. At the next edge H1 the slave
   registers the write data and raises the request.
2. The receiving domain synchronizes the request in two flops, at its first two
   edges after H1, and acts at its third edge after H1: a register write lands
   there, and a read takes its data there. A table write lands at the first
   AHB slot (tick 4i + 2) at or after that edge.
3. The receiver raises the acknowledge when it acts, or four ticks later for a
   ``PATTERN`` read, when the SRAM word has come back. The slave synchronizes
   it in two ``hclk`` flops and completes the transfer, dropping the request,
   at the third ``hclk`` edge after the acknowledge rises. An ERROR that the
   receiver returns takes two cycles, so it completes one edge later. The
   receiver lowers the acknowledge at its third edge after the request falls.
   It keeps its read data and error from the act until its next act, and its
   own reset leaves them as they are, because the slave can still complete the
   transfer on an acknowledge that it synchronized before that reset.
4. The slave raises no new request while the synchronized acknowledge is still
   high, so it raises a held-back request at the third ``hclk`` edge after the
   acknowledge falls. A receiver acts only on a request that it has seen low
   since its own reset, so no stale request is acted on after either reset.

The slave sees ``rst_n`` through its own two-flop synchronizer (section
Resets). If it sees the reset at an ``hclk`` edge of an access to the
``clk_dsp`` side or the engine before the one at which the access completes,
or ``STATUS.READY`` is low when the access starts, the access ends with ERROR.
The slave drops both requests at every edge that sees the reset.

The rule in step 4 is built into each receiver as an arming delay: after its
reset the receiver acts on no request until two ticks have passed, so that the
request has been seen low through both synchronizer flops and not only as
their reset value. No allowed input can show this delay at the ports. A
request is raised only while ``STATUS.READY`` is 1, in a running block. The
slave drops it within four ``hclk`` periods (20 ns) of the fall of ``rst_n``,
while a reset of a running block puts tick 0 at least 31 ns after its fall,
so both receivers' synchronizers hold the request low when their reset ends.
``STATUS.READY`` then stays low until long after that. The delay guards
against a request left high by a fault in the slave or an ``hclk`` that stops
during reset. The test plan's section on mutant survivors gives the argument
and the formal runs that check it.

Floorplan
---------

The outline is the die, which is what the neighbouring blocks see, and they
set it at 5:1. The die is 4.987:1, within 1% of that (section Size and outline
height), and the core inside it is planned for 52% utilization (cells, taps
and macros over the core). From west to east come the engine region
(record SRAMs, master tables, monitor capture) beside ``mon_data``, slices 0 and
1, a central column, slices 2 and 3, and the AHB slave at the east end. The
central column holds the ingress under the framer pins, the clock generator over
the ``clk_dsp`` pin, and the pattern address and load drivers, so the clock
trunks and the address broadcast are symmetric.

Each slice is SRAM (0, k) with its pins facing east, a logic channel, and SRAM
(1, k) with its pins facing west, so that both face the logic that sums them.
The SRAMs stand upright and span the core height with a small halo, and no
logic is placed above or below them. Inside a channel data flows north to
south: pattern address at the top, output registers and overlap-add beside the
read pins, then inverse sine, correction and the table replica, and the DAC
registers along the south edge above their 64 pins.

The east-west buses (index 64 bits, update 104, pattern addresses 16, load data,
windows and configuration) cross the SRAMs on M6.

Size and outline height
~~~~~~~~~~~~~~~~~~~~~~~

The outline height follows from the area. The die keeps the area frozen at
RTL freeze (at most 42,770 um2) and is 5:1 within 1%, at 461.808 x 92.61 um
(4.987:1, 42,768 um2). The core lies 2.16 um inside it on every side, so it is
457.488 x 88.29 um (5.18:1, 327 rows of 0.27 um). The upright SRAMs (84.0 um)
need about 85 um of core height with their halo, so about 3 um is left.

The correction depth was chosen from the first synthesis, which took a 5:1
core sqrt(A / 0.52 / 5) tall for a cell, tap and macro area A:

.. table:: Size by correction depth (first synthesis)

   ==========  ======  ============  =============  =========  ==========
   CORR_DEPTH  cells   without       cell and       core       fits SRAMs
                       buffers       macro um2      height um
   ==========  ======  ============  =============  =========  ==========
   3           60,972  56,651        19,656         87.0       yes, 2 um
   4           69,449  64,596        20,796         89.4       yes
   5           77,509  72,136        21,898         91.8       yes
   ==========  ======  ============  =============  =========  ==========

The counts are Yosys's mapped cells at the SS corner, with the ten SRAMs among
them. The macro area is 11,786 um2 of each figure. Buffers are those that ABC
inserts, which placement removes or resizes. D = 3 comes nearest the planned
50,000 cells, so ``CORR_DEPTH`` is 3. Taps and the cells that placement and
clock tree synthesis add make the final area larger, and the height check is
repeated on the floorplan.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 1a69ecd (per-unit reset copies and the port
clock buffer), with ``CORR_DEPTH`` 3. That RTL synthesizes to 61,187 mapped
cells with the ten SRAMs (56,870 logic cells without ABC's buffers, as
sign-off counts them) and 19,701.5 um2 of cell and macro area, of which the
macros take 11,797.6 um2. The floorplan of the freeze sized a 5:1 core for 52%
utilization from that area, 449.55 x 89.91 um, in a die of 453.87 x 94.23 um
(4.817:1, 42,768 um2). That die area is the frozen limit of 42,770 um2. After
the freeze an RTL change needs a reason from a report, a review or a failing
test.
