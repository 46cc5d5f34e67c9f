Helvite-DPD interface
=====================

This document gives every port and register of ``helvite_dpd`` as they are seen
from outside. The cycle timing behind them is in the Helvite-DPD specification
(sections Pipeline and latency, Tables and adaptation, Resets and Register
handshakes).

Ports
-----

.. table:: Ports

   ====================  ===  =====  ===========  =========================================
   port                  dir  width  clock        use
   ====================  ===  =====  ===========  =========================================
   ``clk_dsp``           in   1      own          1.0 GHz from the lane PLL
   ``rst_n``             in   1      async        reset of ``clk_dsp`` and divided domains
   ``fr_data``           in   64     ``fr_clk``   32 PAM4 symbols, symbol s in bits 2s+1:2s
   ``fr_strobe``         in   1      ``fr_clk``   word valid
   ``fr_clk``            out  1      ``clk_fr``   forwarded 250 MHz clock to the framer
   ``mon_data``          in   12     ``mon_clk``  monitor photodiode sample, unsigned
   ``mon_clk``           out  1      ``clk_fr``   forwarded 250 MHz clock to the monitor ADC
   ``dac_data``          out  256    ``dac_clk``  two cycles of drive codes
   ``dac_clk``           out  1      ``clk_dac``  forwarded 500 MHz clock to the DAC
   ``hclk``              in   1      own          200 MHz AHB-Lite clock, asynchronous
   ``ahb_hresetn``       in   1      ``hclk``     AHB-side reset, deasserted synchronously
   ``ahb_hsel``          in   1      ``hclk``     slave select
   ``ahb_haddr``         in   16     ``hclk``     byte address
   ``ahb_htrans``        in   2      ``hclk``     transfer type
   ``ahb_hwrite``        in   1      ``hclk``     write
   ``ahb_hsize``         in   3      ``hclk``     transfer size; only word (2) is accepted
   ``ahb_hburst``        in   3      ``hclk``     not used
   ``ahb_hprot``         in   4      ``hclk``     not used
   ``ahb_hwdata``        in   32     ``hclk``     write data
   ``ahb_hready``        in   1      ``hclk``     bus ready
   ``ahb_hrdata``        out  32     ``hclk``     read data
   ``ahb_hreadyout``     out  1      ``hclk``     slave ready
   ``ahb_hresp``         out  1      ``hclk``     0 OKAY, 1 ERROR
   ``scan_en``           in   1      test         scan shift enable, clock gates' test enable
   ``scan_mode``         in   1      test         selects ``clk_dsp`` for every root, holds resets off
   ``scan_in``           in   16     test         chain inputs
   ``scan_out``          out  16     test         chain outputs
   ====================  ===  =====  ===========  =========================================

``ahb_hburst`` and ``ahb_hprot`` are accepted and ignored. The scan chains are
stitched in the layout, and in the RTL ``scan_out`` is held low and ``scan_in`` is
not read. Tie ``scan_en`` and ``scan_mode`` low in functional operation.

Port timing
~~~~~~~~~~~

.. table:: Port budgets at SS, functional mode

   ======================  ========================================================
   ports                   budget
   ======================  ========================================================
   ``fr_data``,            valid at most 1.6 ns after ``fr_clk`` rises at the pin,
   ``fr_strobe``           held until it rises again
   ``mon_data``            valid at most 2.0 ns after ``mon_clk`` rises at the pin
   ``dac_data``            launched on a ``dac_clk`` rising edge, valid 0.8 ns before
                           the next one and held 0.1 ns after it, at the pins
   ``ahb_*``               2.5 ns in and out against ``hclk``
   ======================  ========================================================

The framer and the ADC launch on the forwarded clocks, and the DAC captures on
``dac_clk``, so every budget counts from the forwarded clock at its pin. The
DAC captures the word launched on the previous ``dac_clk`` rising edge. In scan
shift every port has 3.0 ns in and out against a 100 MHz tester clock, with a
minimum of 0.0 ns. ``scan_en`` reaches the scan flops of both tester clocks,
so its budget holds against ``clk_dsp`` and ``hclk`` alike, for setup and for
hold.

Framer
~~~~~~

The framer launches one word on every rising edge of ``fr_clk`` and never
waits. ``fr_strobe`` marks the word valid. The response of an invalid word
counts as zero, and its samples still leave, with their correction. The first
word that the block takes after a reset is the one launched on the first
``fr_clk`` edge. The word launched on ``fr_clk`` edge j leaves on ``dac_data`` in
the words launched on ``dac_clk`` edges 2j + 10 and 2j + 11.

DAC
~~~

``dac_data`` carries two consecutive 1 GHz cycles of eight samples per arm, the
even cycle in the first half. The code of arm a (0 for I, 1 for Q) of sample
8h + p (p = 0 to 7, h = 0 for the first cycle) lies in bits 64(p mod 4) + 32h +
16(p div 4) + 8a + 7 down to 64(p mod 4) + 32h + 16(p div 4) + 8a. Code 128 is
zero field. After a reset the first ten words carry code 128 on every sample.

Monitor ADC
~~~~~~~~~~~

The ADC launches one 12-bit sample on every rising edge of ``mon_clk``. The
sample launched on edge i - 1 is monitor sample i of the specification, paired
with the drive window captured d ``clk_fr`` cycles earlier. Set d so that this
window is the sample that the photodiode saw.

Registers
---------

Every register is 32 bits wide and reached by word transfers (``ahb_hsize`` =
2) at aligned addresses. Another size, an unaligned address, an unmapped
address and a write to a read-only register end with ERROR.

.. table:: Register map

   ===============  =======  ======  ===========  ====================================
   address          name     access  domain       content
   ===============  =======  ======  ===========  ====================================
   0x0000           ID       RO      ``hclk``     0x4844_0001
   0x0004           STATUS   RO      ``hclk``     bit 0 READY
   0x0008           SCRATCH  RW      ``hclk``     32 bits, reset 0 by ``ahb_hresetn``
   0x0010           CTRL     RW      ``clk_dsp``  bit 0 LOAD
   0x0020           ADAPT    RW      ``clk_dac``  bit 0 EN, bits 5:4 MU, bits 12:8 POS,
                                                  bit 16 CLIP, bit 24 CLIPPED (RO)
   0x0024           DELAY    RW      ``clk_dac``  bits 6:0 D, reset 2
   0x0028           GAIN     RW      ``clk_dac``  bits 15:0 G
   0x0400 - 0x07FC  TABLE    RW      ``clk_dac``  correction table entries
   0x8000 - 0xFFFC  PATTERN  RW      ``clk_dsp``  pattern SRAM words, load mode only
   ===============  =======  ======  ===========  ====================================

Unused bits read as zero and are ignored on write. Every register resets to
zero unless the table says otherwise. ``CTRL``, ``ADAPT``, ``DELAY``, ``GAIN``
and the tables are reset by ``rst_n`` (the tables by the clear walk), and
``SCRATCH`` by ``ahb_hresetn``.

STATUS
   READY is 1 when the ``clk_dsp`` side is out of reset and the table clear has
   committed in every replica, as the slave sees them through its
   synchronizers. Counting the ``hclk`` edge that ends the address phase of the
   read, READY reads 1 from the third ``hclk`` edge after the last clear
   message commits (tick 34), and 0 from the third ``hclk`` edge after
   ``rst_n`` falls. An access to ``CTRL``, ``ADAPT``, ``DELAY``, ``GAIN``,
   ``TABLE`` or ``PATTERN`` ends with ERROR while READY is 0, and also when the
   slave sees ``rst_n`` at an ``hclk`` edge of the access before the one at
   which it completes. The slave sees ``rst_n`` through its own two-flop
   synchronizer, from the third ``hclk`` edge after ``rst_n`` falls to the
   fourth after it rises (Helvite-DPD specification, section Resets).

CTRL
   LOAD = 1 selects load mode. Every sample whose cycle reaches the pattern
   address register in load mode leaves as code 128.

ADAPT
   EN enables adaptation and starts the engine's gated clock. MU sets mu =
   2^MU. POS is the capture position (0 to 31) of the drive window within the
   framer word. Every write to ADAPT restarts the fill count, whatever it
   changes. CLIP = 1 skips every update whose error sign is unknown because the
   monitor sample reads 4095 and the target lies above 4095. CLIPPED is set when
   an update that would have been made is skipped by CLIP, and is cleared by a
   read of ADAPT, which returns its value from before the read. Writes ignore
   CLIPPED, and ``ahb_hresetn`` does not clear it. Release 1.0 lacks both bits,
   which read as zero there.

DELAY
   D is the loop delay d in ``clk_fr`` cycles, 2 to 127. A write of 0 or 1 ends
   with ERROR and changes nothing. Every accepted write restarts the fill count.

GAIN
   G scales the target intensity: t = (G (fI^2 + fQ^2)) >> 24.

TABLE
   Entry T(A, k)[x] is at 0x0400 + 0x200 A + 0x40 k + 4x, for arm A (0 for I, 1
   for Q), tap k (0 to CORR_DEPTH - 1) and index x (0 to 15). Bits 7:0 hold the
   entry in two's complement quarter codes. A read returns it sign-extended to
   32 bits. An address with k of CORR_DEPTH or more ends with ERROR.

PATTERN
   Word w (0 to 255) of pattern SRAM (g, k) is at 0x8000 + 0x1000 (4g + k) +
   0x10 w, as four 32-bit parts at offsets 0x0 (bits 31:0) to 0xC (bits
   127:96). A write to offsets 0x0 to 0x8 is held in a staging register, and a
   write to 0xC writes the whole SRAM word from the staging register and the new
   data, with bits 127:120 as zero. A read returns the addressed part of the SRAM
   word. Any access outside load mode ends with ERROR. ``rst_n`` clears the
   staging register, and ``ahb_hresetn`` keeps it.

Transfers and wait states
~~~~~~~~~~~~~~~~~~~~~~~~~

``ID``, ``STATUS`` and ``SCRATCH`` answer with no wait state. Every other access
crosses into its register's domain through a handshake and holds
``ahb_hreadyout`` low until it is done, about 5 ``hclk`` cycles. ERROR takes the
usual two cycles. An ERROR for the size, alignment, address, a read-only
register, a table tap, READY or ``rst_n`` at the end of the address phase
comes with no wait state before its two cycles. The slave refuses a ``DELAY``
write of 0 or 1 itself after one wait state, with no request to the engine, so
the next engine access is not held back. A ``PATTERN`` access outside load
mode ends with ERROR after its handshake. Transfers with ``ahb_htrans`` IDLE or BUSY, or without
``ahb_hsel``, get OKAY with no wait state and change nothing.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. table:: Outcome of requests on one resource

   ===================================  ==============================================
   case                                 outcome
   ===================================  ==============================================
   AHB table write and an LMS update    Both take effect. The AHB write lands in the
   to the same entry                    AHB slot and the update reads it in the next
                                        LMS slot, so it adds to the written value.
   AHB table write and an LMS update    Both take effect, in their own slots and
   to the same table, other entries     messages. Each message marks only its own
                                        tables valid.
   AHB table read and an LMS update     The order is free: the read returns the entry
                                        as it stands at the edge at which it lands.
   ``CTRL.LOAD`` changed while          Cycles that reach the pattern address register
   streaming                            after the write lands follow the new mode.
                                        Samples in the overlap with the old mode sum
                                        zero responses for the load-mode cycles.
   ``ADAPT`` or ``DELAY`` written       The fill count restarts and updates in flight
   while adapting                       are cancelled (up to tick 4i + 3 for the
                                        update of sample i).
   A skip by ``ADAPT.CLIP`` at the      The read returns ``CLIPPED`` as it stood before
   tick at which a read of ``ADAPT``    the tick. The skip sets it again at that tick,
   lands                                so the next read returns 1.
   AHB table write and a skipped        The AHB value stands in the master and the
   update to the same entry             replicas. The skip sends no message.
   A skip by ``ADAPT.CLIP`` at the      The skip follows ``CLIP`` as it stood before the
   tick at which a write to ``ADAPT``   tick, and sets ``CLIPPED``. The write leaves
   lands                                ``CLIPPED`` as it is and restarts the fill
                                        count.
   A transfer during a handshake        It waits: the slave takes one access at a
                                        time and holds ``ahb_hreadyout`` low.
   ``rst_n`` during a handshake         ERROR, unless the transfer completes
                                        before the slave sees the reset
                                        (section STATUS). Whatever the other
                                        side did is undone by the reset, except
                                        that a ``PATTERN`` write may have
                                        written its SRAM word.
   ``ahb_hresetn`` during a handshake   The transfer is dropped. The other side may
                                        have acted on it, and acts on no request
                                        after the slave leaves reset.
   Access during the table clear        ERROR, until READY is 1.
   ===================================  ==============================================
