Clock trees with a sized root path (trial to global route)
==========================================================

A trial beside run ``route_second``, from the same placement
(``place_copies``), in a separate build folder at 4 threads. The clock tree
stage sourced ``flow/scripts/cts_size_roots.tcl`` before building the trees:
port and root buffers BUFx4 to BUFx16f, the engine's root clock gate ICGx2 to
ICGx4, the two divider flops SDFHx1 to SDFHx4 and their output inverters
INVx1 to INVx8, with each divider flop and inverter placed beside its root
mux. Everything else was as in ``route_second``. The trial stopped at global
route; the signed-off layout was built without this change.

.. table:: Tree at SS, the project's own skew check on the tree stage's database

   ======================  =================  ==============
   figure                  route_second (ps)  cts_sized (ps)
   ======================  =================  ==============
   clk_dsp insertion       595.6              494.7
   clk_dac insertion       771.1              518.4
   clk_dac, gated          719.6              521.0
   clk_fr insertion        650.9              381.3 (ok)
   clk_dsp skew            107.3              107.9
   clk_dsp/clk_dac skew    301.2              149.9
   clk_dsp/clk_fr skew     135.0              73.3 (ok)
   ======================  =================  ==============

At FF the ``clk_dsp`` insertion is 339.7 ps and ``clk_dac`` 338.3 ps, within
their limits; at SS every limit but ``clk_fr``'s is still missed.

::

   hold at FF alone, func, before repair   worst slack min -217.6  (route_second: -238.4)
   Inserted 10672 hold buffers              (route_second: 13020)
   shift: Inserted 321 hold buffers         (route_second: 425)
   global route: Total 4981696 935029 18.77%  0 / 0 / 0   worst slack max 45.2 (route_second: 5.8)

What remains, from the paths of ``route_second``: the skew inside
``clk_dsp`` (108 ps) comes from the registers behind inferred clock gates,
which hang below a separate tree for the gates; the ``clk_dsp``/``clk_dac``
skew is set by the record SRAMs' clock pins on one loaded leaf. The next
tree run wires this sizing in, gives the SRAM clock pins buffers of their
own at the tree stage, and balances the gated branches.
