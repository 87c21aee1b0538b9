// Switch model: one aggregator per unit, requests checked on mac_tx, replies sent on mac_rx
module are_tb_switch
  import are_tb_pkg::*;
(
  input  logic         clk,
  input  logic [511:0] mac_tx_tdata,
  input  logic         mac_tx_tvalid,
  output logic         mac_tx_tready,
  input  logic         mac_tx_tlast,
  input  logic [97:0]  mac_tx_tuser,
  output logic [511:0] mac_rx_tdata,
  output logic         mac_rx_tvalid,
  input  logic         mac_rx_tready,
  output logic         mac_rx_tlast,
  output logic [81:0]  mac_rx_tuser
);

  typedef struct {
    longint due;
    bit exact;
    int unsigned unit;
    bit bogus;
    int bogus_kind;
    logic kind;
    logic [15:0] agg;
    logic [23:0] index;
    logic [23:0] gnext;
    logic [7:0] scale;
    logic [7:0] seq;
    logic [1023:0] data;
  } reply_t;

  localparam int ACTION_NORMAL = 0;
  localparam int ACTION_LOSE = 1;
  localparam int ACTION_DUPLICATE = 2;
  localparam int ACTION_LATE = 3;
  localparam int ACTION_BORDER = 4;

  reply_t replies [$];
  reply_t rx_reply;

  initial begin
    mac_tx_tready = 1'b0;
    mac_rx_tdata = '0;
    mac_rx_tvalid = 1'b0;
    mac_rx_tlast = 1'b0;
    mac_rx_tuser = '0;
  end

  // Requests

  function automatic string describe(input logic kind, input logic [23:0] index,
                                     input logic [23:0] next, input logic [7:0] scale,
                                     input logic [7:0] seq);
    return $sformatf("%s index %h next %h scale %h seq %0d", kind ? "block" : "empty", index, next,
                     scale, seq);
  endfunction

  function automatic int fault_action(input int unsigned unit, input int unsigned index,
                                      input int unsigned attempt, input logic [23:0] gnext);
    int unsigned draw_value;
    if (exhaust_unit != NO_UNIT && unit == exhaust_unit && rounds_done[unit] >= exhaust_round) begin
      return ACTION_LOSE;
    end
    if (duplicate_final && gnext == NONE && attempt == 0 && unit % 3 == 0) return ACTION_DUPLICATE;
    draw_value = fold6(case_seed, job_tag, 32'hFA17, unit, index, 0) % 1000;
    if (draw_value < fault_lose_permille) begin
      return (attempt == 0) ? ACTION_LOSE : ACTION_NORMAL;
    end
    draw_value -= fault_lose_permille;
    if (draw_value < fault_lose_twice_permille) begin
      return (attempt < 2) ? ACTION_LOSE : ACTION_NORMAL;
    end
    draw_value -= fault_lose_twice_permille;
    if (draw_value < fault_duplicate_permille) begin
      return (attempt == 0) ? ACTION_DUPLICATE : ACTION_NORMAL;
    end
    draw_value -= fault_duplicate_permille;
    if (draw_value < fault_late_permille) begin
      return (attempt == 0) ? ACTION_LATE : ACTION_NORMAL;
    end
    draw_value -= fault_late_permille;
    if (draw_value < fault_border_permille) begin
      return (attempt == 0) ? ACTION_BORDER : ACTION_NORMAL;
    end
    return ACTION_NORMAL;
  endfunction

  function automatic reply_t make_reply(input int unsigned unit, input int unsigned index,
                                        input int unsigned round_sequence, input longint due);
    reply_t reply;
    result_t sum;
    sum = reply_of(unit, index);
    reply.due = due;
    reply.exact = 0;
    reply.unit = unit;
    reply.bogus = 0;
    reply.bogus_kind = 0;
    reply.kind = any_block(unit, index);
    reply.agg = cfg_agg_base + 16'(unit);
    reply.index = 24'(index);
    reply.gnext = global_next[unit][index];
    reply.scale = sum.scale;
    reply.seq = 8'(round_sequence);
    reply.data = sum.data;
    return reply;
  endfunction

  // Replies that no unit may accept: wrong index, wrong sequence, another aggregator
  function automatic void add_bogus(input int unsigned unit, input longint due);
    reply_t reply;
    int unsigned variant;
    variant = draw(DRAW_SWITCH, 4);
    reply = make_reply(unit, unit_expected[unit], unit_sequence[unit], due);
    reply.bogus = 1;
    reply.kind = 1;
    reply.data = {32{mix32(32'(due))}};
    case (variant)
      0: reply.index = reply.index + 24'd1;
      1: reply.seq = reply.seq + 8'd1;
      2: reply.agg = cfg_agg_base + 16'(UNITS + draw(DRAW_SWITCH, 200));
      default: begin
        if (disabled_unit != NO_UNIT) reply.agg = cfg_agg_base + 16'(disabled_unit);
        else reply.agg = cfg_agg_base - 16'd1;
      end
    endcase
    reply.bogus_kind = DROP_WRONG_INDEX + variant;
    replies.push_back(reply);
  endfunction

  // Replies that the test sequence asks for, which no unit may take
  function automatic void add_injected(input int drop_kind, input bit empty = 0);
    reply_t reply;
    int unsigned unit;
    unit = 0;
    while (unit < UNITS - 1 && !unit_enabled[unit]) unit++;
    // Round 0 of an enabled unit, so only the stop keeps the engine from taking it
    reply = make_reply(unit, 0, 0, cycle);
    reply.bogus = 1;
    reply.bogus_kind = drop_kind;
    reply.kind = !empty;
    reply.data = {32{mix32(32'(cycle))}};
    if (drop_kind == DROP_DISABLED_UNIT) begin
      reply.agg = cfg_agg_base + 16'((inject_unit != NO_UNIT) ? inject_unit : disabled_unit);
    end
    if (drop_kind == DROP_OUT_OF_RANGE) reply.agg = cfg_agg_base + 16'(UNITS + draw(DRAW_SWITCH, 64));
    replies.push_back(reply);
  endfunction

  function automatic bit reply_queued(input int unsigned unit, input int unsigned index,
                                      input int unsigned round_sequence);
    if (rx_busy && !rx_reply.bogus && rx_reply.unit == unit && rx_reply.index == 24'(index)
        && rx_reply.seq == 8'(round_sequence)) begin
      return 1;
    end
    foreach (replies[position]) begin
      if (!replies[position].bogus && replies[position].unit == unit && replies[position].index == 24'(index)
          && replies[position].seq == 8'(round_sequence)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void schedule(input int unsigned unit, input int unsigned index,
                                   input int unsigned round_sequence, input int unsigned attempt,
                                   input longint now, input longint first_cycle);
    reply_t reply;
    int action;
    int latency;
    longint due;
    // A switch that ignores a copy whose answer is already on its way
    if (reply_once && attempt > 0 && reply_queued(unit, index, round_sequence)) return;
    if (reply_spread) begin
      // Every latency of the range in turn, in a stride that scatters them
      latency = reply_latency_min + int'((spread_count * 37) % (reply_latency_max - reply_latency_min + 1));
      spread_count++;
    end else begin
      latency = draw_between(DRAW_SWITCH, reply_latency_min, reply_latency_max);
    end
    // A reply picked in cycle due is taken on mac_rx in the next one
    due = reply_from_first ? first_cycle + latency - 1 : now + latency;
    if (aim_replies && attempt == 0) begin
      int offset;
      offset = aim_low + int'((aim_count * 7) % (aim_high - aim_low + 1));
      due = last_tx_cycle[unit] + longint'(effective_timeout() + RETRY_SEND_DELAY) + longint'(offset);
      aim_count++;
    end
    reply = make_reply(unit, index, round_sequence, due);
    action = fault_action(unit, index, attempt, reply.gnext);
    reply.exact = reply_exact && attempt == 0 && action == ACTION_NORMAL;
    case (action)
      ACTION_LOSE: return;
      ACTION_LATE: reply.due = now + cfg_timeout + draw_between(DRAW_SWITCH, 20, 80);
      // Close to the time-out, so that the reply may meet a retransmission waiting to leave
      ACTION_BORDER: reply.due = now + cfg_timeout + RETRY_SEND_DELAY - 18 + draw_between(DRAW_SWITCH, 0, 12);
      default: ;
    endcase
    replies.push_back(reply);
    if (unit == only_unit) kept_reply_due = reply.due;
    if (action == ACTION_DUPLICATE) begin
      reply.due = reply.due + draw_between(DRAW_SWITCH, 1, 60);
      reply.exact = 0;
      replies.push_back(reply);
    end
    if (attempt == 0 && draw(DRAW_SWITCH, 1000) < fault_bogus_permille) begin
      add_bogus(unit, now + draw_between(DRAW_SWITCH, 1, reply_latency_min));
    end
  endfunction

  // Copies of one round on mac_tx, in every run and across stalls. A copy
  // that follows the last one by less than RETRY_TIMEOUT was sent again
  // while the last one still waited inside the engine.
  function automatic void note_retry_gap(input int unsigned unit, input logic [23:0] index, input longint gap);
    if (retry_gap_min < 0 || gap < retry_gap_min) retry_gap_min = gap;
    if (gap > retry_gap_max) retry_gap_max = gap;
    if (gap < effective_timeout()) begin
      fail($sformatf("unit %0d sent round %h again %0d cycles after its last copy left mac_tx, RETRY_TIMEOUT is %0d, so copies piled up inside the engine",
                     unit, index, gap, cfg_timeout));
    end else if (gap < effective_timeout() + RETRY_SEND_DELAY) begin
      fail($sformatf("unit %0d retransmitted round %h %0d cycles after its last copy on mac_tx, RETRY_TIMEOUT + %0d is %0d",
                     unit, index, gap, RETRY_SEND_DELAY, effective_timeout() + RETRY_SEND_DELAY));
    end
  endfunction

  task automatic handle_request(input logic [97:0] header, input logic [1023:0] data,
                                input longint first_cycle);
    logic kind;
    logic [15:0] agg;
    logic [23:0] index;
    logic [23:0] next;
    logic [7:0] scale;
    logic [7:0] seq;
    logic [15:0] worker;
    logic [15:0] offset;
    int unsigned unit;
    logic expected_kind;
    logic [23:0] expected_next;
    logic [7:0] expected_scale;
    logic [1023:0] expected_data;
    int unsigned head;

    kind = header[1];
    agg = header[17:2];
    index = header[41:18];
    next = header[65:42];
    scale = header[73:66];
    seq = header[81:74];
    worker = header[97:82];
    offset = agg - cfg_agg_base;
    unit = offset;
    if (kind) block_request_cycles.push_back(first_cycle);

    if (engine_quiet || (!job_active && !job_stopping)) begin
      fail($sformatf("mac_tx request for aggregator %h while the engine is stopped", agg));
      return;
    end
    if (unit >= UNITS || !unit_enabled[unit]) begin
      fail($sformatf("mac_tx request for aggregator %h, which belongs to no enabled unit", agg));
      return;
    end
    if (worker != cfg_worker_id) begin
      fail($sformatf("mac_tx request of unit %0d carries worker id %h, WORKER_ID is %h", unit, worker,
                     cfg_worker_id));
    end

    if (!unit_done[unit] && index == 24'(unit_expected[unit]) && seq == 8'(unit_sequence[unit])) begin
      head = engine_head[unit][index];
      if (head == index) begin
        expected_kind = 1;
        expected_next = 24'(engine_head[unit][index + 1]);
        expected_scale = block_scale(0, unit, index);
        expected_data = block_data(0, unit, index);
      end else begin
        expected_kind = 0;
        expected_next = 24'(head);
        expected_scale = 0;
        expected_data = '0;
      end
      if (kind != expected_kind || next != expected_next || scale != expected_scale) begin
        fail($sformatf("unit %0d request %s, expected %s", unit, describe(kind, index, next, scale, seq),
                       describe(expected_kind, index, expected_next, expected_scale, seq)));
      end else if (data != expected_data) begin
        fail($sformatf("unit %0d request for index %h carries the wrong block data (checksum %h, expected %h)",
                       unit, index, block_checksum(data), block_checksum(expected_data)));
      end

      if (!round_open[unit]) begin
        round_open[unit] = 1;
        stale_allowed[unit] = 0;
        round_kind[unit] = expected_kind;
        round_next[unit] = expected_next;
        round_scale[unit] = expected_scale;
        transmissions[unit] = 1;
        round_first_cycle[unit] = first_cycle;
        digest_seen[unit] = fold_step(fold_step(fold_step(digest_seen[unit], 32'(index)),
                                                {7'd0, kind, next}), {16'd0, scale, seq});
        if (accept_seen[unit] && !(kind && latency_empty_only)) begin
          int latency;
          int group;
          latency = int'(first_cycle - last_accept_cycle[unit]);
          group = (latency_bound(unit) == LATENCY_NORTH) ? 0 : 1;
          latency_samples++;
          if (fill_meets_reply && !kind && fill_met_due == kept_reply_due) empty_requests_met++;
          if (latency > latency_worst) latency_worst = latency;
          if (!stale_seen[unit]) begin
            if (latency > latency_worst_by_group[group]) latency_worst_by_group[group] = latency;
            if (latency_samples_by_group[group] == 0 || latency < latency_best_by_group[group]) begin
              latency_best_by_group[group] = latency;
            end
            latency_samples_by_group[group]++;
          end
          // A copy of the last round that left first delays this request
          if (latency_check && !stale_seen[unit] && latency > latency_bound(unit)) begin
            fail($sformatf("unit %0d: reply on mac_rx in cycle %0d, next request on mac_tx %0d cycles later, the bound is %0d",
                           unit, last_accept_cycle[unit], latency, latency_bound(unit)));
          end
        end
        stale_seen[unit] = 0;
      end else begin
        transmissions[unit]++;
        retransmissions_seen++;
        note_retry_gap(unit, index, first_cycle - last_tx_cycle[unit]);
        if (transmissions[unit] > 1 + cfg_limit) begin
          fail($sformatf("unit %0d sent round %h %0d times, RETRY_LIMIT is %0d", unit, index,
                         transmissions[unit], cfg_limit));
        end
      end
      last_tx_cycle[unit] = first_cycle;
      schedule(unit, index, unit_sequence[unit], transmissions[unit] - 1, cycle, first_cycle);
    end else if (stale_allowed[unit] && !round_open[unit] && index == 24'(previous_index[unit])
                 && seq == 8'(previous_sequence[unit])) begin
      // Copies that were on their way out when the reply was accepted. With a
      // short RETRY_TIMEOUT there can be several between the slice and the port.
      retransmissions_seen++;
      stale_retransmissions++;
      stale_seen[unit] = 1;
      if (aim_replies) aim_copies_after[previous_offset[unit]]++;
      note_retry_gap(unit, index, first_cycle - previous_tx_cycle[unit]);
      previous_transmissions[unit]++;
      if (previous_transmissions[unit] > 1 + cfg_limit) begin
        fail($sformatf("unit %0d sent round %h %0d times, RETRY_LIMIT is %0d", unit, index,
                       previous_transmissions[unit], cfg_limit));
      end
      if (kind != previous_kind[unit] || next != 24'(previous_next[unit])
          || scale != 8'(previous_scale[unit])) begin
        fail($sformatf("unit %0d retransmission %s differs from the round it repeats (%s)", unit,
                       describe(kind, index, next, scale, seq),
                       describe(previous_kind[unit], index, 24'(previous_next[unit]),
                                8'(previous_scale[unit]), seq)));
      end else if (data != (previous_kind[unit] ? block_data(0, unit, previous_index[unit]) : '0)) begin
        // The slot was freed by the reply, and may already hold the next block
        fail($sformatf("unit %0d retransmission of round %h after its reply carries the wrong block data (checksum %h, expected %h)",
                       unit, index, block_checksum(data),
                       block_checksum(previous_kind[unit] ? block_data(0, unit, previous_index[unit]) : '0)));
      end
      // A copy that leaves later than a new request could was read after the reply was accepted
      if (stale_check && first_cycle - previous_accept_cycle[unit] > latency_bound(unit) - 2) begin
        fail($sformatf("unit %0d: copy of round %h on mac_tx %0d cycles after its reply, so it was read after the reply was accepted",
                       unit, index, first_cycle - previous_accept_cycle[unit]));
      end
      if (retry_timing_check && tx_stall_cycle < previous_tx_cycle[unit]
          && previous_accept_cycle[unit] - previous_tx_cycle[unit] + retry_slack < cfg_timeout + RETRY_SEND_DELAY) begin
        fail($sformatf("unit %0d retransmitted round %h although its reply came %0d cycles after the request",
                       unit, index, previous_accept_cycle[unit] - previous_tx_cycle[unit]));
      end
      previous_tx_cycle[unit] = first_cycle;
      if (!reply_once) begin
        replies.push_back(make_reply(unit, index, previous_sequence[unit],
                                     cycle + draw_between(DRAW_SWITCH, reply_latency_min, reply_latency_max)));
      end
    end else if (unit_done[unit]) begin
      fail($sformatf("unit %0d request %s after the unit finished", unit, describe(kind, index, next, scale, seq)));
    end else begin
      fail($sformatf("unit %0d request %s does not match its round (index %h seq %0d)", unit,
                     describe(kind, index, next, scale, seq), 24'(unit_expected[unit]), unit_sequence[unit]));
    end
  endtask

  // Replies

  function automatic void reply_arrived(input reply_t reply);
    int unsigned unit;
    // Between a stop and the engine going idle a reply may still be taken
    if (!job_active) return;
    replies_counted++;
    unit = reply.unit;
    if (reply.bogus) begin
      drops_expected++;
      drops_by_kind[reply.bogus_kind]++;
      return;
    end
    if (unit_done[unit] || !round_open[unit] || reply.index != 24'(unit_expected[unit])
        || reply.seq != 8'(unit_sequence[unit])) begin
      drops_expected++;
      drops_by_kind[unit_done[unit] ? DROP_FINISHED : DROP_REPEAT]++;
      return;
    end
    if (aim_replies) begin
      int offset;
      offset = int'(cycle - round_first_cycle[unit]) - int'(effective_timeout() + RETRY_SEND_DELAY) - AIM_BASE;
      if (offset < 0) offset = 0;
      if (offset >= AIM_BINS) offset = AIM_BINS - 1;
      previous_offset[unit] = offset;
      aim_rounds[offset]++;
      if (transmissions[unit] > 1) aim_copies_before[offset]++;
    end
    stale_allowed[unit] = 1;
    previous_index[unit] = unit_expected[unit];
    previous_sequence[unit] = unit_sequence[unit];
    previous_kind[unit] = round_kind[unit];
    previous_next[unit] = round_next[unit];
    previous_scale[unit] = round_scale[unit];
    previous_tx_cycle[unit] = last_tx_cycle[unit];
    previous_transmissions[unit] = transmissions[unit];
    previous_accept_cycle[unit] = cycle;
    if (reply.kind) begin
      result_queue[unit].push_back('{index: reply.index, scale: reply.scale, data: reply.data});
      pending_results[unit]++;
    end
    if (round_kind[unit]) freed[unit]++;
    unit_expected[unit] = reply.gnext;
    unit_sequence[unit] = (unit_sequence[unit] + 1) & 255;
    round_open[unit] = 0;
    transmissions[unit] = 0;
    rounds_done[unit]++;
    if (reply.gnext == NONE) unit_done[unit] = 1;
    accept_seen[unit] = 1;
    last_accept_cycle[unit] = cycle;
  endfunction

  // mac_tx sink

  bit tx_in_packet = 0;
  logic [97:0] tx_header = '0;
  logic [511:0] tx_first_beat = '0;
  longint tx_first_cycle = 0;
  int tx_epoch = 0;
  int tx_phase_left = 0;
  bit tx_phase_on = 1;

  always @(posedge clk) begin
    if (tx_epoch != core_reset_epoch) begin
      tx_epoch = core_reset_epoch;
      tx_in_packet = 0;
    end
    if (cycle < ACTIVITY_CYCLES) tx_activity[cycle] = mac_tx_tvalid && mac_tx_tready;
    if (mac_tx_tvalid && mac_tx_tready && !core_reset_low) begin
      if (!tx_in_packet) begin
        if (!mac_tx_tuser[0]) begin
          fail("mac_tx beat without the first-beat flag outside a request");
        end else if (mac_tx_tuser[1]) begin
          if (mac_tx_tlast) fail("mac_tx block request of one beat");
          tx_in_packet = 1;
          tx_header = mac_tx_tuser;
          tx_first_beat = mac_tx_tdata;
          tx_first_cycle = cycle;
        end else begin
          if (!mac_tx_tlast) fail("mac_tx empty request longer than one beat");
          if (mac_tx_tdata != '0) fail("mac_tx empty request with nonzero data");
          handle_request(mac_tx_tuser, '0, cycle);
        end
      end else begin
        if (mac_tx_tuser[0]) fail("mac_tx request cut short: a new request began before beat 1");
        else if (mac_tx_tuser[97:1] != tx_header[97:1]) fail("mac_tx header changed between beats");
        if (!mac_tx_tlast) fail("mac_tx block request without tlast on beat 1");
        tx_in_packet = 0;
        handle_request(tx_header, {mac_tx_tdata, tx_first_beat}, tx_first_cycle);
      end
    end

    if (tx_on_max > 0) begin
      if (tx_phase_left == 0) begin
        tx_phase_on = !tx_phase_on;
        tx_phase_left = tx_phase_on ? draw_between(DRAW_TX_READY, 1, tx_on_max)
                                    : draw_between(DRAW_TX_READY, 1, tx_off_max);
      end
      tx_phase_left--;
    end else begin
      tx_phase_on = draw(DRAW_TX_READY, 100) < tx_ready_percent;
    end
    tx_mid_packet = tx_hold_mid_packet && (tx_mid_packet || tx_in_packet);
    if (tx_force_low || tx_mid_packet || !tx_phase_on) tx_stall_cycle = cycle;
    mac_tx_tready <= tx_phase_on && !tx_force_low && !tx_mid_packet;

    // A round left without an answer must be sent again once RETRY_TIMEOUT has passed
    if (retry_late_check && job_active && !job_stopping) begin
      for (int unit = 0; unit < UNITS; unit++) begin
        if (round_open[unit] && transmissions[unit] < 1 + cfg_limit
            && cycle > last_tx_cycle[unit] + effective_timeout() + RETRY_SEND_DELAY + retry_late_slack
            && late_reported[unit] != last_tx_cycle[unit]) begin
          fail($sformatf("unit %0d: round %h not sent again %0d cycles after its last send, RETRY_TIMEOUT is %0d",
                         unit, unit_expected[unit], cycle - last_tx_cycle[unit], cfg_timeout));
          late_reported[unit] = last_tx_cycle[unit];
        end
      end
    end
  end

  // mac_rx driver

  bit rx_presenting = 0;
  int rx_resume_epoch = 0;
  int unsigned rx_beat = 0;

  function automatic int pick_reply();
    int chosen;
    chosen = -1;
    foreach (replies[position]) begin
      if (replies[position].due <= cycle && (chosen < 0 || replies[position].due < replies[chosen].due)) begin
        chosen = position;
      end
    end
    return chosen;
  endfunction

  always @(posedge clk) begin
    int chosen;
    if (inject_enabled > 0) begin
      add_injected(DROP_REPEAT);
      inject_enabled--;
    end else if (inject_outside > 0) begin
      add_injected(DROP_OUT_OF_RANGE);
      inject_outside--;
    end else if (inject_disabled > 0) begin
      if (disabled_unit != NO_UNIT) add_injected(DROP_DISABLED_UNIT);
      inject_disabled--;
    end else if (inject_burst > 0) begin
      if (disabled_unit != NO_UNIT) add_injected(DROP_DISABLED_UNIT, 1);
      inject_burst--;
    end
    if (rx_presenting && mac_rx_tready) begin
      if (rx_resume_epoch != core_reset_epoch) begin
        rx_resume_epoch = core_reset_epoch;
        rx_resume_cycle = cycle;
      end
      if (rx_beat == 0) begin
        if (rx_reply.exact && job_active && !job_stopping) begin
          exact_replies++;
          if (cycle != rx_reply.due + ((bench_fault == "reply_late" && exact_replies == 100) ? 2 : 1)) begin
            fail($sformatf("reply of unit %0d for index %h taken on mac_rx %0d cycles late, so the latency is not kept",
                           rx_reply.unit, rx_reply.index, cycle - rx_reply.due - 1));
          end
        end
        reply_arrived(rx_reply);
      end
      rx_presenting = 0;
      if (rx_beat == 0 && rx_reply.kind) rx_beat = 1;
      else rx_busy = 0;
    end
    if (rx_drop_pending) replies.delete();
    if (!rx_presenting) begin
      if (!rx_busy && !rx_hold) begin
        chosen = pick_reply();
        if (chosen >= 0) begin
          rx_reply = replies[chosen];
          replies.delete(chosen);
          rx_busy = 1;
          rx_beat = 0;
        end
      end
      if (rx_busy && !(rx_beat == 1 && (rx_hold_mid_reply || draw(DRAW_SWITCH, 100) < rx_gap_percent))) begin
        mac_rx_tdata <= (rx_beat == 0) ? rx_reply.data[511:0] : rx_reply.data[1023:512];
        mac_rx_tuser <= {rx_reply.seq, rx_reply.scale, rx_reply.gnext, rx_reply.index, rx_reply.agg,
                         rx_reply.kind, rx_beat == 0};
        mac_rx_tlast <= (rx_beat == 1) || !rx_reply.kind;
        rx_presenting = 1;
      end
    end
    mac_rx_tvalid <= rx_presenting;
    rx_mid_reply = rx_busy && rx_beat == 1 && !rx_presenting;
    rx_replies_waiting = replies.size();
  end

endmodule
