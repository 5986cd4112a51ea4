R21: clean sign-off run and release 1.2
=======================================

Release 1.2 corrects the packer fault that runs R15 and R19 showed, in the RTL, and rebuilds the top from it.
``make signoff`` ran from a clean clone of 2d83f25, beside the project's own checkout so that the lock check
could run, with ``build/`` an empty folder under /var/cache and the thread counts of the Makefile. It took
6,053 s (1 h 41 min) and passed all 19 of its steps:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - ``channel-layout``
     - GDS and timing views, the GDS that of run R19
     - 514
   * - ``top-layout``
     - GDS, routed and unit pictures
     - 2,118
   * - ``signoff-channel``
     - SIGNOFF PASS, 28 checks
     - 308
   * - ``signoff-top``
     - SIGNOFF PASS, 30 checks
     - 1,906
   * - ``xstate``, ``scan-channel``, ``scan-top``
     - PASS, PASS (2 chains), PASS (12 chains)
     - 4, 13, 213
   * - ``flat-timing``
     - PASS in both modes at slow and fast
     - 29
   * - ``sram-clock-offset``
     - PASS, 1.112 to 1.186 ns at slow, 0.484 to 0.518 ns at fast
     - 9
   * - ``targets-channel``, ``targets-top``
     - PASS, IR-drop sums 0.212% and 0.232%
     - 1, 5
   * - ``cell-kinds-top``
     - PASS, 17,181 cells, 2 of them the resizer's ``max_cap`` buffers
     - 14
   * - ``mutant-proofs``
     - PASS, 13 of 13 runs as expected
     - 293
   * - ``packer-proof``
     - PASS, 5 of 5 runs as expected
     - 195
   * - ``bench-boundary-return``, ``bench-boundary-return-bad``
     - PASS, PASS (the run fails on the uncorrected copy)
     - 41, 43
   * - ``handoff``, ``handoff-read``, ``handoff-budgets-bad``
     - PASS, PASS, PASS (the spoiled budget fails)
     - 282, 65, 0

.. code-block:: text

   SIGNOFF PASS rpk_channel: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS rpk_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   signoff: 19 passed, 0 failed

The release runs (``signoff run --release``) ran on the same build, the partition's while the top's sign-off was
still running and the top's beside the own checks:

.. code-block:: text

   SIGNOFF PASS rpk_channel: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults     (403 s)
   SIGNOFF PASS rpk_top: 31 passed; not applicable: frozen, rebuilt, faults                         (512 s)

The fault and its correction
----------------------------

A band whose bit in ``BAND_MODES`` is cleared inside a record stays in that record, and the packer holds its
``band_enable`` high while the record is open. The frozen packer registered ``band_enable`` from the bit and
from the record state of the next cycle, so in the cycle after the record's last instant it saw neither and let
``band_enable`` fall. When the bit was set again so that it took effect in that cycle, which evaluates the next
record's first instant, the band was still valid there, since ``band_valid`` trails ``band_enable`` by two
cycles, and it joined the record. The channel had closed its gate for the cycle and restarted its validity
count, so the band's next 2K + 11 instants were recorded with invalid codes.

Two changes in ``rpk_packer`` correct it (4961a05):

* ``band_enable`` also stays high for one cycle after the last instant of a record that holds the band. A bit set
  again for the next record's first instant then finds the gate open, and the band joins that record.
* A band is eligible only when ``band_enable`` was high in the evaluation cycle and the one before
  (``enable_held``). This covers the cases where ``band_enable`` has just fallen and ``band_valid`` does not yet
  show it. With the band alone in a record and its bit set again one cycle after the boundary, the first change
  alone would let it into a record at once with invalid instants.

The cost is 4 flip-flops and a few gates. The packer module of the synthesized top has 1,833 cells (254
flip-flops) against 1,863 (250) in run R19, and the difference beyond the new terms is synthesis noise. On the
synthesized module, the ``record_open`` to ``write_data[*]`` paths hold at most 22 cells, 20 of them logic,
against 24 and 20 before (OpenSTA's path enumeration over all 64 bits, on ``1_synth.v`` of R19 and of this run).

Bench and model
---------------

The top bench's ``band_enable`` run ends with the boundary case. Band 2 is cleared in a record and set again at
offsets of -4 to +4 cycles from the cycle that evaluates the next boundary, first with bands 0 and 1 in the
record and then alone. The bench places each write exactly, prints the record that the band joins, and fails if
it is not the one that the specification gives. The sign-off bench allows twelve runs, so the case went into an
existing run rather than a thirteenth. All twelve runs took 1.4 to 1.6 s together on RTL, and ``band_enable``
went from 0.06 s to 0.15 s. The earlier ``boundary_return`` run had reached only the even offsets.

.. code-block:: text

   band 2 with bands 0 and 1, set again at offset -4: joined record 35 (1 after the one it was cleared in), opened 0 cycles after the boundary
   band 2 with bands 0 and 1, set again at offset 0: joined record 39 (1 after the one it was cleared in), opened 0 cycles after the boundary
   band 2 with bands 0 and 1, set again at offset 1: joined record 41 (2 after the one it was cleared in), opened 315 cycles after the boundary
   band 2 with bands 0 and 1, set again at offset 4: joined record 50 (2 after the one it was cleared in), opened 315 cycles after the boundary
   band 2 alone, set again at offset 0: joined record 54 (1 after the one it was cleared in), opened 0 cycles after the boundary
   band 2 alone, set again at offset 1: joined record 58 (1 after the one it was cleared in), opened 28 cycles after the boundary
   band 2 alone, set again at offset 4: joined record 61 (1 after the one it was cleared in), opened 31 cycles after the boundary
   BENCH PASS
   bench-boundary-return: PASS

``make bench-boundary-return-bad`` builds the same run on a copy of ``rtl/`` with
``tests/faults/packer_uncorrected.patch`` applied, and passes only on BENCH FAIL:

.. code-block:: text

   BENCH FAIL cycle 11165 (clk edge 11215, 80099.3 ns): record 39 word 1 got 0x077097775fc37812 expected 0x0c8097775fc37812: instant 10957 band 2 (I,Q) got 7,7 expected 8,12;
   bench-boundary-return-bad: PASS, the run fails on the uncorrected packer

With only the ``enable_held`` guard removed in a copy by hand, the run fails on the band alone at offset +2
(record 55, header ``...3dc1`` expected ``...3ddc``), where the packer opened a record 27 cycles early.

The reference model had the same fault: it admitted a band on its enable bit and a valid instant alone. It now
admits a band only with ``band_enable`` high in this cycle and the one before, holds ``band_enable`` for one
cycle after a record dropped by ``REC_EN``, and raises an error when it would pack an invalid instant. A new
stimulus case, ``top_return``, sets a band again at all nine offsets, with either ``cfg_clk`` phase. ``make
model-check`` passed on 4961a05 and after (57 s):

.. code-block:: text

   top_return words: PASS, 3585 checks, 0 mismatches
   top_return: PASS, 13804 checks, 0 mismatches

With the correction undone in a copy, ``top_return words`` fails with 75 mismatches, and with only the guard
removed with 256.

Packer proof
------------

``make packer-proof`` proves two properties on the packer alone, with every input free except its resets (at
least 47 core cycles), the register bridge's pacing of ``BAND_MODES`` and ``REC_EN`` (at most one change in three
cycles) and the channel's validity, which is an assumption: ``band_valid[b]`` in cycle *t* is 1 only if the
packer's ``band_enable[b]`` was high in every cycle from *t* - 26 to *t* - 2, from the channel's validity count
(FILL = 2K + 10 = 24) and the band-align register. A separate task proves that assumption against the four
channels and the band-align stage as built.

* (a) ``band_enable[b]`` is high in every cycle in which band *b* is in an open record or in a record that opens
  in that cycle (membership read inside the packer by hierarchical reference).
* (b) A second packer given free codes wherever ``band_valid`` is 0 has equal outputs in every cycle.

.. list-table::
   :header-rows: 1

   * - Task
     - RTL
     - Result
     - Time
   * - ``packer_enable.proof``
     - corrected
     - PASS, (a) and (b)
     - 5 s
   * - ``packer_enable.bad_enable``
     - correction undone
     - FAIL as it must, (a) at step 201
     - 137 to 300 s
   * - ``packer_enable.bad_codes``
     - correction undone
     - FAIL as it must, (b) at step 409
     - 68 to 176 s
   * - ``packer_enable.validity``
     - channels and band-align stage
     - PASS
     - 1 s
   * - ``packer_enable.validity_bad``
     - a model with HB_COEFFS = 6
     - FAIL as it must, step 71
     - 1 s

The engines are ``abc scorr; pdr`` and ``abc pdr``, with witnesses replayed on ``aigsmt z3``, since the write data
is 64 bits wide. Plain ``abc pdr`` left ``proof`` undecided after 30 minutes (frame 113) before ``scorr`` was put
in front of it. In the ``bad_enable`` counterexample band 0 is cleared in a record that runs to step 200 and set
again at step 201; the uncorrected packer's ``band_enable[0]`` is low at 201 while band 0 joins the record that
opens there. In ``bad_codes`` a record holding bands 0 and 3 ends at step 405, every bit is set again at 407,
and the word finished at 408 carries the two bands' invalid codes.

Neither property checks that a band is admitted at all. With the hold term removed from the corrected packer the
proof still passes; only the bench's boundary case needs that term.

Mutants
-------

The sign-off command's mutant check ran at both levels in this run:

.. list-table::
   :header-rows: 1

   * - Level
     - Lines, branches
     - Mutants, control mutants
     - Survivors
   * - ``rpk_top``
     - 100%, 98.97%
     - 96.7% (29 of 30), 95% (19 of 20)
     - 9 (new), 99
   * - ``rpk_channel``
     - 99.57%, 96.51%
     - 96.7% (29 of 30), 90% (18 of 20)
     - 6, 91, 100

Release 1.1 had 100% and 95% at the top with 99 alone; the packer's new text moved the draw, and mutant 9 came
into it.

.. code-block:: text

   note: survivor 9 (all): rtl/rpk_packer.sv:226: u_packer.band_enable is never reset
   note: survivor 99 (control): rtl/rpk_agc.sv:114: u_channel3.u_agc.window_last is never reset
   note: survivor 6 (all): rtl/rpk_channel.sv:77: enable_run is never reset
   note: survivor 91 (control): rtl/rpk_channel.sv:71: '!rst_n' stuck at 1 in 'band_enable | !rst_n', in the logic of u_gate_datapath.enable
   note: survivor 100 (control): rtl/rpk_channel.sv:90: band_valid is never reset

Every survivor is settled by a proof. ``make mutant-proofs`` of this run took 293 s and ended 13 SBY runs as
their files expect. The split proof of mutant 9 joined the target after the run started (f012d0d); ``make
mutant-proofs`` on f012d0d, on the same RTL, ended all 19 runs as expected in 6 minutes on three jobs.

* 9, top, ``u_packer.band_enable`` never reset, new with this RTL. It differs only in the first cycle of a
  reset, where every reader is masked: the datapath gate by ``band_enable | !rst_n``, the validity count,
  ``band_valid`` and ``enable_held`` by reset, and the register loads by ``write_pending``. Split proof: two
  packers behind one band-align stage on free channel outputs have equal outputs in every cycle and equal
  ``band_enable`` whenever ``rst_n`` is high, also with the mutant's register starting free; two channels whose
  ``band_enable`` differ only while ``rst_n`` is low have equal outputs in every cycle. Both chain cycle by cycle,
  since ``band_enable`` and every channel output are register outputs. ``make mutant-proof-9-whole`` proves the
  same on the whole unit of two packers, band-align stages and eight channels (1,032 s with its two must-fail
  tasks, by hand on f012d0d). The split proof's three must-fail tasks fail at steps 47 to 72, and the whole
  unit's two at steps 48 and 73.
* 91, partition, the datapath gate always open. ``packer_91.proof`` now passes (29 s): the packer's outputs do
  not depend on invalid codes. ``channel_91.proof`` proves the channel half by k-induction on ``smtbmc z3``
  (4 min 47 s): band_valid, reg_rdata and scan_out are equal in every cycle, and the codes wherever band_valid
  is 1, with one lemma per pipeline stage (stage *d* equal once ``band_enable`` has been high for *d* cycles) and
  one for every register on the free clock. ``channel_91.every_cycle`` asserts the codes in every cycle and fails
  at step 48. So no port of the top shows the mutant. At the partition's own pins it changes only codes that
  ``band_valid`` marks invalid, which the interface description now leaves undefined.
* 6, 99 and 100 as in run R15. 100 still holds the partition's ``band_valid`` pin at its old value in the first
  cycle of a reset. No port of the top shows it, and the partition's bench is the top's, which cannot see the
  partition's pins, so it stays a survivor there.

Implementation
--------------

The partition was rebuilt from the clean checkout and came out as in release 1.1: its GDS has the SHA-256 of
run R19 (``80724fda29ee51c7...``), and its Liberty views, abstract and netlists in the hand-off are byte for
byte R19's. Its constraints and pin order differ from R19's in their first line only, which names the run, and
its SPEF in its ``*DATE`` line, which now holds the database's digest in place of a date:

.. code-block:: text

   same  gds/rpk_channel.gds
   same  lef/rpk_channel.lef
   same  lib/rpk_channel_slow_1p08V_125C.lib, rpk_channel_typ_1p20V_25C.lib, rpk_channel_fast_1p32V_m40C.lib
   same  verilog/rpk_channel.v, rpk_channel.pg.v
   diff  spef/rpk_channel_max.spef, nominal, min: line 3 only, *DATE "from 6_final.odb, sha256 475be9cbe36125f1"
   diff  pins/rpk_channel_pins.txt: line 1 only, "... run R21."
   diff  sdc/rpk_channel_{func,shift}_{slow,typ,fast}.sdc: line 1 only, "... run R21."
   rpk_top.lef PIN sections equal (461 pins)
   pins/rpk_top_snapshot_pins.txt equal below line 1

These were compared with ``cmp`` and ``diff`` between the hand-off folders of runs R19 and R21.

The top was rebuilt through its committed flow with the same floorplan, pins, macro places, power grid and clock
structure. Its abstract's 461 pins equal R19's (the ``PIN`` sections of the hand-off LEF compare equal), and the
snapshot bus's pin order differs only in its first line, which names the run and the database's digest. Every
stage's database equals that of the working build of run R20 (the placed DEF and the routed database have the
same SHA-256, and so does the GDS, ``c43b5b2a6eac1347...``).

The repair stage now judges the partition's outputs as well as its inputs, from the reference register that
sign-off uses (run R20). Its first slow pass found 5 pins within 0.1 ns of their budgets and sized 10 more
drivers on their paths, and it ended with no pin over its budget.

``make handoff`` wrote the budget table with 69 rows and no negative margin. The maximum delays in ``func`` mode:

.. code-block:: text

   mode   group            direction  check   corner           top     partition  margin  pin            copy
   func   adc_data         input      max     slow_1p08V_125C  5.712   5.941      +0.229  adc_data[17]   u_channel1
   func   band outputs     output     max     slow_1p08V_125C  0.024   0.211      +0.187  band_valid     u_channel2
   func   band_enable      input      max     slow_1p08V_125C  3.116   3.480      +0.364  band_enable    u_channel3
   func   rst_n            input      max     slow_1p08V_125C  4.459   4.982      +0.523  rst_n          u_channel0
   func   register inputs  input      max     slow_1p08V_125C  4.682   5.299      +0.617  reg_wdata[30]  u_channel2
   func   reg_rdata        output     max     slow_1p08V_125C  2.290   2.641      +0.351  reg_rdata[2]   u_channel2

The smallest margin of the table is +0.081 ns, the minimum delay of ``scan_in[0]`` of ``u_channel3`` in ``shift`` at
fast. The band outputs went from +0.003 to +0.187 ns. ``make handoff-budgets-bad`` cut ``band_valid``'s maximum
output delay by 0.5 ns in a copy and failed as it must:

.. code-block:: text

   budgets: 69 rows, 1 with a negative margin
   budgets: func band outputs max at slow_1p08V_125C: -0.313 ns on band_valid of u_channel2
   handoff-budgets-bad: the spoiled budget fails, as it must

Worst paths
-----------

The worst setup path after routing starts at the packer's ``record_open`` register and ends at bank 2's input
registers (``u_bank2/even_address[2]``, +0.141 ns at slow). The capture clock arrives 0.435 ns before the launch
clock (2.878 against 3.313 ns), ``record_open`` fans out through four buffers (0.82 ns) before the first gate of
the bank announcement, and the crossbar's decode and the field tree across the memory field take 2.7 ns. The
next paths run from the same register to banks 2 and 4, then from the read engine's head tag into ``rec_data``.
The ``record_open`` to ``write_data`` paths of R19 now keep more slack.

We would try a copy of the ``record_open`` register that feeds only the bank announcement, or a registered
``announce_bank``, so that the crossbar's decode starts at a register. In the flow, the register taps could be
matched more tightly, since two taps of the same group cost this path 0.435 ns.

Before and after
----------------

WNS in ns, setup / hold. The partition's figures are those of its own sign-off, the top's those of its sign-off
with the partitions as their views, and flat those of ``make flat-timing`` with both levels' SPEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - R19 (release 1.1)
     - R21 (release 1.2)
   * - Partition, ``func`` slow / fast
     - +0.371 / +0.250, +1.731 / +0.077
     - +0.371 / +0.250, +1.731 / +0.077
   * - Partition, ``shift`` slow / fast
     - +24.797 / +0.250, +26.236 / +0.077
     - +24.797 / +0.250, +26.236 / +0.077
   * - Top, ``func`` slow / fast
     - +0.125 / +0.297, +1.527 / +0.080
     - +0.141 / +0.219, +1.555 / +0.073
   * - Top, ``shift`` slow / fast
     - +26.884 / +0.297, +28.696 / +0.080
     - +26.628 / +0.219, +28.734 / +0.073
   * - Flat, ``func`` slow / fast
     - +0.125 / +0.297, +1.527 / +0.080
     - +0.141 / +0.219, +1.555 / +0.073
   * - Flat, ``shift`` slow / fast
     - +26.704 / +0.297, +28.651 / +0.080
     - +26.443 / +0.219, +28.664 / +0.073
   * - Top cells as placed, utilization
     - 14,782, 52.35%
     - 14,794, 52.35%
   * - Top cells final, utilization
     - 17,001, 52.89%
     - 17,181, 52.92%
   * - Packer module at synthesis, cells (flip-flops)
     - 1,863 (250)
     - 1,833 (254)
   * - Diodes at the top (beside partition outputs, router repair)
     - 575 (188, 387)
     - 669 (188, 481)
   * - Stricter antenna deck on the top's GDS
     - 0 markers, no gate over 200
     - 0 markers in 31 rule categories, no gate over 200
   * - Smallest budget margin
     - +0.003 ns, band outputs, maximum
     - +0.081 ns, scan inputs, minimum at fast (band outputs, maximum: +0.187 ns)
   * - Mutants, top (score, control, survivors)
     - 100%, 95%, 99
     - 96.7%, 95%, 9 and 99
   * - Mutants, partition
     - 96.7%, 90%, 6, 91 and 100
     - 96.7%, 90%, 6, 91 and 100
   * - Survivors not settled
     - 91 (the packer fault)
     - none at the top's ports; 100 at the partition's ``band_valid`` pin
   * - ``make signoff``
     - 5,689 s, 15 of 16 steps
     - 6,053 s, 19 of 19 steps


What failed or went unchecked
-----------------------------

* Density rules were not run at either level, as in every release.
* The budget table counts from the partition's reference register with ``clk`` driven by the partition's own
  ``sg13g2_buf_4`` (run R20), so it reads the maximum input delays and the minimum output delays better than the
  top's own tree gives, by 0.143 ns (slow, late) and up to 0.129 ns (early). Counted behind the top's tree the
  smallest margins are +0.086 ns (``adc_data``, maximum) and +0.066 ns (``reg_rdata``, minimum at fast). The budgets themselves were not derived again, since they are the contract
  that this top had to meet.
* Mutant 100 still shows at the partition's ``band_valid`` pin in the first cycle of a reset and stays a survivor
  of the partition's mutant check.
* The proofs cover ``HB_COEFFS`` = 7, ``func`` mode with ``test_mode`` at 0, and resets of at least 47 cycles.
  The packer proof does not check that a band is admitted; the bench's boundary case does.
* The stricter antenna deck ran by hand on the GDS of run R20's working build, whose SHA-256 equals this run's
  (510 s, 31 categories, 0 items).
* The strict deck, the mutant 9 proofs and the model check ran beside ``make signoff``; a CI run on a clean clone
  of f012d0d passed 8 of 8 steps in 779 s while the top's sign-off ran.
