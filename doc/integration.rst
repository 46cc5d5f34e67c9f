Helvite-DPD integration guide
=============================

``helvite_dpd`` is one flat ASAP7 block. Its outline is the die, 461.808 x
92.61 um (4.987:1), which meets the 5:1 that the neighbouring blocks set
within 1%. It runs its datapath on ``clk_dsp`` at 1.0 GHz, divides it by 2
and by 4 for the DAC gearbox, the adaptation engine and the ingress, and
forwards three clocks to the devices around it: ``fr_clk`` to the framer,
``mon_clk`` to the monitor ADC and ``dac_clk`` to the DAC. Control is an
AHB-Lite slave on ``hclk``, which is asynchronous to ``clk_dsp``. The framer
pins sit on the north edge over the central column, the DAC pins on the south
edge under the four slices, the monitor ADC on the west end and the AHB slave
on the east end. The function, the clocks and the resets are given in the
Helvite-DPD specification, and the ports, budgets and registers in the
Helvite-DPD interface.

This guide tells you how to place, connect and time release 1.3 of the block
in a chip. Every figure in its tables is written by ``make handoff`` and copied
here by ``make handoff-doc``. The figures shown come from the final database
of run ``signoff_thirteenth``, extracted with the final stage's commands, and
from the sign-off run of the same run, which judged that same database and
gave SIGNOFF PASS. Each table names its source again.

Release 1.0 lacks the clip guard (Helvite-DPD specification, section Clip
guard), so its ``ADAPT`` has no CLIP (bit 16) or CLIPPED (bit 24), and both
read as zero. ``ID`` is the same in every release, so firmware tells release
1.0 apart only by writing CLIP and reading it back. In releases 1.0 to 1.2 a
read whose acknowledge comes just before ``rst_n`` falls can complete with
OKAY and return 0, so firmware for those releases should not trust a read
made while ``rst_n`` may fall.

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
OpenROAD sessions; on run ``signoff_ninth``,
``make handoff -j4 HANDOFF_THREADS=2`` ran them in under 4 minutes, beside a
4-job sign-off run.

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

Pins of the final database of run signoff_thirteenth (6_final.odb and
6_final.spef, sha256 9fdf170fd9a2). Offsets are in um from the west end (north
and south sides) or from the south end (east and west sides) of the outline, to
the middle of the pin.

.. table:: Signal pins

   =====================  ===  =====  =====  ==================  ========
   ports                  dir  side   layer  offset um           pitch um
   =====================  ===  =====  =====  ==================  ========
   ``ahb_haddr[0:15]``    in   east   M4     2.604 to 15.996     0.893
   ``ahb_hburst[0:2]``    in   east   M4     16.860 to 18.636    0.888
   ``ahb_hprot[0:3]``     in   east   M4     19.548 to 22.236    0.896
   ``ahb_hrdata[0:25]``   out  east   M4     23.100 to 45.420    0.893
   ``hclk``               in   east   M4     46.284              -
   ``ahb_hrdata[26:31]``  out  east   M4     47.196 to 51.660    0.893
   ``ahb_hready``         in   east   M4     52.524              -
   ``ahb_hreadyout``      out  east   M4     53.436              -
   ``ahb_hresetn``        in   east   M4     54.348              -
   ``ahb_hresp``          out  east   M4     55.212              -
   ``ahb_hsel``           in   east   M4     56.124              -
   ``ahb_hsize[0:2]``     in   east   M4     56.988 to 58.812    0.912
   ``ahb_htrans[0:1]``    in   east   M4     59.676 to 60.588    0.912
   ``ahb_hwdata[0:31]``   in   east   M4     61.452 to 89.100    0.892
   ``ahb_hwrite``         in   east   M4     90.012              -
   ``scan_in[0]``         in   north  M5     9.756               -
   ``scan_out[0]``        out  north  M5     24.876              -
   ``scan_in[1]``         in   north  M5     40.044              -
   ``scan_out[1]``        out  north  M5     55.164              -
   ``scan_in[2]``         in   north  M5     70.332              -
   ``scan_out[2]``        out  north  M5     85.500              -
   ``scan_in[3]``         in   north  M5     100.620             -
   ``scan_out[3]``        out  north  M5     115.788             -
   ``scan_in[4]``         in   north  M5     130.908             -
   ``scan_out[4]``        out  north  M5     146.076             -
   ``scan_in[5]``         in   north  M5     161.244             -
   ``scan_out[5]``        out  north  M5     176.364             -
   ``scan_in[6]``         in   north  M5     191.532             -
   ``scan_out[6]``        out  north  M5     206.652             -
   ``scan_in[7]``         in   north  M5     221.820             -
   ``scan_out[7]``        out  north  M5     236.988             -
   ``fr_data[0:31]``      in   north  M5     246.636 to 252.252  0.181
   ``fr_clk``             out  north  M5     252.444             -
   ``fr_strobe``          in   north  M5     252.636             -
   ``fr_data[32:63]``     in   north  M5     252.828 to 258.444  0.181
   ``scan_in[8]``         in   north  M5     266.748             -
   ``scan_out[8]``        out  north  M5     279.228             -
   ``scan_in[9]``         in   north  M5     291.660             -
   ``scan_out[9]``        out  north  M5     304.092             -
   ``scan_in[10]``        in   north  M5     316.524             -
   ``scan_out[10]``       out  north  M5     329.004             -
   ``scan_in[11]``        in   north  M5     341.436             -
   ``scan_out[11]``       out  north  M5     353.868             -
   ``scan_in[12]``        in   north  M5     366.300             -
   ``scan_out[12]``       out  north  M5     378.780             -
   ``scan_in[13]``        in   north  M5     391.212             -
   ``scan_out[13]``       out  north  M5     403.644             -
   ``scan_in[14]``        in   north  M5     416.076             -
   ``scan_out[14]``       out  north  M5     428.556             -
   ``scan_in[15]``        in   north  M5     440.988             -
   ``scan_out[15]``       out  north  M5     453.420             -
   ``dac_data[0:63]``     out  south  M5     74.844 to 131.532   0.900
   ``dac_data[64:127]``   out  south  M5     170.316 to 227.196  0.903
   ``scan_mode``          in   south  M5     250.620             -
   ``rst_n``              in   south  M5     251.580             -
   ``clk_dsp``            in   south  M5     252.540             -
   ``dac_clk``            out  south  M5     253.500             -
   ``scan_en``            in   south  M5     254.460             -
   ``dac_data[128:191]``  out  south  M5     277.884 to 334.764  0.903
   ``dac_data[192:255]``  out  south  M5     373.596 to 431.100  0.913
   ``mon_data[0:11]``     in   west   M4     30.012 to 59.868    2.714
   ``mon_clk``            out  west   M4     62.604              -
   =====================  ===  =====  =====  ==================  ========

.. table:: Supply pins, straps across the whole outline

   =======  =====  ======  =====================================================
   net      layer  straps  strap centres y um
   =======  =====  ======  =====================================================
   ``VDD``  M8     8       7.36, 18.16, 28.96, 39.76, 50.56, 61.36, 72.16, 82.96
   ``VSS``  M8     8       4.16, 14.96, 25.76, 36.56, 47.36, 58.16, 68.96, 79.76
   =======  =====  ======  =====================================================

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
late, in ps, from the final database of run signoff_thirteenth (6_final.odb and
6_final.spef, sha256 9fdf170fd9a2), functional mode. The mean is the one the
port budgets count from.

.. table:: Insertion delay by corner

   =================  ===============  ===============  ===============  ====
   clock              SS               TT               FF               pins
   =================  ===============  ===============  ===============  ====
   ``clk_dsp``        24 / 290 / 336   18 / 226 / 262   15 / 192 / 224   9178
   ``clk_dac``        292 / 337 / 401  225 / 261 / 311  190 / 221 / 265  1184
   ``clk_dac_gated``  303 / 345 / 401  231 / 263 / 307  193 / 219 / 257  71
   ``clk_fr``         264 / 302 / 330  206 / 230 / 250  176 / 192 / 207  78
   ``hclk``           114 / 141 / 179  84 / 105 / 132   69 / 87 / 111    138
   =================  ===============  ===============  ===============  ====

.. end figures

The forwarded clocks leave through a clock gate at a leaf of their own
trees, so their delay from ``clk_dsp`` includes the divider and the tree.

.. figures: forwarded

Rising edge of each forwarded clock at its pin after the rising edge of
``clk_dsp`` at its pin, early to late with the constraints' derates, in ps,
from the final database of run signoff_thirteenth (6_final.odb and
6_final.spef, sha256 9fdf170fd9a2).

.. table:: Forwarded clocks

   ===========  =====  ==============  ==============  ==============
   clock        mode   SS              TT              FF
   ===========  =====  ==============  ==============  ==============
   ``dac_clk``  func   254.1 to 294.9  184.4 to 213.5  147.1 to 169.6
   ``dac_clk``  shift  204.1 to 236.7  147.8 to 170.8  117.5 to 135.3
   ``fr_clk``   func   333.9 to 386.9  248.3 to 287.1  202.1 to 232.7
   ``fr_clk``   shift  282.6 to 327.0  210.8 to 243.3  171.9 to 197.7
   ``mon_clk``  func   318.7 to 369.6  242.4 to 280.6  201.5 to 232.6
   ``mon_clk``  shift  267.4 to 309.7  204.9 to 236.8  171.3 to 197.6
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
signoff_thirteenth (6_final.odb and 6_final.spef, sha256 9fdf170fd9a2).

.. table:: Source-synchronous windows at the pins

   ==========================  ===========  ============  ===========  ===========
   ports                       clock        SS            TT           FF
   ==========================  ===========  ============  ===========  ===========
   ``fr_data``, ``fr_strobe``  ``fr_clk``   -135 to 3658  -85 to 3736  -55 to 3775
   ``mon_data``                ``mon_clk``  -137 to 3644  -90 to 3712  -60 to 3751
   ``dac_data``                ``dac_clk``  1409 / 188    1572 / 141   1668 / 114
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
and FF as sign-off run ``signoff_thirteenth`` (the *all paths* rows below). In a flat top you will have to read
the SPEF with ``-path`` set to the block's instance, and carry over the
generated clocks on the clock generator's mux outputs, the forwarded clocks,
the case values on ``scan_mode`` and ``scan_en`` and the exceptions, with the
instance's name in front of every pin. That was not tried here.

.. figures: slack

Worst setup / hold slack in ps against the block's own constraints, from the
final database of run signoff_thirteenth (6_final.odb and 6_final.spef, sha256
9fdf170fd9a2) (a dash: no such path in that mode).

.. table:: Slack by port group

   =========  =====  ==============  ==============  =============
   ports      mode   SS              TT              FF
   =========  =====  ==============  ==============  =============
   framer     func   2057.8 / 134.9  2135.8 / 85.1   2175.5 / 54.7
   framer     shift  6608.0 / 82.0   6681.7 / 54.9   6716.4 / 38.1
   monitor    func   1644.2 / 137.0  1712.0 / 90.5   1750.9 / 59.9
   monitor    shift  6578.9 / 101.2  6651.5 / 66.4   6691.0 / 43.2
   dac        func   608.9 / 88.1    772.3 / 40.9    868.0 / 13.8
   dac        shift  6411.1 / 144.5  6565.6 / 94.7   6658.6 / 65.2
   ahb_in     func   1566.2 / 34.6   1808.5 / 22.5   1937.5 / 9.6
   ahb_in     shift  6066.2 / 34.6   6308.5 / 22.5   6437.5 / 9.6
   ahb_out    func   1474.2 / 180.9  1723.6 / 117.5  1869.2 / 79.8
   ahb_out    shift  5974.2 / 180.9  6223.6 / 117.5  6369.2 / 79.8
   scan_in    func   1735.9 / -      1826.7 / -      1875.9 / -
   scan_in    shift  6532.7 / 56.2   6639.4 / 31.0   6696.6 / 18.8
   scan_out   func   1703.7 / -      1798.4 / -      1850.4 / -
   scan_out   shift  6574.5 / 127.7  6660.9 / 87.5   6708.2 / 64.0
   scan_en    shift  5886.3 / 62.5   6118.8 / 30.2   6250.7 / 9.7
   rst_n      func   1952.8 / -      1967.3 / -      1975.3 / -
   all paths  func   119.9 / 8.8     374.4 / 6.0     506.3 / 5.0
   all paths  shift  539.7 / 8.5     975.8 / 5.6     1215.4 / 4.1
   =========  =====  ==============  ==============  =============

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
``clock_skew.rpt`` in the hand-off) was written with parasitics
build/flow/results/6_final.spef.

::

   corner pair                    paths  dsp_min  dsp_max  div_min  div_max   skew result
   SS     clk_dsp/clk_dac          2096    274.2    327.6    221.4    371.8   58.5     ok
   SS     clk_dsp/clk_dac_gated       2     93.4     93.4    123.4    123.4   29.9     ok
   SS     clk_dsp/clk_fr            128    274.2    321.8    290.2    329.7   34.0     ok
   TT     clk_dsp/clk_dac          2096    208.8    258.5    163.5    289.1   45.3     ok
   TT     clk_dsp/clk_dac_gated       2     67.0     67.0     88.8     88.8   21.7     ok
   TT     clk_dsp/clk_fr            128    208.8    254.2    226.0    249.4   24.0     ok
   FF     clk_dsp/clk_dac          2096    174.8    223.0    132.8    246.2   42.0     ok
   FF     clk_dsp/clk_dac_gated       2     53.4     53.4     70.2     70.2   16.9     ok
   FF     clk_dsp/clk_fr            128    174.8    219.2    192.2    206.8   18.1     ok

.. end figures

Resets
------

``rst_n`` resets ``clk_dsp`` and the divided domains. It asserts
asynchronously and is released through a two-flop synchronizer, so you may
release it at any time. The block then restarts its clocks in whole pulses:
the first edge of ``fr_clk``, ``mon_clk`` and ``dac_clk``, tick 0, comes at
the 14th ``clk_dsp`` edge after ``rst_n`` rises, or later after a short reset
(Helvite-DPD specification, section Resets). The engine then clears the
correction tables, and ``STATUS.READY`` rises once that has finished; until
then every access to the ``clk_dsp`` side ends with ERROR. ``ahb_hresetn``
resets only the AHB slave. It must be released synchronously to ``hclk``,
and the slave accepts a transfer in the first ``hclk`` cycle after it.

At power-up the sequencer starts from an unknown state, so ``fr_clk``,
``mon_clk`` and ``dac_clk`` can pulse before it has stopped, up to the 68th
``clk_dsp`` edge of the power-up reset. The framer, the monitor ADC and the
DAC must ignore these pulses, for example by being held in reset until
``rst_n`` rises.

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

Every scan flop shifts through its inverting output, so a chain of even
length returns its pattern uninverted after as many cycles as it has flops,
and a chain of odd length returns it inverted. The chain table gives the
length of each chain. The shift simulation (``make scan-sim
SCAN_ODB=build/flow/results/6_final.odb``) shifts a pattern through all 16
chains of the final netlist, hold and clock buffers included, in Verilator
with the kit's cell models, without delays. On the netlist of run
``signoff_thirteenth`` it returned the pattern from every chain, inverted where
the length is odd. Tie ``scan_en`` and ``scan_mode`` low in functional operation.

.. figures: scan

Chains traced from ``scan_in`` to ``scan_out`` in the final database of run
signoff_thirteenth (6_final.odb and 6_final.spef, sha256 9fdf170fd9a2): 10635
scan flops in 16 chains. The clock is that of the first and last flop in
functional mode.

.. table:: Scan chains

   =====  ======================  =====  =================================
   chain  functional clock        flops  ports
   =====  ======================  =====  =================================
   0      clk_dac                 626    ``scan_in[0]``, ``scan_out[0]``
   1      clk_dsp                 764    ``scan_in[1]``, ``scan_out[1]``
   2      clk_dsp                 764    ``scan_in[2]``, ``scan_out[2]``
   3      clk_dsp                 764    ``scan_in[3]``, ``scan_out[3]``
   4      clk_fr                  78     ``scan_in[4]``, ``scan_out[4]``
   5      clk_dsp                 764    ``scan_in[5]``, ``scan_out[5]``
   6      clk_dsp                 764    ``scan_in[6]``, ``scan_out[6]``
   7      clk_dsp                 764    ``scan_in[7]``, ``scan_out[7]``
   8      clk_dac, clk_dac_gated  627    ``scan_in[8]``, ``scan_out[8]``
   9      clk_dsp                 764    ``scan_in[9]``, ``scan_out[9]``
   10     clk_dsp                 764    ``scan_in[10]``, ``scan_out[10]``
   11     clk_dsp                 764    ``scan_in[11]``, ``scan_out[11]``
   12     clk_dsp                 764    ``scan_in[12]``, ``scan_out[12]``
   13     clk_dsp                 764    ``scan_in[13]``, ``scan_out[13]``
   14     clk_dsp                 764    ``scan_in[14]``, ``scan_out[14]``
   15     hclk                    136    ``scan_in[15]``, ``scan_out[15]``
   =====  ======================  =====  =================================

.. end figures

Power
-----

The block has one supply domain, ``VDD`` and ``VSS`` at 0.7 V at the typical
corner. Both come in on M8 straps that run east-west across the whole
outline, at a 10.8 um pitch (see the supply pin table). Feed them from your
M9 grid with vias on every strap. The block's own grid runs from M1 to M8 and
was checked for drop with ideal sources on these straps.

.. figures: power

Power of sign-off run ``signoff_thirteenth`` on its workload (test=workload,
mode func, corner TT), in mW, 87.28 mW in all. The domain of an instance is the
clock at its clock pins, and cells on no clock are the data path. SRAM figures
are estimates: the Liberty of the kit's abstract SRAM models, plus the
specification's power for each SRAM that sign-off adds.

.. table:: Power by clock domain and SRAM type

   =============================================  =====  ========  =========  =======  =====  =====
   domain                                         cells  internal  switching  leakage  added  total
   =============================================  =====  ========  =========  =======  =====  =====
   clk_dac                                        1358   0.58      0.24       0.010    -      0.83
   clk_dac_gated                                  82     0.00      0.00       0.001    -      0.01
   clk_dsp                                        9982   11.49     3.65       0.058    -      15.20
   clk_fr                                         99     0.06      0.02       0.001    -      0.08
   hclk                                           158    0.05      0.02       0.001    -      0.07
   several clocks (clock generator)               3      0.00      0.00       0.000    -      0.00
   no clock (data path, repair and hold buffers)  57639  0.87      1.34       0.187    -      2.40
   ``fakeram_256x128`` (estimate)                 8      21.52     0.04       1.031    40.0   62.59
   ``fakeregfile_128x64`` (estimate)              2      2.83      0.00       0.258    3.0    6.08
   =============================================  =====  ========  =========  =======  =====  =====

.. end figures

The specification allows 2% static drop on each rail, from the chip's supply
to the cells. The block's share was measured with ideal supplies on its M8
straps, so your grid may drop the rest up to the block's pins.

.. figures: ir

Static IR drop of sign-off run ``signoff_thirteenth`` at the power above.
Sign-off's note: static, with ideal supplies: VDD over its 24 pin shapes on M8;
VSS over its 24 pin shapes on M8.

.. table:: Static IR drop against the 2% per rail

   =======  =======  ========  =================  ===========================
   rail     block %  block mV  left to the top %  worst cell
   =======  =======  ========  =================  ===========================
   ``VDD``  0.82     5.77      1.18               ``u_slice0.u_ram1.u_macro``
   ``VSS``  0.89     6.24      1.11               ``sram_clock_6``
   =======  =======  ========  =================  ===========================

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

Sign-off run ``signoff_thirteenth`` gave SIGNOFF PASS on this database: 27
checks passed, none failed, and these had nothing to judge: lock, frozen,
antenna, rebuilt, levels, faults, record.


.. end figures

The project's own checks on the same database (``make targets-check``:
utilization, aspect, SLVT share, insertion delay and skew on the final SPEF
at SS, TT and FF, four-state power-up, every signal net routed) passed in
the same run. The hand-off itself leaves these points open:

- The functional models carry no arcs on the framer, monitor and DAC ports.
  Time those flat or against the windows.
- The SRAM power is an estimate from the kit's abstract SRAM models and the
  specification's figure for each SRAM.
- The IR figures are static, with ideal supplies at the M8 straps. Current
  density was not judged, since the ASAP7 technology LEF has no limits for it.
- The cross-clock skew report is only as good as the parasitics that it
  names.
- Hold at FF is met with 3.8 ps to spare in functional mode and 4.7 ps in
  shift, on top of the block's 8 ps hold uncertainty, and 11.7 ps on the AHB
  inputs and 6.8 ps on ``dac_data``. A flat top can read hold inside the
  block a few ps worse than the block alone; time it flat before you take
  the margin for granted.
- The self-contained constraints hold the arrivals of one database. After
  any change to the layout, run ``make handoff`` again.
