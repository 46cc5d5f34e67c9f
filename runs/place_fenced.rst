Placement with the units fenced into their channels
===================================================

Run of the flow at commit 37fc51f, in a clean checkout (the release build),
to placement. Global placement is unchanged; after it every unit's cells
join a group whose region is the unit's own channel between the SRAM columns,
the cells outside it are set just inside its nearer edge, and the detailed
placer legalizes them there. The fences are then dropped, since the detailed
placer keeps every cell outside a group out of all regions and would refuse
the later buffers. The floorplan check counts unit cells outside their
channel and fails on one (its negative run moves one slice 3 cell into
slice 2's channel).

Strays in the placement of run ``signoff_third`` (commit 21e16c0), counted by
the same rule:

::

   u_slice3 -> u_slice2: 3874     u_slice2 -> central: 974
   u_slice0 -> u_slice1: 389      u_engine -> u_slice0: 365
   u_load and u_ingress (central) -> the slices: 1,229

.. table:: Fenced placement against run place_copies, at SS

   ================================  ===========  ============
   figure                            place_copies place_fenced
   ================================  ===========  ============
   unit cells outside their channel  7,113        0
   HPWL at legalization              -            +49%
   worst slack after global place    -            -642.3 ps
   worst slack after placement       +164.2 ps    -43.9 ps
   ================================  ===========  ============

The strays were cells drawn by timing toward the central column (ingress,
load drivers, clock generator) and the framer and DAC pins over it. Set back
into their channels, their nets to the central column cross an SRAM column,
which is what the floorplan plans for. Placement repair leaves -43.9 ps on 9
endpoints; the tree stage repairs setup again.
