Layout targets outside sign-off
===============================

Some targets of the specification concern the shape of the finished layout, and the sign-off command does not
measure them. We hold the final database and GDS of each level to them with three scripts, and each prints a
PASS or FAIL line per target and exits with an error on any failure or missing input.

* ``scripts/check_targets.tcl`` reads the final database in OpenROAD (utilization, outline, partition channels,
  pin sides, snapshot pin order, supply layers, and whether the clock slew needs a measurement of its own).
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

Utilization counts every cell of the final database but fill (LEF class CORE SPACER). Tie cells, antenna
diodes, the clock tree and all buffers from repair count. At the top the SRAMs and the partition outlines count
too. We use the tolerance of the placed checks in CI, 2 points either way. Because the clock tree, hold repair
and antenna repair add cells after placement, the final figure is higher than the placed one, and the script
prints how much area was added after synthesis.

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

The partition was checked on its final database and GDS, with the report of its full sign-off run
(``make targets-channel``). The top has no final layout yet, so its database checks were run on the clock-tree
database ``build/rpk_top/5_cts.odb`` to prove the script, and its TopMetal2 and IR checks fail for want of the GDS
and the report.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition, final
     - Top, clock tree database
   * - Die
     - 677.76 x 680.40 um, 461,148 um2
     - 3364.32 x 2101.68 um, 7,070,724 um2
   * - Outline
     - 1.0039 to 1, pass
     - 1.601 to 1, pass
   * - Utilization
     - 60.74% (267,682 um2 over 440,681 um2), **fail**
     - 53.11%, pass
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
     - not run, no GDS
   * - Static IR drop
     - VDD 0.1248%, VSS 0.1075%
     - not run, no report

The partition misses its utilization target on the final layout. At placement it stood at 58.0% with 17,251
cells (run R03). The final database holds 17,815, so the clock tree, hold repair and the repairs during routing
added 564 cells and 2.7 points.

Running the checks
------------------

``make targets-channel`` and ``make targets-top`` run the checks of each level, with logs in
``build/targets``. The inputs are make variables that default to the final files:

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``TARGETS_CHANNEL_DB``, ``TARGETS_CHANNEL_GDS``
     - ``build/rpk_channel/6_final.odb``, ``build/rpk_channel/6_final.gds``
   * - ``TARGETS_CHANNEL_SIGNOFF``
     - ``build/signoff/rpk_channel``
   * - ``TARGETS_TOP_DB``, ``TARGETS_TOP_GDS``
     - ``build/rpk_top/6_final.odb``, ``build/rpk_top/6_final.gds``
   * - ``TARGETS_TOP_SIGNOFF``
     - ``build/signoff/rpk_top``

OpenROAD runs on two threads.

Seen to fail
------------

``make targets-bad`` spoils copies of the inputs under ``build/targets/bad`` and runs every check on them. It
stops with an error if a check passes a bad input or does not print the FAIL line that its spoil should cause.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Check that fails
   * - Partition with ``adc_data[0]`` on the east edge, a VDD strap on Metal5 and the cells of ``u_halfband_i``
       removed
     - utilization (46.43%), pin sides, supply layers
   * - Partition and top with the die 1.3 times as high
     - outline, and the pins that are then off their edge
   * - Top with ``u_channel1`` 30 um further east, ``snap_in[0]`` and ``snap_in[1]`` swapped, a VDD strap on
       Metal5 in the corridor and every standard cell removed
     - utilization (47.98%), channels (50.64 um), snapshot order, supply layers
   * - An SDC with ``set_max_transition -clock_path``
     - clock slew
   * - A missing database and a missing GDS
     - input, TopMetal2 spacing
   * - Two TopMetal2 lines 6 um wide and 3 um apart over 60 um
     - TopMetal2 spacing (3.000 um)
   * - A top report with VDD at 2.95% and no VSS figure, and the partition's report given another database
     - IR figures, IR sum (VDD 3.0748%, VSS missing)

A legal sample, with lines 6 um wide 5 um apart over 60 um, 3 um apart over 40 um, and two lines 5 um wide
3 um apart over 60 um, must pass in the same run.
