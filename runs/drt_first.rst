First detailed route
====================

Detailed routing (``flow/scripts/detail_route.tcl``, 8 threads) ran on the
global route of run ``grt_first``, which had no overflow, and finished in 31
minutes of elapsed time with no violation left::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 03:24:35, elapsed time = 00:31:12, memory = 11936.25 (MB), peak = 13001.22 (MB)
   Total wire length = 534777 um.
   Total number of vias = 666948.
   [INFO ANT-0002] Found 0 net violations.

.. table:: Signal wire by layer, um

   ========  ========  ========  ========  ========  ========  ========
   M2        M3        M4        M5        M6        M7        M8, M9
   ========  ========  ========  ========  ========  ========  ========
   125,650   166,510   116,332   30,704    91,920    3,659     0
   ========  ========  ========  ========  ========  ========  ========

No signal wire lies above M7. The timing of the routed design, the GDS and the
whole sign-off run had not been judged when this record was written: the
final stage (fill, netlist, DEF and GDS) was running. The routed design carries
the timing misses of runs ``cts_first`` and ``grt_first`` and predates the scan
stitching, so it is a trial of the stages and not a candidate for sign-off.
