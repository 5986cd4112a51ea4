R07: true abstracts, partition edges, field buses, clock and test ports
=======================================================================

Run R06 left the top with six failing sign-off checks. This run took on the four that come from the layout's
structure: the macro abstracts (macros), the partition edges (lvs, drc), the clock tree's root fanout and the
``cfg_clk`` slew (electrical, clocks), and the unbuffered scan ports. It also rebuilt the distribution of the
crossbar's buses across the memory field, which R06 had left to design repair. The partition was routed
again from its clock tree database and signed off, and the top was built from synthesis to GDS three times,
then judged by a full sign-off run on the second build (``signoff run signoff/rpk_top.toml -j 8``, commit
a537c33 with the top flow of this run). Detailed routing ran on 12 threads, everything else on 6.

Global routing over the macros
------------------------------

R04 found that the global router blocks a macro's whole area on Metal5 once its abstract has obstructions. We
measured the rule on a test block: one partition abstract in a 960 x 840 um die, and 32 nets from the west
edge to the east edge. The Metal5 column gives the router's original resources on the layer.

.. list-table::
   :header-rows: 1

   * - Obstructions in the abstract
     - Metal2 to Metal4
     - Metal5
   * - none
     - free
     - 263,868
   * - Metal1 only
     - free
     - 263,868
   * - Metal1 to Metal3
     - Metal2 and Metal3 blocked over the macro
     - 263,868
   * - Metal4 only, the whole area
     - Metal4 blocked
     - 111,306
   * - Metal4 only, half the area
     - Metal4 blocked over that half
     - 187,352
   * - Metal5 pads only
     - free
     - 255,705
   * - Metal1 to Metal4, pads and TopMetal1 (the true abstract)
     - blocked
     - 111,306
   * - the same, pads moved into the supply pins
     - blocked
     - 111,306

A Metal4 obstruction blocks Metal5 above it as well, shape by shape, and a Metal3 obstruction blocked Metal4
only where Metal4 was the top routing layer. Raising the top routing layer to TopMetal1, with no capacity there,
did not lift it. Both macros obstruct Metal4, so no true abstract can leave Metal5 open to the global router.

The top's stages up to global routing therefore read copies of both abstracts without obstructions, under names
of their own (``*_working``), with every obstruction shape of the true abstracts placed as a top-level
obstruction over each copy. The detailed route stage reads the true abstracts, swaps every macro instance to
them and removes the stand-in obstructions, so the routes, the fill, the final database and the GDS all have
the true abstracts:

.. code-block:: text

   floorplan: 6392 obstructions over the copies of rpk_channel
   floorplan: 49040 obstructions over the copies of RM_IHPSG13_1P_256x64_c2_bm_bist
   route: 20 macros on their true abstracts, 55432 stand-in obstructions removed

The router's Metal5 resources on the placed top (``global_route -verbose``, original resources before the
layer adjustment):

.. list-table::
   :header-rows: 1

   * - Database
     - Whole die
     - Over the four partitions
     - Over the sixteen SRAMs
   * - True abstracts
     - 1,185,100
     - 2,356
     - 0
   * - Working copies with stand-in obstructions
     - 2,235,983
     - 596,266
     - 437,236

The figures over the macros are differences against the same database with Metal5 blocked over them.

Partition edges
---------------

R06's 23 LVS faults and 3 M3.b errors were top wires in the 1 um band that the top left open along each
partition edge, next to the partition's own Metal3. The partition now keeps that band for its pins alone. Its
global route stage lengthens every signal pin from 0.72 um to 2 um, and its detailed route stage blocks Metal1
to Metal4 in the band except for a window of the pin's width and 0.2 um on each side, so the partition's wires
join a pin beyond the band. The abstract blocks Metal1 to Metal4 from 1 um inside the edge and lists every other
shape of the partition in the band exactly:

.. code-block:: text

   partition edge: 112 pins lengthened to 2 um
   edge band: blocked in 116 pieces between 112 pin windows
   abstract: 1593 Metal5 pads, 0 shapes inside the edge band

In a first version the band's obstructions were in place at global routing too. They took almost every Metal3
track out of the routing cells along the edge, and global routing was still working through its overflow after
18 extra passes, against one pass before. The band is now blocked at detailed routing only. The partition
routed with 0 violations and signed off again, 29 checks, setup +0.389 ns at slow and hold +0.108 ns at fast
(``build/signoff/rpk_channel``).

Field buses
-----------

The 120 nets from the crossbar to the bank pairs (write data, byte masks, rows, selects) now get designed trees
in the placement stage. A first version entered every channel half at its outer end: a buffer at the west end
of each level's west channel, and one at the east end of its east channel. A review of the change found that
the rows and selects, whose drivers stand in the spine and whose loads stand by the address pins in the middle
of each strip, ran 2.9 mm for 0.6 mm of distance on the east pairs. At the clock tree report:

.. code-block:: text

   timing slow: setup WNS -0.954 ns, TNS -27.738 ns      (u_bank5/even_address[2])

Write data and masks keep the outer-end entry. Rows and selects now get one buffer per level in the spine and
one per group of at most eight loads of each pair. With 1,256 field buffers the report read -0.793 ns and
-4.867 ns.

Ties, clock tree and test ports
-------------------------------

* Ties: repair gave every tied pin a tie cell, 4,715 of them. After the core is sized, the pins of one SRAM or
  of one module's flops share a tie cell eight at a time: 4,098 tie cells fewer, and 14,009 cells as placed.
* Root fanout: three clock nets had more than 8 loads after the tree builder (the root level of the bank taps).
  They are split by position into groups of at most 8 behind a buffer each, before the delays are matched.
* ``cfg_clk``: the AXI reset synchronizer joins the AXI slave's fence, and the ``cfg_clk`` registers get a tap of
  their own reached up the corridor. Built from the south pin by the tree builder, the tree's upper buffers were
  pulled into the fence and the ``cfg_clk`` registers came out 0.38 ns after the ``clk`` mean at the clock tree
  report. With the tap they come out 0.08 ns after it.
* Clock wire estimate: with the kit's estimate for clock wires the wire-heavy taps came out 0.3 to 0.4 ns
  earlier routed than estimated, while the snapshot stations, whose taps are mostly delay buffers, came out as
  estimated. R06's routed latencies (nominal extraction) against the clock tree database with three estimates:

  .. list-table::
     :header-rows: 1

     * - Registers
       - Kit estimate
       - Metal3 figures
       - Metal4 figures
       - Routed
     * - bank pairs 0 to 3
       - 3.19 to 3.21
       - 3.24 to 3.27
       - 2.98 to 3.02
       - 2.85 to 2.91
     * - read engine
       - 3.28
       - 3.27
       - 2.96
       - 2.91
     * - south snapshot station
       - 3.30
       - 3.36
       - 3.33
       - 3.32

  The tree is now built and matched with Metal4's figures.
* Taps after legalization: legalization and repair after the delay matching still left the south station 0.35
  ns late at the clock tree report. Each tap is read again at the end of the stage, and a late tap loses delay
  buffers (third build: the south station lost 3 and met the mean within 0.02 ns).
* Dummy loads: the tree builder's 70 dummy loads drove nothing and are no longer used.
* Scan ports: the top's own scan ports get a buffer beside the pin during stitching.
* Fence claims: a buffer that repair names after a module no longer joins that module's fence by its name. The
  162 snapshot repeaters had all been pulled into the north station's fence, leaving 1.9 mm of unbuffered wire.

Routing
-------

.. code-block:: text

   global_route_before_repair slow: setup WNS -0.534 ns, TNS -30.450 ns, hold WNS 0.080 ns, TNS 0.000 ns
   global_route_before_repair fast: setup WNS 1.388 ns, TNS 0.000 ns, hold WNS -0.166 ns, TNS -6.796 ns
   global_route slow: setup WNS -0.142 ns, TNS -1.123 ns, hold WNS 0.226 ns, TNS 0.000 ns
   global_route fast: setup WNS 1.291 ns, TNS 0.000 ns, hold WNS 0.052 ns, TNS 0.000 ns
   [INFO DRT-0199]   Number of violations = 0.
   final slow: setup WNS -0.525 ns, TNS -4.383 ns, hold WNS 0.069 ns, TNS 0.000 ns
   final fast: setup WNS 1.402 ns, TNS 0.000 ns, hold WNS -0.026 ns, TNS -0.032 ns

Global routing ended with no overflow, and the global route stage took 2 minutes against 50 in R06. Detailed
routing reached 0 violations in 8 minutes, against 13,171 markers after its first pass in R06. One net kept an
antenna violation after three antenna rounds: ``snapshot_middle[78]``, 214 against 200 on Metal2.

Sign-off of the second build
----------------------------

.. code-block:: text

   FAIL  antenna      0 of 1 items passed
   FAIL  electrical   11 of 21 items passed
           fail slew/func/slow_1p08V_125C: 142 pins over; worst u_reg_bridge/_0870_/B2 3.521 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 45 pins over; worst u_reg_bridge/reg_wdata[31]$_DFFE_PP_/Q 809.5 fF
           fail capacitance/func/fast_1p32V_m40C: 15 pins over; worst u_bank0/read_data[16]$_DFF_P_/Q 367.9 fF (at most 300)
           fail setup/func/slow_1p08V_125C: -1.2514 ns, u_bank0/read_data[10]$_DFF_P_/Q to u_bank_xbar/win_rdata[10]$_DFFE_PP_/D; 115 of 8026 endpoints miss
           fail hold/func/fast_1p32V_m40C: -0.018799 ns, u_read_engine/issue_word[7]$_DFF_P_/Q to u_bank_xbar/win_rdata[2]$_DFFE_PP_/SCD; 2 of 8020 endpoints miss
   PASS  macros, lvs, clocks, grid, routing, ir, placement, equiv, bench (fetch latency 5)

The macros check passes on the true abstracts, LVS has no fault at the partition edges, the clock slew and the
root fanout are met and every scan port has its buffer, so five pending rows went. The remaining misses are
electrical and timing ones on long nets: the register port to the four partitions (``reg_wdata`` hangs
unbuffered on one flop), partition outputs, and the window read path from the capture registers. Design repair
left every net on a partition pin as it was, which the next run addresses with a buffer at each partition pin.

.. list-table::
   :header-rows: 1

   * - Figure
     - R06
     - R07
   * - Sign-off checks failed
     - 6 (macros, drc, lvs, slack, clocks, electrical)
     - see above
   * - Setup WNS at slow, sign-off
     - -2.556 ns, 204 endpoints
     - -1.251 ns, 115 endpoints
   * - Hold WNS at fast, sign-off
     - -0.146 ns
     - -0.019 ns
   * - Slew / capacitance misses at slow
     - 159 / 63
     - 142 / 45
   * - Clock root fanout, ``cfg_clk`` slew
     - 16, 414 ps
     - 8, met
   * - LVS faults at the partition edges
     - 23
     - 0
   * - Cells as placed
     - 17,853
     - 14,009
   * - Global route stage, detailed route stage
     - 50 min, 30 passes
     - 2 min, 8 min
