Helvite-DPD integration guide
=============================

``helvite_dpd`` is one flat ASAP7 block with a 453.87 x 94.23 um outline. It
runs its datapath on ``clk_dsp`` at 1.0 GHz, divides it by 2 and by 4 for the
DAC gearbox, the adaptation engine and the ingress, and forwards three clocks
to the devices around it: ``fr_clk`` to the framer, ``mon_clk`` to the monitor
ADC and ``dac_clk`` to the DAC. Control is an AHB-Lite slave on ``hclk``, which
is asynchronous to ``clk_dsp``. The framer pins sit on the north edge over the
central column, the DAC pins on the south edge under the four slices, the
monitor ADC on the west end and the AHB slave on the east end. The function,
the clocks and the resets are given in the Helvite-DPD specification, and the
ports, budgets and registers in the Helvite-DPD interface.

This guide tells you how to place, connect and time the block in a chip. Every
figure in its tables is written by ``make handoff`` and copied here by
``make handoff-doc``. The figures shown come from the final database of run
``eco_first``, extracted with the final stage's commands, and from sign-off
run ``signoff_third``, which judged that same database. Each table names its source again.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff`` (``HANDOFF_DIR``)
from the final stage's results (``HANDOFF_RESULTS``, by default
``build/flow/results``). Each timing view is written in an OpenROAD session
of its own with one corner's libraries loaded.

.. table:: Views

   ==============================  ==================================================
   file                            content
   ==============================  ==================================================
   ``helvite_dpd.gds``             the final layout as sign-off reads it
   ``helvite_dpd.v``               netlist without supply pins; taps and fill left out
   ``helvite_dpd_pg.v``            the same netlist with ``VDD`` and ``VSS``
   ``helvite_dpd.lef``             abstract: outline, pins, obstructions
   ``helvite_dpd_func_SS.lib``     timing model, functional mode (also TT and FF)
   ``helvite_dpd_shift_SS.lib``    timing model, scan shift (also TT and FF)
   ``helvite_dpd_SS.spef``         parasitics (also TT and FF, see below)
   ``helvite_dpd_func.sdc``        functional constraints, self-contained
   ``helvite_dpd_shift.sdc``       scan shift constraints, self-contained
   ``interface_timing.txt``        forwarded clocks and windows at every corner
   ``clock_skew.rpt``              cross-clock skew report
   ``readback.txt``                result of the read-back comparison
   ``figures.rst``                 the tables of this guide
   ==============================  ==================================================

The kit's RC rules have one corner, so the block is extracted once and the
three SPEF files are the same file. ``work`` holds the logs of every session
and the intermediate files.

Building and checking the views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``make handoff`` after the sign-off run. It depends on the final stage,
so make first brings the layout up to date, and the power and IR figures are
refused unless the sign-off run in ``HANDOFF_SIGNOFF`` judged the same
database. Set ``HANDOFF_RUN`` and ``HANDOFF_SIGNOFF_RUN`` to the names of the
runs that you hand off, because the figures quote them. There are 26
OpenROAD sessions of one to three minutes each; on run ``eco_first``,
``make handoff -j2 HANDOFF_THREADS=2`` ran them in 17 minutes.

Every view is read back by its consumer, and the target fails on any error
or difference:

- OpenROAD reads the LEF over the kit's technology LEF with each of the six
  models, links a top that holds the model, and times the AHB pins and the
  forwarded clocks through it.
- OpenROAD links both netlists, and times the netlist without supplies with
  the SPEF and each self-contained SDC at every corner. The worst slack of
  every port group, the clock latencies and the forwarded clocks must equal,
  within 0.05 ps, those that the project's constraints give on the database.
- KLayout reads the GDS, which must have one top cell.

The port lists of the database, the LEF, every model, both netlists, the GDS
labels and the constraints of each mode are then compared. Every port must
appear in each view, and each mode's constraints must give every port a
clock, a delay, a case value or an exception. ``make handoff-negative`` drops
one pin (``ahb_hresp``) from a copy of the LEF and passes only when the
comparison refuses it.

Ports
-----

.. figures: ports

Pins of the final database of run eco_first (6_final.odb and 6_final.spef,
sha256 c1fa7b2a5921). Offsets are in um from the west end (north and south
sides) or from the south end (east and west sides) of the outline, to the
middle of the pin.

.. table:: Signal pins

   =====================  ===  =====  =====  ==================  ========
   ports                  dir  side   layer  offset um           pitch um
   =====================  ===  =====  =====  ==================  ========
   ``ahb_haddr[0:15]``    in   east   M4     2.604 to 16.236     0.909
   ``ahb_hburst[0:2]``    in   east   M4     17.148 to 18.972    0.912
   ``ahb_hprot[0:3]``     in   east   M4     19.884 to 22.572    0.896
   ``ahb_hrdata[0:25]``   out  east   M4     23.484 to 46.188    0.908
   ``hclk``               in   east   M4     47.100              -
   ``ahb_hrdata[26:31]``  out  east   M4     48.012 to 52.572    0.912
   ``ahb_hready``         in   east   M4     53.484              -
   ``ahb_hreadyout``      out  east   M4     54.396              -
   ``ahb_hresetn``        in   east   M4     55.308              -
   ``ahb_hresp``          out  east   M4     56.220              -
   ``ahb_hsel``           in   east   M4     57.084              -
   ``ahb_hsize[0:2]``     in   east   M4     57.996 to 59.820    0.912
   ``ahb_htrans[0:1]``    in   east   M4     60.732 to 61.644    0.912
   ``ahb_hwdata[0:31]``   in   east   M4     62.556 to 90.684    0.907
   ``ahb_hwrite``         in   east   M4     91.596              -
   ``scan_in[0]``         in   north  M5     9.612               -
   ``scan_out[0]``        out  north  M5     24.540              -
   ``scan_in[1]``         in   north  M5     39.420              -
   ``scan_out[1]``        out  north  M5     54.348              -
   ``scan_in[2]``         in   north  M5     69.228              -
   ``scan_out[2]``        out  north  M5     84.156              -
   ``scan_in[3]``         in   north  M5     99.036              -
   ``scan_out[3]``        out  north  M5     113.964             -
   ``scan_in[4]``         in   north  M5     128.844             -
   ``scan_out[4]``        out  north  M5     143.772             -
   ``scan_in[5]``         in   north  M5     158.652             -
   ``scan_out[5]``        out  north  M5     173.580             -
   ``scan_in[6]``         in   north  M5     188.508             -
   ``scan_out[6]``        out  north  M5     203.388             -
   ``scan_in[7]``         in   north  M5     218.316             -
   ``scan_out[7]``        out  north  M5     233.196             -
   ``fr_data[0:31]``      in   north  M5     242.748 to 248.364  0.181
   ``fr_clk``             out  north  M5     248.556             -
   ``fr_strobe``          in   north  M5     248.748             -
   ``fr_data[32:63]``     in   north  M5     248.940 to 254.556  0.181
   ``scan_in[8]``         in   north  M5     262.764             -
   ``scan_out[8]``        out  north  M5     274.956             -
   ``scan_in[9]``         in   north  M5     287.148             -
   ``scan_out[9]``        out  north  M5     299.340             -
   ``scan_in[10]``        in   north  M5     311.532             -
   ``scan_out[10]``       out  north  M5     323.724             -
   ``scan_in[11]``        in   north  M5     335.916             -
   ``scan_out[11]``       out  north  M5     348.108             -
   ``scan_in[12]``        in   north  M5     360.300             -
   ``scan_out[12]``       out  north  M5     372.492             -
   ``scan_in[13]``        in   north  M5     384.684             -
   ``scan_out[13]``       out  north  M5     396.828             -
   ``scan_in[14]``        in   north  M5     409.020             -
   ``scan_out[14]``       out  north  M5     421.212             -
   ``scan_in[15]``        in   north  M5     433.404             -
   ``scan_out[15]``       out  north  M5     445.596             -
   ``dac_data[0:63]``     out  south  M5     73.980 to 129.372   0.879
   ``dac_data[64:127]``   out  south  M5     168.156 to 223.356  0.876
   ``scan_mode``          in   south  M5     246.732             -
   ``rst_n``              in   south  M5     247.692             -
   ``clk_dsp``            in   south  M5     248.652             -
   ``dac_clk``            out  south  M5     249.612             -
   ``scan_en``            in   south  M5     250.572             -
   ``dac_data[128:191]``  out  south  M5     273.996 to 329.388  0.879
   ``dac_data[192:255]``  out  south  M5     368.172 to 423.132  0.872
   ``mon_data[0:11]``     in   west   M4     30.540 to 60.924    2.762
   ``mon_clk``            out  west   M4     63.708              -
   =====================  ===  =====  =====  ==================  ========

.. table:: Supply pins, straps across the whole outline

   =======  =====  ======  ============================================================
   net      layer  straps  strap centres y um
   =======  =====  ======  ============================================================
   ``VDD``  M8     8       7.36, 18.16, 28.96, 39.76, 50.56, 61.36, 72.16, 82.96
   ``VSS``  M8     9       4.16, 14.96, 25.76, 36.56, 47.36, 58.16, 68.96, 79.76, 90.56
   =======  =====  ======  ============================================================

.. end figures

Signal pins are 0.024 x 0.240 um rectangles on the die edge, on M4 at the
east and west ends and on M5 at the north and south edges. Reach each pin on
its own layer from outside the outline.

Clocks
------

The block has two clock inputs, ``clk_dsp`` and ``hclk``. Drive ``clk_dsp``
at 1.0 GHz from the lane PLL and ``hclk`` at 200 MHz. Inside the block,
``clk_dac`` (divide by 2) and ``clk_fr`` (divide by 4) are generated at the
clock generator in the central column, and ``clk_dac_gated`` is the engine's
gated copy of ``clk_dac``. In scan shift every root selects ``clk_dsp``.

.. figures: clocks

Latency from the clock port to the register and SRAM clock pins, early / mean /
late, in ps, from the final database of run eco_first (6_final.odb and
6_final.spef, sha256 c1fa7b2a5921), functional mode. The mean is the one the
port budgets count from.

.. table:: Insertion delay by corner

   =================  ===============  ===============  ===============  ====
   clock              SS               TT               FF               pins
   =================  ===============  ===============  ===============  ====
   ``clk_dsp``        60 / 440 / 571   43 / 320 / 441   34 / 255 / 373   9178
   ``clk_dac``        540 / 619 / 715  380 / 441 / 525  293 / 346 / 423  1180
   ``clk_dac_gated``  461 / 519 / 594  326 / 368 / 427  252 / 285 / 337  70
   ``clk_fr``         487 / 544 / 588  343 / 376 / 407  262 / 286 / 309  78
   ``hclk``           129 / 155 / 212  98 / 117 / 167   81 / 97 / 144    136
   =================  ===============  ===============  ===============  ====

.. end figures

The forwarded clocks leave through a clock gate at a leaf of their own
trees, so their delay from ``clk_dsp`` includes the divider and the tree.

.. figures: forwarded

Rising edge of each forwarded clock at its pin after the rising edge of
``clk_dsp`` at its pin, early to late with the constraints' derates, in ps,
from the final database of run eco_first (6_final.odb and 6_final.spef, sha256
c1fa7b2a5921).

.. table:: Forwarded clocks

   ===========  =====  ==============  ==============  ==============
   clock        mode   SS              TT              FF
   ===========  =====  ==============  ==============  ==============
   ``dac_clk``  func   636.4 to 733.3  455.0 to 524.7  356.4 to 411.0
   ``dac_clk``  shift  458.1 to 525.2  332.1 to 380.8  264.1 to 302.5
   ``fr_clk``   func   569.4 to 654.2  396.6 to 455.4  302.6 to 347.6
   ``fr_clk``   shift  402.0 to 456.8  280.6 to 318.5  215.5 to 244.4
   ``mon_clk``  func   567.1 to 655.2  395.4 to 455.8  299.8 to 345.5
   ``mon_clk``  shift  399.7 to 457.8  279.4 to 318.9  212.8 to 242.4
   ===========  =====  ==============  ==============  ==============

.. end figures

Timing the block at the top level
---------------------------------

You can time the block in two ways. For a hierarchical top, use the Liberty
models with the LEF. For the source-synchronous ports, or to check the
models, time the block flat from its netlist, its SPEF and its constraints.

Timing models
~~~~~~~~~~~~~

``write_timing_model`` writes each model from the block's own constraints at
one corner, with the driving cell left off the clock ports, because the tool
would otherwise add that cell's delay (about 25 ps) to every arc. Data inputs
keep the BUFx4 driving cell of the constraints, so their setup and hold arcs
include its delay. The tool removes port delays, loads and derates before it
writes a model, so the arcs carry neither the budgets nor the 5% derates.

A functional model contains:

- setup and hold arcs from ``hclk`` to every AHB input, and clock-to-output
  arcs from ``hclk`` to every AHB output;
- setup arcs from ``clk_dsp`` and ``hclk`` to ``rst_n``, which time its
  release at the reset synchronizers;
- minimum and maximum clock tree paths on ``clk_dsp`` and ``hclk``;
- a clock-to-output arc from ``clk_dsp`` to each forwarded clock. The tool
  can write no generated clock, so these arcs come from a second model of the
  same session in which the dividers are timed as data. Create the forwarded
  clocks on the block's output pins yourself, dividing ``clk_dsp`` by 2 for
  ``dac_clk`` and by 4 for ``fr_clk`` and ``mon_clk``, and the timer takes
  their latency from these arcs;
- scan arcs for the chains on ``clk_dsp`` and ``hclk``.

The tool cannot tie a port to a clock that is generated inside the block, so
the functional models have no arcs on ``fr_data``, ``fr_strobe``,
``mon_data``, ``dac_data``, nor on the scan ports of chains 0, 6 and 8 (on
``clk_dac`` and ``clk_fr``). The windows below and the flat timing stand in
for them. The shift models time every port against ``clk_dsp`` or ``hclk``,
since every root selects ``clk_dsp`` in shift, and give the forwarded clocks
as arcs from ``clk_dsp``. Use them for the top-level scan check.

Source-synchronous ports
~~~~~~~~~~~~~~~~~~~~~~~~

The framer and the monitor ADC launch on the forwarded clock, and the DAC
captures on ``dac_clk``, so each budget counts from the forwarded clock at
the block's pin (Helvite-DPD interface, section Port timing). The top level
owns the rest of each loop: the route of the forwarded clock to the device,
the device's own timing and the route of the data back. The table gives the
window that the block accepts or provides at its pins. It is the budget
widened by the block's slack.

.. figures: windows

For the inputs, the earliest change and the latest valid time of each word at
the pins, after the forwarded clock edge that launches it at its pin. For
``dac_data``, how long before the next ``dac_clk`` edge each word is valid /
how long after that edge it is held, at the pins. All in ps, with the block's
uncertainty, from the budgets and the slack on the final database of run
eco_first (6_final.odb and 6_final.spef, sha256 c1fa7b2a5921).

.. table:: Source-synchronous windows at the pins

   ==========================  ===========  ============  ===========  ===========
   ports                       clock        SS            TT           FF
   ==========================  ===========  ============  ===========  ===========
   ``fr_data``, ``fr_strobe``  ``fr_clk``   -121 to 3581  -87 to 3658  -64 to 3693
   ``mon_data``                ``mon_clk``  -136 to 3649  -86 to 3724  -57 to 3766
   ``dac_data``                ``dac_clk``  1363 / 328    1545 / 213   1646 / 142
   ==========================  ===========  ============  ===========  ===========

.. end figures

For an input, the framer's clock-to-output plus the delay of the clock route
from the block to the framer and of the data route back must lie inside the
window, at every corner. For ``dac_data``, the DAC's setup time plus the
skew between the ``dac_clk`` and ``dac_data`` routes must fit the first
figure, and its hold time plus that skew the second. The windows include the
block's clock uncertainty, so do not add it again.

Flat timing
~~~~~~~~~~~

``helvite_dpd_func.sdc`` and ``helvite_dpd_shift.sdc`` are the project's
constraints with every figure that those compute at run time written out as
a number. The AHB budgets, and in shift every budget, count from the mean
arrival of their clock at the registers. The project's constraints take the
register nearest that mean as the reference, so the hand-off constraints give
that register's late arrival for the ``-max`` budgets and its early arrival
for the ``-min`` budgets, at each corner, with the mean in a comment. Set
``::helvite_dpd_corner`` to ``SS``, ``TT`` or ``FF`` before you read one (SS
if you don't), and load only that corner's libraries and the matching SPEF:

::

   read_verilog helvite_dpd.v
   link_design helvite_dpd
   read_spef helvite_dpd_SS.spef
   set ::helvite_dpd_corner SS
   read_sdc helvite_dpd_func.sdc

Read this way, the netlist gives the same slack as the database with the
project's constraints, and in functional mode the same worst slack at SS, TT
and FF as sign-off run ``signoff_third``. In a flat top you will have to read
the SPEF with ``-path`` set to the block's instance, and carry over the
generated clocks on the clock generator's mux outputs, the forwarded clocks,
the case values on ``scan_mode`` and ``scan_en`` and the exceptions, with the
instance's name in front of every pin. That was not tried here.

.. figures: slack

Worst setup / hold slack in ps against the block's own constraints, from the
final database of run eco_first (6_final.odb and 6_final.spef, sha256
c1fa7b2a5921) (a dash: no such path in that mode).

.. table:: Slack by port group

   =========  =====  ==============  ===============  ===============
   ports      mode   SS              TT               FF
   =========  =====  ==============  ===============  ===============
   framer     func   1980.8 / 120.8  2058.1 / 86.7    2093.0 / 64.3
   framer     shift  6503.0 / 86.0   6581.9 / 75.5    6619.4 / 65.1
   monitor    func   1649.2 / 136.5  1724.3 / 86.4    1765.6 / 57.4
   monitor    shift  6563.2 / 94.7   6641.1 / 68.9    6683.6 / 54.8
   dac        func   563.4 / 228.4   745.4 / 113.3    846.1 / 41.9
   dac        shift  6254.3 / 421.0  6445.5 / 282.4   6550.1 / 198.0
   ahb_in     func   1538.6 / 77.4   1785.5 / 47.0    1926.0 / 27.9
   ahb_in     shift  6038.6 / 77.4   6285.5 / 47.0    6426.0 / 27.9
   ahb_out    func   1537.3 / 150.7  1777.3 / 97.8    1911.1 / 68.2
   ahb_out    shift  6037.3 / 150.7  6277.3 / 97.8    6411.1 / 68.2
   scan_in    func   1675.9 / -      1788.2 / -       1849.0 / -
   scan_in    shift  6479.1 / -2.7   6558.9 / -11.1   6605.5 / -23.4
   scan_out   func   1650.3 / -      1753.5 / -       1811.3 / -
   scan_out   shift  6511.9 / 111.5  6609.2 / 72.1    6662.1 / 46.8
   scan_en    shift  -3514.9 / 54.5  -3005.8 / 33.4   -2747.4 / 22.1
   rst_n      func   1938.3 / -      1958.6 / -       1966.8 / -
   all paths  func   68.9 / 1.4      324.2 / -14.7    455.2 / -35.7
   all paths  shift  -3514.9 / -2.7  -3005.8 / -14.7  -2747.4 / -35.1
   =========  =====  ==============  ===============  ===============

.. end figures

Cross-clock skew
~~~~~~~~~~~~~~~~

The flops that exchange data between ``clk_dsp`` and a divided clock are
timed at 1 ns, so their skew matters as much as that of one domain.
``flow/checks/clock_skew.tcl`` (``make check-clock-skew``) measures it at
each corner and writes the report that the hand-off copies. It takes the four
worst setup paths to every endpoint between the two clocks, in both
directions, and reports the largest difference in clock arrival between the
launching and the capturing pin. The block's budget is 80 ps.

.. figures: skew

The cross-clock skew report ``build/flow/reports/clock_skew.rpt`` (copied to
``clock_skew.rpt`` in the hand-off) was written with placement parasitics. It
does not use the final extraction, so its figures are estimates.

::

   corner pair                    paths  dsp_min  dsp_max  div_min  div_max   skew result
   SS     clk_dsp/clk_dac          2158    490.0    523.5    673.4    784.6  278.2   FAIL
   SS     clk_dsp/clk_dac_gated       2    512.5    512.5    463.4    463.4   49.1     ok
   SS     clk_dsp/clk_fr            128    509.3    523.5    608.2    639.0  128.3   FAIL
   TT     clk_dsp/clk_dac          2158    348.4    379.3    466.1    567.5  205.1   FAIL
   TT     clk_dsp/clk_dac_gated       2    367.0    367.0    325.8    325.8   41.3     ok
   TT     clk_dsp/clk_fr            128    363.7    379.3    420.8    441.8   76.5     ok
   FF     clk_dsp/clk_dac          2158    269.1    299.7    353.3    451.1  168.7   FAIL
   FF     clk_dsp/clk_dac_gated       2    286.3    286.3    250.4    250.4   35.8     ok
   FF     clk_dsp/clk_fr            128    282.6    299.7    317.5    335.1   50.7     ok

.. end figures

Resets
------

``rst_n`` resets ``clk_dsp`` and the divided domains. It asserts
asynchronously and is released through a two-flop synchronizer, so you may
release it at any time. The block then restarts its clocks in whole pulses:
the first edge of ``fr_clk``, ``mon_clk`` and ``dac_clk``, tick 0, comes at
the 14th ``clk_dsp`` edge after ``rst_n`` rises. The engine then clears the
correction tables, and ``STATUS.READY`` rises once that has finished; until
then every access to the ``clk_dsp`` side ends with ERROR. ``ahb_hresetn``
resets only the AHB slave. It must be released synchronously to ``hclk``,
and the slave accepts a transfer in the first ``hclk`` cycle after it.

.. table:: Minimum reset lengths (Helvite-DPD specification, section Resets)

   =================  ============================================================
   reset              minimum low time
   =================  ============================================================
   ``rst_n``          3 ns in operation; at power-up, 80 ``clk_dsp`` cycles
                      after ``clk_dsp`` starts
   ``ahb_hresetn``    6 ``hclk`` cycles
   =================  ============================================================

Scan
----

The block has 16 chains. Hold ``scan_mode`` high to test: every clock root
then selects ``clk_dsp``, the dividers are bypassed, and the reset
synchronizers are held out of reset. Hold ``rst_n`` and ``ahb_hresetn`` high.
Shift with ``scan_en`` high at 100 MHz on both ``clk_dsp`` and ``hclk``.
Every port, ``scan_en`` included, has 3.0 ns in and out against the tester
clock (Helvite-DPD interface, section Port timing). Chain 15 holds the
``hclk`` flops and shifts on ``hclk``, and every other chain shifts on
``clk_dsp``.

Every scan flop shifts through its inverting output, and every chain has an
even length, so a chain returns its pattern uninverted after as many cycles
as it has flops. The shift simulation (``make scan-sim``) returned the
pattern from all 16 chains of the netlist of run ``eco_first``. It was not
run again for this guide. Tie ``scan_en`` and ``scan_mode`` low in functional
operation.

.. figures: scan

Chains traced from ``scan_in`` to ``scan_out`` in the final database of run
eco_first (6_final.odb and 6_final.spef, sha256 c1fa7b2a5921): 10628 scan flops
in 16 chains. The clock is that of the first and last flop in functional mode.

.. table:: Scan chains

   =====  ================  =====  =================================
   chain  functional clock  flops  ports
   =====  ================  =====  =================================
   0      clk_dac           624    ``scan_in[0]``, ``scan_out[0]``
   1      clk_dsp           764    ``scan_in[1]``, ``scan_out[1]``
   2      clk_dsp           764    ``scan_in[2]``, ``scan_out[2]``
   3      clk_dsp           764    ``scan_in[3]``, ``scan_out[3]``
   4      clk_dsp           764    ``scan_in[4]``, ``scan_out[4]``
   5      clk_dsp           764    ``scan_in[5]``, ``scan_out[5]``
   6      clk_dac           624    ``scan_in[6]``, ``scan_out[6]``
   7      clk_dsp           764    ``scan_in[7]``, ``scan_out[7]``
   8      clk_fr            78     ``scan_in[8]``, ``scan_out[8]``
   9      clk_dsp           764    ``scan_in[9]``, ``scan_out[9]``
   10     clk_dsp           764    ``scan_in[10]``, ``scan_out[10]``
   11     clk_dsp           764    ``scan_in[11]``, ``scan_out[11]``
   12     clk_dsp           764    ``scan_in[12]``, ``scan_out[12]``
   13     clk_dsp           764    ``scan_in[13]``, ``scan_out[13]``
   14     clk_dsp           764    ``scan_in[14]``, ``scan_out[14]``
   15     hclk              134    ``scan_in[15]``, ``scan_out[15]``
   =====  ================  =====  =================================

.. end figures

Power
-----

The block has one supply domain, ``VDD`` and ``VSS`` at 0.7 V at the typical
corner. Both come in on M8 straps that run east-west across the whole
outline, at a 10.8 um pitch (see the supply pin table). Feed them from your
M9 grid with vias on every strap. The block's own grid runs from M1 to M8 and
was checked for drop with ideal sources on these straps.

.. figures: power

Power of sign-off run ``signoff_third`` on its workload (test=workload, mode
func, corner TT), in mW, 89.52 mW in all. The domain of an instance is the
clock at its clock pins, and cells on no clock are the data path. SRAM figures
are estimates: the Liberty of the kit's abstract SRAM models, plus the
specification's power for each SRAM that sign-off adds.

.. table:: Power by clock domain and SRAM type

   =============================================  =====  ========  =========  =======  =====  =====
   domain                                         cells  internal  switching  leakage  added  total
   =============================================  =====  ========  =========  =======  =====  =====
   clk_dac                                        1628   0.73      0.26       0.035    -      1.02
   clk_dac_gated                                  86     0.01      0.01       0.001    -      0.02
   clk_dsp                                        11157  13.15     3.89       0.162    -      17.20
   clk_fr                                         100    0.07      0.03       0.001    -      0.10
   hclk                                           163    0.06      0.02       0.001    -      0.08
   several clocks (clock generator)               3      0.00      0.00       0.000    -      0.01
   no clock (data path, repair and hold buffers)  66530  0.95      1.29       0.183    -      2.43
   ``fakeram_256x128`` (estimate)                 8      21.52     0.03       1.031    40.0   62.58
   ``fakeregfile_128x64`` (estimate)              2      2.83      0.00       0.258    3.0    6.08
   =============================================  =====  ========  =========  =======  =====  =====

.. end figures

The specification allows 2% static drop on each rail, from the chip's supply
to the cells. The block's share was measured with ideal supplies on its M8
straps, so your grid may drop the rest up to the block's pins.

.. figures: ir

Static IR drop of sign-off run ``signoff_third`` at the power above. Sign-off's
note: static, with ideal supplies: VDD over its 24 pin shapes on M8; VSS over
its 27 pin shapes on M8.

.. table:: Static IR drop against the 2% per rail

   =======  =======  ========  =================  ====================================
   rail     block %  block mV  left to the top %  worst cell
   =======  =======  ========  =================  ====================================
   ``VDD``  0.96     6.73      1.04               ``clkbuf_leaf_89_clk_dsp_root_regs``
   ``VSS``  1.15     8.04      0.85               ``clkbuf_leaf_87_clk_dsp_root_regs``
   =======  =======  ========  =================  ====================================

.. end figures

Keep-outs and routing over the block
------------------------------------

The block routes its signals on M2 to M7 and its supplies on M1, M2 and M5 to
M8. The LEF covers the whole outline with one obstruction on each layer from
M1 to M8 and on the threshold-voltage implant layers, so the top level can
route over the block on M9 and the pad layer only. The core, and with it
every cell, lies 2.16 um inside the outline. Only the pins and the M8 straps
reach the edge. The block was checked by the kit's DRC deck on its own, not
abutted to other cells or wires. Keep your cells and routes clear of the
outline as you would for any macro, and leave room to reach the pins on M4
and M5.

The LEF's supply pins are the M8 straps. It carries no antenna figures,
because the kit has no antenna rules.

What is not signed off
----------------------

.. figures: open

Sign-off run ``signoff_third`` gave SIGNOFF FAIL on this database, and failed:

- slack hold/func/TT: -0.014682 ns (at least 0), u_engine._18591_/QN to
  u_engine._18417_/SI; 23 of 22856 endpoints miss, by 0.08571 ns in all
- slack hold/func/FF: -0.035716 ns (at least 0), u_engine._19424_/QN to
  u_engine._18297_/SI; 937 of 22856 endpoints miss, by 8.63 ns in all
- slack setup/shift/SS: -0.23858 ns (at least 0), scan_en to
  u_engine._19127_/SE; 633 of 33994 endpoints miss, by 78.37 ns in all
- slack hold/shift/SS: -0.002733 ns (at least 0), scan_in[15] to
  u_ahb._1208_/SI; 1 of 22872 endpoints miss, by 0.002733 ns in all
- slack hold/shift/TT: -0.014682 ns (at least 0), u_engine._18591_/QN to
  u_engine._18417_/SI; 19 of 22872 endpoints miss, by 0.06045 ns in all
- slack hold/shift/FF: -0.035066 ns (at least 0), u_slice0._23702_/QN to
  u_slice0._23038_/SI; 892 of 22872 endpoints miss, by 8.093 ns in all
- clocks slew/func/TT: 74.057 ps (at most 60), u_slice1._23470_/CLK; 2 of 10632
  pins over
- clocks slew/shift/TT: 74.057 ps (at most 60), u_slice1._23470_/CLK; 2 of
  10632 pins over
- electrical slew/func/SS: 9 pins over; worst wire1726/A 0.4463 ns (at most
  0.32), u_slice0._22905_/D 0.4204 ns (at most 0.32)
- electrical slew/func/TT: 3 pins over; worst wire1726/A 0.4399 ns (at most
  0.32), wire491/A 0.4132 ns (at most 0.32)
- electrical slew/func/FF: 7 pins over; worst wire1726/A 0.4391 ns (at most
  0.32), wire491/A 0.4135 ns (at most 0.32)
- electrical slew/shift/SS: 9 pins over; worst wire1726/A 0.4463 ns (at most
  0.32), u_slice0._22905_/D 0.4204 ns (at most 0.32)
- electrical slew/shift/TT: 3 pins over; worst wire1726/A 0.4399 ns (at most
  0.32), wire491/A 0.4132 ns (at most 0.32)
- electrical slew/shift/FF: 7 pins over; worst wire1726/A 0.4391 ns (at most
  0.32), wire491/A 0.4135 ns (at most 0.32)

The constraints (``constraints/shift.sdc``) have changed since that run, so the
slack in the tables above, which comes from the constraints as they stand, can
differ from that run's.

.. end figures

The project's own checks on the same database (``make targets-check``) also
miss the insertion delay and skew targets at every corner and the
utilization target (run ``signoff_third``). The hand-off itself leaves these
points open:

- The functional models carry no arcs on the framer, monitor and DAC ports.
  Time those flat or against the windows.
- The SRAM power is an estimate from the kit's abstract SRAM models and the
  specification's figure for each SRAM.
- The IR figures are static, with ideal supplies at the M8 straps. Current
  density was not judged, since the ASAP7 technology LEF has no limits for it.
- The cross-clock skew report is only as good as the parasitics that it
  names.
- The self-contained constraints hold the arrivals of one database. After
  any change to the layout, run ``make handoff`` again.
