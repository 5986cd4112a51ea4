`timescale 1ns/1ps

module xstate_top_tb;

  localparam real PERIOD_NS = 7.1428;
  localparam int CORE_RESET_CYCLES = 48;     // rst_n minimum length in clk cycles
  localparam int CFG_RESET_CYCLES = 4;       // cfg_rst_n minimum length in cfg_clk cycles
  localparam int RUN_CYCLES = 1200;          // checked cycles after rst_n is released
  localparam int AXI_TIMEOUT = 200;          // cfg_clk cycles

  string run_name = "top";
  int core_reset_start = 0;                  // clk cycle in which rst_n falls

  // CLOCKS
  // cfg_clk is divided from clk outside the block, so it rises with every second clk rising edge. Both are
  // changed in one process so that no register sees the other clock's edge a delta cycle late.
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  int cycle = 0;                             // clk rising edges so far

  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      clk = 1'b1;
      cfg_clk = ~cfg_clk;
      cycle = cycle + 1;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
    end
  end

  // INPUTS
  logic        rst_n = 1'b1;
  logic        cfg_rst_n = 1'b1;
  logic [19:0] adc_data [4];
  logic        rec_ready = 1'b0;
  logic [15:0] s_axi_awaddr = 16'h0000;
  logic [2:0]  s_axi_awprot = 3'b000;
  logic        s_axi_awvalid = 1'b0;
  logic [31:0] s_axi_wdata = 32'h0000_0000;
  logic [3:0]  s_axi_wstrb = 4'h0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_bready = 1'b0;
  logic [15:0] s_axi_araddr = 16'h0000;
  logic [2:0]  s_axi_arprot = 3'b000;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_rready = 1'b0;
  logic [80:0] snap_in = '0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [11:0] scan_in = 12'h000;

  // OUTPUTS
  logic [63:0] rec_data;
  logic        rec_valid;
  logic        rec_last;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic [80:0] snap_out;
  logic [11:0] scan_out;

  rpk_top dut (
    .clk           (clk),
    .cfg_clk       (cfg_clk),
    .rst_n         (rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .adc0_data     (adc_data[0]),
    .adc1_data     (adc_data[1]),
    .adc2_data     (adc_data[2]),
    .adc3_data     (adc_data[3]),
    .rec_data      (rec_data),
    .rec_valid     (rec_valid),
    .rec_last      (rec_last),
    .rec_ready     (rec_ready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .snap_in       (snap_in),
    .snap_out      (snap_out),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ADC AND SNAPSHOT STIMULUS
  // Every input is known from time 0. The samples follow a fixed pseudo-random sequence, so the datapath
  // registers that have no reset are flushed with known values while the gate is held open in reset.
  logic [31:0] lfsr = 32'hACE1_2468;

  initial begin
    for (int b = 0; b < 4; b++) adc_data[b] = 20'h00000;
  end

  always @(negedge clk) begin
    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    for (int b = 0; b < 4; b++) adc_data[b] = {lfsr[b +: 10], lfsr[b + 12 +: 10]};
    snap_in = {lfsr[16:0], lfsr, lfsr};
    rec_ready = cycle % 5 != 3;
  end

  // RESETS
  // cfg_rst_n is low from time 0 and rst_n from cycle core_reset_start, each for its minimum length. A start of
  // 0 or 1 puts the core's first cycle out of reset between two cfg_clk edges or on one.
  int core_release = -1;                     // clk cycle in which rst_n rises
  int cfg_release = -1;                      // clk cycle in which cfg_rst_n rises

  initial begin
    void'($value$plusargs("name=%s", run_name));
    void'($value$plusargs("core_reset_start=%d", core_reset_start));
    cfg_rst_n = 1'b0;
    repeat (2 * CFG_RESET_CYCLES) @(negedge clk);
    cfg_rst_n = 1'b1;
    cfg_release = cycle;
  end

  // The wait lets the block above read the plusargs first.
  initial begin
    #0;
    while (cycle < core_reset_start) @(negedge clk);
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    core_release = cycle;
  end

  // AXI MASTER
  // Inputs change just after a cfg_clk edge, and a handshake is seen from the ready sampled at the next edge.
  logic [31:0] axi_rdata;
  logic [1:0]  axi_resp;
  int          axi_timeouts = 0;

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
    int waited = 0;
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    bit response_done = 1'b0;
    @(posedge cfg_clk);
    s_axi_awaddr <= address;
    s_axi_awvalid <= 1'b1;
    s_axi_wdata <= data;
    s_axi_wstrb <= 4'hF;
    s_axi_wvalid <= 1'b1;
    s_axi_bready <= 1'b1;
    while (!response_done && waited < AXI_TIMEOUT) begin
      @(posedge cfg_clk);
      waited++;
      if (!address_done && s_axi_awready === 1'b1) begin
        address_done = 1'b1;
        s_axi_awvalid <= 1'b0;
      end
      if (!data_done && s_axi_wready === 1'b1) begin
        data_done = 1'b1;
        s_axi_wvalid <= 1'b0;
      end
      if (s_axi_bvalid === 1'b1) begin
        response_done = 1'b1;
        axi_resp = s_axi_bresp;
        s_axi_bready <= 1'b0;
      end
    end
    if (!response_done) begin
      axi_timeouts++;
      s_axi_awvalid <= 1'b0;
      s_axi_wvalid <= 1'b0;
      s_axi_bready <= 1'b0;
    end
    $display("xstate: %s note write 0x%h = 0x%h in cycle %0d, response %b", run_name, address, data, cycle, axi_resp);
  endtask

  task automatic axi_read(input logic [15:0] address);
    int waited = 0;
    bit address_done = 1'b0;
    bit response_done = 1'b0;
    @(posedge cfg_clk);
    s_axi_araddr <= address;
    s_axi_arvalid <= 1'b1;
    s_axi_rready <= 1'b1;
    while (!response_done && waited < AXI_TIMEOUT) begin
      @(posedge cfg_clk);
      waited++;
      if (!address_done && s_axi_arready === 1'b1) begin
        address_done = 1'b1;
        s_axi_arvalid <= 1'b0;
      end
      if (s_axi_rvalid === 1'b1) begin
        response_done = 1'b1;
        axi_rdata = s_axi_rdata;
        axi_resp = s_axi_rresp;
        s_axi_rready <= 1'b0;
      end
    end
    if (!response_done) begin
      axi_timeouts++;
      s_axi_arvalid <= 1'b0;
      s_axi_rready <= 1'b0;
    end
    $display("xstate: %s note read 0x%h = 0x%h in cycle %0d, response %b", run_name, address, axi_rdata, cycle,
             axi_resp);
  endtask

  // TRAFFIC
  // An access during the core reset, then recording of all four bands in 4-bit mode with a DMA that stalls one
  // cycle in five, so that records reach the port and every response kind is seen.
  initial begin
    wait (cfg_release >= 0);
    repeat (4) @(posedge cfg_clk);
    axi_read(16'h8000);
    wait (core_release >= 0);
    repeat (8) @(posedge cfg_clk);
    axi_read(16'h8000);
    axi_read(16'h8010);
    axi_read(16'h8100 + 16'h0040 * 2 + 16'd4 * 6);
    axi_write(16'h8100 + 16'd4 * 0, 32'h0123_4567);
    axi_write(16'h8008, 32'h0000_00FF);
    axi_write(16'h8004, 32'h0000_0001);
    axi_read(16'h0008);
    axi_read(16'h9000);
    repeat (100) @(posedge cfg_clk);
    axi_read(16'h8010);
    axi_read(16'h8014);
  end

  // CHECKS
  // Each output is sampled in the middle of every clk cycle from the cycle in which its domain's reset pin is
  // released. A data check that never saw its valid high has checked nothing and fails.
  localparam int CHECKS = 12;
  string names [CHECKS];
  int    samples [CHECKS];
  int    unknown [CHECKS];
  int    first_cycle [CHECKS];
  logic [63:0] first_value [CHECKS];

  initial begin
    names[0] = "rec_valid";
    names[1] = "rec_last";
    names[2] = "scan_out";
    names[3] = "s_axi_awready";
    names[4] = "s_axi_wready";
    names[5] = "s_axi_bvalid";
    names[6] = "s_axi_bresp";
    names[7] = "s_axi_arready";
    names[8] = "s_axi_rvalid";
    names[9] = "s_axi_rresp";
    names[10] = "rec_data when rec_valid";
    names[11] = "s_axi_rdata when s_axi_rvalid";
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
    if (core_release >= 0) begin
      check(0, 64'(rec_valid));
      check(1, 64'(rec_last));
      check(2, 64'(scan_out));
      if (rec_valid === 1'b1) check(10, rec_data);
    end
    if (cfg_release >= 0) begin
      check(3, 64'(s_axi_awready));
      check(4, 64'(s_axi_wready));
      check(5, 64'(s_axi_bvalid));
      check(6, 64'(s_axi_bresp));
      check(7, 64'(s_axi_arready));
      check(8, 64'(s_axi_rvalid));
      check(9, 64'(s_axi_rresp));
      if (s_axi_rvalid === 1'b1) check(11, 64'(s_axi_rdata));
    end
  end

  // REPORT
  initial begin
    wait (core_release >= 0);
    while (cycle < core_release + RUN_CYCLES) @(negedge clk);
    for (int i = 0; i < CHECKS; i++) begin
      if (samples[i] == 0)
        $display("xstate: %s %s FAILED, never sampled", run_name, names[i]);
      else if (unknown[i] != 0)
        $display("xstate: %s %s FAILED, %0d of %0d samples unknown, first in cycle %0d (%h)", run_name, names[i],
                 unknown[i], samples[i], first_cycle[i], first_value[i]);
      else
        $display("xstate: %s %s passed, %0d samples", run_name, names[i], samples[i]);
    end
    if (axi_timeouts != 0)
      $display("xstate: %s AXI handshakes FAILED, %0d timed out", run_name, axi_timeouts);
    else
      $display("xstate: %s AXI handshakes passed", run_name);
    $display("xstate: %s reached its end in cycle %0d, rst_n released in cycle %0d, cfg_rst_n in cycle %0d",
             run_name, cycle, core_release, cfg_release);
    $finish;
  end

endmodule
