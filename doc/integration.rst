Integration notes
=================

``rpk_top`` goes into the recorder chip as one hard block of 3364.32 x 2101.68 um. It holds sixteen 256x64
SRAMs and four copies of the channel partition ``rpk_channel``, runs at 140 MHz on ``clk`` and serves its
AXI4-Lite port on ``cfg_clk``. Ports and registers are described in the interface description, and the
behaviour in the specification.

Release 1.1 comes from run R17, one ``make signoff`` from a clean checkout of commit 73a7a6f. Both levels
passed the sign-off command: the partition with +0.400 ns of setup slack at the slow corner and
+0.085 ns of hold slack at the fast corner, the top with +0.035 ns and +0.083 ns, and flat timing
across both levels with +0.035 ns and +0.083 ns. One run of the testbench shows a fault of the
frozen RTL in the packer (see the open misses below), so the block is not signed off as a whole.

Figures marked R17 come from run R17, and the views and the figures marked *hand-off* were written by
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

.. list-table:: Worst slack between the clocks in ``func`` mode (ns, hand-off of run R12)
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
set at the fast corner. They come from run R12 and were not measured again on the layouts of release 1.1. Beyond the late one the AXI slave's ready flops (``s_axi_arready``, with ``s_axi_wready``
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
     - Mean of the top's registers (R17)
     - Register the budgets count from, late and early arrival (hand-off)
   * - ``clk``
     - slow
     - 3.104
     - ``u_read_engine/entry_data[6][15]``, 3.260 and 2.949
   * - ``clk``
     - typical
     - 1.933
     - ``u_read_engine/entry_data[6][57]``, 2.030 and 1.836
   * - ``clk``
     - fast
     - 1.289
     - ``u_read_engine/entry_data[5][58]``, 1.353 and 1.224
   * - ``cfg_clk``
     - slow
     - 3.245
     - ``u_axil_regs/request_channel``, 3.408 and 3.083
   * - ``cfg_clk``
     - typical
     - 2.014
     - ``u_axil_regs/request_wdata[5]``, 2.115 and 1.914
   * - ``cfg_clk``
     - fast
     - 1.354
     - ``u_axil_regs/request_wdata[20]``, 1.421 and 1.286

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
timing. Its port registers sit within 134 ps of the register mean at the slow corner, 79 ps at typical and 56 ps
at fast (R17), inside the 300 ps that the budgets allow for.

Pin order
---------

Every pin is 0.2 um wide. Pins on the north and south edges are on Metal4, those on the west and east edges on
Metal3. Offsets run from the block's south-west corner, along x on the north and south edges and along y on the
west and east edges. The hand-off holds every position in ``pins/rpk_top_snapshot_pins.txt`` and, for the
whole top, in the LEF abstract.

.. list-table:: Top pins (hand-off of run R12)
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

.. list-table:: Partition pins (hand-off of run R12)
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

.. list-table:: Static IR drop (R17)
   :header-rows: 1

   * - Level
     - ``VDD``
     - ``VSS``
   * - ``rpk_channel``
     - 0.116%
     - 0.102%
   * - ``rpk_top``
     - 0.111%
     - 0.133%
   * - Sum
     - 0.227%
     - 0.234%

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

.. list-table:: Partition budgets in ``func`` mode (ns from the partition's ``clk`` pin, hand-off of run R17)
   :header-rows: 1

   * - Pins
     - Check
     - Top, worst copy
     - Partition
     - Margin
   * - ``adc_data``
     - max, slow
     - 5.803 (``u_channel1``)
     - 5.951
     - +0.148
   * - ``adc_data``
     - min, slow / fast
     - 1.200 / 0.499
     - 1.100 / 0.293
     - +0.099 / +0.207
   * - band outputs
     - max, slow
     - 0.005 (``u_channel2``)
     - 0.201
     - +0.196
   * - band outputs
     - min, slow / fast
     - -1.177 / -0.527
     - -1.450 / -0.643
     - +0.273 / +0.115
   * - ``band_enable``
     - max, slow
     - 3.724 (``u_channel3``)
     - 3.490
     - -0.233
   * - ``band_enable``
     - min, slow / fast
     - 2.167 / 0.871
     - 1.498 / 0.691
     - +0.669 / +0.181
   * - ``rst_n``
     - max, slow
     - 4.559 (``u_channel0``)
     - 4.992
     - +0.433
   * - ``rst_n``
     - min, slow / fast
     - 2.485 / 1.012
     - 1.638 / 0.831
     - +0.847 / +0.182
   * - register inputs
     - max, slow
     - 4.782 (``u_channel2``)
     - 5.309
     - +0.528
   * - register inputs
     - min, slow / fast
     - 2.327 / 0.933
     - 1.442 / 0.635
     - +0.885 / +0.298
   * - ``reg_rdata``
     - max, slow
     - 2.024 (``u_channel2``)
     - 2.631
     - +0.607
   * - ``reg_rdata``
     - min, slow / fast
     - -0.170 / -0.150
     - -1.102 / -0.295
     - +0.932 / +0.145

The partition was signed off with an ``sg13g2_buf_4`` driving each input and 0.5 pF on each output. At the top
every partition signal pin has an ``sg13g2_buf_4`` of its own, except ``rst_n``, which a reset tree buffer
drives. The buffer stands just outside the pin, or, where the pin faces the plain channel inside the cluster,
beyond the neighbouring partition on the pin's own track. The inputs reach the partitions with transitions of up
to 0.258 ns (``adc_data``), 0.492 ns (register inputs) and 0.526 ns (``rst_n``). The band outputs drive up to
0.217 pF and ``reg_rdata`` up to 0.265 pF, inside the 0.5 pF that the partition was signed off with (R17). The
budget files give each input its transition at the pin rather than a driving cell, since the wire sets it. The
test inputs and ``scan_out`` are untimed in ``func`` mode, and ``rst_n`` in ``shift`` mode.

Every margin but one is positive. The top gives ``band_enable`` of ``u_channel3`` 0.233 ns more than the
partition's budget: the packer's ``band_enable[3]`` register, an ``sdfrbpq_1``, drives 0.189 pF at 1.19 ns of
slew, and the repair stage's rule for slow drivers passes it over, since the top's own path, timed against the
partition's view, keeps more than 0.5 ns. The partition's own path from that pin keeps +0.538 ns under its
budget, and flat timing, which times the partition's paths as they are, passes.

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

.. list-table:: Flat timing with both levels' SPEF (ns, hand-off of run R17)
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
     - Into the partitions, setup / hold
     - Out of the partitions, setup / hold
   * - ``func``, slow
     - +0.035
     - +0.257
     - +0.244 / +1.208
     - +2.513 / +0.652
   * - ``func``, fast
     - +1.579
     - +0.083
     - +2.278 / +0.452
     - +5.287 / +0.214
   * - ``shift``, slow
     - +26.660
     - +0.257
     - +26.660 / +1.099
     - +26.875 / +0.652
   * - ``shift``, fast
     - +28.639
     - +0.083
     - +28.639 / +0.285
     - +28.689 / +0.214

Every mode and corner passes. The worst setup path is the top's own, inside the packer (``u_packer/record_open``
to ``u_packer/write_data[46]``), and flat timing gives it the same +0.035 ns as the top's sign-off. The worst
path into a partition keeps +0.244 ns.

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

* Antennas behind two partition pins. The kit's antenna deck, with a diode counted only where it is joined at
  the layer in question, finds the hold buffer behind ``reg_write`` of ``u_channel3`` at 314.5 and of
  ``u_channel1`` at 202.7, against a limit of 200 (R17). The pin's diode was legalized 37 um from the pin and is
  joined above Metal3. The deck as shipped and the sign-off command's antenna check pass them. The parent's own
  antenna run on the merged GDS must take these two gates as known.
* The partition's ``band_enable`` budget is 0.233 ns short of what the top gives ``u_channel3`` (see the
  partition budgets above). Flat timing passes. A partition rebuilt from its own constraints keeps this margin
  on that path only through its slack.
* ``u_bank_xbar/slow_edge_buffer7097`` drives eight gates and an antenna diode, one over Liberty's fanout limit
  of 8 if the diode is counted. The sign-off's electrical check leaves diodes out and passes it.
* Density rules were not run on either level. The sign-off command leaves them out, and the block carries no
  metal fill beyond its filler cells, so the parent's fill and density run must cover the block's area.
