Sandhill-RPK interface
======================

This is what the block shows at its ports and registers. Timing of the internal pipeline is in the
specification; the outcome of every pair of requests that can meet on one resource is given below.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 140 MHz
   * - ``cfg_clk``
     - in
     - 1
     -
     - south
     - register clock, 70 MHz, divided from ``clk`` outside the block
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - south
     - AXI4-Lite reset (ARESETn), active low
   * - ``adc0_data`` to ``adc3_data``
     - in
     - 20 each
     - ``clk``
     - west
     - two signed 10-bit samples of band 0 to 3, [9:0] first
   * - ``rec_data``
     - out
     - 64
     - ``clk``
     - east
     - record word
   * - ``rec_valid``
     - out
     - 1
     - ``clk``
     - east
     - ``rec_data`` holds a word
   * - ``rec_last``
     - out
     - 1
     - ``clk``
     - east
     - the word is word 63 of its record
   * - ``rec_ready``
     - in
     - 1
     - ``clk``
     - east
     - the DMA takes the word
   * - ``s_axi_*``
     - in/out
     - see below
     - ``cfg_clk``
     - north
     - AXI4-Lite slave, 16-bit address, 32-bit data
   * - ``snap_in``
     - in
     - 81
     - ``clk``
     - south
     - snapshot bus from the front end, bit 0 westmost
   * - ``snap_out``
     - out
     - 81
     - ``clk``
     - north
     - snapshot bus to the interference monitor, same order
   * - ``scan_en``
     - in
     - 1
     - shift
     - south
     - scan shift enable, 0 in ``func``
   * - ``test_mode``
     - in
     - 1
     - shift
     - south
     - bypasses the reset synchronizers, 0 in ``func``
   * - ``scan_in``
     - in
     - 12
     - shift
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 12
     - shift
     - south
     - scan chain outputs

The AXI4-Lite signals are ``s_axi_awaddr[15:0]``, ``s_axi_awprot[2:0]``, ``s_axi_awvalid``, ``s_axi_awready``,
``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_bresp[1:0]``,
``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_araddr[15:0]``, ``s_axi_arprot[2:0]``, ``s_axi_arvalid``,
``s_axi_arready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``, ``s_axi_rvalid`` and ``s_axi_rready``. The
protection inputs are ignored, and so are address bits [1:0], since every access is one 32-bit word.

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - north
     - core clock
   * - ``rst_n``
     - in
     - 1
     - north
     - channel reset, active low, synchronous to ``clk`` (from the top's synchronizer)
   * - ``band_enable``
     - in
     - 1
     - north
     - opens the datapath clock gate
   * - ``adc_data``
     - in
     - 20
     - west
     - two signed 10-bit samples, [9:0] first
   * - ``band_i4``, ``band_q4``
     - out
     - 4 each
     - east
     - 4-bit codes of the instant, defined only while ``band_valid`` is 1
   * - ``band_i2``, ``band_q2``
     - out
     - 2 each
     - east
     - 2-bit codes of the instant, defined only while ``band_valid`` is 1
   * - ``band_valid``
     - out
     - 1
     - east
     - the instant is valid
   * - ``reg_addr``
     - in
     - 4
     - east
     - channel register number
   * - ``reg_wdata``
     - in
     - 32
     - east
     - write data
   * - ``reg_write``
     - in
     - 1
     - east
     - write strobe, one cycle
   * - ``reg_read``
     - in
     - 1
     - east
     - read strobe, one cycle
   * - ``reg_rdata``
     - out
     - 32
     - east
     - read data, from the second cycle after ``reg_read``
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - north
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2 each
     - north
     - the partition's two scan chains

All outputs come straight from registers. A ``reg_write`` and a ``reg_read`` never come in the same cycle,
because the bridge serves one access at a time. They may come in consecutive cycles, and a read in the cycle
after a write returns the new value.

Record port
-----------

``rec_valid``, ``rec_data`` and ``rec_last`` follow the usual valid/ready rules: a word is accepted in a cycle in
which ``rec_valid`` and ``rec_ready`` are both high, and an offered word holds until it is accepted. The block
never waits for ``rec_ready`` before raising ``rec_valid``, so a DMA may wait for ``rec_valid`` before it raises
``rec_ready``. The only exception to holding is ``rst_n``, which drops ``rec_valid``, without waiting for
``rec_ready``, at the second ``clk`` edge that samples ``rst_n`` low. Words come in
record order, and every record is delivered whole, from its header to the word with ``rec_last``.

Address map
-----------

.. list-table::
   :header-rows: 1

   * - Address
     - Space
   * - 0x0000 to 0x7FFF
     - memory window: buffer word ``addr[14:3]``, ``addr[2]`` = 0 for bits [31:0] and 1 for bits [63:32]
   * - 0x8000 to 0x801F
     - top registers
   * - 0x8100 to 0x81FF
     - channel registers: channel *c* register *r* at ``0x8100 + 0x40 c + 4 r``, *r* = 0 to 15

``addr[1:0]`` is ignored. An access to any other address completes with SLVERR and no effect. Responses are
OKAY (``2'b00``) or SLVERR (``2'b10``).

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x8000
     - ``ID``
     - RO
     - 0x52504B01
     - block identifier and version
   * - 0x8004
     - ``CTRL``
     - RW
     - 0
     - [0] ``REC_EN``, record enable
   * - 0x8008
     - ``BAND_MODES``
     - RW
     - 0
     - [2\ *b*] band *b* enabled, [2\ *b* + 1] band *b* in 4-bit mode, *b* = 0 to 3
   * - 0x800C
     - ``CMD``
     - WO
     - 0
     - [0] ``FLUSH``: writing 1 flushes the buffer; reads return 0
   * - 0x8010
     - ``STATUS``
     - RO
     - 0x00000001
     - [0] ``IDLE``, [1] ``FLUSH_PENDING``, [2] ``RECORD_OPEN`` (a record is open, also while a record dropped
       for lack of a slot takes its instants), [3] ``READ_BUSY`` (a read credit is held, or a started record has
       words not yet issued), [14:8] ``COMMITTED`` (records committed and not yet started, 0 to 64),
       [22:16] ``SLOTS_USED`` (0 to 64), [31:24] ``NEXT_SEQUENCE``
   * - 0x8014
     - ``DROP_COUNT``
     - RW
     - 0
     - [15:0] dropped records, saturating at 0xFFFF; any write clears it

Writes to read-only registers have no effect and answer OKAY. Offsets 0x8018 and 0x801C are reserved: they read
0, and writes have no effect and answer OKAY. For a read accepted at edge *a*, ``STATUS`` and ``DROP_COUNT``
return the state as it was at the end of cycle *a* - 1. ``IDLE`` lags by one cycle and shows the idle state at
the end of cycle *a* - 2.

Channel registers
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - *r*
     - Name
     - Access
     - Reset
     - Fields
   * - 0
     - ``NCO_FCW``
     - RW
     - 0
     - [31:0] frequency word *F*
   * - 1
     - ``AGC_CTRL``
     - RW
     - 0x00000081
     - [0] ``LOOP_EN``, [7:4] ``AGC_LEVEL``
   * - 2
     - ``AGC_GAIN``
     - RW
     - 16
     - [9:0] gain *G*; a written 0 is taken as 1
   * - 3
     - ``AGC_LIMITS``
     - RW
     - 0x00F60052
     - [13:0] ``AGC_LOW`` (82), [29:16] ``AGC_HIGH`` (246)
   * - 4
     - ``AGC_T2``
     - RW
     - 0x00030AAB
     - [13:0] ``AGC_T2_COUNT`` (2731), [19:16] ``K2``; a written 0 is taken as 1
   * - 5
     - ``AGC_STATUS``
     - RO
     - 0
     - [13:0] ``above`` of the last complete window, [16] a window has completed since ``band_enable`` rose
   * - 6
     - ``INFO``
     - RO
     - 0x00000C07
     - [3:0] ``HB_COEFFS`` (7), [15:8] pipeline latency (12)
   * - 7 to 15
     -
     - RO
     - 0
     - reserved; reads return 0 and writes have no effect

Reads of ``AGC_GAIN`` and ``K2`` return the values in use. The AGC owns both, so a write of ``AGC_GAIN``, or of
``K2`` in ``AGC_T2``, with ``reg_write`` high in cycle *c* has no effect when ``band_enable`` is high in cycle
*c* + 1. Through AXI that is cycle *a* + 2 for a write accepted at edge *a*. The other fields of ``AGC_T2`` are
written in every case.

Bits outside the listed fields of the top and channel registers read 0, and writes to them have no effect.

Write strobes
~~~~~~~~~~~~~

A register write takes all 32 bits when ``WSTRB`` is ``1111``. Any other strobe pattern on a register address,
read-only and reserved ones included, completes with SLVERR and no effect, since no register has byte fields. A memory-window write changes exactly the bytes
whose strobe is 1 in the addressed half of the 64-bit word and leaves the other seven or more bytes as they were.
``WSTRB`` = ``0000`` on the window changes nothing and answers OKAY in the idle state, and SLVERR outside it
like any other window access.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - AXI writes and a read waiting at the same time, to any addresses
     - A write counts as offered from the first cycle in which its ``AWVALID`` or ``WVALID`` is high, and as
       begun once its AW or W has been taken. A waiting read is served after any write already begun, and
       before every other write once a ``cfg_clk`` cycle of its wait has passed in which no write that has not
       begun was offered. Until then the writes offered go first, so the write wins when both come in one
       cycle, and writes offered back to back go ahead of a waiting read. A read of the same register or bank
       word returns the value that the writes served before it left.
   * - AXI address handshake before the data handshake, or after it
     - Either order is accepted. The write is accepted when the later of the two completes.
   * - Two accesses to channel registers, of one channel or of two
     - The slave serves one access at a time, so they reach the register port in order and never together.
   * - A record write and a record read to one bank in one cycle
     - The write wins. The read engine issues the following word first and the blocked one a cycle later, and
       the port delivers the words in order.
   * - Memory-window access while recording, draining or flushing
     - SLVERR and no effect, unless ``STATUS.IDLE`` is 1.
   * - ``REC_EN`` written to 1 right after window accesses
     - It takes effect only after every earlier window access has completed, since accesses are served in turn.
   * - Window access after ``REC_EN`` is written to 1
     - SLVERR, because the block is no longer idle.
   * - ``CMD.FLUSH`` while a record is being delivered
     - That record, and any record of which a word has been read, is delivered whole through ``rec_last``.
       ``STATUS.FLUSH_PENDING`` is 1 until then. Committed records not yet started are discarded.
   * - ``CMD.FLUSH`` while recording
     - Committed records not yet started are discarded; the open record goes on and commits normally.
   * - ``REC_EN`` cleared while a record is open
     - The open record is dropped in the cycle the write takes effect and counted in ``DROP_COUNT``. Committed
       records stay and are delivered.
   * - ``BAND_MODES`` written while a record is open
     - The record keeps its bands and widths. The new modes apply at the next record boundary.
   * - A band's bit in ``BAND_MODES`` cleared while a record holds the band, and set again within four cycles of
       that record's end
     - Given below for each offset. No sample that the channel marks invalid is recorded.
   * - ``AGC_GAIN`` or ``K2`` written while the band is enabled
     - No effect when ``band_enable`` is high in cycle *a* + 2, for a write accepted at edge *a*. The AGC keeps
       its own values.
   * - ``DROP_COUNT`` written while records are dropped
     - The clear takes effect in cycle *a* + 1. A drop evaluated in cycle *a* or earlier is cleared, and one
       evaluated in cycle *a* + 1 or later counts.
   * - Any access while ``rst_n`` is asserted
     - SLVERR and no effect. An access waiting on the core when the reset asserts also ends with SLVERR; a
       window write that ends so may or may not have reached the bank.
   * - Access with an address decode or strobe error, a memory-window access outside the idle state, or any
       access during ``rst_n``
     - Answered at edge *a* + 2, with read data 0.
   * - Any access while ``cfg_rst_n`` is asserted
     - Not accepted: the ready outputs are low from the second ``cfg_clk`` edge after ``cfg_rst_n`` falls, through
       the synchronizer, and rise again at the first ``cfg_clk`` edge after the synchronized release, the third edge
       that samples ``cfg_rst_n`` high.

Band set again at a record boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A band's bit is cleared while a record that holds it is open, and the band stays in that record. Let *T* be the
timestamp of the instant after that record's last one, which is the timestamp of the next record when one
follows at once, and let *L* be the instant count of that next record. A write that sets the bit again is
accepted at edge *T* + 12 + *k*. ``REC_EN`` stays set, and so do the bits of any other band in the record. The
table gives the timestamp of the first header that holds the band again, at ``HB_COEFFS`` = 7. With other bands
a record with timestamp *T* opens in every case, without the band for *k* > 0. With the band alone, no record
opens between *T* and the one given.

.. list-table::
   :header-rows: 1

   * - *k*
     - Write accepted at edge
     - Other bands in the record
     - Band alone in the record
   * - -4
     - *T* + 8
     - *T*
     - *T*
   * - -3
     - *T* + 9
     - *T*
     - *T*
   * - -2
     - *T* + 10
     - *T*
     - *T*
   * - -1
     - *T* + 11
     - *T*
     - *T*
   * - 0
     - *T* + 12
     - *T*
     - *T*
   * - +1
     - *T* + 13
     - the first at *T* + 28 or later, which is *T* + *L*
     - *T* + 28
   * - +2
     - *T* + 14
     - the first at *T* + 29 or later, which is *T* + *L*
     - *T* + 29
   * - +3
     - *T* + 15
     - the first at *T* + 30 or later, which is *T* + *L*
     - *T* + 30
   * - +4
     - *T* + 16
     - the first at *T* + 31 or later, which is *T* + *L*
     - *T* + 31
