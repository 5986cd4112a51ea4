R14: diodes at the partition's inputs, antenna figures in its abstract, and budgets from the top
=================================================================================================

Release 1.0 protected the partition's input gates only with diodes that the top placed at the partition's
edge, and its abstract had no antenna figures, so the sign-off command could not judge them. The kit's antenna
deck, with a diode counted only where it is joined at the layer in question, found seven of them over the limit
in the top's GDS of run R12. The partition's own budgets also differed from what the top asked of it. These
development builds changed both levels and were judged on the working build (``build/`` under /var/cache), in
two rounds, R14a and R14b.

Partition
---------

Every input pin now gets an ``sg13g2_antennanp`` on the core's edge straight behind it, in the global route
stage after the repairs (65 diodes; the log line is ``global_route: 65 diodes at the input pins``).
``flow/rpk_channel/abstract_antenna.py`` writes each signal pin's ``ANTENNAGATEAREA`` and ``ANTENNADIFFAREA``
into the abstract from the routed database. Run on the partition of release 1.0, which has no diode at its
inputs, it stops as it should:

.. code-block:: text

   abstract: pin adc_data[0] has no diffusion on its net

On the new partition it wrote the figures of all 112 signal pins (``inputs with gate area 64 of 65, least input
diffusion 2.0154 um2``; ``test_mode`` drives no gate inside the partition).

The partition's constraints read their budgets from ``constraints/rpk_channel_budgets.tcl``, which ``make
channel-budgets`` writes from the top's timing of run R12 with 0.15 ns of margin. In R14a each pin had its own
budget. The partition's sign-off passed, 29 checks, with +0.406 ns of setup slack at slow (``rst_n`` to the
datapath clock gate) and +0.097 ns of hold slack at fast.

Top
---

The top places no diode at the partition's inputs any more, and keeps one beside every gate that a partition
output drives (188 diodes, 448 at the partition edges in R12). With the figures in the abstract, the sign-off
command's antenna check judges the partition's pins:

.. code-block:: text

   R12   PASS  antenna      1 of 1 items passed, 81 s
                 note: not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of rpk_channel
   R14a  PASS  antenna      1 of 1 items passed, 49 s

The stricter deck, run by hand on the top's GDS of R14a (8 min 38 s), found no partition gate over the limit,
and one gate of the top at (2537.5, 1646.6) um, in the memory field, at 208.5 over Metal1 to Metal3:

.. code-block:: text

   'Ant.b_Metal3' polygon: (2537.505,1646.05;2537.505,1646.61;2537.635,1646.61;2537.635,1646.05)
      [#m3_ratio] float: 197.1...  [#sum_m1_m3] float: 208.5...  [#has_diode] float: 0

The report holds 10 markers, Metal3 to TopMetal2, on the two poly fingers of this one gate. Run R12's held 56,
on seven partition gates at 399 to 1001.

``check_antennas`` passes that gate. The repair stage's last session now adds the diodes that a margin of 20%
asks for, whether or not ``check_antennas`` fails.

The first repair stage of R14a took the diodes off three nets that the antenna rounds of its first slow pass
had put over the fanout limit (``net7108`` carried 6 loads and 6 diodes, and ``check_antennas`` passed it with
none of them). The second slow pass's detailed route then stopped with a segmentation fault in its third
optimization pass. Run again with the pruning only in the last session, the stage ended with no fanout miss:

.. code-block:: text

   slow_1 func slow: setup WNS -0.397 ns, TNS -2.863 ns, hold WNS 0.184 ns; 0 slew, 3 capacitance, 3 fanout misses
   slow_2 func slow: setup WNS 0.097 ns, TNS 0.000 ns, hold WNS 0.159 ns; 0 slew, 0 capacitance, 0 fanout misses
   after func slow: setup WNS 0.097 ns, TNS 0.000 ns, hold WNS 0.203 ns; 0 slew, 0 capacitance, 0 fanout misses
   after func fast: setup WNS 1.579 ns, TNS 0.000 ns, hold WNS 0.081 ns; 0 slew, 0 capacitance, 0 fanout misses

The top's sign-off on R14a, run on 20 of its checks (the bench, gate-level simulation, coverage, mutants, size,
RTL, power, IR drop and DRC left out), passed all 20.

The worst setup path again ran through one weak gate on a long wire, as in R12:

.. code-block:: text

   Startpoint: u_packer/record_open$_DFFE_PN0P_
      1.119    9.475 ^ u_packer/_2154_/Y (sg13g2_o21ai_1)        0.091 pF, slew 1.382
   Endpoint: u_packer/accumulator[58]$_DFF_P_                   slack +0.097

``_2154_`` drives ``accumulator[58]`` 7 um away and a ``nor2_1`` of the write register's input 340 um to the
north. Its slew and load are inside Liberty's limits, so repair_design leaves it, and repair_timing judged the
path on estimates at +0.127 ns, above its margin of 0.1 ns. The kit has no larger ``o21ai`` (nor ``nand3``),
so sizing alone could not help.

Budgets
-------

The hand-off's budget table of R14a had 11 rows with a negative margin against the per-pin budgets. The top's
routing moves single bits between builds: ``reg_wdata[8]`` of ``u_channel2`` came 1.5 ns later than in R12,
while the worst of the register inputs moved by 0.05 ns. One group did move: ``band_enable`` of ``u_channel3``
arrived 0.42 ns later, behind the packer's ``band_enable[3]`` register, an ``sdfrbpq_1`` driving 0.181 pF at
0.934 ns of slew (1.006 ns).

Fixes for R14b
--------------

* The pins of a group (ADC inputs, band outputs, ``band_enable``, ``rst_n``, register inputs, ``reg_rdata``,
  test inputs, ``scan_out``) share the group's worst budget.
* The repair stage sizes up every driver whose output edge at slow is slower than 0.8 ns on a path within
  0.5 ns of failing, and gives one without a larger size a buffer beside it for its loads more than 50 um away.
  On the database of R14a this picks 30 drivers: 17 sized up (the ``band_enable[3]`` register among them) and
  13 buffered (``_2154_`` among them).
* The last repair session adds the diodes of a 20% antenna margin.

R14b
----

The partition, rebuilt under the group budgets, passed its sign-off, 29 checks, with +0.400 ns of setup slack
at slow and +0.085 ns of hold slack at fast. The top's repair stage sized up or buffered the slow drivers in both
slow passes (96 and 65 in the first, 4 and 4 in the second), took no diode off, and the margin round added none:

.. code-block:: text

   eco_repair: 33 drivers of nets over their limits and 128 slow drivers on near-critical paths, 96 sized up, 65 buffered
   slow_1 func slow: setup WNS 0.130 ns, TNS 0.000 ns, hold WNS 0.168 ns; 0 slew, 1 capacitance, 2 fanout misses
   eco_repair: 0 diodes for the antenna margin
   after func slow: setup WNS 0.129 ns, TNS 0.000 ns, hold WNS 0.210 ns; 0 slew, 0 capacitance, 0 fanout misses
   after func fast: setup WNS 1.598 ns, TNS 0.000 ns, hold WNS 0.083 ns; 0 slew, 0 capacitance, 0 fanout misses

The worst path (``record_open`` to ``write_data[55]``, +0.129 ns) has no stage slower than 0.65 ns. The top's
sign-off on the same 20 checks passed them all, and flat timing gave +0.129 / +0.210 ns at slow and
+1.598 / +0.083 ns at fast in ``func``. The hand-off's budget table had one negative row, ``scan_in`` in
``shift`` mode at -0.251 ns: the top's scan wire to ``u_channel2`` came 0.41 ns later than in R12. The shift mode's
maximum delays now take 1 ns of margin. The partition's flow builds under the functional constraints alone, so
its layout does not change with them. The functional margins were all positive, the smallest +0.039 ns on the
band outputs.

The stricter deck (10 min 12 s) found no partition gate and two gates of the top over 200. One, at 200.18 over
Metal1 to Metal3, is the ``B1`` input of ``u_reg_bridge/_0729_`` (an ``a22oi_1``), which ``check_antennas`` puts at
199.46. The other, at 224.8 over Metal1 to Metal3 (216.0 on Metal2 alone), lies inside the SRAM of ``u_bank0``'s
even strip, 43 um above its pin row, next to the ``A_ADDR`` and ``A_BIST_ADDR`` pins. ``check_antennas`` judges an
SRAM pin by the gate area and partial metal of the kit's LEF, and the deck by the gate and metal that it finds.
The deck's report names no net, and the gate's net was not traced through the SRAM's layout. The tied test pins
are the likely one: the floorplan had let eight test pins of one SRAM share a tie cell in the netlist's order, so
a tie net ran up to 783 um along the pin row on Metal2, and the deck counts no tie cell as a diode. From release
1.1 the global
route stage shares the tie pins out again in their order along the strip and moves each tie cell to the middle
of its pins: on the R14b database the longest SRAM tie net falls from 783 um to 144 um. The R14a gate lay next to
``A_BIST_DIN[2]`` of ``u_bank4``'s even strip.
