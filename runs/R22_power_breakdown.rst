R22: where the power of release 1.2 goes
========================================

The sign-off power check of run R21 gives 176.474 mW at the top and 31.254 mW in each partition. Both figures
come from the same workload run of the top testbench (``+test=workload``, four bands in 4-bit mode at full
rate, 444,438 ns), in mode ``func`` at the corner ``typ_1p20V_25C``, the check's default, since the
configuration sets no ``[power]`` corner. The partition's activity is that of ``u_channel0`` in the same run.
We read both levels' ``report.json``, ``power/instances.tsv`` and ``activity/activity.tcl`` in run R21's
sign-off folders with ``scripts/power_breakdown.py``, which sums every instance into one unit, counts the
flip-flops of each unit, and gives their mean number of changes of Q per ``clk`` cycle and the number that
change in under 5% of cycles. The tables below are its output.

Top
---

Power by kind (176.5 mW on the run test=workload, mode func, corner typ_1p20V_25C)

.. list-table::
   :header-rows: 1

   * - Kind
     - mW
   * - total
     - 176.474
   * - internal
     - 36.957
   * - switching
     - 14.493
   * - leakage
     - 0.008
   * - clock
     - 17.934
   * - sequential
     - 18.678
   * - combinational
     - 8.206
   * - macro
     - 131.655

Power by unit (instances summed: 51.459 mW)

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - mW
     - Flip-flops
     - Flip-flop mW
     - Clock gates
     - Changes per cycle
     - Flip-flops changing in under 5% of cycles
   * - partitions
     - 4
     - 0.000
     - 0
     - 0.000
     - 0
     - -
     - 0
   * - packer and band alignment
     - 2035
     - 3.183
     - 306
     - 2.280
     - 0
     - 0.228
     - 114
   * - record buffer and bank crossbar
     - 1688
     - 1.365
     - 127
     - 0.745
     - 0
     - 0.001
     - 127
   * - SRAM macros
     - 16
     - 6.640
     - 0
     - 0.000
     - 0
     - -
     - 0
   * - bank units without SRAMs
     - 4229
     - 9.218
     - 1280
     - 8.938
     - 0
     - 0.128
     - 539
   * - field bus trees
     - 1256
     - 3.210
     - 0
     - 0.000
     - 0
     - -
     - 0
   * - read engine
     - 3442
     - 4.286
     - 660
     - 3.491
     - 0
     - 0.060
     - 567
   * - register block and bridge
     - 1395
     - 1.182
     - 246
     - 1.166
     - 0
     - 0.005
     - 244
   * - reset synchronizers and reset tree
     - 89
     - 0.018
     - 4
     - 0.018
     - 0
     - 0.000
     - 4
   * - snapshot stations
     - 294
     - 3.234
     - 162
     - 2.040
     - 0
     - 0.500
     - 0
   * - port and pin buffers
     - 886
     - 0.882
     - 0
     - 0.000
     - 0
     - -
     - 0
   * - repair-stage cells
     - 372
     - 0.306
     - 0
     - 0.000
     - 0
     - -
     - 0
   * - clock tree
     - 824
     - 17.934
     - 0
     - 0.000
     - 0
     - -
     - 0
   * - top module logic
     - 2
     - 0.000
     - 0
     - 0.000
     - 0
     - -
     - 0
   * - fill, taps and diodes
     - 0
     - 0.000
     - 0
     - 0.000
     - 0
     - -
     - 0

Flip-flop power, least squares over 2785 flip-flops: 5.32 uW with no change plus 10.88 uW per change per cycle.

The partitions' cells are not in the top's instance list. The sign-off power counts each partition at its own run's figure, which is in the macro kind above.

Partition
---------

Power by kind (31.25 mW on the run test=workload, mode func, corner typ_1p20V_25C)

.. list-table::
   :header-rows: 1

   * - Kind
     - mW
   * - total
     - 31.254
   * - internal
     - 22.077
   * - switching
     - 9.173
   * - leakage
     - 0.003
   * - clock
     - 7.449
   * - sequential
     - 16.571
   * - combinational
     - 7.234
   * - macro
     - 0.000

Power by unit (instances summed: 31.254 mW)

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - mW
     - Flip-flops
     - Flip-flop mW
     - Clock gates
     - Changes per cycle
     - Flip-flops changing in under 5% of cycles
   * - NCO
     - 1630
     - 1.866
     - 87
     - 0.888
     - 0
     - 0.478
     - 2
   * - mixer
     - 2563
     - 2.416
     - 88
     - 0.897
     - 0
     - 0.497
     - 0
   * - half-band filter I
     - 3620
     - 7.374
     - 546
     - 5.523
     - 0
     - 0.495
     - 0
   * - half-band filter Q
     - 3620
     - 7.360
     - 546
     - 5.545
     - 0
     - 0.495
     - 0
   * - AGC and histogram
     - 4769
     - 3.203
     - 391
     - 2.538
     - 1
     - 0.147
     - 226
   * - requantizer
     - 120
     - 0.336
     - 30
     - 0.287
     - 0
     - 0.466
     - 0
   * - register block
     - 689
     - 0.856
     - 149
     - 0.855
     - 0
     - 0.000
     - 149
   * - port buffers
     - 109
     - 0.328
     - 0
     - 0.000
     - 0
     - -
     - 0
   * - repair-stage cells
     - 216
     - 0.036
     - 0
     - 0.000
     - 0
     - -
     - 0
   * - clock tree
     - 499
     - 7.433
     - 0
     - 0.000
     - 0
     - -
     - 0
   * - channel module logic
     - 30
     - 0.046
     - 6
     - 0.038
     - 1
     - 0.000
     - 6
   * - fill, taps and diodes
     - 0
     - 0.000
     - 0
     - 0.000
     - 0
     - -
     - 0

Flip-flop power, least squares over 1843 flip-flops: 5.46 uW with no change plus 9.33 uW per change per cycle.

Findings
--------

- The four partitions are 125.0 mW of the top's 176.5 mW. In a partition the two half-band filters draw
  14.7 mW, with 1,092 flip-flops that change in half of all cycles, and the clock tree 7.4 mW in 499 cells,
  336 of them ``sg13g2_buf_8`` leaves that the tree builder chose for clusters of at most 8 sinks.
- The top's own cells draw 51.5 mW. The clock tree is 17.9 mW, 9.4 mW of it in 297 ``sg13g2_buf_16``. The bank
  units' registers draw 9.2 mW and the SRAMs 6.6 mW. The read engine's 660 flip-flops draw 3.5 mW, and 567 of
  them change in under 5% of cycles: the output queue holds its words.
- A flip-flop clocked without a change costs about 5.4 uW at this corner, more than half of what one that
  changes in every other cycle costs. So a register that holds its value in most cycles is worth a clock gate,
  and the clock buffers that feed it stop too.
- In the bank units, data-in and the byte masks load the write bus in every cycle and capture loads zero in
  every cycle without a read, so 539 of their 1,280 flip-flops change in under 5% of cycles and the rest
  follow the bus.

Directions judged
-----------------

- Clock gating: taken for the bank units' data-in, byte masks and capture and for the read engine's queue
  entries (run R23). The partition's register block (149 flip-flops, 0.86 mW) and the top's register block
  and bridge (246, 1.2 mW) would save far less, and the histogram already has its gate, so they stay as they
  are.
- Buses held still: ruled out by the figures. The field bus trees' 1,256 buffers change 0.18 times a cycle
  on average, the rate of the written data itself, because the crossbar's write bus already changes only
  with a write or a window access.
- The clock tree's own power: taken at both levels (run R23). The leaves become ``sg13g2_buf_2`` and no tree
  buffer is larger than ``sg13g2_buf_8``.
- Drivers sized by repair: ruled out. The repair-stage cells draw 0.31 mW at the top and 0.04 mW in a
  partition.

Two statements of the records were wrong and are corrected, each with a note:

- Run R06 gave 131.1 mW of its 176.2 mW as SRAM power. That figure is the macro kind, which holds the four
  partitions at their own run's figure as well as the SRAMs. In run R21 the macro kind is 131.7 mW, of which
  125.0 mW are the partitions and 6.6 mW the sixteen SRAMs.
- The release notes of 1.0 to 1.2 gave the top's power at the slow corner. It is at the typical corner.
