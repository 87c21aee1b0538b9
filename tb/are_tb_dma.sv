// DMA engine model: answers batch requests from the host streams and checks them
module are_tb_dma
  import are_tb_pkg::*;
(
  input  logic         clk,
  output logic [511:0] ingest_tdata,
  output logic         ingest_tvalid,
  input  logic         ingest_tready,
  output logic         ingest_tlast,
  output logic [41:0]  ingest_tuser,
  input  logic         ingest_req_valid,
  output logic         ingest_req_ready,
  input  logic [7:0]   ingest_req_unit,
  input  logic [3:0]   ingest_req_blocks
);

  typedef struct {
    int unsigned unit;
    int unsigned blocks;
    longint start;
  } batch_t;

  batch_t waiting [$];

  bit sending = 0;
  bit presenting = 0;
  int unsigned batch_unit = 0;
  int unsigned batch_asked = 0;
  int unsigned batch_blocks = 0;
  int unsigned batch_sent = 0;
  int unsigned beat = 0;
  logic [1023:0] block = '0;
  int resume_epoch = 0;

  initial begin
    ingest_tdata = '0;
    ingest_tvalid = 1'b0;
    ingest_tlast = 1'b0;
    ingest_tuser = '0;
    ingest_req_ready = 1'b0;
  end

  // Batch request checks
  task automatic take_request(input int unsigned unit, input int unsigned blocks);
    int unsigned held;
    int unsigned slice;
    batch_requests++;
    if (engine_quiet) begin
      fail($sformatf("batch request for unit %0d while the engine is stopped", unit));
    end else if (unit >= UNITS || !unit_enabled[unit]) begin
      fail($sformatf("batch request for unit %0d, which is not enabled", unit));
      return;
    end
    // The poll steps through the slices before the local number advances, so
    // a slice is offered at most one batch in SLICES cycles
    slice = unit / UNITS_PER_SLICE;
    if (slice_request_cycle[slice] >= 0 && cycle - slice_request_cycle[slice] < SLICES) begin
      fail($sformatf("batch request for unit %0d taken %0d cycles after one for unit %0d of the same slice, the bound is %0d",
                     unit, cycle - slice_request_cycle[slice], slice_request_unit[slice], SLICES));
    end
    slice_request_cycle[slice] = cycle;
    slice_request_unit[slice] = unit;
    if (blocks != cfg_batch) begin
      fail($sformatf("batch request for unit %0d asks %0d blocks, BATCH is %0d", unit, blocks,
                     cfg_batch));
    end
    if (order_check && order_position < order_count) begin
      if (unit != case_words[order_base + order_position]) begin
        fail($sformatf("batch request %0d after the start is for unit %0d, the polling order gives %0d",
                       order_position, unit, case_words[order_base + order_position]));
      end
      order_position++;
    end
    if (job_active && !job_stopping && refill_check) begin
      if (batches_open[unit] > 0) begin
        fail($sformatf("batch request for unit %0d while its last batch is still open", unit));
      end
      held = delivered_nonzero[unit] - freed[unit];
      if (held + reserved[unit] + blocks > DEPTH) begin
        fail($sformatf("batch request for unit %0d overfills its queue: %0d held, %0d requested before, %0d now",
                       unit, held, reserved[unit], blocks));
      end
      if (held >= cfg_watermark) begin
        fail($sformatf("batch request for unit %0d holding %0d blocks, WATERMARK is %0d", unit, held,
                       cfg_watermark));
      end
      if (final_delivered[unit] && cycle > final_cycle[unit] + 8) begin
        fail($sformatf("batch request for unit %0d after its final block", unit));
      end
    end
    reserved[unit] += blocks;
    batches_open[unit]++;
    waiting.push_back('{unit: unit, blocks: blocks,
                        start: cycle + draw_between(DRAW_DMA, dma_latency_min, dma_latency_max)});
  endtask

  function automatic void close_batch(input int unsigned unit, input int unsigned undelivered);
    reserved[unit] -= undelivered;
    batches_open[unit]--;
  endfunction

  task automatic start_batch();
    batch_t request;
    int unsigned remaining;
    if (dma_drop_pending) begin
      while (waiting.size() > 0) begin
        request = waiting.pop_front();
        close_batch(request.unit, request.blocks);
      end
    end
    if (waiting.size() == 0 || waiting[0].start > cycle) return;
    request = waiting.pop_front();
    remaining = unit_length[request.unit] - stream_position[request.unit];
    if (remaining == 0) begin
      // The interface allows no empty batch, so nothing can answer this request
      if (job_active && !job_stopping) begin
        fail($sformatf("batch request for unit %0d beyond the final block of its stream", request.unit));
      end
      close_batch(request.unit, request.blocks);
      return;
    end
    batch_unit = request.unit;
    batch_asked = request.blocks;
    batch_blocks = (request.blocks < remaining) ? request.blocks : remaining;
    if (batch_blocks > 1 && draw(DRAW_DMA, 100) < dma_short_percent) begin
      batch_blocks = draw_between(DRAW_DMA, 1, batch_blocks - 1);
    end
    batch_sent = 0;
    beat = 0;
    sending = 1;
  endtask

  // A nonzero block of the kept unit waits for the cycle in which the unit's
  // reply is due on mac_rx. Both reach the slice within a cycle of each
  // other, so the block's fill beats cover the cycle in which the unit's next
  // request is chosen. The block never waits while the unit holds fewer than
  // two blocks, which could starve it, nor for more than 64 cycles.
  int reply_wait = 0;

  function automatic bit wait_for_reply();
    if (!fill_meets_reply || beat != 0 || batch_unit != only_unit) return 0;
    if (!nonzero_map[0][batch_unit][stream_position[batch_unit]]) return 0;
    if (delivered_nonzero[batch_unit] - freed[batch_unit] < 2 || reply_wait >= 64) return 0;
    if (kept_reply_due == cycle) begin
      fill_met_due = cycle;
      return 0;
    end
    reply_wait++;
    return 1;
  endfunction

  task automatic present_beat();
    int unsigned index;
    logic first;
    logic final_block;
    index = stream_position[batch_unit];
    if (beat == 0) block = block_data(0, batch_unit, index);
    first = (beat == 0);
    final_block = (index == unit_length[batch_unit] - 1);
    ingest_tdata <= (beat == 0) ? block[511:0] : block[1023:512];
    ingest_tuser <= {final_block, first, block_scale(0, batch_unit, index), index[23:0], batch_unit[7:0]};
    ingest_tlast <= (beat == 1) && (batch_sent + 1 == batch_blocks);
  endtask

  function automatic void complete_beat();
    int unsigned index;
    if (beat == 0) begin
      beat = 1;
      return;
    end
    index = stream_position[batch_unit];
    if (block != '0) begin
      if (delivered_nonzero[batch_unit] - freed[batch_unit] >= DEPTH - 2) deep_fills++;
      delivered_nonzero[batch_unit]++;
    end else if (job_active && !job_stopping) begin
      zero_blocks_delivered++;
      // Both beats were marked early; a final block's marker takes one of the two slots
      early_expected[batch_unit / UNITS_PER_SLICE] += (index == unit_length[batch_unit] - 1) ? 1 : 2;
    end
    reserved[batch_unit]--;
    if (index == unit_length[batch_unit] - 1) begin
      final_delivered[batch_unit] = 1;
      final_cycle[batch_unit] = cycle;
    end
    stream_position[batch_unit]++;
    batch_sent++;
    beat = 0;
    if (batch_sent == batch_blocks) begin
      batches_delivered[batch_unit]++;
      if (batches_delivered[batch_unit] == 2) second_batch_cycle[batch_unit] = cycle;
      close_batch(batch_unit, batch_asked - batch_blocks);
      sending = 0;
    end
  endfunction

  always @(posedge clk) begin
    if (ingest_req_valid && ingest_req_ready && !core_reset_low) begin
      take_request(ingest_req_unit, ingest_req_blocks);
    end
    ingest_req_ready <= draw(DRAW_DMA, 100) < dma_request_ready_percent;

    if (cycle < ACTIVITY_CYCLES) ingest_activity[cycle] = presenting && ingest_tready;
    if (presenting && ingest_tready) begin
      if (resume_epoch != core_reset_epoch) begin
        resume_epoch = core_reset_epoch;
        ingest_resume_cycle = cycle;
      end
      complete_beat();
      presenting = 0;
    end
    if (!presenting) begin
      if (!sending) start_batch();
      if (sending && !(dma_hold_mid_block && beat == 1 && (block == '0 || !dma_hold_zero_only))
          && !wait_for_reply() && draw(DRAW_DMA, 100) >= dma_gap_percent) begin
        present_beat();
        presenting = 1;
        reply_wait = 0;
      end
    end
    ingest_tvalid <= presenting;
    dma_mid_block = sending && beat == 1 && !presenting && (block == '0 || !dma_hold_zero_only);
    dma_busy = sending || waiting.size() > 0;
  end

endmodule
