R02: first placement of the top
===============================

The top was synthesized with the partition as a black box from its placed views, floorplanned by the
project's scripts and placed with ideal clocks, scan flops, 5% derates and the locked uncertainties
(``make top-place``, 4 threads).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die / core
     - 3364.32 x 2101.68 um (1.601:1) / 3344.16 x 2079.00 um
   * - Utilization, cells, SRAMs and partition outlines
     - 52.5%
   * - Top cells synthesized / as placed
     - 11,382 / 17,837
   * - Plain channels in the cluster
     - 20.64 and 21.00 um
   * - Corridor, spine, east region, pin channels
     - 183.36, 137.76, 59.20 and 113.52 um
   * - Setup WNS / TNS, slow
     - -0.14 / -0.37 ns
   * - Hold WNS before the clock tree
     - -0.50 ns, all on SRAM ``A_DIN``
   * - Global-route overflow, 5 rip-up passes
     - 6,494

Earlier runs missed by 0.5 to 1.7 ns on the core reset into the partitions' ``rst_n`` and on recovery
checks. They now pass, but only on repair buffering: the recovery into ``u_bank7`` still runs through three
``sg13g2_buf_1`` with slews of 1.1 to 1.7 ns (slack +0.024 ns), so a designed reset tree is needed.

Repair left a chain of 32 small buffers on a side path of the read engine. Removing the chains took WNS
from -0.36 to -0.14 ns. The worst setup paths now end on ``u_read_engine`` ``rec_data``, where the queue's
head select fans out across the eight entries.

Congestion is the open problem. Over the cluster the top routes on Metal5 only, between the partitions' via
pads (52% of the overflow), and over the west column read-data nets still cross the SRAM strips on layers
that the SRAMs block (33%). The hold misses on ``A_DIN`` are the ones the early SRAM clock branch is planned
to remove.

The global placer diverged once the bank fences closed the pin channels, so the top logic is placed first
with the channel rows removed, and the bank cells are then seeded in their channels by the x position of
the SRAM pins they serve and legalized. The banks have not had a true global placement yet.

The floorplan check passed 15 of 15 on the placed top and failed 6 on a spoiled copy (a flipped SRAM, two
snapshot bits swapped, ``rec_ready`` moved north, a cell on an SRAM pin edge).
