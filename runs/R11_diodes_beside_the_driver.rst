R11: diodes beside the driver at plain-channel partition inputs (reverted)
=========================================================================

Run R10 found seven partition input gates over the antenna limit at the Metal4 step, each on a pin that faces
the plain channel inside the cluster, whose edge diode had been legalized to the channel's end (see run R10).
Commit b66e587 put the diode of such a pin beside the net's driver instead, the pin buffer beyond the
neighbouring partition, so that the diode and the Metal5 crossing meet at the same end of the net:

.. code-block:: text

   global_route: 448 diodes at the partition edges, 120 of them beside the driver

The top was rebuilt from global routing in the working build. Global and detailed routing converged as before
(no overflow, no marker after the fifth pass), but the post-route repair ended with a net over the fanout
limit:

.. code-block:: text

   slow_1 func slow: setup WNS -0.727 ns, TNS -2.451 ns, hold WNS 0.198 ns; 14 slew, 7 capacitance, 1 fanout misses
   slow_2 func slow: setup WNS 0.130 ns, TNS 0.000 ns, hold WNS 0.198 ns; 0 slew, 0 capacitance, 1 fanout misses
   after func slow: setup WNS 0.124 ns, TNS 0.000 ns, hold WNS 0.226 ns; 0 slew, 0 capacitance, 1 fanout misses
   after func fast: setup WNS 1.570 ns, TNS 0.000 ns, hold WNS 0.086 ns; 0 slew, 0 capacitance, 1 fanout misses

   max fanout
   fanout7088/X                              8      9        (VIOLATED)

The net of ``fanout7088`` drives three partition pin buffers and a gate of the register bridge, and carries
five diodes from the router's antenna repair (``ANTENNA_201`` to ``ANTENNA_204`` and ``ANTENNA_502``). Each
diode's input counts as a load. Each repair pass splits the nets over the limit, routes the new nets and then
repairs their antennas, which can put the next net over the limit. The pass loop stops once setup, slew and
capacitance are met, so the last pass's diodes stay. Pass 1 left ``fanout7077`` at 9 and pass 2
``fanout7088``. Run R10 happened to end its second pass with none.

The change was reverted (844e0e2), and release 1.0 keeps the layout of run R10, whose antenna finding stands
open in the release notes. A change that closes both needs the repair stage to leave the nets room for the
router's diodes or to repair the fanout once more after the last antenna round.

The kit's antenna deck, with a diode counted only where it is joined at the layer in question, was run on the
GDS of this build too:

.. code-block:: text

   Ant.b_Metal3  u_bank4/u_sram_even/u_macro, gate at (2537.57, 1646.33)  m3_ratio 197.1  sum_m1_m3 208.5  has_diode 0

The seven partition input gates of run R10 are clean in this build, so the diodes beside the driver cure them.
One gate inside an SRAM's own layout, on a tie net of its BIST inputs, read 208.5 against 200 at the Metal3
step; run R10's layout has no such marker.

Nothing of this build was given to the sign-off command.
