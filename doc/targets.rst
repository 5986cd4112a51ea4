Layout targets outside sign-off
===============================

Some targets of the specification concern the shape of the finished layout, and the sign-off command does not
measure them. We hold the databases and GDS of each level to them with three scripts, and each prints a PASS or
FAIL line per target and exits with an error on any failure or missing input.

* ``scripts/check_targets.tcl`` reads the placed and the final database in OpenROAD (utilization on the placed
  one, then outline, partition channels, pin sides, snapshot pin order, supply layers, and whether the clock
  slew needs a measurement of its own on the final one).
* ``scripts/check_tm2_spacing.py`` measures TopMetal2 spacing on the GDS in KLayout.
* ``scripts/check_ir_shares.py`` adds the static drops that sign-off reported for the two levels.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Partition
     - Top
   * - Utilization
     - 58%
     - 52%
   * - Outline
     - near-square, long side at most 1.05 times the short one
     - 1.6 to 1 within 0.02, long side east-west
   * - Plain channels between partitions
     -
     - at most 25 um
   * - Pin sides
     - ADC west, band outputs and register port east, clock, reset, band enable and test north
     - as in the top-level floorplan, section Pins
   * - Snapshot pin order
     -
     - ``snap_in`` south and ``snap_out`` north, bit 0 westmost, each bit east of the one before
   * - Supply layers
     - Metal1 rails, TopMetal1 straps and supply pins
     - Metal1 rails, TopMetal1 and TopMetal2 straps, Metal5 straps over the SRAMs, supply pins on TopMetal2
   * - TopMetal2 spacing (TM2.bR)
     - 5 um where a line wider than 5 um runs beside another for over 50 um
     - the same
   * - Static IR drop
     - share 1.5% per rail
     - share 1.5% per rail, and the two levels together at most 3% per rail

Utilization is judged as the specification defines it (section Utilization), on the placed database:
``3_6_place_repair.odb`` for the partition and ``3_scan.odb`` for the top, the last databases before the clock
tree. Every cell counts but fill (LEF class CORE SPACER), and at the top the SRAMs and the partition outlines
count too. The final figure is printed on a ``REPORT utilization_final`` line with the cells and points added
since placement, and is not judged. The utilization check also fails when the placed database holds another
design or another core than the final one, has no standard cells, has an unplaced instance or already holds
fill.

A via stack leaves small pads on the layers that it passes (DRCFILL shapes in the database). Any such shape
shorter than 10 um on both sides is taken as a pad, and every other supply shape must lie on a layer of the plan.
Supply nets must carry no wires from the signal router.
A Metal5 strap belongs to an SRAM when at least nine tenths of it lie over the SRAM, and every SRAM must carry a
strap of each supply net.

TopMetal2 is found by its name, ``TopMetal2.drawing``, in the kit's KLayout layer properties (134/0). The
script merges the layer, takes the parts wider than 5 um by shrinking and growing it by 2.5 um, and measures
each edge of the merged layer that faces such a part within 20 um. A pair counts where the two edges overlap by
more than 50 um, and the closest such pair is reported whether or not it is under 5 um. Shielding is off,
because each wide part lies on its own line and would hide every neighbour. Edges that are not both horizontal
or both vertical fail the check, since the measurement does not judge them.

The IR figures are the worst static drop per rail in each level's sign-off report. The report must list the
final database among its inputs with the same checksum, and each figure must agree with the percentage in the
solver's log for that rail. The sum per rail is judged only when both levels are given.

What is not measured again
--------------------------

* Signal wiring above Metal4 in the partition and above Metal5 at the top is counted by the sign-off routing
  check (its top layer item), so the script prints N/A for it.
* Each level's drop against its own 1.5% share is judged by the sign-off ir check under the specification's
  limit, so the script prints the figures and judges only the sum.
* The requirements ask for our own clock slew measurement only where an SDC limits clock-path slew with
  ``set_max_transition -clock_path``. None of ``constraints/*.sdc`` does, so the script prints N/A. If one
  does, the script fails until that measurement is written.

Results
-------

Both levels were checked with ``make targets-channel`` and ``make targets-top`` on the databases and GDS of their
last full runs (the partition of run R03, the top of run R06), with the reports of their sign-off runs in R06.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Die
     - 677.76 x 680.40 um, 461,148 um2
     - 3364.32 x 2101.68 um, 7,070,724 um2
   * - Outline
     - 1.0039 to 1, pass
     - 1.601 to 1, pass
   * - Utilization as placed
     - 58.04% (17,251 cells, 255,789 um2 over 440,681 um2), pass
     - 52.47% (17,853 cells and 20 macros, 3,648,141 um2 over 6,952,509 um2), pass
   * - Utilization on the final database, not judged
     - 60.74% (17,815 cells)
     - 53.07% (20,337 cells)
   * - Plain channels between partitions
     -
     - 20.64 and 21.00 um, pass
   * - Pin sides
     - 112 pin shapes, pass
     - 459 pin shapes, pass
   * - Snapshot pin order
     -
     - bits 0 to 80 in order, pass
   * - Supply layers
     - pass
     - pass
   * - TopMetal2 spacing
     - no TopMetal2 in the GDS, pass
     - 56 TopMetal2 polygons, none wider than 5 um, pass
   * - Static IR drop
     - VDD 0.1248%, VSS 0.1075%
     - VDD 0.1259%, VSS 0.1218%, sums with the partition 0.2508% and 0.2293%, pass

After placement the clock tree, hold repair and the repairs during routing add 564 cells to the partition, which
raise its final figure 2.70 points above the placed one. At the top they add 2,484 cells, together with the
antenna diodes, but only 0.60 points, because the SRAMs and partition outlines hold most of the counted area.

Cells by kind
-------------

``scripts/cell_kinds.tcl`` counts the cells of a database by kind, from the LEF class, the master and the
instance name that the tools gave each cell, and prints their count and area. Every instance must fall in
exactly one kind. A cell that falls in none or in two fails the script, so a new tool step or naming shows up
as a failure until its cells get a kind. ``make cell-kinds-top`` runs it on the placed and the final top, with
logs ``top_cells_placed.log`` and ``top_cells_final.log`` in ``build/targets``. The figures below are from the
databases of run R06.

.. list-table::
   :header-rows: 1

   * - Kind
     - Placed
     - Final
     - Final area (um2)
   * - Logic
     - 7,916
     - 7,916
     - 70,861
   * - Flops, all scan
     - 2,781
     - 2,781
     - 176,688
   * - Tie cells
     - 4,715
     - 4,715
     - 34,220
   * - Port buffers
     - 437
     - 437
     - 3,186
   * - Reset trees
     - 116
     - 116
     - 2,736
   * - Repair, long wires (``wire``)
     - 610
     - 770
     - 18,188
   * - Repair, fanout (``fanout``)
     - 1,169
     - 1,652
     - 12,191
   * - Repair, load slew (``load_slew``)
     - 63
     - 73
     - 1,653
   * - Repair, setup timing (``rebuffer``)
     - 46
     - 95
     - 1,530
   * - Clock tree, designed branches and delays
     - 0
     - 182
     - 3,059
   * - Clock tree, synthesized
     - 0
     - 654
     - 22,415
   * - Clock tree, dummy loads
     - 0
     - 70
     - 1,036
   * - Hold buffers
     - 0
     - 181
     - 2,956
   * - Antenna diodes, partition edges
     - 0
     - 448
     - 2,439
   * - Antenna diodes, router repair
     - 0
     - 247
     - 1,345
   * - Standard cells
     - 17,853
     - 20,337
     - 354,501
   * - Partitions and SRAMs
     - 20
     - 20
     - 3,335,480
   * - Fill, counted apart
     - 0
     - 223,234
     - 3,053,343

Running the checks
------------------

``make targets-channel`` and ``make targets-top`` run the checks of each level, with logs in
``build/targets``. The inputs are make variables that default to the placed and final files:

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``TARGETS_CHANNEL_PLACED_DB``
     - ``build/rpk_channel/3_6_place_repair.odb``
   * - ``TARGETS_CHANNEL_DB``, ``TARGETS_CHANNEL_GDS``
     - ``build/rpk_channel/6_final.odb``, ``build/rpk_channel/6_final.gds``
   * - ``TARGETS_CHANNEL_SIGNOFF``
     - ``build/signoff/rpk_channel``
   * - ``TARGETS_TOP_PLACED_DB``
     - ``build/rpk_top/3_scan.odb``
   * - ``TARGETS_TOP_DB``, ``TARGETS_TOP_GDS``
     - ``build/rpk_top/6_final.odb``, ``build/rpk_top/6_final.gds``
   * - ``TARGETS_TOP_SIGNOFF``
     - ``build/signoff/rpk_top``

``make cell-kinds-top`` reads ``TARGETS_TOP_PLACED_DB`` and ``TARGETS_TOP_DB``. OpenROAD runs on two threads.

Seen to fail
------------

``make targets-bad`` spoils copies of the inputs under ``build/targets/bad`` and runs every check on them. It
stops with an error if a check passes a bad input or does not print the FAIL line that its spoil should cause.
Utilization is spoiled in the placed databases, and the other layout targets in the final ones.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Check that fails
   * - Partition with ``adc_data[0]`` on the east edge and a VDD strap on Metal5, placed without the cells of
       ``u_halfband_i``
     - utilization (43.74% as placed), pin sides, supply layers
   * - Partition and top with the die 1.3 times as high
     - outline, and the pins that are then off their edge
   * - Top with ``u_channel1`` 30 um further east, ``snap_in[0]`` and ``snap_in[1]`` swapped and a VDD strap on
       Metal5 in the corridor, placed without any standard cell
     - utilization (47.98% as placed), channels (50.64 um), snapshot order, supply layers
   * - Final top given the partition's placed database
     - utilization (another design and core)
   * - An SDC with ``set_max_transition -clock_path``
     - clock slew
   * - A missing final database, a missing placed database and a missing GDS
     - input, TopMetal2 spacing
   * - Final top with one fanout buffer renamed ``spare_buffer``, and no database at all
     - cells by kind (unclassified, input)
   * - Two TopMetal2 lines 6 um wide and 3 um apart over 60 um
     - TopMetal2 spacing (3.000 um)
   * - A top report with VDD at 2.95% and no VSS figure, and the partition's report given another database
     - IR figures, IR sum (VDD 3.0748%, VSS missing)

A legal sample, with lines 6 um wide 5 um apart over 60 um, 3 um apart over 40 um, and two lines 5 um wide
3 um apart over 60 um, must pass in the same run.
