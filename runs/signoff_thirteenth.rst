Whole run signoff_thirteenth: release 1.3
=========================================

``make signoff -j2 THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone with
an empty build folder and a ``HOME`` of its own, made at commit cecad09 (the
RTL and flow of 4be9cde, the receivers that hold their response across their
reset). The flow ran from 12:45 to 13:50 UTC on 2026-12-25 (65 minutes at 8
threads). Its first sign-off run failed in gate-level simulation:

::

   SIGNOFF FAIL helvite_dpd (not signed off): 26 passed; failed: gatesim; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

All 12 runs on the final netlist failed from the second random start, while
the synthesized netlist and the other starts passed. From that start the
sequencer began open, and ``fr_clk``, ``mon_clk`` and ``dac_clk`` rose once
at 21 ns, before the power-up reset had stopped it. The bench judged
forwarded clocks from 20 ns, so it counted that pulse as tick 0 and every
later edge one place early::

   ERROR 21.000 ns: fr_clk edge 0 of segment 0 at 21000 ps, expected 94000 ps
   ERROR 94.000 ns: fr_clk edge 1 of segment 0 at 94000 ps, expected 98000 ps

The specification allows such pulses until the forced stop, 64 ticks after
``hold``. Commit 1030204 moves the bench's start of judgement to 70 ns and
states the pulses in the specification and the integration guide (test
plan, section Misses found and fixed). The clone was brought to 1030204 by
``git pull`` at 14:17 and the same ``make signoff`` was started again. The
pull changed the bench and the documents and no layout input, so every
stage was up to date and only the sign-off run and the own checks ran,
from 14:17 to 14:42 UTC:

::

   SIGNOFF PASS helvite_dpd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``record`` wrote 16 figures to ``runs/signoff.csv``. ``lock`` has no lock
to compare with in a clone outside the project's folder. The final database
is ``6_final.odb`` sha256 9fdf170fd9a2.

Stages
------

::

   stage                          finished   figure
   synthesis                      12:47      61,185 mapped cells
   floorplan, grid, scan swap     12:47      51.7% with scan flops
   placement                      12:50      setup +151.4 ps at SS
   clock trees                    12:52      531 clock buffers
   global route                   12:56      0 overflows, 772,096 um
   hold sessions                  13:02      3,599 hold buffers
   detailed route                 13:22      0 violations
   post-route change and route    13:49      20 cells; 0 violations
   final (GDS, SPEF)              13:50
   first sign-off run             14:14      SIGNOFF FAIL, gatesim
   second sign-off run            14:40      SIGNOFF PASS, 27 passed
   own checks                     14:42      all pass

Figures
-------

::

   setup  func   SS +119.9 ps  TT +374.4 ps   FF +506.3 ps
          shift  SS +539.7 ps  TT +975.8 ps   FF +1215.4 ps
   hold   func   SS +8.8 ps    TT +6.0 ps     FF +5.0 ps
          shift  SS +8.5 ps    TT +5.6 ps     FF +4.1 ps
   output hold at FF: dac_data +13.8 ps; AHB inputs +9.6 ps (hand-off views)
   signal slew at SS 0.291 ns worst (0.32); capacitance 12.3 fF worst (23.04)
   clock-pin slew at TT 51.4 ps worst (60)
   port skew at SS: clk_dac 20.6 ps (100), clk_fr 15.9 (200), hclk 25.3 (250)
   die 461.808 x 92.61 um, aspect 4.987 (goal 4.95 to 5.05), 42,768 um2
   utilization 54.76%, cells 10,144 um2, 69,321 placed cells, 56,836 logic
   cells, wire 652,655 um, 0 router and DRC violations, LVS clean, IR 0.89%,
   power 87.3 mW at TT on the workload (SRAMs estimated)
   coverage 99.1% lines, 99.0% branches; mutants 96.7% (29 of 30), control
   90.0% (18 of 20; survivors 9, 98 and 110, as in release 1.0)

Against release 1.2 (run ``signoff_twelfth``), setup at SS gained 38.9 ps
and hold at FF moved from +3.8 to +5.0 ps in ``func`` and from +4.7 to
+4.1 ps in ``shift``. The hold repair added 354 more buffers (3,599 against
3,245), and the placed cells rose by 719.

The own checks (``make targets-check``): utilization 54.76% and die aspect
4.987:1, SLVT share 18.38% (12,738 of 69,321), insertion delay at SS of
335.9 ps for ``clk_dsp`` (350), 400.8 for ``clk_dac``, 401.5 for
``clk_dac_gated`` and 329.8 for ``clk_fr`` (420), skew per domain 21.1 to
61.7 ps and ``clk_dsp``/``clk_dac`` 58.5 ps at SS (80), four-state power-up,
every signal net routed. The report is ``runs/clock_skew_signoff_thirteenth.rpt``.
The first sign-off run's own checks also passed.

The gate-level excerpt of ``load_errors`` in the first run named its header
line rather than an error, and its log was overwritten by the second run,
where it passed from every start. The other 11 failing runs gave the 21 ns
edge above.

After the run
-------------

While the second sign-off run was going, ``make scan-sim THREADS=4`` and
``make handoff THREADS=2`` were started in the same build. ``THREADS`` is
part of the placement stamp, so both reran the stages from global placement
at other thread counts, into the same folders. They were stopped at 14:43.
Every file that the sign-off run and the own checks read (``1_synth.v`` and
``6_final.*``, written by 13:50) was left as it was, and a copy of them was
kept (``6_final.odb`` sha256 9fdf170fd9a2). ``make final THREADS=8`` then
rebuilt global placement (14:43 to 14:46), but it found the placement,
tree and global-route stamps equal to their inputs and would have gone on
from the other runs' placement. A stamp records a stage's inputs, not which
run wrote its output, so two makes in one build can leave an output that its
stamp does not describe. The stages from placement on were cleared, and
``make final THREADS=8`` rebuilt them from 14:48 to 16:04. The rebuild wrote
the same ``6_final.odb``, ``6_final.def`` and ``6_final.v``, byte for byte,
and a GDS and a SPEF that differ from the copy only in their date records.

From the copy, ``make handoff`` (with ``HANDOFF_RESULTS`` set to it) wrote
every view and read it back (``handoff_check: 0 failed``), ``make
handoff-negative`` refused its dropped pin and its moved slack, and ``make
handoff-doc`` renewed the integration guide's tables. ``make scan-sim`` on
the copy, with the chain report of the rebuilt global placement, returned
the pattern from all 16 chains (chain 8 has 627 flops and returns it
inverted, chain 15 136 ``hclk`` flops)::

   scan-sim: PASS, all 16 chains return the pattern after their length (964 cycles)

``signoff run signoff/helvite_dpd.toml --release`` in the clone at 5ec2724,
on the rebuilt database and the renewed ``runs/signoff.csv``, gave
``SIGNOFF PASS helvite_dpd: 28 passed; not applicable: lock, frozen,
antenna, rebuilt, levels, faults`` (16:07 to 16:32 UTC), with ``record`` 18
of 18.

Not run: the formal runs (``make -C tb/formal all``) are not part of ``make
signoff``. The ``load`` run was last run on the working tree of cecad09
(test plan, section Formal runs).
