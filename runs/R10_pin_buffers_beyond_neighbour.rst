R10: pin buffers beyond the neighbouring partition, and a first clean sign-off run
==================================================================================

Run R09 missed flat timing by 0.198 ns on three ADC inputs of ``u_channel1``. The north-east copy's ADC pins
face the plain channel inside the cluster, which has no rows, so their pin buffers were legalized to the
channel's end and drove 0.35 pF back to the pins:

.. code-block:: text

   3.600    6.972 ^ input external delay
   0.925    7.932 ^ input4754/X (sg13g2_buf_1)            0.189 pF
   0.910    8.842 ^ partition_pin125/X (sg13g2_buf_4)     0.353 pF
   0.993    9.835 ^ u_channel1/hold2234/X (sg13g2_dlygate4sd3_1)
   0.172   10.006 ^ u_channel1/input1758/X (sg13g2_buf_1)
                                                          -0.198   slack (VIOLATED)

The place stage now puts the buffer of a pin that faces a plain channel beyond the neighbouring partition, on
the pin's own track, so that the wire crosses the neighbour straight on Metal5 (commit 70dba8c). This moves the
east copies' ADC buffers into the ADC strip at the die's west edge and the west copies' east-pin buffers into
the corridor:

.. code-block:: text

   place: 440 buffers at the partition pins, 210 of them beyond a neighbouring partition

The same path in flat timing now reads:

.. code-block:: text

   3.600    6.872 ^ input external delay
   0.238    7.118 ^ input4743/X (sg13g2_buf_1)            0.033 pF
   0.457    7.575 ^ partition_pin114/X (sg13g2_buf_4)     0.254 pF
   0.859    8.434 ^ u_channel1/hold2232/X (sg13g2_dlygate4sd3_1)
   0.113    8.547 ^ u_channel1/input1747/X (sg13g2_buf_1)
                                                          1.284   slack (MET)

Only the top changed. It was rebuilt from placement in the working build, then timed with the sign-off's
parasitics (``signoff run --only timing``) and flat before the clean run below was started:

.. code-block:: text

   global_route slow: setup WNS 0.062 ns, TNS 0.000 ns, hold WNS 0.227 ns, TNS 0.000 ns
   global_route fast: setup WNS 1.420 ns, TNS 0.000 ns, hold WNS 0.050 ns, TNS 0.000 ns
   before func slow: setup WNS -2.045 ns, TNS -109.834 ns, hold WNS 0.160 ns; 40 slew, 36 capacitance, 16 fanout misses
   after func slow: setup WNS 0.135 ns, TNS 0.000 ns, hold WNS 0.210 ns; 0 slew, 0 capacitance, 0 fanout misses
   after func fast: setup WNS 1.569 ns, TNS 0.000 ns, hold WNS 0.081 ns; 0 slew, 0 capacitance, 0 fanout misses

Detailed routing ended with no marker after its fifth pass, and the ECO stage's incremental route also with
none. The loads on the partition outputs fell as well: ``reg_rdata`` drives at most 0.264 pF, against 0.555 pF
in R09 and the 0.5 pF that the partition was signed off with.

.. list-table:: Before and after (func, ns)
   :header-rows: 1

   * - Figure
     - R09
     - R10
   * - Flat setup, slow
     - -0.198 (3 endpoints)
     - +0.135
   * - Flat hold, slow / fast
     - +0.274 / +0.080
     - +0.210 / +0.081
   * - Worst ADC input into a partition, flat, slow
     - -0.198
     - +1.284
   * - Top sign-off setup, slow
     - +0.033
     - +0.135
   * - Largest load on a partition output (pF)
     - 0.555
     - 0.265
   * - Partition budget margin, ``adc_data`` max
     - -0.974
     - +0.353
   * - Partition budget margin, ``reg_rdata`` max
     - -2.634
     - -1.834

Clean sign-off run
------------------

``make signoff`` then ran from a clean clone of 70dba8c with ``build/`` an empty folder under /var/cache, in
5,393 s (1 h 30 min), with the stage thread counts of the Makefile. It rebuilt both levels to the same
databases as the working build (the netlists and DEF files are identical) and passed all 14 steps:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - ``channel-layout``
     - GDS and timing views
     - 503
   * - ``top-layout``
     - GDS and routed picture
     - 2,005
   * - ``signoff-channel``
     - SIGNOFF PASS, 27 checks (lock not applicable outside the project's checkout)
     - 342
   * - ``signoff-top``
     - SIGNOFF PASS, 29 checks (lock not applicable), DRC 1,877 s of it
     - 1,880
   * - ``xstate``, ``scan-channel``, ``scan-top``
     - 34 of 34, 2 chains, 12 chains
     - 5, 16, 232
   * - ``flat-timing``
     - PASS in both modes at slow and fast
     - 31
   * - ``sram-clock-offset``
     - PASS, 1.048 to 1.119 ns at slow, 0.459 to 0.497 ns at fast
     - 11
   * - ``targets-channel``, ``targets-top``
     - PASS, IR-drop sums 0.219% and 0.250%
     - 1, 6
   * - ``cell-kinds-top``, ``handoff``, ``handoff-read``
     - PASS
     - 12, 279, 69

Antennas at the partition inputs
--------------------------------

The sign-off's antenna check notes that it cannot see behind the partition's input pins, whose abstract has no
antenna figures. The kit's antenna deck, changed so that a diode counts only where it is joined at the layer in
question (``antenna.drc`` with the diode term moved into each layer's ratio, run by hand on the top's GDS in
8.5 minutes), found seven input gates of the partitions over the limit of 200 at the Metal4 step:

.. code-block:: text

   Ant.b_Metal4  u_channel3 hold2233 (adc_data[17])   m4_ratio 1000.6  has_diode 0  m5_ratio 0
   Ant.b_Metal4  u_channel2 input1766 (reg_addr[2])  m4_ratio  466.1  has_diode 0
   ... five more on reg_addr[3], reg_wdata[7], [14], [19] and [27] of u_channel0 and u_channel2, 399 to 456

Each of these pins faces the plain channel inside the cluster, so its edge diode, placed at the global route
stage, was legalized to the channel's end. The router reached it with a Metal4 run along the channel (546 um
for ``adc_data[17]`` of ``u_channel3``), joined to the diode only through Metal5, so at the Metal4 step the
input gate carries the whole run without a diode. The kit's deck as shipped passes these nets, because it
counts a diode joined by any layer. Run R11 moved these diodes beside the net's driver and was reverted.
