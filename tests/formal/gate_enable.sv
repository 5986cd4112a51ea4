// Bank write selects against the data-in gate enables, on the packer, record buffer and crossbar with free inputs.
module gate_enable (
  input logic             clk,
  input logic             rst_n,
  input logic [3:0][3:0]  band_i4,
  input logic [3:0][3:0]  band_q4,
  input logic [3:0][1:0]  band_i2,
  input logic [3:0][1:0]  band_q2,
  input logic [3:0]       band_valid,
  input logic             rec_enable,
  input logic [7:0]       band_modes,
  input logic             drop_clear,
  input logic             read_start,
  input logic             cursor_valid,
  input logic [5:0]       cursor_slot,
  input logic             skipped_valid,
  input logic [5:0]       skipped_slot,
  input logic             flush,
  input logic             read_busy,
  input logic             issue_valid,
  input logic [11:0]      issue_word,
  input logic             win_valid,
  input logic             win_write,
  input logic [11:0]      win_word,
  input logic             win_upper,
  input logic [31:0]      win_wdata,
  input logic [3:0]       win_strb,
  input logic [7:0][63:0] bank_read_data
);

  logic        slot_free;
  logic [5:0]  write_slot;
  logic [3:0]  band_enable;
  logic        open_ready;
  logic        word_due;
  logic        last_due;
  logic        record_stored;
  logic [3:0]  announce_bank;
  logic        write_valid;
  logic [11:0] write_word;
  logic [63:0] write_data;
  logic        record_open;
  logic [7:0]  next_sequence;
  logic [15:0] drop_count;
  logic        write_announce;
  logic        committed_any;
  logic [5:0]  start_slot;
  logic        idle;
  logic [6:0]  committed;
  logic [6:0]  slots_used;
  logic        win_done;
  logic [31:0] win_rdata;
  logic [7:0]  bank_write_even;
  logic [7:0]  bank_write_odd;
  logic [7:0]  bank_write_row;
  logic [63:0] bank_write_data;
  logic [7:0]  bank_write_mask;
  logic [7:0]  bank_write_soon;
  logic [7:0]  bank_read_even;
  logic [7:0]  bank_read_odd;
  logic [7:0]  bank_read_row;
  logic [63:0] return_data;

  rpk_packer u_packer (
    .clk            (clk),
    .rst_n          (rst_n),
    .band_i4        (band_i4),
    .band_q4        (band_q4),
    .band_i2        (band_i2),
    .band_q2        (band_q2),
    .band_valid     (band_valid),
    .rec_enable     (rec_enable),
    .band_modes     (band_modes),
    .drop_clear     (drop_clear),
    .slot_free      (slot_free),
    .write_slot     (write_slot),
    .band_enable    (band_enable),
    .open_ready     (open_ready),
    .word_due       (word_due),
    .last_due       (last_due),
    .record_stored  (record_stored),
    .announce_bank  (announce_bank),
    .write_valid    (write_valid),
    .write_word     (write_word),
    .write_data     (write_data),
    .record_open    (record_open),
    .next_sequence  (next_sequence),
    .drop_count     (drop_count)
  );

  rpk_record_buffer u_record_buffer (
    .clk            (clk),
    .rst_n          (rst_n),
    .rec_enable     (rec_enable),
    .open_ready     (open_ready),
    .word_due       (word_due),
    .last_due       (last_due),
    .record_stored  (record_stored),
    .read_start     (read_start),
    .cursor_valid   (cursor_valid),
    .cursor_slot    (cursor_slot),
    .skipped_valid  (skipped_valid),
    .skipped_slot   (skipped_slot),
    .flush          (flush),
    .record_open    (record_open),
    .read_busy      (read_busy),
    .slot_free      (slot_free),
    .write_slot     (write_slot),
    .write_announce (write_announce),
    .committed_any  (committed_any),
    .start_slot     (start_slot),
    .idle           (idle),
    .committed      (committed),
    .slots_used     (slots_used)
  );

  rpk_bank_xbar u_bank_xbar (
    .clk             (clk),
    .rst_n           (rst_n),
    .write_announce  (write_announce),
    .announce_bank   (announce_bank),
    .write_valid     (write_valid),
    .write_word      (write_word),
    .write_data      (write_data),
    .issue_valid     (issue_valid),
    .issue_word      (issue_word),
    .win_valid       (win_valid),
    .win_write       (win_write),
    .win_word        (win_word),
    .win_upper       (win_upper),
    .win_wdata       (win_wdata),
    .win_strb        (win_strb),
    .win_done        (win_done),
    .win_rdata       (win_rdata),
    .bank_write_even (bank_write_even),
    .bank_write_odd  (bank_write_odd),
    .bank_write_row  (bank_write_row),
    .bank_write_data (bank_write_data),
    .bank_write_mask (bank_write_mask),
    .bank_write_soon (bank_write_soon),
    .bank_read_even  (bank_read_even),
    .bank_read_odd   (bank_read_odd),
    .bank_read_row   (bank_read_row),
    .bank_read_data  (bank_read_data),
    .return_data     (return_data)
  );

  // A bank unit's data-in registers load behind its gate, so the gate must be open in every cycle in which
  // the crossbar writes either SRAM of the pair.
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      assert (!(bank_write_even[p] | bank_write_odd[p]) | bank_write_soon[p]);
    end
  end

endmodule
