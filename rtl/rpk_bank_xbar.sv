// Bank crossbar with one write and one read per cycle, the memory window path and the registered return tree.
module rpk_bank_xbar (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            write_announce,
  input  logic [3:0]      announce_bank,
  input  logic            write_valid,
  input  logic [11:0]     write_word,
  input  logic [63:0]     write_data,
  input  logic            issue_valid,
  input  logic [11:0]     issue_word,
  input  logic            win_valid,
  input  logic            win_write,
  input  logic [11:0]     win_word,
  input  logic            win_upper,
  input  logic [31:0]     win_wdata,
  input  logic [3:0]      win_strb,
  output logic            win_done,
  output logic [31:0]     win_rdata,
  output logic [7:0]      bank_write_even,
  output logic [7:0]      bank_write_odd,
  output logic [7:0]      bank_write_row,
  output logic [63:0]     bank_write_data,
  output logic [7:0]      bank_write_mask,
  output logic [7:0]      bank_write_soon,
  output logic [7:0]      bank_read_even,
  output logic [7:0]      bank_read_odd,
  output logic [7:0]      bank_read_row,
  input  logic [7:0][63:0] bank_read_data,
  output logic [63:0]     return_data
);

  // WINDOW REQUEST
  logic        window_valid;
  logic        window_write;
  logic [11:0] window_word;
  logic        window_upper;
  logic [31:0] window_data;
  logic [3:0]  window_strb;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= win_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (win_valid) begin
      window_write <= win_write;
      window_word <= win_word;
      window_upper <= win_upper;
      window_data <= win_wdata;
      window_strb <= win_strb;
    end
  end

  // WRITE SIDE
  // Window accesses come only in the idle state, when the packer and the read engine are silent. The buses
  // follow the window only while it uses them, so they hold still between record accesses.
  logic        window_writing;
  logic        window_reading;
  logic        write_any;
  logic [11:0] write_address;

  assign window_writing = window_valid & window_write;
  assign window_reading = window_valid & !window_write;
  assign write_any = write_valid | window_writing;
  assign write_address = window_writing ? window_word : write_word;
  assign bank_write_row = {write_address[11:6], write_address[5:4]};
  assign bank_write_data = window_writing ? {window_data, window_data} : write_data;

  always_comb begin
    if (!window_writing) begin
      bank_write_mask = 8'hFF;
    end else if (window_upper) begin
      bank_write_mask = {window_strb, 4'd0};
    end else begin
      bank_write_mask = {4'd0, window_strb};
    end
  end

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      bank_write_even[p] = write_any & (write_address[3:0] == 4'(2 * p));
      bank_write_odd[p] = write_any & (write_address[3:0] == 4'(2 * p + 1));
    end
  end

  // WRITE GATE ENABLES
  // A bank unit's data-in gate opens on a register loaded one cycle ahead of the write, from the packer's
  // announcement and the window request, so that its enable does not follow the bank selects across the
  // field. A record write cancelled by REC_EN opens it too, which is harmless because the SRAM write enable
  // stays low.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_write_soon <= 8'd0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        bank_write_soon[p] <= (write_announce & (announce_bank[3:1] == 3'(p)))
                            | (win_valid & win_write & (win_word[3:1] == 3'(p)));
      end
    end
  end

  // READ SIDE
  logic        read_any;
  logic [11:0] read_address;

  assign read_any = issue_valid | window_reading;
  assign read_address = window_reading ? window_word : issue_word;
  assign bank_read_row = {read_address[11:6], read_address[5:4]};

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      bank_read_even[p] = read_any & (read_address[3:0] == 4'(2 * p));
      bank_read_odd[p] = read_any & (read_address[3:0] == 4'(2 * p + 1));
    end
  end

  // RETURN TREE
  // Each bank unit's capture register is zero unless it read in the cycle before, so the return is an OR.
  always_comb begin
    return_data = 64'd0;
    for (int p = 0; p < 8; p++) begin
      return_data = return_data | bank_read_data[p];
    end
  end

  // WINDOW COMPLETION
  logic       window_write_stage;
  logic [3:1] window_read_stage;
  logic       upper_stage [3:1];
  logic       write_done;
  logic       read_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_write_stage <= 1'b0;
      window_read_stage <= 3'd0;
      write_done <= 1'b0;
      read_done <= 1'b0;
    end else begin
      window_write_stage <= window_writing;
      window_read_stage <= {window_read_stage[2:1], window_reading};
      write_done <= window_write_stage;
      read_done <= window_read_stage[3];
    end
  end

  always_ff @(posedge clk) begin
    upper_stage[1] <= window_upper;
    upper_stage[2] <= upper_stage[1];
    upper_stage[3] <= upper_stage[2];
    if (window_read_stage[3]) begin
      win_rdata <= upper_stage[3] ? return_data[63:32] : return_data[31:0];
    end
  end

  assign win_done = write_done | read_done;

endmodule
