// Original and mutant channel side by side on one stimulus, in the functional mode and under the core reset.
module channel_miter (
  input logic        clk,
  input logic        free_rst_n,
  input logic        free_band_enable,
  input logic [19:0] adc_data,
  input logic [3:0]  reg_addr,
  input logic [31:0] reg_wdata,
  input logic        reg_write,
  input logic        reg_read,
  input logic [1:0]  scan_in,
  input logic [38:0] other_bands          // codes and valid of bands 1 to 3 at the band-align stage
);

  // Cycles that the core reset lasts at least, the specification's 48 at the pin less one for the
  // synchronizer's sampling.
  localparam int RESET_CYCLES = 47;

  logic       rst_n;
  logic       band_enable;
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

  // BAND ENABLE
  // band_enable is a packer register, which the same synchronized reset clears.
`ifdef FREE_BAND_ENABLE
  assign band_enable = free_band_enable;
`else
  assign band_enable = free_band_enable & rst_n;
`endif

  // TWO COPIES
  // Functional mode holds scan_en and test_mode at 0.
  logic [3:0]  original_i4;
  logic [3:0]  original_q4;
  logic [1:0]  original_i2;
  logic [1:0]  original_q2;
  logic        original_valid;
  logic [31:0] original_rdata;
  logic [1:0]  original_scan_out;
  logic [3:0]  mutant_i4;
  logic [3:0]  mutant_q4;
  logic [1:0]  mutant_i2;
  logic [1:0]  mutant_q2;
  logic        mutant_valid;
  logic [31:0] mutant_rdata;
  logic [1:0]  mutant_scan_out;

  channel_original u_original (
    .clk         (clk),
    .rst_n       (rst_n),
    .band_enable (band_enable),
    .adc_data    (adc_data),
    .band_i4     (original_i4),
    .band_q4     (original_q4),
    .band_i2     (original_i2),
    .band_q2     (original_q2),
    .band_valid  (original_valid),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_write   (reg_write),
    .reg_read    (reg_read),
    .reg_rdata   (original_rdata),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (scan_in),
    .scan_out    (original_scan_out)
  );

  channel_mutant u_mutant (
    .clk         (clk),
    .rst_n       (rst_n),
    .band_enable (band_enable),
    .adc_data    (adc_data),
    .band_i4     (mutant_i4),
    .band_q4     (mutant_q4),
    .band_i2     (mutant_i2),
    .band_q2     (mutant_q2),
    .band_valid  (mutant_valid),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_write   (reg_write),
    .reg_read    (reg_read),
    .reg_rdata   (mutant_rdata),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (scan_in),
    .scan_out    (mutant_scan_out)
  );

  // OUTPUTS
  // Every output is compared in every step, reset included.
  always @* begin
    assert (original_rdata == mutant_rdata);
    assert (original_scan_out == mutant_scan_out);
  end

`ifdef ALIGN
  // The band-align stage of the top, channel on band 0, is the only reader of the codes and band_valid.
  logic [3:0][3:0] original_align_i4;
  logic [3:0][3:0] original_align_q4;
  logic [3:0][1:0] original_align_i2;
  logic [3:0][1:0] original_align_q2;
  logic [3:0]      original_align_valid;
  logic [3:0][3:0] mutant_align_i4;
  logic [3:0][3:0] mutant_align_q4;
  logic [3:0][1:0] mutant_align_i2;
  logic [3:0][1:0] mutant_align_q2;
  logic [3:0]      mutant_align_valid;

  rpk_band_align u_original_align (
    .clk           (clk),
    .rst_n         (rst_n),
    .channel_i4    ({other_bands[35:24], original_i4}),
    .channel_q4    ({other_bands[23:12], original_q4}),
    .channel_i2    ({other_bands[11:6], original_i2}),
    .channel_q2    ({other_bands[5:0], original_q2}),
    .channel_valid ({other_bands[38:36], original_valid}),
    .band_i4       (original_align_i4),
    .band_q4       (original_align_q4),
    .band_i2       (original_align_i2),
    .band_q2       (original_align_q2),
    .band_valid    (original_align_valid)
  );

  rpk_band_align u_mutant_align (
    .clk           (clk),
    .rst_n         (rst_n),
    .channel_i4    ({other_bands[35:24], mutant_i4}),
    .channel_q4    ({other_bands[23:12], mutant_q4}),
    .channel_i2    ({other_bands[11:6], mutant_i2}),
    .channel_q2    ({other_bands[5:0], mutant_q2}),
    .channel_valid ({other_bands[38:36], mutant_valid}),
    .band_i4       (mutant_align_i4),
    .band_q4       (mutant_align_q4),
    .band_i2       (mutant_align_i2),
    .band_q2       (mutant_align_q2),
    .band_valid    (mutant_align_valid)
  );

  always @* begin
    assert (original_align_valid == mutant_align_valid);
    assert (original_align_i4 == mutant_align_i4);
    assert (original_align_q4 == mutant_align_q4);
    assert (original_align_i2 == mutant_align_i2);
    assert (original_align_q2 == mutant_align_q2);
  end
`else
  always @* begin
    assert (original_valid == mutant_valid);
    assert (original_i4 == mutant_i4);
    assert (original_q4 == mutant_q4);
    assert (original_i2 == mutant_i2);
    assert (original_q2 == mutant_q2);
  end
`endif

endmodule
