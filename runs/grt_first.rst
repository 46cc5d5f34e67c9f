First global route
==================

The first global route (``flow/scripts/global_route.tcl``) ran on the trees
of run ``cts_first``, with layer adjustments of 0.30 on M2 and 0.25 above,
signals on M2 to M7, incremental repair and an antenna check. Timing uses
global-route parasitics with propagated clocks, SS and FF in one session.

::

   M2  31.89%   M3  26.29%   M4  21.50%   M5  5.94%   M6  23.41%   M7  0.82%
   Total          4940227        910021           18.42%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 634751 um
   [INFO ANT-0002] Found 0 net violations.

.. table:: Worst slack at global route, ps

   ===============  ==========  ==========  ==========  ==========
   group            setup SS    hold SS     setup FF    hold FF
   ===============  ==========  ==========  ==========  ==========
   clk_dsp          +17.9       -12.7       +343.7      -13.4
   clk_dac          -71.8       +63.4       +469.4      -51.8
   clk_dac_gated    +49.9       +143.4      +501.5      +0.9
   clk_fr           +2.7        +34.6       +465.3      -65.2
   dac_clk          +541.0      -297.5      +839.4      -495.0
   hclk             +1557.0     +1.8        +1913.8     +12.0
   ===============  ==========  ==========  ==========  ==========

There is no overflow, so detailed routing was started. Timing is not yet
near closure. The ``dac_data`` outputs were left out of hold repair, because
with both corners in one session the forwarded ``dac_clk`` gets mixed
latencies (the closing notes of the sign-off command describe this), and they
miss hold at FF by up to 495 ps. The ``clk_fr`` and ``clk_dac`` hold misses at
FF come from the cross-clock skew of the unbalanced trees (run
``cts_first``). Both need the planned trunks, and the DAC outputs need their
own balancing against ``dac_clk`` judged one corner at a time.
