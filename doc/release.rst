Releases
========

Release 1.3
-----------

Release 1.3 is the commit whose README names this version. It cuts the block's power on the sign-off
workload from 176.5 mW to 142.6 mW at the top, by clock gates at the top and smaller clock trees at
both levels, and derives the partition's budgets again, counted from its reference register as the top's tree
clocks it. Its layouts and figures come from run R25: one ``make signoff`` started from a clean clone of commit
227738f, with ``build/`` an empty folder under /var/cache, followed by ``signoff run --release`` on each level of
the same build. During the top's detailed routing, before the stages that they change had run, the clone was
moved on to commit 16666b9, which changes only the top's repair stage (``flow/rpk_top/eco_repair.tcl``) and the
hand-off's run label. Every stage ran once, from the files of 16666b9. The commits after 16666b9 add the cell
kind of the repair stage's new buffers to the project's cell count (988f0a8), let the hand-off read-back name
the worst paths between the clocks, and change documents and run records.

Changes since 1.2
~~~~~~~~~~~~~~~~~

* Power, as the sign-off command's power check gives it on the workload run in mode ``func`` at the typical
  corner (the check's default, since the configuration sets no ``[power]`` corner): 142.58 mW at the top,
  against 176.47 mW in run R21 and the target of 158.8 mW, and 27.44 mW in each partition, against 31.25 mW.
  Run R22 breaks release 1.2's power down by kind and by unit, and run R25's breakdown is in its record.
* The RTL was revised a second time after freeze, at the top only (4809432, dc89c19). Data-in and the byte masks
  of every bank unit, and each of the read engine's eight output-queue entries, load behind a clock gate. The
  data-in gate's enable is a register per bank unit in the crossbar, loaded a cycle ahead from the packer's
  write announcement and the memory-window request. ``make gate-proof`` proves that this gate is open in every
  cycle that writes its pair, and fails on a copy without the window term. No port changes, the reference model
  is unchanged and ``make model-check`` passes.
* The partition's clock tree has ``sg13g2_buf_2`` leaves and no dummy loads (7.43 to 3.80 mW), and the
  top's tree no ``sg13g2_buf_16``. Each top gate drives a tree of its own, hung from a tap of its own beside its
  unit's register tap and matched by delay.
* The gating plan was reviewed before it was built (design review, rows DG1 to DG7), and the first release
  build, run R24, found two more faults of it (DV2, DV3), which the build of this release mends.
* The partition's budgets are derived again from the top of run R21 (``make channel-budgets``), counted from the
  reference register as the top's tree clocks it, without the partition's own ``clk`` driver. The hand-off's
  budget table and the top's repair stage count the same way. This closes the open item of release 1.2.
* The repair stage buffers the clock pin of any register that sees more than 0.2 ns of slew at slow on the
  extracted wires.
* The corridor and spine may give 11% of their width to the east region, since the top's smaller synthesized
  area made a smaller core. The top is now 3360.96 x 2101.68 um.
* The top's ``clk`` scan chains hold 897 flops each. Scan stitching and the floorplan check follow a flop's
  clock through clock gates.
* Two statements of the records were corrected (run R22): the SRAM share of run R06's power, and the corner of
  the power in the notes of releases 1.0 to 1.2.

Verdict
~~~~~~~

Both levels pass the sign-off command and its release runs, and flat timing passes, but the block is not
signed off. The top misses the partition's budget for its register inputs by 0.244 ns on one pin, so ``make
handoff`` fails, and the miss stands in ``signoff/pending``. ``make signoff`` passed 18 of its 20 steps in
2 h 27 min (8,803 s). The other failed step, ``cell-kinds-top``, failed on the three buffers that the repair
stage's new step adds, which the script did not know; with their kind added (988f0a8) it passes on the same
database.

.. list-table::
   :header-rows: 1

   * - Level or check
     - ``make signoff`` (R25)
     - ``signoff run --release`` (R25)
   * - ``rpk_channel``
     - SIGNOFF PASS, 28 checks passed, 6 not applicable
     - SIGNOFF PASS, 29 checks passed (the record among them), 5 not applicable
   * - ``rpk_top``
     - SIGNOFF PASS, 30 checks passed, 4 not applicable
     - SIGNOFF PASS, 31 checks passed (the record among them), 3 not applicable
   * - Flat timing, ``func`` and ``shift``, slow and fast
     - PASS
     -
   * - SRAM clock window, slow, typical and fast
     - PASS
     -
   * - Scan shift, 2 partition chains and 12 top chains
     - PASS
     -
   * - Four-state reset simulation
     - PASS
     -
   * - Layout targets of both levels
     - PASS
     -
   * - Cell kinds of the top
     - FAIL in the run on the repair stage's three new buffers; PASS once the script knew their kind (988f0a8)
     -
   * - Mutant proofs (6, 9, 91, 99 and 100)
     - PASS, 19 of 19 SBY runs as expected
     -
   * - Packer proof and gate-enable proof
     - PASS, 5 of 5 and 2 of 2 SBY runs as expected
     -
   * - ``bench-boundary-return``, ``bench-boundary-return-bad``
     - PASS, PASS (the run fails on the uncorrected copy)
     -
   * - Hand-off views written and read back, budget table on a spoiled copy
     - FAIL (register inputs, -0.244 ns on ``reg_wdata[0]`` of ``u_channel2``; 68 of 69 rows positive), PASS, PASS (the spoiled budget fails)
     -

.. list-table:: Worst slack (ns), setup / hold, R25
   :header-rows: 1

   * - Mode, corner
     - ``rpk_channel``
     - ``rpk_top`` (partitions by their views)
     - Flat, both levels extracted
   * - ``func``, slow
     - +0.404 / +0.312
     - +0.128 / +0.231
     - +0.128 / +0.231
   * - ``func``, fast
     - +1.672 / +0.108
     - +1.541 / +0.082
     - +1.541 / +0.082
   * - ``shift``, slow
     - +24.958 / +0.308
     - +27.002 / +0.231
     - +26.800 / +0.231
   * - ``shift``, fast
     - +26.274 / +0.056
     - +28.697 / +0.082
     - +28.648 / +0.082

Global routing ended with no overflow and detailed routing with no marker at either level. DRC, LVS and the
antenna check of the sign-off command are clean at both levels. The stricter antenna deck, run by hand on the
top's GDS, reports one gate at a cumulative ratio of 200.2 against 200, within the 220 that may stand. The
static IR drop adds up to 0.196% on ``VDD`` and 0.174% on ``VSS`` over both levels, against 3%. The top draws
142.58 mW and each partition 27.44 mW at the typical corner in the sustained four-band workload.

Corrections to the documents
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block is unchanged, but these statements of release 1.3's documents were wrong or missing and are now
corrected:

* The integration notes gave run R21's margins between ``clk`` and ``cfg_clk``, and from them a bound of
  165 ps late and 173 ps early for the ``cfg_clk`` pin. Release 1.3's own margins, read back from run R26, a
  rebuild of release 1.3 that gave every sign-off figure of R25 again, allow 208 ps late and only 129 ps early.
  A parent that held the divider to the old early bound must hold it to 129 ps.
* The notes also gave R21's offsets for the AXI4-Lite pins and the record port, which moved with the narrower
  die (now 1606.56 to 1835.04 um and 1968.12 to 2079.00 um), the end of the supply straps (3350.88 um), the
  top's ``clk`` chain lengths (897 flops each) and R21's budget table and flat timing. All now come from R26.
* ``STATUS.IDLE`` lags the other ``STATUS`` fields by one cycle, and the memory window follows it. The interface
  description now states which cycle a read samples.
* ``rec_valid`` falls at the second ``clk`` edge that samples ``rst_n`` low, not at once, and the AXI readies
  rise at the third ``cfg_clk`` edge that samples ``cfg_rst_n`` high. The top's two reset crossing reasons no
  longer say that the resets assert asynchronously.
* A channel-register write is answered one cycle before it takes effect, and a record dropped for lack of a slot
  keeps its bands enabled to its last instant. The documents now state the outcome of further cases: the status
  fields' meanings, the end of a record dropped for lack of a slot, ``DROP_COUNT`` cleared while records drop,
  the order of a write and a read offered together, window errors, unused bits, the AGC's register sampling and
  the cycles of the channel register port.
* The order of a read and the writes around it was given as the order in which they are offered. The slave lets
  writes offered back to back go ahead of a read that waits, even one offered before the second write. The
  interface description now states the rule that the slave follows.

Tests after the release
~~~~~~~~~~~~~~~~~~~~~~~

The block is unchanged. The partition has a bench of its own, ``rpk_channel_tb``, with one run,
``gain_ceiling``, which steps gains 964, 963, 1000 and 1023 up through one AGC window each at the partition's
pins and expects ``AGC_GAIN`` to read 1023 after every step. The sign-off command runs it in the partition's
coverage and mutant checks, CI runs the partition's coverage check, and ``make bench-gain-ceiling-bad`` shows the
run failing on a copy of the RTL whose clamp gives 1022.

Open items
~~~~~~~~~~

* The top misses the partition's budget for its register inputs by 0.244 ns on ``reg_wdata[0]`` of
  ``u_channel2``, the maximum delay at slow. The budgets were derived from the top of run R21 with 0.15 ns of
  margin, and the worst register input came 0.1 to 0.4 ns later in the builds of this release, moving from bit
  to bit over the repair stage's passes. Every other row of the budget table is positive, the smallest +0.062 ns
  (``rst_n``, minimum at fast). The next step is to derive the budgets again from run R25's top with a margin
  that covers the spread and rebuild both levels.
* Mutant 100 holds the partition's ``band_valid`` pin at its old value for the first cycle of a reset. No port of
  the top shows it, and the top's testbench, which is the partition's too, cannot see the partition's pins.
* The testbench's AXI4-Lite master keeps one write in flight at a time, so no run of the testbench offers writes
  back to back while a read waits. The order that the interface description states for that case was seen only
  in a simulation outside the testbench.
* Density rules were not run on either level.

Release 1.2
-----------

Release 1.2 is commit eafaa5a, whose README names that version. It corrects the packer fault of release 1.1 and
rebuilds the top from the corrected RTL. Its layouts and figures come from run R21: one ``make signoff`` from a
clean clone of commit 2d83f25, with ``build/`` an empty folder under /var/cache, followed by ``signoff run
--release`` on each level of the same build. The commits after 2d83f25 add the mutant 9 proofs, which ran by hand
on the same RTL, and change documents and run records only.

Changes since 1.1
~~~~~~~~~~~~~~~~~

* The RTL was revised once after freeze, in the packer only (4961a05). ``band_enable`` now stays high for one
  cycle after the last instant of a record that holds the band, and a band joins a record only when its
  ``band_enable`` was high in the evaluation cycle and the one before. A band cleared inside a record and set
  again near the next boundary therefore joins the next record or waits for its validity count, and no record
  holds an instant that the channel marks invalid. The specification (Opening and closing) and the interface
  description give the outcome for each offset from -4 to +4 cycles. The reference model had the same fault and
  is corrected too.
* The boundary case is part of the sign-off bench's ``band_enable`` run, so the sign-off command's gate-level
  simulation runs it as well. ``make bench-boundary-return`` passes, and ``make bench-boundary-return-bad`` shows
  the run failing with the correction undone in a build copy.
* ``make packer-proof`` proves on the packer alone that ``band_enable`` is high whenever an open or opening record
  holds the band, and that no record word depends on a code of an invalid instant. Both properties fail on the
  uncorrected copy.
* Every survivor of the mutant check is proved to change no port of the top: 6, 99 and 100 as before, 91 by the
  channel-level proof with the packer's, and the new top survivor 9 (``make mutant-proofs``, ``make
  mutant-proof-9-whole``). Mutant 100 still shows at the partition's own ``band_valid`` pin (see the open items).
* The four new packer registers join the top's ``clk`` scan chains, which now hold 894, 894 and 895 flops, and the
  cell-kinds check knows the resizer's ``max_cap`` buffers, which this build was the first to produce.
* The top's repair stage judges the partition's outputs against their budgets as well as its inputs, and
  ``make handoff`` fails on any negative budget margin (``make handoff-budgets-bad`` shows it failing).
* The partition's views name the budget reference register that sign-off uses, with its arrival both with and
  without the partition's own driver on ``clk``. The Liberty views and the abstract are unchanged.
* The hand-off SPEF carries the database's digest in place of a date.

The partition is not rebuilt in substance: its GDS has the SHA-256 of release 1.1, and of its other hand-off views
only the run label in the constraints' and pin order's first line, and the SPEF's date line, differ.

Verdict
~~~~~~~

Both levels pass the sign-off command and its release runs, flat timing passes, every step of ``make signoff``
passes and ``signoff/pending`` is empty, so the block is signed off.

.. list-table::
   :header-rows: 1

   * - Level or check
     - ``make signoff`` (R21)
     - ``signoff run --release`` (R21)
   * - ``rpk_channel``
     - SIGNOFF PASS, 28 checks passed, 6 not applicable
     - SIGNOFF PASS, 29 checks passed (the record among them), 5 not applicable
   * - ``rpk_top``
     - SIGNOFF PASS, 30 checks passed, 4 not applicable
     - SIGNOFF PASS, 31 checks passed (the record among them), 3 not applicable
   * - Flat timing, ``func`` and ``shift``, slow and fast
     - PASS
     -
   * - SRAM clock window, slow, typical and fast
     - PASS
     -
   * - Scan shift, 2 partition chains and 12 top chains
     - PASS
     -
   * - Four-state reset simulation
     - PASS
     -
   * - Layout targets of both levels
     - PASS
     -
   * - Cell kinds of the top
     - PASS
     -
   * - Mutant proofs (6, 91, 99 and 100)
     - PASS, 13 of 13 SBY runs as expected
     -
   * - Mutant 9, split and whole-unit proofs (by hand on f012d0d)
     - PASS, 6 of 6 and 3 of 3 SBY runs as expected
     -
   * - Packer proof
     - PASS, 5 of 5 SBY runs as expected
     -
   * - ``bench-boundary-return``, ``bench-boundary-return-bad``
     - PASS, PASS (the run fails on the uncorrected copy)
     -
   * - Hand-off views written and read back, budget table on a spoiled copy
     - PASS, PASS, PASS
     -

``make signoff`` took 1 h 41 min (6,053 s). The partition's layout took 9 minutes, the top's 35, the sign-off
command 5 minutes on the partition and 32 on the top, and the own checks and hand-off views 20 minutes together.
The release runs took about 7 and 9 minutes.

.. list-table:: Worst slack (ns), setup / hold
   :header-rows: 1

   * - Mode, corner
     - ``rpk_channel``
     - ``rpk_top`` (partitions by their views)
     - Flat, both levels extracted
   * - ``func``, slow
     - +0.371 / +0.250
     - +0.141 / +0.219
     - +0.141 / +0.219
   * - ``func``, fast
     - +1.731 / +0.077
     - +1.555 / +0.073
     - +1.555 / +0.073
   * - ``shift``, slow
     - +24.797 / +0.250
     - +26.628 / +0.219
     - +26.443 / +0.219
   * - ``shift``, fast
     - +26.236 / +0.077
     - +28.734 / +0.073
     - +28.664 / +0.073

Global routing ended with no overflow and detailed routing with no marker at either level. DRC, LVS and the
antenna check of the sign-off command are clean at both levels, the partition's pins judged at the top. The
kit's antenna deck with a diode counted only where it is joined at the layer in question, run by hand on the
top's GDS, reports no marker in its 31 rule categories. The top holds 669 diodes (188 beside gates that partition
outputs drive, 481 from the router's repair), the partition its 65 at input pins. No net at the top is over
Liberty's fanout limit after the repair stage, diodes counted, and every partition budget is met by the top, the
smallest margin +0.081 ns. The static IR drop adds up to 0.212% on ``VDD`` and 0.232% on ``VSS`` over both levels,
against 3%. The top draws 176.5 mW at the typical corner in the sustained four-band workload.

.. note::

   Corrected in release 1.3 (run R22). The notes of releases 1.0 to 1.2 gave the power "at the slow corner".
   The sign-off configuration sets no ``[power]`` corner, so the power check uses its default, the typical
   corner ``typ_1p20V_25C`` (1.20 V, 25 C), as its report states.

Open items
~~~~~~~~~~

* The budget table and the partition's budgets count from the reference register's arrival with ``clk`` driven by
  the partition's own ``sg13g2_buf_4``, as sign-off does. Behind the top's tree the register arrives 0.143 ns
  earlier at slow and 0.042 ns earlier at fast, so the table reads the maximum input delays and the minimum output
  delays better than the top's own timing gives (run R20). Counted behind the top's tree, the smallest margins
  are +0.086 ns (``adc_data``, maximum) and +0.066 ns (``reg_rdata``, minimum at fast). The repair stage takes
  the worse count for the maximum delays.
* Density rules were not run at either level.
* Mutant 100 holds the partition's ``band_valid`` pin at its old value for the first cycle of a reset. No port of
  the top shows it (run R15), and the partition's bench, which is the top's, cannot see the partition's pins.
* Lines and branches not covered: in the partition's bench, the default branch of the channel register decoder
  and two branches of the AGC loop; in the top's bench, one branch each of the AGC loop, the read engine and the
  reset synchronizer.
* The release runs leave out the kit's extra DRC rules at the top, as the sign-off command does for a release of
  over 10,000 cells. The ``make signoff`` run includes them.

Releases 1.1 and 1.0 are built by ``make signoff`` at their own commits (3c7e26e and 4a67169); neither was
rebuilt for this release.

Release 1.1
-----------

Release 1.1 is commit 3c7e26e, whose README names that version. Its layouts and figures come from run R19: one
``make signoff`` from a clean clone of commit 69d6391, with ``build/`` an empty folder under /var/cache,
followed by ``signoff run --release`` on each level of the same build. The commits after 69d6391 change only
documents and run records. A first build of this version from 73a7a6f (run R17) passed the sign-off command at
both levels but left the stricter antenna deck with two partition gates over the limit, one partition budget
0.233 ns short and one net over the fanout limit; the flow changes of run R18 close all three.

Changes since 1.0
~~~~~~~~~~~~~~~~~

* The partition protects its own input pins with a diode each, placed and fixed in the edge row behind the pin
  before the cells are placed and joined to the pin's net after the repairs, and its abstract gives every signal
  pin its ``ANTENNAGATEAREA`` and ``ANTENNADIFFAREA``, read off the routed database. The sign-off command's
  antenna check now judges the partition's pins at the top, and its note on them is gone. The top places no
  diode for a partition input any more.
* The partition's constraints take the budgets that the top gives each group of pins, from the hand-off's
  budget script (``make channel-budgets``), with 0.15 ns of margin (1 ns on the shift mode's maximum delays).
  The partition's views state the clock arrival of the register that its budgets count from.
* The top's repair stage sizes up or buffers slow drivers on near-critical paths, sizes up every driver on the
  path into a partition input within 0.1 ns of its budget, cuts a net that three antenna rounds leave over the
  limit with a buffer halfway to the gate, adds the diodes of a 20% antenna margin, takes spare diodes off nets
  over their fanout limit, splits a net that stays over it, and stops on an antenna violation left after its
  last session. It routes the nets that it changes without the layer adjustments, which took the routed wires'
  tracks a second time.
* The top's global route stage shares each SRAM's tie cells out along the strip, so that no tie net runs far
  along a pin row.
* Each reason in the top's constraints is stated once.
* A placed picture of the top with its cells coloured by unit (``make top-unit-image``).
* Mutants 6, 99 and 100 are proved equal to the RTL at the level's ports (``make mutant-proofs``), and the proof
  for mutant 91 found a fault of the packer, now a bench run (``make bench-boundary-return``) and a row of
  ``signoff/pending``.

The RTL is unchanged (frozen at 3155dd0).

Verdict
~~~~~~~

Both levels pass the sign-off command and its release runs. The block is not signed off as a whole, because one
testbench run shows a fault of the frozen RTL, listed in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Level or check
     - ``make signoff`` (R19)
     - ``signoff run --release`` (R19)
   * - ``rpk_channel``
     - SIGNOFF PASS, 28 checks passed, 6 not applicable
     - SIGNOFF PASS, 29 checks passed (the record among them), 5 not applicable
   * - ``rpk_top``
     - SIGNOFF PASS, 30 checks passed, 4 not applicable
     - SIGNOFF PASS, 31 checks passed (the record among them), 3 not applicable
   * - Flat timing, ``func`` and ``shift``, slow and fast
     - PASS
     -
   * - SRAM clock window, slow, typical and fast
     - PASS
     -
   * - Scan shift, 2 partition chains and 12 top chains
     - PASS
     -
   * - Four-state reset simulation
     - PASS
     -
   * - Layout targets of both levels
     - PASS
     -
   * - Cell kinds of the top
     - PASS
     -
   * - Mutant proofs (6, 99, 100)
     - PASS, 10 of 10 SBY runs as expected
     -
   * - ``bench-boundary-return``
     - FAIL, the packer fault
     -
   * - Hand-off views written and read back
     - PASS
     -

``make signoff`` took 1 h 35 min (5,689 s). The partition's layout took 10 minutes, the top's 31, the sign-off
command 6 minutes on the partition and 35 on the top, and the own checks and hand-off views 14 minutes together.
The release runs took about 8 and 10 minutes.

.. list-table:: Worst slack (ns), setup / hold
   :header-rows: 1

   * - Mode, corner
     - ``rpk_channel``
     - ``rpk_top`` (partitions by their views)
     - Flat, both levels extracted
   * - ``func``, slow
     - +0.371 / +0.250
     - +0.125 / +0.297
     - +0.125 / +0.297
   * - ``func``, fast
     - +1.731 / +0.077
     - +1.527 / +0.080
     - +1.527 / +0.080
   * - ``shift``, slow
     - +24.797 / +0.250
     - +26.884 / +0.297
     - +26.704 / +0.297
   * - ``shift``, fast
     - +26.236 / +0.077
     - +28.696 / +0.080
     - +28.651 / +0.080

Global routing ended with no overflow and detailed routing with no marker at either level. DRC, LVS and the
antenna check of the sign-off command are clean at both levels, the partition's pins judged at the top. The
kit's antenna deck with a diode counted only where it is joined at the layer in question, run by hand on the
top's GDS, finds no gate over the limit of 200. No net at the top is over Liberty's fanout limit after the
repair stage, diodes counted, and every partition budget is met by the top, the smallest margin +0.003 ns. The
static IR drop adds up to 0.224% on ``VDD`` and 0.244% on ``VSS`` over both levels, against 3%. The top draws 176.3 mW at the typical corner in the
sustained four-band workload. The hand-off holds the same views as in release 1.0 (listed below), written from
this run's databases.

Open items
~~~~~~~~~~

* The packer fault (``signoff/pending``): a band cleared inside a record and set again for the next record's
  first cycle joins that record with samples that the channel marks invalid, since ``band_enable`` falls for the
  boundary cycle. ``make bench-boundary-return`` fails on it, and the proof for mutant 91 finds it (run R15). The
  correction needs a revision of the RTL, and mutant 91 survives until then.
* The repair stage judges the partition's inputs against their budgets, not its outputs. The band outputs'
  maximum delay keeps +0.003 ns of margin at ``u_channel2`` (run R17: +0.196 ns).
* Density rules were not run at either level.
* Survivors of the sign-off's mutant check: 99 at the top, 6, 91 and 100 in the partition. 6, 99 and 100 are
  proved to change no port under the specification's resets and stimulus (run R15); 91 is the packer fault.
* Lines and branches not covered: in the partition's bench, the default branch of the channel register decoder
  and two branches of the AGC loop; in the top's bench, one branch each of the AGC loop, the read engine and the
  reset synchronizer.
* The release runs leave out the kit's extra DRC rules at the top, as the sign-off command does for a release of
  over 10,000 cells. The ``make signoff`` run includes them.

Release 1.0
-----------

Release 1.0 of Sandhill-RPK is the commit whose README names this version. Its layouts and figures come from
run R12: one ``make signoff`` from a clean clone of commit 844e0e2, with ``build/`` an empty folder under
/var/cache, followed by ``signoff run --release`` on each level on the same build. The commits after 844e0e2
change only documents and run records, so every stage of the flow rebuilds the same databases from the release
commit. The figures that run R12 recorded equal those in ``runs/signoff.csv``.

Verdict
~~~~~~~

Both levels are signed off, and every check of the project's own passes.

.. list-table::
   :header-rows: 1

   * - Level or check
     - ``make signoff`` (R12)
     - ``signoff run --release`` (R12)
   * - ``rpk_channel``
     - SIGNOFF PASS, 28 checks passed, 6 not applicable
     - SIGNOFF PASS, 29 checks passed (the record among them), 5 not applicable
   * - ``rpk_top``
     - SIGNOFF PASS, 30 checks passed, 4 not applicable
     - SIGNOFF PASS, 31 checks passed (the record among them), 3 not applicable
   * - Flat timing, ``func`` and ``shift``, slow and fast
     - PASS
     -
   * - SRAM clock window, slow, typical and fast
     - PASS
     -
   * - Scan shift, 2 partition chains and 12 top chains
     - PASS
     -
   * - Four-state reset simulation, 34 outputs and cases
     - PASS
     -
   * - Layout targets of both levels, cell kinds of the top
     - PASS
     -
   * - Hand-off views written and read back
     - PASS
     -

``make signoff`` took 1 h 30 min (5,416 s) and passed 14 of 14 steps. The partition's layout took 9 minutes,
the top's 32, the sign-off command 6 minutes on the partition and 33 on the top (DRC 33 of them), and the own
checks and hand-off views 11 minutes together. The release runs took 7 and 9.5 minutes.

.. list-table:: Worst slack (ns), setup / hold
   :header-rows: 1

   * - Mode, corner
     - ``rpk_channel``
     - ``rpk_top`` (partitions by their views)
     - Flat, both levels extracted
   * - ``func``, slow
     - +0.455 / +0.353
     - +0.135 / +0.210
     - +0.135 / +0.210
   * - ``func``, fast
     - +1.815 / +0.104
     - +1.569 / +0.081
     - +1.569 / +0.081
   * - ``shift``, slow
     - +33.312 / +0.353
     - +26.942 / +0.210
     - +26.791 / +0.210
   * - ``shift``, fast
     - +34.672 / +0.104
     - +28.581 / +0.081
     - +28.581 / +0.081

Global routing ended with no overflow and detailed routing with no marker at either level. DRC, LVS and the
antenna check of the sign-off command are clean at both levels. The static IR drop adds up to 0.219% on ``VDD``
and 0.250% on ``VSS`` over both levels, against 3%. The top draws 176.6 mW at the typical corner in the sustained
four-band workload, each partition counted with the 31.3 mW of its own run.

Contents
~~~~~~~~

The repository holds the RTL and its testbench, the specification, interface description, design review and
protocol models, the constraints of each mode, the flow scripts of both levels from synthesis to GDS with the
post-route repair stage, the sign-off configurations, the project's own checks, and the run records. The
hand-off views are not committed. ``make handoff`` builds them from the final databases into
``build/handoff``, and ``make handoff-read`` reads each back once:

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - GDS
     - ``gds/rpk_channel.gds``, ``gds/rpk_top.gds`` (SRAM and partition layouts merged in)
   * - LEF abstracts
     - ``lef/rpk_channel.lef`` (the one the top was laid out with), ``lef/rpk_top.lef``
   * - Liberty, one session a corner
     - ``lib/LEVEL_slow_1p08V_125C.lib``, ``_typ_1p20V_25C``, ``_fast_1p32V_m40C``
   * - Netlists
     - ``verilog/LEVEL.v``, ``verilog/LEVEL.pg.v``
   * - SPEF
     - ``spef/LEVEL_max.spef``, ``_nominal``, ``_min``
   * - SDC, standalone
     - ``sdc/LEVEL_MODE_CORNER.sdc`` for ``func`` and ``shift`` at each corner
   * - Partition budgets
     - ``budgets/rpk_channel_budgets_MODE_CORNER.sdc``, ``budgets/rpk_channel_budgets.txt``
   * - Pin orders
     - ``pins/rpk_channel_pins.txt``, ``pins/rpk_top_snapshot_pins.txt``
   * - Flat timing
     - ``flat/`` with the worst paths that cross a partition edge

The integration notes describe each view, the corner it was written at and what was read back.

Open items
~~~~~~~~~~

The sign-off's pending list is empty. These items stay open, and none of them is judged by the sign-off command
or the project's own checks:

* Antennas behind the partition pins. The sign-off command notes that it cannot check the partition's input
  gates, since the abstract carries no antenna figures. The kit's antenna deck, changed so that a diode counts
  only where it is joined at the layer in question and run by hand on the top's GDS, finds seven input gates
  over the limit of 200 at the Metal4 step, with ratios of 399 to 1001: ``adc_data[17]`` of ``u_channel3``,
  ``reg_addr[2]``, ``reg_addr[3]``, ``reg_wdata[7]``, ``[14]``, ``[19]`` and ``[27]`` of ``u_channel0`` and
  ``u_channel2``. Each pin faces the plain channel inside the cluster, and its edge diode, legalized to the
  channel's end, joins the net only through Metal5 while a Metal4 run along the channel already reaches the
  gate. The deck as shipped passes these nets, because it counts a diode joined by any layer. A fix that put
  these diodes beside the net's driver cleared them, but left one net over the fanout limit after the post-route
  repair, and was reverted (run R11).
* Density rules were not run. The sign-off command leaves them out, and the kit's density deck was not run on
  either GDS. The block carries no metal fill beyond its filler cells.
* The partition's own budgets disagree with what the top asks of it: by up to 1.834 ns on ``reg_rdata``,
  1.106 ns on the register inputs and 0.303 ns on the band outputs (maximum delays at slow), and by 0.204 ns
  on the minimum ``adc_data`` delay. Timed with the top's budgets, the partition meets setup and hold in both
  modes at both corners, and flat timing passes. A rebuild of the partition must be held to the budget files
  of the hand-off.
* Surviving mutants, which the sign-off's bars allow but no test kills yet: at the top, ``window_last`` of
  ``u_agc`` left without reset; in the partition, ``enable_run`` and ``band_valid`` left without reset, bit 13
  of the AGC's high threshold stuck at 0, the reset term of the datapath clock gate's enable stuck at 1, and
  the register port's ``write_pending`` stuck at 0.
* Lines and branches not covered: in the partition's bench, the default branch of the channel register decoder
  and two branches of the AGC loop; in the top's bench, one branch each of the AGC loop, the read engine and
  the reset synchronizer.
* The release runs leave out the kit's extra DRC rules at the top, as the sign-off command does for a release of
  over 10,000 cells. The ``make signoff`` run includes them, and both passed.
