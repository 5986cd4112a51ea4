R08: partition pin buffers, tap trim and the post-route repair stage
====================================================================

Run R07 passed the macros, LVS, DRC and clock checks, and left timing and electrical misses on long nets:
nets on partition pins that design repair had left as they were, and paths that the repair at global route
had met on estimated wires and that missed once extracted. This run added a buffer at every partition pin,
read the clock taps again after the clock tree stage's last legalization, and added a repair stage on the
extracted wires after detailed routing (``make top-route``, top thread counts pinned at 6 and 12).

Routed wires against their global routes
----------------------------------------

``scripts/route_detours.tcl`` compares each net's routed length, per layer, with the length of its guides from
``5_1_global_route.odb`` (a guide of a run of routing cells counts the distance between the centres of its end
cells, so a guide of one cell counts 0). On R06:

.. code-block:: text

   21033 routed signal nets, 3193911 um routed, 3179522 um of guide (ratio 1.005), 36348 um outside every guide, 42387 um on another layer than the guide

.. list-table::
   :header-rows: 1

   * - Where routed wire leaves its guides
     - Length
     - Share
   * - SRAM pin channels
     - 13.8 mm
     - 38%
   * - corridor
     - 10.2 mm
     - 28%
   * - spine
     - 6.1 mm
     - 17%
   * - elsewhere
     - 5.8 mm
     - 16%
   * - partition edges
     - 0.4 mm
     - 1%
   * - over the strips
     - 78 um
     - 0.2%

The worst ratios (1.30 to 1.63, nets of at least 50 um of guide) are fanout-buffer nets driving six to eight
scan-enable or select pins in dense flop arrays, 15 to 36 um longer on Metal2 and Metal3 than their guides,
which is pin access. None of them matters for timing. The routed wires of the critical nets follow their guides:
R06's worst net, ``bank_write_data[43]``, is 1,507 um routed against 1,512 um of guide with nothing outside it.
Its extracted capacitance is 0.357 pF, 0.275 pF of it coupling, where the placement estimate on the same layer
lengths gives 0.148 pF. Over the 506 nets that run more than 75% on Metal5 the extracted capacitance is 1.65
times the estimate (median): the estimate gives Metal5 0.086 fF/um, and extracted Metal5 buses carry 0.16 to
0.24 fF/um. The repair at global route therefore held only on estimated wires, and the loss after routing is
the Metal5 coupling, not the router leaving its guides. The repair stage below works on extracted wires.

Partition pins and taps
-----------------------

* A ``sg13g2_buf_4`` at every partition signal pin, 6 um outside it (440). In a first build, fence claims pulled
  309 of them into the fences they served, up to 1.9 mm from their pins, and global-route setup after repair
  fell to -2.093 ns. The pin buffers, the field trees' buffers and the designed clock cells now join no fence
  after their stage.
* The same claims had spread along the clock branch to the other registers' tap, one buffer a call, into the
  south snapshot station's fence, and its last buffers drove 0.5 pF each.
* Each tap is read again after the clock tree stage's last legalization, and a late tap loses delay buffers:

  .. code-block:: text

     cts: tap snapshot_south lost 2 delay buffers, now 3.137 ns against 3.090 ns
     cts: tap snapshot_south lost 1 delay buffers, now 3.027 ns against 3.090 ns
     cts: tap snapshot_north lost 1 delay buffers, now 3.112 ns against 3.080 ns
     slow port registers: 247 on paths to or from clk ports, farthest 0.075 ns from the clk mean
     fast port registers: 247 on paths to or from clk ports, farthest 0.032 ns from the clk mean

The repair stage
----------------

``flow/rpk_top/eco_repair.tcl`` runs each step as a session of its own, started by the stage:

1. Extraction with the kit's rules and the technology LEF's cut resistances (the database carries the
   estimate's, a tenth of them), SPEF scaled by 1.12 at slow and 0.88 at fast as the sign-off's RC corners are,
   and reports in both modes at both corners. Each session loads one corner: with both loaded, the port
   budgets' reference register is another one than the sign-off picks, and the AXI inputs read 0.19 ns more
   hold slack at fast than the sign-off gives them.
2. Up to three slow passes: drivers over their limits sized up on the extracted wires, design repair, setup
   repair with a margin of 0.1 ns and hold repair with 0.08 ns (test controls free), each twice; new and
   resized cells legalized with every other cell locked; the changed nets' wires destroyed, global and
   detailed routing with marker and antenna rounds. Estimates on changed nets are scaled by 1.5 at slow: at
   1.0 the repair believed +0.105 ns where extraction then gave -0.791 ns.
3. One fast pass of hold repair, routed the same way.
4. Extraction and reports of the result, in ``reports/eco_repair.rpt``.

``DRT-1010 Unsupported non-orthogonal wire`` had stopped the first attempt of R06. Its cause was not the
repair: ``extract_parasitics`` rewrites every net's wires as paths ordered from the driver, and the router reads
such paths with segments between points that are not adjacent. On an untouched copy of the routed database,
extraction followed by ``detailed_route`` gave 125 of them, and without the extraction none:

.. code-block:: text

   JUNCTION Metal3; POINT 23520 904260; POINT 23520 905100; POINT_EXT 28800 905100 0
   Unsupported non-orthogonal wire begin=(23.52, 904.26) end=(28.8, 905.1), layer Metal3 on net net4764

No session that extracts routes or writes a database. The stage was developed on copies of the R06 and R07
databases and then run in the flow on this run's database:

.. list-table::
   :header-rows: 1

   * - Figure
     - R06 before
     - R06 after
     - R07 before
     - R07 after
     - R08 before
     - R08 after
   * - Setup WNS, slow, func
     - -2.556 ns
     - +0.117 ns
     - -1.251 ns
     - +0.114 ns
     - -1.578 ns
     - +0.123 ns
   * - Hold WNS, fast, func
     - -0.146 ns
     - +0.081 ns
     - -0.019 ns
     - +0.079 ns
     - -0.021 ns
     - +0.060 ns
   * - Slew / capacitance misses, slow
     - 159 / 63
     - 0 / 0
     - 142 / 45
     - 2 / 0
     - 52 / 31
     - 12 / 0
   * - Stage time, 6 threads
     -
     - 16 min
     -
     - 20 min
     -
     - 22 min

Every pass ended with 0 router violations and 0 antenna violations.

What is left
------------

The twelve slew misses of R08 are six partition outputs and their diodes. The west copies' east pins face the
plain channel inside the cluster, where no cell may stand, so their nets run to the channel's end before the
top can buffer them:

.. code-block:: text

   partition_pin63/A                       2.51    3.29   -0.78 (VIOLATED)     u_channel0/reg_rdata[3]
   partition_pin286/A                      2.51    2.70   -0.20 (VIOLATED)     u_channel2/reg_rdata[6]

The loads of the partition's outputs in the top reach 0.48 pF (``u_channel0/reg_rdata[2]``), against the 10 fF
that the partition was built and signed off with. The partition's output load is now 0.5 pF, which the next
run builds. The partition's other budgets against the top's demand are listed in the integration notes.
R08 was not given to the sign-off command: the partition was being rebuilt, and the top's sign-off reads its
views.
