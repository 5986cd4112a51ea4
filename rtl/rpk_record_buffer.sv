// Slot bookkeeping of the record buffer, from the grant of a slot to its release.
module rpk_record_buffer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       rec_enable,
  input  logic       open_ready,
  input  logic       word_due,
  input  logic       last_due,
  input  logic       record_stored,
  input  logic       read_start,
  input  logic       cursor_valid,
  input  logic [5:0] cursor_slot,
  input  logic       skipped_valid,
  input  logic [5:0] skipped_slot,
  input  logic       flush,
  input  logic       record_open,
  input  logic       read_busy,
  output logic       slot_free,
  output logic [5:0] write_slot,
  output logic       write_announce,
  output logic       committed_any,
  output logic [5:0] start_slot,
  output logic       idle,
  output logic [6:0] committed,
  output logic [6:0] slots_used
);

  logic [5:0] next_slot;             // slot of the open record, or the next to grant
  logic [6:0] ring_count;            // slots from start_slot up to the open record
  logic [5:0] commit_slot;           // slot after the newest committed record
  logic       ended;                 // last word decided, one cycle ago
  logic       commit;                // last word reaches the bank at the next edge
  logic       record_start;
  logic       record_abort;
  logic       record_end;

  // PACKER DECISIONS
  // The same decisions as in the packer, made here from its register state so that the slot count and the
  // announcement need no round trip across the memory field.
  assign record_start = open_ready & rec_enable & slot_free;
  assign record_abort = record_stored & !rec_enable;
  assign record_end = last_due & rec_enable;
  assign write_announce = (word_due & rec_enable) | record_start;

  // SLOT GRANT
  // The next slot is taken in ring order. After a flush the read engine can still hold a slot behind the
  // discarded ones, so the slot it reads from is checked by number rather than by count.
  assign slot_free = (ring_count != 7'd64)
                   & !(cursor_valid & (cursor_slot == next_slot))
                   & !(skipped_valid & (skipped_slot == next_slot));
  assign write_slot = next_slot;

  // COMMIT PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ended <= 1'b0;
      commit <= 1'b0;
    end else begin
      ended <= record_end;
      commit <= ended;
    end
  end

  // POINTERS AND COUNTS
  // The read engine's start comes late in the cycle, after the write announcement, so every count is prepared
  // for both cases and the start only selects.
  logic [6:0] ring_held;             // ring count if no record starts reading
  logic [6:0] ring_started;          // ring count if one does
  logic [6:0] ring_flushed;
  logic [6:0] committed_held;
  logic [6:0] committed_started;

  always_comb begin
    if (record_start) begin
      ring_held = ring_count + 7'd1;
      ring_started = ring_count;
      ring_flushed = ring_count - committed + 7'd1;
    end else if (record_abort) begin
      ring_held = ring_count - 7'd1;
      ring_started = ring_count - 7'd2;
      ring_flushed = ring_count - committed - 7'd1;
    end else begin
      ring_held = ring_count;
      ring_started = ring_count - 7'd1;
      ring_flushed = ring_count - committed;
    end
  end

  assign committed_held = committed + {6'd0, commit};
  assign committed_started = committed_held - 7'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_slot <= 6'd0;
      ring_count <= 7'd0;
      commit_slot <= 6'd0;
      start_slot <= 6'd0;
      committed <= 7'd0;
    end else begin
      if (record_end) begin
        next_slot <= next_slot + 6'd1;
      end
      if (commit) begin
        commit_slot <= commit_slot + 6'd1;
      end
      // A flush discards the records committed at the start of its cycle. The read engine starts none in that
      // cycle, and a record whose word 63 reaches the SRAM at the next edge commits after the flush.
      if (flush) begin
        ring_count <= ring_flushed;
        start_slot <= commit_slot;
        committed <= {6'd0, commit};
      end else if (read_start) begin
        ring_count <= ring_started;
        start_slot <= start_slot + 6'd1;
        committed <= committed_started;
      end else begin
        ring_count <= ring_held;
        committed <= committed_held;
      end
    end
  end

  assign committed_any = committed != 7'd0;

  // STATUS
  assign slots_used = ring_count + {6'd0, cursor_valid} + {6'd0, skipped_valid};

  // The window opens only from idle and the bridge serves one access at a time, so an idle state seen one cycle
  // late can never let a window access meet record traffic.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle <= 1'b1;
    end else begin
      idle <= !rec_enable & !record_open & (ring_count == 7'd0) & !read_busy;
    end
  end

endmodule
