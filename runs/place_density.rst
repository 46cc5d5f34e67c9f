Placement density and the slices' channels
==========================================

Scratch runs that decided the placement density of commit a51e190. Each
starts from the scan-swapped floorplan of the run recorded in
``grt_fenced`` (commit 5e6e5c7), runs the committed global placement stage
with one setting changed, and judges the result with two iterations of
global routing at the flow's layer adjustments (0.10, M2 0.20) and a count
of the nets that cross each point of the strip. Each ran at 5 threads.

Diagnosis
---------

In the overflow report of ``grt_fenced`` nearly every congested edge lists
nets local to slice 2 or slice 3 (40,956 and 33,825 mentions against 691 for
``scan_en``, the largest net between units), and the cell area by 10 um of x
showed the two channels packed against their west edge (62% and 65%) and
nearly empty in the east (17% and 2%). The count of nets that cross a point
in each channel read, local / between units:

::

   slice 0   147/346  385/331  521/369  519/381  751/430  786/465  743/486  133/500
   slice 2   901/631 2818/614 2444/597 1107/601  670/613 1137/574 1282/550  132/530
   slice 3   337/523 2603/421 3037/386 1802/348  323/313  252/304  145/287  131/275

Slices 0 and 1 cross their channel with 500 to 800 local nets, slices 2 and
3 with up to 3,000. The global placer at density 0.60 pulled slices 2 and 3
west, toward the central column and the engine, into their neighbours'
channels; fencing then moved 7,113 strays back at a random depth and lost
the order that the placer had found (legalized HPWL +34%).

Trials
------

::

   trial                              strays  legalized HPWL  overflow (2 it.)  wirelength
   density 0.60 (grt_fenced)          7,113   654,057 (+34%)  8,383             963,270 um
   0.60, cells spread evenly in x     -       762,338 (+3%)   18,948            1,102,169 um
   density 0.52                       6,136   501,242 (+2%)   69                724,238 um
   density 0.47                       6,765   520,526 (+1%)   0                 725,651 um

Spreading each unit's cells evenly over its channel in their order in x kept
the lost order and made it worse. At density 0.52 the whole core fills
nearly evenly (the minimum feasible density is 0.45), so each channel fills
with its own unit before a neighbour's can crowd in, and the strays move
only a little (legalized HPWL +2%). The local crossing counts of slices 2
and 3 fell to about 1,100 and 2,100 (about 1,100 and 1,500 at 0.47). At
0.47 global routing cleared every overflow in one extra iteration but took
7 minutes against about 1, for the same wirelength; 0.52 leaves the placer
more room and was kept.

The flow places at 0.52 (``PLACE_DENSITY`` in ``flow/config.mk``). Placement
slack after repair in the clean-checkout run of that commit was +75.5 ps at
SS on placement parasitics.

Order kept (commit after f59c07c)
---------------------------------

The run ``signoff_fourth`` at density 0.52 still had slices 2 and 3 packed
against their channels' west edges (cell area 58% at x 380 to 390 um, 3% at
x 420 um), its global route at a reserve of 0.25 and 0.30 stood at 903
overflows after 10 iterations, all in slice 3's west edge, and its detailed
router still had 26,686 violations after five iterations and 80 minutes. The
strays had been moved back at a random depth, which lost the order in x that
the global placer had found.

Spreading each unit's cells evenly over its own channel in that order,
straight from the global placer's result (the trial that failed above had
spread cells that the stray move had already shuffled), then legalizing in
the fences, scratch runs on the global placement of the density-0.52 trial:

::

   trial                              legalized HPWL  overflow (2 it., 0.25/0.30)  wirelength
   strays moved back (0.52 above)     501,242 (+2%)   1,980                        742,216 um
   order kept, spread over channel    453,886 (+4%)   119                          626,592 um

The flow now spreads every unit this way, and reserves 0.25 of each layer
and 0.30 of M2 at global route again.
