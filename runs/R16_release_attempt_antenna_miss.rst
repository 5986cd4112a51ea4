R16: first clean sign-off run for release 1.1, stopped by one antenna miss
===========================================================================

``make signoff`` ran from a clean clone of 779fc93, beside the project's own checkout, with ``build/`` an empty
folder under /var/cache. Both layouts were built, and the partition passed its sign-off:

.. code-block:: text

   === channel-layout passed in 575 s
   === top-layout passed in 2024 s
   === signoff-channel passed in 377 s
   === signoff-top FAILED in 2287 s
   SIGNOFF PASS rpk_channel: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF FAIL rpk_top (not signed off): 29 passed; failed: antenna; not applicable: frozen, rebuilt, faults, record

The partition's ``signoff run --release`` on the same build passed, 29 checks. Its figures equal those of run
R14b (setup +0.400 ns at slow, hold +0.085 ns at fast), since the partition's flow builds under the functional
constraints alone and the shift mode's new margin did not change its layout.

The top failed the antenna check on one net:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 70 s
         fail nets: 1 nets break an antenna rule: u_bank_xbar/net7097 on Metal2 at u_bank_xbar/_1663_/B
         (ratio 345.71, at most 200.00)

The repair stage's first slow pass had left four nets over the fanout limit with antenna diodes, and the last
session took a diode off each, since ``check_antennas -net`` passed each net on its old wires without it. Routed
again, ``net7097`` reached ``_1663_/B`` over a long Metal2 run. The stage's own final ``check_antennas`` found the
violation and wrote its report, but nothing stopped on it. The fix (73a7a6f) repeats the antenna rounds after
the pruned nets are routed again, and stops the stage when ``check_antennas`` still finds a violation.

The repair stage ended at +0.035 ns of setup slack at slow (``record_open`` to ``write_data[46]`` in the packer,
no stage slower than 0.49 ns), +0.257 ns of hold slack at slow and +0.083 ns at fast. The slow-driver rule sized
up 121 drivers and buffered 69 in the first pass, and the loop ended after it, since setup was met and no slew or
capacitance miss was left.

Antenna deck by hand
--------------------

The stricter deck on the top's GDS of this run (10 min) found three gates over 200, and none of the SRAMs':

.. code-block:: text

   Ant.b_Metal3  (2394.99, 1350.05)  346.17   u_bank_xbar/_1663_ B, the net above
   Ant.b_Metal3  (1372.46,  799.01)  314.46   u_channel3 hold2293 (reg_write), local (645.3, 240.1)
   Ant.b_Metal3  (1372.46, 1300.29)  202.70   u_channel1 hold2293 (reg_write), local (645.3, 240.2)
   (30 markers: each gate's two poly fingers, Metal3 to TopMetal2)

``hold2293`` is the hold buffer that the partition placed right behind its ``reg_write`` pin on the east edge.
The pin's diode, ``pin_diode_59``, was legalized 37 um to the south of the pin, since the hold buffer stood where
it was meant to go, and the partition's router joined it to the net above Metal3. At the Metal3 step the gate
then sees the top's Metal3 wire to the pin with no diode joined. ``check_antennas`` passed the pin, and, as with
the edge diodes of run R12, it counted a diode that only a higher layer joins. Of the 65 pin diodes, 59 stand more than 15 um from their pin (the farthest 59 um, ``reg_wdata[16]``), and the
deck flags only ``reg_write``; why the others pass was not traced. This stays
open in release 1.1:
each diode needs its place behind its pin kept free until it goes in, or fixed there before the cells around it
are legalized, so that no other cell takes it.

What this run did not reach
---------------------------

``make signoff`` was stopped during ``scan-top`` once the top's failure was read, so the project's own checks
after it and the hand-off views did not run on this build. Run R17 repeats the whole run from 73a7a6f.
