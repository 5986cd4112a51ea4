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
