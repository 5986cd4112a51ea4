// Original and mutant record unit side by side on one stimulus, in the functional mode and under the core reset.
module top_9_miter (
  input logic             clk,
  input logic             free_rst_n,
  input logic [7:0]       free_band_modes,
  input logic             free_rec_enable,
  input logic             drop_clear,
  input logic             slot_free,
  input logic [5:0]       write_slot,
  input logic [3:0][19:0] adc_data,
  input logic [3:0]       reg_addr,
  input logic [31:0]      reg_wdata,
  input logic [3:0]       reg_write,
  input logic [3:0]       reg_read,
  input logic [3:0][1:0]  scan_in
);

  // Cycles that the core reset lasts at least, the specification's 48 at the pin less one for the
  // synchronizer's sampling.
  localparam int RESET_CYCLES = 47;

  // Cycles between two changes of one top register. A write takes effect in cycle a + 1, its response can
  // complete at cfg_clk edge a + 4 at the earliest, and the slave serves one transaction at a time, so two
  // writes take effect at least four cycles apart. The proof assumes only three.
  localparam int WRITE_SPACING = 3;

  logic       rst_n;
  logic       last_rst_n = 1'b0;
  logic [5:0] reset_cycles = '0;

  // CORE RESET
  // Asserted at power-up, and released only after RESET_CYCLES cycles. The synchronizer changes it just after a
  // rising edge, as every other input changes, so one solver step is one clk cycle.
  assign rst_n = free_rst_n & (last_rst_n | (reset_cycles >= 6'(RESET_CYCLES)));

  always @(posedge clk) begin
    last_rst_n <= rst_n;
    reset_cycles <= rst_n ? 6'd0 : (reset_cycles == 6'(RESET_CYCLES) ? reset_cycles : reset_cycles + 6'd1);
  end

  // TOP REGISTERS
  // BAND_MODES and REC_EN are cleared by the core reset and change at most once in WRITE_SPACING cycles.
  logic [7:0] band_modes;
  logic       rec_enable;
  logic [7:0] last_band_modes = '0;
  logic       last_rec_enable = 1'b0;
  logic [1:0] modes_age = 2'd3;
  logic [1:0] enable_age = 2'd3;
  logic [7:0] paced_band_modes;
  logic       paced_rec_enable;

  assign paced_band_modes = modes_age >= 2'(WRITE_SPACING) ? free_band_modes : last_band_modes;
  assign paced_rec_enable = enable_age >= 2'(WRITE_SPACING) ? free_rec_enable : last_rec_enable;

`ifdef UNCLEARED_MODES
  assign band_modes = paced_band_modes;
  assign rec_enable = paced_rec_enable;
`else
  assign band_modes = !rst_n ? 8'd0 : paced_band_modes;
  assign rec_enable = !rst_n ? 1'b0 : paced_rec_enable;
`endif

  always @(posedge clk) begin
    last_band_modes <= band_modes;
    last_rec_enable <= rec_enable;
    modes_age <= band_modes != last_band_modes ? 2'd1 : (modes_age == 2'd3 ? modes_age : modes_age + 2'd1);
    enable_age <= rec_enable != last_rec_enable ? 2'd1 : (enable_age == 2'd3 ? enable_age : enable_age + 2'd1);
  end

  // TWO COPIES
  // Functional mode holds scan_en and test_mode at 0.
  logic [3:0]   original_band_enable;
  logic [109:0] original_outputs;
  logic [3:0][31:0] original_rdata;
  logic [3:0][1:0]  original_scan_out;
  logic [3:0]   mutant_band_enable;
  logic [109:0] mutant_outputs;
  logic [3:0][31:0] mutant_rdata;
  logic [3:0][1:0]  mutant_scan_out;

  record_unit #(
    .MUTANT (0)
  ) u_original (
    .clk         (clk),
    .rst_n       (rst_n),
    .band_modes  (band_modes),
    .rec_enable  (rec_enable),
    .drop_clear  (drop_clear),
    .slot_free   (slot_free),
    .write_slot  (write_slot),
    .adc_data    (adc_data),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_write   (reg_write),
    .reg_read    (reg_read),
    .scan_in     (scan_in),
    .band_enable (original_band_enable),
    .outputs     (original_outputs),
    .reg_rdata   (original_rdata),
    .scan_out    (original_scan_out)
  );

  record_unit #(
    .MUTANT (1)
  ) u_mutant (
    .clk         (clk),
    .rst_n       (rst_n),
    .band_modes  (band_modes),
    .rec_enable  (rec_enable),
    .drop_clear  (drop_clear),
    .slot_free   (slot_free),
    .write_slot  (write_slot),
    .adc_data    (adc_data),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_write   (reg_write),
    .reg_read    (reg_read),
    .scan_in     (scan_in),
    .band_enable (mutant_band_enable),
    .outputs     (mutant_outputs),
    .reg_rdata   (mutant_rdata),
    .scan_out    (mutant_scan_out)
  );

  // OUTPUTS
  // Every output of the unit that leaves it is compared in every step, reset included. band_enable reaches only
  // the four channels inside the unit.
  always @* begin
    assert (original_outputs == mutant_outputs);
    assert (original_rdata == mutant_rdata);
    assert (original_scan_out == mutant_scan_out);
`ifdef COMPARE_BAND_ENABLE
    assert (original_band_enable == mutant_band_enable);
`endif
  end

endmodule

// Four channels, the band-align stage and the packer, wired as in the top.
module record_unit #(
  parameter int MUTANT = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [7:0]       band_modes,
  input  logic             rec_enable,
  input  logic             drop_clear,
  input  logic             slot_free,
  input  logic [5:0]       write_slot,
  input  logic [3:0][19:0] adc_data,
  input  logic [3:0]       reg_addr,
  input  logic [31:0]      reg_wdata,
  input  logic [3:0]       reg_write,
  input  logic [3:0]       reg_read,
  input  logic [3:0][1:0]  scan_in,
  output logic [3:0]       band_enable,
  output logic [109:0]     outputs,
  output logic [3:0][31:0] reg_rdata,
  output logic [3:0][1:0]  scan_out
);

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

  // CHANNELS
  for (genvar b = 0; b < 4; b++) begin : g_channel
    rpk_channel u_channel (
      .clk         (clk),
      .rst_n       (rst_n),
      .band_enable (band_enable[b]),
      .adc_data    (adc_data[b]),
      .band_i4     (channel_i4[b]),
      .band_q4     (channel_q4[b]),
      .band_i2     (channel_i2[b]),
      .band_q2     (channel_q2[b]),
      .band_valid  (channel_valid[b]),
      .reg_addr    (reg_addr),
      .reg_wdata   (reg_wdata),
      .reg_write   (reg_write[b]),
      .reg_read    (reg_read[b]),
      .reg_rdata   (reg_rdata[b]),
      .scan_en     (1'b0),
      .test_mode   (1'b0),
      .scan_in     (scan_in[b]),
      .scan_out    (scan_out[b])
    );
  end

  // RECORD PATH
  rpk_band_align u_band_align (
    .clk           (clk),
    .rst_n         (rst_n),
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

  if (MUTANT) begin : g_mutant
    packer_mutant u_packer (
      .clk           (clk),
      .rst_n         (rst_n),
      .band_i4       (band_i4),
      .band_q4       (band_q4),
      .band_i2       (band_i2),
      .band_q2       (band_q2),
      .band_valid    (band_valid),
      .rec_enable    (rec_enable),
      .band_modes    (band_modes),
      .drop_clear    (drop_clear),
      .slot_free     (slot_free),
      .write_slot    (write_slot),
      .band_enable   (band_enable),
      .open_ready    (outputs[0]),
      .word_due      (outputs[1]),
      .last_due      (outputs[2]),
      .record_stored (outputs[3]),
      .announce_bank (outputs[7:4]),
      .write_valid   (outputs[8]),
      .write_word    (outputs[20:9]),
      .write_data    (outputs[84:21]),
      .record_open   (outputs[85]),
      .next_sequence (outputs[93:86]),
      .drop_count    (outputs[109:94])
    );
  end else begin : g_original
    packer_original u_packer (
      .clk           (clk),
      .rst_n         (rst_n),
      .band_i4       (band_i4),
      .band_q4       (band_q4),
      .band_i2       (band_i2),
      .band_q2       (band_q2),
      .band_valid    (band_valid),
      .rec_enable    (rec_enable),
      .band_modes    (band_modes),
      .drop_clear    (drop_clear),
      .slot_free     (slot_free),
      .write_slot    (write_slot),
      .band_enable   (band_enable),
      .open_ready    (outputs[0]),
      .word_due      (outputs[1]),
      .last_due      (outputs[2]),
      .record_stored (outputs[3]),
      .announce_bank (outputs[7:4]),
      .write_valid   (outputs[8]),
      .write_word    (outputs[20:9]),
      .write_data    (outputs[84:21]),
      .record_open   (outputs[85]),
      .next_sequence (outputs[93:86]),
      .drop_count    (outputs[109:94])
    );
  end

endmodule
