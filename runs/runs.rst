Runs
====

One row per run that decided something. Setup figures are at the slow corner (1.08 V, 125 C) with 5% OCV and
the locked uncertainties, hold at the fast corner; before the clock tree the clocks are ideal. Areas are
standard-cell areas as placed, without SRAMs and partitions.

.. list-table::
   :header-rows: 1

   * - Run
     - Date
     - Commit
     - Level
     - Stage
     - Setup WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - R01, trial synthesis, HB_COEFFS 9
     - 2026-12-25
     - RTL before 45624bd
     - rpk_channel
     - placed
     - +0.484
     - 0
     - -0.058
     - not run
     - not run
     - 18,293 cells synthesized
   * - R01, trial synthesis, HB_COEFFS 7
     - 2026-12-25
     - 45624bd
     - rpk_channel
     - placed
     - +0.314
     - 0
     - -0.042
     - not run
     - not run
     - 254,996
   * - R02, first top placement
     - 2026-12-25
     - 7f9c3a6
     - rpk_top
     - placed
     - -0.14
     - -0.37
     - -0.50
     - 6,494 (estimate)
     - not run
     - 313,352
   * - R03, channel from placement to GDS, first full sign-off
     - 2026-12-25
     - 6c0fa39 with the routing flow of R03
     - rpk_channel
     - GDS, sign-off PASS
     - +0.389
     - 0
     - +0.108
     - 0
     - 0
     - 267,682 routed, without fill
   * - R04, top placed, macro obstructions at the top, scan chains stitched
     - 2026-12-25
     - 4177a16 with the top flow of R04
     - rpk_top
     - placed
     - -1.59
     - -64.04
     - -0.45
     - 713 (estimate)
     - not run
     - 317,152
   * - R04, top with the designed clock tree
     - 2026-12-25
     - 4177a16 with the top flow of R04
     - rpk_top
     - clock tree, global route
     - -0.457
     - -2.440
     - -0.139
     - 1,010 (estimate)
     - not run
     - 357,283
   * - R05, top with fences, reset trees and port-register taps (version e)
     - 2026-12-25
     - 4bc1e51
     - rpk_top
     - clock tree, global route
     - -0.040
     - -0.049
     - -0.061
     - 500 (estimate), 0 at the route stage
     - not run
     - 341,543
   * - R06, top from the clock tree to GDS, first full sign-off (FAIL, six checks)
     - 2026-12-25
     - 2c5e9ac
     - rpk_top
     - GDS, sign-off
     - -2.556
     - -121.3
     - -0.146
     - 0
     - 0 router markers, 3 DRC (M3.b)
     - 354,501 (20,337 cells)
   * - R06, partition sign-off on the same layout
     - 2026-12-25
     - 2c5e9ac
     - rpk_channel
     - GDS, sign-off PASS
     - +0.389
     - 0
     - +0.108
     - 0
     - 0
     - 267,682
   * - R07, partition edge band and abstract, partition sign-off
     - 2026-12-25
     - a537c33
     - rpk_channel
     - GDS, sign-off PASS
     - +0.389
     - 0
     - +0.108
     - 0
     - 0
     - 267,682
   * - R07, top on the true abstracts, field buses, clock and test-port fixes (second build, sign-off FAIL)
     - 2026-12-25
     - 84e3491
     - rpk_top
     - GDS, sign-off
     - -1.251
     - -46.15
     - -0.019
     - 0
     - 0 router markers, 0 DRC
     - 333,500
   * - R08, partition pin buffers, tap trim, post-route repair stage
     - 2026-12-25
     - bab0009
     - rpk_top
     - GDS, repair stage's own extraction (not signed off)
     - +0.123
     - 0
     - +0.060
     - 0
     - 0 router markers, DRC not run
     - not measured
   * - R09, partition outputs sized for 0.5 pF, partition sign-off
     - 2026-12-25
     - 43888b3
     - rpk_channel
     - GDS, sign-off PASS
     - +0.455
     - 0
     - +0.104
     - 0
     - 0
     - 267,742 routed, without fill
   * - R09, top with the repair stage, sign-off PASS (flat timing -0.198 ns)
     - 2026-12-25
     - 43888b3
     - rpk_top
     - GDS, sign-off
     - +0.033
     - 0
     - +0.080
     - 0
     - 0 router markers, 0 DRC
     - 346,632 (17,456 cells)
   * - R10, pin buffers beyond the neighbouring partition, first clean ``make signoff`` (14 of 14)
     - 2026-12-26
     - 70dba8c
     - rpk_top
     - GDS, sign-off PASS, flat timing met
     - +0.135
     - 0
     - +0.081
     - 0
     - 0 router markers, 0 DRC
     - 342,123 (17,281 cells)
   * - R11, diodes beside the driver at plain-channel partition inputs (reverted)
     - 2026-12-26
     - b66e587
     - rpk_top
     - GDS, repair stage's own extraction (not signed off)
     - +0.124
     - 0
     - +0.086
     - 0
     - 0 router markers, DRC not run, 1 fanout miss
     - not measured
   * - R12, clean ``make signoff`` (14 of 14) and ``--release`` on both levels, release 1.0
     - 2026-12-26
     - 844e0e2
     - rpk_channel, rpk_top
     - GDS, sign-off PASS, release PASS, flat timing met
     - +0.455, +0.135
     - 0
     - +0.104, +0.081
     - 0
     - 0 router markers, 0 DRC
     - 267,742 and 342,123 (17,806 and 17,281 cells)
   * - R13, bench case for surviving mutants (bench, gate-level simulation, coverage, mutants only)
     - 2026-12-26
     - 5168288
     - rpk_channel, rpk_top
     - bench on the layouts of R12
     - not rerun
     - not rerun
     - not rerun
     - not rerun
     - not rerun
     - unchanged
   * - R14a, diodes at the partition's inputs, antenna figures in its abstract, per-pin budgets from R12
     - 2026-12-26
     - working tree before d5130d1 (per-pin budgets, not committed)
     - rpk_channel, rpk_top
     - GDS, partition sign-off PASS, top sign-off on 20 checks PASS
     - +0.406, +0.097
     - 0
     - +0.097, +0.081
     - 0
     - 0 router markers, DRC not run; stricter antenna deck: one SRAM gate at 208.5
     - 268,510 and 340,360
   * - R14b, group budgets, slow drivers sized or buffered, 20% antenna margin
     - 2026-12-26
     - 07d1e32
     - rpk_channel, rpk_top
     - GDS, partition sign-off PASS, top sign-off on 20 checks PASS, flat timing met
     - +0.400, +0.129
     - 0
     - +0.085, +0.083
     - 0
     - 0 router markers, DRC not run; stricter antenna deck: one SRAM gate at 224.8, one top gate at 200.18
     - 269,100 and 342,350
   * - R15, mutant proofs (SBY) and the packer fault behind mutant 91
     - 2026-12-26
     - 1b16942
     - rpk_channel, rpk_top
     - formal proofs and one bench run, no layout
     - not run
     - not run
     - not run
     - not run
     - not run
     - unchanged
   * - R16, first clean ``make signoff`` for release 1.1 (top antenna check failed, stopped at ``scan-top``)
     - 2026-12-26
     - 779fc93
     - rpk_channel, rpk_top
     - GDS, partition sign-off PASS and release PASS, top sign-off FAIL (antenna, 1 net)
     - +0.400, +0.035
     - 0
     - +0.085, +0.083
     - 0
     - 0 router markers, 0 DRC; stricter antenna deck: three gates, up to 346.2
     - 269,105 and 341,383
   * - R17, clean ``make signoff`` (14 of 16, two own steps failed) and ``--release`` on both levels, first build of release 1.1
     - 2026-12-26
     - 73a7a6f
     - rpk_channel, rpk_top
     - GDS, sign-off PASS and release PASS at both levels, flat timing met
     - +0.400, +0.035
     - 0
     - +0.085, +0.083
     - 0
     - 0 router markers, 0 DRC; stricter antenna deck: two partition gates, up to 314.5
     - 269,105 and 341,388 (17,950 and 17,011 cells)
   * - R18, fixed pin diodes, budgets and antenna cut in the repair stage, its routing without adjustments
     - 2026-12-26
     - 2e174c1 to 69d6391
     - rpk_channel, rpk_top
     - partition routed; top through the first slow pass of the repair stage
     - +0.528, +0.124 (first slow pass, extracted)
     - 0
     - +0.079 (partition)
     - 0
     - 0 router markers
     - not measured
   * - R19, clean ``make signoff`` (15 of 16, ``bench-boundary-return`` by design) and ``--release`` on both levels, release 1.1
     - 2026-12-26
     - 69d6391
     - rpk_channel, rpk_top
     - GDS, sign-off PASS and release PASS at both levels, flat timing met
     - +0.371, +0.125
     - 0
     - +0.077, +0.080
     - 0
     - 0 router markers, 0 DRC; stricter antenna deck: no gate over the limit
     - 268,968 and 341,501 (17,930 and 17,001 cells)
   * - R20, first build of the corrected packer, repair judging partition outputs, budget reference
     - 2026-12-26
     - 4961a05 to 59dc0d5
     - rpk_top (partition unchanged)
     - GDS; sign-off command on the top in the working build (levels and record not yet current)
     - +0.141
     - 0
     - +0.073
     - 0
     - 0 router markers, 0 DRC; stricter antenna deck: no gate over the limit
     - 343,591 (17,181 cells)
   * - R21, clean ``make signoff`` (19 of 19) and ``--release`` on both levels, release 1.2
     - 2026-12-26
     - 2d83f25
     - rpk_channel, rpk_top
     - GDS, sign-off PASS and release PASS at both levels, flat timing met
     - +0.371, +0.141
     - 0
     - +0.077, +0.073
     - 0
     - 0 router markers, 0 DRC; stricter antenna deck: no gate over the limit
     - 268,968 and 343,591 (17,930 and 17,181 cells)
   * - R22, power of release 1.2 by kind and by unit, from run R21's sign-off folders
     - 2026-12-26
     - 2d83f25 (data), 48b64b3 (script)
     - rpk_channel, rpk_top
     - power breakdown only, no build
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - R23, partition clock tree variants (routed, power, slack, clocks, electrical) and a trial top with clock gates
     - 2026-12-26
     - 4809432 to 0f55f57
     - rpk_channel, rpk_top
     - partition variants routed; top through global routing
     - +0.424 (kept variant); -0.075 (top, global route)
     - 0
     - +0.077 (kept variant); +0.050 (top, global route)
     - 0 (top, global route)
     - not run
     - not measured
   * - R24, clean ``make signoff`` of release 1.3's first build, stopped after two failed checks
     - 2026-12-26
     - 1867c64
     - rpk_channel, rpk_top
     - GDS; partition sign-off FAIL (``gatesim``), top sign-off stopped with ``clocks`` failed
     - +0.404, +0.085
     - 0
     - +0.056, +0.082
     - 0
     - 0 router markers; DRC not finished
     - not measured
   * - R25, ``make signoff`` of release 1.3 (18 of 20: ``cell-kinds-top`` and the budget table failed) and ``--release`` on both levels
     - 2026-12-27
     - 227738f, moved on to 16666b9 before the repair stage
     - rpk_channel, rpk_top
     - GDS, sign-off PASS and release PASS at both levels, flat timing met; one partition budget missed by 0.244 ns
     - +0.404, +0.128
     - 0
     - +0.056, +0.082
     - 0
     - 0 router markers, 0 DRC; stricter antenna deck: one gate at 200.2
     - 262,045 and 333,576 (17,795 and 16,308 cells)
   * - R26, clean ``make signoff`` of release 1.3 rebuilt on a new machine for its hand-off figures (19 of 20: the budget table failed)
     - 2026-12-27
     - 1a4bc76
     - rpk_channel, rpk_top
     - GDS, sign-off PASS at both levels, flat timing met, every figure of ``runs/signoff.csv`` as in R25; the same partition budget missed by 0.244 ns
     - +0.404, +0.128
     - 0
     - +0.056, +0.082
     - 0
     - 0 router markers, 0 DRC
     - 262,045 and 333,576 (17,795 and 16,308 cells)
