// Monitor of the slices' ports and the top's stream selects, and the bench that adds it
//
// Every input is sampled at the rising edge, before that edge's updates, so
// a value seen at edge k is the one a register captures at k. With a grant
// seen at the slice at edge G, the slice launches the first beat at G + 1
// and the top's first register captures it at G + 2.
module are_tb_ports
  import are_tb_pkg::*;
#(
  parameter int GRANT_TO_BEAT = 2,
  parameter int PORT_TO_MAC = 4,
  parameter int RX_NORTH = 4,
  parameter int RX_SOUTH = 3,
  parameter int SLICE_BOUND = 6
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [7:0]       cfg_run,
  input  logic [7:0]       fill_early,
  input  logic [7:0]       fill_valid,
  input  logic [7:0][4:0]  fill_unit,
  input  logic [7:0]       rx_valid,
  input  logic [7:0]       rx_first,
  input  logic [7:0][4:0]  rx_unit,
  input  logic [7:0][23:0] rx_index,
  input  logic [7:0][23:0] rx_gnext,
  input  logic [7:0][7:0]  rx_seq,
  input  logic [7:0]       tx_offer,
  input  logic [7:0]       tx_offer_single,
  input  logic [7:0]       tx_grant,
  input  logic [7:0]       wb_offer,
  input  logic [7:0]       wb_grant,
  input  logic [7:0]       out_valid,
  input  logic [7:0]       out_writeback,
  input  logic [7:0]       out_first,
  input  logic [7:0]       out_last,
  input  logic [7:0]       out_kind,
  input  logic [7:0][4:0]  out_unit,
  input  logic [7:0][23:0] out_index,
  input  logic [7:0][23:0] out_next,
  input  logic [7:0][7:0]  out_scale,
  input  logic [7:0][7:0]  out_seq,
  input  logic [7:0][511:0] out_data,
  input  logic [7:0]       tx_select,
  input  logic [7:0]       wb_select,
  input  logic             mac_tx_tvalid,
  input  logic             mac_tx_tready,
  input  logic             mac_tx_tlast,
  input  logic [97:0]      mac_tx_tuser,
  input  logic [511:0]     mac_tx_tdata,
  input  logic             writeback_tvalid,
  input  logic             writeback_tready,
  input  logic             writeback_tlast,
  input  logic [39:0]      writeback_tuser,
  input  logic [511:0]     writeback_tdata,
  input  logic             mac_rx_tvalid,
  input  logic             mac_rx_tready,
  input  logic [81:0]      mac_rx_tuser
);

  localparam int N = UNITS_PER_SLICE;
  localparam int AHEAD = 8;
  // Longer than the longest mac_tx stall of any run, because a beat that
  // waits past the history can no longer be judged
  localparam int HISTORY = 16384;
  // Beats behind each port as the plan sizes them, and the room of a sent
  // beat taken back three edges after the MAC took it, one later than the
  // plan, so that a slot is called free only when it surely is
  localparam int TX_ROOM = 10;
  localparam int WB_ROOM = 8;
  localparam int ROOM_RETURN = 3;
  localparam int AGED = 32;
  // A grant decided at edge e puts its first beat on mac_tx at e + 7
  localparam int DECISION_TO_MAC = GRANT_TO_BEAT + PORT_TO_MAC + 1;
  // Cycles after a core reset before the ports are judged again
  localparam int SETTLE = 16;

  localparam int CAUSE_NONE = 0;
  localparam int CAUSE_DRY = 1;
  localparam int CAUSE_YIELDED = 2;
  localparam int CAUSE_OTHER = 3;
  // No grant and no second beat to wait for, but the room not surely free
  localparam int CAUSE_ROOM = 4;

  typedef struct {
    longint sample;
    bit single;
    longint number;
  } offer_t;

  typedef struct {
    longint captured;
    int slice;
    bit first;
    bit last;
    bit kind;
    logic [4:0] unit;
    logic [23:0] index;
    logic [23:0] next;
    logic [7:0] scale;
    logic [7:0] seq;
    logic [511:0] data;
  } beat_t;

  typedef struct {
    longint sample;
    logic [4:0] unit;
    logic [23:0] index;
    logic [7:0] seq;
  } reply_t;

  // Held offers: tx_waiting at the arbiter, tx_granted until the first beat
  offer_t tx_waiting [SLICES][$];
  offer_t tx_granted [SLICES][$];
  longint offers_made [SLICES];
  bit wb_held [SLICES];
  longint wb_offer_sample [SLICES];
  int wb_granted [SLICES];

  // Beats the grants put on each port, by cycle
  bit slot_valid [SLICES][AHEAD];
  bit slot_writeback [SLICES][AHEAD];
  bit slot_first [SLICES][AHEAD];
  bit slot_last [SLICES][AHEAD];
  longint slot_offer [SLICES][AHEAD];
  longint slot_offered [SLICES][AHEAD];
  longint slot_granted [SLICES][AHEAD];

  beat_t tx_beats [$];
  beat_t wb_beats [$];
  reply_t rx_replies [SLICES][$];
  bit tx_ready_history [HISTORY];
  int tx_sent_history [HISTORY];
  int wb_sent_history [HISTORY];
  longint tx_taken_last = -1;
  longint tx_granted_beats = 0;
  longint tx_sent_beats = 0;
  longint wb_granted_beats = 0;
  longint wb_sent_beats = 0;

  // Rounds of each unit, for the slice's part of the latency
  logic [23:0] sent_index [UNITS];
  logic [7:0] sent_seq [UNITS];
  bit sent_valid [UNITS];
  longint reply_sample [UNITS];
  logic [7:0] reply_seq [UNITS];
  longint reply_offers [SLICES * N];
  // Whether the slice held a transmit offer, not yet granted, when the reply arrived
  bit reply_held [UNITS];
  bit reply_known [UNITS];
  // Last cycle in which the DMA model delivered a block of each unit
  int unsigned position_seen [UNITS];
  longint position_sample [UNITS];
  longint unit_fill_sample [UNITS];
  longint fill_sample [SLICES];
  // Transmit grants seen at each slice, the last and the one before it
  longint grant_sample [SLICES];
  longint grant_before [SLICES];
  // Last cycle in which a slice's result slots may all have been in use, from
  // the rounds open and the results not yet written back as the models see them
  longint slots_short_sample [SLICES];
  longint wb_low_sample = 0;
  // Whether the transmit arbiter had nothing but the slice's offer to decide on, by decision edge
  bit arbiter_free [SLICES][HISTORY];
  bit early_history [SLICES][3];

  // The previous sample, for the arbiters' decision seen at this one
  int prev_waiting [SLICES];
  bit prev_wire [SLICES];
  bit prev_wb_held [SLICES];
  longint prev_wb_age [SLICES];
  bit prev_wb_grant [SLICES];
  bit prev_two_beats [SLICES];
  int prev_held [SLICES];
  bit prev_run [SLICES];
  longint last_tx_grant = 0;

  // Figures
  int rx_worst [2] = '{default: 0};
  int rx_samples = 0;
  int slice_worst = 0;
  int slice_samples = 0;
  int held_samples = 0;
  int mac_worst = 0;
  int mac_samples = 0;
  int mac_shorter = 0;
  int select_checks = 0;
  byte lost_cause [ACTIVITY_CYCLES];
  int settle = SETTLE;
  bit reported = 0;
  int unsigned idle_reads_seen = 0;

  // A fault put in by hand, to see each check fail once: +port_fault=NAME
  string port_fault = "";

  initial begin
    monitor_present = 1;
    if (!$value$plusargs("port_fault=%s", port_fault)) port_fault = "";
    if (port_fault != "") $display("port monitor: fault %s put into what it reads", port_fault);
    for (int moment = 0; moment < ACTIVITY_CYCLES; moment++) lost_cause[moment] = CAUSE_NONE;
    clear();
  end

  function automatic void clear();
    for (int s = 0; s < SLICES; s++) begin
      tx_waiting[s].delete();
      tx_granted[s].delete();
      rx_replies[s].delete();
      offers_made[s] = 0;
      wb_held[s] = 0;
      wb_offer_sample[s] = 0;
      wb_granted[s] = 0;
      fill_sample[s] = -1000;
      grant_sample[s] = -1000;
      grant_before[s] = -1000;
      slots_short_sample[s] = -1000;
      prev_waiting[s] = 0;
      prev_wire[s] = 0;
      prev_wb_held[s] = 0;
      prev_wb_age[s] = 0;
      prev_wb_grant[s] = 0;
      prev_two_beats[s] = 0;
      prev_held[s] = 0;
      prev_run[s] = 0;
      for (int ahead = 0; ahead < AHEAD; ahead++) slot_valid[s][ahead] = 0;
      for (int stage = 0; stage < 3; stage++) early_history[s][stage] = 0;
    end
    for (int unit = 0; unit < UNITS; unit++) begin
      sent_valid[unit] = 0;
      reply_sample[unit] = -1;
      unit_fill_sample[unit] = -1000;
      position_seen[unit] = 0;
      position_sample[unit] = -1000;
    end
    tx_beats.delete();
    wb_beats.delete();
    tx_taken_last = -1;
    tx_granted_beats = 0;
    tx_sent_beats = 0;
    wb_granted_beats = 0;
    wb_sent_beats = 0;
    for (int moment = 0; moment < HISTORY; moment++) begin
      tx_sent_history[moment] = 0;
      wb_sent_history[moment] = 0;
      tx_ready_history[moment] = 0;
    end
  endfunction

  function automatic string carried(input bit valid, input bit writeback, input bit first, input bit last);
    string text;
    if (!valid) text = "no beat";
    else if (writeback) text = $sformatf("a write-back beat (first %b last %b)", first, last);
    else text = $sformatf("a transmit beat (first %b last %b)", first, last);
    return text;
  endfunction

  function automatic string where(input int s);
    return $sformatf("slice %0d", s);
  endfunction

  function automatic longint sent_until(input bit writeback, input longint moment);
    // Beats sent at samples up to moment, from the running totals and the history
    longint total;
    total = writeback ? wb_sent_beats : tx_sent_beats;
    for (longint later = moment + 1; later <= cycle; later++) begin
      total -= writeback ? wb_sent_history[later % HISTORY] : tx_sent_history[later % HISTORY];
    end
    return total;
  endfunction

  // Whether a unit could have been chosen for an offer: its reply accepted
  // in time, the entries that its request needs delivered well before, and
  // nothing at its slice that may hold a pick back
  function automatic bit unit_could_offer(input int unit, input longint latest_capture);
    int slice;
    slice = unit / N;
    if (reply_sample[unit] < 0 || reply_sample[unit] > latest_capture) return 0;
    if (unit_fill_sample[unit] > cycle - 24 || fill_sample[slice] > cycle - 6 || wb_low_sample > cycle - 256) return 0;
    // Entries delivered after the capture must also have been through the scan, the fill bus and the ring
    if (!reply_known[unit] && !(entries_delivered(unit) && position_sample[unit] < cycle - 32)) return 0;
    return slots_short_sample[slice] < cycle - 8;
  endfunction

  // Whether the entries that a unit's next request needs were delivered: its
  // head, and the entry after it for a block request (the specification's
  // round protocol), as the models see the stream now
  function automatic bit entries_delivered(input int unit);
    int unsigned expected;
    int unsigned head;
    expected = unit_expected[unit];
    if (unit_done[unit] || expected >= unit_length[unit]) return 0;
    head = engine_head[unit][expected];
    if (head == NONE) return final_delivered[unit];
    if (stream_position[unit] <= head) return 0;
    if (head != expected) return 1;
    if (engine_head[unit][head + 1] == NONE) return final_delivered[unit];
    return stream_position[unit] > engine_head[unit][head + 1];
  endfunction

  function automatic bit any_grant_other(input bit grants [SLICES], input int slice);
    for (int s = 0; s < SLICES; s++) begin
      if (s != slice && grants[s]) return 1;
    end
    return 0;
  endfunction

  always @(posedge clk) begin
    bit tx_grant_now [SLICES];
    bit wb_grant_now [SLICES];
    bit two_beats_now [SLICES];
    int tx_beats_granted;
    int wb_beats_granted;
    int tx_beats_now;
    int wb_beats_now;
    logic [7:0] seen_tx_select;
    logic [7:0] seen_wb_select;

    seen_tx_select = tx_select;
    seen_wb_select = wb_select;
    if (port_fault == "select" && cycle % 1000 == 999) seen_tx_select = seen_tx_select ^ 8'h10;

    if (!rst_n || core_reset_low) begin
      clear();
      settle = SETTLE;
    end else if (settle > 0) begin
      settle--;
      for (int s = 0; s < SLICES; s++) prev_run[s] = cfg_run[s];
    end else begin
      tx_beats_granted = 0;
      wb_beats_granted = 0;

      // Stream selects against the port
      for (int s = 0; s < SLICES; s++) begin
        if (seen_tx_select[s] != (out_valid[s] && !out_writeback[s])
            || seen_wb_select[s] != (out_valid[s] && out_writeback[s])) begin
          fail($sformatf("%s: tx_select %b and wb_select %b, the port carries %s", where(s), seen_tx_select[s],
                         seen_wb_select[s], carried(out_valid[s], out_writeback[s], out_first[s], out_last[s])));
        end
        select_checks++;
      end

      // Beats on each port against the grants that put them there
      tx_beats_now = 0;
      wb_beats_now = 0;
      for (int s = 0; s < SLICES; s++) begin
        int slot;
        slot = int'(cycle % AHEAD);
        if (out_valid[s] != slot_valid[s][slot]
            || (out_valid[s] && (out_writeback[s] != slot_writeback[s][slot] || out_first[s] != slot_first[s][slot]
                                 || out_last[s] != slot_last[s][slot]))) begin
          fail($sformatf("%s: port carries %s, the grants put %s there", where(s),
                         carried(out_valid[s], out_writeback[s], out_first[s], out_last[s]),
                         carried(slot_valid[s][slot], slot_writeback[s][slot], slot_first[s][slot], slot_last[s][slot])));
        end
        if (out_valid[s] && out_writeback[s] && (out_next[s] != 0 || out_seq[s] != 0 || out_kind[s] != 0)) begin
          fail($sformatf("%s: write-back beat with transmit fields not 0", where(s)));
        end
        if (out_valid[s]) begin
          beat_t beat;
          beat.captured = cycle;
          beat.slice = s;
          beat.first = out_first[s];
          beat.last = out_last[s];
          beat.kind = out_kind[s];
          beat.unit = out_unit[s];
          beat.index = out_index[s];
          beat.next = out_next[s];
          beat.scale = out_scale[s];
          beat.seq = out_seq[s];
          beat.data = out_data[s];
          if (port_fault == "beat_order" && cycle % 1000 == 7) beat.index = ~beat.index;
          if (out_writeback[s]) begin
            wb_beats.push_back(beat);
            wb_beats_now++;
          end else begin
            tx_beats.push_back(beat);
            tx_beats_now++;
            if (out_first[s] && slot_valid[s][slot]) begin
              int unit;
              unit = s * N + int'(out_unit[s]);
              // The slice's part of the latency, where nothing held the pick back.
              // A round whose slice held an ungranted offer when the reply
              // arrived is counted from that offer's grant, one cycle earlier
              // than its capture, since the slice offers again two edges after it.
              if (reply_sample[unit] >= 0 && out_seq[s] == reply_seq[unit] + 8'd1) begin
                longint offered;
                longint start;
                int path;
                offered = slot_offered[s][slot];
                start = reply_sample[unit];
                if (reply_held[unit] && grant_before[s] - 1 > start) start = grant_before[s] - 1;
                path = int'(cycle - start) + ((port_fault == "slice_latency") ? 1 : 0);
                if (slot_offer[s][slot] == reply_offers[unit] && reply_known[unit]
                    && slots_short_sample[s] < reply_sample[unit] - 2
                    && arbiter_free[s][offered % HISTORY]
                    && fill_sample[s] < reply_sample[unit] - 2 && unit_fill_sample[unit] < reply_sample[unit] - 24
                    && wb_low_sample < reply_sample[unit] - 256) begin
                  slice_samples++;
                  if (reply_held[unit]) held_samples++;
                  if (path > slice_worst) slice_worst = path;
                  if (path > SLICE_BOUND) begin
                    fail($sformatf("%s unit %0d: reply header captured at %0d, the offer before granted at %0d, next request offered at %0d, granted at %0d, first register at %0d: %0d cycles in the slice, the bound is %0d",
                                   where(s), out_unit[s], reply_sample[unit], grant_before[s], offered,
                                   slot_granted[s][slot], cycle, path, SLICE_BOUND));
                  end
                end
                reply_sample[unit] = -1;
              end
              sent_index[unit] = out_index[s];
              sent_seq[unit] = out_seq[s];
              sent_valid[unit] = 1;
            end
          end
        end
        if (slot_valid[s][slot] && !slot_writeback[s][slot] && slot_first[s][slot]) begin
          if (tx_granted[s].size() == 0) fail($sformatf("%s: transmit beat launched with no granted offer", where(s)));
          else void'(tx_granted[s].pop_front());
        end
        slot_valid[s][slot] = 0;
      end
      if (tx_beats_now > 1) fail($sformatf("%0d transmit beats captured in one cycle", tx_beats_now));
      if (wb_beats_now > 1) fail($sformatf("%0d write-back beats captured in one cycle", wb_beats_now));

      // mac_tx: each transmit beat at the first ready cycle from PORT_TO_MAC after its capture
      tx_ready_history[cycle % HISTORY] = mac_tx_tready;
      tx_sent_history[cycle % HISTORY] = mac_tx_tvalid && mac_tx_tready;
      if (mac_tx_tvalid && mac_tx_tready) begin
        tx_sent_beats++;
        if (tx_beats.size() == 0) begin
          fail("mac_tx beat that no slice port carried");
        end else begin
          beat_t beat;
          longint due;
          beat = tx_beats.pop_front();
          if (mac_tx_tuser[0] != beat.first || mac_tx_tlast != beat.last || mac_tx_tuser[1] != beat.kind
              || mac_tx_tuser[17:2] != cfg_agg_base + 16'(beat.slice * N) + 16'(beat.unit)
              || mac_tx_tuser[41:18] != beat.index || mac_tx_tuser[65:42] != beat.next
              || mac_tx_tuser[73:66] != beat.scale || mac_tx_tuser[81:74] != beat.seq || mac_tx_tdata != beat.data) begin
            fail($sformatf("mac_tx beat (aggregator %h index %h seq %0d) differs from the next transmit beat of the slice ports (%s unit %0d index %h seq %0d, captured at %0d)",
                           mac_tx_tuser[17:2], mac_tx_tuser[41:18], mac_tx_tuser[81:74], where(beat.slice), beat.unit,
                           beat.index, beat.seq, beat.captured));
          end
          due = beat.captured + PORT_TO_MAC - ((port_fault == "mac_latency") ? 1 : 0);
          if (tx_taken_last + 1 > due) due = tx_taken_last + 1;
          if (cycle - due >= HISTORY) begin
            fail($sformatf("%s: transmit beat captured at %0d reaches mac_tx at %0d, past the %0d cycles of the monitor's history",
                           where(beat.slice), beat.captured, cycle, HISTORY));
          end
          while (due < cycle && !tx_ready_history[due % HISTORY]) due++;
          if (cycle > due) begin
            fail($sformatf("%s: transmit beat captured at %0d reaches mac_tx at %0d, %0d cycles after the first ready cycle that the %0d-cycle path gives",
                           where(beat.slice), beat.captured, cycle, cycle - due, PORT_TO_MAC));
          end
          if (cycle < beat.captured + PORT_TO_MAC) mac_shorter++;
          if (due == beat.captured + PORT_TO_MAC && int'(cycle - beat.captured) > mac_worst) begin
            mac_worst = int'(cycle - beat.captured);
          end
          mac_samples++;
          tx_taken_last = cycle;
        end
      end

      // Write-back port: the beats of the slice ports in the order captured
      if (!writeback_tready) wb_low_sample = cycle;
      wb_sent_history[cycle % HISTORY] = writeback_tvalid && writeback_tready;
      if (writeback_tvalid && writeback_tready) begin
        wb_sent_beats++;
        if (wb_beats.size() == 0) begin
          fail("write-back beat that no slice port carried");
        end else begin
          beat_t beat;
          beat = wb_beats.pop_front();
          if (writeback_tlast != beat.last || writeback_tuser[7:0] != 8'(beat.slice * N) + 8'(beat.unit)
              || writeback_tuser[31:8] != beat.index || writeback_tuser[39:32] != beat.scale
              || writeback_tdata != beat.data) begin
            fail($sformatf("write-back beat of unit %0d index %h differs from the next write-back beat of the slice ports (%s unit %0d index %h)",
                           writeback_tuser[7:0], writeback_tuser[31:8], where(beat.slice), beat.unit, beat.index));
          end
        end
      end

      // mac_rx to each slice's input register
      if (mac_rx_tvalid && mac_rx_tready && mac_rx_tuser[0]) begin
        int unsigned unit;
        unit = 16'(mac_rx_tuser[17:2] - cfg_agg_base);
        if (unit < UNITS) begin
          rx_replies[unit / N].push_back('{sample: cycle, unit: 5'(unit % N), index: mac_rx_tuser[41:18],
                                          seq: mac_rx_tuser[81:74]});
        end
      end
      for (int s = 0; s < SLICES; s++) begin
        while (rx_replies[s].size() > 0 && rx_replies[s][0].sample < cycle - 16) void'(rx_replies[s].pop_front());
        if (rx_valid[s] && rx_first[s]) begin
          int bound;
          int unit;
          bit found;
          reply_t reply;
          bound = (s < 2) ? RX_NORTH : RX_SOUTH;
          found = 0;
          while (!found && rx_replies[s].size() > 0) begin
            reply = rx_replies[s].pop_front();
            found = reply.unit == rx_unit[s] && reply.index == rx_index[s] && reply.seq == rx_seq[s];
          end
          if (!found) begin
            fail($sformatf("%s: reply for unit %0d index %h at the slice with none such on mac_rx", where(s),
                           rx_unit[s], rx_index[s]));
          end else begin
            int latency;
            latency = int'(cycle - reply.sample);
            if (port_fault == "rx_latency") latency++;
            rx_samples++;
            if (latency > rx_worst[s < 2 ? 0 : 1]) rx_worst[s < 2 ? 0 : 1] = latency;
            if (latency > bound) begin
              fail($sformatf("%s: reply for unit %0d taken on mac_rx at %0d reaches the slice's input register at %0d, %0d cycles against %0d",
                             where(s), rx_unit[s], reply.sample, cycle, latency, bound));
            end
          end
          unit = s * N + int'(rx_unit[s]);
          if (rx_unit[s] < N && sent_valid[unit] && rx_index[s] == sent_index[unit] && rx_seq[s] == sent_seq[unit]
              && rx_gnext[s] != NONE && reply_sample[unit] < 0) begin
            reply_sample[unit] = cycle;
            reply_seq[unit] = rx_seq[s];
            reply_offers[unit] = offers_made[s];
            // A grant seen now is captured now, so its offer no longer holds the slice
            reply_held[unit] = tx_waiting[s].size() > int'(tx_grant[s]);
            reply_known[unit] = entries_delivered(unit) && unit_fill_sample[unit] < cycle - 24;
          end
        end
      end

      for (int unit = 0; unit < UNITS; unit++) begin
        if (stream_position[unit] != position_seen[unit]) begin
          position_seen[unit] = stream_position[unit];
          position_sample[unit] = cycle;
        end
      end
      for (int s = 0; s < SLICES; s++) begin
        int used;
        // Requests chosen and not yet on mac_tx hold a slot that the models do not see yet
        used = 4;
        for (int unit = s * N; unit < (s + 1) * N; unit++) used += pending_results[unit] + round_open[unit];
        if (used >= RESULT_SLOTS - 2) slots_short_sample[s] = cycle;
      end

      // Early fill marks: every fill beat two cycles behind one
      for (int s = 0; s < SLICES; s++) begin
        bit marked;
        marked = early_history[s][1];
        if (port_fault == "early" && cycle % 1000 == 500 && fill_valid[s]) marked = 0;
        if (fill_valid[s] && !marked) fail($sformatf("%s: fill beat with no early mark two cycles before", where(s)));
        if (marked && !fill_valid[s]) early_unfollowed[s]++;
        early_history[s][1] = early_history[s][0];
        early_history[s][0] = fill_early[s];
        if (fill_valid[s] || fill_early[s]) fill_sample[s] = cycle;
        if (fill_valid[s] && fill_unit[s] < N) unit_fill_sample[s * N + int'(fill_unit[s])] = cycle;
      end

      // Grants, decided at the edge before this one from the offers held then
      for (int s = 0; s < SLICES; s++) begin
        tx_grant_now[s] = tx_grant[s];
        wb_grant_now[s] = wb_grant[s];
        two_beats_now[s] = 0;
        if (tx_grant[s]) begin
          if (tx_waiting[s].size() == 0) begin
            fail($sformatf("%s: transmit grant with no offer held", where(s)));
          end else begin
            offer_t offer;
            int first;
            offer = tx_waiting[s].pop_front();
            two_beats_now[s] = !offer.single;
            tx_granted[s].push_back(offer);
            first = int'((cycle + GRANT_TO_BEAT) % AHEAD);
            for (int beat = 0; beat < (offer.single ? 1 : 2); beat++) begin
              int slot;
              slot = (first + beat) % AHEAD;
              if (slot_valid[s][slot]) fail($sformatf("%s: a transmit grant puts a second beat on the port in cycle %0d", where(s), cycle + GRANT_TO_BEAT + beat));
              slot_valid[s][slot] = 1;
              slot_writeback[s][slot] = 0;
              slot_first[s][slot] = beat == 0;
              slot_last[s][slot] = offer.single || beat == 1;
              slot_offer[s][slot] = offer.number;
              slot_offered[s][slot] = offer.sample;
              slot_granted[s][slot] = cycle;
            end
            tx_beats_granted += offer.single ? 1 : 2;
            last_tx_grant = cycle;
            grant_before[s] = grant_sample[s];
            grant_sample[s] = cycle;
          end
        end
        if (wb_grant[s]) begin
          int first;
          if (!wb_held[s]) fail($sformatf("%s: write-back grant with no offer held", where(s)));
          wb_held[s] = 0;
          first = int'((cycle + GRANT_TO_BEAT) % AHEAD);
          for (int beat = 0; beat < 2; beat++) begin
            int slot;
            slot = (first + beat) % AHEAD;
            if (slot_valid[s][slot]) fail($sformatf("%s: a write-back grant puts a second beat on the port in cycle %0d", where(s), cycle + GRANT_TO_BEAT + beat));
            slot_valid[s][slot] = 1;
            slot_writeback[s][slot] = 1;
            slot_first[s][slot] = beat == 0;
            slot_last[s][slot] = beat == 1;
          end
          wb_beats_granted += 2;
        end
      end

      // The arbitration rules, for the decision seen now
      begin
        bit other_two_beats;
        bit other_holds;
        bit other_waiting;
        bit holding;
        bit wb_room;
        bit tx_room;
        bit any_offer;
        bit all_yield;
        bit any_could;
        bit any_grant;
        bit all_run;
        int cause;
        holding = 0;
        any_offer = 0;
        any_grant = 0;
        all_yield = 1;
        all_run = 1;
        for (int s = 0; s < SLICES; s++) begin
          holding = holding || prev_two_beats[s];
          any_grant = any_grant || tx_grant_now[s];
          all_run = all_run && prev_run[s] && cfg_run[s];
        end
        // Room before this decision, counted pessimistically
        tx_room = tx_granted_beats - sent_until(0, cycle - 1 - ROOM_RETURN) <= TX_ROOM - 2;
        wb_room = wb_granted_beats - sent_until(1, cycle - 1 - ROOM_RETURN) <= WB_ROOM - 4;
        tx_granted_beats += tx_beats_granted;
        wb_granted_beats += wb_beats_granted;
        for (int s = 0; s < SLICES; s++) begin
          other_two_beats = 0;
          other_holds = 0;
          other_waiting = 0;
          for (int t = 0; t < SLICES; t++) begin
            if (t == s) continue;
            if (two_beats_now[t]) other_two_beats = 1;
            if (prev_waiting[t] > 0) other_waiting = 1;
            if (prev_waiting[t] - int'(tx_grant_now[t]) > 0) other_holds = 1;
          end
          if (wb_grant_now[s] && tx_grant_now[s]) fail($sformatf("%s: W1, write-back and transmit grants in one cycle", where(s)));
          if (wb_grant_now[s] && (prev_two_beats[s] || port_fault == "w1")) fail($sformatf("%s: W1, write-back grant one cycle after a two-beat transmit grant", where(s)));
          if (tx_grant_now[s] && (prev_wb_grant[s] || port_fault == "t1")) fail($sformatf("%s: T1, transmit grant one cycle after a write-back grant", where(s)));
          if (tx_grant_now[s] && prev_wb_held[s] && (prev_wb_age[s] > AGED || port_fault == "t2") && wb_room) begin
            fail($sformatf("%s: T2, transmit grant while the write-back offer has waited %0d cycles with room behind it",
                           where(s), prev_wb_age[s]));
          end
          if (wb_grant_now[s] && prev_waiting[s] > 0
              && ((!other_two_beats && !other_holds && prev_wb_age[s] < AGED - 1) || port_fault == "w2")) begin
            fail($sformatf("%s: W2, write-back grant to a slice with a transmit offer, no two-beat transmit grant beside it, no other slice's offer and its own offer %0d cycles old",
                           where(s), prev_wb_age[s]));
          end

          // Cases
          if (prev_wb_grant[s] && prev_waiting[s] > 0 && !tx_grant_now[s]) arbitration_cases[CASE_T1]++;
          if (prev_wb_held[s] && prev_wb_age[s] >= AGED && prev_waiting[s] > 0 && !tx_grant_now[s]) arbitration_cases[CASE_T2]++;
          if (prev_wb_held[s] && (tx_grant_now[s] || prev_two_beats[s]) && !wb_grant_now[s]) arbitration_cases[CASE_W1]++;
          if (prev_wb_held[s] && prev_waiting[s] > 0 && !wb_grant_now[s] && !tx_grant_now[s] && !prev_two_beats[s]
              && !other_two_beats && !other_holds && prev_wb_age[s] < AGED - 1) begin
            arbitration_cases[CASE_W2_HELD]++;
            if (prev_wire[s] && prev_waiting[s] == 1) arbitration_cases[CASE_A4]++;
          end
          if (wb_grant_now[s] && prev_waiting[s] > 0) begin
            if (other_two_beats) arbitration_cases[CASE_W2_TWO_BEATS]++;
            if (other_holds) arbitration_cases[CASE_W2_OTHER_SLICE]++;
            if (prev_wb_age[s] >= AGED) arbitration_cases[CASE_W2_AGED]++;
          end
          if (prev_wb_held[s] && prev_wb_age[s] == AGED && port_fault != "cases") arbitration_cases[CASE_AGED]++;

          // Nothing for the arbiter to weigh against the slice's own offer
          arbiter_free[s][(cycle - 1) % HISTORY] = !holding && tx_room && !prev_wb_grant[s]
                                                   && !(prev_wb_held[s] && prev_wb_age[s] >= AGED - 1)
                                                   && !other_waiting && !any_grant_other(tx_grant_now, s);
          if (prev_waiting[s] > 0) begin
            any_offer = 1;
            if (!(prev_wb_grant[s] || (prev_wb_held[s] && prev_wb_age[s] >= AGED - 1))) all_yield = 0;
          end
        end

        // Lost grant slots, while every slice runs
        any_could = 0;
        for (int s = 0; s < SLICES; s++) begin
          int ready;
          ready = 0;
          for (int unit = s * N; unit < (s + 1) * N; unit++) ready += unit_could_offer(unit, cycle - 5);
          // A slice offers again two edges after its last grant at the soonest, so
          // one whose offer was granted since then could not have offered here
          if (ready > 0 && prev_held[s] == 0) any_could = 1;
        end
        cause = CAUSE_NONE;
        // With no offer held the slot is lost whatever the room, so the room
        // is weighed only where an offer went without a grant
        if (all_run && job_active && !job_stopping && !any_grant && !holding) begin
          if (!any_offer) cause = (any_could || port_fault == "lost") ? CAUSE_OTHER : CAUSE_DRY;
          else if (!tx_room) cause = CAUSE_ROOM;
          else cause = all_yield ? CAUSE_YIELDED : CAUSE_OTHER;
        end
        if (cycle - 1 < ACTIVITY_CYCLES && cycle > 0) lost_cause[cycle - 1] = byte'(cause);
      end

      // Offers arriving now, which the arbiters may grant at this edge
      for (int s = 0; s < SLICES; s++) begin
        int held;
        held = tx_waiting[s].size() + tx_granted[s].size();
        if (tx_offer[s]) begin
          if (held >= ((port_fault == "offers") ? 0 : 1)) begin
            fail($sformatf("%s: a transmit offer while the last one is ungranted or was granted less than two cycles before", where(s)));
          end
          tx_waiting[s].push_back('{sample: cycle, single: tx_offer_single[s], number: offers_made[s]});
          offers_made[s]++;
          held++;
        end
        if (wb_offer[s]) begin
          if (wb_held[s]) fail($sformatf("%s: a second write-back offer while one is held", where(s)));
          wb_held[s] = 1;
          wb_offer_sample[s] = cycle;
        end

        // The stop as each slice sees it
        if (prev_run[s] && !cfg_run[s]) begin
          if (tx_waiting[s].size() > 0 && port_fault != "stop") stop_slices_holding++;
          if (tx_waiting[s].size() > 0 && last_tx_grant < cycle - 16) stop_slices_room_out++;
        end

        prev_waiting[s] = tx_waiting[s].size();
        prev_wire[s] = tx_offer[s];
        prev_wb_held[s] = wb_held[s];
        prev_wb_age[s] = cycle - wb_offer_sample[s];
        prev_wb_grant[s] = wb_grant_now[s];
        prev_two_beats[s] = two_beats_now[s];
        prev_held[s] = held;
        prev_run[s] = cfg_run[s];
      end
    end

    // Idle: no offer held and every granted beat gone
    if (idle_reads != idle_reads_seen) begin
      idle_reads_seen = idle_reads;
      for (int s = 0; s < SLICES; s++) begin
        if (tx_waiting[s].size() + tx_granted[s].size() > 0 || wb_held[s] || (port_fault == "idle" && s == 3)) begin
          fail($sformatf("%s: engine reads idle with %0d transmit and %0d write-back offers held", where(s),
                         tx_waiting[s].size() + tx_granted[s].size(), wb_held[s]));
        end
      end
      if (tx_beats.size() > 0 || wb_beats.size() > 0) begin
        fail($sformatf("engine reads idle with %0d transmit and %0d write-back beats granted and not sent",
                       tx_beats.size(), wb_beats.size()));
      end
    end

    if (window_set && !reported) begin
      int counts [5];
      reported = 1;
      counts = '{default: 0};
      for (longint moment = window_first - DECISION_TO_MAC; moment < window_last - DECISION_TO_MAC; moment++) begin
        counts[lost_cause[moment]]++;
      end
      $display("lost grant slots in the window: %0d dry, %0d yielded to write-back, %0d of any other cause",
               counts[CAUSE_DRY], counts[CAUSE_YIELDED], counts[CAUSE_OTHER]);
      $display("cycles of the window with an offer held and no transmit grant, the room behind mac_tx not surely free: %0d",
               counts[CAUSE_ROOM]);
      for (longint moment = window_first - DECISION_TO_MAC; moment < window_last - DECISION_TO_MAC; moment++) begin
        if (lost_cause[moment] == CAUSE_OTHER) begin
          fail($sformatf("lost grant slot of no listed cause at edge %0d", moment));
        end
      end
    end
  end

  final begin
    $display("port monitor: mac_rx to slice %0d (slices 0 and 1) and %0d (2 to 7) at worst over %0d replies; slice %0d at worst over %0d unhindered rounds (%0d of them after an earlier offer's grant); slice port to mac_tx %0d over %0d beats; %0d select checks",
             rx_worst[0], rx_worst[1], rx_samples, slice_worst, slice_samples, held_samples, mac_worst, mac_samples, select_checks);
  end

endmodule

// The top-level bench with the port monitor on every slice, which reaches
// inside the design and therefore stands outside the bench that sign-off runs
module are_tb_monitored;
  import are_tb_pkg::*;

  are_tb bench ();

  // The word that the core answers a register read with
  always @(bench.dut.u_control.hold_word) held_word = bench.dut.u_control.hold_word;

  logic [7:0]        cfg_run;
  logic [7:0]        fill_early;
  logic [7:0]        fill_valid;
  logic [7:0][4:0]   fill_unit;
  logic [7:0]        rx_valid;
  logic [7:0]        rx_first;
  logic [7:0][4:0]   rx_unit;
  logic [7:0][23:0]  rx_index;
  logic [7:0][23:0]  rx_gnext;
  logic [7:0][7:0]   rx_seq;
  logic [7:0]        tx_offer;
  logic [7:0]        tx_offer_single;
  logic [7:0]        tx_grant;
  logic [7:0]        wb_offer;
  logic [7:0]        wb_grant;
  logic [7:0]        out_valid;
  logic [7:0]        out_writeback;
  logic [7:0]        out_first;
  logic [7:0]        out_last;
  logic [7:0]        out_kind;
  logic [7:0][4:0]   out_unit;
  logic [7:0][23:0]  out_index;
  logic [7:0][23:0]  out_next;
  logic [7:0][7:0]   out_scale;
  logic [7:0][7:0]   out_seq;
  logic [7:0][511:0] out_data;

  for (genvar s = 0; s < 8; s++) begin : g_slice
    assign cfg_run[s] = bench.dut.g_slice[s].u_slice.cfg_run;
    assign fill_early[s] = bench.dut.g_slice[s].u_slice.fill_early;
    assign fill_valid[s] = bench.dut.g_slice[s].u_slice.fill_valid;
    assign fill_unit[s] = bench.dut.g_slice[s].u_slice.fill_unit;
    assign rx_valid[s] = bench.dut.g_slice[s].u_slice.rx_valid;
    assign rx_first[s] = bench.dut.g_slice[s].u_slice.rx_first;
    assign rx_unit[s] = bench.dut.g_slice[s].u_slice.rx_unit;
    assign rx_index[s] = bench.dut.g_slice[s].u_slice.rx_index;
    assign rx_gnext[s] = bench.dut.g_slice[s].u_slice.rx_gnext;
    assign rx_seq[s] = bench.dut.g_slice[s].u_slice.rx_seq;
    assign tx_offer[s] = bench.dut.g_slice[s].u_slice.tx_offer;
    assign tx_offer_single[s] = bench.dut.g_slice[s].u_slice.tx_offer_single;
    assign tx_grant[s] = bench.dut.g_slice[s].u_slice.tx_grant;
    assign wb_offer[s] = bench.dut.g_slice[s].u_slice.wb_offer;
    assign wb_grant[s] = bench.dut.g_slice[s].u_slice.wb_grant;
    assign out_valid[s] = bench.dut.g_slice[s].u_slice.out_valid;
    assign out_writeback[s] = bench.dut.g_slice[s].u_slice.out_writeback;
    assign out_first[s] = bench.dut.g_slice[s].u_slice.out_first;
    assign out_last[s] = bench.dut.g_slice[s].u_slice.out_last;
    assign out_kind[s] = bench.dut.g_slice[s].u_slice.out_kind;
    assign out_unit[s] = bench.dut.g_slice[s].u_slice.out_unit;
    assign out_index[s] = bench.dut.g_slice[s].u_slice.out_index;
    assign out_next[s] = bench.dut.g_slice[s].u_slice.out_next;
    assign out_scale[s] = bench.dut.g_slice[s].u_slice.out_scale;
    assign out_seq[s] = bench.dut.g_slice[s].u_slice.out_seq;
    assign out_data[s] = bench.dut.g_slice[s].u_slice.out_data;
  end

  are_tb_ports monitor (
    .clk              (bench.clk),
    .rst_n            (bench.rst_n),
    .cfg_run          (cfg_run),
    .fill_early       (fill_early),
    .fill_valid       (fill_valid),
    .fill_unit        (fill_unit),
    .rx_valid         (rx_valid),
    .rx_first         (rx_first),
    .rx_unit          (rx_unit),
    .rx_index         (rx_index),
    .rx_gnext         (rx_gnext),
    .rx_seq           (rx_seq),
    .tx_offer         (tx_offer),
    .tx_offer_single  (tx_offer_single),
    .tx_grant         (tx_grant),
    .wb_offer         (wb_offer),
    .wb_grant         (wb_grant),
    .out_valid        (out_valid),
    .out_writeback    (out_writeback),
    .out_first        (out_first),
    .out_last         (out_last),
    .out_kind         (out_kind),
    .out_unit         (out_unit),
    .out_index        (out_index),
    .out_next         (out_next),
    .out_scale        (out_scale),
    .out_seq          (out_seq),
    .out_data         (out_data),
    .tx_select        (bench.dut.tx_select),
    .wb_select        (bench.dut.wb_select),
    .mac_tx_tvalid    (bench.mac_tx_tvalid),
    .mac_tx_tready    (bench.mac_tx_tready),
    .mac_tx_tlast     (bench.mac_tx_tlast),
    .mac_tx_tuser     (bench.mac_tx_tuser),
    .mac_tx_tdata     (bench.mac_tx_tdata),
    .writeback_tvalid (bench.writeback_tvalid),
    .writeback_tready (bench.writeback_tready),
    .writeback_tlast  (bench.writeback_tlast),
    .writeback_tuser  (bench.writeback_tuser),
    .writeback_tdata  (bench.writeback_tdata),
    .mac_rx_tvalid    (bench.mac_rx_tvalid),
    .mac_rx_tready    (bench.mac_rx_tready),
    .mac_rx_tuser     (bench.mac_rx_tuser)
  );

endmodule
