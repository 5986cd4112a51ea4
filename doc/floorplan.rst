Top-level floorplan
===================

The top ``rpk_top`` is laid out from west to east in the order that the data takes: ADC ports, the 2 x 2
cluster of channel partitions, a corridor with the band alignment and the packer, and a memory field of sixteen
SRAM strips. The read engine, with the record buffer, stands in the open ground north of the field, and the
record port leaves it eastward. The floorplan stage
(``flow/rpk_top/floorplan.tcl``) finds every macro and port by name and derives each size below from the
netlist and the macro views, so the numbers follow the design when it changes. The figures in this note are
from the floorplan and placement stages on the trial netlist, with partition views of 677.76 x 680.4 um
written from the partition's placed database. Partition timing there rests on an abstract of a placed,
unrouted block, so every timing figure that crosses a partition is an estimate.

Outline
-------

The core is sized so that standard cells, SRAMs and partition outlines fill 52% of it, and the die is 1.6
times as wide as it is high. The margin between die and core is 21 sites (10.08 um) across and three rows
(11.34 um) up, which keeps the core origin on both the row grid and the track grid. The core's sides are
rounded to whole sites and rows.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Standard cells after scan replacement, synthesis buffers removed
     - 281,330 um2
   * - SRAMs, 16 x 784.48 x 118.78 um
     - 1,490,904 um2
   * - Partitions, 4 x 677.76 x 680.4 um
     - 1,844,568 um2
   * - Core, (sum) / 0.52
     - 3344.16 x 2079.00 um (6.953 mm2)
   * - Die
     - 3364.32 x 2101.68 um, 1.601 to 1

The synthesized netlist ties every tied pin with a cell of its own, 4,715 of them, most on SRAM test pins and
on the reset pins of flops without a reset. The core is sized with them, and then the pins of one SRAM, or of
one module's flops, share a tie cell eight at a time, the kit's fanout limit: 4,098 tie cells fewer (run R07).

From west to east
-----------------

The width is tight. Cluster, corridor and field take 3.28 mm of a 3.34 mm core, so the east region gets what
is left. It must keep 60 um for the east column's channel mouths.
When it would be narrower, the corridor and the spine each give up to a tenth of their width, in proportion,
and the stage stops with an error beyond that. The field is 1.7 mm wide whatever the partition's size, so a
smaller partition makes the width tighter: with the present views the corridor and spine gave 29.3 um, 8.4% of
their width.

.. list-table::
   :header-rows: 1

   * - Strip
     - Width (um)
     - Holds
   * - ADC strip
     - 18.72 (at least 15.36)
     - the west port buffers, and one pair of TopMetal1 straps
   * - Partition cluster
     - 2 x 677.76 + 20.64
     - the four channels
   * - Corridor
     - 183.36 (nominal 200)
     - band alignment, packer, snapshot stations, clock and reset trunks
   * - West memory column
     - 784.48
     - pairs 0 to 3
   * - Spine
     - 137.76 (nominal 150)
     - write bus, read requests and read return between the columns
   * - East memory column
     - 784.48
     - pairs 4 to 7
   * - East region
     - 59.20
     - the east column's channel mouths, record port buffers

Partition cluster
-----------------

Band 0 sits north-west, band 1 north-east, band 2 south-west and band 3 south-east. The south row is
mirrored (MX), so the clock, reset and scan pins of both rows face the open area above and below the cluster.
The two plain channels inside the cluster are 20.64 um (between the columns) and 21.00 um (between the rows)
wide, under the 25 um limit, and hold no rows, so no cell is placed in them. The channel between the columns is
the narrowest over 15 um that puts both columns' east edges at the same place within a routing cell (see the
memory field). The cluster is centred on the core's height, with 349 um of open area above and below.

Top signals cross a partition on Metal5 only. Metal1 to Metal4 are obstructed over each partition, 1 um inside
its edges, so that the partition's pins stay reachable from outside.

Macro obstructions
------------------

The global router of this release blocks the whole area of a macro on Metal5 as soon as the macro's abstract
has obstructions, whatever their shapes. With the abstracts as written, no global route crossed a partition or
an SRAM strip on Metal5, and with only the 32 ``reg_rdata0`` nets left in the design they still ran down the
channel between the partition columns, along the channel between the rows and back up. The router reads the
top's own obstructions shape by shape, and with the same shapes given that way the nets crossed the partition
straight on Metal5.

The floorplan stage therefore reads both macros from run-time copies of their abstracts without obstructions
(under ``build/``), and puts every obstruction shape of the abstracts back as a top-level obstruction over each
placed copy, mirrored for the MX copies. The shapes and the blocked area are those of the abstracts. The
partitions' Metal1 to Metal4 shapes are left to the inset obstructions above. On the same placement the
global-route overflow fell from 6,770 to 461 and the Metal5 capacity seen by the router from 964,600 to
1,835,130 (run R04).

Memory field
------------

The field has two columns of four facing pairs. In each pair the even bank (``u_sram_even``) stands above its
pin channel in R0 and the odd bank (``u_sram_odd``) below it in MX, so both pin edges face the channel. Pairs 0
to 3 fill the west column from north to south and pairs 4 to 7 the east column.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Pin channel
     - 16 routing cells less two pin insets, 16 x 7.2 - 2 x 0.84 = 113.52 um
   * - Pair
     - 2 x 118.78 + 113.52 = 351.08 um
   * - Gap between pairs
     - 2 to 9.2 um, back to back, its rows removed
   * - Field
     - 1568.96 + 137.76 = 1706.72 um wide, 1432.94 um high, centred on the core's height

The global router's cells are 7.2 um squares from the die origin. Each SRAM pin edge lies 0.84 um inside the
routing cell from which its pins are reached, and the partitions' east edges, where most of their pins are,
0.96 um inside theirs. The routing cell that holds a row of pins then lies almost wholly outside the macro and
keeps nearly all its tracks.

Each pair's cells are fenced into its own channel (fences ``u_bank0`` to ``u_bank7``), because the SRAM's read
data, with a limit of 64 fF on each output, must be captured in the channel of its own bank. The shared input
registers sit between the two DIN pins of a bit, which lie at the same x in both strips. The 20 um in front of
each channel mouth, at the corridor for the west column and at the east region for the east column, holds no
rows, so that the buses turning into the channel find free tracks there. Cells stay 2 um away from every macro.

The farthest banks from the read engine are those of pairs 0 and 3, at the west ends of the west column's
northern and southern channels. Their request and return paths set the read latency budget.

Other fences
------------

The snapshot stations are fenced at the two ends of the corridor, the south one above ``snap_in`` and the
north one under ``snap_out``, so that each port path stays short and the 2 mm between them is one register
stage. The AXI slave is fenced under its pins, and the register bridge under the AXI slave, from the corridor's
west edge to the end of the AXI pins. These fences are sized for 35% of their synthesized cells, which leaves
room for the port buffers that join them.

.. list-table::
   :header-rows: 1

   * - Fence
     - Place
     - Holds
   * - ``u_packer``
     - the corridor between the south station and the register bridge, 2 um from the cluster, leaving the
       corridor's east 45 um to the clock trunks
     - packer and band alignment
   * - ``u_read_engine``
     - north of the memory field, from a third of the way across the west column to two thirds of the way
       across the east column, against the core's top edge, sized for 40%
     - read engine, output queue and record buffer
   * - ``u_reg_bridge``, ``u_axil_regs``
     - under the AXI pins
     - register bridge, AXI slave

The bank crossbar has no fence. A fence over the spine pulled its 1,200 cells into one block in the middle of
the spine, where all 512 read-data bits met and the overflow rose to 15,934 (run R05). Free, its write side
settles beside the packer and its return tree in the spine.

The read engine's 3,400 cells do not fit the 60 um east region. Unfenced they spread over the north ground, the
spine and the corridor, and their upright runs filled both (run R04). The record buffer shares the fence because
the read engine's slot release and the packer's record accounting both reach its ring counters in the same
cycle. Placed north of the east column, the fence was 1.5 mm from the packer and those paths missed by 1 ns;
centred on the spine it is within reach of both the corridor and the east edge (run R05).

Pins
----

Every port is placed by name on its edge, four tracks apart: north and south pins on Metal4 (1.92 um), east
and west pins on Metal3 (1.68 um).

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Place
   * - ``adc0_data`` to ``adc3_data``
     - west
     - level with the west partition's own ADC pins in each row, the east copy's bits interleaved
   * - ``rec_data``, ``rec_valid``, ``rec_last``, ``rec_ready``
     - east
     - level with the middle of the read engine's fence
   * - ``s_axi_*``
     - north
     - from 20 um east of the corridor over the west column, above the AXI slave's fence
   * - ``snap_out``
     - north
     - over the corridor, bit 0 westmost
   * - ``snap_in``
     - south
     - over the corridor, each bit straight below the same bit of ``snap_out``
   * - ``clk``, ``cfg_clk``, ``rst_n``, ``cfg_rst_n``
     - south
     - just east of ``snap_in`` in the corridor, eight tracks apart
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - south
     - centred under the cluster's inner channel, next to the south row's scan pins

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
     - Joins
   * - Metal1
     - 0.44 um rails on every row
     - TopMetal1 by via stacks
   * - TopMetal1
     - 4 um, VDD and VSS 6 um apart, pitch 75.6 um, vertical; none over a partition
     - Metal1 rails, SRAM Metal5 straps, TopMetal2
   * - TopMetal2
     - 4 um, VDD and VSS 6 um apart, pitch 75.6 um, horizontal; the block's supply pins
     - TopMetal1, and the partitions' TopMetal1 straps
   * - Metal5 over each SRAM
     - 3 um, centred 14 um (VDD), 29 um (VSS), 60 um (VDD) and 75 um (VSS) from the pin edge
     - the SRAM's Metal4 stripes below, TopMetal1 above

The SRAM's VDD stripes cover only the band 0 to 38.8 um from its pin edge and VDDARRAY the band from 45.5 um to
the far edge, so each strip has one VDD strap in each band. The pattern is mirrored for the MX strips.
VDDARRAY is tied to VDD. No TopMetal2 line is wider than 5 um, and the pairs stand 6 um apart all the same,
so the wide-line spacing rule cannot arise. The partitions' straps run on TopMetal1, so the top's TopMetal1
straps are kept off them and the top joins them from TopMetal2 alone. Routing blockages on TopMetal1 stand over
the partitions while the grid is built and are removed afterwards.

Placement
---------

The global placer of this release diverges once the bank pairs' fences close the pin channels to the rest of
the design, and it adds every placement blockage to the fixed area of each fence. Keep-outs are therefore made
by removing rows, and the placement stage (``flow/rpk_top/place.tcl``) runs in two steps:

1. The pin channels lose their rows and the bank fences are set aside. Everything is placed, the snapshot
   stations and the AXI slave in their fences.
2. The channel rows come back with the bank fences. Each bank cell is put on the middle line of its own
   channel, a cell that meets an SRAM pin at the mean x of those pins and the rest at the mean x of the pair's
   cells already put, so that the logic outside does not draw them to the channel mouths. Legalization inside
   the fence spreads them along the rows. A second global placement of the bank pairs alone, with the other
   cells fixed, diverged as well.

Port buffers, the reset trees, design repair and setup repair at the slow corner follow, each followed by
legalization.

Each synchronized reset gets a designed tree before design repair. Its loads are grouped by fence, and outside
fences by 400 um tiles, and each group gets a ``sg13g2_buf_8`` at the centroid of its pins, fed from the
synchronizer by a trunk of its own with a ``sg13g2_buf_8`` every 350 um. Design repair then splits each group's
net to the fanout limit. The core reset has 17 groups and 103 buffers. Without the tree, repair built a chain
of small buffers 6.3 ns long to the read engine, which missed its recovery check (run R05). A trunk buffer
within a quarter step of its leaf is left out, since it would drive only the leaf.

Each partition signal pin gets a ``sg13g2_buf_4`` of its own 6 um outside the pin, which drives the pin or is
driven by it, so that every long wire on a partition net hangs on a standard cell. Design repair had left every
net on a partition pin as it was: ``reg_wdata[31]`` reached all four partitions from one flop of the register
bridge with 0.81 pF, and partition outputs reached the corridor with slews of 3.5 ns (run R07).

The pins that face the plain channel inside the cluster (the east copies' ADC pins and the west copies' east
pins) get their buffer beyond the neighbouring partition instead, on the pin's own track, because the channel
has no rows. Legalized to the channel's end, the east copies' ADC buffers drove 0.35 pF back to their pins and
missed flat timing by 0.198 ns (run R09). The wire now crosses the neighbour straight on Metal5.

The crossbar's 120 nets into the bank pairs get designed trees, each rooted in a ``sg13g2_buf_8`` beside its
driver:

* Write data and byte masks, whose loads spread along the whole channel: the root feeds one buffer 3 um inside
  the west end of every level's west channel, which drives the loads there and a buffer 3 um inside the east
  end of the level's east channel. Each channel half is so entered at its outer end, opposite the spine where
  the read return leaves it.
* Rows and selects, whose loads stand by the address pins in the middle of each strip and whose drivers stand
  in the spine or north of it: the root feeds one buffer per level in the spine, which feeds one buffer per
  group of at most eight loads of each pair, at the group's centroid. Entered from the outer ends, the east
  pairs' selects ran 2.9 mm for 0.6 mm of distance (run R07).

Left to design repair, these nets became buffer chains whose routed wires ran far from their global routes, and
the worst missed setup by 2.556 ns (run R06).

Repair buffers and tie cells join the fence of their module, or of the one fence whose cells they serve, and a
fenced cell that repair left outside its fence is moved a row inside it first. A buffer joins a fence only by
the groups it serves, never by its name, because repair names a repeater after its load's module: the snapshot
bus's 162 repeaters were all pulled into the north station's fence and left 1.9 mm of wire unbuffered (run R06).
The field trees' buffers and the designed clock cells join no fence after their stage has placed them. Setup repair strings chains of buffers
on some side paths of the read engine and then fails on them, so every rebuffer cell that drives exactly one
other is removed again after it.

Placed figures
--------------

These figures are from ``make top-place`` in run R05, version e, with the scan chains stitched (slow corner for
setup, fast for hold, ideal clocks, 5% derates and the locked uncertainties, parasitics estimated from
placement).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells as placed and stitched
     - 17,853 (312,661 um2)
   * - Utilization
     - 52.5%
   * - Setup WNS and TNS, slow corner
     - -0.21 ns, -2.32 ns
   * - Hold WNS before the clock tree
     - -0.57 ns (SRAM input hold, which the early SRAM branch is for)
   * - Global route overflow after five rip-up passes
     - 33 (Metal4 23, Metal2 8, Metal5 2)

Metal2 keeps 55% of its tracks at global route, against the stock 35%, because it is one of the two upright
layers and every bus that turns between the cluster, the north ground and the pin channels runs upright in the
corridor or the spine. With 35% the corridor overflowed by one track in most of its routing cells level with the
north row. A margin for the corridor and spine alone wrapped the capacity of routing cells at the macro edges
(GRT-0114), so the margin applies everywhere.

.. image:: images/rpk_top_placed.png

The picture is drawn by the report stage (``flow/rpk_top/layout_image.py``) from the same run, with cell and
macro outlines in grey and fences in orange.

Scan chains
-----------

Chains 0 to 7 are the partitions' own and run from the top's ports straight through the partitions' scan pins,
as the RTL connects them. The top's flops are stitched by location after placement
(``flow/rpk_top/scan_stitch.tcl``). The flops are visited in horizontal bands from north to south, alternately
west to east and east to west, with the band edges in the gaps between the SRAM pairs and at the field's north
and south edges. A chain then moves from one bank channel to the next only beyond the ends of the memory
columns, never across a strip. Inside a band the flops go in columns 20 um wide, up one and down the next.

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Flops
   * - 8, 9, 10
     - ``scan_in[8]`` to ``scan_in[10]``, ``scan_out[8]`` to ``scan_out[10]``
     - ``clk``
     - 897 each (2,691 in all)
   * - 11
     - ``scan_in[11]``, ``scan_out[11]``
     - ``cfg_clk``
     - 102

The ``clk`` flops are cut into three chains of equal length in band order. A chain whose last flop would be a
reset synchronizer's first stage swaps its last two flops, so that no chain carries that stage straight to a
port. Every scan enable is connected to the output of the ``scan_en`` port buffer, and design repair then
buffers the enable and the chain ends. Every scan port meets a buffer of its own beside its pin. The top's own
chains are stitched after the port buffers go in, and four of their ports had none (run R06).

SRAM clock plan
---------------

All SRAM clock pins lie at x = 386.4 um of their strip, so the two clock pins of a pair face each other across
the middle of its channel. The SRAM branch of the ``clk`` tree therefore needs only eight taps, one in the
middle of each channel: a trunk leaves the corridor through the spine, splits west and east along each level,
and drops one buffer at x = column + 386.4 um for both SRAMs of the pair. The branch is balanced by symmetry and
is kept apart from the register tree, which it leads by an offset *t*.

.. list-table::
   :header-rows: 1

   * - Bound
     - Slow corner
     - Fast corner
   * - Lower, DIN and A_BM hold of 1.03 to 1.11 ns at slow and 0.41 ns at fast
     - 0.9 ns
     - 0.35 ns
   * - Upper, the capture register's hold against the earliest read data (5.15 ns at slow, 1.88 ns at fast,
       less the 5% early derate)
     - about 4.7 ns
     - about 1.7 ns
   * - Upper, setup at the SRAM inputs (0.85 ns at most) from registers in the same channel
     - about 5.3 ns
     - not binding

A buffer stage is about 2.4 times slower at the slow corner than at the fast one, so an offset of 0.9 ns at
slow leaves only about 0.38 ns at fast. We aim for *t* between 1.0 and 1.3 ns at slow, which gives about 0.4
to 0.55 ns at fast, inside both bounds at both corners. The trunk is designed with the register tree, so that port registers
stay within 300 ps of the register group's mean.

Clock tree as built
-------------------

The clock tree stage (``flow/rpk_top/cts.tcl``) builds the ``clk`` tree from designed branches and lets the tree
builder work only under taps. The SRAM and partition clock pins are taken off ``clk`` first.

* SRAM branch: from the south clock pin a path of ``sg13g2_buf_8`` every 350 um runs east under the memory
  field and up the middle of the spine. There it splits into a north and a south half, one buffer per level in
  the spine and one leaf in the middle of each pin channel, which drives the two clock pins of its pair.
* Register taps: a root buffer beside the pin feeds a second spine tree of the same shape, whose eight leaves
  are the taps of the bank pairs' registers, a path to the centroid of each of the read engine's fence and the
  two snapshot stations, which hold the port registers, and a path up the corridor to the centroid of the other
  top registers, the twelfth tap. The tree builder builds a tree under each tap alone, with clusters of at most 8
  sinks, so that the trees of the bank pairs stay inside their channels.
* Partition taps: each partition clock pin has its own path from the pin, along the open ground below the
  cluster for the south row and up the corridor and across the top of the cluster for the north row.
* ``cfg_clk``: its registers (the AXI slave and its reset synchronizer) all stand in the AXI slave's fence and
  get a tap at their centroid, reached from the ``cfg_clk`` pin up the corridor 50 um west of the other
  registers' trunk, with delay in front of it. Left to the tree builder from the south pin, the tree's upper
  buffers were pulled into the fence and the ``cfg_clk`` registers came out 0.38 ns after the ``clk`` mean (run
  R07). The reset synchronizer had stood beside its pin in the south, 1.9 mm from the tree, with a clock slew
  of 414 ps (run R06).

The tree builder holds its leaf clusters to 8 sinks, but not its root level, whose buffers drove 16 under two
bank taps (run R06). Every clock net with more than 8 loads is split by position into groups of at most 8,
each behind a buffer of its own, before the delays are matched. The tree builder's dummy loads are not used.
Its buffers are ``sg13g2_buf_2`` at the leaves and at most ``sg13g2_buf_8`` above them. With
``sg13g2_buf_16`` allowed it used 297 of them, which drew 9.4 of the top's own 51.5 mW (run R22).

Clock gates
~~~~~~~~~~~

Each bank unit has a clock gate for data-in and the byte masks, and the read engine one for each output-queue
entry, all ``sg13g2_slgcp_1`` behind ``rpk_clock_gate`` with ``scan_en`` as the test enable. The tree builder
builds a tree under each gate, with ``sg13g2_buf_2`` leaves, since the gate is a size-1 cell. In run R24 the
gates were instead copied until each copy drove at most six registers with no buffer below it. The queue
entries' flip-flops stand by bit position, so six of one entry spread over about 60 by 100 um, and their clock
slew reached 243 ps at typical against the limit of 150 ps.

A gate and its tree delay the registers by 0.5 ns or more at slow. The gates of each unit therefore hang from a
tap of their own beside the unit's register tap, driven from the same net, and the gated registers are matched
by delay like any other tap. As sinks of the unit's register tap they would have pulled the tap's mean late and
left the unit's free registers, the ends of the path from ``record_open`` to the bank addresses, early against
the packer's tap. The enable of the data-in gate comes from a register in the crossbar, loaded a cycle ahead of
the write, so that it has a whole cycle to reach the gate.

Clock wires are estimated with Metal4's resistance and capacitance rather than the kit's estimate for clock
wires, which made the wire-heavy taps 0.3 to 0.4 ns later than they came out routed, while the snapshot
stations, whose taps are mostly delay buffers, came out as estimated (run R07). The stations, matched to the
kit's estimate, ended 0.40 ns after the routed mean in run R06.

Delay is then matched on latencies read with propagated clocks, as the mean of early and late arrival at the
slow corner. The delay is made of chains of ``sg13g2_buf_2`` rather than delay cells, whose delay changed far
less between the corners than that of the branches: in a first version with delay cells the partitions'
registers led the mean by 0.37 to 0.52 ns at fast. The taps are padded to the latest one, the
SRAM branch is padded until it leads the register group's mean by 1.15 ns, each partition tap until the pin's
arrival plus the partition's insertion delay (the mean of its view's minimum and maximum clock tree paths, 1.277
ns at slow and 0.560 ns at fast) meets the mean, and ``cfg_clk`` until its mean meets that of ``clk``. Padding
that feeds a tap in a bank channel joins that channel's fence, so that legalization keeps it together.

The constraints are then read again with ``::clock_tree_built`` set, so that the port budgets count from the
register group's mean, and setup and hold are repaired. Every tap is then read again after the last
legalization, and a tap later than the mean by more than the tolerance loses delay buffers of its chain, nearest
the tap first: after the first matching, legalization had left the south station 0.35 ns late (run R07). The
report stage (``flow/rpk_top/cts_report.tcl``)
gives these figures, from run R05, version e:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - ``clk`` register group (2,679 registers), latency and mean
     - 3.060 to 3.520 ns, mean 3.248 ns
     - 1.403 to 1.850 ns, mean 1.626 ns
   * - Register skew, and the register farthest from the mean
     - 0.461 ns, 0.272 ns
     - 0.447 ns, 0.224 ns
   * - Registers on ``clk`` port paths (247), farthest from the mean
     - 0.078 ns
     - 0.223 ns
   * - SRAM clock pins ahead of the register mean
     - 1.150 to 1.174 ns (bounds 0.9 and about 4.7)
     - 0.555 to 0.574 ns (bounds 0.35 and about 1.7)
   * - Partition registers (clock pin plus the view's insertion delay) against the mean
     - +0.025 to +0.126 ns
     - -0.190 to +0.021 ns
   * - ``cfg_clk`` mean (102 registers) against the ``clk`` mean
     - 3.218 against 3.248 ns
     - 1.593 against 1.626 ns
   * - Setup WNS and TNS
     - -0.040 ns, -0.049 ns
     - +1.807 ns, 0
   * - Hold WNS and TNS
     - +0.246 ns, 0
     - -0.061 ns, -3.754 ns
   * - Global route overflow after five rip-up passes
     - 500
     -
   * - Cells after the tree and repair
     - 18,894 (341,543 um2)
     -

The SRAM offsets sit inside both bounds at both corners, and the port registers within 300 ps of the mean. In
run R04 one tap served the read engine, the snapshot stations and all other registers outside the bank
channels, and the record port's registers came out 0.72 ns after the mean. Delay is matched at the slow corner
only, and at the fast corner the south row's partitions lead the mean by up to 0.19 ns. The ``cfg_clk``
registers spread over 0.69 ns at slow, since the AXI slave and the bridge's ``cfg_clk`` side hang from one
tree of the tree builder.

Routing
-------

The top is laid out with the abstracts that it is signed off with: the kit's SRAM LEF as it is and the
partition's abstract from its routed database. The global router of this release, though, blocks a macro's
whole area on Metal5 once its abstract obstructs Metal4 below, and then routes nothing over the partitions and
the SRAMs on Metal5 (run R07). The stages up to global routing therefore read copies of both abstracts without
obstructions, named apart (``*_working``), and every obstruction shape of the true abstracts stands as a
top-level obstruction over each placed copy, so that the router sees each shape where it is. The detailed
route stage then reads the true abstracts, swaps every macro instance to them and removes the stand-ins, and
keeps the global routes. The router's Metal5 resources over the partitions are 596,266 with the copies and
2,356 with the true abstracts, and over the SRAMs 437,236 and 0.

The route stages (``make top-route``) start from the clock tree database:

* Global route (``flow/rpk_top/global_route.tcl``). The fences are removed first, since the placement is done.
  Each SRAM's tied test pins then share their tie cells again eight at a time in their order along the strip,
  each tie cell moving to the middle of its pins, so that no tie net runs far along a pin row (up to 783 um
  before, run R14). The partition protects its own inputs with a diode beside each pin, and its abstract
  states every pin's gate and diffusion area, so the top's antenna checks and repair judge the nets that cross
  its edge. A gate that a partition output drives still gets a diode beside it, because the driver's diffusion
  joins a top net only at the pin's layer. The scan enable is repaired with the test controls free, on
  placement parasitics, so that it no longer hangs on one buffer. Every Metal4 gap that runs an SRAM strip's
  full height between its obstruction stripes and supply pins is closed by an obstruction of its own, since
  the strips must not be crossed below Metal5. Then global routing with 30 rip-up passes, design, setup and
  hold repair (hold with the test controls free, so that the shift paths are repaired too), and antenna
  repair.
* Detailed route (``detail_route.tcl``), after the swap to the true abstracts, on Metal2 to Metal5, at most 30
  passes, and up to three antenna rounds of 20 passes.
* ECO (``eco_route.tcl``): every net that the router's last report marks loses its wires and is routed again
  alone, in up to three rounds.
* Repair on the extracted wires (``eco_repair.tcl``): extraction at the sign-off's RC corners, with the
  technology LEF's cut resistances and the capacitance scaled by 1.12 at slow and 0.88 at fast; up to three slow
  passes of design, setup and hold repair and one fast pass of hold repair, each followed by legalization of the
  new and resized cells alone and the routing of the changed nets. Global routing already takes the routed
  wires' tracks out of its capacity, so the changed nets are routed without the layer adjustments, which would
  take them a second time: with them, six nets of a pass went round the west partitions, 2 mm longer than their
  spans (run R18). Every step is a session of its own with one
  corner loaded, and no session that extracts routes or writes a database, since the router cannot read the
  extractor's rewritten wires (``DRT-1010``, run R08). The repair at global route holds only on estimated wires:
  extracted Metal5 buses carry 1.65 times the estimate's capacitance, mostly coupling (run R08).
  Each slow pass first sizes up the driver of every net over its limits on the extracted wires, and every
  driver whose output edge is slower than 0.8 ns at slow on a path within 0.5 ns of failing. Such a driver
  without a larger size (``o21ai_1``, ``nand3_1``) gets an ``sg13g2_buf_4`` beside it for its loads more than
  50 um away. The worst path of runs R12 and R14 ran through one such gate driving a long wire at over 1.3 ns
  of slew, and a register driving a long wire at 0.93 ns put ``band_enable`` of ``u_channel3`` 0.42 ns later
  in run R14 than in run R12. Each slow pass also judges every partition input against the partition's own
  budget, counted from the partition's reference register as the hand-off's budget table counts it, and sizes
  up every driver on the worst path into an input within 0.1 ns of its budget. The top's own slack at such a
  pin is timed against the partition's view and can read more room than the budget: ``band_enable`` of
  ``u_channel3`` came 0.233 ns over its budget in run R17 at more than 0.5 ns of the top's own slack. Another
  slow pass follows while the inputs over their budgets fall. The last session, the fast pass, adds the diodes
  that an antenna margin of 20% asks for, since the kit's deck read one gate of run R14 at 208 where
  ``check_antennas`` passed it. It then takes off the diodes that put a net over its fanout limit, one at a time
  and each only while ``check_antennas`` still passes the net, and routes those nets again (run R14). A net
  still over its limit, because the diodes that it keeps are needed, is split: the half of its gates farthest
  from the driver, each with its nearest diodes, moves behind an ``sg13g2_buf_4`` at the farthest gate that
  stays, so that the long wire hangs on the new buffer (run R18). Each session's antenna rounds end with a cut:
  a gate that three rounds of diodes leave over the limit gets an ``sg13g2_buf_4`` halfway to its driver, which
  halves the wire that it sees. The router joins a diode wherever the net is nearest, so a diode can stand
  beside its gate and still join it only above the layer that breaks the rule: ``reg_rdata0[19]`` ran 548 um to
  one gate at 256 times its area on Metal4, and 116 diodes in three rounds left it there (run R18). Only the
  last session stops on a violation left, since every later session runs the rounds again over every net.
* Fill with plain fill cells, the final database, DEF, netlist and SPEF (``final.tcl``), and the GDS with the
  SRAMs' and the partition's layouts (``stream.py``).

In run R06 global routing ended with no overflow, detailed routing with 8 markers, and the ECO with none. The
routed wires of several write-bus and register-port nets came out far longer than their global routes, and
the extracted top missed setup, hold and the slew and capacitance limits on them. The designed field trees,
the partition pin buffers and the repair stage on extracted wires closed them (runs R07 to R09). In run R10 the
extracted top has +0.135 ns of setup slack at slow and +0.081 ns of hold slack at fast before sign-off.

.. image:: images/rpk_top_routed.png

Checks
------

``scripts/check_top_floorplan.tcl`` holds the placed top to these targets: utilization, outline, the cluster's
orientation and plain channels, the memory field's orientation and channels, keep-outs and bank fences, pin
sides, the snapshot pins' corridor and order, routing layers (ports, wires and the global route guides), the
power grid (supply pins, TopMetal2 spacing and the SRAM band straps) and the scan chains. Each chain is followed
from its ``scan_in`` port through buffers, flops and partitions to its ``scan_out`` port. Chains 0 to 7 must pass
through a partition alone, chains 8 to 10 hold ``clk`` flops and chain 11 ``cfg_clk`` flops, at most 1,250
each, every top scan flop must be in exactly one chain, and no chain may end on a reset synchronizer's first
stage. ``make top-check`` runs it on the stitched top.
