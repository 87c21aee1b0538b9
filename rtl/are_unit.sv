// Coordination unit
//
// A unit runs the rounds of one stream. It keeps the expected index, the round
// sequence, the pointers of its block slots and index ring, and up to three
// queue entries prefetched from the ring, so that the head and the entry after
// it are known as soon as a reply is accepted. A request that goes unanswered
// is sent again when the retry timer runs out. The timer starts when the
// unit's last copy inside the engine has left on mac_tx, which the top
// reports through departed, and it does not run while a copy is still inside
// the engine (slice, chains, transmit ring, skid or port register), so a
// stall of mac_tx uses neither time nor retries.
module are_unit #(
  parameter int BLOCKS = 8,
  parameter int WORDS = 16,
  parameter int BLOCK_BITS = 3,
  parameter int WORD_BITS = 4
) (
  input  logic                  clk,
  input  logic                  clear,
  input  logic                  arm,
  input  logic [15:0]           retry_timeout,
  input  logic [3:0]            retry_limit,

  input  logic                  reply_valid,
  input  logic [23:0]           reply_index,
  input  logic [23:0]           reply_next,
  input  logic [7:0]            reply_sequence,
  output logic                  reply_match,
  output logic                  reply_pop,

  output logic                  send_ready,
  output logic                  send_block,
  output logic                  resend,
  output logic [23:0]           expected,
  output logic [7:0]            round_sequence,
  output logic [31:0]           head_entry,
  output logic [23:0]           after_index,
  input  logic                  picked,
  input  logic [4:0]            picked_slot,
  input  logic                  launched,
  input  logic                  departed,
  output logic [4:0]            slot,
  output logic                  slot_held,

  input  logic                  block_filled,
  input  logic [1:0]            words_filled,
  output logic [BLOCK_BITS-1:0] block_write,
  output logic [BLOCK_BITS-1:0] block_read,
  output logic [WORD_BITS-1:0]  word_write,
  output logic [WORD_BITS-1:0]  word_write_next,
  output logic [WORD_BITS-1:0]  word_read,
  output logic                  prefetch_need,
  input  logic                  prefetch_issue,
  input  logic                  prefetch_capture,
  input  logic [31:0]           prefetch_word,

  output logic                  done,
  output logic                  error
);

  localparam logic [23:0] NONE = 24'hFFFFFF;
  localparam logic [BLOCK_BITS-1:0] LAST_BLOCK = BLOCK_BITS'(BLOCKS - 1);
  localparam logic [WORD_BITS-1:0] LAST_WORD = WORD_BITS'(WORDS - 1);

  logic                  active;
  logic                  pending;
  logic                  staged;
  logic                  sent;
  logic                  carried;
  logic [15:0]           timer;
  logic [3:0]            retries;
  logic [1:0]            copies;
  logic [31:0]           entry_0;
  logic [31:0]           entry_1;
  logic [31:0]           entry_2;
  logic [1:0]            count;
  logic [1:0]            inflight;
  logic                  head_hit;
  logic                  hit_fresh;

  logic                  waiting;
  logic                  expire;
  logic [1:0]            kept;
  logic                  capture_head;
  logic [2:0]            reserved;
  logic [31:0]           shifted_0;
  logic [31:0]           shifted_1;
  logic [BLOCK_BITS-1:0] block_read_next;
  logic [BLOCK_BITS-1:0] block_write_next;
  logic [WORD_BITS-1:0]  word_read_next;
  logic [WORD_BITS-1:0]  word_write_second;

  // Reply match
  assign reply_match = reply_valid & active & sent & (reply_index == expected) & (reply_sequence == round_sequence);
  assign reply_pop = reply_match & carried;

  // Transmit readiness
  // A reply header in the match stage holds the unit back for that cycle, so a
  // retransmission that is due is cancelled by the match before it can read
  // the block slot that the reply frees.
  assign send_block = head_hit;
  assign send_ready = active & pending & ~reply_valid & hit_fresh & (count != 2'd0) & (~head_hit | (count >= 2'd2));
  assign resend = sent;
  assign head_entry = entry_0;
  assign after_index = entry_1[23:0];

  // Copies inside the engine
  // A copy is counted in when its first beat leaves the slice and out when
  // the top reports its first beat on mac_tx. The transmit ring keeps order,
  // so the copies of one unit leave in the order they were launched, and at
  // most two are inside: a retransmission, and the next round's request
  // launched after an earlier copy's reply. Departures of a stopped job find
  // the count cleared and leave it at zero.
  always_ff @(posedge clk) begin
    if (clear) begin
      copies <= 2'd0;
    end else if (launched & ~departed) begin
      copies <= copies + 2'd1;
    end else if (departed & ~launched & (copies != 2'd0)) begin
      copies <= copies - 2'd1;
    end
  end

  // Retry timer
  // Each departure reloads it, and it counts only once no copy is inside.
  assign waiting = active & sent & ~pending & ~staged & (copies == 2'd0);
  assign expire = waiting & (timer <= 16'd1);

  always_ff @(posedge clk) begin
    if (departed) begin
      timer <= retry_timeout;
    end else if (waiting) begin
      timer <= timer - 16'd1;
    end
  end

  // Round state
  always_ff @(posedge clk) begin
    if (clear) begin
      active <= 1'b0;
      pending <= 1'b0;
      staged <= 1'b0;
      sent <= 1'b0;
      carried <= 1'b0;
      done <= 1'b0;
      error <= 1'b0;
      slot_held <= 1'b0;
      retries <= 4'd0;
      expected <= 24'd0;
      round_sequence <= 8'd0;
    end else if (arm) begin
      active <= 1'b1;
      pending <= 1'b1;
    end else if (reply_match) begin
      expected <= reply_next;
      round_sequence <= round_sequence + 8'd1;
      sent <= 1'b0;
      staged <= 1'b0;
      retries <= 4'd0;
      slot_held <= 1'b0;
      if (reply_next == NONE) begin
        done <= 1'b1;
        active <= 1'b0;
        pending <= 1'b0;
      end else begin
        pending <= 1'b1;
      end
    end else if (expire) begin
      if (retries == retry_limit) begin
        error <= 1'b1;
        active <= 1'b0;
      end else begin
        retries <= retries + 4'd1;
        pending <= 1'b1;
      end
    end else if (picked) begin
      pending <= 1'b0;
      staged <= 1'b1;
      carried <= head_hit;
      slot_held <= 1'b1;
    end else if (launched & staged) begin
      staged <= 1'b0;
      sent <= 1'b1;
    end
  end

  // The slot is kept through retransmissions and given up at the accepted reply
  always_ff @(posedge clk) begin
    if (picked & ~slot_held) begin
      slot <= picked_slot;
    end
  end

  // Pointer steps
  assign block_read_next = (block_read == LAST_BLOCK) ? '0 : block_read + 1'b1;
  assign block_write_next = (block_write == LAST_BLOCK) ? '0 : block_write + 1'b1;
  assign word_read_next = (word_read == LAST_WORD) ? '0 : word_read + 1'b1;
  assign word_write_next = (word_write == LAST_WORD) ? '0 : word_write + 1'b1;
  assign word_write_second = (word_write_next == LAST_WORD) ? '0 : word_write_next + 1'b1;

  always_ff @(posedge clk) begin
    if (clear) begin
      block_write <= '0;
      block_read <= '0;
      word_write <= '0;
      word_read <= '0;
    end else begin
      if (block_filled) begin
        block_write <= block_write_next;
      end
      if (reply_pop) begin
        block_read <= block_read_next;
      end
      if (words_filled == 2'd1) begin
        word_write <= word_write_next;
      end else if (words_filled == 2'd2) begin
        word_write <= word_write_second;
      end
      if (prefetch_issue) begin
        word_read <= word_read_next;
      end
    end
  end

  // Prefetched entries
  assign reserved = {1'b0, count} + {1'b0, inflight};
  assign prefetch_need = (word_read != word_write) & (reserved < 3'd3);
  assign kept = count - {1'b0, reply_pop};
  assign capture_head = prefetch_capture & (kept == 2'd0);
  assign shifted_0 = reply_pop ? entry_1 : entry_0;
  assign shifted_1 = reply_pop ? entry_2 : entry_1;

  always_ff @(posedge clk) begin
    if (clear) begin
      count <= 2'd0;
      inflight <= 2'd0;
    end else begin
      count <= kept + {1'b0, prefetch_capture};
      inflight <= inflight + {1'b0, prefetch_issue} - {1'b0, prefetch_capture};
    end
  end

  always_ff @(posedge clk) begin
    entry_0 <= capture_head ? prefetch_word : shifted_0;
    entry_1 <= (prefetch_capture & (kept == 2'd1)) ? prefetch_word : shifted_1;
    entry_2 <= (prefetch_capture & (kept == 2'd2)) ? prefetch_word : entry_2;
  end

  // Head against expected index
  // At an accepted reply both the expected index and the head change, so the
  // comparison is made against the reply's next index in the same cycle. A
  // head loaded from the ring is compared one cycle later.
  always_ff @(posedge clk) begin
    if (reply_match) begin
      head_hit <= reply_pop ? (reply_next == entry_1[23:0]) : (reply_next == entry_0[23:0]);
    end else begin
      head_hit <= (expected == entry_0[23:0]);
    end
    hit_fresh <= ~capture_head;
  end

  // At most two copies are inside the engine
  assert property (@(posedge clk) clear | ~((copies == 2'd2) & launched & ~departed));

  // Latency bound: with two entries known the unit never waits for the ring
  assert property (@(posedge clk) clear | ~active | ~pending | reply_valid | (count < 2'd2) | send_ready);

endmodule
