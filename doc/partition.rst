Channel partition
=================

``rpk_channel`` is hardened once and placed four times at the top, as ``u_channel0`` to ``u_channel3`` in a
2 x 2 cluster at the west end of the die. The north row sits as drawn and the south row is mirrored (MX).

Floorplan
---------

The core is square to within a row and sized so that the cells as placed fill 58% of it. The floorplan
stage counts every flop at the area of its scan twin and adds the 2.5% of cell area that timing repair at
placement was seen to add, then rounds the side to the site width (0.48 um) and the row height (3.78 um). A
margin of 16 sites and two rows lies between core and outline. There are no macros.

Pins are found by name and held to an edge:

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Reason
   * - ``adc_data``
     - west
     - Metal3
     - the ADC ports are on the west edge of the die
   * - ``band_i4``, ``band_q4``, ``band_i2``, ``band_q2``, ``band_valid``, ``reg_*``
     - east, southern half
     - Metal3
     - the corridor and the register block lie to the east, and mirroring brings the southern half of the
       south row's edge to the middle of the cluster, next to the north row's
   * - ``clk``, ``rst_n``, ``band_enable``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - north
     - Metal4
     - clock, reset and test reach every copy from the open area above and below the cluster

Signals are routed on Metal2 to Metal4, and Metal1 is used only inside the cells. The grid has Metal1 rails
under the rows and 2.2 um TopMetal1 straps at a pitch of 75.6 um, joined by via stacks. The straps are the
supply pins, and the top joins them from TopMetal2. There is no ring.

Scan
~~~~

Every flop becomes its scan twin before the power grid is built. After global placement the flops are
split at the median of their x position into two chains of equal length, west and east. Each chain runs down
and up strips about 40 um wide, an even number of them, so it starts and ends at the north edge next to the
scan pins. The partition has one clock and no synchronizer, so no chain needs a lockup latch and no chain
can end on a synchronizer's first stage. The clock gates take ``scan_en`` as their test enable.

Modes and constraints
---------------------

One SDC serves both modes. The session names the mode in ``SIGNOFF_MODE`` (``func`` when it is unset).

.. list-table::
   :header-rows: 1

   * - Item
     - ``func``
     - ``shift``
   * - ``clk`` period
     - 7.1428 ns
     - 40 ns
   * - Case analysis
     - ``scan_en`` = 0, ``test_mode`` = 0
     - ``scan_en`` = 1, ``test_mode`` = 1, ``rst_n`` = 1
   * - Uncertainty
     - setup 0.2 ns, hold 0.05 ns
     - setup 0.2 ns, hold 0.05 ns

Inputs are driven by ``sg13g2_buf_4`` and outputs load 10 fF, as at the top's ports. Cell and net delays
carry derates of 0.95 early and 1.05 late. The case analysis is the only exception. The resets are held
inactive in ``shift`` because the specification holds them there.

Port budgets
------------

Every budget counts from the mean clock arrival at the registers (``at_mean_arrival``). The top taps the
partition's clock pin early by the partition's own insertion delay, so the partition's registers and the top's
balanced group share that mean. Maximum delays are taken from the copy that is farthest from the other end
of the path, and minimum delays from the nearest copy.

Budgets from the top
~~~~~~~~~~~~~~~~~~~~

The constraints take each pin's budget from the top's final timing, so that the partition is built and signed
off against exactly what the top gives it. ``make handoff-budgets`` times the top with the partitions as their
Liberty views, and ``make channel-budgets`` writes ``constraints/rpk_channel_budgets.tcl`` from it, which
``rpk_channel.sdc`` reads. For every pin and mode the file holds the worst of the four copies and of the pins
of its group (the ADC inputs, the band outputs, ``band_enable``, ``rst_n``, the register inputs,
``reg_rdata``, the test inputs and ``scan_out``): the maximum delay at the slow corner, and the minimum delay
over the slow and fast corners. The pins of a group share a budget because the top's routing moves single bits
between builds. From run R12 to run R14 ``reg_wdata[8]`` came 1.5 ns later, while the worst of the register
inputs moved by 0.05 ns. The hand-off's budgets count
from the ``clk`` pin, and the script moves them to the arrival at the partition's reference register, the one
nearest the mean arrival of its registers, as the top's tree clocks it. That arrival is the view's own, which
``views.tcl`` writes beside each corner's view without the ``sg13g2_buf_4`` that ``rpk_channel.sdc`` puts on
``clk``. With that driver the arrival came 0.143 ns later at slow and 0.042 ns later at fast (run R21), and the
budgets of releases 1.0 to 1.2 were moved by it. The hand-off's budget table counts from the same arrival, and
the latency cancels when the partition is rebuilt, because the top's tap moves with it. A margin of 0.15 ns for
the top's variation is added to every maximum and taken from every minimum (``CHANNEL_BUDGET_MARGIN``), and the
hand-off's budget table checks after every build of the top that the margin was enough. The file of release 1.3
comes from the top of run R21.

Ports that the top leaves untimed in a mode (the test ports in ``func``, which case analysis holds, and
``rst_n`` in ``shift``) keep the budgets of the derivation below, which was the first estimate from the
floorplan and served up to release 1.0.

Geometry
~~~~~~~~

We take the places of both ends from the floorplan of the Sandhill-RPK architecture:

* partitions of about 0.72 mm, with plain channels of 0.025 mm between them,
* the band-align registers and the packer in the corridor just east of the cluster, level with its middle,
* the register block in the north under the AXI pins, from above the corridor eastwards, about 0.35 mm
  above the cluster,
* the reset synchronizer and the test pins in the south near the corridor, about 0.35 mm below the cluster.

Wire rates
~~~~~~~~~~

A repeated wire was timed in OpenSTA as a chain of ``sg13g2_buf_4``, each driving 300 um of average signal
wire (0.173 fF/um and 2.07 ohm/um, the flow's estimate). A stage took 0.24 ns at the slow corner and 0.10 ns
at the fast corner. We use 0.8 ns/mm for maximum delays and 0.25 ns/mm for minimum delays. A top flop's
clock-to-output is taken as 0.45 ns at slow and 0.15 ns at fast, a port buffer as 0.25 ns and 0.08 ns, and a
top register's setup as 0.2 ns at slow and its hold as 0.16 ns at fast.

Derivation
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - From or to
     - Farthest copy, wire
     - Nearest copy, wire
     - Minimum
     - Maximum
   * - ``adc_data``
     - top ADC port, budget 3.6 ns, and its port buffer
     - east copies, 0.77 mm
     - west copies, 0.03 mm
     - 0 + 0.08 + 0.01 = 0.09, taken as 0.05 ns
     - 3.6 + 0.25 + 0.62 = 4.47, taken as 4.6 ns
   * - ``band_enable``
     - packer flop in the corridor
     - west copies, north edge, 2.3 mm
     - east copies, 0.82 mm
     - 0.15 + 0.20 = 0.35, taken as 0.2 ns
     - 0.45 + 1.84 = 2.29, taken as 2.5 ns
   * - ``rst_n``
     - reset synchronizer in the south
     - north-west copy, 3.4 mm
     - south-east copy, 0.45 mm
     - 0.15 + 0.11 = 0.26, taken as 0.2 ns
     - 0.45 + 2.72 = 3.17, taken as 3.5 ns
   * - ``reg_addr``, ``reg_wdata``, ``reg_write``, ``reg_read``
     - register block flops in the north
     - south-west copy, 1.93 mm
     - north-east copy, 1.18 mm
     - 0.15 + 0.30 = 0.45, taken as 0.25 ns
     - 0.45 + 1.54 = 1.99, taken as 2.5 ns
   * - ``reg_rdata`` (output)
     - register block flops in the north
     - south-west copy, 1.93 mm
     - north-east copy, 1.18 mm
     - 0.30 - 0.16 = 0.14, taken as 0.1 ns
     - 1.54 + 0.2 = 1.74, taken as 2.2 ns
   * - band codes and ``band_valid`` (outputs)
     - band-align registers in the corridor
     - west copies, 0.85 mm
     - east copies, 0.1 mm
     - 0.025 - 0.16 = -0.135, taken as -0.15 ns
     - 0.68 + 0.2 = 0.88, taken as 1.3 ns
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - top test ports in the south, with their port buffers
     - north-west copy, 3.4 mm
     - south-east copy, 0.45 mm
     - 0.08 + 0.11 = 0.19, taken as 0.2 ns
     - 0.25 + 2.72 = 2.97, taken as 3.5 ns
   * - ``scan_out`` (output)
     - top test ports in the south
     - north-west copy, 3.4 mm
     - south-east copy, 0.45 mm
     - taken as 0 ns
     - 2.72, taken as 3.5 ns

Every maximum is rounded up and every minimum down, so the margin stays with the top. The specification
gives no budget for the top's test ports, so the test budgets count only the top's wire and port buffer.
In ``shift`` mode the scan ports take the top's budgets instead (up to 11.73 ns on ``scan_in``), well inside
the 40 ns shift period.

The signoff configuration carries each group's budget as a ``[[timing.port]]`` entry, with the driver and
load of the top's ports. Where the top leaves a group untimed in one mode, the bound is the looser of the two
modes' budgets:

.. list-table::
   :header-rows: 1

   * - Ports
     - ``input_ns``
     - ``output_ns``
   * - ``adc_data*``
     - [-0.305, 4.398]
     -
   * - ``band_i4*``, ``band_q4*``, ``band_i2*``, ``band_q2*``, ``band_valid``
     -
     - [-0.045, 1.754]
   * - ``band_enable``
     - [0.093, 1.937]
     -
   * - ``rst_n``
     - [0.233, 3.439]
     -
   * - ``reg_addr*``, ``reg_wdata*``, ``reg_write``, ``reg_read``
     - [0.037, 3.756]
     -
   * - ``reg_rdata*``
     -
     - [0.303, 4.184]
   * - ``scan_en``, ``test_mode``, ``scan_in*``
     - [0.2, 3.5]
     -
   * - ``scan_out*``
     -
     - [0.112, 3.5]

Flow
----

Synthesis is the ORFS one, hierarchical, with the area script (``ABC_AREA``) and mapping against the slow
corner. The stages after it are the project's own OpenROAD scripts in ``flow/rpk_channel``. Each reads the
database of the stage before and writes its own under ``build/rpk_channel``, and ``scripts/stage`` reruns a
stage only when the content of its inputs changes.

.. list-table::
   :header-rows: 1

   * - Make target
     - Script
     - Writes
     - Work
   * - ``channel-synth``
     - ``config.mk``
     - ``1_synth.v``
     - ORFS synthesis, ``HB_COEFFS`` from ``CHANNEL_HB_COEFFS`` when it is set
   * - ``channel-floorplan``
     - ``floorplan.tcl``
     - ``2_1_floorplan.odb``
     - tie cells, synthesis buffers removed, core sizing, tracks, pins
   * - ``channel-scan-replace``
     - ``scan_replace.tcl``
     - ``2_2_scan_replace.odb``
     - scan twins, before the grid
   * - ``channel-pdn``
     - ``pdn.tcl``
     - ``2_3_pdn.odb``
     - supply nets and grid
   * - ``channel-global-place``
     - ``global_place.tcl``
     - ``3_3_place_gp.odb``
     - placement without pins, pin placement, a fixed diode place behind every input pin, timing-driven
       global placement
   * - ``channel-scan-stitch``
     - ``scan_stitch.tcl``
     - ``3_4_scan_stitch.odb``
     - two chains by location
   * - ``channel-detail-place``
     - ``detail_place.tcl``
     - ``3_5_place_dp.odb``
     - legalization
   * - ``channel-repair``
     - ``repair.tcl``
     - ``3_6_place_repair.odb``
     - electrical and setup repair, legalization
   * - ``channel-place``
     - ``report.tcl``
     - ``reports/``
     - slack by corner, worst paths, outline, utilization, cells by module
   * - ``channel-cts``
     - ``cts.tcl``
     - ``4_1_cts.odb``
     - clock tree, SDC read again, setup and hold repair, legalization
   * - ``channel-global-route``
     - ``global_route.tcl``
     - ``5_1_global_route.odb``
     - global route, repair on routed parasitics, the input pins' diodes joined, antenna diodes
   * - ``channel-detail-route``
     - ``detail_route.tcl``
     - ``5_2_route.odb``
     - detailed route, antenna rounds
   * - ``channel-final``
     - ``final.tcl``
     - ``6_final.odb``, ``.def``, ``.v``, ``.spef``
     - fill, final database, extraction, slack and path reports
   * - ``channel-gds``
     - ``stream.py``
     - ``6_final.gds``
     - the GDS, streamed with KLayout
   * - ``channel-views``
     - ``views.tcl``
     - ``views/``
     - LEF abstract with each pin's antenna figures, and Liberty models at slow, typical and fast, from the
       routed database
   * - ``channel-image``
     - ``image.py``
     - ``doc/images/rpk_channel_placed.png``
     - the placed layout, cells coloured by module
   * - ``channel-routed-image``
     - ``routed_image.py``
     - ``doc/images/rpk_channel_routed.png``
     - the routed layout, Metal2 to Metal4 and TopMetal1
   * - ``channel-route``
     -
     -
     - everything from synthesis to the GDS, the views and the routed picture
   * - ``channel-ci``
     - 
     - 
     - the flow through scan stitching, then ``scripts/check_floorplan.tcl``

The partition's stages run at 6 threads (``CHANNEL_THREADS``), whatever ``THREADS`` says, so that a rerun
repeats the last one.

At placement every port gets a buffer of its own (``buffer_ports``), except the clock, which the tree's root
buffer takes, and ``test_mode``, which nothing in the partition reads. Setup is then repaired at the slow
corner. Hold is reported at both corners but not repaired, because the clocks are ideal until the tree is
built. The resizer leaves constant nets alone, so the case analysis of the test controls is lifted while
ports are buffered and nets are repaired. Without that the scan enable would reach every flop unbuffered.

Clock tree
~~~~~~~~~~

The kit's Liberty limits every net to a fanout of 8, and clock nets are held to it as well. The tree is
built with clusters of at most 8 sinks within 60 um, buffers at most 100 um apart, ``sg13g2_buf_2`` at the
leaves, ``sg13g2_buf_2`` and ``sg13g2_buf_4`` above them and ``sg13g2_buf_8`` at the root, and without the
builder's dummy loads. Left to choose, the builder took ``sg13g2_buf_8`` for every leaf and ``sg13g2_buf_16``
for the root, and the tree drew 7.4 of the partition's 31.3 mW (run R22). Both clock gates (``u_gate_datapath``, ``u_agc/u_gate_histogram``, each an ``sg13g2_slgcp_1``
behind ``rpk_clock_gate``) are sinks of the root's own small tree, and each drives a tree of its own below
it. The datapath gate's tree is the deepest, at six to seven levels. The builder balances the other two
against it with delay buffers (four in front of the histogram gate, six in front of the free branch, which
clocks the register port and the NCO), so all registers form one group.

After the tree the SDC is read again with ``clock_tree_built`` set, so that the port budgets count from the
mean clock arrival of the registers. The clock gates are clocked 0.8 to 1.2 ns ahead of that mean, which makes
their enables (from ``rst_n`` and ``band_enable``) the worst setup paths. Setup is repaired to a margin of
0.3 ns, because global routing was seen to take about 0.25 ns of it back. Hold is repaired at the slow and
fast corners to a margin of 0.1 ns with the case analysis of the test controls lifted, so that the shift
paths of the scan chains get their delay cells too. A hold check does not depend on the period, so this
covers the shift mode.

Routing
~~~~~~~

Signals are routed on Metal2 to Metal4 and reach the cells' Metal1 pins by vias, so nothing crosses Metal5
and the top is free to route Metal5 over the partition. Global routing reduces Metal2 by 65% and Metal3 and
Metal4 by 15%, which keeps pin access on Metal2 uncrowded. After global routing, nets and timing are repaired
once more on the routed parasitics. Every input pin then has its ``sg13g2_antennanp`` diode joined to its
net, after the repairs so that no buffer comes between pin and diode. The diode stands in the edge row
straight behind its pin, in a site that the global placement stage takes and fixes as soon as the pins are
placed, so that no other cell can take it. Detailed routing joins the diode to the pin within a few microns,
on the pin's layer or below, so the partition's input gates are protected against any wire of the top,
wherever the top places its own cells. Placed instead after the repairs and then legalized, 59 of the 65
diodes ended more than 15 um from their pins, and the one behind ``reg_write`` 37 um away, joined only above
Metal3 (run R17). With fixed places the farthest diode is 21.4 um from its pin's centre, 7.7 um of which is the
margin between die and core, and the median is 9.8 um (run R18). ``sg13g2_antennanp`` diodes
are then added where the antenna ratio of the partition's own wires, with a margin of 30%, needs them, and
detailed routing is followed by up to three rounds of antenna repair.

The top routes up to the partition's edge and joins its pins there, so the partition keeps the edge for its
pins. The global route stage lengthens every signal pin from 0.72 um to 2 um into the partition, and the detailed
route stage blocks Metal1 to Metal4 in a 1 um band along the whole edge, with a window of the pin's width and
0.2 um on each side around every pin. A window is too narrow for a second wire beside the pin, so the
partition's own wires reach the band only at the pins and join them beyond it. With the band open to the
partition's wires, top wires touched its Metal3 within 1 um of the edge in 23 places and broke M3.b in three
(run R06). The band is not blocked at global routing: there it took almost every Metal3 track out of the
routing cells along the edge, and the router did not clear its overflow (run R07).

Fill, GDS and the final database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rows are filled with ``sg13g2_fill_8`` down to ``sg13g2_fill_1`` only, because the kit's decap cells
break its rule M1.b. The database, DEF and netlist are written before extraction, which would drop the
router's patches. Extraction uses the flow's nominal rules, at every corner.

The GDS is streamed from the DEF by KLayout with the kit's layer map, and the cell layouts come from the kit's
GDS. The LEF files are named by absolute path, because the technology file finds them relative to the DEF
and would otherwise lose the vias with only a warning. The map puts pin shapes on datatype 2 and their labels
on datatype 25, which are the kit's pin and text purposes, so nothing is copied between datatypes.

Checks in the flow
~~~~~~~~~~~~~~~~~~

Every stage reads the SDC and stops when the read gives a warning, so a ``get_ports`` or ``get_pins`` that
matches nothing fails the flow. It then runs ``check_setup`` and stops on an unconstrained endpoint, a port
without a delay or an unclocked register. Until the chains are stitched, the open scan data and enable pins
are the only endpoints let through, and after stitching none is. The floorplan, grid and placement stages
check every block instance for a fixed, legal placement inside the core, on the site grid and without
overlap. The grid and placement stages check that every supply pin of every cell is on its net and that the
grid reaches its pins.

``scripts/check_floorplan.tcl`` then holds the database and the flow's settings to the targets: utilization
58 +- 2%, a core whose long side is at most 1.05 times its short one, every pin on its edge, signal routing and
signal pins no higher than Metal4 and supply pins on TopMetal1, and two complete scan chains that hold every
flop. It ends with a line of passed and failed checks and exits 1 on any failure.

Views for the top
-----------------

``make channel-views`` writes ``build/rpk_channel/views/rpk_channel.lef`` and
``rpk_channel_slow_1p08V_125C.lib``, ``rpk_channel_typ_1p20V_25C.lib`` and ``rpk_channel_fast_1p32V_m40C.lib``
from the routed database. The flow's extraction rules have one nominal model, and each corner's SPEF is written
with its capacitance unit scaled as the sign-off's RC corners are (1.12 at slow, 1.0 at typical, 0.88 at fast)
and read back, into ``views/rpk_channel_CORNER.spef``. With nominal wires at every corner, flat timing put the
partition's registers 0.28 to 0.35 ns later at slow than the slow view did (run R05). Each Liberty view is written
in a session with only its own corner loaded, from the SDC without its driving cells, since
``write_timing_model`` would count the driver into every arc. The test controls are left free while the
views are written, so the scan arcs stay in and one view serves both modes of the top. The clocks are
propagated, so every arc holds the tree's insertion delay, and the top taps the partition's clock pin early
by that delay. ``reports/views_clock_latency_CORNER.rpt`` gives the spread of the arrivals at each corner.

The abstract states the partition's shapes as the top's routers must see them. Metal1 to Metal4 are blocked
from 1 um inside the edge, and any shape of the partition inside the edge band other than its pins is listed
exactly (there is none). TopMetal1 is blocked whole. On Metal5 the abstract shows only the pads of the via
stacks between the Metal1 rails and the TopMetal1 straps (1.93 x 0.62 um, every 7.56 um along each strap), so
the top can route Metal5 between them. ``write_abstract_lef`` either bloats these pads into walls along the
straps or blocks a whole layer, so the stage takes the exact shapes from a second, unbloated abstract, written
with the edge band's routing blockages taken out. The supply pins are the TopMetal1 straps over their whole
length. The top is laid out and signed off with this abstract as it is.

Every signal pin of the abstract carries its antenna figures, which ``flow/rpk_channel/abstract_antenna.py``
reads off the routed database and writes after the pin's ``USE`` line: ``ANTENNAGATEAREA``, the gate area of
every input that the pin's net reaches inside the partition, and ``ANTENNADIFFAREA``, the diffusion of the
diodes and the driver on the net, both in um2 as the cells' LEF gives them. The script stops when a signal pin
has no diffusion on its net, so an input without its diode or an undriven output cannot reach the top. With
the figures in, the top's ``check_antennas`` and ``repair_antennas`` and the sign-off's antenna check judge
every partition pin.

Results
-------

Trial placement
~~~~~~~~~~~~~~~

The figures below come from ``make channel-place`` on the RTL before commit 30f68c7, with ``HB_COEFFS`` at 9
and, in a second run, at 7 (``CHANNEL_HB_COEFFS=7``), and before the ports had buffers of their own.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``HB_COEFFS`` = 9
     - ``HB_COEFFS`` = 7
   * - Cells at synthesis, without synthesis buffers
     - 18,293
     - 16,074
   * - Cells as placed
     - 19,547
     - 17,191
   * - Core
     - 714.24 x 714.42 um
     - 662.40 x 665.28 um
   * - Utilization as placed
     - 58.0%
     - 57.9%
   * - Setup WNS and TNS, slow corner
     - +0.484 ns, 0 ns
     - +0.519 ns, 0 ns
   * - Hold WNS, fast corner, ideal clocks
     - -0.058 ns
     - -0.018 ns

The placed counts include the buffers of repair at placement (1,041 and 946) and the tie cells, one for up
to eight flops without a reset. The placed slack is from placement parasitics with ideal clocks, with scan
flops, clock gates, derates and uncertainty in. At both sizes the worst setup paths are the reset's
recovery into the AGC's registers and then ``band_enable`` into the same registers, both through the chains
of ``sg13g2_buf_1`` that repair builds for the fanout limit. The hold misses are the band outputs against
their minimum budget, which hold repair after the tree will mend.

In the picture the cells are coloured by module: the mixer yellow, the NCO teal, the I and Q half-band
filters pink and purple, the AGC orange, the channel registers brown, the requantizer grey-blue and the
partition's own cells light grey. TopMetal1 straps are red.

.. image:: images/rpk_channel_placed.png
   :width: 60%

First full pass
~~~~~~~~~~~~~~~

The partition was taken from synthesis to GDS by ``make channel-route`` at ``HB_COEFFS`` = 7 and signed off
by ``signoff run signoff/rpk_channel.toml``, which passed (run R03). Setup and hold are sign-off's, from its
own extraction, with maximum RC at the slow corner and minimum RC at the fast one. The flow's own final report
uses nominal RC and reads the slow-corner setup slack as +0.556 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells as placed, with port buffers
     - 17,251, 58.0% of the core
   * - Cells after tree, repair and routing, without fill
     - 17,815, 60.7% of the core
   * - Clock tree
     - 370 buffers, 10 of them delay buffers, fanout at most 8
   * - Mean clock arrival at the registers, slow, typical, fast
     - 1.475, 0.933, 0.629 ns
   * - Spread of the arrivals, slow corner
     - 0.215 ns
   * - Setup WNS, ``func``, slow, typical, fast
     - +0.389, +1.530, +1.811 ns (TNS 0)
   * - Hold WNS, ``func``, slow, typical, fast
     - +0.359, +0.200, +0.108 ns
   * - Setup and hold WNS, ``shift``, slow
     - +33.25 ns and +0.359 ns
   * - Hold WNS, ``shift``, fast
     - +0.108 ns
   * - Global route overflow
     - 0
   * - Router violations, DRC markers, antenna violations, LVS faults
     - 0, 0, 0, 0
   * - Signal wire
     - 553 mm (Metal2 212, Metal3 268, Metal4 73), 114,595 vias
   * - Power on the testbench workload, typical corner
     - 31.1 mW, 7.7 mW of it in the clock tree
   * - Static IR drop, VDD and VSS
     - 0.125% and 0.108%, against 1.5%

The worst setup paths are the enables of the two clock gates, from ``band_enable`` and ``rst_n``: a gate's
clock pin sits 0.8 to 1.2 ns ahead of the registers' mean arrival, while the port's budget counts from that
mean. The worst hold paths are short register-to-register paths at the fast corner, at the repair margin.

.. image:: images/rpk_channel_routed.png
   :width: 60%

The picture shows the routing: Metal2 blue, Metal3 green, Metal4 yellow and the TopMetal1 straps red.
