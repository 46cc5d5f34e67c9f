Third whole sign-off run, after the post-route change
=====================================================

``signoff run signoff/helvite_dpd.toml --out build/signoff/full -j 12
--record`` on the final database of run ``eco_first`` (scripts and
configuration of commit 21e16c0), both modes at SS, TT and FF, then ``make
targets-check``. It took 18 minutes. The tool's own lines:

::

   SIGNOFF FAIL helvite_dpd (not signed off): 25 passed; failed: slack, clocks,
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

   FAIL  slack        33 of 39 items passed
     fail hold/func/TT: -0.014682 ns, u_engine._18591_/QN to u_engine._18417_/SI; 23 of 22856 endpoints miss
     fail hold/func/FF: -0.035716 ns, u_engine._19424_/QN to u_engine._18297_/SI; 937 of 22856 endpoints miss, by 8.63 ns in all
     fail setup/shift/SS: -0.23858 ns, scan_en to u_engine._19127_/SE; 633 of 33994 endpoints miss, by 78.37 ns in all
     fail hold/shift/SS: -0.002733 ns, scan_in[15] to u_ahb._1208_/SI; 1 of 22872 endpoints miss
     fail hold/shift/TT: -0.014682 ns, u_engine._18591_/QN to u_engine._18417_/SI; 19 of 22872 endpoints miss
     fail hold/shift/FF: -0.035066 ns, u_slice0._23702_/QN to u_slice0._23038_/SI; 892 of 22872 endpoints miss
   FAIL  clocks       17 of 19 items passed
     fail slew/func/TT: 74.057 ps (at most 60), u_slice1._23470_/CLK; 2 of 10632 pins over
   FAIL  electrical   7 of 13 items passed
     fail slew/func/SS: 9 pins over; worst wire1726/A 0.4463 ns (at most 0.32), u_slice0._22905_/D 0.4204 ns

.. table:: Against run ``signoff_second``

   ===========================  =====================  ======================
   figure                       signoff_second         signoff_third
   ===========================  =====================  ======================
   checks passed                23                     25
   setup, func SS / TT / FF     +102.2 / +368.6 /      +68.9 / +324.2 /
                                +485.2 ps              +455.2 ps
   hold, func SS / TT / FF      +1.6 / -0.2 / -25.0    +1.4 / -14.7 / -35.7
   hold misses at FF, func      203                    937
   setup, shift SS              +639.0 ps              -238.6 ps (new bound)
   clock-pin slew at TT         157.1 ps, 11 pins      74.1 ps, 2 pins
   slew pins over at SS         19                     9
   placed cells                 78,821                 79,667
   utilization                  57.1%                  57.2%
   power on the workload        89.3 mW                89.5 mW
   IR drop                      1.11%                  1.15%
   ===========================  =====================  ======================

Closed by the change and the new shift bound: constrained and exceptions (the
``scan_en`` bound), most of the clock-pin slew (the SRAM clock buffers) and
half of the slew pins. Made worse: hold. The change repaired hold on
parasitics extracted from the old wires and then rerouted every net, so the
new wires moved the arrivals by up to 36 ps at FF; 937 scan and data inputs
now miss by up to 35.7 ps. The shift setup miss is new because ``scan_en`` now
has a 2 ns bound from its pin (the limits allow no longer bound); its net is a
chain of about fifteen repair buffers in series (1.6 ns to the far end at SS
on the first route), which the bound exposes.

The change also judged its repairs without wire parasitics: its sessions
extracted them but never read the SPEF back (record ``eco_first``).

Next fixes: read the extracted SPEF back in the change's sessions; repair hold in the routing stage, on global-route parasitics at
FF alone, and keep the post-route change to an incremental reroute of the
touched nets only (the incremental router on a database read back must first
be made to work: it lost guides over moved pins here); build ``scan_en`` as a
balanced buffer tree from the pin; repair the last slew pins on extracted
parasitics.

The project's own checks in ``make targets-check``: utilization 57.24%
against 52 +- 3 (FAIL), aspect 5.000:1 (ok), SLVT share 16.87% (ok), the
four-state power-up simulation (PASS), insertion delay and skew (FAIL at
every corner; at SS ``clk_dsp`` 595.0 ps and skew 110.7 ps, ``clk_dac``
758.6 ps, ``clk_fr`` 639.0 ps, ``clk_dsp``/``clk_dac`` 278.2 ps).
