R17: clean sign-off run, first build of release 1.1
===================================================

``make signoff`` ran from a clean clone of 73a7a6f, beside the project's own checkout so that the lock check
could run, with ``build/`` an empty folder under /var/cache and the thread counts of the Makefile. It took
6,647 s (1 h 51 min) and passed 14 of its 16 steps:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - ``channel-layout``
     - GDS and timing views
     - 687
   * - ``top-layout``
     - GDS, routed and unit pictures
     - 2,207
   * - ``signoff-channel``
     - SIGNOFF PASS, 28 checks
     - 409
   * - ``signoff-top``
     - SIGNOFF PASS, 30 checks
     - 2,333
   * - ``xstate``, ``scan-channel``, ``scan-top``
     - PASS, PASS (2 chains), PASS (12 chains)
     - 5, 17, 334
   * - ``flat-timing``
     - PASS in both modes at slow and fast
     - 32
   * - ``sram-clock-offset``
     - PASS, 1.088 to 1.178 ns at slow, 0.471 to 0.519 ns at fast
     - 11
   * - ``targets-channel``, ``targets-top``
     - PASS, IR-drop sums 0.227% and 0.234%
     - 1, 6
   * - ``cell-kinds-top``
     - FAIL: 69 unclassified ``slow_edge_buffer`` cells of the repair stage; PASS on the same build after 1724dee
     - 12
   * - ``mutant-proofs``
     - PASS, 10 of 10 runs as expected
     - 164
   * - ``bench-boundary-return``
     - FAIL, as the packer fault makes it (record 9, word 1)
     - 46
   * - ``handoff``, ``handoff-read``
     - PASS
     - 314, 69

``bench-boundary-return`` fails by design: it is the testbench run that shows the packer fault of run R15, and
it stands in ``signoff/pending``. ``cell-kinds-top`` failed because its classification did not know the buffers
that the repair stage's slow-driver rule adds (``slow_edge_buffer``); with that kind added (1724dee) it passed on
this build (17,011 cells, 69 of them of the new kind). The partition's and the top's release runs, the stricter
antenna deck and a CI run on a clean clone of 73a7a6f shared the machine with it for part of the time. The
hand-off views carry the label R16, set before run R16 failed; they are this run's.

.. code-block:: text

   SIGNOFF PASS rpk_channel: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS rpk_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   signoff: 14 passed, 2 failed
   failed: cell-kinds-top
   failed: bench-boundary-return

Every stage before the repair stage rebuilt the databases of run R16 exactly, as the pinned thread counts make
them. The repair stage's last session took a diode off each of four nets over the fanout limit, as in R16, and
then ran the antenna rounds again on the nets routed anew:

.. code-block:: text

   eco_repair: diodes taken off 4 nets over their fanout limit
   [INFO ANT-0002] Found 1 net violations.
   [INFO GRT-0015] Inserted 1 diodes.
   [INFO ANT-0002] Found 0 net violations.
   after func slow: setup WNS 0.035 ns, TNS 0.000 ns, hold WNS 0.257 ns; 0 slew, 0 capacitance, 1 fanout misses
   after func fast: setup WNS 1.579 ns, TNS 0.000 ns, hold WNS 0.083 ns; 0 slew, 0 capacitance, 1 fanout misses

The violation was R16's, on ``u_bank_xbar/net7097``, and the diode that mends it puts the net back at nine loads
(``u_bank_xbar/slow_edge_buffer7097/X``, eight gates and the diode). The sign-off's electrical check leaves
antenna diodes out of the fanout and passes it; by Liberty's count it stays one over the limit.

Before and after
----------------

.. list-table:: Release 1.0 (run R12) against release 1.1 (run R17)
   :header-rows: 1

   * - Figure
     - R12
     - R17
   * - Partition setup / hold, ``func`` slow (ns)
     - +0.455 / +0.353
     - +0.400 / +0.291
   * - Partition setup / hold, ``func`` fast
     - +1.815 / +0.104
     - +1.744 / +0.085
   * - Partition setup / hold, ``shift`` slow
     - +33.312 / +0.353
     - +24.710 / +0.291
   * - Partition setup / hold, ``shift`` fast
     - +34.672 / +0.104
     - +26.199 / +0.085
   * - Top setup / hold, ``func`` slow
     - +0.135 / +0.210
     - +0.035 / +0.257
   * - Top setup / hold, ``func`` fast
     - +1.569 / +0.081
     - +1.579 / +0.083
   * - Top setup / hold, ``shift`` slow
     - +26.942 / +0.210
     - +26.841 / +0.257
   * - Top setup / hold, ``shift`` fast
     - +28.581 / +0.081
     - +28.681 / +0.083
   * - Flat setup / hold, ``func`` slow
     - +0.135 / +0.210
     - +0.035 / +0.257
   * - Flat setup / hold, ``func`` fast
     - +1.569 / +0.081
     - +1.579 / +0.083
   * - Flat setup / hold, ``shift`` slow
     - +26.791 / +0.210
     - +26.660 / +0.257
   * - Flat setup / hold, ``shift`` fast
     - +28.581 / +0.081
     - +28.639 / +0.083
   * - Partition cells and utilization as placed
     - 17,282, 58.19%
     - 17,282, 58.19%
   * - Top cells and utilization as placed
     - 14,782, 52.35%
     - 14,782, 52.35%
   * - Diodes in the partition
     - 0
     - 70 (65 at the input pins, 5 from antenna repair)
   * - Diodes at the top
     - 909 (448 at the partition edges, 461 from antenna repair)
     - 598 (188 beside gates that partition outputs drive, 410 from antenna repair)
   * - Stricter antenna deck, worst ratio (limit 200)
     - 1000.6, seven partition gates
     - 314.5, two partition gates
   * - Smallest margin of the partition budgets
     - -1.834 ns (``reg_rdata``, maximum)
     - -0.233 ns (``band_enable``, maximum); every other row positive, the smallest +0.099 ns
   * - ``make signoff``
     - 5,416 s, 14 of 14 steps passed
     - 6,647 s, 14 of 16 steps passed (``bench-boundary-return`` by design, ``cell-kinds-top`` until 1724dee)

The partition's shift-mode setup slack fell by 8.6 ns because its scan ports now carry the top's budgets, up to
12.6 ns, against the 3.5 ns of the first estimate. Its setup slack at slow fell by 0.055 ns and its hold slack
at fast by 0.019 ns under the tighter functional budgets and the pin diodes. The top's setup slack at slow fell
by 0.100 ns: the repair stage ended after its first slow pass, as setup was met with no slew or capacitance miss
left, and the worst path, ``record_open`` to ``write_data[46]`` in the packer, has no stage slower than 0.49 ns
of slew, where R12's had a ``nand3_1`` at 1.485 ns. The cell counts as placed are unchanged, since the diodes
and the repair stage's cells come after placement.

Release runs
------------

``signoff run --release`` then ran on each level of the same build:

.. code-block:: text

   SIGNOFF PASS rpk_channel: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS rpk_top: 31 passed; not applicable: frozen, rebuilt, faults

The antenna check passed at the top with the partition's pins judged and no note. The notes that the release
lists as open:

.. code-block:: text

   both         drc      note: density was not checked
   rpk_top      mutants  note: survivor 99 (control): rtl/rpk_agc.sv:114: u_channel3.u_agc.window_last is never reset
   rpk_channel  mutants  survivors 6, 91 and 100

Antenna deck by hand
--------------------

The stricter deck (12 min 13 s) on the top's GDS of this build found two gates, both partition gates, and none
of the top's or the SRAMs':

.. code-block:: text

   Ant.b_Metal3  (1372.46,  799.01)  314.46   u_channel3 hold2293 (reg_write), local (645.3, 240.1)
   Ant.b_Metal3  (1372.46, 1300.29)  202.70   u_channel1 hold2293 (reg_write), local (645.3, 240.2)
   (20 markers: each gate's two poly fingers, Metal3 to TopMetal2)

These are the two partition gates of run R16, whose cause is given there: ``reg_write``'s pin diode was
legalized 37 um from its pin and is joined above Metal3. R16's gate of the top, ``u_bank_xbar/_1663_``, is gone
with the repeated antenna rounds, and no SRAM gate is flagged since the tie cells are shared along each strip.
They stay open in the release notes.

What this run did not check
---------------------------

* Density rules, at either level.
* The extra DRC rules of the kit at the top in the release run, which leaves them out above 10,000 cells (the
  ``make signoff`` run includes them).
* The inside of the partitions and SRAMs in the top's LVS and DRC, which take them as black boxes; the
  partition's own sign-off checks its layout.
