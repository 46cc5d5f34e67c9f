First synthesis and the correction depth
========================================

The first synthesis of the full RTL was run at CORR_DEPTH 3, 4 and 5 with the
flow's own script (``make synth CORR_DEPTH=D``), flattened and mapped at SS
with LVT, RVT and SLVT cells. The counts are Yosys's mapped cells, with the ten
SRAMs among them.

.. table:: Cells by depth

   =====  ======  ===============  =========  ===========  ==========
   depth  cells   without buffers  area um2   one slice    engine
   =====  ======  ===============  =========  ===========  ==========
   3      60,972  56,651           19,656     12,200       9,917
   4      69,449  64,596           20,796     13,807       11,603
   5      77,509  72,136           21,898     15,695       12,904
   =====  ======  ===============  =========  ===========  ==========

Depth 3 comes nearest the planned 50,000 cells, so the RTL and the flow use
CORR_DEPTH = 3. The count is still about 13% over the plan without ABC's
buffers. The four slices hold 80% of it: each replica table is 768 flops with
an enable, and every slice has its own lookups, inverse sine multipliers and
SRAM output registers. Nothing was removed to reach the count.

At 52% utilization the 5:1 core is 87.0 um tall at depth 3, which leaves about
2 um of margin over the upright SRAMs. The floorplan gave 448.20 x 89.64 um
once taps and the scan flops were counted.
