R10: pin buffers beyond the neighbouring partition, and the clean sign-off run of release 1.0
=============================================================================================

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
