Clock trees: three approaches
=============================

The trees of run ``signoff_third`` missed every insertion-delay and skew
target at SS (``clk_dsp`` 595 ps, ``clk_dac`` 759 ps, ``clk_dsp``/``clk_dac``
278 ps). Three approaches were tried on the tree stage's database and judged
with the project's own check (``flow/checks/clock_skew.tcl``) on placement
parasitics, clock wires as M5. Trials ``a`` to ``d`` start from the
placement of ``signoff_third``, trials ``t1`` to ``t4`` from the fenced
placement of ``place_fenced``. Each ran in a scratch folder at 4 threads.

Sizing the root path (run ``cts_sized``, previous record) took ``clk_dac``
from 771 to 518 ps but left the stock builder's tree below it.

The stock builder with the sized roots (``a``), then with SLVT buffers only,
level balancing and the inferred gates moved to the middle of their flops
(``b``), then with larger clusters (30 sinks, 80 um) and a smaller gate cell
after the root mux (``c``, ``d``):

::

   a  clk_dsp 501.4 ps  skew 111.1   clk_dac 526.2  clk_dsp/clk_dac 150.1
   b  clk_dsp 464.3 ps  skew  97.9   clk_dac 514.2  clk_dsp/clk_dac 163.6
   c  clk_dsp 496.4 ps  skew 170.5   clk_dac 495.9  clk_dsp/clk_dac 110.4
   d  clk_dsp 499.3 ps  skew 131.7   clk_dac 507.8  clk_dsp/clk_dac 116.0

The log of ``b`` shows why: the builder puts the inferred gates on a macro
tree of their own ("Clock net clk_dsp_root for macros has 385 sinks") and
reaches the flops through 8 buffer levels of 20 to 33 ps each, a binary tree
over clusters of 15 sinks; the root mux (AO22x2) took 79 ps into a long wire.

The third approach builds the trees by hand (``flow/scripts/cts.tcl``). Each
root gets, in each channel, leaves of 20 flops (BUFx12f), branches of 10
leaves (BUFx16f) with the clock gates among the leaves, and one channel root;
a trunk with the same number of stages runs from the generator to every
channel root. The divider flops' outputs drive only their root inverters, and
the gates are sized for their load.

::

   t1  clk_dsp 362.5 ps  skew 126.3   clk_dac 477.3  skew 156.1   hclk skew 145.2
   t3  clk_dsp 381.5 ps  skew  81.6   clk_dac 462.3  skew  62.9   (balanced, 15 ps a step)
   t4  clk_dsp 346.3 ps  skew  46.4   clk_dac 416.2  skew  26.5   (balanced, 22 ps a step)

In ``t1`` the engine, at the far west end with 768 gated ``clk_dac`` flops,
was 100 ps behind the slices, and the AHB slave's two gates each drove 25
flops unbuffered. ``t3`` and ``t4`` add the measured balancing: each channel
root whose latest flop is early gets delay buffers in front of it. At 15 ps
a step the slices overshot by 40 ps; a BUFx4 in front of a BUFx16f takes
about 22 ps at SS.

.. table:: Trial t4 against the stock builder, the project's own check at SS

   =====================  ================  ========  =======
   figure                 signoff_third     t4        limit
   =====================  ================  ========  =======
   clk_dsp insertion      595 ps            346.3 ps  350 ps
   clk_dac insertion      759 ps            416.2 ps  420 ps
   clk_fr insertion       639 ps            352.6 ps  420 ps
   clk_dsp skew           110.7 ps          46.4 ps   80 ps
   clk_dac skew           -                 26.5 ps   80 ps
   hclk skew              -                 51.9 ps   80 ps
   clk_dsp/clk_fr         128 ps            30.1 ps   80 ps
   clk_dsp/clk_dac        278.2 ps          98.6 ps   80 ps
   =====================  ================  ========  =======

Still missed in ``t4``: ``clk_dsp``/``clk_dac`` (98.6 ps) and the pair
``clk_dsp``/``clk_dac_gated`` (174.7 ps), whose two paths run from the reset
copy that forces the engine's gate open to the gate's own clock pin at the
generator. The committed tree keeps that copy on its root beside the gate.
The run of the flow that follows (commit 87bb7ac) reports the tree on the
routed database.
