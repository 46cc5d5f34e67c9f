Clock trees: the clk_dsp/clk_dac pairs
=====================================

Scratch runs of the tree stage (``flow/scripts/cts.tcl``) on the placement
of run ``signoff_seventh`` (same stage inputs as commit 0f4f4f0), each at 8
threads, judged by the project's own check (``flow/checks/clock_skew.tcl``)
on the tree database with placement parasitics and clock wires as M5. The
figures are at SS unless a corner is named.

Diagnosis
---------

On the final SPEF of run ``signoff_seventh`` the check failed on one pair,
and the next pairs stood close to the limit (listed from the same SPEF by a
copy of the check that prints every pair over 70 ps):

::

   pair (launch -> capture)                                   launch  capture  skew
   u_clkgen._339_ (clk_dsp) -> u_dac_clk_gate (clk_dac)        321.8    236.0   85.7
   u_engine._18515_ (clk_dac) -> u_slice2._23783_ (clk_dsp)    387.1    308.8   78.3
   u_engine._18515_ (clk_dac) -> u_slice3._23679_ (clk_dsp)    387.1    310.8   76.3
   u_engine._19472_ (clk_dsp) -> u_record_q wclk (clk_dac)     317.3    392.3   75.0

``u_clkgen._339_`` launches the enable of all three forwarded clock gates.
It sat on a leaf of the generator's channel, behind the four delay buffers
that lift that channel to the ``clk_dsp`` target, while the gates are
leaves at their ports, early by design so that the forwarded clocks leave
with the data they time.

The other pairs join the engine's ``clk_dac`` tree, the latest in the block,
to ``clk_dsp`` flops. The clock path of ``u_engine._18515_`` shows why
``clk_dac`` is late: the divider flop's clock-to-output and its inverter put
the ``clk_dac`` root buffer 72 ps after the ``clk_dsp`` root buffer (164.1
against 91.9 ps), 62 ps of it the LVT ``SDFHx4`` divider flop; the engine is
the channel farthest from the generator (west end), so its trunk stages are
the longest (33 to 42 ps each), and it has a top level over its branches.

Trials
------

``a`` is the tree of run ``signoff_seventh``. ``b`` moves the enable flop one
level up, onto the branch net that drives its leaf. ``c`` adds, on top of
``b``, delay buffers in front of every ``clk_dsp`` leaf that is one step (22
ps) or more early against its channel's latest flop. ``d`` (commit ac489c4)
swaps both divider flops to ``SDFHx4`` SLVT, and hangs the enable flop on the
net of its clock path, from its leaf up to the root, that scores best: the
larger of its distance to the farthest forwarded gate and to the ``clk_dsp``
target. It picked ``clk_dsp_root_top_17_net`` (270.0 ps; gates at 223.7,
311.3 and 296.8 ps; target 338.3 ps); the branch net scored 73.8 ps.

::

   figure                 a         b         c         d         limit
   clk_dsp insertion      336.0     336.0     349.2     337.8     350
   clk_dsp skew           30.6      37.3      50.5      63.8      80
   clk_dac insertion      412.0     412.0     412.0     398.1     420
   clk_dac skew           60.8      60.8      60.8      60.8      80
   clk_dac_gated insert.  392.1     392.1     392.1     378.2     420
   clk_fr skew            9.2       9.3       9.3       15.8      80
   clk_dsp/clk_dac        86.5      86.5      86.5      72.6      80
     at TT / FF           72.7/66.5 69.7/60.0 66.0/55.3 61.3/55.1 80
   clk_dsp/clk_dac_gated  43.2      43.2      43.2      29.3      80
   clk_dsp/clk_fr         21.2      9.1       9.1       35.5      80
   setup before repair    -18.2     -18.2     -         +3.5      (ps, SS)

At the tree stage the worst ``clk_dsp``/``clk_dac`` pair of ``a``, ``b`` and
``c`` is the engine pair (``u_engine._18515_`` to ``u_slice3._23679_``),
which the routed SPEF of ``a`` read 10 ps lower. ``b`` moves the enable flop
from 311.2 to 298.7 ps. ``c`` delayed 100 leaves in slices 2 and 3 and none
in slices 0 and 1 (their leaves lie within one step of their latest); it left
the worst pair as it was and raised ``clk_dsp`` insertion to 349.2 ps through
an SRAM clock pin hung above a delayed leaf, so it was dropped. ``d`` takes
14 ps off every divided root and passes the check at every corner at the
tree stage; its ``clk_dsp`` skew of 63.8 ps is the enable flop's, 64 ps
before the domain's latest flop.

Trial ``b`` was stopped during its global route, once ``d`` had been judged;
trial ``c`` ran the tree stage only.

Trial ``d`` routed
------------------

Run ``signoff_eighth`` (a clean checkout of ac489c4) and a scratch run of
the same tree scripts on the placement of ``a`` both ended with every own
check passed. On their final SPEF at SS:

::

   figure                 signoff_eighth   scratch   limit
   clk_dsp insertion      335.3            336.5     350
   clk_dac insertion      383.1            388.6     420
   clk_dsp skew           63.1             62.1      80
   clk_dac skew           47.5             54.4      80
   clk_dsp/clk_dac        66.1             66.3      80
     at TT / FF           55.8/50.0        53.4/47.5 80
   clk_dsp/clk_dac_gated  30.1             30.1      80
   clk_dsp/clk_fr         32.1             30.9      80

The worst ``clk_dsp``/``clk_dac`` pair is now an engine pair
(``u_engine._18515_`` to ``u_slice2._23783_`` or ``u_slice3._23679_``), 12
ps under the limit. In ``signoff_eighth`` the enable flop arrives at 272.3
ps, the ``dac_clk`` gate at 221.8 ps (50.5 ps apart) and the ``fr_clk`` gate
32.1 ps after the flop.
