module rpk_channel_tb;

  // CLOCK AND RESET
  real period_ns = 7.1428;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint edge_count = 0;

  // DUT PORTS
  logic band_enable = 1'b0;
  logic [19:0] adc_data = '0;
  logic [3:0] band_i4;
  logic [3:0] band_q4;
  logic [1:0] band_i2;
  logic [1:0] band_q2;
  logic band_valid;
  logic [3:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_write = 1'b0;
  logic reg_read = 1'b0;
  logic [31:0] reg_rdata;
  logic [1:0] scan_out;

  rpk_channel dut (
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
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (2'b00),
    .scan_out    (scan_out)
  );

  localparam logic [3:0] AGC_CTRL = 4'd1;
  localparam logic [3:0] AGC_GAIN = 4'd2;
  localparam logic [3:0] AGC_LIMITS = 4'd3;
  localparam logic [3:0] AGC_STATUS = 4'd5;
  localparam logic [3:0] INFO = 4'd6;
  localparam int WINDOW = 4096;
  localparam longint WATCHDOG_CYCLES = 40000;

  int hb_coeffs;
  int errors = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      edge_count = edge_count + 1;
      if (edge_count > WATCHDOG_CYCLES) begin
        $display("BENCH FAIL watchdog: the run did not finish within %0d cycles", WATCHDOG_CYCLES);
        $finish;
      end
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Inputs change on the falling edge, half a cycle clear of the rising edge that samples them.
  always @(negedge clk) adc_data <= 20'($urandom);

  function automatic void check(logic [31:0] value, logic [31:0] expected, string what);
    if (value !== expected) begin
      $display("BENCH FAIL cycle %0d: %s reads 0x%08h, expected 0x%08h", edge_count, what, value, expected);
      errors++;
    end
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // REGISTER PORT
  task automatic register_write(input logic [3:0] address, input logic [31:0] data);
    @(negedge clk);
    reg_addr <= address;
    reg_wdata <= data;
    reg_write <= 1'b1;
    @(negedge clk);
    reg_write <= 1'b0;
  endtask

  // reg_rdata holds the value from the second cycle after the strobe
  task automatic register_read(input logic [3:0] address, output logic [31:0] data);
    @(negedge clk);
    reg_addr <= address;
    reg_read <= 1'b1;
    @(negedge clk);
    reg_read <= 1'b0;
    @(negedge clk);
    data = reg_rdata;
  endtask

  // GAIN CEILING
  // Every window is below AGC_LOW and none is above AGC_HIGH, so the gain steps up by max(1, G >> 4) once a
  // window, clamped to 1023. From 963 the step lands on 1023 itself, and from 964 and above it is clamped.
  task automatic run_gain_ceiling();
    int gains [4] = '{964, 963, 1000, 1023};
    logic [31:0] value;

    foreach (gains[g]) begin
      int step = gains[g] >> 4 == 0 ? 1 : gains[g] >> 4;
      int expected = gains[g] + step > 1023 ? 1023 : gains[g] + step;

      register_write(AGC_GAIN, 32'(gains[g]));
      register_write(AGC_LIMITS, 32'h3FFF_3FFF);
      register_write(AGC_CTRL, 32'h0000_0081);
      register_read(AGC_GAIN, value);
      check(value, 32'(gains[g]), "AGC_GAIN written while the band is disabled");

      // The first valid instant leaves the channel 2K + 11 cycles after band_enable rises, and the update
      // applies from instant 16 of the second window.
      @(negedge clk);
      band_enable <= 1'b1;
      wait_cycles(2 * hb_coeffs + 11 + WINDOW - 64);
      register_read(AGC_GAIN, value);
      check(value, 32'(gains[g]), $sformatf("AGC_GAIN before the first window ends, from %0d", gains[g]));
      wait_cycles(64 + 16 + 48);
      register_read(AGC_GAIN, value);
      check(value, 32'(expected), $sformatf("AGC_GAIN after a step up from %0d", gains[g]));
      $display("gain %0d stepped up to %0d", gains[g], value);
      register_read(AGC_STATUS, value);
      if (!value[16]) begin
        $display("BENCH FAIL cycle %0d: AGC_STATUS reads 0x%08h, no window has completed", edge_count, value);
        errors++;
      end

      @(negedge clk);
      band_enable <= 1'b0;
      wait_cycles(8);
    end
  endtask

  // MAIN
  initial begin
    string test;
    logic [31:0] value;

    if (!$value$plusargs("test=%s", test)) test = "gain_ceiling";
    repeat (8) @(negedge clk);
    rst_n <= 1'b1;
    wait_cycles(4);
    register_read(INFO, value);
    hb_coeffs = int'(value[3:0]);
    if (hb_coeffs < 7 || hb_coeffs > 11) begin
      $display("BENCH FAIL INFO reads 0x%08h, HB_COEFFS outside 7 to 11", value);
      errors++;
    end

    case (test)
      "gain_ceiling": run_gain_ceiling();
      default: begin
        $display("BENCH FAIL unknown test %s", test);
        errors++;
      end
    endcase

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
