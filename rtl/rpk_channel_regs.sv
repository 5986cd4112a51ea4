// Channel registers behind the narrow register port.
module rpk_channel_regs #(
  parameter int HB_COEFFS = 9
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        band_enable,
  input  logic [3:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  input  logic        reg_write,
  input  logic        reg_read,
  output logic [31:0] reg_rdata,
  output logic [31:0] frequency,
  output logic        loop_enable,
  output logic [3:0]  level,
  output logic [13:0] low,
  output logic [13:0] high,
  output logic [13:0] t2_count,
  output logic        gain_load,
  output logic [9:0]  gain_value,
  output logic        k2_load,
  output logic [3:0]  k2_value,
  input  logic [9:0]  gain,
  input  logic [3:0]  k2,
  input  logic [13:0] above,
  input  logic        window_done
);

  localparam logic [3:0] NCO_FCW = 4'd0;
  localparam logic [3:0] AGC_CTRL = 4'd1;
  localparam logic [3:0] AGC_GAIN = 4'd2;
  localparam logic [3:0] AGC_LIMITS = 4'd3;
  localparam logic [3:0] AGC_T2 = 4'd4;
  localparam logic [3:0] AGC_STATUS = 4'd5;
  localparam logic [3:0] INFO = 4'd6;
  localparam logic [7:0] LATENCY = 8'd12;

  logic        write_pending;
  logic        read_pending;
  logic [3:0]  address;
  logic [31:0] write_data;
  logic [31:0] read_value;

  // PORT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      write_pending <= reg_write;
      read_pending <= reg_read;
    end
  end

  always_ff @(posedge clk) begin
    address <= reg_addr;
    write_data <= reg_wdata;
  end

  // WRITES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frequency <= '0;
      loop_enable <= 1'b1;
      level <= 4'd8;
      low <= 14'd82;
      high <= 14'd246;
      t2_count <= 14'd2731;
    end else if (write_pending) begin
      if (address == NCO_FCW) begin
        frequency <= write_data;
      end
      if (address == AGC_CTRL) begin
        loop_enable <= write_data[0];
        level <= write_data[7:4];
      end
      if (address == AGC_LIMITS) begin
        low <= write_data[13:0];
        high <= write_data[29:16];
      end
      if (address == AGC_T2) begin
        t2_count <= write_data[13:0];
      end
    end
  end

  // The AGC owns the gain and K2, and takes a write only while the band is disabled.
  assign gain_load = write_pending & (address == AGC_GAIN) & !band_enable;
  assign gain_value = write_data[9:0] == 10'd0 ? 10'd1 : write_data[9:0];
  assign k2_load = write_pending & (address == AGC_T2) & !band_enable;
  assign k2_value = write_data[19:16] == 4'd0 ? 4'd1 : write_data[19:16];

  // READS
  always_comb begin
    case (address)
      NCO_FCW: read_value = frequency;
      AGC_CTRL: read_value = {24'd0, level, 3'd0, loop_enable};
      AGC_GAIN: read_value = {22'd0, gain};
      AGC_LIMITS: read_value = {2'd0, high, 2'd0, low};
      AGC_T2: read_value = {12'd0, k2, 2'd0, t2_count};
      AGC_STATUS: read_value = {15'd0, window_done, 2'd0, above};
      INFO: read_value = {16'd0, LATENCY, 4'd0, 4'(HB_COEFFS)};
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (read_pending) begin
      reg_rdata <= read_value;
    end
  end

endmodule
