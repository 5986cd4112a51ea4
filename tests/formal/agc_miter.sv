// Original and mutant gain stage and AGC side by side, with the inputs that the channel gives them.
module agc_miter (
  input logic               clk,
  input logic               free_rst_n,
  input logic               free_instant_valid,
  input logic               free_band_start,
  input logic               datapath_enable,
  input logic signed [11:0] filtered_i,
  input logic signed [11:0] filtered_q,
  input logic [3:0]         bin_i,          // from the requantizer, which both copies share
  input logic [3:0]         bin_q,
  input logic               loop_enable,
  input logic [3:0]         level,
  input logic [13:0]        low,
  input logic [13:0]        high,
  input logic [13:0]        t2_count,
  input logic               gain_load,
  input logic [9:0]         gain_value,
  input logic               k2_load,
  input logic [3:0]         k2_value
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

  // CHANNEL VALIDITY
  // In the channel instant_valid and band_start come from enable_run, and output_valid is band_valid, all
  // cleared by the reset. The datapath gate takes any enable, which covers band_enable and the reset.
  logic instant_valid;
  logic band_start;
  logic last_valid = 1'b0;
  logic output_valid;
  logic datapath_clk;

  assign instant_valid = free_instant_valid & rst_n;
  assign band_start = free_band_start & rst_n;
  assign output_valid = last_valid & rst_n;

  always @(posedge clk) begin
    last_valid <= instant_valid;
  end

  rpk_clock_gate u_gate (
    .clk_in      (clk),
    .enable      (datapath_enable),
    .test_enable (1'b0),
    .clk_out     (datapath_clk)
  );

`ifdef SPLIT_GATE
  logic mutant_datapath_clk;

  rpk_clock_gate u_mutant_gate (
    .clk_in      (clk),
    .enable      (1'b1),
    .test_enable (1'b0),
    .clk_out     (mutant_datapath_clk)
  );
`else
  logic mutant_datapath_clk;

  assign mutant_datapath_clk = datapath_clk;
`endif

  // TWO COPIES
  logic signed [9:0] original_gained_i;
  logic signed [9:0] original_gained_q;
  logic [3:0]        original_k2_active;
  logic [9:0]        original_gain;
  logic [3:0]        original_k2;
  logic [13:0]       original_above;
  logic              original_window_done;
  logic signed [9:0] mutant_gained_i;
  logic signed [9:0] mutant_gained_q;
  logic [3:0]        mutant_k2_active;
  logic [9:0]        mutant_gain;
  logic [3:0]        mutant_k2;
  logic [13:0]       mutant_above;
  logic              mutant_window_done;
  logic [9:0]        original_gain_active;
  logic [9:0]        mutant_gain_active;
  logic [16:0]       original_upper_i;
  logic [16:0]       original_upper_q;
  logic [16:0]       original_lower_i;
  logic [16:0]       original_lower_q;
  logic [15:0]       original_scaled_i;
  logic [15:0]       original_scaled_q;
  logic [16:0]       mutant_upper_i;
  logic [16:0]       mutant_upper_q;
  logic [16:0]       mutant_lower_i;
  logic [16:0]       mutant_lower_q;
  logic [15:0]       mutant_scaled_i;
  logic [15:0]       mutant_scaled_q;

  agc_original u_original (
    .clk           (clk),
    .rst_n         (rst_n),
    .datapath_clk  (datapath_clk),
    .scan_en       (1'b0),
    .filtered_i    (filtered_i),
    .filtered_q    (filtered_q),
    .gained_i      (original_gained_i),
    .gained_q      (original_gained_q),
    .bin_i         (bin_i),
    .bin_q         (bin_q),
    .instant_valid (instant_valid),
    .output_valid  (output_valid),
    .band_start    (band_start),
    .k2_active     (original_k2_active),
    .loop_enable   (loop_enable),
    .level         (level),
    .low           (low),
    .high          (high),
    .t2_count      (t2_count),
    .gain_load     (gain_load),
    .gain_value    (gain_value),
    .k2_load       (k2_load),
    .k2_value      (k2_value),
    .gain          (original_gain),
    .k2            (original_k2),
    .above         (original_above),
    .window_done   (original_window_done),
    .gain_active   (original_gain_active),
    .upper_i       (original_upper_i),
    .upper_q       (original_upper_q),
    .lower_i       (original_lower_i),
    .lower_q       (original_lower_q),
    .scaled_i      (original_scaled_i),
    .scaled_q      (original_scaled_q)
  );

  agc_mutant u_mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .datapath_clk  (mutant_datapath_clk),
    .scan_en       (1'b0),
    .filtered_i    (filtered_i),
    .filtered_q    (filtered_q),
    .gained_i      (mutant_gained_i),
    .gained_q      (mutant_gained_q),
    .bin_i         (bin_i),
    .bin_q         (bin_q),
    .instant_valid (instant_valid),
    .output_valid  (output_valid),
    .band_start    (band_start),
    .k2_active     (mutant_k2_active),
    .loop_enable   (loop_enable),
    .level         (level),
    .low           (low),
    .high          (high),
    .t2_count      (t2_count),
    .gain_load     (gain_load),
    .gain_value    (gain_value),
    .k2_load       (k2_load),
    .k2_value      (k2_value),
    .gain          (mutant_gain),
    .k2            (mutant_k2),
    .above         (mutant_above),
    .window_done   (mutant_window_done),
    .gain_active   (mutant_gain_active),
    .upper_i       (mutant_upper_i),
    .upper_q       (mutant_upper_q),
    .lower_i       (mutant_lower_i),
    .lower_q       (mutant_lower_q),
    .scaled_i      (mutant_scaled_i),
    .scaled_q      (mutant_scaled_q)
  );

  // OUTPUTS
`ifdef DATAPATH
  // The gain stage is the same circuit in both copies, so with the multiplier operand equal, which the control
  // proof shows, its registers stay equal. Stated per register so that one step of induction suffices.
  always @* begin
    assume (original_gain_active == mutant_gain_active);
    assert (original_upper_i == mutant_upper_i);
    assert (original_upper_q == mutant_upper_q);
    assert (original_lower_i == mutant_lower_i);
    assert (original_lower_q == mutant_lower_q);
    assert (original_scaled_i == mutant_scaled_i);
    assert (original_scaled_q == mutant_scaled_q);
    assert (original_gained_i == mutant_gained_i);
    assert (original_gained_q == mutant_gained_q);
  end
`else
  // The gain stage's outputs are left to the DATAPATH run, which takes the multiplier operand from here.
  always @* begin
    assert (original_gain_active == mutant_gain_active);
    assert (original_k2_active == mutant_k2_active);
    assert (original_gain == mutant_gain);
    assert (original_k2 == mutant_k2);
    assert (original_above == mutant_above);
    assert (original_window_done == mutant_window_done);
  end
`endif

endmodule
