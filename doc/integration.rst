Integration notes
=================

``rpk_top`` goes into the recorder chip as one hard block of 3364.32 x 2101.68 um. It holds sixteen 256x64
SRAMs and four copies of the channel partition ``rpk_channel``, runs at 140 MHz on ``clk`` and serves its
AXI4-Lite port on ``cfg_clk``. Ports and registers are described in the interface description, and the
behaviour in the specification.

The block is not signed off. The misses that stand are listed at the end with what each means for the parent.
Figures marked R06 come from run R06. The views and the figures marked *hand-off* were written by ``make
handoff`` and read back by ``make handoff-read``, on the final top of run R06 and the partition as rebuilt at
commit a537c33.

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
     - 1.849
     - 0.678
     - 0.193
     - 0.468
   * - typical
     - 3.876
     - 0.433
     - 3.100
     - 0.213
   * - fast
     - 4.994
     - 0.238
     - 4.689
     - 0.066

A ``cfg_clk`` edge that arrives late uses up the hold margin from ``clk`` to ``cfg_clk``. One that arrives early
uses up the setup margin in the same direction and the hold margin from ``cfg_clk`` to ``clk``. The ``cfg_clk``
edge must therefore reach its pin no more than 66 ps after and no more than 193 ps before the ``clk`` edge that
it coincides with, at every corner. Beyond that a response bit of the AXI slave (``bresp_error`` at the fast
corner), its read data (``s_axi_rdata`` at the slow corner) or a request flop on the bridge's ``clk`` side
(``reg_read`` at the fast corner) is captured in the wrong cycle. The divider must run whenever either reset is
released. A stopped or skipped
``cfg_clk`` edge is covered neither by the timing nor by the testbench.

The port budgets count from the clock arrival at the block's own registers, not from the pins. The parent's
registers that meet the block's ports must therefore see their clock as late as the block's registers do. The
Liberty views carry this insertion delay in their clock tree path arcs.

.. list-table:: Clock arrival at the top's registers after the pin (ns)
   :header-rows: 1

   * - Clock
     - Corner
     - Mean of the top's registers (R06)
     - Register the budgets count from, late and early arrival (hand-off)
   * - ``clk``
     - slow
     - 3.001
     - ``u_read_engine/entry_data[3][24]``, 3.151 and 2.851
   * - ``clk``
     - typical
     -
     - ``u_bank1/read_data[56]``, 1.976 and 1.788
   * - ``clk``
     - fast
     - 1.262
     - ``u_bank7/data_in[21]``, 1.319 and 1.194
   * - ``cfg_clk``
     - slow
     - 3.097
     - ``u_axil_regs/s_axi_rdata[11]``, 3.415 and 3.090
   * - ``cfg_clk``
     - typical
     -
     - ``u_axil_regs/s_axi_rdata[11]``, 2.203 and 1.993
   * - ``cfg_clk``
     - fast
     - 1.362
     - ``u_axil_regs/address[4]``, 1.328 and 1.202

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

The top does not meet every budget yet. Five inputs of ``adc1_data`` miss theirs by up to 1.150 ns on the way to
``u_channel1`` (see the flat timing below), ``s_axi_rready`` needs 0.146 ns more hold than a minimum delay of 0
gives, and some port registers sit 0.365 ns from the register mean instead of within 300 ps. The Liberty views
show the real setup and hold requirements at every port.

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
     - 1954.68 to 2065.56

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

.. list-table:: Static IR drop (R06)
   :header-rows: 1

   * - Level
     - ``VDD``
     - ``VSS``
   * - ``rpk_channel``
     - 0.125%
     - 0.108%
   * - ``rpk_top``
     - 0.126%
     - 0.122%
   * - Sum
     - 0.251%
     - 0.229%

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
     - 7.592 (``u_channel1``)
     - 6.148
     - -1.444
   * - ``adc_data``
     - min, slow / fast
     - 1.068 / 0.421
     - 1.451 / 0.647
     - -0.382 / -0.226
   * - band outputs
     - max, slow
     - 0.205 (``u_channel2``)
     - -0.248
     - -0.454
   * - band outputs
     - min, slow / fast
     - -1.150 / -0.524
     - -1.551 / -0.747
     - +0.401 / +0.223
   * - ``band_enable``
     - max, slow
     - 2.923
     - 4.048
     - +1.125
   * - ``band_enable``
     - min, slow / fast
     - 1.669 / 0.763
     - 1.601 / 0.797
     - +0.068 / -0.034
   * - ``rst_n``
     - max, slow
     - 3.965
     - 5.048
     - +1.083
   * - ``rst_n``
     - min, slow / fast
     - 2.435 / 1.059
     - 1.601 / 0.797
     - +0.835 / +0.262
   * - register inputs
     - max, slow
     - 4.632 (``u_channel2``)
     - 4.048
     - -0.584
   * - register inputs
     - min, slow / fast
     - 1.701 / 0.721
     - 1.651 / 0.847
     - +0.050 / -0.126
   * - ``reg_rdata``
     - max, slow
     - 2.518 (``u_channel2``)
     - 0.652
     - -1.866
   * - ``reg_rdata``
     - min, slow / fast
     - -0.322 / -0.294
     - -1.301 / -0.497
     - +0.978 / +0.203

The partition was signed off with an ``sg13g2_buf_4`` driving each input and 10 fF on each output. At the top the
ADC inputs are driven by ``sg13g2_buf_1`` port buffers through long wires and reach ``u_channel1`` with a 3.60 ns
transition, the register inputs reach ``u_channel2`` with 4.05 ns, the band outputs drive up to 0.424 pF and
``reg_rdata`` up to 0.598 pF. The budget files give each input its transition at the pin rather than a driving
cell, since the wire sets it. The test inputs and ``scan_out`` are untimed in ``func`` mode. In ``shift`` mode the
delays of the other pins are the same, and the scan pins arrive up to 12.5 ns after the clock pin, against the
partition's 5.05 ns. The 40 ns shift period covers that.

A budget miss is not yet a timing miss, because the partition's paths are shorter than its budgets allow. Timed
with the budget files on its own netlist and SPEF, the partition gives -1.448 ns of setup slack at the slow
corner on 7 endpoints in ``func`` mode, six behind ``adc_data`` and one at ``reg_rdata[12]``. It meets hold at
both corners (+0.377 ns slow, +0.112 ns fast) and every check in ``shift`` mode. Flat timing finds five of the
``adc_data`` paths failing, by up to 1.150 ns, and no output path. The budget files are the more pessimistic,
since each pin takes the worst copy, the worst edge and the worst transition.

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

The Liberty views hold only paths that reach a port. A path between two registers inside the block is not in them,
so the block's own setup miss at the slow corner does not show at the parent. The SRAM has no view at -40 C, and
its -55 C view stands in at the fast corner. The partition's Liberty views are the ones that its own flow writes
for the top, in the same way (one session a corner, without the driving cell, with the corner's scaled SPEF). They
are taken as they are, apart from the supply pins, which are written as ``pg_pin``. Each SPEF holds one level. The
partition's is read once for each copy under the copy's instance name, and both use ``|`` as the divider, because
the flat netlists have slashes in their names.

The read-back of the hand-off gave every port slack of each SDC on the netlist and SPEF exactly as on the
database, the ports of each netlist and Liberty view equal to the pins of its abstract, every supply pin
connected in the netlists with supplies, and both GDS files with their outline and macros drawn. The read-back
was seen to fail on a copy of the views with six faults (``make handoff-read-bad``), each in the read that it
concerns.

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
     - -2.556
     - -0.025
     - -1.150 / +0.473
     - +0.145 / +1.230
   * - ``func``, fast
     - +1.810
     - -0.146
     - +1.912 / +0.130
     - +4.663 / +0.446
   * - ``shift``, slow
     - +26.903
     - -0.025
     - +27.230 / +0.417
     - +26.903 / +1.230
   * - ``shift``, fast
     - +28.515
     - -0.146
     - +28.832 / +0.059
     - +28.515 / +0.446

The worst paths are the top's own. The only paths across a partition edge that fail are the five from
``adc1_data`` into ``u_channel1`` at the slow corner.

Open misses
-----------

Each of these stands in the sign-off's pending list.

.. list-table::
   :header-rows: 1

   * - Miss
     - Figure (R06)
     - Effect on the parent
   * - Top setup at slow
     - -2.556 ns, 204 endpoints, mostly write-bus nets
     - the block does not run at 140 MHz at the slow corner. Most paths are inside the block and do not show in
       the Liberty views. The ``adc1_data`` paths do, as larger setup arcs.
   * - Top hold
     - -0.146 ns at fast on ``s_axi_rready``, -0.025 ns at slow on a scan path
     - ``s_axi_rready`` must be held 0.146 ns past the ``cfg_clk`` edge at the block's registers
   * - Slew and capacitance
     - 159 and 63 pins over at slow, worst 1.1 pF on ``reg_wdata[9]``
     - included in every timing view, but the electrical limits of the kit are not met
   * - Clock root fanout and ``cfg_clk`` slew
     - fanout 16 on two bank taps, 414 ps at the AXI reset synchronizer
     - none at the pins
   * - Scan ports without port buffers
     - ``scan_in[8]``, ``scan_in[11]``, ``scan_out[10]``, ``scan_out[11]``
     - these pins load or drive a flop directly, as their Liberty capacitance shows
   * - Macro abstracts
     - the top's database reads the SRAM and partition abstracts without obstructions
     - none on the hand-off abstract, which is written from the final database
   * - LVS at the partition edges
     - 23 top wires touch the partition's inner Metal3
     - the merged GDS is not LVS clean, and chip LVS will show the same 23 faults
   * - DRC
     - 3 Metal3 spacing errors at x = 705.84 um
     - chip DRC will show them
   * - Flat timing
     - as above
     - as for the top's setup and hold
   * - Port registers from the register mean
     - 0.365 ns against 300 ps
     - some port budgets are up to 65 ps tighter than stated, as the Liberty views show

Density rules were not run on either level.
