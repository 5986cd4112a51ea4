R25: release 1.3
================

``make signoff`` ran from a clean clone of commit 227738f, beside the project's own checkout so that the lock check
could run, with ``build/`` an empty folder under /var/cache and the thread counts of the Makefile. A trial build of
the same commit on run R24's partition (whose inputs are the same) had shown, at global routing, that the tree
builder clocked three of the crossbar's write-soon registers over a 367 um wire, and its sign-off clock check
later failed on one of them at 181 ps. While this run was in the top's detailed routing, before the repair stage
had run, its clone was moved on to commit 16666b9, which adds the repair stage's buffer on such clock pins
(5dd522d) and sets the hand-off's run label. Every stage ran once, from the files of 16666b9, which is what a clean
run of 16666b9 does, since a stage is redone only when the content of its inputs changes. The run took
2 h 27 min (8,803 s) and ended with 18 of its 20 steps passed.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - ``channel-layout``
     - passed
     - 704
   * - ``top-layout``
     - passed; repair stage buffered three clock pins, one partition pin left over its budget
     - 3,244
   * - ``signoff-channel``
     - SIGNOFF PASS, 28 checks
     - 430
   * - ``signoff-top``
     - SIGNOFF PASS, 30 checks
     - 2,559
   * - ``xstate``, ``scan-channel``, ``scan-top``
     - PASS, PASS (2 chains), PASS (12 chains)
     - 6, 20, 279
   * - ``flat-timing``
     - PASS in both modes at slow and fast
     - 37
   * - ``sram-clock-offset``
     - PASS, 1.109 to 1.209 ns at slow, 0.473 to 0.520 ns at fast
     - 10
   * - ``targets-channel``, ``targets-top``
     - PASS, IR-drop sums 0.196% and 0.174%
     - 2, 7
   * - ``cell-kinds-top``
     - FAIL, three slow_clock_buffer cells of no kind
     - 21
   * - ``mutant-proofs``
     - PASS, 19 of 19 runs as expected
     - 397
   * - ``packer-proof``, ``gate-proof``
     - PASS, 5 of 5 and 2 of 2 runs as expected
     - 653, 1
   * - ``bench-boundary-return``, ``bench-boundary-return-bad``
     - PASS, PASS (the run fails on the uncorrected copy)
     - 60, 60
   * - ``handoff``
     - FAIL, register inputs -0.244 ns on reg_wdata[0] of u_channel2
     - 230
   * - ``handoff-read``, ``handoff-budgets-bad``
     - PASS, PASS (the spoiled budget fails)
     - 82, 1

``cell-kinds-top`` failed on the three ``slow_clock_buffer`` cells that the repair stage added, since no kind of
the script matched their name. With the kind added (commit 988f0a8) it passes on the same database, run by hand
in the same clone after the run. ``handoff`` failed on the budget table: the register inputs' maximum delay misses by 0.244 ns on
``reg_wdata[0]`` of ``u_channel2`` (the top asks 3.676 ns from the reference register, the budget is 3.432 ns).
The repair stage's three slow passes had ended with that pin over its budget by the same 0.244 ns, after
``reg_wdata[16]`` by 0.246 ns in the first pass and ``reg_wdata[29]`` by 0.295 ns in the second; in the trial build
of the same commit the third pass had met every budget. The budgets come from run R21's top with 0.15 ns of
margin, and the worst register input of this release's tops came 0.1 to 0.4 ns later than R21's. It stays open in
``signoff/pending``. ``signoff run --release`` then passed on both levels (29 and 31 checks).

.. code-block:: text

   SIGNOFF PASS rpk_channel: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS rpk_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Power
-----

The sign-off power check, on the workload run in mode ``func`` at the typical corner, as in run R21:

.. list-table::
   :header-rows: 1

   * - Kind
     - ``rpk_top`` R21 (mW)
     - ``rpk_top`` R25 (mW)
     - ``rpk_channel`` R21 (mW)
     - ``rpk_channel`` R25 (mW)
   * - total
     - 176.474
     - 142.580
     - 31.254
     - 27.444
   * - internal
     - 36.957
     - 21.451
     - 22.077
     - 18.911
   * - switching
     - 14.493
     - 11.346
     - 9.173
     - 8.530
   * - leakage
     - 0.008
     - 0.008
     - 0.003
     - 0.003
   * - clock
     - 17.934
     - 9.491
     - 7.449
     - 3.809
   * - sequential
     - 18.678
     - 13.846
     - 16.571
     - 16.403
   * - combinational
     - 8.206
     - 8.110
     - 7.234
     - 7.231
   * - macro (partitions and SRAMs)
     - 131.655
     - 111.132
     - 0
     - 0

The top saves 33.9 mW, 19.2% of release 1.2's figure, against the 10% asked for. Of that, 15.2 mW come from the
four partitions' smaller trees, 8.4 mW from the top's clock tree, and the rest from the gated registers and the
SRAMs, whose data inputs no longer change in every cycle (6.64 to 1.36 mW).

.. rubric:: Top, by unit (``scripts/power_breakdown.py``)

.. list-table::
   :header-rows: 1

   * - Unit
     - R21 (mW)
     - R25 (mW)
   * - packer and band alignment
     - 3.183
     - 3.158
   * - record buffer and bank crossbar
     - 1.365
     - 1.575
   * - SRAM macros
     - 6.640
     - 1.358
   * - bank units without SRAMs
     - 9.218
     - 5.938
   * - field bus trees
     - 3.210
     - 3.234
   * - read engine
     - 4.286
     - 2.515
   * - register block and bridge
     - 1.182
     - 1.168
   * - reset synchronizers and reset tree
     - 0.018
     - 0.018
   * - snapshot stations
     - 3.234
     - 3.397
   * - port and pin buffers
     - 0.882
     - 0.855
   * - repair-stage cells
     - 0.306
     - 0.163
   * - clock tree
     - 17.934
     - 9.426

.. rubric:: Partition, by unit

.. list-table::
   :header-rows: 1

   * - Unit
     - R21 (mW)
     - R25 (mW)
   * - NCO
     - 1.866
     - 1.850
   * - mixer
     - 2.416
     - 2.409
   * - half-band filter I
     - 7.374
     - 7.327
   * - half-band filter Q
     - 7.360
     - 7.312
   * - AGC and histogram
     - 3.203
     - 3.174
   * - requantizer
     - 0.336
     - 0.336
   * - register block
     - 0.856
     - 0.838
   * - port buffers
     - 0.328
     - 0.323
   * - repair-stage cells
     - 0.036
     - 0.035
   * - clock tree
     - 7.433
     - 3.797
   * - channel module logic
     - 0.046
     - 0.044

Timing, cells and layout against run R21
----------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R21
     - R25
   * - Partition setup, slow; hold, fast (func / shift)
     - +0.371; +0.077 / +0.077
     - +0.404; +0.108 / +0.056
   * - Top setup, slow; hold, fast
     - +0.141; +0.073
     - +0.128; +0.082
   * - Flat setup, slow; hold, fast
     - +0.141; +0.073
     - +0.128; +0.082
   * - Port registers from the mean, slow / typical / fast
     - 0.148 / 0.099 / 0.068 ns
     - 0.166 / 0.105 / 0.082 ns
   * - Clock slew at typical, top / partition
     - 54.2 / 78.8 ps
     - 103.5 / 96.1 ps
   * - SRAM offset, slow
     - 1.112 to 1.186 ns
     - 1.109 to 1.209 ns
   * - Partition cells placed / final, utilization placed
     - 17,347 / 17,930, 58.27%
     - 17,351 / 17,795, 58.27%
   * - Top cells synthesized / placed / final, utilization placed
     - 11,358 / 14,794 / 17,181, 52.35%
     - 10,310 / 13,714 / 16,308, 52.29%
   * - Top die
     - 3364.32 x 2101.68 um
     - 3360.96 x 2101.68 um
   * - IR drop sums, VDD / VSS
     - 0.212% / 0.232%
     - 0.196% / 0.174%

The release gives away 0.013 ns of the top's setup slack and 0.021 ns of the partition's hold slack in shift at the
fast corner, and gains 0.033 ns of the partition's setup slack and 0.009 ns of the top's hold slack. Both levels stay
positive in every mode and corner.

The kit's antenna deck with a diode counted only where it is joined at the layer in question, run by hand on the
top's GDS (644 s), reports one gate at (2433.1, 1215.4) um with a cumulative ratio of 200.2 against the limit of
200: 24 markers, the gate's six polygons in the categories of Metal4, Metal5, TopMetal1 and TopMetal2. A ratio up
to 220 may stand by that deck, and the sign-off command's antenna check passes.
