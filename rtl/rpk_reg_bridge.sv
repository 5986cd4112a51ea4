// Register bridge from the AXI slave in cfg_clk to the top registers, channel port and memory window in clk.
module rpk_reg_bridge (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        clk,
  input  logic        rst_n,

  // REQUEST FROM THE AXI SLAVE
  input  logic        request_valid,
  input  logic        request_write,
  input  logic        request_window,
  input  logic        request_top,
  input  logic        request_channel,
  input  logic [14:2] request_address,
  input  logic [31:0] request_wdata,
  input  logic [3:0]  request_strb,

  // RESPONSE TO THE AXI SLAVE
  output logic        response_valid,
  output logic        response_error,
  output logic [31:0] response_rdata,
  output logic        core_busy,
  output logic        core_in_reset,

  // TOP REGISTERS
  output logic        rec_enable,
  output logic [7:0]  band_modes,
  output logic        flush,
  output logic        drop_clear,

  // STATUS
  input  logic        idle,
  input  logic        flush_pending,
  input  logic        record_open,
  input  logic        read_busy,
  input  logic [6:0]  committed,
  input  logic [6:0]  slots_used,
  input  logic [7:0]  next_sequence,
  input  logic [15:0] drop_count,

  // MEMORY WINDOW
  output logic        win_valid,
  output logic        win_write,
  output logic [11:0] win_word,
  output logic        win_upper,
  output logic [31:0] win_wdata,
  output logic [3:0]  win_strb,
  input  logic        win_done,
  input  logic [31:0] win_rdata,

  // CHANNEL REGISTER PORT
  output logic [3:0]  reg_addr,
  output logic [31:0] reg_wdata,
  output logic [3:0]  reg_write,
  output logic [3:0]  reg_read,
  input  logic [31:0] reg_rdata0,
  input  logic [31:0] reg_rdata1,
  input  logic [31:0] reg_rdata2,
  input  logic [31:0] reg_rdata3
);

  localparam logic [31:0] BLOCK_ID = 32'h52504B01;

  localparam logic [2:0] OFFSET_ID = 3'd0;
  localparam logic [2:0] OFFSET_CTRL = 3'd1;
  localparam logic [2:0] OFFSET_BAND_MODES = 3'd2;
  localparam logic [2:0] OFFSET_CMD = 3'd3;
  localparam logic [2:0] OFFSET_STATUS = 3'd4;
  localparam logic [2:0] OFFSET_DROP_COUNT = 3'd5;

  // CFG_CLK PHASE
  logic cfg_phase;               // toggles at every cfg_clk edge
  logic phase_seen;
  logic first_cycle;             // this clk cycle began at a cfg_clk edge

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n)
      cfg_phase <= 1'b0;
    else
      cfg_phase <= !cfg_phase;
  end

  always_ff @(posedge clk) begin
    phase_seen <= cfg_phase;
  end

  // The toggle stops during cfg_rst_n, so the clk side then sees no first cycle, takes nothing and lets a
  // finished response lapse after one cycle.
  assign first_cycle = cfg_phase ^ phase_seen;

  // CORE RESET SEEN FROM CFG_CLK
  // The slave reads the synchronized core reset directly, as an ordinary timed path between the synchronous clocks.
  // It changes only at clk edges, so an access passed on at the edge where it asserts meets a cleared clk side and
  // ends with SLVERR, and one passed on after the release meets a running clk side. A cfg_clk register here would
  // delay the first normal answer after the release by a cfg_clk cycle.
  assign core_in_reset = !rst_n;

  // REQUEST
  logic       take;              // the request, exactly once
  logic [2:0] top_offset;
  logic       top_write;
  logic       window_skip;       // answered at once, never issued

  assign take = request_valid & first_cycle;
  assign top_offset = request_address[4:2];
  assign top_write = take & request_top & request_write;
  assign window_skip = !idle | (request_write & (request_strb == 4'd0));

  // TOP REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_enable <= 1'b0;
      band_modes <= 8'd0;
      flush <= 1'b0;
      drop_clear <= 1'b0;
    end else begin
      if (top_write & (top_offset == OFFSET_CTRL))
        rec_enable <= request_wdata[0];
      if (top_write & (top_offset == OFFSET_BAND_MODES))
        band_modes <= request_wdata[7:0];
      flush <= top_write & (top_offset == OFFSET_CMD) & request_wdata[0];
      drop_clear <= top_write & (top_offset == OFFSET_DROP_COUNT);
    end
  end

  logic [31:0] top_rdata;

  always_comb begin
    case (top_offset)
      OFFSET_ID:
        top_rdata = BLOCK_ID;
      OFFSET_CTRL:
        top_rdata = {31'd0, rec_enable};
      OFFSET_BAND_MODES:
        top_rdata = {24'd0, band_modes};
      OFFSET_STATUS:
        top_rdata = {next_sequence, 1'b0, slots_used, 1'b0, committed, 4'd0, read_busy, record_open, flush_pending,
                     idle};
      OFFSET_DROP_COUNT:
        top_rdata = {16'd0, drop_count};
      default:
        top_rdata = 32'd0;
    endcase
  end

  // CHANNEL REGISTER PORT
  logic [3:0] channel_select;
  logic [1:0] read_channel;
  logic       channel_read_wait;

  assign channel_select = 4'b0001 << request_address[7:6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_write <= 4'd0;
      reg_read <= 4'd0;
      channel_read_wait <= 1'b0;
    end else begin
      reg_write <= channel_select & {4{take & request_channel & request_write}};
      reg_read <= channel_select & {4{take & request_channel & !request_write}};
      channel_read_wait <= |reg_read;
    end
  end

  always_ff @(posedge clk) begin
    if (take & request_channel) begin
      reg_addr <= request_address[5:2];
      reg_wdata <= request_wdata;
      read_channel <= request_address[7:6];
    end
  end

  // MEMORY WINDOW
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_valid <= 1'b0;
      win_write <= 1'b0;
    end else begin
      win_valid <= take & request_window & !window_skip;
      if (take & request_window)
        win_write <= request_write;
    end
  end

  always_ff @(posedge clk) begin
    if (take & request_window) begin
      win_word <= request_address[14:3];
      win_upper <= request_address[2];
      win_wdata <= request_wdata;
      win_strb <= request_strb;
    end
  end

  // RESPONSE
  logic        response_set;
  logic        response_held;      // ready, waiting for the closing cfg_clk edge of a cycle
  logic        response_offered;   // the slave samples it at this cycle's closing cfg_clk edge
  logic        response_channel;
  logic [31:0] response_data;
  logic [31:0] channel_rdata;

  assign response_set = take & (request_top | (request_channel & request_write) | (request_window & window_skip))
                      | channel_read_wait;

  // win_done reaches the slave in its own cycle, so a window access is answered at the first cfg_clk edge after it.
  assign response_valid = response_held | win_done;
  assign response_offered = response_valid & !first_cycle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_held <= 1'b0;
      core_busy <= 1'b0;
    end else begin
      response_held <= response_set | (response_valid & first_cycle);
      core_busy <= take | (core_busy & !response_offered);
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      response_error <= request_window & !idle;
      response_channel <= request_channel;
    end
    if (take & request_top)
      response_data <= top_rdata;
    if (win_done)
      response_data <= win_rdata;
  end

  // Channel read data goes from the partition registers straight to the slave's read data register, because
  // reg_rdata becomes valid only one clk cycle before the cfg_clk edge that answers the read.
  always_comb begin
    case (read_channel)
      2'd0:
        channel_rdata = reg_rdata0;
      2'd1:
        channel_rdata = reg_rdata1;
      2'd2:
        channel_rdata = reg_rdata2;
      default:
        channel_rdata = reg_rdata3;
    endcase
  end

  always_comb begin
    if (response_channel)
      response_rdata = channel_rdata;
    else if (win_done)
      response_rdata = win_rdata;
    else
      response_rdata = response_data;
  end

endmodule
