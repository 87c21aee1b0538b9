// Hardened slice of the all-reduce engine
//
// A slice holds UNITS_PER_SLICE coordination units with their block queue,
// index ring and a receive buffer of 32 result slots. Units are chosen round
// robin to offer their next request, one offer at a time, and a block request
// is read into the transmit staging before its earliest grant can arrive.
// Accepted sum replies are written into the unit's reserved slot and offered
// for write-back in the order they completed. Both streams share one output
// port, one beat a cycle, as the top grants them.
module are_slice #(
  parameter int UNITS_PER_SLICE = 12
) (
  input  logic                       clk,
  input  logic                       rst,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                       scan_en,
  input  logic [7:0]                 scan_in,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                       test_mode,
  output logic [7:0]                 scan_out,

  input  logic                       cfg_run,
  input  logic [UNITS_PER_SLICE-1:0] cfg_unit_enable,
  input  logic [15:0]                cfg_retry_timeout,
  input  logic [3:0]                 cfg_retry_limit,

  input  logic                       fill_early,
  input  logic                       fill_valid,
  input  logic                       fill_first,
  input  logic                       fill_marker,
  input  logic                       fill_final,
  input  logic [4:0]                 fill_unit,
  input  logic [23:0]                fill_index,
  input  logic [7:0]                 fill_scale,
  input  logic [511:0]               fill_data,

  input  logic                       rx_valid,
  input  logic                       rx_first,
  input  logic                       rx_last,
  input  logic                       rx_kind,
  input  logic [4:0]                 rx_unit,
  input  logic [23:0]                rx_index,
  input  logic [23:0]                rx_gnext,
  input  logic [7:0]                 rx_scale,
  input  logic [7:0]                 rx_seq,
  input  logic [511:0]               rx_data,

  output logic                       tx_offer,
  output logic                       tx_offer_single,
  input  logic                       tx_grant,
  input  logic                       tx_sent,
  input  logic [4:0]                 tx_sent_unit,
  output logic                       wb_offer,
  input  logic                       wb_grant,

  output logic                       out_valid,
  output logic                       out_writeback,
  output logic                       out_first,
  output logic                       out_last,
  output logic                       out_kind,
  output logic [4:0]                 out_unit,
  output logic [23:0]                out_index,
  output logic [23:0]                out_next,
  output logic [7:0]                 out_scale,
  output logic [7:0]                 out_seq,
  output logic [511:0]               out_data,

  output logic                       pop_valid,
  output logic [4:0]                 pop_unit,
  output logic [UNITS_PER_SLICE-1:0] status_done,
  output logic [UNITS_PER_SLICE-1:0] status_error,
  output logic                       status_idle,
  output logic                       status_drop,
  output logic                       status_retry
);

  function automatic int width_of(input int count);
    int width;
    width = 1;
    while ((1 << width) < count) begin
      width = width + 1;
    end
    return width;
  endfunction

  localparam int UNITS = UNITS_PER_SLICE;
  localparam int BLOCKS = 128 / UNITS;
  localparam int WORDS = 256 / UNITS;
  localparam int SLOTS = 32;
  localparam int UNIT_BITS = width_of(UNITS);
  localparam int BLOCK_BITS = width_of(BLOCKS);
  localparam int WORD_BITS = width_of(WORDS);
  localparam int RESULT_BITS = 5 + 5 + 24 + 8;

  localparam logic [23:0] NONE = 24'hFFFFFF;
  localparam logic [31:0] MARKER_WORD = {8'h00, NONE};

  assign scan_out = 8'h00;

  logic gate_force;
  assign gate_force = rst | test_mode;

  // Run control and configuration

  logic             running;
  logic             running_last;
  logic             arm;
  logic             unit_clear;
  logic [UNITS-1:0] enable_q;
  logic [15:0]      retry_timeout_q;
  logic [3:0]       retry_limit_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      running_last <= 1'b0;
    end else begin
      running <= cfg_run;
      running_last <= running;
    end
  end

  always_ff @(posedge clk) begin
    enable_q <= cfg_unit_enable;
    retry_timeout_q <= cfg_retry_timeout;
    retry_limit_q <= cfg_retry_limit;
  end

  assign arm = running & ~running_last;
  assign unit_clear = rst | ~running;

  // Input registers

  logic         fill_early_q;
  logic         fill_early_d;
  logic         fill_valid_q;
  logic         fill_first_q;
  logic         fill_marker_q;
  logic         fill_final_q;
  logic [4:0]   fill_unit_q;
  logic [23:0]  fill_index_q;
  logic [7:0]   fill_scale_q;
  logic [511:0] fill_data_q;
  logic         fill_clock;

  logic         rx_valid_q;
  logic         rx_first_q;
  logic         rx_last_q;
  logic         rx_kind_q;
  logic [4:0]   rx_unit_q;
  logic [23:0]  rx_index_q;
  logic [23:0]  rx_gnext_q;
  logic [7:0]   rx_scale_q;
  logic [7:0]   rx_seq_q;
  logic [511:0] rx_data_q;

  logic         tx_grant_q;
  logic         wb_grant_q;
  logic         tx_sent_q;
  logic [4:0]   tx_sent_unit_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_early_q <= 1'b0;
      fill_early_d <= 1'b0;
      fill_valid_q <= 1'b0;
      rx_valid_q <= 1'b0;
      tx_grant_q <= 1'b0;
      wb_grant_q <= 1'b0;
      tx_sent_q <= 1'b0;
    end else begin
      fill_early_q <= fill_early;
      fill_early_d <= fill_early_q;
      fill_valid_q <= fill_valid;
      rx_valid_q <= rx_valid;
      tx_grant_q <= tx_grant;
      wb_grant_q <= wb_grant;
      tx_sent_q <= tx_sent;
    end
  end

  // A request's first beat on mac_tx, reported by the top with its local unit
  always_ff @(posedge clk) begin
    tx_sent_unit_q <= tx_sent_unit;
  end

  // fill_early two cycles ahead opens the gate for the beat's capture edge.
  // The mark of a block that the scan drops opens it with no beat behind, and
  // fill_valid_q leaves that load unused.
  are_clock_gate u_fill_gate (
    .clk       (clk),
    .enable    (fill_early_d),
    .force_on  (gate_force),
    .gated_clk (fill_clock)
  );

  always_ff @(posedge fill_clock) begin
    fill_first_q <= fill_first;
    fill_marker_q <= fill_marker;
    fill_final_q <= fill_final;
    fill_unit_q <= fill_unit;
    fill_index_q <= fill_index;
    fill_scale_q <= fill_scale;
    fill_data_q <= fill_data;
  end

  // This register loads every cycle because reply beats are not announced
  always_ff @(posedge clk) begin
    rx_first_q <= rx_first;
    rx_last_q <= rx_last;
    rx_kind_q <= rx_kind;
    rx_unit_q <= rx_unit;
    rx_index_q <= rx_index;
    rx_gnext_q <= rx_gnext;
    rx_scale_q <= rx_scale;
    rx_seq_q <= rx_seq;
    rx_data_q <= rx_data;
  end

  // Units

  logic [UNITS-1:0]      unit_arm;
  logic [UNITS-1:0]      unit_reply_valid;
  logic [UNITS-1:0]      unit_match;
  logic [UNITS-1:0]      unit_pop;
  logic [UNITS-1:0]      unit_ready;
  logic [UNITS-1:0]      unit_block;
  logic [UNITS-1:0]      unit_resend;
  logic [UNITS-1:0]      unit_picked;
  logic [UNITS-1:0]      unit_launched;
  logic [UNITS-1:0]      unit_departed;
  logic [UNITS-1:0]      unit_slot_held;
  logic [UNITS-1:0]      unit_block_filled;
  logic [UNITS-1:0]      unit_prefetch_need;
  logic [UNITS-1:0]      unit_prefetch_issue;
  logic [UNITS-1:0]      unit_prefetch_capture;
  logic [1:0]            unit_words_filled [UNITS];
  logic [23:0]           unit_expected [UNITS];
  logic [7:0]            unit_sequence [UNITS];
  logic [31:0]           unit_head [UNITS];
  logic [23:0]           unit_after [UNITS];
  logic [4:0]            unit_slot [UNITS];
  logic [BLOCK_BITS-1:0] unit_block_write [UNITS];
  logic [BLOCK_BITS-1:0] unit_block_read [UNITS];
  logic [WORD_BITS-1:0]  unit_word_write [UNITS];
  logic [WORD_BITS-1:0]  unit_word_write_next [UNITS];
  logic [WORD_BITS-1:0]  unit_word_read [UNITS];

  logic [4:0]            slot_candidate;
  logic [31:0]           index_read_data;

  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    are_unit #(
      .BLOCKS     (BLOCKS),
      .WORDS      (WORDS),
      .BLOCK_BITS (BLOCK_BITS),
      .WORD_BITS  (WORD_BITS)
    ) u_unit (
      .clk              (clk),
      .clear            (unit_clear),
      .arm              (unit_arm[u]),
      .retry_timeout    (retry_timeout_q),
      .retry_limit      (retry_limit_q),
      .reply_valid      (unit_reply_valid[u]),
      .reply_index      (rx_index_q),
      .reply_next       (rx_gnext_q),
      .reply_sequence   (rx_seq_q),
      .reply_match      (unit_match[u]),
      .reply_pop        (unit_pop[u]),
      .send_ready       (unit_ready[u]),
      .send_block       (unit_block[u]),
      .resend           (unit_resend[u]),
      .expected         (unit_expected[u]),
      .round_sequence   (unit_sequence[u]),
      .head_entry       (unit_head[u]),
      .after_index      (unit_after[u]),
      .picked           (unit_picked[u]),
      .picked_slot      (slot_candidate),
      .launched         (unit_launched[u]),
      .departed         (unit_departed[u]),
      .slot             (unit_slot[u]),
      .slot_held        (unit_slot_held[u]),
      .block_filled     (unit_block_filled[u]),
      .words_filled     (unit_words_filled[u]),
      .block_write      (unit_block_write[u]),
      .block_read       (unit_block_read[u]),
      .word_write       (unit_word_write[u]),
      .word_write_next  (unit_word_write_next[u]),
      .word_read        (unit_word_read[u]),
      .prefetch_need    (unit_prefetch_need[u]),
      .prefetch_issue   (unit_prefetch_issue[u]),
      .prefetch_capture (unit_prefetch_capture[u]),
      .prefetch_word    (index_read_data),
      .done             (status_done[u]),
      .error            (status_error[u])
    );
  end

  assign unit_arm = arm ? enable_q : '0;

  always_comb begin
    for (int u = 0; u < UNITS; u++) begin
      unit_departed[u] = tx_sent_q & (tx_sent_unit_q == 5'(u));
    end
  end

  // Fill beats

  logic                  fill_accept;
  logic                  fill_block_beat;
  logic                  fill_first_beat;
  logic                  fill_second_beat;
  logic                  fill_marker_beat;
  logic                  fill_index_write;
  logic [1:0]            fill_words;
  logic [BLOCK_BITS-1:0] fill_block_slot;
  logic [WORD_BITS-1:0]  fill_word;
  logic [WORD_BITS-1:0]  fill_word_next;
  logic [6:0]            fill_block_number;
  logic [7:0]            fill_row;
  logic [7:0]            fill_word_address;
  logic [31:0]           fill_index_word;

  assign fill_accept = fill_valid_q & running;
  assign fill_block_beat = fill_accept & ~fill_marker_q;
  assign fill_first_beat = fill_block_beat & fill_first_q;
  assign fill_second_beat = fill_block_beat & ~fill_first_q;
  assign fill_marker_beat = fill_accept & fill_marker_q;

  // The index word is written with beat 0 but counted only at beat 1, to keep
  // a block from being read before both of its rows are in
  assign fill_index_write = fill_first_beat | (fill_second_beat & fill_final_q) | fill_marker_beat;

  always_comb begin
    if (fill_second_beat) begin
      fill_words = fill_final_q ? 2'd2 : 2'd1;
    end else if (fill_marker_beat) begin
      fill_words = 2'd1;
    end else begin
      fill_words = 2'd0;
    end
  end

  always_comb begin
    fill_block_slot = '0;
    fill_word = '0;
    fill_word_next = '0;
    for (int u = 0; u < UNITS; u++) begin
      if (fill_unit_q == 5'(u)) begin
        fill_block_slot = unit_block_write[u];
        fill_word = unit_word_write[u];
        fill_word_next = unit_word_write_next[u];
      end
    end
  end

  always_comb begin
    for (int u = 0; u < UNITS; u++) begin
      unit_block_filled[u] = fill_second_beat & (fill_unit_q == 5'(u));
      unit_words_filled[u] = (fill_unit_q == 5'(u)) ? fill_words : 2'd0;
    end
  end

  assign fill_block_number = 7'(fill_unit_q * BLOCKS) + 7'(fill_block_slot);
  assign fill_row = {fill_block_number, ~fill_first_q};
  assign fill_word_address = 8'(fill_unit_q * WORDS) + 8'((fill_second_beat & fill_final_q) ? fill_word_next : fill_word);
  assign fill_index_word = fill_first_beat ? {fill_scale_q, fill_index_q} : MARKER_WORD;

  // Block queue port

  logic         block_enable;
  logic         block_write;
  logic [7:0]   block_address;
  logic [511:0] block_write_data;
  logic [511:0] block_read_data;
  logic         block_write_clock;
  logic         tx_pick;
  logic         tx_pick_block;
  logic [6:0]   tx_pick_number;
  logic         tx_fetch_first;
  logic         tx_fetch_block;
  logic [6:0]   tx_fetch_number;

  always_ff @(posedge clk) begin
    if (rst) begin
      block_enable <= 1'b0;
      block_write <= 1'b0;
    end else begin
      block_enable <= fill_block_beat | (tx_pick & tx_pick_block) | (tx_fetch_first & tx_fetch_block);
      block_write <= fill_block_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_block_beat) begin
      block_address <= fill_row;
    end else if (tx_pick & tx_pick_block) begin
      block_address <= {tx_pick_number, 1'b0};
    end else if (tx_fetch_first & tx_fetch_block) begin
      block_address <= {tx_fetch_number, 1'b1};
    end
  end

  are_clock_gate u_block_write_gate (
    .clk       (clk),
    .enable    (fill_block_beat),
    .force_on  (gate_force),
    .gated_clk (block_write_clock)
  );

  always_ff @(posedge block_write_clock) begin
    block_write_data <= fill_data_q;
  end

  are_block_queue_ram u_block_queue (
    .clk          (clk),
    .chip_enable  (block_enable),
    .write_enable (block_write),
    .address      (block_address),
    .write_data   (block_write_data),
    .read_data    (block_read_data)
  );

  // Index ring port and prefetch

  logic                 index_enable;
  logic                 index_write;
  logic [7:0]           index_address;
  logic [31:0]          index_write_data;
  logic                 prefetch_issue;
  logic [UNITS-1:0]     prefetch_grant;
  logic [UNIT_BITS-1:0] prefetch_unit;
  logic [7:0]           prefetch_address;
  logic                 prefetch_sent;
  logic [UNIT_BITS-1:0] prefetch_sent_unit;
  logic                 prefetch_back;
  logic [UNIT_BITS-1:0] prefetch_back_unit;

  are_slice_arbiter #(
    .WIDTH      (UNITS),
    .INDEX_BITS (UNIT_BITS)
  ) u_prefetch_arbiter (
    .clk         (clk),
    .rst         (rst),
    .request     (unit_prefetch_need),
    .advance     (prefetch_issue),
    .grant       (prefetch_grant),
    .grant_index (prefetch_unit)
  );

  assign prefetch_issue = running & ~fill_index_write & (unit_prefetch_need != '0);
  assign unit_prefetch_issue = prefetch_issue ? prefetch_grant : '0;
  assign prefetch_address = 8'(prefetch_unit * WORDS) + 8'(unit_word_read[prefetch_unit]);

  always_ff @(posedge clk) begin
    if (rst) begin
      index_enable <= 1'b0;
      index_write <= 1'b0;
    end else begin
      index_enable <= fill_index_write | prefetch_issue;
      index_write <= fill_index_write;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_index_write) begin
      index_address <= fill_word_address;
      index_write_data <= fill_index_word;
    end else if (prefetch_issue) begin
      index_address <= prefetch_address;
    end
  end

  are_index_ram u_index_ring (
    .clk          (clk),
    .chip_enable  (index_enable),
    .write_enable (index_write),
    .address      (index_address),
    .write_data   (index_write_data),
    .read_data    (index_read_data)
  );

  // A word read at one edge is on the memory output one cycle later
  always_ff @(posedge clk) begin
    if (unit_clear) begin
      prefetch_sent <= 1'b0;
      prefetch_back <= 1'b0;
    end else begin
      prefetch_sent <= prefetch_issue;
      prefetch_back <= prefetch_sent;
    end
  end

  always_ff @(posedge clk) begin
    prefetch_sent_unit <= prefetch_unit;
    prefetch_back_unit <= prefetch_sent_unit;
  end

  always_comb begin
    for (int u = 0; u < UNITS; u++) begin
      unit_prefetch_capture[u] = prefetch_back & (prefetch_back_unit == UNIT_BITS'(u));
    end
  end

  // Result slots

  logic [SLOTS-1:0] slot_free;
  logic             slot_candidate_valid;
  logic             slot_allocate;
  logic             reply_release;
  logic [4:0]       reply_slot;
  logic             result_release;
  logic [4:0]       result_release_slot;
  logic [4:0]       lowest_free;

  always_comb begin
    lowest_free = 5'd0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_free[s]) begin
        lowest_free = 5'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (unit_clear) begin
      slot_free <= '1;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_allocate & (slot_candidate == 5'(s))) begin
          slot_free[s] <= 1'b0;
        end else if ((reply_release & (reply_slot == 5'(s))) | (result_release & (result_release_slot == 5'(s)))) begin
          slot_free[s] <= 1'b1;
        end
      end
    end
  end

  // The candidate is one cycle old. That is safe because two picks are at
  // least three cycles apart (offer, grant at the next edge, registered grant).
  always_ff @(posedge clk) begin
    slot_candidate <= lowest_free;
    slot_candidate_valid <= slot_free != '0;
  end

  // Transmit offer and staging

  logic [UNITS-1:0]     tx_request;
  logic [UNITS-1:0]     tx_grant_vector;
  logic [UNIT_BITS-1:0] tx_pick_unit;
  logic                 block_port_free;
  logic                 tx_open;
  logic                 tx_offered;
  logic                 tx_launch_first;
  logic                 tx_launch_second;
  logic                 tx_capture_first;
  logic                 tx_capture_block;
  logic                 tx_capture_second;
  logic [511:0]         tx_data;
  logic [511:0]         tx_second_data;
  logic                 tx_data_clock;
  logic                 tx_second_clock;
  logic [4:0]           tx_unit;
  logic [23:0]          tx_index;
  logic [23:0]          tx_next;
  logic [7:0]           tx_scale;
  logic [7:0]           tx_seq;
  logic [4:0]           stage_unit;
  logic [23:0]          stage_index;
  logic [23:0]          stage_next;
  logic [7:0]           stage_scale;
  logic [7:0]           stage_sequence;
  logic                 stage_block;
  logic                 stage_resend;
  logic [31:0]          pick_head;
  logic [23:0]          pick_after;

  // A block read needs the port at the next two edges, and fill_early tells
  // whether a fill beat will take either of them
  assign block_port_free = ~fill_valid_q & ~fill_early_d;

  always_comb begin
    for (int u = 0; u < UNITS; u++) begin
      tx_request[u] = unit_ready[u] & (unit_slot_held[u] | slot_candidate_valid) & (~unit_block[u] | block_port_free);
    end
  end

  are_slice_arbiter #(
    .WIDTH      (UNITS),
    .INDEX_BITS (UNIT_BITS)
  ) u_transmit_arbiter (
    .clk         (clk),
    .rst         (rst),
    .request     (tx_request),
    .advance     (tx_pick),
    .grant       (tx_grant_vector),
    .grant_index (tx_pick_unit)
  );

  // The next offer waits until the grant of the held one is captured
  assign tx_open = running & (~tx_offered | tx_grant_q);
  assign tx_pick = tx_open & (tx_request != '0);
  assign unit_picked = tx_pick ? tx_grant_vector : '0;
  assign tx_pick_block = unit_block[tx_pick_unit];
  assign tx_pick_number = 7'(tx_pick_unit * BLOCKS) + 7'(unit_block_read[tx_pick_unit]);
  assign pick_head = unit_head[tx_pick_unit];
  assign pick_after = unit_after[tx_pick_unit];
  assign slot_allocate = tx_pick & ~unit_slot_held[tx_pick_unit];

  // Offers are never withdrawn, not even at a stop, so these registers
  // follow only the reset
  always_ff @(posedge clk) begin
    if (rst) begin
      tx_offer <= 1'b0;
      tx_offer_single <= 1'b0;
      tx_offered <= 1'b0;
    end else begin
      tx_offer <= tx_pick;
      tx_offer_single <= tx_pick & ~tx_pick_block;
      if (tx_pick) begin
        tx_offered <= 1'b1;
      end else if (tx_launch_first) begin
        tx_offered <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tx_pick) begin
      stage_unit <= 5'(tx_pick_unit);
      stage_index <= unit_expected[tx_pick_unit];
      stage_next <= tx_pick_block ? pick_after : pick_head[23:0];
      stage_scale <= tx_pick_block ? pick_head[31:24] : 8'h00;
      stage_sequence <= unit_sequence[tx_pick_unit];
      stage_block <= tx_pick_block;
      stage_resend <= unit_resend[tx_pick_unit];
      tx_fetch_number <= tx_pick_number;
    end
  end

  // Row 0 is on the port at the offer edge and row 1 one edge later, and each
  // row is staged two edges after its read
  always_ff @(posedge clk) begin
    if (rst) begin
      tx_fetch_first <= 1'b0;
      tx_capture_first <= 1'b0;
      tx_capture_second <= 1'b0;
    end else begin
      tx_fetch_first <= tx_pick;
      tx_capture_first <= tx_fetch_first;
      tx_capture_second <= tx_capture_first & tx_capture_block;
    end
  end

  always_ff @(posedge clk) begin
    tx_fetch_block <= tx_pick_block;
    tx_capture_block <= tx_fetch_block;
  end

  // Row 0 is staged in the launch register itself, and an empty request
  // stages a zero row
  are_clock_gate u_tx_data_gate (
    .clk       (clk),
    .enable    (tx_capture_first | tx_launch_second),
    .force_on  (gate_force),
    .gated_clk (tx_data_clock)
  );

  always_ff @(posedge tx_data_clock) begin
    if (tx_capture_first) begin
      tx_data <= block_read_data & {512{tx_capture_block}};
    end else begin
      tx_data <= tx_second_data;
    end
  end

  are_clock_gate u_tx_second_gate (
    .clk       (clk),
    .enable    (tx_capture_second),
    .force_on  (gate_force),
    .gated_clk (tx_second_clock)
  );

  always_ff @(posedge tx_second_clock) begin
    tx_second_data <= block_read_data;
  end

  // Transmit launch
  // The first beat leaves at the edge after the grant is captured, and a
  // second beat one edge later
  assign tx_launch_first = tx_grant_q & tx_offered;

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_launch_second <= 1'b0;
      status_retry <= 1'b0;
    end else begin
      tx_launch_second <= tx_launch_first & stage_block;
      status_retry <= tx_launch_first & stage_resend;
    end
  end

  always_ff @(posedge clk) begin
    if (tx_launch_first) begin
      tx_unit <= stage_unit;
      tx_index <= stage_index;
      tx_next <= stage_next;
      tx_scale <= stage_scale;
      tx_seq <= stage_sequence;
    end
  end

  always_comb begin
    for (int u = 0; u < UNITS; u++) begin
      unit_launched[u] = tx_launch_first & (stage_unit == 5'(u));
    end
  end

  // Reply match and receive writes

  logic         reply_any;
  logic         reply_sum;
  logic         reply_second;
  logic         track_valid;
  logic [4:0]   track_slot;
  logic [4:0]   track_unit;
  logic [23:0]  track_index;
  logic [7:0]   track_scale;
  logic         hold_valid;
  logic [5:0]   hold_row;
  logic [511:0] hold_data;
  logic         hold_clock;

  always_comb begin
    for (int u = 0; u < UNITS; u++) begin
      unit_reply_valid[u] = rx_valid_q & rx_first_q & (rx_unit_q == 5'(u));
    end
  end

  always_comb begin
    reply_slot = 5'd0;
    for (int u = 0; u < UNITS; u++) begin
      reply_slot = reply_slot | (unit_match[u] ? unit_slot[u] : 5'd0);
    end
  end

  assign reply_any = unit_match != '0;
  assign reply_sum = reply_any & rx_kind_q;
  assign reply_release = reply_any & ~rx_kind_q;
  assign reply_second = rx_valid_q & ~rx_first_q & rx_last_q & track_valid;

  always_ff @(posedge clk) begin
    if (unit_clear) begin
      track_valid <= 1'b0;
    end else if (rx_valid_q & rx_first_q) begin
      track_valid <= reply_sum;
    end else if (reply_second) begin
      track_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reply_sum) begin
      track_slot <= reply_slot;
      track_unit <= rx_unit_q;
      track_index <= rx_index_q;
      track_scale <= rx_scale_q;
    end
  end

  // A reply for a disabled unit is counted here too, since that unit is never
  // armed and matches nothing
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
      status_drop <= 1'b0;
      pop_valid <= 1'b0;
    end else begin
      hold_valid <= reply_sum | reply_second;
      status_drop <= running & rx_valid_q & rx_first_q & ~reply_any;
      pop_valid <= unit_pop != '0;
    end
  end

  always_ff @(posedge clk) begin
    hold_row <= reply_second ? {track_slot, 1'b1} : {reply_slot, 1'b0};
    pop_unit <= rx_unit_q;
  end

  // The extra stage lets write-back see the port two edges ahead
  are_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (rx_valid_q & rx_kind_q),
    .force_on  (gate_force),
    .gated_clk (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold_data <= rx_data_q;
  end

  // Completed results in completion order

  logic [RESULT_BITS-1:0] result_entry [SLOTS];
  logic [4:0]             result_head;
  logic [4:0]             result_tail;
  logic [5:0]             result_count;
  logic                   result_pop;
  logic [RESULT_BITS-1:0] result_front;

  always_ff @(posedge clk) begin
    if (unit_clear) begin
      result_head <= 5'd0;
      result_tail <= 5'd0;
      result_count <= 6'd0;
    end else begin
      if (reply_second) begin
        result_tail <= result_tail + 5'd1;
      end
      if (result_pop) begin
        result_head <= result_head + 5'd1;
      end
      result_count <= result_count + {5'd0, reply_second} - {5'd0, result_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (reply_second) begin
      result_entry[result_tail] <= {track_slot, track_unit, track_index, track_scale};
    end
  end

  assign result_front = result_entry[result_head];

  // Write-back offer and staging

  logic         result_port_free;
  logic         wb_open;
  logic         wb_offered;
  logic         wb_launch_first;
  logic         wb_launch_second;
  logic         wb_fetch_first;
  logic [4:0]   wb_fetch_slot;
  logic         wb_capture_first;
  logic         wb_capture_second;
  logic [511:0] wb_data;
  logic [511:0] wb_second_data;
  logic [511:0] result_read_data;
  logic         wb_data_clock;
  logic         wb_second_clock;
  logic [4:0]   wb_stage_unit;
  logic [23:0]  wb_stage_index;
  logic [7:0]   wb_stage_scale;
  logic [4:0]   wb_unit;
  logic [23:0]  wb_index;
  logic [7:0]   wb_scale;

  // Reply writes take the port first, and a read needs the next two edges
  assign result_port_free = ~hold_valid & ~(rx_valid_q & rx_kind_q);
  assign wb_open = running & (~wb_offered | wb_grant_q);
  assign result_pop = wb_open & (result_count != 6'd0) & result_port_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_offer <= 1'b0;
      wb_offered <= 1'b0;
    end else begin
      wb_offer <= result_pop;
      if (result_pop) begin
        wb_offered <= 1'b1;
      end else if (wb_launch_first) begin
        wb_offered <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (result_pop) begin
      {wb_fetch_slot, wb_stage_unit, wb_stage_index, wb_stage_scale} <= result_front;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_fetch_first <= 1'b0;
      wb_capture_first <= 1'b0;
      wb_capture_second <= 1'b0;
    end else begin
      wb_fetch_first <= result_pop;
      wb_capture_first <= wb_fetch_first;
      wb_capture_second <= wb_capture_first;
    end
  end

  // The slot is free once its second row has been read
  assign result_release = wb_capture_first;
  assign result_release_slot = wb_fetch_slot;

  are_clock_gate u_wb_data_gate (
    .clk       (clk),
    .enable    (wb_capture_first | wb_launch_second),
    .force_on  (gate_force),
    .gated_clk (wb_data_clock)
  );

  always_ff @(posedge wb_data_clock) begin
    if (wb_capture_first) begin
      wb_data <= result_read_data;
    end else begin
      wb_data <= wb_second_data;
    end
  end

  are_clock_gate u_wb_second_gate (
    .clk       (clk),
    .enable    (wb_capture_second),
    .force_on  (gate_force),
    .gated_clk (wb_second_clock)
  );

  always_ff @(posedge wb_second_clock) begin
    wb_second_data <= result_read_data;
  end

  // Write-back launch
  assign wb_launch_first = wb_grant_q & wb_offered;

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_launch_second <= 1'b0;
    end else begin
      wb_launch_second <= wb_launch_first;
    end
  end

  always_ff @(posedge clk) begin
    if (wb_launch_first) begin
      wb_unit <= wb_stage_unit;
      wb_index <= wb_stage_index;
      wb_scale <= wb_stage_scale;
    end
  end

  // Output port
  // The port is an AND-OR of the two launch registers, so each stream's
  // select must rise exactly at its first beat's launch edge. Loading it at
  // the grant's capture edge instead would put the previous packet of the
  // other stream, whose second beat may still be on the port then, under
  // both selects. Each select has SELECT_COPIES copies to split its fanout.

  localparam int PORT_BITS = 5 + 24 + 24 + 8 + 8 + 512;
  localparam int SELECT_COPIES = 16;

  logic                     tx_beat;
  logic                     wb_beat;
  logic [SELECT_COPIES-1:0] tx_select;
  logic [SELECT_COPIES-1:0] wb_select;
  logic [PORT_BITS-1:0]     tx_word;
  logic [PORT_BITS-1:0]     wb_word;
  logic [PORT_BITS-1:0]     port_word;

  assign tx_beat = tx_launch_first | tx_launch_second;
  assign wb_beat = wb_launch_first | wb_launch_second;

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_select <= '0;
      wb_select <= '0;
      out_valid <= 1'b0;
      out_writeback <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
      out_kind <= 1'b0;
    end else begin
      tx_select <= {SELECT_COPIES{tx_beat}};
      wb_select <= {SELECT_COPIES{wb_beat}};
      out_valid <= tx_beat | wb_beat;
      out_writeback <= wb_beat;
      out_first <= tx_launch_first | wb_launch_first;
      out_last <= (tx_launch_first & ~stage_block) | tx_launch_second | wb_launch_second;
      out_kind <= (tx_launch_first & stage_block) | tx_launch_second;
    end
  end

  // Write-back beats carry no next index or sequence, which stay 0
  assign tx_word = {tx_unit, tx_index, tx_next, tx_scale, tx_seq, tx_data};
  assign wb_word = {wb_unit, wb_index, 24'd0, wb_scale, 8'd0, wb_data};

  always_comb begin
    for (int b = 0; b < PORT_BITS; b++) begin
      port_word[b] = (tx_select[b * SELECT_COPIES / PORT_BITS] & tx_word[b])
                   | (wb_select[b * SELECT_COPIES / PORT_BITS] & wb_word[b]);
    end
  end

  assign {out_unit, out_index, out_next, out_scale, out_seq, out_data} = port_word;
  // Receive buffer port

  logic         result_enable;
  logic         result_write;
  logic [5:0]   result_address;
  logic [511:0] result_write_data;
  logic         result_write_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_enable <= 1'b0;
      result_write <= 1'b0;
    end else begin
      result_enable <= hold_valid | result_pop | wb_fetch_first;
      result_write <= hold_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_valid) begin
      result_address <= hold_row;
    end else if (result_pop) begin
      result_address <= {result_front[RESULT_BITS-1 -: 5], 1'b0};
    end else if (wb_fetch_first) begin
      result_address <= {wb_fetch_slot, 1'b1};
    end
  end

  are_clock_gate u_result_write_gate (
    .clk       (clk),
    .enable    (hold_valid),
    .force_on  (gate_force),
    .gated_clk (result_write_clock)
  );

  always_ff @(posedge result_write_clock) begin
    result_write_data <= hold_data;
  end

  are_result_ram u_receive_buffer (
    .clk          (clk),
    .chip_enable  (result_enable),
    .write_enable (result_write),
    .address      (result_address),
    .write_data   (result_write_data),
    .read_data    (result_read_data)
  );

  // Idle status
  // Offers outlive a stop, so the slice is idle only once every offer has
  // been granted and its last beat has left the port

  always_ff @(posedge clk) begin
    if (rst) begin
      status_idle <= 1'b1;
    end else begin
      status_idle <= ~running & ~tx_offered & ~wb_offered & ~tx_launch_second & ~wb_launch_second & ~out_valid;
    end
  end

  // Checks

  // One beat a cycle at most on the output port
  assert property (@(posedge clk) rst | ~(tx_beat & wb_beat));
  assert property (@(posedge clk) rst | ~(tx_launch_first & tx_launch_second));
  assert property (@(posedge clk) rst | ~(wb_launch_first & wb_launch_second));

  // Every grant answers the one offer held
  assert property (@(posedge clk) rst | ~tx_grant_q | tx_offered);
  assert property (@(posedge clk) rst | ~wb_grant_q | wb_offered);

  // Picks are at least three cycles apart, as the slot candidate needs
  assert property (@(posedge clk) rst | ~tx_pick | ~(tx_fetch_first | tx_capture_first));

  // A launched row is staged
  assert property (@(posedge clk) rst | ~tx_launch_first | ~(tx_fetch_first | tx_capture_first));
  assert property (@(posedge clk) rst | ~tx_launch_second | ~tx_capture_second);
  assert property (@(posedge clk) rst | ~wb_launch_first | ~(wb_fetch_first | wb_capture_first));
  assert property (@(posedge clk) rst | ~wb_launch_second | ~wb_capture_second);

  // Every fill beat is marked two cycles ahead, or the fill register misses it
  assert property (@(posedge clk) rst | ~running | ~fill_valid | fill_early_d);

  // Fill beats and the two rows of a block read never meet at the port
  assert property (@(posedge clk) rst | ~fill_block_beat | ~((tx_pick & tx_pick_block) | (tx_fetch_first & tx_fetch_block)));

  // Reply writes never meet a planned result read
  assert property (@(posedge clk) rst | ~hold_valid | ~(result_pop | wb_fetch_first));

endmodule
