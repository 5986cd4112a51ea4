Scan shift simulation
=====================

The block is full scan. Every flop of ``rpk_top`` and of the four ``rpk_channel`` copies is a scan flop on
one of twelve chains between ``scan_in[11:0]`` and ``scan_out[11:0]``. In shift both clocks run at 25 MHz in
phase, ``scan_en`` and ``test_mode`` are held at 1 and both resets are held inactive. The clock gates of the
partition take ``scan_en`` as their test enable, so they pass the clock in shift.

We check the chains with a gate-level simulation of the netlist written from the database. It shows that
every chain carries a pattern from its scan input to its scan output in exactly as many cycles as it has
flops. Shift timing is not part of it, because sign-off times the shift mode with the clock tree and
parasitics.

Chains
------

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Flops
     - Clock
     - Registers
   * - 0, 2, 4, 6
     - ``scan_in[2i]``, ``scan_out[2i]``
     - 921
     - ``clk``
     - chain 0 of ``u_channel``\ *i*
   * - 1, 3, 5, 7
     - ``scan_in[2i+1]``, ``scan_out[2i+1]``
     - 922
     - ``clk``
     - chain 1 of ``u_channel``\ *i*
   * - 8, 9, 10
     - ``scan_in[8]`` to ``scan_in[10]``, ``scan_out[8]`` to ``scan_out[10]``
     - 897 each
     - ``clk``
     - the top's ``clk`` registers, stitched by location
   * - 11
     - ``scan_in[11]``, ``scan_out[11]``
     - 102
     - ``cfg_clk``
     - the AXI4-Lite slave and its side of the register bridge

The flop counts are the lengths that the simulation of the top expects. Chains 0 to 7 pass through the
partition's own scan pins, and the partition alone has the same two chains on ``scan_in[1:0]`` and
``scan_out[1:0]``.

Method
------

The netlist is written by OpenROAD from the database, with tie cells that carry the name of their net renamed
in that session only. At the top, the routed partition's netlist is read beside it and flattened into the
four instances. The simulation then works in three steps.

* Trace. Each chain is followed from its ``scan_in`` bit through buffers and inverters to a scan flop's
  ``SCD`` pin, and on from that flop's output, until it reaches a ``scan_out`` bit. A branch, a flop reached
  twice, a chain that stops short of a scan output or ends on another chain's port, a scan flop on no chain
  or a length other than the one expected fails.
* Clocks. The clock pin of every scan flop is followed back through buffers, inverters and clock gates to
  ``clk`` or ``cfg_clk``. A clock from any other cell, an undriven clock, a flop on the falling edge or a chain
  that mixes the two clocks fails.
* Shift. Icarus Verilog runs the kit's cell and SRAM models with the shift settings above and every other
  input at 0. Each chain gets its own random pattern, one bit applied 10 ns before each rising edge, and the
  scan outputs are sampled just before the edge. At the top, the random part is followed by its complement, so every flop is
  seen to pass both values of every bit. A chain passes only if its output equals its input delayed by exactly
  its flop count and by no other delay.

The kit's models have no delay in their functional form. A flop clocked behind a clock buffer or gate could
then see its neighbour's new output on the same edge and lose a bit, so the simulation uses a copy of the
cell models, under the build folder, in which every flop and latch output has a delay of 0.1 ns.

Running
-------

.. list-table::
   :header-rows: 1

   * - Command
     - Netlists
     - Time
   * - ``make scan-sim``
     - the partition, written from ``SCAN_DB`` (its placed database by default)
     - about 10 s
   * - ``make scan-sim-top``
     - the top, written from ``TOP_SCAN_DB`` (``6_final.odb`` of the top when it exists, else ``5_cts.odb``),
       and the partition's routed netlist ``TOP_SCAN_CHANNEL_NETLIST``
     - about 3 min
   * - ``make scan-sim-top-bad``
     - spoiled copies of the top's netlists
     - about 3 min

The expected lengths are ``TOP_SCAN_LENGTHS``, in chain order. Results are in ``build/scan-top/sim``, with the
pattern, the dumped scan outputs and the simulation log. The partition's run shifts the random pattern without
its complement and does not compare lengths with a list.

Spoiled netlists
----------------

``make scan-sim-top-bad`` writes copies of the netlists with one fault each and passes only if the simulation
rejects every copy with the line given.

.. list-table::
   :header-rows: 1

   * - Fault
     - Line expected
   * - The middle flop of chain 8 moved ahead of the middle flop of chain 9
     - ``chain 8 has 898 flops where 899 are expected``
   * - The input of the clock buffer that drives the middle flop of chain 8 tied low
     - ``the clock of ... is not driven``
   * - The test enable of a partition clock gate (the histogram's) tied low
     - ``scan: chain 1 FAILED``

The third fault leaves the structure intact, so it is found by the shift alone. The gated flops of every copy
stay unknown, and chains 1, 3, 5 and 7 fail.

Not covered
-----------

* Shift timing, hold on the scan paths and the clock tree's skew, which sign-off checks in the shift mode.
* The capture cycle with ``scan_en`` at 0, and test patterns from an ATPG tool.
* The SRAMs, which hold no scan flops and are tested over AXI4-Lite.
