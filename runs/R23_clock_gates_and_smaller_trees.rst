R23: clock gates and smaller clock trees
========================================

Run R22 put 125.0 of the top's 176.5 mW in the four partitions, 7.4 mW of each partition's 31.3 mW in its
clock tree, 17.9 mW of the top's own 51.5 mW in its clock tree and 12.7 mW in the bank units' and read
engine's flip-flops, most of which hold their value. This run tried the changes that those figures point to,
each judged on the sign-off command's own power check, at the partition first and then at the top.

Partition clock tree
--------------------

The tree builder had been given ``sg13g2_buf_4`` and ``sg13g2_buf_8`` and chose ``sg13g2_buf_8`` for all
leaves, each driving at most 8 clock pins within 60 um. Four variants of the clock tree step were built from
run R21's placed partition (the stages before the tree were reused unchanged), routed, and run through
``signoff run signoff/rpk_channel.toml --only power,slack,clocks,electrical``, which simulates the workload on
each variant's own netlist. Every variant passed all four checks.

.. list-table::
   :header-rows: 1

   * - Variant
     - Tree buffers
     - Power (mW)
     - Clock kind (mW)
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Clock slew, typical (ps)
     - Port skew, slow (ns)
   * - R21
     - 350 ``buf_8``, 25 ``buf_16``, 124 dummy loads
     - 31.254
     - 7.449
     - +0.371
     - +0.077
     - 78.8
     - 0.142
   * - ``buf_4`` leaves, ``buf_8`` above, ``buf_8`` root
     - 270 ``buf_4``, 103 ``buf_8``, dummies
     - 29.220
     - 5.474
     - +0.491
     - +0.089
     - 65.5
     - 0.212
   * - ``buf_2`` leaves, ``buf_8`` above, ``buf_8`` root
     - 270 ``buf_2``, 103 ``buf_8``, dummies
     - 28.421
     - 4.775
     - +0.551
     - +0.091
     - 93.8
     - 0.215
   * - ``buf_2`` leaves, ``buf_2`` and ``buf_4`` above, ``buf_8`` root
     - 270 ``buf_2``, 80 ``buf_4``, 27 ``buf_8``, dummies
     - 27.775
     - 4.136
     - +0.368
     - +0.069
     - 100.4
     - 0.226
   * - the same without dummy loads (kept)
     - 270 ``buf_2``, 80 ``buf_4``, 27 ``buf_8``
     - 27.481
     - 3.830
     - +0.424
     - +0.077
     - 96.1
     - 0.230

The kept variant saves 3.77 mW in each partition, 15.1 mW over the four, and keeps setup and hold at least as
good as in run R21. The port registers spread further from the mean (0.230 against 0.142 ns at slow, of
0.3 ns allowed), and the clock slew rises to 96 ps at typical, of 150 ps allowed.

Top clock gates
---------------

The gating plan was reviewed before the build (design review, rows DG1 to DG7). Its three findings changed the
plan: each unit's gate copies hang from a tap of their own, a copy drives at most six registers, and the
data-in gate's enable is a register in the crossbar. A trial build of the top on the partition with
``buf_2`` leaves and ``buf_8`` above them then went to global routing.

- Synthesis: the top's cells fell from 281,370 to 270,349 um2, mostly the enable multiplexers of the 520
  queue-entry flip-flops, whose gates now do that work.
- Floorplan: the die follows the cells at 52%, and the first trial stopped with
  ``floorplan: the east region is 24.6 um wide, and the corridor and spine cannot give 35.4 um``. Run R21 had
  already taken 8.4% of the corridor's and spine's width for the 60 um east region, and the smaller core needed
  10.1%. The corridor and spine may now give 11%.
- Scan stitching stopped with ``scan: u_bank0/byte_mask\[0\]$_DFF_P_ is clocked from ''``, since it followed a
  flop's clock only through buffers and inverters. It now follows clock gates too, and so does the floorplan
  check's chain trace. The top's ``clk`` chains hold 899, 900 and 900 flops.
- Placement made 248 gate copies from the 24 gates, at most six registers each.
- Clock tree: the gated and free taps ended within 0.1 ns of each other after legalization (slow: free bank
  taps 3.090 to 3.128 ns, gated 3.006 to 3.095 ns, register mean 3.075 ns). The SRAM branch leads the register
  mean by 1.097 to 1.105 ns at slow and 0.475 to 0.481 ns at fast.
- Global routing: no overflow. Setup -0.075 ns and hold +0.050 ns after the stage's repair, against -0.235 ns
  and +0.054 ns at the same stage of run R21, which ended at +0.141 and +0.073 ns after routing.

Before the global route stage's repair the worst setup path was 1.92 ns short, on ``u_packer/write_data[13]``,
where run R21 had been 0.89 ns short. Repair met it. The trial was not routed further; the release build
(run R24) takes the same flow from a clean checkout with the kept partition variant.
