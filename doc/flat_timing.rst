Flat timing and the SRAM clock offset
=====================================

Each level's sign-off times the top with the partition as its Liberty view, so it never sees a path inside a
partition against the top's real clock tree, nor a path across the boundary with both halves extracted. We time
the whole block flat to cover that: the top's final netlist with its four ``rpk_channel`` copies expanded from
the partition's final netlist, each level with the SPEF that its own sign-off extracted. A second script checks
that the SRAM clock branch sits inside its window on the routed top.

Flat sessions
-------------

There is one session per mode and corner, each on one thread, and ``make flat-timing`` runs the four in
parallel.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Liberty
   * - ``func``, ``shift``
     - slow
     - ``sg13g2_stdcell_slow_1p08V_125C``, SRAM ``slow_1p08V_125C``
   * - ``func``, ``shift``
     - fast
     - ``sg13g2_stdcell_fast_1p32V_m40C``, SRAM ``fast_1p32V_m55C``

Only the cell and SRAM views are read, never the partition's timing views. The top's SPEF is read for the top,
and the partition's SPEF once per copy with ``read_spef -path u_channelN``. Clocks are propagated, and the
derates, uncertainties and case analysis are those of the top's constraints for the mode.

A session passes when all of these hold:

* setup, hold, recovery and removal slack are zero or more (clock gate and ``set_max_delay`` checks count as
  setup),
* every driver that has a load is fully annotated by the SPEF,
* reading the netlists, the SPEF files and the constraints gives no warning.

A driver with no load has nothing to annotate. These are listed apart in ``unannotated.rpt``: the clock trees'
dummy loads (``clkload*``) and the AXI address and protection bits that the register block never reads. The
third rule is there because a cell that the timer can't find only becomes a black box with a warning, and a
SPEF written for another netlist leaves warnings for the nets it misses.

Port budgets in the flat session
--------------------------------

``at_mean_arrival`` averages over every register that the session sees. In the flat netlist that includes the
partitions' registers, which outnumber the top's by almost three to one, so the port budgets would count from
a register inside a partition. We read the top's constraints instead in a top-level session of the same mode and
corner, with the partitions as their views as in the top's sign-off, and hand them to the flat session as
``write_sdc`` gives them back. The port budgets then count from the same register at the top's sign-off and
flat, so a flat port path differs from the top's only by what lies inside the partitions.

On the clock-tree database with placement parasitics (an estimate), the mean over all registers came out
0.23 ns later than the top registers' mean at the slow corner and 0.03 ns at the fast corner, and the register
nearest it was one in ``u_channel2``. ``reference.rpt`` gives the top registers' mean and the reference pin of
each clock in every session.

SRAM clock offset
-----------------

The SRAM branch must lead the top's register group, as set out in the top-level floorplan, section SRAM clock
plan. ``scripts/sram_clock_offset.tcl`` reads the top's final database with its own SPEF and the partition
views, in ``func`` mode, one session per corner (slow, typical, fast). The offset of each SRAM is the mean
``clk`` arrival at the top's registers, as ``mean_clock_arrival`` gives it, less the mean of early and late
arrival at the SRAM's ``A_CLK``.

Moving the SRAM clock earlier helps the read data's setup at the capture registers and the hold at the SRAM's
inputs, and costs the read data's hold and the inputs' setup. So each of the four worst slacks moves one end of
the window by itself:

.. list-table::
   :header-rows: 1

   * - End
     - Taken as the largest or smallest of
   * - lower
     - the floor, offset less the read-data setup slack, offset less the input hold slack
   * - upper
     - offset plus the read-data hold slack, offset plus the input setup slack

The floor is the SRAM clock plan's at the slow and fast corners. At the typical corner we use the fast corner's
floor, because hold is signed off at the slow and fast corners only, and the SRAM's hold window at typical
lies between those of the two. An SRAM passes when its offset lies inside the window. The table per corner is
written to ``sram_clock_offset_CORNER.rpt``. The read-data paths are those launched at ``A_CLK``, and the input
paths those that end on the SRAM's input pins.

Running
-------

Both targets fail on any missing input, on a session that stops, and on any FAIL.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``TOP_FINAL_DB``, ``TOP_FINAL_NETLIST``
     - ``build/rpk_top/6_final.odb``, ``build/rpk_top/6_final.v``
   * - ``TOP_SPEF_DIR``
     - ``build/signoff/rpk_top/parasitics``
   * - ``CHANNEL_FINAL_NETLIST``
     - ``build/rpk_channel/6_final.v``
   * - ``CHANNEL_SPEF_DIR``
     - ``build/signoff/rpk_channel/parasitics``
   * - ``SRAM_OFFSET_DB``
     - ``TOP_FINAL_DB``
   * - ``TOP_PARASITICS``
     - ``extracted``, or ``placement`` to estimate the top's parasitics from its database
   * - ``FLAT_BUILD``
     - ``build/flat``

With ``placement``, the top's netlist and SPEF are written from the database in each session, which serves a
top that is not routed yet::

    make flat-timing sram-clock-offset TOP_PARASITICS=placement FLAT_BUILD=build/flat-dev \
      TOP_FINAL_DB=build/rpk_top/5_cts.odb

``make flat-timing-bad`` runs the ``func`` slow session with the partition's synthesized netlist in place of its
final one, and ``make sram-clock-offset-bad`` runs the offset check on the top before its clock tree
(``build/rpk_top/3_scan.odb``). Each must fail, and the target fails if it does not.

What is not checked
-------------------

* The typical corner is not timed flat, since sign-off judges setup and hold at slow and fast.
* Slew, capacitance, fanout and pulse width are left to each level's sign-off. A top cell that drives a partition
  pin sees the partition's wiring flat and only the view's pin capacitance at the top, and that difference is
  not judged.
* Coupling capacitance in the SPEF is taken as grounded, as in sign-off, so crosstalk delay is not modelled.
* Unconstrained endpoints are not counted, since each level's sign-off requires ``check_setup`` to be clean.
