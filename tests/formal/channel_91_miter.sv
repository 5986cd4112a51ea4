// Original and mutant channel side by side, with the stage invariants that make equality at valid instants inductive.
module channel_91_miter (
  input logic        clk,
  input logic        free_rst_n,
  input logic        free_band_enable,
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

  // The partition's default size, which the top places. The first assertion below checks it.
  localparam int HB_COEFFS = 7;
  localparam int GROUPS = (HB_COEFFS + 4) / 4;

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
  assign band_enable = free_band_enable & rst_n;

  // TWO COPIES
  // Functional mode holds scan_en and test_mode at 0. The build turns u_mutant's datapath gate enable into a
  // constant 1.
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

  rpk_channel u_original (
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

  rpk_channel u_mutant (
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

  // CLAIM
  // band_valid, reg_rdata and scan_out are compared in every step, reset included, and the codes wherever
  // band_valid is 1. EVERY_CYCLE compares the codes in every step, which must fail.
  logic codes_equal;

  assign codes_equal = original_i4 == mutant_i4 && original_q4 == mutant_q4 && original_i2 == mutant_i2
      && original_q2 == mutant_q2;

  always @* begin
    assert (original_valid == mutant_valid);
    assert (original_rdata == mutant_rdata);
    assert (original_scan_out == mutant_scan_out);
`ifdef EVERY_CYCLE
    assert (codes_equal);
`else
    assert (!original_valid || codes_equal);
`endif
  end

`ifndef EVERY_CYCLE
  // STAGE DEPTHS
  // A datapath register at depth d is loaded from registers of depth d - 1 and from clk-domain registers, so
  // after d consecutive cycles of band_enable both copies have loaded it from the same values.
  function automatic int group_depth(input int group);
    int last_term;
    last_term = group;
    for (int term = group; term <= HB_COEFFS; term += GROUPS) begin
      last_term = term;
    end
    return HB_COEFFS + 5 + last_term;
  endfunction

  localparam int SAMPLE_IN_DEPTH = 1;
  localparam int SAMPLE_DEPTH = 2;
  localparam int MIXED_DEPTH = 3;
  localparam int FILTERED_DEPTH = 2 * HB_COEFFS + 6;
  localparam int PRODUCT_DEPTH = FILTERED_DEPTH + 1;
  localparam int SCALED_DEPTH = FILTERED_DEPTH + 2;
  localparam int GAINED_DEPTH = FILTERED_DEPTH + 3;
  localparam int CODE_DEPTH = FILTERED_DEPTH + 4;

  // enable_run counts the consecutive cycles of band_enable, saturating at the channel's fill count, which
  // equals CODE_DEPTH.
  logic [4:0] run;

  assign run = u_original.enable_run;

  // CLK DOMAIN
  // Every register on the free clock and behind the histogram gate is equal in every step. The histogram reads
  // the datapath only through bin_i and bin_q, and only while instant_valid is 1.
  always @* begin
    assert (u_original.u_halfband_i.HB_COEFFS == HB_COEFFS);
    assert (u_original.FILL == CODE_DEPTH);
    assert (u_original.enable_run == u_mutant.enable_run);
    assert (u_original.band_valid == u_mutant.band_valid);

    assert (u_original.u_regs.write_pending == u_mutant.u_regs.write_pending);
    assert (u_original.u_regs.read_pending == u_mutant.u_regs.read_pending);
    assert (u_original.u_regs.address == u_mutant.u_regs.address);
    assert (u_original.u_regs.write_data == u_mutant.u_regs.write_data);
    assert (u_original.u_regs.frequency == u_mutant.u_regs.frequency);
    assert (u_original.u_regs.loop_enable == u_mutant.u_regs.loop_enable);
    assert (u_original.u_regs.level == u_mutant.u_regs.level);
    assert (u_original.u_regs.low == u_mutant.u_regs.low);
    assert (u_original.u_regs.high == u_mutant.u_regs.high);
    assert (u_original.u_regs.t2_count == u_mutant.u_regs.t2_count);
    assert (u_original.u_regs.reg_rdata == u_mutant.u_regs.reg_rdata);

    assert (u_original.u_nco.phase == u_mutant.u_nco.phase);
    assert (u_original.u_nco.index0 == u_mutant.u_nco.index0);
    assert (u_original.u_nco.index1 == u_mutant.u_nco.index1);
    assert (u_original.u_nco.cosine0 == u_mutant.u_nco.cosine0);
    assert (u_original.u_nco.minus_sine0 == u_mutant.u_nco.minus_sine0);
    assert (u_original.u_nco.cosine1 == u_mutant.u_nco.cosine1);
    assert (u_original.u_nco.minus_sine1 == u_mutant.u_nco.minus_sine1);
  end

  // AGC LOOP
  // band_start clears window_done and nothing else, and the loop state follows instant_valid, so it is the
  // same in both copies while the instants that it counts are.
  always @* begin
    assert (u_original.u_agc.instant_count == u_mutant.u_agc.instant_count);
    assert (u_original.u_agc.window_last == u_mutant.u_agc.window_last);
    assert (u_original.u_agc.above == u_mutant.u_agc.above);
    assert (u_original.u_agc.window_done == u_mutant.u_agc.window_done);
    assert (u_original.u_agc.step_down == u_mutant.u_agc.step_down);
    assert (u_original.u_agc.step_up == u_mutant.u_agc.step_up);
    assert (u_original.u_agc.evaluated == u_mutant.u_agc.evaluated);
    assert (u_original.u_agc.update_ready == u_mutant.u_agc.update_ready);
    assert (u_original.u_agc.apply_k2 == u_mutant.u_agc.apply_k2);
    assert (u_original.u_agc.gain_next == u_mutant.u_agc.gain_next);
    assert (u_original.u_agc.k2_next == u_mutant.u_agc.k2_next);
    assert (u_original.u_agc.gain == u_mutant.u_agc.gain);
    assert (u_original.u_agc.k2 == u_mutant.u_agc.k2);
    assert (u_original.u_agc.gain_active == u_mutant.u_agc.gain_active);
  end

  for (genvar k = 1; k < 16; k++) begin : g_tail
    always @* begin
      assert (u_original.u_agc.tail_count[k] == u_mutant.u_agc.tail_count[k]);
    end
  end

  // MIXER
  always @* begin
    if (run >= 5'(SAMPLE_IN_DEPTH)) begin
      assert (u_original.u_mixer.sample_in == u_mutant.u_mixer.sample_in);
    end
    if (run >= 5'(SAMPLE_DEPTH)) begin
      assert (u_original.u_mixer.sample == u_mutant.u_mixer.sample);
    end
    if (run >= 5'(MIXED_DEPTH)) begin
      assert (u_original.u_mixer.mixed0_i == u_mutant.u_mixer.mixed0_i);
      assert (u_original.u_mixer.mixed0_q == u_mutant.u_mixer.mixed0_q);
      assert (u_original.u_mixer.mixed1_i == u_mutant.u_mixer.mixed1_i);
      assert (u_original.u_mixer.mixed1_q == u_mutant.u_mixer.mixed1_q);
    end
  end

  // HALF-BAND DELAY LINES
  for (genvar i = 1; i < 2 * HB_COEFFS; i++) begin : g_outer
    always @* begin
      if (run >= 5'(MIXED_DEPTH + i)) begin
        assert (u_original.u_halfband_i.outer_delay[i] == u_mutant.u_halfband_i.outer_delay[i]);
        assert (u_original.u_halfband_q.outer_delay[i] == u_mutant.u_halfband_q.outer_delay[i]);
      end
    end
  end

  for (genvar i = 1; i <= HB_COEFFS + 1; i++) begin : g_centre
    always @* begin
      if (run >= 5'(MIXED_DEPTH + i)) begin
        assert (u_original.u_halfband_i.centre_delay[i] == u_mutant.u_halfband_i.centre_delay[i]);
        assert (u_original.u_halfband_q.centre_delay[i] == u_mutant.u_halfband_q.centre_delay[i]);
      end
    end
  end

  // HALF-BAND TAPS AND SUMS
  // Tap j folds outer taps HB_COEFFS - j and HB_COEFFS - 1 + j, the later of which is the deeper.
  for (genvar j = 1; j <= HB_COEFFS; j++) begin : g_tap
    always @* begin
      if (run >= 5'(HB_COEFFS + 3 + j)) begin
        assert (u_original.u_halfband_i.g_tap[j].folded == u_mutant.u_halfband_i.g_tap[j].folded);
        assert (u_original.u_halfband_q.g_tap[j].folded == u_mutant.u_halfband_q.g_tap[j].folded);
      end
      if (run >= 5'(HB_COEFFS + 4 + j)) begin
        assert (u_original.u_halfband_i.g_tap[j].weighted == u_mutant.u_halfband_i.g_tap[j].weighted);
        assert (u_original.u_halfband_q.g_tap[j].weighted == u_mutant.u_halfband_q.g_tap[j].weighted);
      end
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    always @* begin
      if (run >= 5'(group_depth(g))) begin
        assert (u_original.u_halfband_i.g_group[g].sum == u_mutant.u_halfband_i.g_group[g].sum);
        assert (u_original.u_halfband_q.g_group[g].sum == u_mutant.u_halfband_q.g_group[g].sum);
      end
    end
  end

  always @* begin
    if (run >= 5'(FILTERED_DEPTH)) begin
      assert (u_original.u_halfband_i.filtered == u_mutant.u_halfband_i.filtered);
      assert (u_original.u_halfband_q.filtered == u_mutant.u_halfband_q.filtered);
    end
  end

  // GAIN STAGE
  // It runs on datapath_clk, with gain_active from the clk domain as its operand.
  always @* begin
    if (run >= 5'(PRODUCT_DEPTH)) begin
      assert (u_original.u_agc.upper_i == u_mutant.u_agc.upper_i);
      assert (u_original.u_agc.upper_q == u_mutant.u_agc.upper_q);
      assert (u_original.u_agc.lower_i == u_mutant.u_agc.lower_i);
      assert (u_original.u_agc.lower_q == u_mutant.u_agc.lower_q);
    end
    if (run >= 5'(SCALED_DEPTH)) begin
      assert (u_original.u_agc.scaled_i == u_mutant.u_agc.scaled_i);
      assert (u_original.u_agc.scaled_q == u_mutant.u_agc.scaled_q);
    end
    if (run >= 5'(GAINED_DEPTH)) begin
      assert (u_original.u_agc.gained_i == u_mutant.u_agc.gained_i);
      assert (u_original.u_agc.gained_q == u_mutant.u_agc.gained_q);
    end
  end

  // REQUANTIZER
  // The codes and bins are at the fill depth, so they are equal whenever instant_valid is 1. The output
  // registers take them only then in a cycle that band_valid marks.
  always @* begin
    if (run >= 5'(CODE_DEPTH)) begin
      assert (u_original.u_requant.code_i == u_mutant.u_requant.code_i);
      assert (u_original.u_requant.code_q == u_mutant.u_requant.code_q);
      assert (u_original.u_requant.negative_i == u_mutant.u_requant.negative_i);
      assert (u_original.u_requant.negative_q == u_mutant.u_requant.negative_q);
      assert (u_original.u_requant.bin_i == u_mutant.u_requant.bin_i);
      assert (u_original.u_requant.bin_q == u_mutant.u_requant.bin_q);
    end
  end
`endif

endmodule
