R24: first release build of 1.3, stopped on two faults of the clock gates
========================================================================

``make signoff`` ran from a clean clone of commit 1867c64 (clock gates on data-in, byte masks, capture and the
queue entries, gate copies of at most six registers, the partition's smaller tree and the budgets counted
behind the top's tree), with ``build/`` an empty folder under /var/cache. It was stopped during the top's
sign-off run, after two checks had failed.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - ``channel-layout``
     - passed, partition setup +0.463 ns and hold +0.100 ns at fast in the flow's final report
     - 737
   * - ``top-layout``
     - passed; after the repair stage setup +0.085 ns, hold +0.082 ns at fast, no partition pin over its budget
     - 3,315
   * - ``signoff-channel``
     - SIGNOFF FAIL, 27 passed, ``gatesim`` failed
     - 346
   * - ``signoff-top``
     - stopped in the DRC decks; 23 checks had passed and ``clocks`` had failed
     -

.. code-block:: text

   FAIL  gatesim      0 of 6 items passed, 334 s
           fail synth/test=workload: fails from seed3: BENCH FAIL cycle 380 (clk edge 430, 3072.8 ns): header
           sequence 153, expected record 0 (header 0x99fffff9eff7cfef, expected 0x00ff0000000000ea)
   FAIL  clocks       14 of 16 items passed, 306 s
           fail slew/func/typ_1p20V_25C: 242.84 ps (at most 150), u_read_engine/entry_data[401]$_DFF_P_/CLK;
           798 of 2801 pins over

Stale capture word
------------------

The partition's gate-level runs simulate the top's RTL around the partition's netlist, with a random power-up
state at seeds 1 to 3. At seed 3 the first record's header came back with every bit of the expected one and
more, an OR with another word. The same failure came from the RTL bench binary at seed 3 with
``+verilator+rand+reset+2``, and not from release 1.2's. The gated capture register has an asynchronous reset,
but ``rst_n`` is low from time zero, so the simulation sees no falling edge, and the gate stays closed during
reset, so it sees no clock edge either. The register kept its random power-up word and ORed it into the
return. In silicon the reset would hold it at zero, but the sign-off simulation is the judge, and the gain of
this gate is small, so the capture register went back to the free clock, loading zero in every cycle without a
read (commit dc89c19). The top bench then passed its 12 runs at seeds 1 to 6 or 1 to 3 with random power-up
state.

Clock slew behind the gate copies
---------------------------------

The placement stage had copied each gate until a copy drove at most six registers, sorted by x. In the bank
channels the registers of one gate stand along the channel and a copy's six stayed within about 22 by 64 um
(0.17 ns at most at typical). The read engine's entry flip-flops stand by bit position, next to the same bit
of the other entries, so six of one entry spread over about 60 by 100 um, and the size-1 gate gave them up to
243 ps. No grouping fixes that while each copy drives its registers directly. The copies are gone in commit
dc89c19: each gate drives a tree of its own from the tree builder, and the gated taps are matched by delay as
before.

Figures that the run did give
-----------------------------

- Partition sign-off power: 27.444 mW (31.254 mW in run R21), setup +0.404 ns and hold +0.056 ns at fast.
- Top: the power check passed. The top's own instances sum to 30.52 mW, so with the four partitions at
  27.444 mW the total is 140.3 mW (176.5 mW in run R21).
- The top's gate-level simulation, on the top's own netlist, passed all 24 items. We did not find out why its
  cell models escaped the stale capture word that the RTL showed.
- The repair stage met every partition budget on the new count, after seven pins had been over before it,
  the worst ``reg_wdata[15]`` of ``u_channel2`` by 0.597 ns.
