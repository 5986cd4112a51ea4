R13: a bench case for two surviving mutants
===========================================

Release 1.0 left five mutants of the partition and one of the top alive. The ``resets`` run of the top bench, the
partition's bench too, now ends with one full-scale AGC window instead of a second plain one, so the run is no
longer. After a window at the reset settings, every channel is set to ``AGC_LEVEL`` 0, where every value of a
window counts and ``above`` is exactly 8192. Channel 0 gets high and low limits of 8192, channel 1 a high limit
of 16383, channel 2 the reset limits with the loop off, and channel 3 the reset limits with the loop on. The bench
reads back the limits and ``AGC_CTRL``, waits for the window, and checks ``AGC_STATUS`` and ``AGC_GAIN`` of every
channel against the specification: the gain holds in channels 0 to 2 and steps down by max(1, G >> 4) in
channel 3.

Each new check was seen to fail on its mutant, applied by hand to a copy of the RTL outside the repository:

.. code-block:: text

   survivor 14  (u_regs.high[13] stuck at 0)       BENCH FAIL ... read of 0x8108 ...: reads 0x00000025, expected 0x00000027
   survivor 110 (write_pending stuck at 0)         BENCH FAIL ... read of 0x8184 ...: reads 0x00000001, expected 0x00000000

The sign-off command's bench, gate-level simulation, coverage and mutant checks then ran on both levels
(``--only bench,gatesim,coverage,mutants``), on the layouts of run R12:

.. code-block:: text

   rpk_channel  PASS bench 6 of 6, gatesim 6 of 6, coverage 3 of 3
                mutants all 96.667 % (29 of 30), control 90 % (18 of 20); survivors 6, 91, 100
   rpk_top      PASS bench 16 of 16, gatesim 24 of 24, coverage 3 of 3 (lines 100 %, branches 98.969 %)
                mutants all 100 % (30 of 30), control 95 % (19 of 20); survivor 99

.. list-table:: Mutants of the partition (sign-off's bars 85% and 70%)
   :header-rows: 1

   * - Figure
     - R12
     - R13
   * - All
     - 93.3%
     - 96.7%
   * - Control
     - 85%
     - 90%

The four survivors left cannot be seen at the top's ports under the specification's stimulus, which the
partition's bench also is:

* 6 (``enable_run`` without reset) and 100 (``band_valid`` without reset): ``band_enable`` comes from the
  packer, which the same synchronized core reset clears, so both registers are cleared at the first clock edge
  in reset through their own paths, while every reader is still in reset.
* 91 (datapath clock gate enable stuck at 1): behind the gate the pipeline is feed-forward, and by the validity
  rule every valid instant uses only samples taken after the gate opened, so a gate that also runs while
  ``band_enable`` is low changes only invalid instants, which the packer never takes.
* 99 (``window_last`` of ``u_channel3`` without reset): the histogram gate is open during reset and
  ``instant_valid`` is 0, so the register clears at the first edge in reset. A difference would need
  ``test_mode`` at 1 in ``func`` or a reset shorter than one clock period, both outside the specification.

These reasons come from reading the RTL and the specification. With each of the four applied by hand, the
``workload``, ``band_enable`` and ``resets`` runs passed, which agrees with them but proves nothing. The layouts
did not change, so the sign-off figures of release 1.0 stand.
