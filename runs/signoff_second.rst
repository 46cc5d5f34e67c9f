Second whole sign-off run
=========================

``make signoff SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`` on the routed design
of run ``route_second`` (scripts and configuration of commit 3084fb2), in
both modes at SS, TT and FF. It took 23 minutes. The tool's own lines:

::

   SIGNOFF FAIL helvite_dpd (not signed off): 23 passed; failed: slack, clocks,
   electrical, constrained, exceptions; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

   FAIL  slack        33 of 39 items passed
     fail hold/func/TT: -0.000183 ns, u_slice3._23409_/QN to u_slice3._23245_/SI; 1 of 22856 endpoints miss
     fail hold/func/FF: -0.024954 ns, u_engine._19052_/QN to u_engine._19415_/SI; 203 of 22856 endpoints miss
     fail output_hold/func/FF: -0.009357 ns, u_slice1._22332_/QN to dac_data[74]; 1 of 290 endpoints miss
     fail hold/shift/SS: -0.004215 ns, scan_in[15] to u_ahb._1208_/SI; 1 of 33988 endpoints miss
     fail hold/shift/TT: -0.013431 ns, scan_in[15] to u_ahb._1208_/SI; 2 of 33988 endpoints miss
     fail hold/shift/FF: -0.023356 ns, u_engine._19052_/QN to u_engine._19415_/SI; 203 of 33988 endpoints miss
   FAIL  clocks       17 of 19 items passed
     fail slew/func/TT: 157.15 ps (at most 60), u_engine._19415_/CLK; 11 of 10632 pins over
   FAIL  electrical   7 of 13 items passed
     fail slew/func/SS: 19 pins over; worst u_ingress._326_/D 0.4329 ns (at most 0.32)
   FAIL  constrained  18 of 19 items passed
     fail crossings/shift: clk_dsp to hclk: no bound on the paths to u_ahb._1099_/SE, ... and 134 more;
          hclk to clk_dsp: no bound on the paths to _168_/SE, ... and 10978 more
   FAIL  exceptions   2 of 3 items passed
     fail paths: 2 of 19 exceptions match no path in any mode: set_false_path at constraints/shift.sdc:66, :68

.. table:: Figures of this run

   =========================  ===========================================
   figure                     value
   =========================  ===========================================
   setup slack, func          +102.2 ps SS, +368.6 ps TT, +485.2 ps FF
   setup slack, shift         +639.0 ps SS, +1294.6 ps FF
   hold slack, func           +1.6 ps SS, -0.2 ps TT, -25.0 ps FF
   cells                      61,177 synthesized (56,870 logic), 78,821 placed
   cell and macro area        11,083.6 and 11,797.6 um2
   utilization                57.1%
   core, die                  449.55 x 89.91 um, 453.87 x 94.23 um
   power                      89.3 mW on the workload (macros 68.7 mW)
   IR drop                    1.11%
   DRC, router violations     0, 0
   coverage                   97.8% lines, 97.4% branches
   mutants                    96.7% killed (control 90.0%)
   =========================  ===========================================

Passed: lock, size, design, structure, bench, coverage, equiv, crossings,
placement, grid, lvs, macros, parasitics, gatesim, corners, power, routing,
rtl, sdc, ir, mutants, drc, goals. Grid and IR (design review DR-8) pass:
1.11% static drop.

Diagnosis and fixes:

- Hold at FF: the same 203 scan-input endpoints in the engine, launched on
  the gated ``clk_dac`` and captured on ``clk_dac`` at the leaf that carries
  the record SRAMs. Fixed by a post-route change at FF alone (``eco.tcl``).
- Clock slew, 11 pins up to 157 ps at TT: that same leaf, loaded by the
  record SRAMs' clock pins. The change gives each SRAM clock pin its own
  buffer.
- Electrical slew, 19 pins at SS: the change repairs slew at SS with 30%
  margin on global-route parasitics.
- constrained and exceptions in shift: ``scan_en`` was given an ``hclk``
  input delay and two false paths, which sign-off counts as unbounded
  crossings and which match no path. Replaced by one ``set_max_delay`` from
  ``scan_en`` to ``hclk``.
- ``scan_in[15]`` hold in shift (-4 ps SS, -13 ps TT) is not addressed by
  the change, which repairs the functional constraints only.

The project's own checks in the same ``make signoff``: utilization 57.06%
against 52 +- 3 (FAIL: the 13,020 hold buffers and repairs), aspect 5.000:1,
SLVT share 17.03%, four-state power-up simulation PASS, insertion delay and
skew FAIL (run ``route_second``).
