// One band channel from the ADC pair to the 4-bit and 2-bit codes.
module rpk_channel #(
  parameter int HB_COEFFS = 7
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        band_enable,
  input  logic [19:0] adc_data,
  output logic [3:0]  band_i4,
  output logic [3:0]  band_q4,
  output logic [1:0]  band_i2,
  output logic [1:0]  band_q2,
  output logic        band_valid,
  input  logic [3:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  input  logic        reg_write,
  input  logic        reg_read,
  output logic [31:0] reg_rdata,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        test_mode,        // only the reset synchronizers at the top use it
  input  logic [1:0]  scan_in,          // the flow stitches the chains
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]  scan_out
);

  // Cycles of band_enable before the instant entering the output registers has only new pairs.
  localparam int FILL = 2 * HB_COEFFS + 10;
  localparam int RUN_WIDTH = $clog2(FILL + 1);

  logic                  datapath_clk;
  logic [RUN_WIDTH-1:0]  enable_run;
  logic                  instant_valid;
  logic                  band_start;
  logic [31:0]           frequency;
  logic                  loop_enable;
  logic [3:0]            level;
  logic [13:0]           low;
  logic [13:0]           high;
  logic [13:0]           t2_count;
  logic                  gain_load;
  logic [9:0]            gain_value;
  logic                  k2_load;
  logic [3:0]            k2_value;
  logic [9:0]            gain;
  logic [3:0]            k2;
  logic [3:0]            k2_active;
  logic [13:0]           above;
  logic                  window_done;
  logic signed [8:0]     cosine0;
  logic signed [8:0]     minus_sine0;
  logic signed [8:0]     cosine1;
  logic signed [8:0]     minus_sine1;
  logic signed [11:0]    mixed0_i;
  logic signed [11:0]    mixed0_q;
  logic signed [11:0]    mixed1_i;
  logic signed [11:0]    mixed1_q;
  logic signed [11:0]    filtered_i;
  logic signed [11:0]    filtered_q;
  logic signed [9:0]     gained_i;
  logic signed [9:0]     gained_q;
  logic [3:0]            bin_i;
  logic [3:0]            bin_q;

  assign scan_out = '0;

  // DATAPATH CLOCK GATE
  // The gate stays open during reset so that the pipeline, which has no reset, flushes.
  rpk_clock_gate u_gate_datapath (
    .clk_in      (clk),
    .enable      (band_enable | !rst_n),
    .test_enable (scan_en),
    .clk_out     (datapath_clk)
  );

  // VALIDITY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_run <= '0;
    end else if (!band_enable) begin
      enable_run <= '0;
    end else if (enable_run != RUN_WIDTH'(FILL)) begin
      enable_run <= enable_run + 1'b1;
    end
  end

  assign instant_valid = band_enable & (enable_run == RUN_WIDTH'(FILL));
  assign band_start = band_enable & (enable_run == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_valid <= 1'b0;
    end else begin
      band_valid <= instant_valid;
    end
  end

  // REGISTERS
  rpk_channel_regs #(
    .HB_COEFFS (HB_COEFFS)
  ) u_regs (
    .clk         (clk),
    .rst_n       (rst_n),
    .band_enable (band_enable),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_write   (reg_write),
    .reg_read    (reg_read),
    .reg_rdata   (reg_rdata),
    .frequency   (frequency),
    .loop_enable (loop_enable),
    .level       (level),
    .low         (low),
    .high        (high),
    .t2_count    (t2_count),
    .gain_load   (gain_load),
    .gain_value  (gain_value),
    .k2_load     (k2_load),
    .k2_value    (k2_value),
    .gain        (gain),
    .k2          (k2),
    .above       (above),
    .window_done (window_done)
  );

  // NCO AND MIXER
  rpk_nco u_nco (
    .clk         (clk),
    .rst_n       (rst_n),
    .frequency   (frequency),
    .cosine0     (cosine0),
    .minus_sine0 (minus_sine0),
    .cosine1     (cosine1),
    .minus_sine1 (minus_sine1)
  );

  rpk_mixer u_mixer (
    .clk         (datapath_clk),
    .adc_data    (adc_data),
    .cosine0     (cosine0),
    .minus_sine0 (minus_sine0),
    .cosine1     (cosine1),
    .minus_sine1 (minus_sine1),
    .mixed0_i    (mixed0_i),
    .mixed0_q    (mixed0_q),
    .mixed1_i    (mixed1_i),
    .mixed1_q    (mixed1_q)
  );

  // HALF-BAND DECIMATORS
  rpk_halfband #(
    .HB_COEFFS (HB_COEFFS)
  ) u_halfband_i (
    .clk      (datapath_clk),
    .sample0  (mixed0_i),
    .sample1  (mixed1_i),
    .filtered (filtered_i)
  );

  rpk_halfband #(
    .HB_COEFFS (HB_COEFFS)
  ) u_halfband_q (
    .clk      (datapath_clk),
    .sample0  (mixed0_q),
    .sample1  (mixed1_q),
    .filtered (filtered_q)
  );

  // GAIN AND AGC
  rpk_agc u_agc (
    .clk           (clk),
    .rst_n         (rst_n),
    .datapath_clk  (datapath_clk),
    .scan_en       (scan_en),
    .filtered_i    (filtered_i),
    .filtered_q    (filtered_q),
    .gained_i      (gained_i),
    .gained_q      (gained_q),
    .bin_i         (bin_i),
    .bin_q         (bin_q),
    .instant_valid (instant_valid),
    .output_valid  (band_valid),
    .band_start    (band_start),
    .k2_active     (k2_active),
    .loop_enable   (loop_enable),
    .level         (level),
    .low           (low),
    .high          (high),
    .t2_count      (t2_count),
    .gain_load     (gain_load),
    .gain_value    (gain_value),
    .k2_load       (k2_load),
    .k2_value      (k2_value),
    .gain          (gain),
    .k2            (k2),
    .above         (above),
    .window_done   (window_done)
  );

  // REQUANTIZER
  rpk_requant u_requant (
    .clk      (datapath_clk),
    .gained_i (gained_i),
    .gained_q (gained_q),
    .k2       (k2_active),
    .bin_i    (bin_i),
    .bin_q    (bin_q),
    .band_i4  (band_i4),
    .band_q4  (band_q4),
    .band_i2  (band_i2),
    .band_q2  (band_q2)
  );

endmodule
