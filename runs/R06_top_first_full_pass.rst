R06: the top from its clock tree to GDS, and its first full sign-off
====================================================================

The top of run R05 (version e) was taken through the new stages ``make top-route``: global route with diodes
at the partition edges and repair, detailed route, an ECO stage for the nets that kept router markers, fill,
extraction and the GDS with the SRAMs' and the partition's layouts merged in. Global routing and repair ran on
6 threads, detailed routing on 12. Then ``signoff run signoff/rpk_top.toml -j 12 --record`` judged it.

Global route
------------

The first global route stage failed twice before it ran through.

- Claiming cells for fences after the clock tree pulled ``clock_branch65``, a buffer of the read engine's
  clock trunk, 1.3 mm into the south snapshot station's fence, because the buffer before it stood there. The
  clock skew went from 0.46 to 0.95 ns at slow and setup after repair to -2.35 ns. The fences are now removed
  at the start of the stage, since their work is done once the tree is placed.
- ``repair_antennas`` stopped on two diodes for SRAM pins inside a bank fence (DPL-0036); the same removal
  cures it.

The first detailed route of this database stopped at 277 markers after ten passes, 253 of them shorts on Metal4
and Metal5 over the strips of pairs 0 and 1:

.. code-block:: text

   Short net:VSS net:net5815 1973.6600 1450.1150 1973.8600 1454.1850 Metal4
   Short net:bank_read_data\[0\] net:net5815 1978.3000 1480.4000 1978.5000 1480.6000 Metal5

``net5815`` is a write-bus net whose repair buffer in the channel of pair 0 also drives the input registers of
pair 1. The SRAM's abstract obstructs Metal4 only in stripes between its supply pins, and global routing took
the gaps between them (3.3 um each) for capacity, straight across the strips. The stage now closes every gap
that runs a strip's full height with an obstruction of its own (3,328 over the sixteen strips), which touches no
supply shape.

The scan enable came out of stitching on one buffer with 2,790 loads (``GRT-0281``), because every repair
since took it for a constant under the functional case analysis. Repairing it with the test controls free on
global-route parasitics crashed the router (``GRT-0228 Horizontal edge usage exceeds the maximum allowed``); on
placement parasitics, before global routing, it inserted 574 buffers in 83 nets.

.. code-block:: text

   global_route_before_repair slow: setup WNS -1.479 ns, TNS -151.340 ns, hold WNS 0.152 ns, TNS 0.000 ns
   global_route_before_repair fast: setup WNS 1.805 ns, TNS 0.000 ns, hold WNS -0.105 ns, TNS -4.065 ns
   global_route slow: setup WNS -0.100 ns, TNS -0.109 ns, hold WNS 0.169 ns, TNS 0.000 ns
   global_route fast: setup WNS 1.805 ns, TNS 0.000 ns, hold WNS 0.059 ns, TNS 0.000 ns

The overflow was 0 after repair and three rounds of antenna repair.

Detailed route and ECO
----------------------

Detailed routing went from 13,171 markers to 8 in five passes, and an antenna round left markers on two nets:
``net1333``, a tie cell's net to an SRAM BIST pin at the MX strip's pin edge, and ``net255``. The ECO stage
(``flow/rpk_top/eco_route.tcl``) removed both nets' wires and routed them again alone, and the router then
reported 0 markers. Routing passes are now capped at 30, and antenna rounds at 20, since the last markers
stayed for 59 passes in the first attempt.

Final timing and a repair that was not kept
-------------------------------------------

On the extracted wires (nominal rules), the final stage gave:

.. code-block:: text

   final slow: setup WNS -1.828 ns, TNS -34.151 ns, hold WNS -0.062 ns, TNS -0.062 ns
   final fast: setup WNS 1.812 ns, TNS 0.000 ns, hold WNS 0.014 ns, TNS 0.000 ns

The worst path is a write-bus bit (``u_bank_xbar/_1523_``, an ``o21ai_1``) whose routed net runs far longer
than its global route: 0.365 pF, a 5.4 ns slew. An ECO stage that repaired design and timing once more on the
extracted wires and routed the 184 changed nets again stopped in detailed routing with 122 ``DRT-1010
Unsupported non-orthogonal wire`` errors, on nets such as ``rec_data[63]`` and port nets at the partition
edges. It was not kept, and the misses stand in ``signoff/pending``.

Streaming
---------

The first sign-off of this layout (not recorded) failed LVS on the cells: both MX partitions lay a whole
partition height too low in the GDS. The stream script passed the partition's LEF by a relative path, which the
DEF reader takes from the DEF's folder, so it found no macro, made an empty one and mirrored it about its own
origin. The path is now absolute. The same run asked for ``[[allow]]`` entries for the AXI address bits
[1:0], the protection inputs and the constant low response bits, and ``[[crossing]]`` entries for the two
resets and the scan inputs in functional mode.

Sign-off
--------

``signoff run signoff/rpk_top.toml -j 12 --record --out build/signoff/rpk_top`` on commit 2c5e9ac took 34
minutes, most of it in DRC (2,023 s):

.. code-block:: text

   FAIL  macros       9 of 11 items passed
   FAIL  electrical   2 of 19 items passed
   FAIL  slack        29 of 36 items passed
           fail setup/func/slow_1p08V_125C: -2.5557 ns (at least 0), u_bank_xbar/window_write$_DFFE_PP_/Q to
           u_bank6/data_in[43]$_DFF_P_/D; 204 of 8024 endpoints miss, by 121.3 ns in all
           fail hold/func/fast_1p32V_m40C: -0.14648 ns (at least 0), s_axi_rready to u_axil_regs/s_axi_rvalid$_DFF_PN0_/D
   FAIL  clocks       14 of 16 items passed
           fail slew/func/typ_1p20V_25C: 413.83 ps (at most 150), u_cfg_reset_sync/second_stage$_DFF_P_/CLK
   FAIL  lvs          10 of 11 items passed
           fail macro/rpk_channel: 23 faults at the macro's edge: a wire touches its inner Metal3 at (706.08, 1329.72), ...
   FAIL  drc          3 of 4 items passed, 2023 s
           fail rule/M3.b: 3 of '5.17. M3.b: Min. Metal3 space or notch: 0.21 um.' at (705.84, 1385.48) in rpk_top, ...
   PASS  levels       1 of 1 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF FAIL rpk_top (not signed off): 24 passed; failed: macros, drc, lvs, slack, clocks, electrical

Passed: lock, design, size, structure, equiv, rtl, crossings, grid, antenna, placement, parasitics, corners,
bench, coverage, gatesim, constrained, exceptions, sdc, power (176.2 mW, of which 131.1 mW in the macro kind, see the note below), routing
(0 router markers), IR (0.126% of the supply), mutants, levels (the partition's own PASS) and goals. Density
was not checked. The failures fall into five causes, each with its row in ``signoff/pending``:

- Routed nets far longer than their global routes, not repaired after routing: setup, hold, slew and
  capacitance.
- Four top scan ports stitched to their flops after the port buffers were placed, so with no buffer between.
- The clock tree builder's root level at the bank taps (fanout 16) and the unbuffered ``cfg_clk`` branch to the
  AXI reset synchronizer (414 ps slew).
- The macro abstracts without obstructions, the global router's workaround of run R04.
- The 1 um band open for pin access along the partitions' edges, where top wires come too close to the
  partition's own Metal3 (23 LVS faults and 3 DRC errors, all at the edges of ``u_channel0`` to
  ``u_channel3``).

The partition's sign-off was run again on the same layout in this run (``build/signoff/rpk_channel``): SIGNOFF
PASS, 28 passed, setup +0.389 ns at slow, hold +0.108 ns at fast in both modes.

Flat timing and own checks
--------------------------

``make flat-timing`` timed both final netlists together, each copy of the partition with the partition's
SPEF from its sign-off run and the top with the SPEF from this one (``read_spef -path``), with no net left
unannotated:

.. code-block:: text

   flat func slow: setup -2.556 ns (TNS -124.067 ns, 22714 endpoints), hold -0.025 ns, recovery 1.437 ns, removal 1.061 ns: FAIL
   flat func fast: setup 1.810 ns, hold -0.146 ns (TNS -0.160 ns), recovery 4.749 ns, removal 0.445 ns: FAIL
   flat shift slow: setup 26.904 ns, hold -0.025 ns: FAIL
   flat shift fast: setup 28.515 ns, hold -0.146 ns: FAIL

The worst paths are those of the top's own sign-off: no path through a partition is worse flat than at its
level. ``make sram-clock-offset`` passed at every corner:

.. code-block:: text

   sram clock offset slow: PASS, 16 SRAMs, offset 1.082 to 1.174 ns, 0 outside the window
   sram clock offset typ: PASS, 16 SRAMs, offset 0.696 to 0.753 ns, 0 outside the window
   sram clock offset fast: PASS, 16 SRAMs, offset 0.487 to 0.527 ns, 0 outside the window

``make scan-sim-top`` shifted all twelve chains of the final top with the routed partition netlist linked in
(921 and 922 flops in the partition chains, 893 in chains 8 to 10, 102 in chain 11). ``make targets-top`` passed
utilization (53.07% with 20,337 cells), outline (3364.32 x 2101.68 um, 1.601 to 1), the plain channels (20.64
and 21.00 um), pin sides, snapshot order, supply layers and TopMetal2 spacing (no TopMetal2 line wider than
5 um). ``make targets-channel`` failed on utilization only: 60.74% on the final partition, against 58% and
57.9% as placed.

``make targets-top`` then added the two levels' static drops: 0.1248% + 0.1259% = 0.2508% on VDD and
0.1075% + 0.1218% = 0.2293% on VSS, against 3%.

.. note::

   Corrected in release 1.3 (run R22). This record first said that 131.1 mW of the power was in the SRAMs.
   The sign-off command's macro kind holds the four partitions, each counted at its own run's figure, as well
   as the sixteen SRAMs. In run R21 the macro kind was 131.7 mW, of which 125.0 mW were the partitions and
   6.6 mW the SRAMs.
