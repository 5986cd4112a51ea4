R15: formal proofs for three survivors, and a packer fault behind the fourth
===========================================================================

Run R13 left four mutants alive: 6, 91 and 100 of the partition and 99 of the top. R13 argued from the RTL that
none of them can be seen at the top's ports. Each argument was checked with SBY. Every proof places
the original unit and the mutant side by side on one stimulus and asserts that every output of the unit
that reaches a port is equal in every cycle, reset included. Three arguments hold, with full proofs.
The argument for 91 is wrong. The packer can take instants that the channel marks invalid, so the
mutant shows at ``rec_data``. A bench case built on the counterexample fails on the original RTL and passes on
mutant 91, which means the fault is in the packer and not in the bench.

How the proofs are built
------------------------

``make mutant-proofs`` runs ten SBY tasks from ``tests/formal/`` (``FORMAL_BUILD``, default
``build/formal``), and ``make mutant-proof-91`` runs the eleventh. Each task reads the RTL from its own copy
under the build folder. It makes the mutant there with a Yosys techmap (``tests/formal/mutations.v``), so the
repository holds no mutated RTL. The mutations are the ones in the sign-off command's ``mutants.csv``:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Level
     - Change
     - Made as
   * - 6
     - rpk_channel
     - ``enable_run`` is never reset (``rpk_channel.sv:77``)
     - its ``$aldff`` becomes a ``$dff`` with the same clock and data
   * - 91
     - rpk_channel
     - ``!rst_n`` stuck at 1 in ``band_enable | !rst_n`` (``rpk_channel.sv:71``), so the datapath gate is always open
     - not made formally, see below, and by ``sed`` in the bench case
   * - 99
     - rpk_top
     - ``u_channel3.u_agc.window_last`` is never reset (``rpk_agc.sv:114``)
     - the same ``$aldff`` change, in ``rpk_agc``
   * - 100
     - rpk_channel
     - ``band_valid`` is never reset (``rpk_channel.sv:90``)
     - the same ``$aldff`` change

Modelling choices, used in every task:

* One solver step is one ``clk`` cycle. The kit's clock gate is read through the project's behavioural model,
  and ``formalff -declockgate`` turns every register behind a gate into one with a clock enable equal to the
  gate's enable. This is exact here because every gate enable comes from ``clk`` registers and ports and is
  stable in the low phase.
* Asynchronous resets become synchronous in the Yosys way (``async2sync``), so a register in reset shows its
  reset value in the same cycle. The stimulus, ``rst_n`` included, changes once per cycle, just after the edge.
* Both copies start from zero in every register and array, and the mutated register of the mutant starts
  free (6, 100) or at 0 and at 1 in two tasks (99). All other registers are either reset in the first cycle
  or flushed while the gates are open in reset, so the zero start stands for any shared power-up state.
* Engine ``abc scorr; pdr`` for proofs (ABC's signal correspondence by induction, then PDR), ``abc pdr`` for
  the seen-to-fail runs, ``smtbmc z3`` for one induction lemma. Witnesses are replayed with ``aigsmt z3``.
  Every task has a one-hour time-out, and ``make`` fails on any task that does not end as its file expects.

Assumptions, each taken from the specification and built into the stimulus rather than stated as ``assume``:

.. list-table::
   :header-rows: 1

   * - Assumption
     - Source
   * - ``scan_en`` and ``test_mode`` are 0
     - Sandhill-RPK specification, Levels, clocks and modes
   * - ``rst_n`` is low from power-up, and every assertion lasts at least 47 cycles at the partition (48 at the
       pin, less one for the synchronizer's sampling)
     - specification, Resets and Cycle numbering
   * - ``rst_n`` at the partition changes just after a rising edge
     - specification, Resets; Sandhill-RPK interface, Partition ports
   * - ``band_enable`` is 0 in every cycle with ``rst_n`` at 0, since it is a packer register on the same reset
     - specification, Resets and Opening and closing
   * - ``BAND_MODES`` and ``REC_EN`` are cleared by ``rst_n`` and change at most once in three cycles (a top
       register write takes effect in cycle *a* + 1 and the slave serves one transaction at a time, which gives
       four)
     - specification, Register bridge
   * - every other input is free in every cycle
     -

Results
-------

.. list-table::
   :header-rows: 1

   * - Task
     - Claim
     - SBY result
   * - ``channel_6.proof``
     - mutant 6 equals the original at every ``rpk_channel`` output
     - PASS, abc pdr, 33 s (all seven outputs proved in frame 0, after ``scorr``)
   * - ``channel_6.bad``
     - the same with ``band_enable`` free during reset
     - FAIL as expected, ``band_valid`` differs at step 48, 50 s
   * - ``channel_100.proof``
     - mutant 100 equals the original at every output of the band-align stage and at ``reg_rdata``
     - PASS, abc pdr, 34 s
   * - ``channel_100.port``
     - the same at the partition's own ports
     - FAIL as expected, ``band_valid`` differs at step 0, 12 s
   * - ``channel_100.bad``
     - the band-align stage with its ``band_valid`` reset removed, so that the reader is not in reset
     - FAIL as expected, band-align ``band_valid`` differs at step 1, 11 s
   * - ``agc_99.proof``, ``agc_99.proof_one``
     - mutant 99 equals the original at ``gain_active``, ``k2_active``, ``gain``, ``k2``, ``above`` and
       ``window_done`` of ``rpk_agc``, with ``window_last`` starting at 0 and at 1
     - PASS, abc pdr, 3 s and 4 s (properties proved in frames 5 to 10)
   * - ``agc_99.datapath``
     - with ``gain_active`` equal, the gain stage's registers and ``gained_i``, ``gained_q`` are equal
     - PASS, smtbmc z3, successful proof by k-induction at depth 3, 11 s
   * - ``agc_99.bad``
     - the histogram gate without its ``!rst_n`` term, in both copies
     - FAIL as expected, ``above`` and ``window_done`` differ at step 48, 4 s
   * - ``agc_99.datapath_bad``
     - the mutant's gain stage behind a gate that is always open
     - FAIL as expected, ``upper_i``, ``upper_q`` differ at step 1, 0 s
   * - ``packer_91.proof``
     - two packers, one of them given any codes where the channel's ``band_valid`` is 0, have equal outputs
     - FAIL, abc pdr, 37 s, counterexample at step 204 (see below)

The eleven tasks took 1 min 13 s together with ``make -k -j4`` (3 min 39 s of CPU). The result lines, for
example:

.. code-block:: text

   channel_6.proof    summary: engine_0 (abc pdr) returned PASS
   channel_6.bad      summary:   failed assertion ... channel_miter.sv:160.5-160.44 step 48
   agc_99.datapath    summary: successful proof by k-induction.
   packer_91.proof    summary:   failed assertion ... packer_miter.sv:208.5-208.45 step 204

Mutants 6, 99 and 100
---------------------

* 6: ``band_enable`` is 0 through every reset, so the unreset ``enable_run`` is cleared at the first edge in
  reset, while ``instant_valid`` and ``band_start`` are already 0. With ``band_enable`` free in reset the
  mutant's count survives the reset and ``band_valid`` rises early, as the seen-to-fail run shows.
* 100: R13 was right only one stage on. At the partition's own port, the mutant's ``band_valid`` keeps its old
  value for the first cycle of every reset (power-up included), where the original clears at once. The
  band-align register, its only reader, is cleared by the same reset in that cycle, so the difference never
  leaves the top's band-align stage. The proof is therefore on the channel with the band-align stage.
* 99: the unit is ``rpk_agc``, whose outputs are everything of the AGC that reaches the requantizer and the
  channel registers. The proof holds with the histogram gate open in reset, and fails when that term is
  removed. The multiplier stage is a separate induction lemma, because PDR could not decide the equality of
  two copies of the multipliers (see below). The lemma assumes ``gain_active`` equal, which the main task
  proves.

Mutant 91 and the packer
------------------------

The counterexample of ``packer_91.proof`` needs no mutant. Band 3 is in an open record when software clears its
enable bit, so it stays in the record and ``band_enable[3]`` stays high. A later write sets the bit again so that
it takes effect in the cycle in which the packer evaluates the first instant of the next record. The packer's
``band_enable[3]`` for that cycle was registered from the cycle before, in which the record ended and the bit
was still 0, so it is low for one cycle. The band's instant in that cycle is still valid, so band 3 joins the
new record. The channel closes its datapath gate for the cycle and restarts its validity count, and the
packer then packs about 2K + 11 instants of band 3 that the channel marks invalid. The specification (Opening and
closing, and Drops for when a record is open) holds ``band_enable`` high for as long as an open record contains
the band, which includes the cycle in which the record opens. The RTL does not do this.

Mutant 91 keeps the gate open, so its pipeline does not lose the cycle and it packs the right codes. The case
is now a run of the top testbench, ``boundary_return``: bands 0 to 2, band 2 cleared in a record and set again
at offsets of -4 to +4 cycles around the next boundary. It is not among the sign-off bench's runs, since it
fails on the frozen RTL. ``make bench-boundary-return`` builds the bench with Verilator, as the sign-off bench
is built, and passes only on BENCH PASS. It was run on the RTL as it stands and on a copy with mutant 91
applied by hand:

.. code-block:: text

   original RTL   BENCH FAIL cycle 2073 (clk edge 2123, 15164.3 ns): record 9 word 1 got 0x08879e8898f885e0
                  expected 0x07079e8898f885e0: instant 1865 band 2 (I,Q) got 8,8 expected 0,7;
                  bench-boundary-return: FAIL
   mutant 91      BENCH PASS
                  bench-boundary-return: PASS

The sign-off command's own bench shows the same line when the run is added to its list.

So mutant 91 cannot be settled as it stands. It survives because the sign-off bench never reaches this case, and
the case makes the original RTL fail the bench's own model. The RTL is frozen, so the fault stands in
``signoff/pending`` under ``bench_boundary_return``, and ``make signoff`` runs ``make bench-boundary-return``,
which fails until the packer keeps ``band_enable`` high in the cycle in which a record opens with the band. The
packer's proof, ``make mutant-proof-91``, is then the check that should pass, and mutant 91 would still need the
channel-level half of the argument (codes equal whenever ``band_valid`` is 1), which is not proved.

What failed or went unchecked
-----------------------------

* A proof of 99 on the whole channel (``abc scorr; pdr``) was still undecided after 31 minutes and was
  dropped for the ``rpk_agc`` unit. ``scorr`` did not merge the two copies of the gain stage, and PDR did not
  decide the multiplier outputs.
* The channel-level claim for 91 (codes equal at valid instants) was still undecided after 37 minutes of PDR
  (two of seven outputs proved) and is not part of the target.
* The 99 proof takes the requantizer's bins and the channel registers' outputs as free inputs shared by both
  copies. This holds because those units are unchanged and see equal AGC outputs.
* The reset length assumed is 47 cycles, one fewer than the pin minimum. None of the proofs was tried with a
  shorter reset.
* No proof covers ``shift`` mode or a ``test_mode`` of 1, which R13 already named as outside the
  specification for 99.
* The sign-off command's mutant check was not rerun for this record. Run R17, the build of release 1.1, reran it: partition 96.7% (control 90%, survivors 6, 91, 100), top 100% (control 95%, survivor 99).
