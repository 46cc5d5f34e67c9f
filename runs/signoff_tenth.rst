Whole run signoff_tenth: release 1.0 rebuilt and release 1.1
============================================================

``make signoff -j2 SIGNOFF_FLAGS=--record`` in a clean clone with an empty
build folder and an empty ``HOME``, at 8 threads, from 21:45 on 2026-12-24
to 00:10 on 2026-12-25 UTC (145 minutes), ended with exit status 0. The
clone was made at commit 78b1b23 and brought to dd64d22 by ``git pull`` at
22:26, while the post-route change of release 1.0 ran and before any
sign-off run; the
one commit between them empties ``signoff/pending`` and changes no input of
the flow. Both configurations passed:

::

   SIGNOFF PASS helvite_dpd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS helvite_dpd_clip_guard: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

``record`` is not applicable in a ``--record`` run: it wrote the 15 figures
of each configuration to ``runs/signoff.csv`` (those of ``helvite_dpd``
unchanged, those of ``helvite_dpd_clip_guard`` new).

Release 1.0, rebuilt
--------------------

Synthesis to GDS took 65 minutes (21:45 to 22:50). The placement and tree
stages matched release 1.0 at the first try (``release stage: 4_cts.odb
matches release 1.0 (try 1)``), and ``make release-check`` found every
listed result equal to release 1.0's (``13 of 13 stage results match,
PASS``), ``6_final.odb`` sha256 8960885c6531 among them, so the database is
the one of run ``signoff_ninth`` and its figures are that run's. Its own
checks (``make targets-check``) passed as in ``signoff_ninth``: utilization
54.63%, SLVT share 18.37%, insertion delay 330.2 to 390.0 ps and skew 8.2 to
58.6 ps per domain at SS, ``clk_dsp``/``clk_dac`` 62.5 ps, four-state
power-up, every signal net routed.

Release 1.1
-----------

The ECO stages ran from 22:50 to 23:40 beside the sign-off of 1.0 (logic
difference, change and placement, guides, route, repairs, route, final).
Every database of the ECO equals the working build's run ``eco_directed``
(``7_2_guides.odb``, ``7_3_route.odb``, ``7_4_setup.odb`` and ``6_final.odb``
compared by sha256; the final database is b159b4e86636), so the figures and
stages of ``runs/eco_clip_guard.rst``, section Second layout, are this run's.
In the same ``make signoff``:

::

   eco frozen: signoff/helvite_dpd_clip_guard.toml matches this build (431 removed, 5 sinks)
   scan-sim: PASS, all 16 chains return the pattern after their length (964 cycles)
   eco_picture: wrote build/eco/clip_guard/flow/reports/engine_after.png
   SIGNOFF PASS helvite_dpd_clip_guard: 28 passed; ...

and the project's own checks on the ECO's database passed: utilization
54.65%, SLVT share 18.31%, insertion delay 330.5 to 391.4 ps and skew 8.8 to
59.0 ps per domain at SS, ``clk_dsp``/``clk_dac`` 63.7 ps (limit 80), the
four-state power-up of the 1.1 netlist, every signal net routed. The skew
check's report on the ECO's final SPEF is
``runs/clock_skew_signoff_tenth.rpt``.

Sign-off figures of 1.1 (report of ``build/signoff/eco``): setup +72.5 ps
func and +460.8 ps shift at SS, hold +2.6 ps func and +2.5 ps shift at FF,
clock-pin slew 47.3 ps at TT, worst signal slew 0.280 ns, 0 router
violations, DRC and LVS pass, IR drop 0.85% per rail, power 87.3 mW on the
workload at TT, frozen check 559 cells added (goal at most 1,034), 431
removed, 1 resized, 0 moved, 35,686 nets rerouted.

Release run and hand-off of 1.1
-------------------------------

On the same database, after ``--record`` had renewed ``runs/signoff.csv``,
``signoff run signoff/helvite_dpd_clip_guard.toml --release --out
build/signoff/eco_release -j 8`` (00:11 to 00:35) gave::

   SIGNOFF PASS helvite_dpd_clip_guard: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

with the release bars met (report ``release`` true, nothing left unrun) and
the record check passing against the renewed ``runs/signoff.csv`` (17 of 17
items). ``make -j2 eco-handoff ECO_RUN=signoff_tenth`` (00:11 to 00:26, beside
the release run) built the views of 1.1 and read each back with no
difference (largest 0.001 ps, ``handoff_check: 0 failed``); ``make
eco-handoff-doc`` copied its figures into the integration guide. ``make
handoff-negative`` with the same settings refused both of its bad inputs on
the views of 1.1 (``missing ahb_hresp``; ``slack.framer.setup 2060.2 ps
read back, 2059.202 ps measured``).
