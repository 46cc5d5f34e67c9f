Run mutants_seeds: four more mutant draws on release 1.1
========================================================

``signoff run signoff/helvite_dpd_clip_guard.toml --only mutants --seed N``
for N = 11, 12, 13 and 14, at commit ca4f0b7 in the working build (``-j 3``
each, side by side, about 4 minutes each). The configuration's own draw
(no seed) passes with 96.7% and 90.0% (run ``signoff_tenth``). These draws
probe the benches of release 1.1 further; they are not part of sign-off.

.. table:: Draws

   ====  ===========================  ===========================  ========
   seed  all (at least 85%)           control (at least 70%)       verdict
   ====  ===========================  ===========================  ========
   11    86.7%, 26 of 30              100%, 20 of 20               pass
   12    100%, 30 of 30               90.0%, 18 of 20              pass
   13    83.3%, 25 of 30              85.0%, 17 of 20              fails
   14    93.3%, 28 of 30              95.0%, 19 of 20              pass
   ====  ===========================  ===========================  ========

Mutants on the logic that release 1.1 adds, all caught:

- seed 11: ``monitor_sample == 12'hfff`` stuck at 1 in the guard's compare
  (by ``reset_first`` then ``clip_guard``);
- seed 12: ``lms_skip`` stuck at 1 (by ``dr4_delay``);
- seed 14: ``lms_due`` inverted (by ``load_errors``).

Two more lay on logic of release 1.0 that the guard uses, and were caught:
``select_adapt`` stuck at 0 (seed 12, by ``clip_guard``) and
``error_negative`` inverted (seed 13, by ``reset_both``).

Survivors, each a weakness of the benches, none on the logic of the clip
guard. Each stays listed until a better test catches it; none was
investigated further in this run:

- seed 11: ``u_load.act`` stuck at 1 in the handshake error of the load
  unit; ``position_window[4]`` stuck at 0 in the window choice of slice 1;
  a ``clk_dsp`` reset copy's output stuck at 0
  (``u_clkgen.g_dsp_reset[2].u_copy.q``); the overlap-add saturation compare
  ``total > 2047`` stuck at 0.
- seed 12: a replica's ``update_valid[1]`` stuck at 0 for entry 0 of table
  1; ``u_load.primed[0]`` stuck at 1 (the survivor of release 1.0's own
  draw, on another bit).
- seed 13 (below the bar of the ``all`` draw): ``hs_wdata`` loaded in every
  state of the AHB slave rather than only in ``HS_DATA``; bit 8 of the reset
  value of an inverse-sine lookup offset; the AHB slot inverted at the write
  enable of the Q record SRAM; the test clock of the gated ``clk_dac`` mux
  inverted at the ``clk_dsp`` mux; bit 5 of the default LMS value of
  table 2; and, in control, three mutants of the clock generator's start
  sequence (``run`` stuck at 1 at the ``fr`` divider, the divider clear at
  sequence count 14 stuck at 0, ``run`` inverted).
- seed 14: ``sign_i_positive`` inverted; the test select of the gated
  ``clk_dac`` mux stuck at 0; the engine handshake's ``act`` stuck at 0 in
  its error register.

The draw of seed 13 would fail sign-off's bar for the ``all`` draw. The
mutants of scan mode (clock-mux test pins) need a bench run with
``scan_mode`` high, which no bench has; the others need directed cases.
