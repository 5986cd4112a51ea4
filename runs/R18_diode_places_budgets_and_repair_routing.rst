R18: fixed pin diodes, partition budgets in the repair stage, and its routing
===============================================================================

Run R18 is a series of builds in the working tree, from commit 2e174c1 to 69d6391, that closed three items of
release 1.1 as run R17 left them: the stricter antenna deck's two partition gates, the ``band_enable`` budget
and the net over the fanout limit. Each build restarted from the stage that changed. The clean build of the
result is run R19.

Partition diodes
----------------

In R17 the partition's pin diodes were inserted at global route and legalized among the placed cells. 59 of the
65 ended more than 15 um from their pins, and ``reg_write``'s diode 37 um away, joined above Metal3, where the
stricter deck read 314.5 at the top. The global placement stage now takes a site for each input's diode in the
edge row behind its pin, right after the pins are placed, and fixes it (``FIRM``), so the timing-driven placement
puts every other cell around it. The global route stage joins each diode to its pin's net after the repairs, as
before. The first attempt took the sites at the floorplan, before the pins move to their final places in the
global placement stage, and left the diodes up to 253 um from their pins.

.. code-block:: text

   global_place: 65 diodes fixed behind the input pins, the farthest 19.4 um from its pin
   global_route: 65 diodes joined to the input pins

On the routed partition the farthest diode stands 21.4 um from its pin's centre and the median 9.8 um, of which
7.7 um is the margin between die and core. The partition met timing as before (setup +0.528 ns at slow, hold
+0.079 ns at fast, on its own flow's reports).

Budgets in the repair stage
---------------------------

The views stage now writes the clock arrival of the partition's reference register at each corner, so that the
top's repair stage can judge each partition input as the hand-off's budget table does. On R17's final database
the new check read the same single miss as the table:

.. code-block:: text

   test: setup WNS 0.035 ns, TNS 0.000 ns, hold WNS 0.257 ns, TNS 0.000 ns; 0 slew, 0 capacitance, 1 fanout
   misses; 1 partition inputs over their budgets (u_channel3/band_enable by 0.233 ns)

The first build (57cb5ce) took only slow drivers on the paths into late inputs. Before repair it read three
inputs over their budgets, and two of them had no slow edge at all:

.. code-block:: text

   before func slow: ...; 3 partition inputs over their budgets (u_channel1/adc_data[16] by 0.066 ns)
   (u_channel1/adc_data[13] by 0.037 ns) (u_channel3/band_enable by 0.001 ns)

   adc1_data[16] -> input4746 (sg13g2_buf_1, 0.037 pF, 0.253 ns) -> partition_pin117 (sg13g2_buf_4, 0.141 pF,
   0.380 ns) -> u_channel1/adc_data[16]

From e7d0992 every driver on the worst path into an input within 0.1 ns of its budget is sized up one step, and
the first round of the first slow pass left no input over its budget on placement estimates.

Antenna rounds that do not converge
-----------------------------------

The same build's first slow pass stopped on an antenna violation that three rounds could not mend:

.. code-block:: text

   [INFO ANT-0002] Found 40 net violations.   [INFO GRT-0015] Inserted 80 diodes.
   [INFO ANT-0002] Found 8 net violations.    [INFO GRT-0015] Inserted 27 diodes.
   [INFO ANT-0002] Found 1 net violations.    [INFO GRT-0015] Inserted 9 diodes.
   Net: reg_rdata0\[19\]  Pin: u_reg_bridge/_0809_/A2  Layer: Metal4  Cumulative area ratio: 262.48 (VIOLATED)

The net runs 548 um from a partition pin buffer to one gate of the register bridge, and the router joined the
diodes above Metal4. From 38d6ee1 a gate that the rounds leave over the limit gets an ``sg13g2_buf_4`` halfway to
its driver, and only the last session stops on a violation left. The cut was tried on R17's database, with the
five diodes of ``u_bank_xbar/net7097`` taken off and the net routed again (Metal2 at 371.85):

.. code-block:: text

   CUT u_bank_xbar/net7097
   [INFO ANT-0002] Found 0 net violations.
   FINAL 0

The fanout split of the last session was tried on R17's final database in the same way:

.. code-block:: text

   eco_repair: 1 nets over their fanout limit split: u_bank_xbar/net7097
   eco_repair: 0 signal nets over their fanout limit left:

``u_bank_xbar/net7097`` kept its two near gates and three diodes with the new buffer (6 loads), and the buffer
took the two far gates and their diodes (4 loads).

Routing of the changed nets
---------------------------

With the cut in place, the first slow pass ended far worse than it started:

.. code-block:: text

   slow_pass_1 round 2 func slow (placement estimates on changed nets): setup WNS -0.472 ns
   slow_1 func slow: setup WNS -1.840 ns, TNS -143.302 ns; 6 slew, 2 capacitance, 7 fanout misses;
   1 partition inputs over their budgets (u_channel3/band_enable by 0.853 ns)

Six of the 847 nets routed anew came out about 2 mm longer than their spans, among them the packer's ``_1307_``
(2,461 um routed, 423 um span) and ``band_enable[3]`` (2,430 um, 500 um, 0.536 pF where it had 0.189 pF). Both
ran west on Metal3 at y = 1056 um to the plain channel between the west and east partitions at x = 724 um, north
on Metal2 and back east at y = 1743 um, round the corridor beside the packer. Global routing already takes the
routed wires' tracks out of its capacity, and the layer adjustments of 0.45, 0.50, 0.15 and 0.15 took them a
second time, so the corridor read full. R17's first pass had one such net (``net6526``, 2,774 um for a 1,405 um
span). From 69d6391 the repair stage routes the changed nets with no adjustment. The same pass then gave:

.. code-block:: text

   [INFO GRT-0018] Total wirelength: 350208 um      (399348 um with the adjustments)
   test_1 func slow: setup WNS 0.124 ns, TNS 0.000 ns, hold WNS 0.222 ns, TNS 0.000 ns; 0 slew, 0 capacitance,
   3 fanout misses; 0 partition inputs over their budgets

No changed net ran more than twice its span plus 0.6 mm, and two antenna rounds left no violation.

.. list-table:: First slow pass of the repair stage, extracted, slow corner, ``func``
   :header-rows: 1

   * - Figure
     - R17
     - R18, adjustments kept
     - R18, no adjustment
   * - Setup WNS (ns)
     - +0.035
     - -1.840
     - +0.124
   * - Slew and capacitance misses
     - 0
     - 8
     - 0
   * - Partition inputs over their budgets
     - 1 (by 0.233 ns)
     - 1 (by 0.853 ns)
     - 0

What was not checked here
-------------------------

The builds of this run stopped at the repair stage or before it, apart from the partition, and none was signed
off. The final figures are those of run R19.
