Runs
====

Each row is one run of the flow or of the testbench that decided something.
Figures are at SS (0.63 V, 100 C) with the constraints' derates and
uncertainty. A dash means that the stage was not reached.

.. table:: Runs

   ==================  =======  ============  ======  =======  =======  ========  ======  ===============
   run                 commit   stage         WNS ps  TNS ps   hold ps  overflow  DRC     area um2
   ==================  =======  ============  ======  =======  =======  ========  ======  ===============
   synth_depth         ecbf9e3  synthesis     -       -        -        -         -       19,656 (D = 3)
   bench_powerup       cd3d7f2  testbench     -       -        -        -         -       -
   place_d3            66282ca  placement     +61.7   0.0      -        -         -       9,555 + 11,798
   cts_first           66282ca  clock tree    -129.0  -585.0   -3.3     -         -       -
   grt_first           66282ca  global route  -71.8   -3655.0  -495.0   0         -       -
   drt_first           bd6f35f  detail route  -       -        -        -         0       -
   signoff_first       bd6f35f  signoff       +11.8   -        -115.0   0         0       -
   place_stitched      4fbb437  placement     -15.3   -15.3    -        -         -       9,616 + 11,798
   place_copies        1a69ecd  placement     +164.2  0.0      -        -         -       9,605 + 11,798
   route_second        3084fb2  global route  +115.2  0.0      -0.02    0         -       -
   signoff_second      3084fb2  signoff       +102.2  -        +1.6     0         0       11,084 + 11,798
   cts_sized           -        global route  +45.2   -        -        0         -       -
   eco_first           21e16c0  post-route    -       -        -        0         0       -
   signoff_third       21e16c0  signoff       +68.9   -        +1.4     0         0       11,157 + 11,798
   place_fenced        37fc51f  placement     -43.9   -227.8   -        -         -       -
   cts_tree            87bb7ac  clock tree    -22.2   -33.6    -        -         -       -
   grt_fenced          5e6e5c7  global route  -       -        -        2,594     -       -
   place_density       a51e190  global route  -       -        -        69        -       -
   cts_balance         c4af1c6  clock tree    +30.0   0.0      -        -         -       -
   signoff_fourth      c4af1c6  detail route  -3.0    -3.0     +9.6     0         26,686  -
   eco_incremental     e9bbc5b  post-route    -       -        -        -         -       -
   signoff_fifth       e78cf45  global route  +116.1  0.0      -12.4    0         -       -
   eco_in_place        ac8c80d  post-route    -       -        -        -         -       -
   place_stripes       fde2337  detail route  +23.2   0.0      +9.5     0         0       -
   signoff_sixth       fde2337  signoff       +25.1   -        +13.9    0         0       10,084 + 11,798
   eco_keep_guides     4a626d5  post-route    -       -        -        -         0       -
   signoff_seventh     d961ade  signoff       +29.3   -        +18.0    0         0       10,086 + 11,798
   cts_cross_pairs     ac489c4  clock tree    +3.5    0.0      -        -         -       -
   signoff_eighth      ac489c4  signoff       +23.8   -        +20.6    0         0       10,088 + 11,798
   signoff_ninth       9e80214  signoff       +65.2   -        +12.1    0         0       10,102 + 11,798
   eco_clip_guard      1c7e881  ECO signoff   +77.9   -        +14.7    0         0       10,113 + 11,798
   release_repeat      78b1b23  clock tree    -       -        -        -         -       -
   eco_directed        342b85a  ECO signoff   +72.5   -        +14.8    0         0       10,113 + 11,798
   signoff_tenth       dd64d22  signoff       +72.5   -        +14.8    0         0       10,113 + 11,798
   mutants_seeds       ca4f0b7  testbench     -       -        -        -         -       -
   signoff_eleventh    c920bab  signoff       +81.0   -        +20.2    0         0       10,053 + 11,798
   signoff_twelfth     e0e3b10  signoff       +81.0   -        +20.2    0         0       10,053 + 11,798
   reset_read          cecad09  testbench     -       -        -        -         -       -
   signoff_thirteenth  1030204  signoff       +119.9  -        +8.8     0         0       10,144 + 11,798
   ==================  =======  ============  ======  =======  =======  ========  ======  ===============

Runs ``cts_first``, ``grt_first``, ``drt_first`` and ``signoff_first`` start from the placement of
``place_d3`` and use the stage scripts as committed in bd6f35f.

Run ``cts_sized`` was a trial of ``flow/scripts/cts_size_roots.tcl`` at
3084fb2, not part of any commit's flow; its slack is from the two-corner
global-route session, the others' from sessions with the slow corner alone.
Runs ``signoff_second`` and ``signoff_third`` read hold -25.0 and -35.7 ps
at FF (see their records); the hold column gives SS.

The area column gives cells and taps, plus the macros where two figures are
given. Hold is not judged before the clock trees are built.

Runs ``place_fenced``, ``cts_tree`` and ``grt_fenced`` are one run of the
flow in a clean checkout, resumed from the changed stage at each commit; the
tree's slack is from the two-corner session at the tree stage. The clock
figures of ``cts_tree`` are in its record.


Run ``place_density`` gives the overflow of a two-iteration scratch global
route at a reserve of 0.10 and 0.20. Run ``signoff_fourth``'s slack and hold
are from the global-route sessions (setup at SS after its repair, hold at FF
after its repair, global-route parasitics); its DRC column is the detailed
router's count when the run was stopped in its fifth iteration.

Run ``signoff_fifth``'s row gives its global-route sessions (setup at SS,
hold at FF in ``func``, global-route parasitics); its detailed routing had
not ended when the row was written.

Run ``eco_in_place`` ran the post-route change's sessions on the flow's
``gcd`` example for the same kit, not on this design (its record). Run
``place_stripes`` gives its global-route sessions (setup at SS after the
hold sessions, hold at FF in ``func``, global-route parasitics) and the
detailed router's count at the end of its route.

Runs ``signoff_sixth`` and ``signoff_seventh`` read hold -2.9 and +4.8 ps at
FF (their records); the hold column gives SS. Run ``signoff_seventh`` began
at commit 4a626d5 and was resumed at d961ade from the post-route change (its
record). Run ``eco_keep_guides`` is a scratch route on the layout of run
``place_stripes``; its DRC column is the detailed router's count.

Run ``cts_cross_pairs`` gives the tree stage of its trial ``d`` (setup at SS
before the stage's repair, which found nothing under its margin; placement
parasitics). Run ``signoff_eighth`` read hold +4.9 ps at FF (its record); the
hold column gives SS. Every own check passed in it (its record).

Run ``signoff_ninth`` read hold +3.2 ps at FF (its record); the hold column
gives SS. Every own check passed in it, and a second checkout of the same
commit wrote byte-identical results from synthesis to placement (its record).

Run ``eco_clip_guard`` is the clip guard of release 1.1 as an ECO on the final
database of ``signoff_ninth``, in the working build. It read hold +3.5 ps at
FF; the hold column gives SS. Its sign-off failed in gate-level simulation
and the checks that rest on it (its record), and its clean-checkout repeat
was stopped before the ECO stages, after showing that the clock tree stage of
release 1.0 does not repeat byte for byte.

Run ``release_repeat`` ran the tree stage of release 1.0 four times on its
placement in scratch folders: two runs mirrored one instance differently
(its record). The placement and tree stages now check their result against
release 1.0's and run again when it differs.

Run ``eco_directed`` is the second ECO layout, from the logic difference
that holds the handshake address registers to the register map in half of
its patterns, in the working build. It read hold +2.5 ps at FF; the hold
column gives SS. It passed every check of the ECO's configuration but the
five pending rows that nothing failed under any more (``runs/eco_clip_guard.rst``,
section Second layout).

Run ``signoff_tenth`` is one ``make signoff`` in a clean checkout: release
1.0 rebuilt byte for byte (its figures are ``signoff_ninth``'s) and release
1.1 on it, whose databases equal ``eco_directed``'s. Both configurations
gave SIGNOFF PASS; the row gives release 1.1 (its record).

Run ``mutants_seeds`` drew mutants on release 1.1 with four other seeds:
every mutant on the clip guard's logic was caught, 17 others survived, and
one draw fell below the bar (its record).

Runs ``signoff_eleventh`` and ``signoff_twelfth`` are release 1.2, laid out
anew on the 4.987:1 die: the first in the working build, the second one
``make signoff`` in a clean clone, with the same final database. The second
gave SIGNOFF PASS (its record).

Run ``reset_read`` ran the bench against the handshake receivers of release
1.2 and of release 1.3, with the new case ``reset_read``, and three faults
against the rule that an acknowledge two or more ticks after the close
expects ERROR (its record).

Run ``signoff_thirteenth`` is release 1.3, laid out anew in one ``make
signoff`` in a clean clone made at cecad09. Its first sign-off run failed in
gate-level simulation, on a bench that judged forwarded clocks too early
after power-up. The clone was brought to the bench fix of 1030204, and the
sign-off run on the same database gave SIGNOFF PASS. Hold read +4.1 ps at FF
(its record); the hold column gives SS.

