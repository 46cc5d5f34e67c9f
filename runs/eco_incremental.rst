Post-route change: routing only the touched nets (failed)
=========================================================

A full route of the fenced design at density 0.52 was still in its fourth
detailed-routing iteration after 70 minutes at 8 threads in run
``signoff_fourth``, against 33 minutes for the whole route of ``drt_first``,
so the post-route change, which routes the design anew whenever a session
changes a cell, would cost that again. Commit e9bbc5b tried to route only the
nets that the change touched.

Scratch run: one hold session at FF in ``func`` (``flow/scripts/eco.tcl`` of
e9bbc5b) on the routed database of run ``signoff_third``'s flow
(``drt_first`` layout), then ``flow/scripts/eco_route.tcl`` of e9bbc5b, at 6
threads.

::

   eco hold at fast with constraints/func.sdc, before the change, extracted parasitics
   worst slack min -25.0
   eco hold at fast with constraints/func.sdc: 455 cells added, 455 cells new, resized or moved, 898 nets touched
   eco route: took up the wires of 0 of 898 touched nets
   [INFO GRT-0018] Total wirelength: 3154 um
   Error: net1959 60 pin not visited #guides = 362
   Error: checkConnectivity break, net hclk
   make: *** [flow/flow.mk:160: flow-tcl] Segmentation fault

The hold repair had already dropped the wires of every net whose pins it
changed, so there was nothing to take up. The global router, run afresh on
the database read back, routed only the nets without wires (3,154 um), so
the other nets reached the detailed router without guides over pins that it
had to visit; it reported 188 broken nets and crashed before its fallback
could run. This is the failure that the stage's own comment already
describes for the incremental global router. The change was taken back: the
stage routes the whole design again when a session changes a cell.

What is left to try: the edits and ``global_route -start_incremental`` /
``-end_incremental`` in one session, so that the global router keeps the
guides of every net.
