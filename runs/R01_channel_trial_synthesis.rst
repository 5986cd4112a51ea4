R01: trial synthesis of the channel and the choice of HB_COEFFS
===============================================================

The partition was synthesized with ORFS (hierarchical, ABC area script, ABC buffers removed) and taken
through the project's floorplan, scan, power grid, placement and repair stages with ``HB_COEFFS`` at each
allowed value. The planned size is 16,000 cells per channel.

.. list-table::
   :header-rows: 1

   * - HB_COEFFS
     - 7
     - 8
     - 9
     - 10
     - 11
   * - Cells synthesized, without ABC buffers
     - 16,074
     - 17,708
     - 18,293
     - 19,276
     - 19,871

At 9, the first synthesis gave 18,711 cells (19,652 with ABC buffers); the AGC (4,399) and the two half-band
filters (4,579 each) are the largest modules. We set ``HB_COEFFS`` to 7, the nearest to 16,000. The channel
depth becomes *D* = 26 cycles and the ``INFO`` reset value 0x00000C07.

Placed results at the two settings (``make channel-place``, 4 threads):

.. list-table::
   :header-rows: 1

   * - Figure
     - HB_COEFFS 9
     - HB_COEFFS 7
   * - Cells as placed
     - 19,547
     - 17,142
   * - Core
     - 714.24 x 714.42 um
     - 662.40 x 665.28 um
   * - Utilization
     - 58.0%
     - 57.9%
   * - Setup WNS / TNS, slow
     - +0.484 / 0 ns
     - +0.314 / 0 ns
   * - Hold WNS, fast, ideal clocks
     - -0.058 ns
     - -0.042 ns

The worst paths at placement are the ``rst_n`` recovery into the AGC, through chains of ``sg13g2_buf_1``
that repair builds for the fanout limit of 8, and among register paths the mixer's single-stage multiply.
The stock repair gave every flop without a reset its own tie cell (about 1,500 cells); the flow now groups
up to eight flops on one tie. Hold is left for the clock-tree stage.

The flow's own checks were each seen to stop on a spoiled copy under ``build/``: a missing output delay
(``check_setup``), a port name that matches nothing (STA-0366), an SRAM placed at R90 outside the core, and a
cell with its VDD pin disconnected. The floorplan check failed all five of its checks on a spoiled placed
database and passed on the real one.
