Clock trees: balancing the divided roots toward clk_dsp
=======================================================

Scratch runs of the tree stage (``flow/scripts/cts.tcl``) on the density-0.52
placement of commit a51e190, each at 3 or 4 threads, judged by the project's
own check (``flow/checks/clock_skew.tcl``) on placement parasitics with clock
wires as M5. The figures are at SS unless a corner is named.

Diagnosis
---------

The tree stage's log of the committed tree (trial ``a``) showed where the
``clk_dsp``/``clk_dac`` skew came from:

::

   balance clk_dsp_root in u_slice1: latest flop at 314.0 ps, target 338.6 ps, 1 delay buffers
   balance clk_dac_root in u_engine: latest flop at 408.0 ps, target 408.0 ps, 0 delay buffers
   balance clk_dac_root in u_slice1: latest flop at 295.0 ps, target 408.0 ps, 5 delay buffers
   balance clk_dac_root in u_slice2: latest flop at 290.6 ps, target 408.0 ps, 5 delay buffers

The engine's ``clk_dac`` channel has a level more than the slices' (a top
buffer over its branches, and the inferred clock gates below them), so each
root balanced to its own latest channel padded the slices' ``clk_dac`` flops
to 408 ps, about 70 ps after the ``clk_dsp`` flops that they exchange data
with in the same channel.

The check also counted the generator's reset copy that opens the engine's
gate, which sits on the ``clk_dsp`` root by design, as a tree sink: it
compared database names, which escape brackets, with timing names.

Trials
------

``a`` is the tree as committed before c4af1c6. ``b`` gave the divided roots'
trunks one stage fewer, which moved the engine's ``clk_dac`` by 1 ps and was
dropped. ``c`` (commit c4af1c6) balances ``clk_dac`` and ``clk_fr`` toward the
``clk_dsp`` target, or to 40 ps below their own latest channel where that is
later, and leaves the root-net copy out of the domain with a note.

::

   figure                 a         c         limit
   clk_dsp insertion      337.1     337.1     350
   clk_dsp skew           240.6     33.4      80     (a: the reset copy counted)
   clk_dac insertion      406.3     406.3     420
   clk_dac skew           21.5      50.4      80
   clk_dac_gated skew     37.3      37.3      80
   clk_fr skew            9.1       9.1       80
   hclk skew              45.3      45.3      80
   clk_dsp/clk_dac        83.2      79.7      80
   clk_dsp/clk_dac_gated  43.2      43.2      80
   clk_dsp/clk_fr         26.6      26.6      80

Trial ``c`` passes the check at SS, TT and FF (TT: ``clk_dsp``/``clk_dac``
61.9 ps; FF: 53.9 ps). The worst pair at SS runs from an engine ``clk_dsp``
flop to a slice 3 ``clk_dac`` flop and leaves 0.3 ps, so the routed figures
decide; the release run's record gives them from the final SPEF. Slack after
the stage's setup repair: +30.0 ps at SS, placement parasitics.
