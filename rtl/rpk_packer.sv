// Record packer that interleaves the enabled bands into headed 64-word records.
module rpk_packer (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0][3:0] band_i4,
  input  logic [3:0][3:0] band_q4,
  input  logic [3:0][1:0] band_i2,
  input  logic [3:0][1:0] band_q2,
  input  logic [3:0]      band_valid,
  input  logic            rec_enable,
  input  logic [7:0]      band_modes,
  input  logic            drop_clear,
  input  logic            slot_free,
  input  logic [5:0]      write_slot,
  output logic [3:0]      band_enable,
  output logic            open_ready,
  output logic            word_due,
  output logic            last_due,
  output logic            record_stored,
  output logic [3:0]      announce_bank,
  output logic            write_valid,
  output logic [11:0]     write_word,
  output logic [63:0]     write_data,
  output logic            record_open,
  output logic [7:0]      next_sequence,
  output logic [15:0]     drop_count
);

  logic [47:0] timestamp;             // instant evaluated in this cycle
  logic        low_full;              // the low half of the timestamp is all ones
  logic        active;                // this cycle's instant belongs to an open record
  logic        stored;                // the open record owns a slot
  logic [3:0]  member;
  logic [3:0]  wide;
  logic [3:0]  nibbles;               // instant width in 4-bit units
  logic [3:0]  last_instant;          // instants per word less one
  logic [3:0]  instant;
  logic [3:0]  offset;                // nibble position of the instant in the word
  logic [5:0]  word;
  logic [63:0] accumulator;
  logic [7:0]  sequence_number;
  logic        write_pending;         // write register holds a word for the banks
  logic [3:0]  enable_held;           // band_enable was high in this cycle and the one before

  logic [3:0]  enabled;
  logic [3:0]  four_bit;
  logic [3:0]  eligible;
  logic [3:0]  band_enable_next;
  logic        opening;
  logic        aborting;
  logic        write_now;
  logic        word_complete;
  logic        record_complete;
  logic        data_write;
  logic        header_write;
  logic        drop;
  logic        active_next;
  logic [3:0]  member_next;
  logic [3:0]  member_now;
  logic [3:0]  wide_now;
  logic [3:0]  open_nibbles;
  logic [3:0]  open_last_instant;
  logic [31:0] instant_bits;
  logic [63:0] placed;
  logic [63:0] word_value;
  logic [7:0]  open_modes;
  logic [63:0] header;

  // BOUNDARY DECISION
  assign enabled = {band_modes[6], band_modes[4], band_modes[2], band_modes[0]};
  assign four_bit = {band_modes[7], band_modes[5], band_modes[3], band_modes[1]};
  // A band whose band_enable fell in this cycle or the one before still reports valid instants for two cycles,
  // while the channel has already restarted its validity count, so it cannot join a record yet.
  assign eligible = enabled & band_valid & enable_held;
  assign opening = open_ready & rec_enable;
  assign aborting = active & !rec_enable;
  assign word_complete = active & (instant == last_instant);
  assign record_complete = word_complete & (word == 6'd63);
  assign data_write = word_due & rec_enable;
  assign header_write = opening & slot_free;
  assign write_now = data_write | header_write;
  assign drop = (opening & !slot_free) | (aborting & stored);

  assign active_next = opening | (active & rec_enable & !record_complete);
  assign member_next = opening ? eligible : member;

  // STATE FOR THE RECORD BUFFER
  // These come from registers through a few gates only. The record buffer repeats the packer's decisions from
  // them and REC_EN in the same cycle, so that slot_free and the write announcement never cross the memory field
  // twice in one cycle.
  assign open_ready = !active & (eligible != 4'd0);
  assign word_due = word_complete & stored;
  assign last_due = word_due & (word == 6'd63);
  assign record_stored = active & stored;
  assign announce_bank = active ? word[3:0] : 4'd0;

  // NEW RECORD GEOMETRY
  always_comb begin
    open_nibbles = 4'd0;
    for (int b = 0; b < 4; b++) begin
      if (eligible[b]) begin
        open_nibbles = open_nibbles + (four_bit[b] ? 4'd2 : 4'd1);
      end
    end
  end

  always_comb begin
    case (open_nibbles)
      4'd1:    open_last_instant = 4'd15;
      4'd2:    open_last_instant = 4'd7;
      4'd3:    open_last_instant = 4'd4;
      4'd4:    open_last_instant = 4'd3;
      4'd5:    open_last_instant = 4'd2;
      default: open_last_instant = 4'd1;
    endcase
  end

  // INSTANT PACKING
  assign member_now = active ? member : eligible;
  assign wide_now = active ? wide : (eligible & four_bit);

  always_comb begin
    instant_bits = 32'd0;
    for (int b = 3; b >= 0; b--) begin
      if (member_now[b]) begin
        if (wide_now[b]) begin
          instant_bits = {instant_bits[23:0], band_q4[b], band_i4[b]};
        end else begin
          instant_bits = {instant_bits[27:0], band_q2[b], band_i2[b]};
        end
      end
    end
  end

  assign placed = {32'd0, instant_bits} << {active ? offset : 4'd0, 2'b00};
  assign word_value = ((active && instant != 4'd0) ? accumulator : 64'd0) | placed;

  // HEADER
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      open_modes[2*b] = eligible[b];
      open_modes[2*b+1] = eligible[b] & four_bit[b];
    end
  end

  assign header = {sequence_number, open_modes, timestamp};

  // RECORD STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timestamp <= 48'hFFFF_FFFF_FFF3;
      low_full <= 1'b0;
      active <= 1'b0;
      stored <= 1'b0;
      member <= 4'd0;
      wide <= 4'd0;
      nibbles <= 4'd1;
      last_instant <= 4'd15;
      instant <= 4'd0;
      offset <= 4'd0;
      word <= 6'd0;
      sequence_number <= 8'd0;
    end else begin
      // The carry into the upper half is registered a cycle ahead, so each half is a 24-bit increment.
      timestamp[23:0] <= timestamp[23:0] + 24'd1;
      low_full <= timestamp[23:0] == 24'hFFFFFE;
      if (low_full) begin
        timestamp[47:24] <= timestamp[47:24] + 24'd1;
      end
      if (opening) begin
        active <= 1'b1;
        stored <= slot_free;
        member <= eligible;
        wide <= eligible & four_bit;
        nibbles <= open_nibbles;
        last_instant <= open_last_instant;
        instant <= 4'd1;
        offset <= open_nibbles;
        word <= 6'd1;
        sequence_number <= sequence_number + 8'd1;
      end else if (aborting) begin
        active <= 1'b0;
      end else if (word_complete) begin
        instant <= 4'd0;
        offset <= 4'd0;
        word <= word + 6'd1;
        if (record_complete) begin
          active <= 1'b0;
        end
      end else if (active) begin
        instant <= instant + 4'd1;
        offset <= offset + nibbles;
      end
    end
  end

  always_ff @(posedge clk) begin
    accumulator <= word_value;
  end

  // WRITE REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= write_now;
    end
  end

  // A record dropped by REC_EN loses the write still held here, so its released slot is never written after the
  // drop. A word 63 held here belongs to a record that has already ended and is not affected.
  assign write_valid = write_pending & !aborting;

  always_ff @(posedge clk) begin
    if (write_now) begin
      write_word <= {write_slot, active ? word : 6'd0};
      write_data <= active ? word_value : header;
    end
  end

  // BAND ENABLES
  // A band stays enabled for one cycle after the last instant of a record that holds it, so that its gate stays
  // open when its bit is set again for the next record's first instant.
  assign band_enable_next = enabled | ({4{active}} & member) | ({4{active_next}} & member_next);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_enable <= 4'd0;
      enable_held <= 4'd0;
    end else begin
      band_enable <= band_enable_next;
      enable_held <= band_enable_next & band_enable;
    end
  end

  // DROPPED RECORDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= 16'd0;
    end else if (drop_clear) begin
      drop_count <= {15'd0, drop};
    end else if (drop && drop_count != 16'hFFFF) begin
      drop_count <= drop_count + 16'd1;
    end
  end

  assign record_open = active;
  assign next_sequence = sequence_number;

endmodule
