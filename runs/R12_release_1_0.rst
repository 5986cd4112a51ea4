R12: clean sign-off run and release 1.0
=======================================

``make signoff`` ran from a clean clone of 844e0e2 (the layout of run R10, after the revert of run R11), in a
checkout beside the project's own so that the lock check could run, with ``build/`` an empty folder under
/var/cache and the thread counts of the Makefile. It took 5,416 s (1 h 30 min) and passed all 14 steps:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - ``channel-layout``
     - GDS and timing views
     - 553
   * - ``top-layout``
     - GDS and routed picture
     - 1,891
   * - ``signoff-channel``
     - SIGNOFF PASS, 28 checks
     - 331
   * - ``signoff-top``
     - SIGNOFF PASS, 30 checks, DRC 1,979 s of it
     - 1,983
   * - ``xstate``, ``scan-channel``, ``scan-top``
     - 34 of 34, 2 chains, 12 chains
     - 4, 16, 199
   * - ``flat-timing``
     - PASS in both modes at slow and fast
     - 34
   * - ``sram-clock-offset``
     - PASS, 1.048 to 1.119 ns at slow, 0.459 to 0.497 ns at fast
     - 10
   * - ``targets-channel``, ``targets-top``
     - PASS, IR-drop sums 0.219% and 0.250%
     - 2, 5
   * - ``cell-kinds-top``, ``handoff``, ``handoff-read``
     - PASS
     - 13, 298, 77

The partition's release run, the top's release run and a CI run on a clean clone of 844e0e2 shared the machine
with it for part of the time.

.. code-block:: text

   SIGNOFF PASS rpk_channel: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS rpk_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   signoff: 14 passed, 0 failed

The netlists and DEF files of both levels are identical to those of the working build of run R10, as the
pinned thread counts make them, and the figures that the run recorded equal those in runs/signoff.csv from run
R10, so the file is unchanged. The hand-off views carry the label R10, the run whose layouts they are.

The worst setup path at slow, the same in the top's sign-off and in flat timing, runs inside the packer
(``make flat-timing``, ``func`` slow):

.. code-block:: text

   Startpoint: u_packer/record_open$_DFFE_PN0P_        clock arrival 3.301
      0.447    3.748 ^ u_packer/record_open$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)
      ...      fanout buffers and the instant-count decode, 18 cells
      1.230    9.059 v u_packer/_2043_/Y (sg13g2_nand3_1)        0.109 pF, slew 1.485
      0.415    9.474 ^ u_packer/_2044_/Y (sg13g2_o21ai_1)
      0.215    9.689 ^ u_packer/rebuffer7168/X (sg13g2_buf_1)
   Endpoint: u_packer/accumulator[60]$_DFF_P_                 slack +0.135

A ``nand3_1`` drives 0.109 pF there, within its limits, and takes 1.23 ns of the path, so a later build that
needs margin on this path has it in one cell.

Release runs
------------

``signoff run --release`` then ran on each level of the same build:

.. code-block:: text

   SIGNOFF PASS rpk_channel: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS rpk_top: 31 passed; not applicable: frozen, rebuilt, faults

The release runs added the record check, which held every figure within its tolerance of runs/signoff.csv, and
the lock check passed in both. The partition's run took 7 minutes, the top's 9.5, since a release of over 10,000
cells leaves out the kit's extra DRC rules (DRC 448 s against 1,979 s in ``make signoff``). The notes that the
runs printed and that the release lists as open:

.. code-block:: text

   rpk_top      antenna  note: not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of rpk_channel
   both         drc      note: the kit's extra rules were not run: this is a release of over 10,000 cells
   both         drc      note: density was not checked
   rpk_top      mutants  note: survivor 99 (control): rtl/rpk_agc.sv:114: u_channel3.u_agc.window_last is never reset
   rpk_channel  mutants  five survivors (6, 14, 91, 100, 110), listed in the release notes

Antenna deck by hand
--------------------

The kit's antenna deck, changed so that a diode counts only where it is joined at the layer in question, was run
on the top's GDS of this build (``klayout -b -r`` on a copy of ``antenna.drc`` in which each layer's ratio is 0
where a diode is joined and the diode flag is 0):

.. code-block:: text

   Ant.b_Metal4  u_channel3 hold2233 (adc_data[17])    m4_ratio 1000.6  has_diode 0
   Ant.b_Metal4  u_channel2 input1766 (reg_addr[2])    m4_ratio  466.1  has_diode 0
   Ant.b_Metal4  u_channel2 input1798 (reg_wdata[7])   m4_ratio  456.4  has_diode 0
   Ant.b_Metal4  u_channel0 input1779 (reg_wdata[19])  m4_ratio  448.8  has_diode 0
   Ant.b_Metal4  u_channel0 input1788 (reg_wdata[27])  m4_ratio  437.3  has_diode 0
   Ant.b_Metal4  u_channel0 input1767 (reg_addr[3])    m4_ratio  414.4  has_diode 0
   Ant.b_Metal4  u_channel2 input1774 (reg_wdata[14])  m4_ratio  398.6  has_diode 0

These are the seven gates of run R10, with the same ratios, and the same gates carry the cumulative figure into
the Metal5, TopMetal1 and TopMetal2 categories (56 markers in all). Nothing else in the GDS is over the limit.
They stay open in the release notes.

What this run did not check
---------------------------

* Density rules, at either level.
* The extra DRC rules of the kit at the top in the release run, which leaves them out above 10,000 cells (the
  ``make signoff`` run includes them).
* Antennas behind the partition pins, in the sign-off command (see above).
* The inside of the partitions and SRAMs in the top's LVS and DRC, which take them as black boxes; the
  partition's own sign-off checks its layout.
