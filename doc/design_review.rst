Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. Each finding below names
the failing case, its severity, the fix that the specification now carries (or
the reason for none), and the test or run that covers it. Findings DR-1 to
DR-11 come from the first round and DR-12 to DR-14 from a second reading of the
plan. Test names are runs of the top-level testbench (``+test=NAME``).

.. table:: Review findings

   =====  ==========================================  ========  =========================================  ==========================================
   id     failing case                                severity  fix                                        covered by
   =====  ==========================================  ========  =========================================  ==========================================
   DR-1   With adaptation off the engine's gated      high      Only the LMS arithmetic is gated. Every    Bench run ``dr1_adapt_off``: engine
          clock is stopped, so an AHB write to an                register, table, handshake receiver and    registers and table entries written and
          engine register or table waits forever,               the message register run on free clocks.   read back with adaptation off. Gate-level
          and gated flops miss their synchronous                Clock gates are forced on in reset.        simulation from random starts (signoff
          reset.                                                                                           ``gatesim``, first full pass).
   DR-2   Divided clocks and forwarded clocks         high      Reset sequencer: dividers start, divided   Bench runs ``dr2_reset`` and
          restart before their domains leave reset,             domains see two own edges in reset and     ``reset_dsp``: first framer word used,
          so the first framer word is lost, the DAC             leave it together at tick 0, when the      first DAC word at code 128, ``rst_n`` in
          takes a stale word, and an update in                  forwarded clocks start. A 16-message       each tick of an update's delivery, then
          flight reaches the master only.                       walk clears master and replicas.           bit-exact output.
   DR-3   A synchronized ``hresetn`` keeps the        high      ``ahb_hresetn`` is synchronous to          Bench run ``reset_ahb``: write and read in
          slave in reset two cycles after the                   ``hclk`` and used directly as the          the first ``hclk`` cycle after release.
          fabric's release, so a transfer is                    slave's synchronous reset.
          dropped with OKAY.
   DR-4   A loop delay of 0 or 1 reads a record       medium    d is 2 to 127, a smaller write gets        Bench run ``dr4_delay``: d = 2 and 127,
          before it is written, and after reset or              ERROR. The fill count holds off updates    adaptation enabled right after reset, d
          a change of d, position or load mode the              until d records are written after a        changed during adaptation.
          first records do not match their                      restart.
          samples.
   DR-5   A plain 2-bit divider makes ``clk_fr``      medium    ``clk_fr`` toggles only where ``clk_dac``  Bench assertion in every run: each
          rise on a falling ``clk_dac`` edge, so a              rises.                                     ``fr_clk`` and ``mon_clk`` rising edge
          path timed at 2 ns has 1 ns in silicon.                                                          coincides with a ``dac_clk`` rising edge.
   DR-6   One valid bit for the whole update          medium    One valid bit per table. AHB table writes  Bench run ``dr6_slots``: table writes in
          message loses an AHB write or an LMS                  take the slot between LMS updates.         every slot during adaptation, read-back,
          update that share a cycle.                                                                       bit-exact output.
   DR-7   Loop latency measured at ``dac_data`` is    medium    The specification fixes the stages from    Workload run: ``FIGURE loop_latency_ns``,
          longer than the 10 ns budget, and                     the monitor port to the replica commit     held by the goal at 18 ns.
          stages added for timing could pass 18 ns.             and from the replica to ``dac_data``.
   DR-8   M6 straps and M8 block-pin straps both      high      Vertical M7 straps join M6 to M8 with a    ``signoff`` grid and ir in the first full
          run east-west, so the block pins float.               cut pitch that keeps V6 and V7 spacing.    pass (not run yet).
   DR-9   Divider flop and bypass gate put the        medium    Every root has the same two cells (mux     The project's skew and insertion-delay
          divided roots 146 ps behind ``clk_dsp``,              and gate cell), LVT or SLVT clock cells,   script on the routed design (not built
          against 80 ps of skew.                                and a per-tree budget.                     yet).
   DR-10  Rows under upright SRAMs vanish when the    medium    No logic above or below the SRAMs. The     Floorplan check script in CI, and the
          5:1 outline is under 87 um tall.                      first synthesis checks the height for      height table in the specification.
                                                                D = 3, 4 and 5.
   DR-11  The locked ``cells`` limit is twice the     high as   Not changed: the locked value is a         First-synthesis cell count per unit in
          planned size.                               raised    ceiling. D is set to come nearest 50,000   the specification and README.
                                                                cells.
   DR-12  An asynchronous ``rst_n`` assertion         high      The synchronizer output feeds only two     Bench assertion in every run: every
          reaches the dividers and clock gates                  further flops, which drive the dividers,   forwarded clock pulse and gap at the
          directly and can cut a forwarded clock                gates and resets. The sequencer closes     ports is at least its nominal length,
          pulse short.                                          the forwarded clocks first and lets the    with ``rst_n`` asserted at random ticks in
                                                                dividers finish their cycle.               ``reset_random``.
   DR-13  An AHB table write accepted during the      high      The clear counts as part of reset: every   Bench run ``reset_dsp``: a write to entry
          table clear is erased by a later clear                ``clk_dsp``-side access ends with ERROR    15 as the first access after READY reads
          message.                                              until the last clear message commits.      back and stays.
   DR-14  The engine's gated ``clk_dac`` has no       medium    Every root has a bypass mux and then a     Shift-mode timing (every engine flop on
          bypass, so its flops do not shift at the              gate cell: a clock gate for the engine,    ``clk_dsp`` in ``shift``), and the scan
          tester's clock.                                       a clock buffer elsewhere.                  shift simulation (not built yet).
   =====  ==========================================  ========  =========================================  ==========================================
