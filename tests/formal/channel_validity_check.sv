// The validity model against the four channels and the band-align stage as built.
module channel_validity_check #(
  parameter int MODEL_HB_COEFFS = 7
) (
  input logic        clk,
  input logic        free_rst_n,
  input logic [3:0]  free_band_enable,
  input logic [79:0] adc_data
);

  // Cycles that the core reset lasts at least, the specification's 48 at the pin less one for the
  // synchronizer's sampling.
  localparam int RESET_CYCLES = 47;

  logic       rst_n;
  logic       last_rst_n = 1'b0;
  logic [5:0] reset_cycles = '0;

  // CORE RESET
  assign rst_n = free_rst_n & (last_rst_n | (reset_cycles >= 6'(RESET_CYCLES)));

  always @(posedge clk) begin
    last_rst_n <= rst_n;
    reset_cycles <= rst_n ? 6'd0 : (reset_cycles == 6'(RESET_CYCLES) ? reset_cycles : reset_cycles + 6'd1);
  end

  // BAND ENABLE
  // band_enable is a packer register, which the same synchronized reset clears.
  logic [3:0] band_enable;

  assign band_enable = free_band_enable & {4{rst_n}};

  // CHANNELS
  logic [3:0]      channel_valid;
  logic [3:0][3:0] channel_i4;
  logic [3:0][3:0] channel_q4;
  logic [3:0][1:0] channel_i2;
  logic [3:0][1:0] channel_q2;

  for (genvar b = 0; b < 4; b++) begin : g_channel
    rpk_channel u_channel (
      .clk         (clk),
      .rst_n       (rst_n),
      .band_enable (band_enable[b]),
      .adc_data    (adc_data[20*b+:20]),
      .band_i4     (channel_i4[b]),
      .band_q4     (channel_q4[b]),
      .band_i2     (channel_i2[b]),
      .band_q2     (channel_q2[b]),
      .band_valid  (channel_valid[b]),
      .reg_addr    (4'd0),
      .reg_wdata   (32'd0),
      .reg_write   (1'b0),
      .reg_read    (1'b0),
      .reg_rdata   (),
      .scan_en     (1'b0),
      .test_mode   (1'b0),
      .scan_in     (2'd0),
      .scan_out    ()
    );
  end

  // BAND-ALIGN STAGE
  logic [3:0] band_valid;

  rpk_band_align u_band_align (
    .clk           (clk),
    .rst_n         (rst_n),
    .channel_i4    (channel_i4),
    .channel_q4    (channel_q4),
    .channel_i2    (channel_i2),
    .channel_q2    (channel_q2),
    .channel_valid (channel_valid),
    .band_i4       (),
    .band_q4       (),
    .band_i2       (),
    .band_q2       (),
    .band_valid    (band_valid)
  );

  // MODEL
  logic [3:0] window_full;

  channel_validity #(
    .HB_COEFFS (MODEL_HB_COEFFS)
  ) u_validity (
    .clk         (clk),
    .band_enable (band_enable),
    .window_full (window_full)
  );

  always @* begin
    assert (band_valid == (rst_n ? window_full : 4'd0));
  end

endmodule
