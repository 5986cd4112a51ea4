R04: routability of the placed top, scan stitching and the designed clock tree
===============================================================================

The top was taken from the R02 scripts through floorplan, placement, a new scan stitching stage and a new clock
tree stage (``make top-place`` and ``make top-cts``, 6 threads), each judged at global route. The partition
views were those of the routed partition, which carry its clock tree in every arc. Nothing was detailed-routed.

Overflow over the partitions and SRAMs
--------------------------------------

With the R02 scripts and these views the global route overflowed by 6,770, and 4,368 of it lay over the
partition cluster. The congestion report put the cluster's overflow on edges of capacity 0::

    violation type: Horizontal congestion
        srcs: net:reg_rdata0\[3\]
        comment: capacity:0 usage:1 overflow:1
        bbox = (957.6000, 1368.0000) - (964.8000, 1375.2000) on Layer -

and the route guides had no Metal5 segment inside any partition or SRAM. The ADC nets of the east copies ran
up the die's west edge, across the top of the cluster and down the channel between the columns.

To find the cause, the global route was repeated on the placed DEF with variants of the partition's abstract:
without its Metal5 pads, with the pads cut at the routing-cell edges, and without its TopMetal1 obstruction. The
overflow was 6,652 every time, to the unit (the DEF, which has no fences, gives 6,652 where the database gives
6,770). Then the 32 ``reg_rdata0`` nets were routed alone. With every
variant that kept an obstruction in the abstract (the Metal1 to Metal4 obstructions alone, or only a 1 um ring
of them with the pads) the nets went around the partition. Without any obstruction in the abstract
``reg_rdata0[3]`` crossed it straight on Metal5, and it still did with the Metal5 pads put in as top-level
obstructions instead::

    705600 1324800 1425600 1332000 Metal5

The global router blocks a macro's whole area on Metal5 once the macro's abstract has any obstruction. The
floorplan stage now reads both macros from run-time copies of their abstracts without obstructions and puts
every obstruction shape back as a top-level obstruction over each copy. On the same placement the overflow fell
from 6,770 to 461, and the router's Metal5 capacity rose from 964,600 to 1,835,130.

Channel mouth buffers (not kept)
--------------------------------

Most of the remaining overflow lay over the west column on blocked layers. The nets are write-data and
bank-address nets, where repair put one buffer north of the field or in the spine to drive the input registers
of two levels, for example ``load_slew5615`` at (1875, 1765) driving ``u_bank0`` and ``u_bank1``
``data_in[25]`` at x = 1873. We tried a buffer for every net at the channel mouth nearer its driver, first inside
the fence, then just outside it, then with the east channel of a level fed from the west channel's buffer. The
overflow rose in both versions that were measured, because the corridor and the spine took all the vertical
runs. The report of the second version read a database left from an earlier stage and is not counted.

.. list-table::
   :header-rows: 1

   * - Placement
     - Overflow before stitching
     - Overflow after stitching
   * - No mouth buffers
     - 461
     - 713
   * - Mouth buffers inside the fences
     - 1,017
     - not run
   * - Mouth buffers outside the fences
     - not measured
     - not run
   * - Outside, east channels fed through the west ones
     - not run
     - 1,210

The buffers were taken out again. The west column's crossings remain the main open item of routability.

Scan chains
-----------

The new stage ``flow/rpk_top/scan_stitch.tcl`` stitches the top's flops by location after placement: chains 8
to 10 of 893 ``clk`` flops each and chain 11 of 102 ``cfg_clk`` flops. The floorplan check now follows every
chain from port to port. It passed 16 of 16 on the stitched top and failed on a spoiled copy in which chain 10
ends on ``u_clk_reset_sync`` ``first_stage`` and a ``cfg_clk`` flop joins chain 8::

    FAIL scan_chains: 4 faults, first chain 8 has 2 next elements after 0 flops
    check_top_floorplan: 15 passed, 1 failed

Clock tree
----------

The clock tree stage went through four versions, each judged by the report stage on placement parasitics.

1. The tree builder over all top registers at once. Its buffers over the SRAMs were moved off them by
   legalization, and the bank registers of the southern levels came out up to 0.8 ns late: a skew of 1.17 ns at
   slow.
2. Designed taps, one per bank channel and one for all other registers, with the taps padded by chains of small
   buffers that joined no fence. Legalization spread the chain of ``u_bank1`` over the field, and its registers
   came out 2.4 ns late. The padding now joins the fence of the tap it feeds.
3. The same with the padding kept in its fence, which is the stage as committed. The taps met within 0.04 ns
   at slow, but the single tap for the other registers spreads 1,399 of them over the corridor, the north
   ground, the spine and the east region, and the record port's ``rec_data`` registers come out 0.72 ns after
   the group's mean.
4. The other registers split by region into five taps (corridor 681, north 373, spine 182, east region 127,
   south 36). Not kept, see below.

The figures of the stage as committed, from ``make top-cts`` (report stage ``flow/rpk_top/cts_report.tcl``,
placement parasitics)::

    timing slow: setup WNS -0.457 ns, TNS -2.440 ns, hold WNS 0.055 ns, TNS 0.000 ns
    timing fast: setup WNS 1.532 ns, TNS 0.000 ns, hold WNS -0.139 ns, TNS -10.000 ns
    slow clk: 2679 registers, latency 3.482 to 4.671 ns, mean 3.947 ns, skew 1.189 ns, farthest from the mean 0.724 ns
    slow port registers: 247 on paths to or from clk ports, farthest 0.724 ns from the clk mean
    slow SRAM: 16 clock pins, ahead of the clk mean by 1.064 to 1.083 ns
    fast SRAM: 16 clock pins, ahead of the clk mean by 0.631 to 0.649 ns

Version 4 balanced its taps within 0.04 ns at slow before repair, but after setup and hold repair and the last
legalization the trees under the corridor and north taps spread over 2.8 ns (``u_packer`` from 2.45 to 5.12 ns
at slow), setup fell to -1.645 ns and hold at fast to -1.490 ns. The stage was put back to version 3 and run
again.


Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R02
     - R04 placed
     - R04 after the tree
   * - Setup WNS / TNS, slow (ns)
     - -0.14 / -0.37
     - -1.59 / -64.04
     - -0.457 / -2.440
   * - Hold WNS, fast (ns)
     - -0.50
     - -0.45
     - -0.139
   * - Global-route overflow
     - 6,494
     - 713
     - 1,010
   * - Cells as placed (um2)
     - 17,837 (313,352)
     - 17,954 (317,152)
     - 19,453 (357,283)
   * - Top scan chains
     - not stitched
     - 893, 893, 893 and 102
     - unchanged
   * - SRAM clock offset, slow / fast (ns)
     - ideal clocks
     - ideal clocks
     - 1.064 to 1.083 / 0.631 to 0.649

Not run or not met
------------------

- No detailed routing, so no DRC count. Timing rests on placement parasitics.
- Hold and setup were repaired in the functional mode only. The shift mode's hold on the chains was not looked
  at.
- The overflow over the west column and in the corridor is not removed.
- The record port's registers are 0.72 ns from the register mean, against the 300 ps target.
- Setup misses at slow remain on the read engine's ``rec_data`` path (-0.457 ns) and on recovery checks of
  ``u_packer`` behind the core reset (-0.079 ns). Hold at fast misses by 0.139 ns on the ``snap_in`` inputs of
  the south snapshot station.
- The flow's own skew script of the SRAM bounds and signoff's clock checks were not run on this database.
