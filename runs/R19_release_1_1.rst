R19: clean sign-off run and release 1.1
=======================================

``make signoff`` ran from a clean clone of 69d6391, beside the project's own checkout so that the lock check
could run, with ``build/`` an empty folder under /var/cache and the thread counts of the Makefile. It took
5,689 s (1 h 35 min) and passed 15 of its 16 steps:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - ``channel-layout``
     - GDS and timing views
     - 580
   * - ``top-layout``
     - GDS, routed and unit pictures
     - 1,852
   * - ``signoff-channel``
     - SIGNOFF PASS, 28 checks
     - 333
   * - ``signoff-top``
     - SIGNOFF PASS, 30 checks
     - 2,072
   * - ``xstate``, ``scan-channel``, ``scan-top``
     - PASS, PASS (2 chains), PASS (12 chains)
     - 6, 16, 238
   * - ``flat-timing``
     - PASS in both modes at slow and fast
     - 34
   * - ``sram-clock-offset``
     - PASS, 1.141 to 1.187 ns at slow, 0.495 to 0.521 ns at fast
     - 11
   * - ``targets-channel``, ``targets-top``
     - PASS, IR-drop sums 0.224% and 0.244%
     - 2, 5
   * - ``cell-kinds-top``
     - PASS, 17,001 cells, none of the repair stage's new fanout and antenna kinds
     - 12
   * - ``mutant-proofs``
     - PASS, 10 of 10 runs as expected
     - 136
   * - ``bench-boundary-return``
     - FAIL, as the packer fault makes it (record 9, word 1)
     - 47
   * - ``handoff``, ``handoff-read``
     - PASS
     - 280, 64

``bench-boundary-return`` fails by design: it is the testbench run that shows the packer fault of run R15, and
it stands in ``signoff/pending``. The release runs of both levels, the stricter antenna deck, a CI run on a clean
clone of fc296fb and the working build of run R18 shared the machine with it for part of the time. The databases of every stage equal those
of the working build of run R18 at the same commit (the top's GDS has the same SHA-256).

.. code-block:: text

   SIGNOFF PASS rpk_channel: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS rpk_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   signoff: 15 passed, 1 failed
   failed: bench-boundary-return

The repair stage ended after one slow pass, with setup met and no slew, capacitance or budget miss left, and
its last session split no net and cut none:

.. code-block:: text

   slow_1 func slow: setup WNS 0.124 ns, TNS 0.000 ns, hold WNS 0.222 ns; 0 slew, 0 capacitance, 3 fanout
   misses; 0 partition inputs over their budgets
   eco_repair: diodes taken off 3 nets over their fanout limit
   eco_repair: 0 nets over their fanout limit split:
   eco_repair: 0 signal nets over their fanout limit left:
   after func slow: setup WNS 0.125 ns, TNS 0.000 ns, hold WNS 0.297 ns; 0 slew, 0 capacitance, 0 fanout
   misses; 0 partition inputs over their budgets
   after func fast: setup WNS 1.527 ns, TNS 0.000 ns, hold WNS 0.080 ns; 0 slew, 0 capacitance, 0 fanout misses

The fanout count of the repair stage is OpenSTA's with Liberty's ``default_fanout_load`` of 1, so a diode
counts as a load there, where the sign-off's electrical check leaves diodes out.

Antenna deck by hand
--------------------

The stricter deck (the kit's ``antenna.drc`` with a diode counted only where it is joined at the layer in
question, as in runs R12 to R17) ran on the top's GDS of this build in 570 s and reported no marker in any of
its 31 rule categories. On R17's GDS the same deck reported 20 markers on two partition gates, up to 314.46.

.. code-block:: text

   klayout -b -r strict.drc -rd input=build/rpk_top/6_final.gds -rd topcell=rpk_top -rd report=antenna.lyrdb
   antenna.lyrdb: 31 categories, 0 items

Budgets
-------

``make handoff`` wrote the budget table from this build's top:

.. code-block:: text

   mode   group            direction  check   corner           top     partition  margin  pin            copy
   func   adc_data         input      max     slow_1p08V_125C  5.678   5.941      +0.263  adc_data[16]   u_channel1
   func   band outputs     output     max     slow_1p08V_125C  0.208   0.211      +0.003  band_valid     u_channel2
   func   band_enable      input      max     slow_1p08V_125C  3.258   3.480      +0.222  band_enable    u_channel1
   func   register inputs  input      max     slow_1p08V_125C  4.720   5.299      +0.579  reg_wdata[9]   u_channel0
   func   reg_rdata        output     max     slow_1p08V_125C  1.988   2.641      +0.653  reg_rdata[2]   u_channel2
   (44 rows with a margin, none negative; the smallest minimum-delay margin +0.123 ns, band outputs at fast)

Every row is positive. The smallest margin, on the band outputs' maximum delay, is a partition output that the
repair stage does not judge.

Before and after
----------------

.. list-table:: Release 1.0 (run R12), the first build of release 1.1 (run R17) and release 1.1 (run R19)
   :header-rows: 1

   * - Figure
     - R12
     - R17
     - R19
   * - Partition setup / hold, ``func`` slow (ns)
     - +0.455 / +0.353
     - +0.400 / +0.291
     - +0.371 / +0.250
   * - Partition setup / hold, ``func`` fast
     - +1.815 / +0.104
     - +1.744 / +0.085
     - +1.731 / +0.077
   * - Partition setup / hold, ``shift`` slow
     - +33.312 / +0.353
     - +24.710 / +0.291
     - +24.797 / +0.250
   * - Partition setup / hold, ``shift`` fast
     - +34.672 / +0.104
     - +26.199 / +0.085
     - +26.236 / +0.077
   * - Top setup / hold, ``func`` slow
     - +0.135 / +0.210
     - +0.035 / +0.257
     - +0.125 / +0.297
   * - Top setup / hold, ``func`` fast
     - +1.569 / +0.081
     - +1.579 / +0.083
     - +1.527 / +0.080
   * - Top setup / hold, ``shift`` slow
     - +26.942 / +0.210
     - +26.841 / +0.257
     - +26.884 / +0.297
   * - Top setup / hold, ``shift`` fast
     - +28.581 / +0.081
     - +28.681 / +0.083
     - +28.696 / +0.080
   * - Flat setup / hold, ``func`` slow
     - +0.135 / +0.210
     - +0.035 / +0.257
     - +0.125 / +0.297
   * - Flat setup / hold, ``func`` fast
     - +1.569 / +0.081
     - +1.579 / +0.083
     - +1.527 / +0.080
   * - Flat setup / hold, ``shift`` slow
     - +26.791 / +0.210
     - +26.660 / +0.257
     - +26.704 / +0.297
   * - Flat setup / hold, ``shift`` fast
     - +28.581 / +0.081
     - +28.639 / +0.083
     - +28.651 / +0.080
   * - Partition cells and utilization as placed
     - 17,282, 58.19%
     - 17,282, 58.19%
     - 17,347, 58.27% (65 pin diodes)
   * - Top cells and utilization as placed
     - 14,782, 52.35%
     - 14,782, 52.35%
     - 14,782, 52.35%
   * - Diodes in the partition
     - 0
     - 70 (65 at the input pins, 5 from antenna repair)
     - 65, all at the input pins
   * - Diodes at the top
     - 909 (448 at the partition edges, 461 from antenna repair)
     - 598 (188 beside gates that partition outputs drive, 410 from antenna repair)
     - 575 (188 beside gates that partition outputs drive, 387 from antenna repair)
   * - Stricter antenna deck, worst ratio (limit 200)
     - 1000.6, seven partition gates
     - 314.5, two partition gates
     - no gate over the limit
   * - Smallest margin of the partition budgets
     - -1.834 ns (``reg_rdata``, maximum)
     - -0.233 ns (``band_enable``, maximum)
     - +0.003 ns (band outputs, maximum); ``band_enable`` +0.222 ns
   * - Nets over Liberty's fanout limit after repair, diodes counted
     - not counted
     - 1 (``u_bank_xbar/net7097``, four gates and five diodes)
     - 0
   * - ``make signoff``
     - 5,416 s, 14 of 14 steps passed
     - 6,647 s, 14 of 16 steps passed
     - 5,689 s, 15 of 16 steps passed (``bench-boundary-return`` by design)

The top's setup slack at slow rose by 0.090 ns over R17: the repair stage's single slow pass ended at +0.124 ns
extracted, with the changed nets routed on every free track, and the worst path is still the packer's
``record_open`` to ``write_data[46]``. The partition's setup slack at slow fell by 0.029 ns and its hold slack at
fast by 0.008 ns; its placement changed with the fixed diode sites, and its cells as placed now count the 65
diodes. The top's placement is that of R17 (``3_place.def`` has the same SHA-256), since everything that changed
at the top comes after it. ``make signoff`` took 958 s less than in R17; both runs shared the machine with other
work for part of the time, so the difference is not the flow's alone.

Release runs
------------

``signoff run --release`` then ran on each level of the same build:

.. code-block:: text

   SIGNOFF PASS rpk_channel: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS rpk_top: 31 passed; not applicable: frozen, rebuilt, faults

What this run did not check
---------------------------

* Density rules, at either level.
* The extra DRC rules of the kit at the top in the release run, which leaves them out above 10,000 cells (the
  ``make signoff`` run includes them).
* The inside of the partitions and SRAMs in the top's LVS and DRC, which take them as black boxes; the
  partition's own sign-off checks its layout.
