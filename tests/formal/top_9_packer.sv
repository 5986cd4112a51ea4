// Original and mutant packer on one stimulus, behind one band-align stage whose channel inputs are free.
module top_9_packer (
  input logic            clk,
  input logic            free_rst_n,
  input logic [7:0]      free_band_modes,
  input logic            free_rec_enable,
  input logic            drop_clear,
  input logic            slot_free,
  input logic [5:0]      write_slot,
  input logic [3:0][3:0] channel_i4,
  input logic [3:0][3:0] channel_q4,
  input logic [3:0][1:0] channel_i2,
  input logic [3:0][1:0] channel_q2,
  input logic [3:0]      channel_valid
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

  // BAND-ALIGN STAGE
  // Task channel of top_9.sby shows that both units' channels give equal outputs as long as the band enables
  // agree in every cycle with rst_n high, so one stage serves both packers.
  logic [3:0][3:0] band_i4;
  logic [3:0][3:0] band_q4;
  logic [3:0][1:0] band_i2;
  logic [3:0][1:0] band_q2;
  logic [3:0]      band_valid;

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

  // TWO PACKERS
  logic [3:0]   original_band_enable;
  logic [109:0] original_outputs;
  logic [3:0]   mutant_band_enable;
  logic [109:0] mutant_outputs;

  packer_original u_original (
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
    .band_enable   (original_band_enable),
    .open_ready    (original_outputs[0]),
    .word_due      (original_outputs[1]),
    .last_due      (original_outputs[2]),
    .record_stored (original_outputs[3]),
    .announce_bank (original_outputs[7:4]),
    .write_valid   (original_outputs[8]),
    .write_word    (original_outputs[20:9]),
    .write_data    (original_outputs[84:21]),
    .record_open   (original_outputs[85]),
    .next_sequence (original_outputs[93:86]),
    .drop_count    (original_outputs[109:94])
  );

  packer_mutant u_mutant (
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
    .band_enable   (mutant_band_enable),
    .open_ready    (mutant_outputs[0]),
    .word_due      (mutant_outputs[1]),
    .last_due      (mutant_outputs[2]),
    .record_stored (mutant_outputs[3]),
    .announce_bank (mutant_outputs[7:4]),
    .write_valid   (mutant_outputs[8]),
    .write_word    (mutant_outputs[20:9]),
    .write_data    (mutant_outputs[84:21]),
    .record_open   (mutant_outputs[85]),
    .next_sequence (mutant_outputs[93:86]),
    .drop_count    (mutant_outputs[109:94])
  );

  // OUTPUTS
  // band_enable may differ in cycles with rst_n low, where the channels do not read it.
  always @* begin
    assert (original_outputs == mutant_outputs);
`ifdef EVERY_CYCLE
    assert (original_band_enable == mutant_band_enable);
`else
    assert (!rst_n || original_band_enable == mutant_band_enable);
`endif
  end

endmodule
