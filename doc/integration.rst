Integration notes
=================

``rpk_top`` goes into the recorder chip as one hard block of 3364.32 x 2101.68 um. It holds sixteen 256x64
SRAMs and four copies of the channel partition ``rpk_channel``, runs at 140 MHz on ``clk`` and serves its
AXI4-Lite port on ``cfg_clk``. Ports and registers are described in the interface description, and the
behaviour in the specification.

Release 1.1 comes from run R19, one ``make signoff`` from a clean checkout of commit 69d6391. Both levels
passed the sign-off command: the partition with +0.371 ns of setup slack at the slow corner and
+0.077 ns of hold slack at the fast corner, the top with +0.125 ns and +0.080 ns, and flat timing
across both levels with +0.125 ns and +0.080 ns. One run of the testbench shows a fault of the
frozen RTL in the packer (see the open misses below), so the block is not signed off as a whole.

Figures marked R19 come from run R19, and the views and the figures marked *hand-off* were written by
``make handoff`` and read back by ``make handoff-read`` on its final databases. Figures marked R12 come from the
run of release 1.0 and were not measured again.

Clocks
------

Both clock pins must come from one source. ``cfg_clk`` is ``clk`` divided by two in the parent, with 50% duty
cycle and each rising edge on a rising edge of ``clk``. The block has no synchronizer between the two clocks
and times every path between them as a synchronous path, so the divider must be clocked by ``clk`` itself and
the two pins must be matched in insertion delay. Inside the block the ``cfg_clk`` tree is delayed at its root to
match the mean ``clk`` arrival at the top's registers.

The margins on the paths between the two clocks set how far the pins may drift apart. They already include the
constraints' uncertainty of 200 ps for setup and 50 ps for hold.

.. list-table:: Worst slack between the clocks in ``func`` mode (ns, ``make handoff-read`` on the hand-off of run R19)
   :header-rows: 1

   * - Corner
     - ``cfg_clk`` to ``clk``, setup
     - ``cfg_clk`` to ``clk``, hold
     - ``clk`` to ``cfg_clk``, setup
     - ``clk`` to ``cfg_clk``, hold
   * - slow
     - 2.948
     - 0.384
     - 0.825
     - 0.606
   * - typical
     - 4.585
     - 0.210
     - 3.216
     - 0.363
   * - fast
     - 5.449
     - 0.116
     - 4.510
     - 0.206

A ``cfg_clk`` edge that arrives late uses up the setup margin from ``cfg_clk`` to ``clk`` and the hold margin
from ``clk`` to ``cfg_clk``. One that arrives early uses up the hold margin from ``cfg_clk`` to ``clk`` and the
setup margin from ``clk`` to ``cfg_clk``. The ``cfg_clk`` edge must therefore reach its pin no more than 206 ps
after and no more than 116 ps before the ``clk`` edge that it coincides with, at every corner. Both bounds are
set at the fast corner (release 1.0: 166 ps and 157 ps). Beyond the late one the AXI slave's ready flops
(``s_axi_arready``, with ``s_axi_wready`` beside it) take the bridge's answer in the wrong cycle, and beyond the
early one the byte strobes of a window write on the bridge's ``clk`` side (``win_strb``). The divider must run
whenever either reset is released. A stopped or skipped ``cfg_clk`` edge is covered neither by the timing nor
by the testbench.

The port budgets count from the clock arrival at the block's own registers, not from the pins. The parent's
registers that meet the block's ports must therefore see their clock as late as the block's registers do. The
Liberty views carry this insertion delay in their clock tree path arcs.

.. list-table:: Clock arrival at the top's registers after the pin (ns)
   :header-rows: 1

   * - Clock
     - Corner
     - Mean of the top's registers (R19)
     - Register the budgets count from, late and early arrival (hand-off of R19)
   * - ``clk``
     - slow
     - 3.139
     - ``u_bank_xbar/win_rdata[8]``, 3.300 and 2.985
   * - ``clk``
     - typical
     - 1.952
     - ``u_bank4/data_in[21]``, 2.042 and 1.847
   * - ``clk``
     - fast
     - 1.300
     - ``u_read_engine/issue_tag[0]``, 1.370 and 1.240
   * - ``cfg_clk``
     - slow
     - 3.244
     - ``u_axil_regs/request_wdata[20]``, 3.406 and 3.082
   * - ``cfg_clk``
     - typical
     - 2.015
     - ``u_axil_regs/request_strb[1]``, 2.115 and 1.914
   * - ``cfg_clk``
     - fast
     - 1.354
     - ``u_axil_regs/address[15]``, 1.422 and 1.286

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
timing. Its port registers sit within 96 ps of the register mean at the slow corner, 59 ps at typical and 44 ps
at fast (R19), inside the 300 ps that the budgets allow for.

Pin order
---------

Every pin is 0.2 um wide. Pins on the north and south edges are on Metal4, those on the west and east edges on
Metal3. Offsets run from the block's south-west corner, along x on the north and south edges and along y on the
west and east edges. The hand-off holds every position in ``pins/rpk_top_snapshot_pins.txt`` and, for the
whole top, in the LEF abstract.

.. list-table:: Top pins (hand-off of run R19, the same pin shapes as run R12)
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

.. list-table:: Partition pins (hand-off of run R19, the same as run R12)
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

.. list-table:: Static IR drop (R19)
   :header-rows: 1

   * - Level
     - ``VDD``
     - ``VSS``
   * - ``rpk_channel``
     - 0.105%
     - 0.116%
   * - ``rpk_top``
     - 0.120%
     - 0.127%
   * - Sum
     - 0.224%
     - 0.244%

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
     - 894, 894 and 895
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
their Liberty views (``make handoff-budgets``). Each pin gets the worst of the four copies. Delays count from
the ``clk`` edge at the partition's ``clk`` pin. An input counts from the pin's early clock arrival for its
maximum delay and from its late one for its minimum, an output the other way round, so the top's clock pessimism
stays in. The hand-off holds the full table and one SDC file for each mode and corner.

The partition's own constraints take these budgets. ``make channel-budgets`` moves each to the partition's mean
register arrival by the partition's latency at that corner, gives every pin of a group the group's worst, and
writes ``constraints/rpk_channel_budgets.tcl``, which ``constraints/rpk_channel.sdc`` reads. The margin for the
top's variation is 0.15 ns on every functional delay and on the minimum delays of ``shift``, and 1 ns on the
maximum delays of ``shift`` (``CHANNEL_BUDGET_MARGIN``, ``CHANNEL_BUDGET_SHIFT_MAX_MARGIN``). From run R12 to run
R14 the worst of a group moved by up to 0.42 ns at the top (``band_enable``, since mended at the top) and single
bits by up to 1.5 ns, which is why the pins of a group share its worst. Release 1.1 takes its budgets from the top
of run R12.

After a change at the top, the budgets are derived again in this order: ``make handoff-budgets`` on the new top,
``make channel-budgets`` to write the file, the bounds in ``signoff/rpk_channel.toml`` set to the groups' new
values, the partition rebuilt and signed off under them, then the top rebuilt on the partition's new views and
``make handoff-budgets`` once more. The table of the last step must show no negative margin. A group that the
top cannot meet is mended at the top, where its pin buffers and the units that face the pin stand, and its budget
is not loosened.

.. list-table:: Partition budgets in ``func`` mode (ns from the partition's ``clk`` pin, hand-off of run R19)
   :header-rows: 1

   * - Pins
     - Check
     - Top, worst copy
     - Partition
     - Margin
   * - ``adc_data``
     - max, slow
     - 5.678 (``u_channel1``)
     - 5.941
     - +0.263
   * - ``adc_data``
     - min, slow / fast
     - 1.275 / 0.533
     - 1.091 / 0.292
     - +0.184 / +0.241
   * - band outputs
     - max, slow
     - 0.208 (``u_channel2``)
     - 0.211
     - +0.003
   * - band outputs
     - min, slow / fast
     - -1.172 / -0.519
     - -1.441 / -0.642
     - +0.269 / +0.123
   * - ``band_enable``
     - max, slow
     - 3.258 (``u_channel1``)
     - 3.480
     - +0.222
   * - ``band_enable``
     - min, slow / fast
     - 2.203 / 0.881
     - 1.489 / 0.690
     - +0.714 / +0.191
   * - ``rst_n``
     - max, slow
     - 4.527 (``u_channel0``)
     - 4.982
     - +0.455
   * - ``rst_n``
     - min, slow / fast
     - 2.388 / 0.971
     - 1.629 / 0.830
     - +0.759 / +0.141
   * - register inputs
     - max, slow
     - 4.720 (``u_channel0``)
     - 5.299
     - +0.579
   * - register inputs
     - min, slow / fast
     - 2.005 / 0.829
     - 1.433 / 0.634
     - +0.572 / +0.195
   * - ``reg_rdata``
     - max, slow
     - 1.988 (``u_channel2``)
     - 2.641
     - +0.653
   * - ``reg_rdata``
     - min, slow / fast
     - -0.141 / -0.144
     - -1.093 / -0.294
     - +0.952 / +0.150

The partition was signed off with an ``sg13g2_buf_4`` driving each input and 0.5 pF on each output. At the top
every partition signal pin has an ``sg13g2_buf_4`` of its own, or an ``sg13g2_buf_8`` where the repair stage
sized it up for a budget, except ``rst_n``, which a reset tree buffer drives. The buffer stands just outside the pin, or, where the pin faces the plain channel inside the cluster,
beyond the neighbouring partition on the pin's own track. The inputs reach the partitions with transitions of up
to 0.258 ns (``adc_data``), 0.478 ns (register inputs) and 0.486 ns (``rst_n``). The band outputs drive up to
0.271 pF and ``reg_rdata`` up to 0.267 pF, inside the 0.5 pF that the partition was signed off with (R19). The
budget files give each input its transition at the pin rather than a driving cell, since the wire sets it. The
test inputs and ``scan_out`` are untimed in ``func`` mode, and ``rst_n`` in ``shift`` mode.

Every margin is positive. The top's repair stage judges each partition input against the partition's own
budget, counted from the register that the budget counts from as the table does, and sizes up the drivers on the
path into any input within 0.1 ns of it (run R18). It does not judge the outputs: the band outputs' maximum
delay keeps +0.003 ns at ``u_channel2``, the smallest margin of the table.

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
run R19 it read 459 signal pins at the top and 112 at the partition, 920 port slacks of the top and 226 of the
partition in each mode and corner, all within 0.0001 ns of the database. The read-back was seen to fail on a copy
of these views with six faults (``make handoff-read-bad``), each in the read that it concerns.

Flat timing
-----------

.. list-table:: Flat timing with both levels' SPEF (ns, hand-off of run R19)
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
     - Into the partitions, setup / hold
     - Out of the partitions, setup / hold
   * - ``func``, slow
     - +0.125
     - +0.297
     - +0.750 / +1.268
     - +2.524 / +0.658
   * - ``func``, fast
     - +1.527
     - +0.080
     - +2.282 / +0.432
     - +5.293 / +0.221
   * - ``shift``, slow
     - +26.704
     - +0.297
     - +26.704 / +1.119
     - +27.035 / +0.658
   * - ``shift``, fast
     - +28.651
     - +0.080
     - +28.651 / +0.297
     - +28.753 / +0.221

Every mode and corner passes. The worst setup path is the top's own, inside the packer (``u_packer/record_open``
to ``u_packer/write_data[46]``), and flat timing gives it the same +0.125 ns as the top's sign-off. The worst
path into a partition keeps +0.750 ns.

Open misses
-----------

The sign-off's pending list holds one row of the project's own, a fault of the frozen RTL:

* The packer lets a band into a record with samples that the channel marks invalid. When software clears a
  band's enable bit inside a record and sets it again so that it takes effect in the first cycle of the next
  record, the packer's ``band_enable`` to the channel falls for that one cycle, the channel restarts its
  validity count, and the band still joins the new record. About 2K + 11 instants of the band are then written
  with invalid samples. ``make bench-boundary-return`` shows it (record 9, word 1 of its run), and
  ``make mutant-proof-91`` finds the same case formally (run R15). The correction needs a revision of the RTL.
  No workaround in software has been verified.

These stay open as well, and no check of the sign-off command fails on them:

* The band outputs' maximum delay keeps only +0.003 ns of margin against the partition's budget at
  ``u_channel2`` (``band_valid``), since the repair stage judges the partition's inputs and not its outputs. A
  change at the top that moves the band alignment registers away from the partition's east edge must be checked
  against the budget table before the partition is rebuilt.
* Density rules were not run on either level. The sign-off command leaves them out, and the block carries no
  metal fill beyond its filler cells, so the parent's fill and density run must cover the block's area.
