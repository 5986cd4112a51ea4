`timescale 1ns/1ps

module xstate_channel_tb #(
  parameter int HB_COEFFS = 7
);

  localparam real PERIOD_NS = 7.1428;
  localparam int RESET_CYCLES = 48;          // rst_n minimum length at the top pin, seen whole behind the synchronizer
  localparam int RUN_CYCLES = 600;           // checked cycles after rst_n is released

  string run_name = "channel";

  // CLOCK
  logic clk = 1'b0;
  int cycle = 0;                             // clk rising edges so far

  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      clk = 1'b1;
      cycle = cycle + 1;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
    end
  end

  // PORTS
  // The channel reset comes from the top's synchronizer, so it changes just after a clk edge here.
  logic        rst_n = 1'b0;
  logic        band_enable = 1'b0;
  logic [19:0] adc_data = 20'h00000;
  logic [3:0]  reg_addr = 4'd0;
  logic [31:0] reg_wdata = 32'h0000_0000;
  logic        reg_write = 1'b0;
  logic        reg_read = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [1:0]  scan_in = 2'b00;
  logic [3:0]  band_i4;
  logic [3:0]  band_q4;
  logic [1:0]  band_i2;
  logic [1:0]  band_q2;
  logic        band_valid;
  logic [31:0] reg_rdata;
  logic [1:0]  scan_out;

  rpk_channel #(
    .HB_COEFFS (HB_COEFFS)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .band_enable (band_enable),
    .adc_data    (adc_data),
    .band_i4     (band_i4),
    .band_q4     (band_q4),
    .band_i2     (band_i2),
    .band_q2     (band_q2),
    .band_valid  (band_valid),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_write   (reg_write),
    .reg_read    (reg_read),
    .reg_rdata   (reg_rdata),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ADC STIMULUS
  logic [31:0] lfsr = 32'h1357_9BDF;

  always @(posedge clk) begin
    lfsr <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    adc_data <= {lfsr[25:16], lfsr[9:0]};
  end

  // RESET
  int release_cycle = -1;                    // clk cycle from which rst_n is high

  initial begin
    void'($value$plusargs("name=%s", run_name));
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    release_cycle = cycle;
  end

  // REGISTER PORT AND BAND ENABLE
  // Every register is read once after reset, the frequency is set, and the band is enabled, disabled and
  // enabled again, so that band_valid rises twice and the AGC runs from its reset values.
  task automatic register_access(input bit write, input logic [3:0] address, input logic [31:0] data);
    @(posedge clk);
    reg_addr <= address;
    reg_wdata <= data;
    reg_write <= write;
    reg_read <= !write;
    @(posedge clk);
    reg_write <= 1'b0;
    reg_read <= 1'b0;
    repeat (2) @(posedge clk);
  endtask

  initial begin
    wait (release_cycle >= 0);
    for (int r = 0; r < 16; r++) register_access(1'b0, 4'(r), 32'h0000_0000);
    register_access(1'b1, 4'd0, 32'h0765_4321);
    register_access(1'b1, 4'd2, 32'h0000_0040);
    @(posedge clk);
    band_enable <= 1'b1;
    repeat (200) @(posedge clk);
    band_enable <= 1'b0;
    repeat (40) @(posedge clk);
    band_enable <= 1'b1;
    repeat (100) @(posedge clk);
    for (int r = 0; r < 7; r++) register_access(1'b0, 4'(r), 32'h0000_0000);
  end

  // CHECKS
  // Each output is sampled in the middle of every clk cycle from the cycle in which rst_n is released. A data
  // check that never saw band_valid high has checked nothing and fails.
  localparam int CHECKS = 4;
  string names [CHECKS];
  int    samples [CHECKS];
  int    unknown [CHECKS];
  int    first_cycle [CHECKS];
  logic [63:0] first_value [CHECKS];

  initial begin
    names[0] = "band_valid";
    names[1] = "reg_rdata";
    names[2] = "scan_out";
    names[3] = "band codes when band_valid";
    for (int i = 0; i < CHECKS; i++) begin
      samples[i] = 0;
      unknown[i] = 0;
      first_cycle[i] = -1;
    end
  end

  function automatic void check(input int index, input logic [63:0] value);
    samples[index]++;
    if ($isunknown(value)) begin
      if (unknown[index] == 0) begin
        first_cycle[index] = cycle;
        first_value[index] = value;
      end
      unknown[index]++;
    end
  endfunction

  always @(negedge clk) begin
    if (release_cycle >= 0) begin
      check(0, 64'(band_valid));
      check(1, 64'(reg_rdata));
      check(2, 64'(scan_out));
      if (band_valid === 1'b1) check(3, 64'({band_i4, band_q4, band_i2, band_q2}));
    end
  end

  // REPORT
  initial begin
    wait (release_cycle >= 0);
    while (cycle < release_cycle + RUN_CYCLES) @(negedge clk);
    for (int i = 0; i < CHECKS; i++) begin
      if (samples[i] == 0)
        $display("xstate: %s %s FAILED, never sampled", run_name, names[i]);
      else if (unknown[i] != 0)
        $display("xstate: %s %s FAILED, %0d of %0d samples unknown, first in cycle %0d (%h)", run_name, names[i],
                 unknown[i], samples[i], first_cycle[i], first_value[i]);
      else
        $display("xstate: %s %s passed, %0d samples", run_name, names[i], samples[i]);
    end
    $display("xstate: %s reached its end in cycle %0d, rst_n released in cycle %0d", run_name, cycle, release_cycle);
    $finish;
  end

endmodule
