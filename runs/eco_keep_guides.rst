Post-route change routed from the kept guides (run eco_keep_guides)
===================================================================

Run ``signoff_sixth`` missed hold by up to 2.9 ps at FF because the
post-route change, after repairing hold on the extracted wires of the first
route, routed every net again from a new global route and so moved the clock
trees' wires (its record). This scratch run tried the change of commit
4a626d5: each session renews the guides of only the nets that it touched
(an incremental global route in which their cells move one site and back),
and the route after the change takes up every signal wire and routes from
the kept guides, with no new global route.

Scratch run, not a clean checkout: the layout of run ``place_stripes`` (the
flow of fde2337 at 6 threads, routed clean), the change's sessions and route
of 4a626d5, then final and ``signoff run`` at 6 threads. The route after the
change stopped once on a check of its own for guides (``grt::have_routes``,
which reads false on a database whose wires are taken up); the check was
taken out before the commit and the route was run again by hand on the same
sessions' database.

::

   change: 4 slew buffers; 29 hold buffers at FF func, 9 at FF shift; 58 + 18 + 7 nets touched
   route from the kept guides: 16,073  1,693  887  16  0 violations, five iterations

Hold slack per endpoint at FF, first route (``5_2_route.odb``) against the
final layout, both with the flow's own extraction (which gave sign-off's
figures on signoff_sixth's layout to the hundredth of a ps), for the
endpoints under 60 ps:

::

   pair (FF)               endpoints   1st pct   median   worst     before (new global route)
   clk_dsp -> clk_dsp         15,569      -1.5      0.0     -5.5     -7.8 / 0.0 / -32.0
   clk_dsp -> clk_dac            341      -1.5     +0.6     -3.1    -20.6 / +0.9 / -21.4
   hclk -> clk_dsp (shift)     1,569      -1.7     +0.1     -6.4    -27.9 / -20.5 / -30.4
   worst hold at FF, final     func +2.4 ps, shift +5.1 ps, no endpoint under 0

The endpoints whose slack moved by more (a worst of -32.5 ps in both modes
against a median of 0) are endpoints that the change itself repaired.
