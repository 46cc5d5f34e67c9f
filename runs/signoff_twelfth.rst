Whole run signoff_twelfth: release 1.2
======================================

``make signoff -j2 THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone with
an empty build folder and a ``HOME`` of its own, from 08:55 to 09:55 UTC on
2026-12-25 (60 minutes), ended with exit status 0. The clone was made at
commit c920bab, the RTL and flow of release 1.2, and brought to e0e3b10 by
``git pull`` at 09:32, while the post-route route ran and before the sign-off
run started. The two commits between them change the documents, the bench,
its cases, the model and the formal runs, and no input of a layout stage (the
synthesis stamp hashes ``design.json``, whose run list changed, but the run
had passed that stamp already, and a later synthesis of the same RTL wrote
the same netlist). The verdict:

::

   SIGNOFF PASS helvite_dpd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``record`` is not applicable in a ``--record`` run: it wrote 16 figures to
``runs/signoff.csv``, ``die_aspect`` among them. ``lock`` has no lock to
compare with in a clone outside the project's folder.

The final database equals the one of run ``signoff_eleventh`` in the working
build, stage for stage: the netlist, floorplan, placement, tree, global route,
detailed route, post-route change and ``6_final.odb`` (sha256 e84f6005c547)
have the same sha256 in both builds, at 8 threads.

Stages
------

::

   stage                          finished   figure
   synthesis                      08:57      60,909 mapped cells
   floorplan, grid, scan swap     08:57      51.6% with scan flops
   placement                      08:59      setup +102.2 ps at SS
   clock trees                    09:01      530 clock buffers
   global route                   09:03      0 overflows, 748,761 um
   hold sessions                  09:07      3,245 hold buffers
   detailed route                 09:20      0 violations
   post-route change and route    09:38      22 cells; 0 violations
   final (GDS, SPEF)              09:39
   sign-off run                   09:53      SIGNOFF PASS, 27 passed
   own checks                     09:55      all pass

Figures
-------

::

   setup  func   SS +81.0 ps   TT +347.6 ps   FF +494.4 ps
          shift  SS +622.1 ps  TT +1034.9 ps  FF +1254.1 ps
   hold   func   SS +20.2 ps   TT +10.6 ps    FF +3.8 ps
          shift  SS +20.3 ps   TT +11.8 ps    FF +4.7 ps
   output hold at FF: dac_data +6.8 ps; AHB inputs +11.7 ps
   signal slew at SS 0.282 ns worst (0.32); capacitance 11.3 fF worst (23.04)
   clock-pin slew at TT 49.6 ps worst (60)
   port skew at SS: clk_dac 17.6 ps (100), clk_fr 10.6 (200), hclk 24.3 (250)
   die 461.808 x 92.61 um, aspect 4.987 (goal 4.95 to 5.05), 42,768 um2
   utilization 54.53%, cells 10,053 um2, 68,602 placed cells, 56,624 logic
   cells, wire 638,692 um, 0 router and DRC violations, LVS clean, IR 0.86%,
   power 87.2 mW at TT on the workload (SRAMs estimated)
   coverage 99.1% lines, 99.0% branches; mutants 96.7% (29 of 30), control
   90.0% (18 of 20; survivors 9, 98 and 110, as in release 1.0)

The own checks (``make targets-check``): utilization 54.53% and die aspect
4.987:1, SLVT share 18.81% (12,901 of 68,602), insertion delay at SS of
343.2 ps for ``clk_dsp`` (350), 374.8 for ``clk_dac``, 365.8 for
``clk_dac_gated`` and 326.9 for ``clk_fr`` (420), skew per domain 14.8 to
45.8 ps and ``clk_dsp``/``clk_dac`` 73.4 ps at SS (80), four-state power-up,
every signal net routed. The report is ``runs/clock_skew_signoff_twelfth.rpt``.

Afterwards, on the same database in the working build: ``make scan-sim``
returned the pattern from all 16 chains (chain 7 has 627 flops and returns
it inverted, chain 15 136 ``hclk`` flops); ``make handoff`` wrote every view
and read it back (``handoff_check: 0 failed``), ``make handoff-negative``
refused its bad input, and ``make handoff-doc`` renewed the integration
guide's tables. ``signoff run signoff/helvite_dpd.toml --release`` in the
clone, on the renewed ``runs/signoff.csv``, gave ``SIGNOFF PASS
helvite_dpd: 28 passed; not applicable: lock, frozen, antenna, rebuilt,
levels, faults`` (10:10 UTC), with ``record`` 18 of 18.

Not run: the formal runs (``make -C tb/formal all``) are not part of ``make
signoff``; the ``request`` run was last run on the working tree of e0e3b10
(test plan, section Release 1.2).
