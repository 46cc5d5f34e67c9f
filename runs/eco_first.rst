First post-route change
=======================

On the routed database of run ``route_second`` (``5_2_route.odb``), with the
stage scripts of commit 21e16c0 (``eco.tcl`` and ``eco_route.tcl``), 8
threads. Each session loads one corner and reads parasitics extracted from the
routed wires with the kit's rules. The sessions were run one by one in this
order, which is the order of the ``eco`` rule in ``flow/route.mk``:

.. table:: Sessions

   =============  ======  ==========  ===============================================
   session        corner  mode        what it did
   =============  ======  ==========  ===============================================
   slew           SS      func        a BUFx12f for each of the 12 SRAM clock pins;
                                      90 slew violations on placement estimates with
                                      30% margin: 131 buffers in 75 nets, 15 resized
   hold, FF       FF      func        worst hold -34.7 ps; 553 endpoints under the
                                      8 ps margin; 617 hold buffers
   hold, TT       TT      func        worst hold +14.0 ps; nothing to do
   hold, shift    TT      shift       worst hold -21.1 ps; 79 endpoints; 86 buffers
   route          -       -           every signal wire taken up (79,983 nets),
                                      global route with no overflow (19.34% used,
                                      685,983 um), detailed route 39.5 minutes,
                                      0 markers, 0 antenna violations
   =============  ======  ==========  ===============================================

The first attempt rerouted only the touched nets with the incremental global
router on the database read back: its global route reported congestion
(GRT-0116) with 2,297 added cells at a 15 ps hold margin, and a second try
at 8 ps left nets without guides over their moved pins, so the detailed router
stopped on checkConnectivity and crashed (segmentation fault). Estimating
parasitics from the restored guides crashed as well (floating-point
exception). Hence the full reroute, which keeps the placement.

.. image:: route_eco.png
   :width: 100%

The picture is the GDS after the change (``flow/scripts/layout_picture.py``):
M2 blue, M3 red, M4 green, M5 orange; the SRAMs have no layout in the kit's
views and show blank.

A fault found after the sign-off run: the sessions call ``extract_parasitics``
but never read the result back (``write_spef`` and ``read_spef``), so the
timer ran on pin capacitances alone, with no wire delay. On the worst hold
path of run ``signoff_third`` such a session reads +76.3 ps where sign-off
reads -35.7 ps (a clock leaf of 13.8 ps against 84.6 ps). The hold and slew
repairs of this change were therefore judged without wires, which explains
why hold got worse. With ``write_spef`` and ``read_spef`` added after the
extraction, the same session on the same database reads -35.7162 ps on that
path, sign-off's figure to the tenth of a picosecond, with the leaf at
84.6 ps. Reading the extracted SPEF back is the first fix.
