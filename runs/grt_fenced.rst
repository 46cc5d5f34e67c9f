Global route of the fenced placement
====================================

Run of the flow in a clean checkout, from the fenced placement (commit
6c0d794) and the hand-built trees (commit 87bb7ac), to global route. It did
not reach detailed routing in the session.

With 0.25 of each layer reserved (0.30 of M2), scratch runs of two congestion
iterations read:

::

   Total          4980933       1459558           29.30%            34 / 20 / 36418
   [INFO GRT-0018] Total wirelength: 980681 um        (run route_second: 668415 um)

Nearly all overflow lay east of the central column: 13,971 at x 375 to 390 um
(the west edge of slice 3's channel, beside SRAM (0,3)'s pins) and 13,600 in
slice 2's channel, and none in the west half. Over an SRAM column only M6
runs east and west, so the traffic between the central column and the
slices, which the unfenced placer had kept short by putting slice 3's and the
load unit's cells west of their channels, now crosses the columns on one
layer. Spreading the strays over half of their channel (commit 6c0d794) took
the wirelength from 1,007,650 to 980,681 um and left the hot spots where
they were.

With 0.10 reserved (0.20 of M2, commit 5e6e5c7) the same scratch run read
8,383 overflows, and the flow's own global route ran all 50 extra
iterations, about 100 minutes, and ended at:

::

   Total          5945930       1859196           31.27%            25 / 15 / 2594

The run was stopped there. What is left to try: a floorplan whose SRAM
columns leave room for east-west routing on M4 (rows of SRAMs split, or the
AHB slave and the engine's handshake registers next to the central column),
since three approaches (fenced legalization at the edge, spread over half the
channel, less reserve) kept the overflow at the same two places.
