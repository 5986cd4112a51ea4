Integration notes
=================

``rpk_top`` goes into the recorder chip as one hard block of 3364.32 x 2101.68 um. It holds sixteen 256x64
SRAMs and four copies of the channel partition ``rpk_channel``, runs at 140 MHz on ``clk`` and serves its
AXI4-Lite port on ``cfg_clk``. Ports and registers are described in the interface description, and the
behaviour in the specification.

The block is signed off in release 1.0. One ``make signoff`` from a clean checkout (run R12, commit 844e0e2)
gave SIGNOFF PASS for both levels and passed every check of the project's own: the partition with +0.455 ns of
setup slack at the slow corner and +0.104 ns of hold slack at the fast corner, the top with +0.135 ns and
+0.081 ns, and flat timing across both levels with +0.135 ns and +0.081 ns.

Figures marked R12 come from run R12. The views and the figures marked *hand-off* were written by
``make handoff`` and read back by ``make handoff-read`` on the final databases of that run.

Clocks
------

Both clock pins must come from one source. ``cfg_clk`` is ``clk`` divided by two in the parent, with 50% duty
cycle and each rising edge on a rising edge of ``clk``. The block has no synchronizer between the two clocks
and times every path between them as a synchronous path, so the divider must be clocked by ``clk`` itself and
the two pins must be matched in insertion delay. Inside the block the ``cfg_clk`` tree is delayed at its root to
match the mean ``clk`` arrival at the top's registers.

The margins on the paths between the two clocks set how far the pins may drift apart. They already include the
constraints' uncertainty of 200 ps for setup and 50 ps for hold.

.. list-table:: Worst slack between the clocks in ``func`` mode (ns, hand-off)
   :header-rows: 1

   * - Corner
     - ``cfg_clk`` to ``clk``, setup
     - ``cfg_clk`` to ``clk``, hold
     - ``clk`` to ``cfg_clk``, setup
     - ``clk`` to ``cfg_clk``, hold
   * - slow
     - 2.954
     - 0.512
     - 1.039
     - 0.483
   * - typical
     - 4.525
     - 0.284
     - 3.351
     - 0.292
   * - fast
     - 5.406
     - 0.157
     - 4.599
     - 0.166

A ``cfg_clk`` edge that arrives late uses up the setup margin from ``cfg_clk`` to ``clk`` and the hold margin
from ``clk`` to ``cfg_clk``. One that arrives early uses up the hold margin from ``cfg_clk`` to ``clk`` and the
setup margin from ``clk`` to ``cfg_clk``. The ``cfg_clk`` edge must therefore reach its pin no more than 166 ps
after and no more than 157 ps before the ``clk`` edge that it coincides with, at every corner. Both bounds are
set at the fast corner. Beyond the late one the AXI slave's ready flops (``s_axi_arready``, with ``s_axi_wready``
beside it) take the bridge's answer in the wrong cycle, and beyond the early one the byte strobes of a window
write on the bridge's ``clk`` side (``win_strb``). The divider must run whenever either reset is released. A stopped or skipped
``cfg_clk`` edge is covered neither by the timing nor by the testbench.

The port budgets count from the clock arrival at the block's own registers, not from the pins. The parent's
registers that meet the block's ports must therefore see their clock as late as the block's registers do. The
Liberty views carry this insertion delay in their clock tree path arcs.

.. list-table:: Clock arrival at the top's registers after the pin (ns)
   :header-rows: 1

   * - Clock
     - Corner
     - Mean of the top's registers (R12)
     - Register the budgets count from, late and early arrival (hand-off)
   * - ``clk``
     - slow
     - 3.116
     - ``u_bank0/even_address[4]``, 3.272 and 2.960
   * - ``clk``
     - typical
     - 1.939
     - ``u_bank0/data_in[44]``, 2.036 and 1.842
   * - ``clk``
     - fast
     - 1.291
     - ``u_bank0/byte_mask[1]``, 1.356 and 1.227
   * - ``cfg_clk``
     - slow
     - 3.282
     - ``u_axil_regs/request_window``, 3.446 and 3.118
   * - ``cfg_clk``
     - typical
     - 2.040
     - ``u_axil_regs/address[10]``, 2.142 and 1.938
   * - ``cfg_clk``
     - fast
     - 1.371
     - ``u_axil_regs/request_wdata[7]``, 1.439 and 1.302

In scan shift both pins run at 25 MHz, in phase.

Resets
------

Both resets are active low and may assert and release at any time relative to the clocks. Each enters a
two-flop synchronizer in its own domain, which samples the pin on assertion and on release, so the logic behind
it enters and leaves reset only at a clock edge and a transfer between the domains is applied whole or not at
all. Both clocks must run while a reset is asserted, since the minimum lengths count cycles.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - While asserted
     - After it alone
   * - ``rst_n``
     - 48 ``clk`` cycles
     - channels, packer, record buffer, read engine, timestamp and every register
     - ``rec_valid`` is low, ``rec_ready`` and the ADC inputs are ignored, and every AXI access ends with SLVERR
     - registers hold their reset values, and a record that the reset cut is never completed
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles
     - the AXI4-Lite slave and the register bridge
     - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` are low, and
       recording and the record port go on
     - every register keeps its value

An access already waiting on the core when ``rst_n`` asserts ends with SLVERR. An access offered in the first
cycle after either reset ends is accepted within two ``cfg_clk`` periods and answered normally. In scan shift
both resets must be held high, and ``test_mode`` bypasses both synchronizers.

Ports and budgets
-----------------

The specification gives these budgets. The top's constraints count each from the register in the table above,
so the parent's clock latency cancels as long as its own registers are clocked as late as the block's.
Minimum delays are 0 on every port. Inputs were timed with an ``sg13g2_buf_4`` driver and outputs with a 10 fF
load.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Clock
     - Input delay (ns, max)
     - Output delay (ns, max)
   * - ADC, ``adc0_data`` to ``adc3_data``
     - west
     - ``clk``
     - 3.6
     -
   * - Record port, ``rec_*``
     - east
     - ``clk``
     - 2.9
     - 2.9
   * - AXI4-Lite, ``s_axi_*``
     - north
     - ``cfg_clk``
     - 5.7
     - 5.7
   * - Snapshot, ``snap_in`` and ``snap_out``
     - south in, north out
     - ``clk``
     - 3.9
     - 3.9
   * - Scan, ``scan_in`` and ``scan_out``, in shift only
     - south
     - ``clk``, and ``cfg_clk`` for chain 11
     - 10.0
     - 10.0
   * - ``rst_n``, ``cfg_rst_n``
     - south
     -
     - asynchronous
     -

The top meets every budget in its own sign-off, with the partitions timed by their Liberty views, and in flat
timing. Its port registers sit within 95 ps of the register mean at the slow corner, 64 ps at typical and 45 ps
at fast (R12), inside the 300 ps that the budgets allow for.

Pin order
---------

Every pin is 0.2 um wide. Pins on the north and south edges are on Metal4, those on the west and east edges on
Metal3. Offsets run from the block's south-west corner, along x on the north and south edges and along y on the
west and east edges. The hand-off holds every position in ``pins/rpk_top_snapshot_pins.txt`` and, for the
whole top, in the LEF abstract.

.. list-table:: Top pins (hand-off)
   :header-rows: 1

   * - Pins
     - Edge
     - Offset (um)
   * - ``snap_in[80:0]``, bit 0 westmost, 1.92 um apart
     - south
     - 1413.12 to 1566.72
   * - ``snap_out[80:0]``, each bit straight above the same bit of ``snap_in``
     - north
     - 1413.12 to 1566.72
   * - ``clk``, ``cfg_clk``, ``rst_n``, ``cfg_rst_n``
     - south
     - 1572.48, 1576.32, 1580.16, 1584.00
   * - ``scan_en``, ``test_mode``, ``scan_in[11:0]``, ``scan_out[11:0]``
     - south
     - 692.16 to 740.16
   * - ``adc0_data``, ``adc1_data`` (bits of the two interleaved)
     - west
     - 1271.76 to 1337.28
   * - ``adc2_data``, ``adc3_data`` (bits of the two interleaved)
     - west
     - 762.72 to 828.24
   * - ``s_axi_*``
     - north
     - 1608.48 to 1836.96
   * - ``rec_data``, ``rec_valid``, ``rec_last``, ``rec_ready``
     - east
     - 1958.46 to 2069.34

The snapshot bus thus runs straight north through the block. The partition's pins matter only to a parent that
places ``rpk_channel`` itself. ``pins/rpk_channel_pins.txt`` lists them in order along each edge.

.. list-table:: Partition pins (hand-off)
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Offset (um)
   * - ``adc_data[19:0]``
     - west
     - Metal3
     - 123.90 to 330.54
   * - ``reg_*`` and the band outputs, 83 pins
     - east
     - Metal3
     - 236.04 to 339.36
   * - ``band_enable``, ``scan_en``, ``scan_out[1:0]``
     - north
     - Metal4
     - 96.96 to 99.84
   * - ``rst_n``, ``clk``
     - north
     - Metal4
     - 482.88, 483.84
   * - ``test_mode``, ``scan_in[1:0]``
     - north
     - Metal4
     - 673.92 to 675.84

Supplies
--------

The supply pins are the top's TopMetal2 straps, 28 for ``VDD`` and 28 for ``VSS``. Each is 4 um wide and runs
east-west across the block from x = 10.08 um to 3354.24 um, at a pitch of 75.6 um, with ``VDD`` and ``VSS`` 6 um
apart. TopMetal2 is the top layer of the kit and the abstract blocks it over the block, so the parent joins the
straps at their ends on the west and east edges. The SRAM array supply is tied to ``VDD`` inside the block. The
partition brings its supply up on TopMetal1 straps, which the top joins from TopMetal2.

The static IR-drop limit of 3% per rail is shared as 1.5% in the partition and 1.5% at the top.

.. list-table:: Static IR drop (R12)
   :header-rows: 1

   * - Level
     - ``VDD``
     - ``VSS``
   * - ``rpk_channel``
     - 0.113%
     - 0.122%
   * - ``rpk_top``
     - 0.106%
     - 0.127%
   * - Sum
     - 0.219%
     - 0.250%

Scan
----

The block is full scan on twelve chains. In shift both clocks run at 25 MHz in phase, ``scan_en`` and
``test_mode`` are held at 1 and both resets are held high. In ``func`` mode ``scan_en`` and ``test_mode`` must be
held at 0.

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Flops
     - Clock
   * - 0, 2, 4, 6
     - ``scan_in[2i]``, ``scan_out[2i]``
     - 921
     - ``clk``, chain 0 of ``u_channel``\ *i*
   * - 1, 3, 5, 7
     - ``scan_in[2i+1]``, ``scan_out[2i+1]``
     - 922
     - ``clk``, chain 1 of ``u_channel``\ *i*
   * - 8, 9, 10
     - ``scan_in[8]`` to ``scan_in[10]``, ``scan_out[8]`` to ``scan_out[10]``
     - 893 each
     - ``clk``, the top's registers
   * - 11
     - ``scan_in[11]``, ``scan_out[11]``
     - 102
     - ``cfg_clk``, the AXI4-Lite slave and the bridge's ``cfg_clk`` side

Memory test runs over AXI4-Lite through the memory window, and the SRAMs' BIST ports are tied off inside the
block.

Partition budgets
-----------------

We read the budgets that the top gives each partition pin off the top's final timing, with the partitions as
their Liberty views. Each pin gets the worst of the four copies. Delays count from the ``clk`` edge at the
partition's ``clk`` pin. An input counts from the pin's early clock arrival for its maximum delay and from its
late one for its minimum, an output the other way round, so the top's clock pessimism stays in. The table
compares them with the partition's own budgets in the same frame, and a negative margin means that the top
asks more than the partition was signed off for. The hand-off holds the full table and one SDC file for each
mode and corner.

.. list-table:: Partition budgets in ``func`` mode (ns, hand-off)
   :header-rows: 1

   * - Pins
     - Check
     - Top, worst copy
     - Partition
     - Margin
   * - ``adc_data``
     - max, slow
     - 5.790 (``u_channel1``)
     - 6.143
     - +0.353
   * - ``adc_data``
     - min, slow / fast
     - 1.242 / 0.516
     - 1.446 / 0.645
     - -0.204 / -0.129
   * - band outputs
     - max, slow
     - 0.061 (``u_channel2``)
     - -0.243
     - -0.303
   * - band outputs
     - min, slow / fast
     - -1.081 / -0.489
     - -1.546 / -0.745
     - +0.464 / +0.256
   * - ``band_enable``
     - max, slow
     - 3.329 (``u_channel3``)
     - 4.043
     - +0.714
   * - ``band_enable``
     - min, slow / fast
     - 2.115 / 0.838
     - 1.596 / 0.795
     - +0.519 / +0.044
   * - ``rst_n``
     - max, slow
     - 4.831
     - 5.043
     - +0.212
   * - ``rst_n``
     - min, slow / fast
     - 2.398 / 0.978
     - 1.596 / 0.795
     - +0.802 / +0.183
   * - register inputs
     - max, slow
     - 5.148 (``u_channel2``)
     - 4.043
     - -1.106
   * - register inputs
     - min, slow / fast
     - 1.860 / 0.782
     - 1.646 / 0.845
     - +0.214 / -0.063
   * - ``reg_rdata``
     - max, slow
     - 2.491 (``u_channel0``)
     - 0.657
     - -1.834
   * - ``reg_rdata``
     - min, slow / fast
     - -0.151 / -0.141
     - -1.296 / -0.495
     - +1.145 / +0.353

The partition was signed off with an ``sg13g2_buf_4`` driving each input and 0.5 pF on each output. At the top
every partition signal pin has an ``sg13g2_buf_4`` of its own, except ``rst_n``, which a reset tree buffer
drives. The buffer stands just outside the pin, or, where the pin faces the plain channel inside the cluster,
beyond the neighbouring partition on the pin's own track. The inputs reach the partitions with transitions of up
to 0.445 ns (``adc_data``), 1.155 ns (register inputs) and 1.006 ns (``rst_n``). The band outputs drive up to
0.265 pF and ``reg_rdata`` up to 0.264 pF, inside the 0.5 pF that the partition was signed off with. The budget
files give each input its transition at the pin rather than a driving cell, since the wire sets it. The test
inputs and ``scan_out`` are untimed in ``func`` mode. In ``shift`` mode the delays of the other pins are the
same, the scan inputs arrive up to 13.12 ns after the clock pin against the partition's 5.04 ns, and
``scan_out`` is required up to 10.07 ns after it against 1.96 ns. The 40 ns shift period covers both.

The top asks more than the partition's budgets on the band outputs, the register port and the minimum delays of
``adc_data``. A budget miss is not a timing miss here, because the partition's paths are shorter than its
budgets allow. Timed with the budget files on its own netlist and SPEF (``make handoff-read``), the partition
meets setup and hold in both modes at both corners: +0.408 ns and +0.353 ns at slow, +2.516 ns and +0.108 ns at
fast in ``func`` mode. Flat timing finds no failing path into or out of a partition. The budget files are the
more pessimistic, since each pin takes the worst copy, the worst edge and the worst transition. A partition that
is built again must be held to the budget files of the hand-off, not to the budgets in its own constraints.

Views
-----

``make handoff`` writes every view under ``build/handoff`` from the final databases, and ``make handoff-read``
reads each back once.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Corner
     - Written from
   * - GDS
     - ``gds/rpk_top.gds``, ``gds/rpk_channel.gds``
     -
     - the final layouts, the top's with the SRAM and partition layouts merged in
   * - LEF abstract
     - ``lef/rpk_top.lef``, ``lef/rpk_channel.lef``
     -
     - the top's final database with every used layer blocked and the TopMetal2 supply pins, and the partition
       abstract that the top reads
   * - Liberty
     - ``lib/LEVEL_CORNER.lib``
     - slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C
     - one session a corner with only that corner loaded, the corner's SPEF and ``func`` constraints without the
       driving cell, test controls free and the scan arcs kept
   * - Netlists
     - ``verilog/LEVEL.v``, ``verilog/LEVEL.pg.v``
     -
     - the final databases, without fill cells, the second with supply connections
   * - SPEF
     - ``spef/LEVEL_max.spef``, ``_nominal``, ``_min``
     - RC max, nominal, min
     - the kit's extraction rules, capacitance scaled by 1.12, 1.0 and 0.88
   * - SDC
     - ``sdc/LEVEL_MODE_CORNER.sdc``
     - each of the three corners, ``func`` and ``shift``
     - the flow's constraints on the final database, with every clock arrival written as a number
   * - Partition budgets
     - ``budgets/rpk_channel_budgets_MODE_CORNER.sdc``, ``budgets/rpk_channel_budgets.txt``
     - slow and fast
     - the top's final timing
   * - Pin orders
     - ``pins/rpk_channel_pins.txt``, ``pins/rpk_top_snapshot_pins.txt``
     -
     - the final databases
   * - Flat timing
     - ``flat/``
     - slow and fast
     - ``make flat-timing`` on the hand-off netlists and SPEF, with the paths that cross a partition edge

The Liberty views hold only paths that reach a port. A path between two registers inside the block is not in
them. The SRAM has no view at -40 C, and its -55 C view stands in at the fast corner. The partition's Liberty
views are the ones that its own flow writes for the top, in the same way (one session a corner, without the
driving cell, with the corner's scaled SPEF). They are taken as they are, apart from the supply pins, which are
written as ``pg_pin``. Each SPEF holds one level. The partition's is read once for each copy under the copy's
instance name, and both use ``|`` as the divider, because the flat netlists have slashes in their names.

The read-back of the hand-off gave every port slack of each SDC on the netlist and SPEF exactly as on the
database, the ports of each netlist and Liberty view equal to the pins of its abstract, every supply pin
connected in the netlists with supplies, and both GDS files with their outline and macros drawn. On the views of
run R12 it read 459 signal pins at the top and 112 at the partition, 920 port slacks of the top and 226 of the
partition in each mode and corner, all within 0.0001 ns of the database. The read-back was seen to fail on a copy
of these views with six faults (``make handoff-read-bad``), each in the read that it concerns.

Flat timing
-----------

.. list-table:: Flat timing with both levels' SPEF (ns, hand-off)
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
     - Into the partitions, setup / hold
     - Out of the partitions, setup / hold
   * - ``func``, slow
     - +0.135
     - +0.210
     - +0.517 / +0.683
     - +2.136 / +0.829
   * - ``func``, fast
     - +1.569
     - +0.081
     - +2.546 / +0.219
     - +5.137 / +0.281
   * - ``shift``, slow
     - +26.791
     - +0.210
     - +26.791 / +0.683
     - +27.169 / +0.829
   * - ``shift``, fast
     - +28.581
     - +0.081
     - +28.727 / +0.219
     - +28.739 / +0.281

Every mode and corner passes. The worst setup path is the top's own, inside the packer (``u_packer/record_open``
to ``u_packer/accumulator[60]``), and flat timing gives it the same +0.135 ns as the top's sign-off. The worst
path into a partition keeps +0.517 ns, and the ADC inputs of ``u_channel1``, which failed by 0.198 ns in run R09,
have +1.284 ns now that their pin buffers stand beyond the north-west copy.

Open misses
-----------

The sign-off's pending list is empty. Three things stay open, and none of them changes the block's ports or
timing:

* Antennas behind the partition pins are not checked by the sign-off command, since the partition's abstract
  carries no antenna figures. The kit's antenna deck, with a diode counted only where it is joined at the layer
  in question, finds seven partition input gates over the limit of 200 at the Metal4 step (ratios 399 to 1001,
  R12), on pins that face the plain channel inside the cluster. The deck as shipped passes them. The parent's
  own antenna run on the merged GDS must use the shipped deck or take these seven gates as known.
* Density rules were not run on either level. The sign-off command leaves them out, and the block carries no
  metal fill beyond its filler cells, so the parent's fill and density run must cover the block's area.
* The partition's own budgets disagree with what the top asks of it on the band outputs, the register port and
  the minimum ``adc_data`` delays (see the partition budgets above). This matters only to a rebuild of the
  partition.
