R09: partition outputs sized for the top's loads, and the first passing sign-off of the top
========================================================================================

Run R08 left twelve slew misses on six partition outputs whose nets run through the plain channels inside the
cluster. The partition's constraints now load every output with 0.5 pF, the largest load that the top gives
one (0.48 pF on ``u_channel0/reg_rdata[2]`` in R08), so the partition's own repair sizes its output drivers for
it. The partition was rebuilt from synthesis and signed off, then the top from synthesis to GDS with the
stages of runs R07 and R08 (``make channel-route``, ``make top-route``, commit 43888b3), and both were given to
the sign-off command with ``--record``.

A first top build stopped in the global route stage:

.. code-block:: text

   remove_rebuffer_chains: 5 chained rebuffer cells
   Signal 11 received
    2# grt::GlobalRouter::removeNet(odb::dbNet*) in /usr/local/bin/openroad.bin
    5# rsz::UnbufferMove::removeBuffer(sta::Instance*) in /usr/local/bin/openroad.bin

``remove_buffers`` with global routes in place crashed in the router's net removal. The global route stage no
longer removes rebuffer chains; the repair stage after routing works on the extracted wires and removes them in
sessions without global routes.

Partition
---------

.. code-block:: text

   final slow: setup WNS 0.643 ns, hold WNS 0.353 ns       final fast: hold WNS 0.107 ns
   PASS utilization: as placed 58.19 % of the core, 17282 cells
   SIGNOFF PASS rpk_channel: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

Sign-off's setup slack is +0.455 ns at slow and its hold slack +0.104 ns at fast, against +0.389 and +0.108 ns
before the change.

Top
---

.. code-block:: text

   slow port registers: 247 on paths to or from clk ports, farthest 0.076 ns from the clk mean
   global_route slow: setup WNS -0.201 ns, TNS -3.362 ns, hold WNS -0.007 ns, TNS -0.007 ns
   global_route fast: setup WNS 0.703 ns, TNS 0.000 ns, hold WNS -0.315 ns, TNS -2.296 ns
   before func slow: setup WNS -2.617 ns, TNS -103.971 ns, hold WNS -0.365 ns, TNS -0.477 ns; 24 slew, 26 capacitance, 2 fanout misses
   before func fast: setup WNS 1.183 ns, TNS 0.000 ns, hold WNS -0.411 ns, TNS -3.473 ns; 0 slew, 5 capacitance, 2 fanout misses
   slow_1 func slow: setup WNS -0.393 ns, TNS -0.483 ns, hold WNS 0.193 ns, TNS 0.000 ns; 0 slew, 2 capacitance, 0 fanout misses
   slow_2 func slow: setup WNS 0.069 ns, TNS 0.000 ns, hold WNS 0.193 ns, TNS 0.000 ns; 0 slew, 0 capacitance, 0 fanout misses
   after func slow: setup WNS 0.033 ns, TNS 0.000 ns, hold WNS 0.274 ns, TNS 0.000 ns; 0 slew, 0 capacitance, 0 fanout misses
   after func fast: setup WNS 1.278 ns, TNS 0.000 ns, hold WNS 0.080 ns, TNS 0.000 ns; 0 slew, 0 capacitance, 0 fanout misses

Every partition output now meets the slew limit. Detailed routing left 3 markers and 2 antenna violations,
which the ECO stage and the repair stage's antenna rounds cleared.

Stage times of this build (top thread counts 6, detailed routing 12, with other runs beside it): floorplan to
the clock tree report 4 minutes, global route 6, detailed route 10, ECO 1.5, repair 19, fill and GDS under 1.

Cells by kind on the final top (``make cell-kinds-top``):

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Area (um2)
   * - logic
     - 7,916
     - 70,954
   * - flops (all scan)
     - 2,781
     - 176,744
   * - port buffers
     - 445
     - 3,337
   * - repair: long wires, fanout, load slew, setup
     - 200, 1,613, 21, 70
     - 4,708, 11,861, 305, 1,404
   * - reset trees
     - 75
     - 1,769
   * - field bus trees
     - 1,256
     - 29,626
   * - partition pin buffers
     - 440
     - 6,450
   * - clock tree, designed and synthesized
     - 198, 626
     - 3,422, 21,145
   * - hold buffers
     - 359
     - 5,862
   * - antenna diodes, partition edges and router repair
     - 448, 391
     - 2,439, 2,128
   * - tie cells
     - 617
     - 4,478
   * - standard cells in all
     - 17,456
     - 346,632

Against R06 the final top has 2,881 cells fewer (20,337), mostly the 4,098 tie cells now shared, while the
field trees, the pin buffers and the repair after routing added about 1,900. The synthesized netlist has
11,374 cells, and 14,820 stand as placed.

Sign-off
--------

``signoff run signoff/rpk_top.toml -j 10 --record`` on this build (33 minutes, 1,964 s of it DRC):

.. code-block:: text

   PASS  antenna, macros, lvs, drc, clocks, routing, ir, grid, placement, equiv, bench, coverage, mutants, ...
   FAIL  electrical   19 of 21 items passed
           fail pending/slew/*: nothing fails under the pending row rpk_top:electrical:slew/*: remove the row
           fail pending/capacitance/*: nothing fails under the pending row rpk_top:electrical:capacitance/*: remove the row
   FAIL  slack        36 of 38 items passed
           fail pending/setup/*: nothing fails under the pending row rpk_top:slack:setup/*: remove the row
           fail pending/hold/*: nothing fails under the pending row rpk_top:slack:hold/*: remove the row
   SIGNOFF FAIL rpk_top (not signed off): 28 passed; failed: slack, electrical; not applicable: frozen, rebuilt, faults, record

Every check of the design passed, and the two failures are pending rows left with nothing under them, which
were then removed. Setup slack is +0.033 ns at slow (``u_packer/record_open`` to ``u_packer/accumulator[60]``),
hold slack +0.080 ns at fast (``s_axi_araddr[2]`` into ``u_axil_regs``) and +0.274 ns at slow. The port
registers are 0.137 ns from the register mean at slow, 0.114 ns at typical and 0.084 ns at fast. The static
drop is 0.160% on VDD and 0.170% on VSS, and the power 177.6 mW.

Own checks
----------

.. code-block:: text

   flat func slow: setup -0.198 ns (TNS -0.415 ns, 22716 endpoints), hold 0.274 ns, recovery 0.544 ns, removal 0.872 ns: FAIL
   flat func fast: setup 1.278 ns, hold 0.080 ns, recovery 4.132 ns, removal 0.310 ns: PASS
   flat shift slow: setup 26.417 ns, hold 0.273 ns: PASS
   flat shift fast: setup 28.315 ns, hold 0.080 ns: PASS
   sram clock offset slow: PASS, 16 SRAMs, offset 1.252 to 1.323 ns, 0 outside the window
   sram clock offset typ: PASS, 16 SRAMs, offset 0.805 to 0.856 ns, 0 outside the window
   sram clock offset fast: PASS, 16 SRAMs, offset 0.559 to 0.599 ns, 0 outside the window

The scan shift passed at both levels (2 and 12 chains), the four-state simulation 34 of 34, the partition's
layout targets 6 of 6 and the top's before its IR-drop sum, which reads the top's sign-off report.

Flat timing misses on three endpoints, the ADC inputs ``sample_in[5]``, ``[11]`` and ``[9]`` of ``u_channel1``:

.. code-block:: text

   3.600    6.972 ^ input external delay
   0.925    7.932 ^ input4754/X (sg13g2_buf_1)            0.189 pF
   0.910    8.842 ^ partition_pin125/X (sg13g2_buf_4)     0.353 pF
   0.993    9.835 ^ u_channel1/hold2234/X (sg13g2_dlygate4sd3_1)
   0.172   10.006 ^ u_channel1/input1758/X (sg13g2_buf_1)
                                                          -0.198   slack (VIOLATED)

The east copy's ADC nets cross the west copy from the west edge, and its west pins face the plain channel
inside the cluster, where no cell may stand, so the pin buffer stands at the channel's end and drives 0.35 pF
back to the pin. Flat timing derates the partition's input path, a hold delay cell of 0.99 ns among it, which
the partition's timing view carries as a setup check, so the top's own sign-off sees 0.23 ns more slack on
these paths. The next step is to leave out the pin buffers of pins that face a plain channel and to drive the
east copies' ADC nets from strong port buffers, or to give the top's repair a margin on partition inputs.

The run was repeated with the two rows removed (``-j 12 --record``, 34 minutes), on the same layout:

.. code-block:: text

   SIGNOFF PASS rpk_top: 30 passed; not applicable: frozen, rebuilt, faults, record

``make targets-top`` then passed its IR-drop sum: 0.1133% + 0.1603% = 0.2736% on VDD and 0.1222% + 0.1698% =
0.2920% on VSS, against 3%.
