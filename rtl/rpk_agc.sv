// Gain stage and the histogram-driven loop that sets the gain and the 2-bit threshold.
module rpk_agc (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               datapath_clk,
  input  logic               scan_en,
  input  logic signed [11:0] filtered_i,
  input  logic signed [11:0] filtered_q,
  output logic signed [9:0]  gained_i,
  output logic signed [9:0]  gained_q,
  input  logic [3:0]         bin_i,
  input  logic [3:0]         bin_q,
  input  logic               instant_valid,    // the instant entering the output registers is valid
  input  logic               output_valid,
  input  logic               band_start,
  output logic [3:0]         k2_active,
  input  logic               loop_enable,
  input  logic [3:0]         level,
  input  logic [13:0]        low,
  input  logic [13:0]        high,
  input  logic [13:0]        t2_count,
  input  logic               gain_load,
  input  logic [9:0]         gain_value,
  input  logic               k2_load,
  input  logic [3:0]         k2_value,
  output logic [9:0]         gain,
  output logic [3:0]         k2,
  output logic [13:0]        above,
  output logic               window_done
);

  localparam logic [11:0] GAIN_SWITCH = 12'd11;    // last count before the multiplier sees instant 16
  localparam logic [11:0] K2_SWITCH = 12'd15;      // last count before the output stage sees instant 16
  localparam logic [11:0] COMMIT = 12'd16;

  logic               histogram_clk;
  logic [9:0]         gain_active;                  // multiplier operand
  logic signed [16:0] upper_next_i;
  logic signed [16:0] upper_next_q;
  logic signed [16:0] lower_next_i;
  logic signed [16:0] lower_next_q;
  logic signed [16:0] upper_i;
  logic signed [16:0] upper_q;
  logic signed [16:0] lower_i;
  logic signed [16:0] lower_q;
  logic signed [21:0] product_i;
  logic signed [21:0] product_q;
  logic signed [15:0] scaled_i;
  logic signed [15:0] scaled_q;
  logic [11:0]        instant_count;
  logic               window_last;
  logic [13:0]        tail_count [1:15];            // values in bins k to 15
  logic [13:0]        tail [16];
  logic [13:0]        above_next;
  logic [3:0]         k2_found;
  logic               step_down;
  logic               step_up;
  logic               evaluated;
  logic               update_ready;                 // a window of this run has been evaluated
  logic               apply_k2;
  logic [9:0]         gain_next;
  logic [3:0]         k2_next;
  logic [9:0]         gain_step;
  logic [10:0]        gain_raised;
  logic [9:0]         gain_lowered;
  logic [9:0]         gain_stepped;
  logic               switch_gain;
  logic               switch_k2;
  logic               commit;

  function automatic logic signed [9:0] limit511(input logic signed [15:0] value);
    if (value > 511) begin
      return 10'sd511;
    end
    if (value < -511) begin
      return -10'sd511;
    end
    return 10'(value);
  endfunction

  // GAIN STAGE
  // The multiply takes two stages, with the upper and the lower five bits of the gain.
  assign upper_next_i = filtered_i * $signed({1'b0, gain_active[9:5]});
  assign upper_next_q = filtered_q * $signed({1'b0, gain_active[9:5]});
  assign lower_next_i = filtered_i * $signed({1'b0, gain_active[4:0]});
  assign lower_next_q = filtered_q * $signed({1'b0, gain_active[4:0]});
  assign product_i = (22'(upper_i) <<< 5) + 22'(lower_i);
  assign product_q = (22'(upper_q) <<< 5) + 22'(lower_q);

  always_ff @(posedge datapath_clk) begin
    upper_i <= upper_next_i;
    upper_q <= upper_next_q;
    lower_i <= lower_next_i;
    lower_q <= lower_next_q;
    scaled_i <= 16'(product_i >>> 6);
    scaled_q <= 16'(product_q >>> 6);
    gained_i <= limit511(scaled_i);
    gained_q <= limit511(scaled_q);
  end

  assign k2_active = apply_k2 ? k2_next : k2;

  // HISTOGRAM
  // The gate is open during reset, so the counters behind it are cleared even while no instant is valid.
  rpk_clock_gate u_gate_histogram (
    .clk_in      (clk),
    .enable      (instant_valid | output_valid | !rst_n),
    .test_enable (scan_en),
    .clk_out     (histogram_clk)
  );

  // The counters restart with the first instant of a window in the cycle after the last one, and clear once
  // when the instants stop being valid.
  always_ff @(posedge histogram_clk or negedge rst_n) begin
    if (!rst_n) begin
      instant_count <= '0;
      window_last <= 1'b0;
      for (int k = 1; k < 16; k++) begin
        tail_count[k] <= '0;
      end
    end else if (!instant_valid) begin
      instant_count <= '0;
      window_last <= 1'b0;
      for (int k = 1; k < 16; k++) begin
        tail_count[k] <= '0;
      end
    end else begin
      instant_count <= instant_count + 12'd1;
      window_last <= &instant_count;
      for (int k = 1; k < 16; k++) begin
        tail_count[k] <= (window_last ? 14'd0 : tail_count[k]) + 14'(bin_i >= 4'(k)) + 14'(bin_q >= 4'(k));
      end
    end
  end

  // WINDOW EVALUATION
  assign tail[0] = 14'd8192;

  for (genvar k = 1; k < 16; k++) begin : g_tail
    assign tail[k] = tail_count[k];
  end

  assign above_next = tail[level];

  always_comb begin
    k2_found = 4'd15;
    for (int k = 15; k >= 1; k--) begin
      if (tail[k] <= t2_count) begin
        k2_found = 4'(k);
      end
    end
  end

  // LOOP UPDATE
  // A window with more values above the level than the high mark and fewer than the low mark at once steps
  // the gain down.
  assign gain_step = (gain >> 4) == 10'd0 ? 10'd1 : gain >> 4;
  assign gain_raised = {1'b0, gain} + {1'b0, gain_step};
  assign gain_lowered = gain - gain_step;

  always_comb begin
    if (step_down) begin
      gain_stepped = gain_lowered == 10'd0 ? 10'd1 : gain_lowered;
    end else if (step_up) begin
      gain_stepped = gain_raised > 11'd1023 ? 10'd1023 : gain_raised[9:0];
    end else begin
      gain_stepped = gain;
    end
  end

  assign switch_gain = update_ready & (instant_count == GAIN_SWITCH);
  assign switch_k2 = update_ready & (instant_count == K2_SWITCH);
  assign commit = update_ready & instant_valid & (instant_count == COMMIT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      above <= '0;
      window_done <= 1'b0;
      step_down <= 1'b0;
      step_up <= 1'b0;
      evaluated <= 1'b0;
      update_ready <= 1'b0;
      apply_k2 <= 1'b0;
      gain_next <= '0;
      k2_next <= '0;
    end else begin
      if (window_last) begin
        above <= above_next;
        k2_next <= k2_found;
        window_done <= 1'b1;
      end else if (band_start) begin
        window_done <= 1'b0;
      end
      step_down <= loop_enable & (above_next > high);
      step_up <= loop_enable & (above_next < low);
      if (evaluated) begin
        gain_next <= gain_stepped;
      end
      evaluated <= window_last;
      update_ready <= instant_valid & (update_ready | evaluated);
      apply_k2 <= instant_valid & !commit & (apply_k2 | switch_k2);
    end
  end

  // GAIN AND THRESHOLD IN USE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain <= 10'd16;
      k2 <= 4'd3;
    end else if (commit) begin
      gain <= gain_next;
      k2 <= k2_next;
    end else begin
      if (gain_load) begin
        gain <= gain_value;
      end
      if (k2_load) begin
        k2 <= k2_value;
      end
    end
  end

  // The multiplier takes the new gain when instant 16 reaches it, four cycles before the output stage commits
  // the update, and falls back to the gain in use if the instants stop being valid in between.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_active <= 10'd16;
    end else if (gain_load) begin
      gain_active <= gain_value;
    end else if (!instant_valid) begin
      gain_active <= gain;
    end else if (switch_gain) begin
      gain_active <= gain_next;
    end
  end

endmodule
