Integration notes
=================

``rpk_top`` goes into the recorder chip as one hard block of 3360.96 x 2101.68 um. It holds sixteen 256x64
SRAMs and four copies of the channel partition ``rpk_channel``, runs at 140 MHz on ``clk`` and serves its
AXI4-Lite port on ``cfg_clk``. Ports and registers are described in the interface description, and the
behaviour in the specification.

Release 1.3 comes from run R25, one ``make signoff`` of commit 16666b9 (see the release notes for how its clone
was moved on from 227738f during the run). It cuts the block's power on the sign-off workload from 176.5 to
142.6 mW with clock gates at the top and smaller clock trees at both levels, and derives the partition's
budgets again. Both levels passed the sign-off command (SIGNOFF PASS), the partition with +0.404 ns of setup
slack at the slow corner and +0.056 ns of hold slack at the fast corner, and the top with +0.128 ns and
+0.082 ns. Flat timing across both levels passes. Of the 20 steps of ``make signoff`` 18 passed. The top misses
one of the partition's budgets, so ``make handoff`` fails and the block is not signed off (see Partition budgets
and Open misses).

Figures marked R25 come from run R25. Its build was not kept, so the hand-off views and the figures marked
R26 come from run R26, a clean ``make signoff`` of commit 1a4bc76, whose design and flow files are those of
R25. R26 gave R25's sign-off figures, its repair stage's passes and its budget table to the last digit that R25
recorded, so its views stand for release 1.3. They were written by ``make handoff`` and read back by ``make
handoff-read`` on R26's final databases.

Clocks
------

Both clock pins must come from one source. ``cfg_clk`` is ``clk`` divided by two in the parent, with 50% duty
cycle and each rising edge on a rising edge of ``clk``. The block has no synchronizer between the two clocks
and times every path between them as a synchronous path, so the divider must be clocked by ``clk`` itself and
the two pins must be matched in insertion delay. Inside the block the ``cfg_clk`` tree is delayed at its root to
match the mean ``clk`` arrival at the top's registers.

The margins on the paths between the two clocks set how far the pins may drift apart. They already include the
constraints' uncertainty of 200 ps for setup and 50 ps for hold.

.. list-table:: Worst slack between the clocks in ``func`` mode (ns, ``make handoff-read``, R26)
   :header-rows: 1

   * - Corner
     - ``cfg_clk`` to ``clk``, setup
     - ``cfg_clk`` to ``clk``, hold
     - ``clk`` to ``cfg_clk``, setup
     - ``clk`` to ``cfg_clk``, hold
   * - slow
     - 2.942
     - 0.421
     - 1.163
     - 0.658
   * - typical
     - 4.512
     - 0.239
     - 3.342
     - 0.386
   * - fast
     - 5.377
     - 0.129
     - 4.618
     - 0.208

A ``cfg_clk`` edge that arrives late uses up the setup margin from ``cfg_clk`` to ``clk`` and the hold margin
from ``clk`` to ``cfg_clk``. One that arrives early uses up the hold margin from ``cfg_clk`` to ``clk`` and the
setup margin from ``clk`` to ``cfg_clk``. The ``cfg_clk`` edge must therefore reach its pin no more than 208 ps
after and no more than 129 ps before the ``clk`` edge that it coincides with, at every corner (R26). Both bounds are
set at the fast corner by hold checks. The late one is the path from the bridge's ``core_busy`` register to the
AXI slave's ``s_axi_arready`` flop, and the early one the path from the slave's write data register
(``request_wdata[26]``) to the bridge's window write data (``win_wdata[26]``). The divider must run whenever
either reset is released. A stopped or skipped ``cfg_clk`` edge is covered neither by the timing nor by the
testbench.

The port budgets count from the clock arrival at the block's own registers, not from the pins. The parent's
registers that meet the block's ports must therefore see their clock as late as the block's registers do. The
Liberty views carry this insertion delay in their clock tree path arcs.

.. list-table:: Clock arrival at the top's registers after the pin (ns, R26)
   :header-rows: 1

   * - Clock
     - Corner
     - Mean of the top's registers (sign-off ``clocks`` check)
     - Register the budgets count from, late and early arrival (hand-off SDC)
   * - ``clk``
     - slow
     - 3.118
     - ``u_read_engine/rec_data[47]``, 3.274 and 2.962
   * - ``clk``
     - typical
     - 1.934
     - ``u_read_engine/rec_data[27]``, 2.030 and 1.837
   * - ``clk``
     - fast
     - 1.279
     - ``u_read_engine/entry_data[368]``, 1.343 and 1.215
   * - ``cfg_clk``
     - slow
     - 3.211
     - ``u_axil_regs/s_axi_rdata[8]``, 3.372 and 3.051
   * - ``cfg_clk``
     - typical
     - 1.990
     - ``u_axil_regs/s_axi_rdata[13]``, 2.090 and 1.891
   * - ``cfg_clk``
     - fast
     - 1.333
     - ``u_axil_regs/s_axi_rdata[13]``, 1.399 and 1.266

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
timing. Its ``clk`` port registers sit within 166 ps of the register mean at the slow corner, 105 ps at typical
and 82 ps at fast, and its ``cfg_clk`` port registers within 9 ps (R25), inside the 300 ps that the budgets allow
for.

Pin order
---------

Every pin is 0.2 um wide. Pins on the north and south edges are on Metal4, those on the west and east edges on
Metal3. Offsets run from the block's south-west corner, along x on the north and south edges and along y on the
west and east edges. The hand-off holds every position in ``pins/rpk_top_snapshot_pins.txt`` and, for the
whole top, in the LEF abstract.

.. list-table:: Top pins (hand-off, R26)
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
     - 1606.56 to 1835.04
   * - ``rec_data``, ``rec_valid``, ``rec_last``, ``rec_ready``
     - east
     - 1968.12 to 2079.00

The snapshot bus thus runs straight north through the block. The partition's pins matter only to a parent that
places ``rpk_channel`` itself. ``pins/rpk_channel_pins.txt`` lists them in order along each edge.

.. list-table:: Partition pins (hand-off, R26)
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
east-west across the block from x = 10.08 um to 3350.88 um (R26), at a pitch of 75.6 um, with ``VDD`` and ``VSS`` 6 um
apart. TopMetal2 is the top layer of the kit and the abstract blocks it over the block, so the parent joins the
straps at their ends on the west and east edges. The SRAM array supply is tied to ``VDD`` inside the block. The
partition brings its supply up on TopMetal1 straps, which the top joins from TopMetal2.

The static IR-drop limit of 3% per rail is shared as 1.5% in the partition and 1.5% at the top.

.. list-table:: Static IR drop at the power of the workload run (R25)
   :header-rows: 1

   * - Level
     - ``VDD``
     - ``VSS``
   * - ``rpk_channel``
     - 0.100%
     - 0.094%
   * - ``rpk_top``
     - 0.096%
     - 0.080%
   * - Sum
     - 0.196%
     - 0.174%

Power
-----

The power is the sign-off command's power check on the final netlists with extracted parasitics, on the
activity of the testbench's sustained workload run (``+test=workload``: four bands in 4-bit mode at full rate,
the record port drained, 444.4 us), in mode ``func`` at the typical corner ``typ_1p20V_25C`` (1.20 V, 25 C),
at 140 MHz on ``clk`` and 70 MHz on ``cfg_clk``. Glitches are not counted. Each partition counts at the figure
of its own run, which takes the activity of ``u_channel0`` in the same workload. No other corner or workload was
measured.

.. list-table:: Power on the workload run (mW, R25)
   :header-rows: 1

   * - Part
     - Power
   * - ``rpk_top``, the whole block
     - 142.58
   * - each ``rpk_channel`` (four in the block)
     - 27.44
   * - the top's own cells, without the partitions and the SRAMs
     - 31.45
   * - the sixteen SRAMs
     - 1.36

.. list-table:: Power by kind (mW, R25)
   :header-rows: 1

   * - Kind
     - ``rpk_top``
     - ``rpk_channel``
   * - internal
     - 21.451
     - 18.911
   * - switching
     - 11.346
     - 8.530
   * - leakage
     - 0.008
     - 0.003
   * - clock
     - 9.491
     - 3.809
   * - sequential
     - 13.846
     - 16.403
   * - combinational
     - 8.110
     - 7.231
   * - macro
     - 111.132
     - 0.000

The macro kind of the top holds the four partitions and the sixteen SRAMs. The supply current follows from
the power at 1.20 V: 118.8 mA flow in ``VDD`` and return in ``VSS``, of which each partition takes
22.9 mA. At that power the static IR drop is as in the table under Supplies, 0.196% on ``VDD``
and 0.174% on ``VSS`` over both levels, against the 3% limit. Current density was not judged.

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
     - 897 each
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
the clock arrival at the partition's reference register, the register nearest the mean arrival of its
registers, as the top's tree clocks it. The reference at the slow corner is
``u_halfband_q/centre_delay[0][9]``, 1.657 ns late and 1.500 ns early behind the partition's ``clk`` pin, and at
the fast corner ``u_halfband_q/g_tap[1].folded[2]``, 0.687 ns and 0.622 ns (R26). An input counts from the early
arrival for its maximum delay and from the late one for its minimum, an output the other way round, so the
top's clock pessimism stays in. The hand-off holds the full table and one SDC file for each mode and corner.

The partition's own constraints take these budgets. ``make channel-budgets`` gives every pin of a group the
group's worst, takes off the margin for the top's variation and writes ``constraints/rpk_channel_budgets.tcl``,
which ``constraints/rpk_channel.sdc`` reads. The margin is 0.15 ns on every functional delay and on the minimum
delays of ``shift``, and 1 ns on the maximum delays of ``shift`` (``CHANNEL_BUDGET_MARGIN``,
``CHANNEL_BUDGET_SHIFT_MAX_MARGIN``). Single bits move by much more than a group's worst between builds of the
top, which is why the pins of a group share it. Release 1.3 takes its budgets from the top of run R21.

After a change at the top, the budgets are derived again in this order: ``make handoff-budgets`` on the new top,
``make channel-budgets`` to write the file, the bounds in ``signoff/rpk_channel.toml`` set to the groups' new
values, the partition rebuilt and signed off under them, then the top rebuilt on the partition's new views and
``make handoff-budgets`` once more. The table of the last step must show no negative margin, and ``make handoff``
fails on one. A group that the top cannot meet is mended at the top, where its pin buffers and the units that face
the pin stand, and its budget is not loosened.

.. list-table:: Partition budgets in ``func`` mode (ns from the reference register, hand-off, R26)
   :header-rows: 1

   * - Pins
     - Check
     - Top, worst copy
     - Partition
     - Margin
   * - ``adc_data``
     - max, slow
     - 4.271 (``u_channel1``)
     - 4.462
     - +0.191
   * - ``adc_data``
     - min, slow / fast
     - -0.056 / -0.035
     - -0.176 / -0.176
     - +0.120 / +0.141
   * - band outputs
     - max, slow
     - 1.401 (``u_channel0``)
     - 1.575
     - +0.174
   * - band outputs
     - min, slow / fast
     - 0.232 / 0.088
     - -0.110 / -0.110
     - +0.342 / +0.198
   * - ``band_enable``
     - max, slow
     - 1.722 (``u_channel1``)
     - 1.866
     - +0.144
   * - ``band_enable``
     - min, slow / fast
     - 0.889 / 0.318
     - 0.179 / 0.179
     - +0.710 / +0.139
   * - ``rst_n``
     - max, slow
     - 2.667 (``u_channel0``)
     - 3.209
     - +0.542
   * - ``rst_n``
     - min, slow / fast
     - 0.808 / 0.308
     - 0.246 / 0.246
     - +0.562 / +0.062
   * - register inputs
     - max, slow
     - 3.676 (``u_channel2``)
     - 3.432
     - -0.244
   * - register inputs
     - min, slow / fast
     - 0.828 / 0.299
     - 0.194 / 0.194
     - +0.634 / +0.105
   * - ``reg_rdata``
     - max, slow
     - 3.687 (``u_channel0``)
     - 3.841
     - +0.154
   * - ``reg_rdata``
     - min, slow / fast
     - 1.247 / 0.450
     - 0.218 / 0.218
     - +1.029 / +0.232

Every margin is positive but the register inputs' maximum delay (see Open misses). The smallest positive margin
is +0.062 ns, on the minimum delay of ``rst_n`` at the fast corner.

The partition was signed off with an ``sg13g2_buf_4`` driving each input and 0.5 pF on each output. At the top
every partition signal pin has a buffer of its own, an ``sg13g2_buf_4`` or, where the repair stage sized it up
for a budget, an ``sg13g2_buf_8`` or ``sg13g2_buf_16``, except ``rst_n``, which a reset tree buffer drives. The
buffer stands just outside the pin, or, where the pin faces the plain channel inside the cluster, beyond the
neighbouring partition on the pin's own track. The inputs reach the partitions with transitions of up to
0.253 ns (``adc_data``), 0.328 ns (``band_enable``), 0.497 ns (register inputs) and 0.723 ns (``rst_n``). The
band outputs drive up to 0.300 pF and ``reg_rdata`` up to 0.318 pF, inside the 0.5 pF that the partition was
signed off with (R26). The budget files give each input its transition at the pin rather than a driving cell,
since the wire sets it. The test inputs and ``scan_out`` are untimed in ``func`` mode, and ``rst_n`` in
``shift`` mode.

The top's repair stage judges the maximum delay of every partition pin, inputs and outputs, against the
partition's own budget at the slow corner, and sizes up the drivers on the worst path through any pin within
0.1 ns of it. In run R26 its three passes found 14, 6 and 3 such pins and sized 23, 17 and 6 more drivers. ``make
handoff-budgets-bad`` cuts the maximum delay of ``band_valid`` by 0.5 ns in a copy of the partition's
constraints, and the table fails on it as it must (R26: -0.137 ns on ``band_valid`` of ``u_channel0``, beside
the real miss).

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
run R26 it read 459 signal pins at the top and 112 at the partition, 920 port slacks of the top and 226 of the
partition in each mode and corner, all within 0.0001 ns of the database. The read-back was seen to fail on a
spoiled copy of the views with six faults (``make handoff-read-bad``), each in the read that it concerns. That
check is not a step of ``make signoff``.

Flat timing
-----------

.. list-table:: Flat timing with both levels' SPEF (ns, hand-off, R26)
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
     - Into the partitions, setup / hold
     - Out of the partitions, setup / hold
   * - ``func``, slow
     - +0.128
     - +0.231
     - +0.829 / +0.986
     - +2.121 / +0.875
   * - ``func``, fast
     - +1.541
     - +0.082
     - +2.334 / +0.329
     - +5.104 / +0.295
   * - ``shift``, slow
     - +26.800
     - +0.231
     - +26.800 / +0.986
     - +26.995 / +0.875
   * - ``shift``, fast
     - +28.648
     - +0.082
     - +28.648 / +0.284
     - +28.753 / +0.295

Every mode and corner passes. The worst setup path is the top's own, within the packer (``u_packer/record_open``
to ``u_packer/write_data[61]``), and flat timing gives it the same +0.128 ns as the top's sign-off. The worst path
into a partition keeps +0.829 ns, from the core reset synchronizer to the histogram clock gate of
``u_channel0``.

Open misses
-----------

The sign-off's pending list holds one row, the register-input budget above. The top misses the partition's
budget for ``reg_addr``, ``reg_wdata``, ``reg_write`` and ``reg_read`` by 0.244 ns on ``reg_wdata[0]`` of
``u_channel2``, at the slow corner. The budgets were derived from the top of run R21 with 0.15 ns of margin for
the top's variation, and in the builds of release 1.3 the worst register input came 0.1 to 0.4 ns later, moving
from bit to bit over the repair stage's passes. The miss lies inside the block: the top's own sign-off, which
times these paths through the partition's views, and flat timing, which times them through both netlists, pass.
It closes when the budgets are derived again from run R25's top with a margin that covers that spread and both
levels are rebuilt.

These stay open as well:

* Mutant 100 holds the partition's ``band_valid`` pin at its old value for the first cycle of a reset. No port of
  the top shows it, and the top's testbench, which is the partition's too, cannot see the partition's pins.
* Density rules were not run on either level. The sign-off command leaves them out, and the block carries no
  metal fill beyond its filler cells, so the parent's fill and density run must cover the block's area.
