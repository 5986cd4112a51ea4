R00: the project's own checks, each seen to fail
================================================

Every check that the project writes was run once on a deliberately bad input, made as a throwaway copy under
``build/`` and never committed, and was seen to fail. The table says what was spoiled and what the check
printed or did.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Outcome
   * - Partition flow stages in CI (``make channel-ci``)
     - ``reg_rdata`` output delays removed from a copy of the SDC
     - floorplan stage stops, ``check_setup`` lists the outputs without a delay
   * -
     - a port renamed ``band_vaild`` in a copy of the SDC
     - floorplan stage stops on STA-0366, port not found
   * -
     - an SRAM added at R90, outside the core and off the site grid
     - global placement stops with the three faults listed
   * -
     - one cell's VDD pin disconnected
     - global placement stops on the unconnected supply pin
   * -
     - a power grid with no vias
     - the power-grid stage stops, through a crash inside ``check_power_grid`` (``map::at``) rather than a
       clear message
   * - ``scripts/check_floorplan.tcl``
     - placed partition with utilization 51%, aspect 1.14, ``adc_data[3]`` on the east edge, Metal5 allowed
       with a Metal5 wire, one scan chain broken
     - all five checks fail, exit 1
   * - ``scripts/check_top_floorplan.tcl``
     - placed top with one SRAM flipped, two snapshot bits swapped, ``rec_ready`` moved north, a cell on an
       SRAM pin edge; and a run without route guides
     - six failures, exit 1; the run without guides fails
   * - ``make model``
     - eight, later eleven, broken copies of the two Murphi models (``make model-mutants``); a time-out, a
       missing checker program and a missed cover point
     - every broken copy reports its expected error; the three faults of the runner each fail
   * - ``make model-check``
     - the last coefficient for ``HB_COEFFS`` 9 changed from 20 to 21 in a copy of the model; a missing
       Verilator, an empty or cut dump, a missing dump, a missing RTL file
     - 9 and 142 channel mismatches, 18, 26 and 19 at the top, exit 2; each other fault fails too
   * - ``make xstate``
     - the reset of ``rec_last`` removed from a copy of ``rpk_read_engine.sv`` and that of ``reg_rdata`` from
       ``rpk_channel_regs.sv``
     - 30 passed, 4 failed, exit 2 (``rec_last`` unknown in 219 of 1,200 samples from cycle 49)
   * - ``make scan-sim``
     - one flop's scan input tied to 0; one flop's scan enable tied low; 0 and 3 chains asked for; a missing
       netlist or database
     - the chain trace fails; the shift fails with 488 of 987 bits wrong; each other fault fails
   * - Testbench model
     - fourteen single errors planted in copies of the bench's model (coefficients, admission, packer latency,
       sequence, slot mapping, AGC window, flush, ``DROP_COUNT``, response timing, ``k2``, NCO, mixer, byte
       strobes, snapshot)
     - each fails at least one run
   * - ``scripts/ci.sh``
     - the first full CI run, before the partition budgets covered the test ports and before the partition
       chains reached the top ports
     - ``early-channel`` and ``early-top`` failed, ``ci: 6 passed, 2 failed``, exit 1
   * - ``make scan-sim-top`` (``make scan-sim-top-bad``)
     - a top netlist with one flop moved from chain 8 to chain 9; one with a clock buffer's input tied low;
       one with the test enable of a partition clock gate tied low
     - ``chain 8 has 892 flops where 893 are expected``; ``the clock of u_read_engine/stage_last[3]$_DFF_P_ is
       not driven``; chains 1, 3, 5 and 7 fail with every bit unknown, ``8 passed, 4 failed``
   * - ``make flat-timing`` (``make flat-timing-bad``)
     - the partition's synthesized netlist in place of its final one; missing databases, netlists and SPEF files
     - ``setup -15.122 ns ..., unannotated loaded nets 6137, read warnings 257688: FAIL``; each missing file
       is named and the target fails
   * - ``make sram-clock-offset`` (``make sram-clock-offset-bad``)
     - the top before its clock tree (``3_scan.odb``); a SPEF written for another database
     - ``16 outside the window`` at every corner; the stale SPEF stops the session on its read warnings
   * - ``make targets-channel``, ``make targets-top`` (``make targets-bad``)
     - a partition copy with ``adc_data[0]`` moved east, a VDD strap on Metal5 and a module removed; dies made
       1.3 times as high; a top copy with ``u_channel1`` moved 30 um east, two snapshot bits swapped, a stray
       Metal5 strap and no standard cells; an SDC with a clock-path slew limit; two 6 um TopMetal2 lines 3 um
       apart over 60 um; an IR figure over the sum; missing files
     - each spoil prints its FAIL line (utilization, pin_sides, supply_layers, outline, cluster_channels,
       snapshot_order, clock_slew, tm2_spacing, ir_figures, ir_sum, input) and the script exits with an error;
       a legal TopMetal2 sample passes
