Post-route change in place, on a small routed block (failed)
============================================================

The post-route change routes the whole design again whenever a session moves
a cell (``flow/scripts/eco_route.tcl``), which costs a full detailed route.
The route of only the touched nets crashed on this design's routed database
before (``runs/eco_incremental.rst``). This run tried the other order: each
session takes up the wires of every net on a new, resized, moved or removed
cell, marks those nets for ``global_route -start_incremental`` /
``-end_incremental`` in the same session (by moving each of their cells one
site and back), and one detailed route at the end routes the nets without
wires around the kept ones.

Scratch run, not on this design: the flow's ``gcd`` example for the same kit,
routed to ``5_1_grt.odb`` by its own make file at 4 threads, then detailed-routed
by this project's ``flow/scripts/detail_route.tcl`` (guides kept as the global
router wrote them), then the change's sessions with the project's libraries
and margins, a hold margin of 35 ps to force a change.

::

   eco hold at fast: 8 cells added, 0 removed, 8 cells new, resized, moved or removed
   eco hold at fast: 16 nets touched (0 since removed), wires of 0 taken up, 16 cells marked
   eco route: 24 nets without wires before the route
   Error: _009_ 2 pin not visited #guides = 9          (47 such lines, on nets the change did not touch)
   Error: checkConnectivity break, net _009_            (47 nets)
   [ERROR DRT-0206] checkConnectivity error.
   full route in the same session: [INFO DRT-0199] Number of violations = 5549.   (unchanged from iteration 4 on)

The guides of every untouched net were the same before and after the
sessions (a dump of all 443 nets' guides, compared line by line), and no
untouched cell moved (a dump of all cells' places). Yet the detailed router,
reading the routed database back, reported guides that miss pins on 47 nets
that the change did not touch and left them broken. The wires of the touched
nets had already been dropped by the hold repair itself (``wires of 0 taken
up``), as in the earlier attempt. The second detailed route in the same
session, after taking up every wire, stalled at 5,549 violations. This order
is taken back; the stage keeps its full route when a session moves a cell.

The same scratch block shows a second fault of the change: on the routed
database read back, ``repair_timing -setup`` ends the tool with a segmentation
fault in each sequence tried, at its first move::

   sequence unbuffer,sizeup,swap,buffer,vt_swap   rc=139   grt::GlobalRouter::addDirtyNet <- odb::dbITerm::disconnect
   sequence sizeup,buffer,vt_swap                 rc=139   grt::GlobalRouter::getPinGridPositions <- rsz::Resizer::makeBufferedNetGroute
   sequence sizeup,vt_swap                        rc=139   grt::GlobalRouter::addDirtyNet <- grt::GRouteDbCbk::instItermsDirty

(with ``flow/scripts/eco.tcl`` of commit 5570827; the block misses setup by
785 ps at SS, so the repair moves at once). On this design the setup session
had nothing to repair in the runs so far, so it never reached a move. The
setup session now checks and reports setup at SS on the extracted parasitics
and does not repair; sign-off judges setup.

What follows from both: a change after routing costs a full detailed route,
so the flow makes it rare. Hold is repaired before routing with a 10 ps margin
and the change with 5 ps (8 before); slew before routing with 20% and the
change with 10% (30 before), so that the change moves cells only where the
extracted wires differ from the global route's by more than the gap. A margin
of 25 ps before routing was tried in a scratch run of the flow: its FF
session had added 10,392 hold buffers after 9,630 repair iterations (2,858 at
10 ps) and was stopped.
