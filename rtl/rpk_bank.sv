// Bank unit of one facing pair of SRAMs, with their input registers and the read capture.
module rpk_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write_even,
  input  logic        write_odd,
  input  logic        write_soon,
  input  logic [7:0]  write_row,
  input  logic [63:0] write_data,
  input  logic [7:0]  write_mask,
  input  logic        read_even,
  input  logic        read_odd,
  input  logic [7:0]  read_row,
  output logic [63:0] read_data
);

  logic        even_enable;
  logic        even_write;
  logic        even_read;
  logic [7:0]  even_address;
  logic        odd_enable;
  logic        odd_write;
  logic        odd_read;
  logic [7:0]  odd_address;
  logic [63:0] data_in;               // shared, one write per cycle
  logic [7:0]  byte_mask;             // shared, one write per cycle
  logic [63:0] bit_mask;
  logic        even_selected;         // even SRAM read at the last edge
  logic        odd_selected;          // odd SRAM read at the last edge
  logic [63:0] even_data;
  logic [63:0] odd_data;
  logic [63:0] capture;
  logic        write_clk;

  // INPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_enable <= 1'b0;
      even_write <= 1'b0;
      even_read <= 1'b0;
      odd_enable <= 1'b0;
      odd_write <= 1'b0;
      odd_read <= 1'b0;
    end else begin
      even_enable <= write_even | read_even;
      even_write <= write_even;
      even_read <= read_even;
      odd_enable <= write_odd | read_odd;
      odd_write <= write_odd;
      odd_read <= read_odd;
    end
  end

  always_ff @(posedge clk) begin
    even_address <= write_even ? write_row : read_row;
    odd_address <= write_odd ? write_row : read_row;
  end

  // WRITE DATA GATE
  // Data-in and the byte masks load only in a cycle in which the crossbar may write the pair. The SRAMs sample
  // them only in a cycle whose write enable was loaded at the same edge, so between writes they may hold any
  // earlier word.
  rpk_clock_gate u_gate_write (
    .clk_in      (clk),
    .enable      (write_soon),
    .test_enable (scan_en),
    .clk_out     (write_clk)
  );

  always_ff @(posedge write_clk) begin
    data_in <= write_data;
    byte_mask <= write_mask;
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      bit_mask[8*i +: 8] = {8{byte_mask[i]}};
    end
  end

  // SRAMS
  rpk_sram_256x64 u_sram_even (
    .clk        (clk),
    .enable     (even_enable),
    .write      (even_write),
    .read       (even_read),
    .address    (even_address),
    .write_data (data_in),
    .bit_mask   (bit_mask),
    .read_data  (even_data)
  );

  rpk_sram_256x64 u_sram_odd (
    .clk        (clk),
    .enable     (odd_enable),
    .write      (odd_write),
    .read       (odd_read),
    .address    (odd_address),
    .write_data (data_in),
    .bit_mask   (bit_mask),
    .read_data  (odd_data)
  );

  // READ CAPTURE
  // The capture register loads zero in cycles without a read, so the return tree beyond it is a plain OR of
  // the eight bank units and needs no select lines. The SRAM clock is early, so the data is captured in the
  // cycle of its own read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_selected <= 1'b0;
      odd_selected <= 1'b0;
    end else begin
      even_selected <= even_read;
      odd_selected <= odd_read;
    end
  end

  always_ff @(posedge clk) begin
    capture <= ({64{even_selected}} & even_data) | ({64{odd_selected}} & odd_data);
  end

  assign read_data = capture;

endmodule
