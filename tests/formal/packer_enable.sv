// Two packers on free inputs, the second given arbitrary codes wherever a band's instant is invalid.
module packer_enable #(
  parameter bit CHECK_ENABLE = 1'b1,
  parameter bit CHECK_CODES = 1'b1
) (
  input logic            clk,
  input logic            free_rst_n,
  input logic [7:0]      free_band_modes,
  input logic            free_rec_enable,
  input logic            drop_clear,
  input logic            slot_free,
  input logic [5:0]      write_slot,
  input logic [3:0]      band_valid,
  input logic [3:0][3:0] codes_i4,
  input logic [3:0][3:0] codes_q4,
  input logic [3:0][1:0] codes_i2,
  input logic [3:0][1:0] codes_q2,
  input logic [3:0][3:0] invalid_i4,
  input logic [3:0][3:0] invalid_q4,
  input logic [3:0][1:0] invalid_i2,
  input logic [3:0][1:0] invalid_q2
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

  assign band_modes = !rst_n ? 8'd0 : (modes_age >= 2'(WRITE_SPACING) ? free_band_modes : last_band_modes);
  assign rec_enable = !rst_n ? 1'b0 : (enable_age >= 2'(WRITE_SPACING) ? free_rec_enable : last_rec_enable);

  always @(posedge clk) begin
    last_band_modes <= band_modes;
    last_rec_enable <= rec_enable;
    modes_age <= band_modes != last_band_modes ? 2'd1 : (modes_age == 2'd3 ? modes_age : modes_age + 2'd1);
    enable_age <= rec_enable != last_rec_enable ? 2'd1 : (enable_age == 2'd3 ? enable_age : enable_age + 2'd1);
  end

  // CHANNEL VALIDITY
  // Assumed, not built: band_valid follows the first packer's band_enable through the channel's validity logic
  // (rpk_channel, VALIDITY) and the band-align register (rpk_band_align), and both clear it in reset.
  logic [3:0] first_band_enable;
  logic [3:0] window_full;

  channel_validity u_validity (
    .clk         (clk),
    .band_enable (first_band_enable),
    .window_full (window_full)
  );

  always @* begin
    assume (band_valid == (rst_n ? window_full : 4'd0));
  end

  // CODES
  logic [3:0][3:0] other_i4;
  logic [3:0][3:0] other_q4;
  logic [3:0][1:0] other_i2;
  logic [3:0][1:0] other_q2;

  for (genvar b = 0; b < 4; b++) begin : g_codes
    assign other_i4[b] = band_valid[b] ? codes_i4[b] : invalid_i4[b];
    assign other_q4[b] = band_valid[b] ? codes_q4[b] : invalid_q4[b];
    assign other_i2[b] = band_valid[b] ? codes_i2[b] : invalid_i2[b];
    assign other_q2[b] = band_valid[b] ? codes_q2[b] : invalid_q2[b];
  end

  // TWO PACKERS
  logic [3:0]   second_band_enable;
  logic [109:0] first_outputs;
  logic [109:0] second_outputs;

  rpk_packer u_first (
    .clk           (clk),
    .rst_n         (rst_n),
    .band_i4       (codes_i4),
    .band_q4       (codes_q4),
    .band_i2       (codes_i2),
    .band_q2       (codes_q2),
    .band_valid    (band_valid),
    .rec_enable    (rec_enable),
    .band_modes    (band_modes),
    .drop_clear    (drop_clear),
    .slot_free     (slot_free),
    .write_slot    (write_slot),
    .band_enable   (first_band_enable),
    .open_ready    (first_outputs[0]),
    .word_due      (first_outputs[1]),
    .last_due      (first_outputs[2]),
    .record_stored (first_outputs[3]),
    .announce_bank (first_outputs[7:4]),
    .write_valid   (first_outputs[8]),
    .write_word    (first_outputs[20:9]),
    .write_data    (first_outputs[84:21]),
    .record_open   (first_outputs[85]),
    .next_sequence (first_outputs[93:86]),
    .drop_count    (first_outputs[109:94])
  );

  rpk_packer u_second (
    .clk           (clk),
    .rst_n         (rst_n),
    .band_i4       (other_i4),
    .band_q4       (other_q4),
    .band_i2       (other_i2),
    .band_q2       (other_q2),
    .band_valid    (band_valid),
    .rec_enable    (rec_enable),
    .band_modes    (band_modes),
    .drop_clear    (drop_clear),
    .slot_free     (slot_free),
    .write_slot    (write_slot),
    .band_enable   (second_band_enable),
    .open_ready    (second_outputs[0]),
    .word_due      (second_outputs[1]),
    .last_due      (second_outputs[2]),
    .record_stored (second_outputs[3]),
    .announce_bank (second_outputs[7:4]),
    .write_valid   (second_outputs[8]),
    .write_word    (second_outputs[20:9]),
    .write_data    (second_outputs[84:21]),
    .record_open   (second_outputs[85]),
    .next_sequence (second_outputs[93:86]),
    .drop_count    (second_outputs[109:94])
  );

  // RECORD MEMBERS
  // Read inside the first packer: the bands of the record open in this cycle, or of the one that opens in it.
  logic [3:0] members;

  assign members = ({4{u_first.active}} & u_first.member) | ({4{u_first.opening}} & u_first.eligible);

  // PROPERTIES
  always @* begin
    if (CHECK_ENABLE) begin
      assert ((members & ~first_band_enable) == 4'd0);
    end
    if (CHECK_CODES) begin
      assert (first_band_enable == second_band_enable);
      assert (first_outputs == second_outputs);
    end
  end

endmodule
