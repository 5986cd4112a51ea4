// Top level of the record packer with its four band channels, record path, register block and snapshot stations.
module rpk_top (
  input  logic        clk,
  input  logic        cfg_clk,
  input  logic        rst_n,
  input  logic        cfg_rst_n,
  input  logic [19:0] adc0_data,
  input  logic [19:0] adc1_data,
  input  logic [19:0] adc2_data,
  input  logic [19:0] adc3_data,
  output logic [63:0] rec_data,
  output logic        rec_valid,
  output logic        rec_last,
  input  logic        rec_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] s_axi_awaddr,     // bits [1:0] ignored
  input  logic [2:0]  s_axi_awprot,     // ignored
  // verilator lint_on UNUSEDSIGNAL
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] s_axi_araddr,     // bits [1:0] ignored
  input  logic [2:0]  s_axi_arprot,     // ignored
  // verilator lint_on UNUSEDSIGNAL
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  input  logic [80:0] snap_in,
  output logic [80:0] snap_out,
  input  logic        scan_en,
  input  logic        test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] scan_in,          // the flow stitches the chains
  // verilator lint_on UNUSEDSIGNAL
  output logic [11:0] scan_out
);

  logic            core_rst_n;         // synchronized core reset
  logic            cfg_core_rst_n;     // synchronized AXI reset

  logic [3:0]      band_enable;
  logic [3:0][3:0] channel_i4;
  logic [3:0][3:0] channel_q4;
  logic [3:0][1:0] channel_i2;
  logic [3:0][1:0] channel_q2;
  logic [3:0]      channel_valid;
  logic [3:0][3:0] band_i4;
  logic [3:0][3:0] band_q4;
  logic [3:0][1:0] band_i2;
  logic [3:0][1:0] band_q2;
  logic [3:0]      band_valid;
  logic [7:0]      channel_scan_out;

  logic [3:0]      reg_addr;
  logic [31:0]     reg_wdata;
  logic [3:0]      reg_write;
  logic [3:0]      reg_read;
  logic [31:0]     reg_rdata0;
  logic [31:0]     reg_rdata1;
  logic [31:0]     reg_rdata2;
  logic [31:0]     reg_rdata3;

  logic            request_valid;
  logic            request_write;
  logic            request_window;
  logic            request_top;
  logic            request_channel;
  logic [14:2]     request_address;
  logic [31:0]     request_wdata;
  logic [3:0]      request_strb;
  logic            response_valid;
  logic            response_error;
  logic [31:0]     response_rdata;
  logic            core_busy;
  logic            core_in_reset;

  logic            rec_enable;
  logic [7:0]      band_modes;
  logic            flush;
  logic            drop_clear;
  logic            idle;
  logic            flush_pending;
  logic            record_open;
  logic            read_busy;
  logic [6:0]      committed;
  logic [6:0]      slots_used;
  logic [7:0]      next_sequence;
  logic [15:0]     drop_count;

  logic            win_valid;
  logic            win_write;
  logic [11:0]     win_word;
  logic            win_upper;
  logic [31:0]     win_wdata;
  logic [3:0]      win_strb;
  logic            win_done;
  logic [31:0]     win_rdata;

  logic            write_announce;
  logic [3:0]      announce_bank;
  logic            write_valid;
  logic [11:0]     write_word;
  logic [63:0]     write_data;
  logic            open_ready;
  logic            word_due;
  logic            last_due;
  logic            record_stored;
  logic            slot_free;
  logic [5:0]      write_slot;
  logic            committed_any;
  logic [5:0]      start_slot;
  logic            read_start;
  logic            cursor_valid;
  logic [5:0]      cursor_slot;
  logic            skipped_valid;
  logic [5:0]      skipped_slot;
  logic            issue_valid;
  logic [11:0]     issue_word;
  logic [63:0]     return_data;

  logic [7:0]      bank_write_even;
  logic [7:0]      bank_write_odd;
  logic [7:0]      bank_write_row;
  logic [63:0]     bank_write_data;
  logic [7:0]      bank_write_mask;
  logic [7:0]      bank_write_soon;
  logic [7:0]      bank_read_even;
  logic [7:0]      bank_read_odd;
  logic [7:0]      bank_read_row;
  logic [7:0][63:0] bank_read_data;

  logic [80:0]     snapshot_middle;

  // RESETS
  rpk_reset_sync u_clk_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_rst_n)
  );

  rpk_reset_sync u_cfg_reset_sync (
    .clk         (cfg_clk),
    .reset_in_n  (cfg_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (cfg_core_rst_n)
  );

  // CHANNELS
  rpk_channel u_channel0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .band_enable (band_enable[0]),
    .adc_data    (adc0_data),
    .band_i4     (channel_i4[0]),
    .band_q4     (channel_q4[0]),
    .band_i2     (channel_i2[0]),
    .band_q2     (channel_q2[0]),
    .band_valid  (channel_valid[0]),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_write   (reg_write[0]),
    .reg_read    (reg_read[0]),
    .reg_rdata   (reg_rdata0),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[1:0]),
    .scan_out    (channel_scan_out[1:0])
  );

  rpk_channel u_channel1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .band_enable (band_enable[1]),
    .adc_data    (adc1_data),
    .band_i4     (channel_i4[1]),
    .band_q4     (channel_q4[1]),
    .band_i2     (channel_i2[1]),
    .band_q2     (channel_q2[1]),
    .band_valid  (channel_valid[1]),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_write   (reg_write[1]),
    .reg_read    (reg_read[1]),
    .reg_rdata   (reg_rdata1),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[3:2]),
    .scan_out    (channel_scan_out[3:2])
  );

  rpk_channel u_channel2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .band_enable (band_enable[2]),
    .adc_data    (adc2_data),
    .band_i4     (channel_i4[2]),
    .band_q4     (channel_q4[2]),
    .band_i2     (channel_i2[2]),
    .band_q2     (channel_q2[2]),
    .band_valid  (channel_valid[2]),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_write   (reg_write[2]),
    .reg_read    (reg_read[2]),
    .reg_rdata   (reg_rdata2),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[5:4]),
    .scan_out    (channel_scan_out[5:4])
  );

  rpk_channel u_channel3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .band_enable (band_enable[3]),
    .adc_data    (adc3_data),
    .band_i4     (channel_i4[3]),
    .band_q4     (channel_q4[3]),
    .band_i2     (channel_i2[3]),
    .band_q2     (channel_q2[3]),
    .band_valid  (channel_valid[3]),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_write   (reg_write[3]),
    .reg_read    (reg_read[3]),
    .reg_rdata   (reg_rdata3),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[7:6]),
    .scan_out    (channel_scan_out[7:6])
  );

  // RECORD PATH
  rpk_band_align u_band_align (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .channel_i4    (channel_i4),
    .channel_q4    (channel_q4),
    .channel_i2    (channel_i2),
    .channel_q2    (channel_q2),
    .channel_valid (channel_valid),
    .band_i4       (band_i4),
    .band_q4       (band_q4),
    .band_i2       (band_i2),
    .band_q2       (band_q2),
    .band_valid    (band_valid)
  );

  rpk_packer u_packer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .band_i4        (band_i4),
    .band_q4        (band_q4),
    .band_i2        (band_i2),
    .band_q2        (band_q2),
    .band_valid     (band_valid),
    .rec_enable     (rec_enable),
    .band_modes     (band_modes),
    .drop_clear     (drop_clear),
    .slot_free      (slot_free),
    .write_slot     (write_slot),
    .band_enable    (band_enable),
    .open_ready     (open_ready),
    .word_due       (word_due),
    .last_due       (last_due),
    .record_stored  (record_stored),
    .announce_bank  (announce_bank),
    .write_valid    (write_valid),
    .write_word     (write_word),
    .write_data     (write_data),
    .record_open    (record_open),
    .next_sequence  (next_sequence),
    .drop_count     (drop_count)
  );

  rpk_record_buffer u_record_buffer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .rec_enable     (rec_enable),
    .open_ready     (open_ready),
    .word_due       (word_due),
    .last_due       (last_due),
    .record_stored  (record_stored),
    .read_start     (read_start),
    .cursor_valid   (cursor_valid),
    .cursor_slot    (cursor_slot),
    .skipped_valid  (skipped_valid),
    .skipped_slot   (skipped_slot),
    .flush          (flush),
    .record_open    (record_open),
    .read_busy      (read_busy),
    .slot_free      (slot_free),
    .write_slot     (write_slot),
    .write_announce (write_announce),
    .committed_any  (committed_any),
    .start_slot     (start_slot),
    .idle           (idle),
    .committed      (committed),
    .slots_used     (slots_used)
  );



  rpk_read_engine u_read_engine (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .committed_any  (committed_any),
    .start_slot     (start_slot),
    .write_announce (write_announce),
    .announce_bank  (announce_bank),
    .flush          (flush),
    .read_start     (read_start),
    .cursor_valid   (cursor_valid),
    .cursor_slot    (cursor_slot),
    .skipped_valid  (skipped_valid),
    .skipped_slot   (skipped_slot),
    .issue_valid    (issue_valid),
    .issue_word     (issue_word),
    .return_data    (return_data),
    .rec_ready      (rec_ready),
    .rec_valid      (rec_valid),
    .rec_data       (rec_data),
    .rec_last       (rec_last),
    .read_busy      (read_busy),
    .flush_pending  (flush_pending)
  );

  rpk_bank_xbar u_bank_xbar (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .write_announce  (write_announce),
    .announce_bank   (announce_bank),
    .write_valid     (write_valid),
    .write_word      (write_word),
    .write_data      (write_data),
    .issue_valid     (issue_valid),
    .issue_word      (issue_word),
    .win_valid       (win_valid),
    .win_write       (win_write),
    .win_word        (win_word),
    .win_upper       (win_upper),
    .win_wdata       (win_wdata),
    .win_strb        (win_strb),
    .win_done        (win_done),
    .win_rdata       (win_rdata),
    .bank_write_even (bank_write_even),
    .bank_write_odd  (bank_write_odd),
    .bank_write_row  (bank_write_row),
    .bank_write_data (bank_write_data),
    .bank_write_mask (bank_write_mask),
    .bank_write_soon (bank_write_soon),
    .bank_read_even  (bank_read_even),
    .bank_read_odd   (bank_read_odd),
    .bank_read_row   (bank_read_row),
    .bank_read_data  (bank_read_data),
    .return_data     (return_data)
  );

  // BANKS
  rpk_bank u_bank0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .write_even (bank_write_even[0]),
    .write_odd  (bank_write_odd[0]),
    .write_soon (bank_write_soon[0]),
    .write_row  (bank_write_row),
    .write_data (bank_write_data),
    .write_mask (bank_write_mask),
    .read_even  (bank_read_even[0]),
    .read_odd   (bank_read_odd[0]),
    .read_row   (bank_read_row),
    .read_data  (bank_read_data[0])
  );

  rpk_bank u_bank1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .write_even (bank_write_even[1]),
    .write_odd  (bank_write_odd[1]),
    .write_soon (bank_write_soon[1]),
    .write_row  (bank_write_row),
    .write_data (bank_write_data),
    .write_mask (bank_write_mask),
    .read_even  (bank_read_even[1]),
    .read_odd   (bank_read_odd[1]),
    .read_row   (bank_read_row),
    .read_data  (bank_read_data[1])
  );

  rpk_bank u_bank2 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .write_even (bank_write_even[2]),
    .write_odd  (bank_write_odd[2]),
    .write_soon (bank_write_soon[2]),
    .write_row  (bank_write_row),
    .write_data (bank_write_data),
    .write_mask (bank_write_mask),
    .read_even  (bank_read_even[2]),
    .read_odd   (bank_read_odd[2]),
    .read_row   (bank_read_row),
    .read_data  (bank_read_data[2])
  );

  rpk_bank u_bank3 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .write_even (bank_write_even[3]),
    .write_odd  (bank_write_odd[3]),
    .write_soon (bank_write_soon[3]),
    .write_row  (bank_write_row),
    .write_data (bank_write_data),
    .write_mask (bank_write_mask),
    .read_even  (bank_read_even[3]),
    .read_odd   (bank_read_odd[3]),
    .read_row   (bank_read_row),
    .read_data  (bank_read_data[3])
  );

  rpk_bank u_bank4 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .write_even (bank_write_even[4]),
    .write_odd  (bank_write_odd[4]),
    .write_soon (bank_write_soon[4]),
    .write_row  (bank_write_row),
    .write_data (bank_write_data),
    .write_mask (bank_write_mask),
    .read_even  (bank_read_even[4]),
    .read_odd   (bank_read_odd[4]),
    .read_row   (bank_read_row),
    .read_data  (bank_read_data[4])
  );

  rpk_bank u_bank5 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .write_even (bank_write_even[5]),
    .write_odd  (bank_write_odd[5]),
    .write_soon (bank_write_soon[5]),
    .write_row  (bank_write_row),
    .write_data (bank_write_data),
    .write_mask (bank_write_mask),
    .read_even  (bank_read_even[5]),
    .read_odd   (bank_read_odd[5]),
    .read_row   (bank_read_row),
    .read_data  (bank_read_data[5])
  );

  rpk_bank u_bank6 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .write_even (bank_write_even[6]),
    .write_odd  (bank_write_odd[6]),
    .write_soon (bank_write_soon[6]),
    .write_row  (bank_write_row),
    .write_data (bank_write_data),
    .write_mask (bank_write_mask),
    .read_even  (bank_read_even[6]),
    .read_odd   (bank_read_odd[6]),
    .read_row   (bank_read_row),
    .read_data  (bank_read_data[6])
  );

  rpk_bank u_bank7 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .write_even (bank_write_even[7]),
    .write_odd  (bank_write_odd[7]),
    .write_soon (bank_write_soon[7]),
    .write_row  (bank_write_row),
    .write_data (bank_write_data),
    .write_mask (bank_write_mask),
    .read_even  (bank_read_even[7]),
    .read_odd   (bank_read_odd[7]),
    .read_row   (bank_read_row),
    .read_data  (bank_read_data[7])
  );

  // REGISTER BLOCK
  rpk_axil_regs u_axil_regs (
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_core_rst_n),
    .s_axi_awaddr    (s_axi_awaddr[15:2]),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr[15:2]),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .request_valid   (request_valid),
    .request_write   (request_write),
    .request_window  (request_window),
    .request_top     (request_top),
    .request_channel (request_channel),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .request_strb    (request_strb),
    .response_valid  (response_valid),
    .response_error  (response_error),
    .response_rdata  (response_rdata),
    .core_busy       (core_busy),
    .core_in_reset   (core_in_reset)
  );

  rpk_reg_bridge u_reg_bridge (
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_core_rst_n),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .request_valid   (request_valid),
    .request_write   (request_write),
    .request_window  (request_window),
    .request_top     (request_top),
    .request_channel (request_channel),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .request_strb    (request_strb),
    .response_valid  (response_valid),
    .response_error  (response_error),
    .response_rdata  (response_rdata),
    .core_busy       (core_busy),
    .core_in_reset   (core_in_reset),
    .rec_enable      (rec_enable),
    .band_modes      (band_modes),
    .flush           (flush),
    .drop_clear      (drop_clear),
    .idle            (idle),
    .flush_pending   (flush_pending),
    .record_open     (record_open),
    .read_busy       (read_busy),
    .committed       (committed),
    .slots_used      (slots_used),
    .next_sequence   (next_sequence),
    .drop_count      (drop_count),
    .win_valid       (win_valid),
    .win_write       (win_write),
    .win_word        (win_word),
    .win_upper       (win_upper),
    .win_wdata       (win_wdata),
    .win_strb        (win_strb),
    .win_done        (win_done),
    .win_rdata       (win_rdata),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_write       (reg_write),
    .reg_read        (reg_read),
    .reg_rdata0      (reg_rdata0),
    .reg_rdata1      (reg_rdata1),
    .reg_rdata2      (reg_rdata2),
    .reg_rdata3      (reg_rdata3)
  );

  // SNAPSHOT BUS
  rpk_snapshot_station u_snapshot_south (
    .clk      (clk),
    .data_in  (snap_in),
    .data_out (snapshot_middle)
  );

  rpk_snapshot_station u_snapshot_north (
    .clk      (clk),
    .data_in  (snapshot_middle),
    .data_out (snap_out)
  );

  // SCAN
  // Chains 0 to 7 are the partitions' own. The flow stitches the top chains 8 to 11 after placement, so their
  // outputs are tied low here.
  assign scan_out[7:0] = channel_scan_out;
  assign scan_out[11:8] = 4'd0;

endmodule
