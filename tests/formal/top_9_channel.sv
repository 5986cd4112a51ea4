// Two copies of the channel whose band enables agree in every cycle with rst_n high.
module top_9_channel (
  input logic        clk,
  input logic        free_rst_n,
  input logic        free_band_enable,
  input logic        other_band_enable,
  input logic [19:0] adc_data,
  input logic [3:0]  reg_addr,
  input logic [31:0] reg_wdata,
  input logic        reg_write,
  input logic        reg_read,
  input logic [1:0]  scan_in
);

  // Cycles that the core reset lasts at least, the specification's 48 at the pin less one for the
  // synchronizer's sampling.
  localparam int RESET_CYCLES = 47;

  logic       rst_n;
  logic       last_rst_n = 1'b0;
  logic [5:0] reset_cycles = '0;
  logic       first_band_enable;
  logic       second_band_enable;

  // CORE RESET
  assign rst_n = free_rst_n & (last_rst_n | (reset_cycles >= 6'(RESET_CYCLES)));

  always @(posedge clk) begin
    last_rst_n <= rst_n;
    reset_cycles <= rst_n ? 6'd0 : (reset_cycles == 6'(RESET_CYCLES) ? reset_cycles : reset_cycles + 6'd1);
  end

  // BAND ENABLES
  // Both are free in reset. The second one also differs in the first cycle after the release when
  // RELEASE_DIFFERS is set.
  assign first_band_enable = free_band_enable;
`ifdef RELEASE_DIFFERS
  assign second_band_enable = (rst_n && last_rst_n) ? free_band_enable : other_band_enable;
`else
  assign second_band_enable = rst_n ? free_band_enable : other_band_enable;
`endif

  // TWO COPIES
  // Functional mode holds scan_en and test_mode at 0.
  logic [3:0]  first_i4;
  logic [3:0]  first_q4;
  logic [1:0]  first_i2;
  logic [1:0]  first_q2;
  logic        first_valid;
  logic [31:0] first_rdata;
  logic [1:0]  first_scan_out;
  logic [3:0]  second_i4;
  logic [3:0]  second_q4;
  logic [1:0]  second_i2;
  logic [1:0]  second_q2;
  logic        second_valid;
  logic [31:0] second_rdata;
  logic [1:0]  second_scan_out;

  rpk_channel u_first (
    .clk         (clk),
    .rst_n       (rst_n),
    .band_enable (first_band_enable),
    .adc_data    (adc_data),
    .band_i4     (first_i4),
    .band_q4     (first_q4),
    .band_i2     (first_i2),
    .band_q2     (first_q2),
    .band_valid  (first_valid),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_write   (reg_write),
    .reg_read    (reg_read),
    .reg_rdata   (first_rdata),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (scan_in),
    .scan_out    (first_scan_out)
  );

  rpk_channel u_second (
    .clk         (clk),
    .rst_n       (rst_n),
    .band_enable (second_band_enable),
    .adc_data    (adc_data),
    .band_i4     (second_i4),
    .band_q4     (second_q4),
    .band_i2     (second_i2),
    .band_q2     (second_q2),
    .band_valid  (second_valid),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_write   (reg_write),
    .reg_read    (reg_read),
    .reg_rdata   (second_rdata),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (scan_in),
    .scan_out    (second_scan_out)
  );

  // OUTPUTS
  always @* begin
    assert (first_valid == second_valid);
    assert (first_i4 == second_i4);
    assert (first_q4 == second_q4);
    assert (first_i2 == second_i2);
    assert (first_q2 == second_q2);
    assert (first_rdata == second_rdata);
    assert (first_scan_out == second_scan_out);
  end

endmodule
