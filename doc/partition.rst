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
They are the same in both modes, which leaves the top 36.5 ns of the 40 ns shift period. The ADC inputs leave
the partition about 2.1 ns at the slow corner, enough for an input buffer and the first register.

The signoff configuration must carry the same numbers as ``[[timing.port]]`` entries, with the driver and
load of the top's ports:

.. list-table::
   :header-rows: 1

   * - Ports
     - ``input_ns``
     - ``output_ns``
   * - ``adc_data*``
     - [0.05, 4.6]
     -
   * - ``band_i4*``, ``band_q4*``, ``band_i2*``, ``band_q2*``, ``band_valid``
     -
     - [-0.15, 1.3]
   * - ``band_enable``
     - [0.2, 2.5]
     -
   * - ``rst_n``
     - [0.2, 3.5]
     -
   * - ``reg_addr*``, ``reg_wdata*``, ``reg_write``, ``reg_read``
     - [0.25, 2.5]
     -
   * - ``reg_rdata*``
     -
     - [0.1, 2.2]
   * - ``scan_en``, ``test_mode``, ``scan_in*``
     - [0.2, 3.5]
     -
   * - ``scan_out*``
     -
     - [0.0, 3.5]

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
     - placement without pins, pin placement, timing-driven global placement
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
   * - ``channel-views``
     - ``views.tcl``
     - ``views/``
     - LEF abstract and Liberty models at slow, typical and fast
   * - ``channel-image``
     - ``image.py``
     - ``doc/images/rpk_channel_placed.png``
     - the placed layout, cells coloured by module
   * - ``channel-ci``
     - 
     - 
     - the flow through scan stitching, then ``scripts/check_floorplan.tcl``

Setup is repaired at the slow corner. Hold is reported at both corners but not repaired, because the clocks
are ideal until the tree is built. The resizer leaves constant nets alone, so the case analysis of the test
controls is lifted while nets are repaired. Without that the scan enable would reach every flop unbuffered.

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
from the placed database. Each Liberty view is written in a session with only its own corner loaded, from
the SDC without its driving cells, since ``write_timing_model`` would count the driver into every arc. The
test controls are left free while the views are written, so the scan arcs stay in and one view serves both
modes of the top. The clocks are ideal in these views until the partition has its tree, so the top must add
the partition's insertion delay once it is known.

Results
-------

The figures below come from ``make channel-place`` on the RTL of this checkout, with ``HB_COEFFS`` at the
RTL's default of 9 and, in a second run, at 7 (``CHANNEL_HB_COEFFS=7``).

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
