R20: first build of the corrected packer, and the partition's budget reference
===============================================================================

The packer's band-enable correction (4961a05) changes only ``rpk_packer``, so the partition was not rebuilt:
its synthesis, layout and views came out of their stages unchanged, and its GDS has the SHA-256 of run R19
(``80724fda...``). The top was rebuilt through its committed flow in the working build (``make top-route``,
36 min 47 s with the thread counts of the Makefile), with the repair stage of 9eb71d2, which judges the
partition's outputs against their budgets as well as its inputs.

Budget reference
----------------

Before the build, the repair stage's budget check was run by hand on R19's routed top. Its margins were 0.166
ns away from those of R19's budget table, in opposite directions for inputs and outputs: ``band_enable`` of
``u_channel1`` read +0.056 ns where the table gave +0.222, and ``band_valid`` of ``u_channel2`` read +0.169 where
the table gave +0.003. Two things were different.

* ``views.tcl`` read the constraints before extraction, so ``at_mean_arrival`` chose its reference register on
  unannotated wires: ``u_nco/index0[2]``, at 1.377 ns. Sign-off and the hand-off's constraints choose
  ``u_halfband_i/g_tap[7].folded[2]`` on the extracted wires.
* The views are written without a driving cell, as ``write_timing_model`` needs, while the partition's
  constraints drive every input, ``clk`` included, with an ``sg13g2_buf_4``. That driver puts 0.143 ns into
  every clock arrival at slow: the register arrives at 1.400 ns without it and at 1.543 ns with it, the figure
  in the hand-off's constraints and in sign-off's ``effective.sdc``.

The views now choose the register on the extracted wires with ``clk`` driven as in the partition's constraints,
which gives sign-off's register, and write both arrivals. The Liberty views and the abstract stay byte for byte
those of R19. The repair stage counts an input from the arrival without the driver and an output from the
arrival with it, so that it takes the worse of the two for every pin. On R19's routed top it then reads +0.003
ns for ``band_valid`` of ``u_channel2``, as the table does.

The budget table keeps the hand-off's arrival, which includes the driver. Its maximum input delays therefore
read 0.143 ns better, and its maximum output delays 0.143 ns worse, than what the top's own tree gives at slow.
For the minimum delays it is the other way round, by the early arrivals' difference (0.129 ns at slow, 0.042 ns
at fast). The partition's budgets were derived the same way (``make channel-budgets``), so of their 0.15 ns of
margin on the maximum delays about 0.008 ns is left for inputs and about 0.29 ns for outputs. This is listed as
open. The budgets are the contract and were not derived again.

Top
---

.. list-table::
   :header-rows: 1

   * - Figure
     - R19
     - R20
   * - Slow setup WNS after global route, before and after the stage's repair (ns)
     - not kept, +0.061
     - -0.892, -0.235
   * - Extracted, before the repair stage, func slow setup WNS, TNS (ns)
     - -1.623, -85.03
     - -1.914, -75.13
   * - After the repair stage, func slow setup / hold (ns)
     - +0.125 / +0.297
     - +0.141 / +0.219
   * - After the repair stage, func fast setup / hold (ns)
     - +1.527 / +0.080
     - +1.555 / +0.073
   * - Cells as placed, utilization
     - 14,782, 52.35%
     - 14,794, 52.35%
   * - Packer module at synthesis, cells (flip-flops)
     - 1,863 (250)
     - 1,833 (254)
   * - Band outputs' maximum delay, budget margin (ns)
     - +0.003
     - +0.187

The repair stage's first slow pass reached +0.139 ns and ended the loop. It found 5 partition pins within 0.1 ns
of their budgets and sized 10 more drivers on their paths.

.. code-block:: text

   slow_pass_1 start func slow: setup WNS -1.914 ns, TNS -75.127 ns, hold WNS 0.125 ns, TNS 0.000 ns; 30 slew, 41 capacitance, 12 fanout misses; 0 partition pins over their budgets
   eco_repair: 5 partition pins within 0.1 ns of their budgets or over, 10 more drivers on their paths
   after func slow: setup WNS 0.141 ns, TNS 0.000 ns, hold WNS 0.219 ns, TNS 0.000 ns; 0 slew, 0 capacitance, 0 fanout misses; 0 partition pins over their budgets

``make cell-kinds-top`` failed on this build. The repair stage's ``repair_design`` left two ``sg13g2_buf_8`` named
``max_cap*`` for a capacitance limit, a resizer name that no earlier build had produced, and the check found
them in no kind. They are now a kind of their own (59dc0d5).

Worst paths
-----------

The worst setup path after routing starts at the packer's ``record_open`` register and ends at the input
registers of bank 2 (``u_bank2/even_address[2]``, +0.141 ns). Its launch clock arrives at 3.313 ns and its
capture clock at 2.878 ns, so the skew between the packer's register tap and bank 2's costs 0.435 ns of the
path. ``record_open`` then fans out through four buffers (0.82 ns) before the first gate of
``announce_bank``. The crossbar's decode and the field tree across the memory field take another 2.7 ns. The
next paths are the same from ``record_open`` to banks 2 and 4, and the read engine's tag compare into
``rec_data``.

The next step would be a copy of the ``record_open`` register that only feeds the bank announcement, or an
``announce_bank`` register of its own, so that the crossbar's decode starts at a register rather than behind a
fanout tree. That is an RTL change, and was not made here. In the flow, the register taps could be matched
more tightly, since this path loses 0.435 ns to the difference between two taps of the same group.

What was not checked
--------------------

This was a working build, not a release. The sign-off command ran on the top (``--out build/signoff/rpk_top_dev``)
and the own checks ran on it, but ``make signoff`` from a clean checkout is run R21.
