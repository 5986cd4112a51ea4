R05: fences for the top's large units, reset trees and the corridor's overflow
==============================================================================

Run R04 left the top at global route with an overflow of 1,010 after the clock tree, a setup miss of
-0.457 ns on ``rec_data`` and the record-port registers 0.72 ns from the register mean. This run reworked the
top's floorplan from the congestion report, and went through five versions, each from synthesis or the
floorplan to the clock tree and judged at global route (``make top-cts`` then ``make top-global-route``, 6
threads).

Cause
-----

Of the 975 overflowing routing cells after the tree, 974 were vertical, and most had a capacity of 0: upright
wires over an SRAM strip or a partition, where Metal2 and Metal4 are blocked. They were write-data and address
nets driven by repair buffers in the open ground north of the field (``load_slew5585`` at (1821, 1765) driving
the input registers of pairs 0 and 1), and register-port and return nets. The only upright routes in the field
are the corridor and the spine, and the corridor was full to one track in most of its cells. The placement
showed why: the read engine's 3,400 cells (74,000 um2) had spread over the north ground (1,623), the spine
(1,026), the corridor (505) and the south (200), because the 60 um east region cannot hold them, and the
crossbar, packer and register bridge followed it north.

Versions
--------

.. list-table::
   :header-rows: 1

   * - Version
     - Change
     - Overflow placed / after tree
     - Result
   * - R04
     - as committed
     - 713 / 1,010
     - 
   * - a
     - read engine fenced north of the east column; packer, band alignment and record buffer fenced in the
       corridor; register bridge fenced under the AXI slave
     - 872 / 1,324
     - setup -0.972 ns, read engine to the record buffer's ring counters; port registers 0.32 ns from the mean
   * - b
     - register bridge fenced in the middle of the corridor, packer above it, crossbar fenced in the spine
     - 15,934 / not run
     - the crossbar collapsed into one block in the middle of the spine, and all 512 read-data bits met there
   * - c
     - crossbar free again, record buffer moved into the read engine's fence, designed reset trees
     - 1,825 / not run
     - 
   * - d
     - register bridge back under the AXI slave, Metal2 margin 0.30 in the corridor and spine alone
     - 2,190 / 2,126
     - figures not valid: the region margin wrapped the capacity of routing cells at the macro edges
       (GRT-0114, ``reducedCap: 0, 65532``); setup -0.995 ns on a chain of 30 ``rebuffer`` cells
   * - e
     - read engine fence centred on the spine north of the field, Metal2 margin 0.45 everywhere, partition
       views with RC corners, a tap each for the read engine and the snapshot stations
     - 33 / 500
     - 0 after 30 rip-up passes at the global route stage

The versions a to d kept the read engine far from the packer. Its slot release and the packer's record
accounting both reach the record buffer's ring counters in the same cycle, so the record buffer pulled one of
them 1.5 mm. In version e the fence stands over the spine, between the corridor and the east edge, and the
record port leaves from its east end to pins on the east edge level with it.

Reset trees
-----------

The synchronized core reset reaches about 2,600 flops and the four partitions. Left to design repair it became
a chain of small buffers with a 1.39 ns slew, 6.3 ns from the synchronizer to the read engine. The placement
stage now builds a tree for each reset: the loads are grouped by fence and, outside fences, by 400 um tiles,
and each group gets a buffer at its centroid, fed from the synchronizer by a trunk with a ``sg13g2_buf_8``
every 350 um (17 groups and 103 buffers for the core reset). The worst recovery slack after the tree went from
-0.634 ns (version a) to -0.024 ns (version d) and is met in version e.

Partition views at their RC corners
-----------------------------------

Flat timing on the version d database put the partitions' registers 0.28 to 0.35 ns later at slow than their
views said. The views were written on nominal extraction at every corner, while sign-off scales capacitance by
1.12 at slow and 0.88 at fast (its SPEF units). The view stage now writes the corner's SPEF with that unit and
reads it back. The slow view's clock tree path went from 1.034 to 1.217 ns to 1.169 to 1.385 ns, and the fast
view's to 0.514 to 0.605 ns. A first attempt with ``adjust_rc`` after extraction left the views unchanged.

Figures of version e
--------------------

From ``make top-cts`` (report stage, placement parasitics) and the global route stage:

.. code-block:: text

   timing slow: setup WNS -0.040 ns, TNS -0.049 ns, hold WNS 0.246 ns, TNS 0.000 ns
   timing fast: setup WNS 1.807 ns, TNS 0.000 ns, hold WNS -0.061 ns, TNS -3.754 ns
   slow clk: 2679 registers, latency 3.060 to 3.520 ns, mean 3.248 ns, skew 0.461 ns
   slow port registers: 247 on paths to or from clk ports, farthest 0.078 ns from the clk mean
   fast port registers: 247 on paths to or from clk ports, farthest 0.223 ns from the clk mean
   slow SRAM: 16 clock pins, ahead of the clk mean by 1.150 to 1.174 ns
   fast SRAM: 16 clock pins, ahead of the clk mean by 0.555 to 0.574 ns
   global_route: 448 diodes at the partition edges
   Total          3681573        431552           11.72%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - Figure
     - R04
     - R05 version e
   * - Overflow after the tree (5 passes)
     - 1,010
     - 500
   * - Overflow at the global route stage (30 passes)
     - not run
     - 0
   * - Setup WNS / TNS after the tree, slow (ns)
     - -0.457 / -2.440
     - -0.040 / -0.049
   * - Hold WNS after the tree, fast (ns)
     - -0.139
     - -0.061
   * - Port registers from the mean, slow / fast (ns)
     - 0.724 / not measured
     - 0.078 / 0.223
   * - SRAM clock ahead of the mean, slow / fast (ns)
     - 1.064 to 1.083 / 0.631 to 0.649
     - 1.150 to 1.174 / 0.555 to 0.574

Not run or not met
------------------

- The ``cfg_clk`` registers spread 0.69 ns at slow; the tree's root delay matches their mean to the ``clk``
  mean (3.218 against 3.248 ns), but the AXI port registers were not balanced on their own.
- Versions b to d were stopped at the clock tree or earlier; their timing is not recorded.
