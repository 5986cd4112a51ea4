Top-level floorplan
===================

The top ``rpk_top`` is laid out from west to east in the order that the data takes: ADC ports, the 2 x 2
cluster of channel partitions, a corridor with the packer and the crossbar's write side, a memory field of
sixteen SRAM strips, and the read engine beside the record port. The floorplan stage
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

Cells added at placement (port buffers, repair and tie cells) raised the utilization to 52.5%.

From west to east
-----------------

The width is tight. Cluster, corridor and field take 3.28 mm of a 3.34 mm core, so the east region gets what
is left. It must keep 60 um for the read engine and for the vertical run of the east column's read return.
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
     - band alignment, packer, crossbar write side, snapshot stations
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
     - read engine, output queue, record port buffers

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
stage. The AXI slave is fenced under its pins. These fences are sized for 35% of their synthesized cells,
which leaves room for the port buffers that join them.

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
     - centred on the core's height, beside the read engine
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

Port buffers, design repair and setup repair at the slow corner follow, each followed by legalization. Repair
buffers and tie cells join the fence of their module, or of the one fence whose cells they serve, and a fenced
cell that repair left outside its fence is moved a row inside it first. Setup repair strings chains of buffers
on some side paths of the read engine and then fails on them, so every rebuffer cell that drives exactly one
other is removed again after it.

Trial placement
---------------

These figures are from the trial run of ``make top-place`` (slow corner for setup, fast for hold, ideal clocks,
5% derates and the locked uncertainties, parasitics estimated from placement).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Top cells at synthesis, SRAMs and partitions aside
     - 11,382
   * - Cells as placed
     - 17,837 (313,352 um2)
   * - Utilization
     - 52.5%
   * - Setup WNS and TNS, slow corner
     - -0.14 ns, -0.37 ns
   * - Hold WNS before the clock tree
     - -0.50 ns (SRAM ``A_DIN`` hold, which the early SRAM branch is for)
   * - Global route overflow after five rip-up passes
     - 6,494

The worst setup paths end on the read engine's output register ``rec_data``: the head-entry select fans out
across the 8-entry output queue, and a weak AND-OR gate of the 8:1 select drives a long wire in the 59 um east
region. The congestion estimate lies over the cluster (about half of it), where the top routes on Metal5 alone
between the partitions' via pads, and over the west column (a third), where read-data nets still cross the
strips vertically after five rip-up passes, on layers that the SRAMs block.

.. image:: images/rpk_top_placed.png

The picture is drawn by the report stage (``flow/rpk_top/layout_image.py``) from the same run, with cell and
macro outlines in grey and fences in orange.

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

Checks
------

``scripts/check_top_floorplan.tcl`` holds the placed top to these targets: utilization, outline, the cluster's
orientation and plain channels, the memory field's orientation and channels, keep-outs and bank fences, pin
sides, the snapshot pins' corridor and order, routing layers (ports, wires and the global route guides) and the
power grid (supply pins, TopMetal2 spacing and the SRAM band straps).
