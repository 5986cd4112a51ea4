Integration notes
=================

These notes are for the team that places ``rpk_top`` in the recorder chip. Ports and registers are in the
interface description, and the behaviour in the specification.

Clocks
------

``clk`` runs at 140 MHz (7.1428 ns). ``cfg_clk`` runs at 70 MHz and is divided from ``clk`` in the parent, with
each rising edge of ``cfg_clk`` on a rising edge of ``clk``, every other one. The block times every path
between the two clocks as a synchronous path and has no synchronizer between them, so the parent must:

* derive both pins from one source, with the divider clocked by ``clk`` itself, never by a copy of it from
  another tree,
* match the insertion delay of the two pins, so that a ``cfg_clk`` edge arrives within 100 ps of the ``clk``
  edge that it coincides with, at every corner,
* keep the 50% duty cycle of ``cfg_clk`` (high for one ``clk`` period, low for one).

Inside the block the ``cfg_clk`` tree is delayed at its root to match the mean ``clk`` arrival of the top
registers, so the two edges line up again at the registers. The constraints declare ``cfg_clk`` as a clock on
its port with a period of exactly twice ``clk`` (14.2856 ns) and its rising edge at time 0.

In scan shift both pins run at 25 MHz, in phase.

Resets
------

Both resets may assert and release at any time relative to the clocks; each is synchronized in its own domain.
``rst_n`` must stay low for at least 48 ``clk`` cycles and ``cfg_rst_n`` for at least 4 ``cfg_clk`` cycles,
with both clocks running. A reset of one domain alone is allowed and is defined in the specification. In scan
shift both resets must be held high, and ``test_mode`` bypasses the synchronizers.

Ports and budgets
-----------------

Budgets count from the mean clock arrival at the block's registers, so the parent's clock latency to the block
cancels. Inputs are characterized with an ``sg13g2_buf_4`` driver and outputs with a 10 fF load.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Clock
     - Input delay (ns, max)
     - Output delay (ns, max)
   * - ADC, ``adc0_data`` to ``adc3_data``
     - west
     - ``clk``
     - 3.6
     -
   * - Record port, ``rec_*``
     - east
     - ``clk``
     - 2.9
     - 2.9
   * - AXI4-Lite, ``s_axi_*``
     - north
     - ``cfg_clk``
     - 5.7
     - 5.7
   * - Snapshot, ``snap_in`` and ``snap_out``
     - south in, north out
     - ``clk``
     - 3.9
     - 3.9
   * - Clocks, resets, test
     - south
     -
     - resets asynchronous; scan 10 ns in shift
     - scan 10 ns in shift

Minimum delays are 0 on every port.

Pin order
---------

``snap_in`` enters on the south edge and ``snap_out`` leaves on the north edge, both over the corridor with bit
0 westmost, each ``snap_in`` bit straight below the same bit of ``snap_out``, so the bus runs straight north
through the block. The ADC buses of bands 0 and 1 are on the west edge level with the north row of partitions,
and those of bands 2 and 3 level with the south row. The record port is centred on the east edge, and the
AXI4-Lite port is on the north edge east of the snapshot pins. The floorplan notes give the exact pin
positions.

Record port
-----------

``rec_valid`` never waits for ``rec_ready``, so a DMA may wait for ``rec_valid`` before raising ``rec_ready``.
Records arrive whole, 64 words each, with ``rec_last`` on the last; a DMA that moves 64-word bursts stays
aligned to the records, also after a flush.

Test
----

There are twelve scan chains on ``scan_in[11:0]`` and ``scan_out[11:0]``: chains 0 to 7 run through the four
channel partitions (channel *i* chain *j* is chain 2\ *i* + *j*), chains 8 to 10 through the top's ``clk``
registers and chain 11 through the ``cfg_clk`` registers. Memory test runs over AXI4-Lite through the memory
window; the SRAMs' BIST ports are tied off inside the block.

Views
-----

The hand-off views are the GDS, LEF, Liberty at the slow, typical and fast corners, the netlist, SPEF and SDC
of both levels. The partition's views are built by ``make channel-route`` from its routed database: GDS, a LEF
abstract that shows the Metal5 pads of its via stacks and blocks Metal1 to Metal4, and Liberty and SPEF per
corner, with capacitance at the sign-off's RC corners. The top's GDS, netlist and SPEF come from
``make top-route``; its own LEF abstract and Liberty views are not written yet.
