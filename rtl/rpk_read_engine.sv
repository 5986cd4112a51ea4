// Read engine that fetches committed words ahead of the DMA and delivers them in order at the record port.
module rpk_read_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        committed_any,
  input  logic [5:0]  start_slot,
  input  logic        write_announce,
  input  logic [3:0]  announce_bank,
  input  logic        flush,
  output logic        read_start,
  output logic        cursor_valid,
  output logic [5:0]  cursor_slot,
  output logic        skipped_valid,
  output logic [5:0]  skipped_slot,
  output logic        issue_valid,
  output logic [11:0] issue_word,
  input  logic [63:0] return_data,
  input  logic        rec_ready,
  output logic        rec_valid,
  output logic [63:0] rec_data,
  output logic        rec_last,
  output logic        read_busy,
  output logic        flush_pending
);

  logic [5:0]  cursor_word;
  logic        blocked_valid;           // word passed over for a write, issued in the next cycle
  logic [5:0]  blocked_slot;
  logic [5:0]  blocked_word;
  logic [3:0]  outstanding;             // credits in use, 0 to 8
  logic [1:0]  held;                    // records started and not yet delivered
  logic [1:0]  pending;                 // records from before a flush not yet delivered

  logic        have_new;
  logic        have;
  logic [5:0]  candidate_slot;
  logic [5:0]  candidate_word;
  logic        candidate_end;
  logic [5:0]  follow_slot;
  logic [5:0]  follow_word;
  logic        follow_ok;
  logic        credit_one;
  logic        credit_two;
  logic        conflict;
  logic        take_blocked;
  logic        take_candidate;
  logic        take_follow;
  logic        issue;
  logic [5:0]  issue_slot_next;
  logic [5:0]  issue_word_next;

  // CANDIDATES
  // A new record is never started in the cycle of a flush, so the flush discards every record not started.
  assign have_new = committed_any & !flush;
  assign have = cursor_valid | have_new;
  assign candidate_slot = cursor_valid ? cursor_slot : start_slot;
  assign candidate_word = cursor_valid ? cursor_word : 6'd0;
  assign candidate_end = cursor_valid & (cursor_word == 6'd63);
  assign follow_slot = candidate_end ? start_slot : candidate_slot;
  assign follow_word = candidate_end ? 6'd0 : candidate_word + 6'd1;
  assign follow_ok = !candidate_end | have_new;
  assign credit_one = outstanding != 4'd8;
  assign credit_two = outstanding < 4'd7;

  // ISSUE DECISION
  // A write announced now reaches its bank input registers at the same edge as a read issued now, so a read of
  // that bank gives way to the following word. Passing over takes two credits, so that the blocked word can go in
  // the next cycle, when the writes have moved on to the next bank.
  assign conflict = write_announce & (announce_bank == candidate_word[3:0]);
  assign take_blocked = blocked_valid;
  assign take_candidate = !blocked_valid & have & credit_one & !conflict;
  assign take_follow = !blocked_valid & have & credit_two & conflict & follow_ok;
  assign issue = take_blocked | take_candidate | take_follow;
  assign read_start = (take_candidate & !cursor_valid) | (take_follow & (!cursor_valid | candidate_end));

  always_comb begin
    if (take_blocked) begin
      issue_slot_next = blocked_slot;
      issue_word_next = blocked_word;
    end else if (take_follow) begin
      issue_slot_next = follow_slot;
      issue_word_next = follow_word;
    end else begin
      issue_slot_next = candidate_slot;
      issue_word_next = candidate_word;
    end
  end

  // CURSOR
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cursor_valid <= 1'b0;
      cursor_slot <= 6'd0;
      cursor_word <= 6'd0;
      blocked_valid <= 1'b0;
      blocked_slot <= 6'd0;
      blocked_word <= 6'd0;
    end else begin
      if (take_blocked) begin
        blocked_valid <= 1'b0;
      end
      if (take_candidate) begin
        cursor_valid <= !candidate_end;
        cursor_slot <= candidate_slot;
        cursor_word <= candidate_word + 6'd1;
      end
      if (take_follow) begin
        blocked_valid <= 1'b1;
        blocked_slot <= candidate_slot;
        blocked_word <= candidate_word;
        cursor_valid <= follow_word != 6'd63;
        cursor_slot <= follow_slot;
        cursor_word <= follow_word + 6'd1;
      end
    end
  end

  // A slot is released when the last of its reads is issued, so a word passed over at 62 or 63 keeps its slot
  // after the cursor has left it.
  assign skipped_valid = blocked_valid & (blocked_word[5:1] == 5'b11111);
  assign skipped_slot = blocked_slot;

  // ISSUE REGISTER AND RETURN TAGS
  logic       issue_last;
  logic [2:0] issue_tag;
  logic [3:1] stage_valid;
  logic [3:1] stage_last;
  logic [2:0] stage_tag [3:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      stage_valid <= 3'd0;
    end else begin
      issue_valid <= issue;
      stage_valid <= {stage_valid[2:1], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    issue_word <= {issue_slot_next, issue_word_next};
    issue_last <= issue_word_next == 6'd63;
    issue_tag <= issue_word_next[2:0];
    stage_last <= {stage_last[2:1], issue_last};
    stage_tag[1] <= issue_tag;
    stage_tag[2] <= stage_tag[1];
    stage_tag[3] <= stage_tag[2];
  end

  // OUTPUT QUEUE
  // Entries are indexed by the word number modulo 8. A skip takes two credits, so the words between issue and
  // acceptance are at most eight consecutive ones and never share an entry.
  logic [7:0][63:0] entry_data;
  logic [7:0]  entry_last;
  logic [7:0]  entry_full;
  logic [2:0]  head_tag;                // word number of the next word to offer
  logic        accept;
  logic        output_free;
  logic        arrive;
  logic [2:0]  arrive_tag;
  logic        arrive_head;
  logic        queued_head;
  logic        load_output;
  logic [7:0]  entry_load;
  logic [7:0]  entry_clk;

  assign accept = rec_valid & rec_ready;
  assign output_free = !rec_valid | rec_ready;
  assign arrive = stage_valid[3];
  assign arrive_tag = stage_tag[3];
  assign arrive_head = arrive & (arrive_tag == head_tag);
  assign queued_head = entry_full[head_tag];
  assign load_output = output_free & (arrive_head | queued_head);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      rec_last <= 1'b0;
      head_tag <= 3'd0;
      entry_full <= 8'd0;
    end else begin
      if (output_free) begin
        rec_valid <= arrive_head | queued_head;
      end
      if (load_output) begin
        rec_last <= arrive_head ? stage_last[3] : entry_last[head_tag];
        head_tag <= head_tag + 3'd1;
      end
      if (load_output & !arrive_head) begin
        entry_full[head_tag] <= 1'b0;
      end
      if (arrive & !(load_output & arrive_head)) begin
        entry_full[arrive_tag] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_output) begin
      rec_data <= arrive_head ? return_data : entry_data[head_tag];
    end
  end

  // ENTRY GATES
  // Each entry loads only when its word arrives, so it sits behind a clock gate of its own.
  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    assign entry_load[entry] = arrive & (arrive_tag == 3'(entry));

    rpk_clock_gate u_gate (
      .clk_in      (clk),
      .enable      (entry_load[entry]),
      .test_enable (scan_en),
      .clk_out     (entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      entry_data[entry] <= return_data;
      entry_last[entry] <= stage_last[3];
    end
  end

  // CREDITS AND RECORDS IN DELIVERY
  // Issue and acceptance both come late in the cycle, so the counts are prepared for each case and they select.
  logic       delivered;                // word 63 of a record accepted
  logic [3:0] outstanding_up;
  logic [3:0] outstanding_down;
  logic [1:0] held_up;
  logic [1:0] held_down;

  assign delivered = accept & rec_last;
  assign outstanding_up = outstanding + 4'd1;
  assign outstanding_down = outstanding - 4'd1;
  assign held_up = held + 2'd1;
  assign held_down = held - 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= 4'd0;
      held <= 2'd0;
      pending <= 2'd0;
    end else begin
      if (issue & !accept) begin
        outstanding <= outstanding_up;
      end else if (accept & !issue) begin
        outstanding <= outstanding_down;
      end
      if (read_start & !delivered) begin
        held <= held_up;
      end else if (delivered & !read_start) begin
        held <= held_down;
      end
      if (flush) begin
        pending <= delivered ? held_down : held;
      end else if (delivered && pending != 2'd0) begin
        pending <= pending - 2'd1;
      end
    end
  end

  assign read_busy = cursor_valid | (outstanding != 4'd0);
  assign flush_pending = pending != 2'd0;

endmodule
