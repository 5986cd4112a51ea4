R03: the channel from placement to GDS, and its first full sign-off
===================================================================

The partition was taken from its placed database through the clock tree, global and detailed routing, fill,
the GDS and its timing views by the project's own stages (``make channel-route``, 6 threads, ``HB_COEFFS`` =
7), and then signed off in full:

.. code-block:: text

   signoff run signoff/rpk_channel.toml -j 6 --out build/signoff/rpk_channel-full

The flow and sign-off each ran several times on the way. The runs that decided something are below.

First sign-off
--------------

The first layout passed every check of the layout, the decks and timing, and failed three:

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 11 s
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
   FAIL  electrical   18 of 19 items passed, 366 s
           fail port_buffers: 75 ports meet logic with no buffer or pad between: band_enable, reg_addr[0],
           reg_addr[1], reg_addr[2], reg_addr[3] and 70 more
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for rpk_channel: run once with --record, and commit it
   SIGNOFF FAIL rpk_channel (not signed off): 25 passed; failed: structure, electrical, record

``test_mode`` reaches only the reset synchronizers, which are at the top, so nothing in the partition reads
it. The port stays, since it is one of the partition's specified test ports, and the sign-off configuration
lists it under ``[[allow]]`` with that reason.

The inputs went straight to the logic and the registered outputs straight to their pins. The placement stage
now runs ``buffer_ports`` before electrical repair, with the case analysis of the test controls lifted so
that ``scan_en`` gets its buffer too. It added 62 input and 47 output buffers. Only ``clk``, which the tree's
root buffer takes, and the unread ``test_mode`` have none.

The flow's own final report read its SPEF back with over 1,000 STA-1652 warnings (``pin u_agc/_8834__72:105
not found``). The floorplan stage named the extra tie cells and their nets alike, and the SPEF reader took
the net's nodes for pins of the cell. The nets are now named with the suffix ``_high``. The netlist writer
of the scan simulation had renamed the same cells in its own session; it now renames none.

Later sign-off runs
-------------------

After the rebuild, sign-off passed every check. The second run wrote ``runs/signoff.csv`` (``--record``),
and the third, without it, compared against that file and passed as well:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 224 s
   PASS  clocks       10 of 10 items passed, 355 s
   PASS  drc          3 of 3 items passed, 492 s
           note: density was not checked
   PASS  lvs          9 of 9 items passed, 321 s
   PASS  ir           2 of 2 items passed, 435 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rpk_channel: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

The GDS writer was then set to leave out timestamps, so that the same database streams to the same file.
The fourth run, on that GDS, gave the same verdict and figures. Taking the obsolete ``-balance_levels`` flag
off the tree command afterwards left the clock-tree database the same byte for byte, so no later stage ran
again and the fourth run stands for the layout as it is.

Figures by stage
----------------

Setup at the slow corner and hold at the fast corner, in ns. Up to the final database the figures are the
flow's own (placement parasitics, then global-route estimates, then nominal extraction). The last row is
sign-off's, with maximum RC at the slow corner and minimum RC at the fast one.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Notes
   * - Placed, ideal clocks
     - +0.314
     - 0
     - +0.005
     - 17,251 cells, 58.0% of the core
   * - Clock tree, after repair
     - +0.256
     - 0
     - +0.103
     - 370 tree buffers, 35 hold buffers
   * - Global route, before repair
     - +0.019
     - 0
     - +0.107
     - overflow 0
   * - Global route, after repair
     - +0.103
     - 0
     - +0.107
     - 5 antenna diodes
   * - Final, nominal RC
     - +0.556
     - 0
     - +0.105
     - 0 router violations, 0 antenna violations
   * - Sign-off, ``func``
     - +0.389
     - 0
     - +0.108
     - 17,815 cells without fill, 60.7% of the core

Sign-off timed 7,901 endpoints in each mode. Its setup and hold WNS in ns at each corner:

.. list-table::
   :header-rows: 1

   * - Mode
     - Slow setup
     - Slow hold
     - Typical setup
     - Typical hold
     - Fast setup
     - Fast hold
   * - ``func``
     - +0.389
     - +0.359
     - +1.530
     - +0.200
     - +1.811
     - +0.108
   * - ``shift``
     - +33.247
     - +0.359
     - +34.388
     - +0.200
     - +34.669
     - +0.108

TNS is 0 everywhere. The mean clock arrival at the registers is 1.475, 0.933 and 0.629 ns at slow, typical
and fast, the registers' arrivals spread by 0.215 ns at slow, the port registers lie within 0.154 ns of the
mean (limit 0.3 ns), and the worst clock-pin slew at typical is 92.5 ps (limit 150 ps).

Global routing used 67% of the derated Metal2, 31% of Metal3 and 10% of Metal4:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2           40449         27234           67.33%             0 /  0 /  0
   Metal3          122619         38414           31.33%             0 /  0 /  0
   Metal4          100245         10327           10.30%             0 /  0 /  0
   Total           263313         75975           28.85%             0 /  0 /  0

Detailed routing converged in five passes (3,439, 880, 828, 2 and 0 violations) and took 6 min 52 s of the
run's 11 to 12 minutes from the floorplan to the GDS and views. Sign-off took 8 minutes at 6 jobs.

Worst paths
-----------

The worst setup path in the clock group ends on a clock gate's enable, because the gate is clocked ahead of
the registers while the port budget counts from their mean:

.. code-block:: text

   Startpoint: band_enable (input port clocked by clk)
   Endpoint: u_agc/u_gate_histogram/u_cell (rising clock gating-check end-point clocked by clk)
                              2.5000    4.0483 v input external delay
        8   74.4813    0.1409    0.2766    5.5836 ^ u_agc/place1268/X (sg13g2_buf_4)
        1   33.2710    0.4927    0.4904    6.8830 v u_agc/_7644_/Y (sg13g2_nand3b_1)
                                           6.8872   data arrival time
                     0.0335    0.0034    7.8369 ^ u_agc/u_gate_histogram/u_cell/CLK (sg13g2_slgcp_1)
                                           7.2766   data required time
                                           0.3894   slack (MET)

The next are ``rst_n`` into the datapath gate's enable (+0.471 ns) and the recovery of ``rst_n`` into the
register block (+0.648 ns), through the fanout tree of ``sg13g2_buf_1`` that repair builds. The worst hold
path is ``u_agc/update_ready`` to ``u_agc/instant_count[9]`` at the fast corner (+0.108 ns), at the repair
margin of 0.1 ns.

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Signal wire, vias
     - 553 mm (Metal2 212, Metal3 268, Metal4 73), 114,595
   * - DRC markers, main and extra rules (862 rules)
     - 0
   * - LVS
     - 39,737 instances, 17,877 nets, 114 ports compared, no fault
   * - Antenna violations
     - 0
   * - Power, workload ``test=workload``, typical corner
     - 31.1 mW, 7.7 mW in the clock tree
   * - Static IR drop, VDD and VSS, fed over the TopMetal1 pins
     - 0.125% (1.50 mV) and 0.108% (1.29 mV), against 1.5%
   * - Coverage, lines and branches
     - 99.6% and 96.5%
   * - Mutants caught, all and control
     - 93% and 85%

What was not checked
--------------------

* DRC density rules, which sign-off runs only when ``[decks]`` asks for them.
* Clock-path slew at every tree pin beyond sign-off's clock-pin check, since the SDC sets no clock-path slew
  limit.
* The timing views against flat timing at the top; the views come from the flow's nominal extraction, not
  sign-off's maximum and minimum RC.
* ``scripts/check_floorplan.tcl`` applies to placed databases only. On the final database it counts fill as
  cells and its chain trace stops at the first hold buffer on a scan path. ``make scan-sim`` on the final
  database shifted through both chains (921 and 922 flops).
* Each sign-off run read the working tree, with the testbench as it stood at that time.
