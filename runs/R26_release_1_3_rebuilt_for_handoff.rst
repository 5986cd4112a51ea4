R26: release 1.3 rebuilt for its hand-off figures
=================================================

The integration notes of release 1.3 still gave run R21's figures for the margins between ``clk`` and
``cfg_clk``, the clock alignment bound derived from them, the reference registers of the port budgets, the
top's pin offsets, the partition budget table and flat timing, although release 1.3 rebuilt the clock trees of
both levels and narrowed the top. These notes are the parent's only contract for its ``cfg_clk`` divider, since
the block has no synchronizer between the clocks and the Liberty views have no arcs for the paths between
them. Run R25's build was not kept, so its hand-off could not be read again.

R26 is a clean ``make signoff`` of commit 1a4bc76 on a new machine, with ``build/`` an empty folder under
/var/cache and the thread counts of the Makefile. Its design and flow files are those that every stage of run
R25 ran from (16666b9), and the commits after it change the cell kinds script and documents only. After the
top's layout, the hand-off was also written into a folder of its own from R26's final databases, by ``make -k
handoff``, ``make handoff-read``, ``make handoff-budgets-bad`` and ``make handoff-read-bad`` with
``HANDOFF_RUN=R26``, from the project's checkout at ee3d0a1 with one change to the read-back: it now names the
start and end point of each worst path between the clocks (04a55d3).

Reproduction
------------

The run took 2 h 55 min (10,490 s) beside a CI run and the separate hand-off, and 19 of its 20 steps passed.
``handoff`` failed on the same budget miss as in run R25, -0.244 ns on ``reg_wdata[0]`` of ``u_channel2``, and
``cell-kinds-top``, which had failed in R25, passes since 988f0a8.

.. code-block:: text

   SIGNOFF PASS rpk_channel: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS rpk_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   budgets: func register inputs max at slow_1p08V_125C: -0.244 ns on reg_wdata[0] of u_channel2
   signoff: 19 passed, 1 failed

Both sign-off runs wrote ``runs/signoff.csv`` again with ``--record``, and the file came out unchanged: every
figure that R25 recorded, power, slack, cells, areas, wire length and bench figures of both levels, is the same
in R26. So are the repair stage's three passes (``reg_wdata[16]`` over its budget by 0.246 ns after the first,
``reg_wdata[29]`` by 0.295 ns after the second and ``reg_wdata[0]`` by 0.244 ns after the third), the SRAM clock
offsets (1.109 to 1.209 ns at slow, 0.473 to 0.520 ns at fast), the IR drops (0.1003%, 0.0935%, 0.0961% and
0.0803%), the utilizations (52.29% placed, 16,308 final cells at the top) and the mutant proofs (19 of 19 as
expected). The hand-off that ``make signoff`` wrote and the one written in the folder of its own hold the same
views, apart from the run label and the database path in their comments, and the top's slow and fast Liberty
views, which hold the same lines with some timing arcs in another order.

Clock alignment
---------------

The read-back's worst slack between the clocks in ``func`` mode, with the constraints' uncertainty, against the
figures that the notes carried from run R21:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``cfg_clk`` to ``clk`` setup, R21 / R26
     - ``cfg_clk`` to ``clk`` hold, R21 / R26
     - ``clk`` to ``cfg_clk`` setup, R21 / R26
     - ``clk`` to ``cfg_clk`` hold, R21 / R26
   * - slow
     - 2.612 / 2.942
     - 0.560 / 0.421
     - 1.170 / 1.163
     - 0.474 / 0.658
   * - typical
     - 4.334 / 4.512
     - 0.301 / 0.239
     - 3.427 / 3.342
     - 0.289 / 0.386
   * - fast
     - 5.277 / 5.377
     - 0.173 / 0.129
     - 4.653 / 4.618
     - 0.165 / 0.208

.. code-block:: text

   clocks fast_1p32V_m40C: cfg_clk to clk setup 5.377 ns (u_axil_regs/request_valid$_DFF_PN0_/Q to
   u_reg_bridge/reg_wdata[26]$_DFFE_PP_/D), cfg_clk to clk hold 0.129 ns (u_axil_regs/request_wdata[26]$_DFFE_PP_/Q
   to u_reg_bridge/win_wdata[26]$_DFFE_PP_/D), clk to cfg_clk setup 4.618 ns (u_clk_reset_sync/second_stage$_DFF_P_/Q
   to u_axil_regs/s_axi_rdata[2]$_DFFE_PN0P_/D), clk to cfg_clk hold 0.208 ns (u_reg_bridge/core_busy$_DFF_PN0_/Q
   to u_axil_regs/s_axi_arready$_DFF_PN0_/D)

The late bound is the smaller of the setup margin from ``cfg_clk`` to ``clk`` and the hold margin from ``clk``
to ``cfg_clk`` over the three corners, and the early bound the smaller of the other two. Both are still set by
the hold checks at the fast corner:

.. list-table::
   :header-rows: 1

   * - Release (run)
     - ``cfg_clk`` late by at most (ps)
     - ``cfg_clk`` early by at most (ps)
   * - 1.0 (R12)
     - 166
     - 157
   * - 1.1 (R19)
     - 206
     - 116
   * - 1.2 (R21)
     - 165
     - 173
   * - 1.3 (R26)
     - 208
     - 129

Release 1.3's bound is 44 ps narrower on the early side than the one that its notes gave. The early bound is now
the hold of the window write data on the bridge's ``clk`` side (``win_wdata``), where run R19 had found the
window's byte strobes (``win_strb``) beside it, and the late bound is the hold of the AXI slave's
``s_axi_arready``, as in run R19.

Other figures of the notes
--------------------------

* Top pins: the AXI4-Lite pins now run from 1606.56 to 1835.04 um on the north edge and the record port from
  1968.12 to 2079.00 um on the east edge, where the notes gave 1608.48 to 1836.96 and 1958.46 to 2069.34 um
  from run R21. They moved with the narrower die of release 1.3. The snapshot, clock, reset, test and ADC pins
  and every partition pin are where the notes gave them.
* The TopMetal2 supply straps end at x = 3350.88 um, not 3354.24 um.
* The top's three ``clk`` scan chains hold 897 flops each (``scan-sim-top``). The notes, the scan description and
  the floorplan gave 899, 900 and 900 from release 1.2.
* The reference registers of the top's port budgets are now in the read engine (``rec_data``, ``entry_data``)
  for ``clk`` and in the AXI slave's read data for ``cfg_clk``. The mean arrival of the top's registers, from
  the sign-off's ``clocks`` check, is 3.118, 1.934 and 1.279 ns at slow, typical and fast for ``clk`` (R21:
  3.126, 1.946 and 1.296), and 3.211, 1.990 and 1.333 ns for ``cfg_clk`` (R21: 3.261, 2.024 and 1.360).
* The partition budget table is now counted from the reference register, as release 1.3 counts its budgets, so
  its figures are not comparable row by row with R21's, which counted from the partition's ``clk`` pin. It shows
  the same miss as run R25 and the same smallest positive margin.
* Flat timing, setup / hold in ``func`` (ns):

  .. list-table::
     :header-rows: 1

     * - Figure
       - R21
       - R26
     * - slow
       - +0.141 / +0.219
       - +0.128 / +0.231
     * - fast
       - +1.555 / +0.073
       - +1.541 / +0.082
     * - into the partitions, slow
       - +0.709 / +1.193
       - +0.829 / +0.986
     * - out of the partitions, slow
       - +2.235 / +0.722
       - +2.121 / +0.875

Not run
-------

``signoff run --release`` was not run on R26, since R25's release runs stand for release 1.3. The stricter
antenna deck was not run on R26's GDS.
