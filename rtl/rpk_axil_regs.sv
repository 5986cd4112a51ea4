// AXI4-Lite slave of the register block, serving one access at a time in the cfg_clk domain.
module rpk_axil_regs (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  // AXI4-LITE SLAVE
  input  logic [15:2] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:2] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // REQUEST TO THE BRIDGE
  output logic        request_valid,   // one cfg_clk cycle per access
  output logic        request_write,
  output logic        request_window,
  output logic        request_top,
  output logic        request_channel,
  output logic [14:2] request_address,
  output logic [31:0] request_wdata,
  output logic [3:0]  request_strb,

  // RESPONSE FROM THE BRIDGE
  input  logic        response_valid,
  input  logic        response_error,
  input  logic [31:0] response_rdata,
  input  logic        core_busy,
  input  logic        core_in_reset
);

  // HANDSHAKES
  logic        aw_fire;
  logic        w_fire;
  logic        ar_fire;
  logic        aw_held;          // address of a write waiting for its data
  logic        w_held;           // data of a write waiting for its address
  logic        write_accept;
  logic        accept;

  assign aw_fire = s_axi_awvalid & s_axi_awready;
  assign w_fire = s_axi_wvalid & s_axi_wready;
  assign ar_fire = s_axi_arvalid & s_axi_arready;

  assign write_accept = (aw_held | aw_fire) & (w_held | w_fire);
  assign accept = write_accept | ar_fire;

  // ACCESS BUFFER
  logic [15:2] address;
  logic [15:2] new_address;
  logic [15:5] decode_address;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  logic [3:0]  accept_strb;

  assign new_address = ar_fire ? s_axi_araddr : s_axi_awaddr;
  assign decode_address = (aw_fire | ar_fire) ? new_address[15:5] : address[15:5];
  assign accept_strb = w_fire ? s_axi_wstrb : write_strb;

  always_ff @(posedge cfg_clk) begin
    if (aw_fire | ar_fire)
      address <= new_address;
    if (w_fire) begin
      write_data <= s_axi_wdata;
      write_strb <= s_axi_wstrb;
    end
  end

  assign request_address = address[14:2];
  assign request_wdata = write_data;
  assign request_strb = write_strb;

  // ADDRESS DECODE
  logic space_window;
  logic space_top;
  logic space_channel;
  logic access_error;

  assign space_window = !decode_address[15];
  assign space_top = decode_address == 11'h400;
  assign space_channel = decode_address[15:8] == 8'h81;

  // Register writes take only the full word, and window writes take any strobe pattern.
  assign access_error = !(space_window | space_top | space_channel)
                      | (write_accept & !space_window & (accept_strb != 4'hF));

  // Accesses with an error, and every access while the core is in reset, are answered here and never reach the
  // bridge.
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n)
      request_valid <= 1'b0;
    else
      request_valid <= accept & !access_error & !core_in_reset;
  end

  always_ff @(posedge cfg_clk) begin
    if (accept) begin
      request_write <= write_accept;
      request_window <= space_window;
      request_top <= space_top;
      request_channel <= space_channel;
    end
  end

  // RESPONSE
  logic waiting;                 // accepted, not yet answered
  logic waiting_write;
  logic local_error;             // answered SLVERR at the next edge without the core
  logic respond;
  logic respond_error;
  logic bresp_error;
  logic rresp_error;

  // The core reset is seen at the first cfg_clk edge after it asserts. An access passed on at the edge at which it
  // asserts is dropped by the cleared clk side, so a waiting access ends with SLVERR as soon as the reset is seen.
  assign respond = waiting & (local_error | response_valid | core_in_reset);
  assign respond_error = local_error | !response_valid | response_error;

  always_ff @(posedge cfg_clk) begin
    if (accept) begin
      waiting_write <= write_accept;
      local_error <= access_error | core_in_reset;
    end
  end

  assign s_axi_bresp = {bresp_error, 1'b0};
  assign s_axi_rresp = {rresp_error, 1'b0};

  // ORDER OF ACCESSES
  logic new_write_offered;
  logic read_older;              // the waiting read was offered before any write not yet begun
  logic read_older_next;

  // A read goes first only when it was offered before the next write, so a write offered in the same cycle wins.
  // A channel whose part of the current write is already held belongs to the next write.
  assign new_write_offered = (s_axi_awvalid & (aw_held | !w_held)) | (s_axi_wvalid & (w_held | !aw_held));
  assign read_older_next = s_axi_arvalid & !ar_fire & (read_older | !new_write_offered);

  // READY
  logic aw_held_next;
  logic w_held_next;
  logic waiting_next;
  logic bvalid_next;
  logic rvalid_next;
  logic free_next;
  logic read_turn;

  assign aw_held_next = (aw_held | aw_fire) & !write_accept;
  assign w_held_next = (w_held | w_fire) & !write_accept;
  assign waiting_next = accept | (waiting & !respond);
  assign bvalid_next = (s_axi_bvalid & !s_axi_bready) | (respond & waiting_write);
  assign rvalid_next = (s_axi_rvalid & !s_axi_rready) | (respond & !waiting_write);

  // Nothing is accepted while the clk side still finishes an access from before a cfg_rst_n, so that its late
  // response cannot answer a new access.
  assign free_next = !waiting_next & !bvalid_next & !rvalid_next & !core_busy;
  assign read_turn = free_next & !aw_held_next & !w_held_next & read_older_next;

  // STATE
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      waiting <= 1'b0;
      read_older <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
      bresp_error <= 1'b0;
      rresp_error <= 1'b0;
      s_axi_rdata <= 32'd0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      waiting <= waiting_next;
      read_older <= read_older_next;
      s_axi_awready <= free_next & !read_turn & !aw_held_next;
      s_axi_wready <= free_next & !read_turn & !w_held_next;
      s_axi_arready <= read_turn;
      s_axi_bvalid <= bvalid_next;
      s_axi_rvalid <= rvalid_next;
      if (respond & waiting_write)
        bresp_error <= respond_error;
      if (respond & !waiting_write) begin
        rresp_error <= respond_error;
        s_axi_rdata <= respond_error ? 32'd0 : response_rdata;
      end
    end
  end

endmodule
