// Common state, case data and reference functions of the Chambeshi-ARE testbench
package are_tb_pkg;

  // Built size of the design, from which every other size follows
  localparam int UNITS_PER_SLICE = 12;
  localparam int SLICES = 8;
  localparam int UNITS = SLICES * UNITS_PER_SLICE;
  localparam int DEPTH = 128 / UNITS_PER_SLICE;
  localparam int RESULT_SLOTS = 32;
  localparam int BATCH_MAX = DEPTH - 1;
  localparam int WATERMARK_MIN = 2;
  localparam int WATERMARK_MAX = DEPTH;
  localparam int ENABLE_WORDS = 8;

  localparam int ELEMENTS = 32;
  localparam int MAX_WORKERS = 4;
  localparam int MAX_LENGTH = 128;
  localparam int CASE_WORDS = 8192;
  localparam logic [23:0] NONE = 24'hFFFFFF;
  localparam int NO_UNIT = -1;

  // Case file layout, as model/are_model.py writes it
  localparam logic [31:0] CASE_MAGIC = 32'h41524531;
  localparam logic [31:0] HASH_START = 32'h811C9DC5;
  localparam int TAG_DATA = 1;
  localparam int TAG_NONZERO = 2;
  localparam int TAG_SCALE = 3;
  localparam int CASE_HEADER_WORDS = 6;
  localparam int JOB_HEADER_WORDS = 11 + ENABLE_WORDS;
  localparam int UNIT_WORDS = 7;

  // Register map
  localparam logic [11:0] REG_CAPABILITY = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_WORKER_ID = 12'h010;
  localparam logic [11:0] REG_AGG_BASE = 12'h014;
  localparam logic [11:0] REG_RETRY_TIMEOUT = 12'h018;
  localparam logic [11:0] REG_RETRY_LIMIT = 12'h01C;
  localparam logic [11:0] REG_BATCH = 12'h020;
  localparam logic [11:0] REG_WATERMARK = 12'h024;
  localparam logic [11:0] REG_UNIT_ENABLE = 12'h040;
  localparam logic [11:0] REG_DONE = 12'h080;
  localparam logic [11:0] REG_ERROR = 12'h0A0;
  localparam logic [11:0] REG_DROPPED = 12'h0C0;
  localparam logic [11:0] REG_ZERO_BLOCKS = 12'h0C4;
  localparam logic [11:0] REG_RETRANSMITS = 12'h0C8;

  localparam logic [31:0] CAPABILITY_VALUE = {8'(SLICES), 8'(RESULT_SLOTS), 8'(DEPTH), 8'(UNITS_PER_SLICE)};
  localparam int STATUS_RUNNING = 0;
  localparam int STATUS_IDLE = 1;

  // Random streams, one per model, so that their draws do not depend on each other
  localparam int DRAW_DMA = 0;
  localparam int DRAW_SWITCH = 1;
  localparam int DRAW_TX_READY = 2;
  localparam int DRAW_WB_READY = 3;
  localparam int DRAW_RESET = 4;

  typedef struct {
    logic [23:0] index;
    logic [7:0] scale;
    logic [1023:0] data;
  } result_t;

  // Time and failures

  longint cycle = 0;
  int error_count = 0;
  int error_limit = 10;
  longint run_limit = 60000;

  function automatic void fail(input string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    error_count++;
    if (error_count >= error_limit) begin
      $display("BENCH FAIL stopping after %0d errors", error_count);
      $finish;
    end
  endfunction

  // Hash shared with the reference model

  function automatic logic [31:0] mix32(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB352D;
    x = x ^ (x >> 15);
    x = x * 32'h846CA68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [31:0] fold_step(input logic [31:0] digest, input logic [31:0] word);
    return mix32(digest ^ word);
  endfunction

  function automatic logic [31:0] fold6(input logic [31:0] a, input logic [31:0] b,
                                       input logic [31:0] c, input logic [31:0] d,
                                       input logic [31:0] e, input logic [31:0] f);
    logic [31:0] digest;
    digest = fold_step(HASH_START, a);
    digest = fold_step(digest, b);
    digest = fold_step(digest, c);
    digest = fold_step(digest, d);
    digest = fold_step(digest, e);
    return fold_step(digest, f);
  endfunction

  function automatic logic [31:0] block_checksum(input logic [1023:0] data);
    logic [31:0] digest;
    digest = 32'h9E3779B9;
    for (int element = 0; element < ELEMENTS; element++) begin
      digest = mix32(digest ^ data[32 * element +: 32]);
    end
    return digest;
  endfunction

  function automatic logic [31:0] result_word(input logic [23:0] index, input logic [7:0] scale,
                                              input logic [1023:0] data);
    logic [31:0] digest;
    digest = fold_step(HASH_START, 32'(index));
    digest = fold_step(digest, 32'(scale));
    return fold_step(digest, block_checksum(data));
  endfunction

  // Test-side randomness: a hash of the stream and a counter, seeded by +seed

  logic [31:0] draw_seed = 32'd1;
  logic [31:0] draw_count [8] = '{default: 32'd0};

  function automatic int unsigned draw(input int stream, input int unsigned below);
    logic [31:0] value;
    draw_count[stream] = draw_count[stream] + 1;
    value = fold_step(fold_step(fold_step(HASH_START, draw_seed), 32'(stream)), draw_count[stream]);
    return (below == 0) ? 0 : int'(value % below);
  endfunction

  function automatic int unsigned draw_between(input int stream, input int unsigned low,
                                               input int unsigned high);
    return low + draw(stream, high - low + 1);
  endfunction

  // Case file

  logic [31:0] case_words [CASE_WORDS];
  logic [31:0] case_seed = 0;
  int unsigned case_workers = 0;
  int unsigned case_jobs = 0;

  task automatic load_case(input string path);
    for (int word = 0; word < CASE_WORDS; word++) begin
      case_words[word] = '0;
    end
    $readmemh(path, case_words);
    if (case_words[0] != CASE_MAGIC) begin
      fail($sformatf("case file %s missing or not a case file", path));
      $finish;
    end
    case_seed = case_words[1];
    case_workers = case_words[2];
    case_jobs = case_words[3];
    if (case_workers < 2 || case_workers > MAX_WORKERS) begin
      fail($sformatf("case file %s has %0d workers", path, case_workers));
    end
    if (case_words[4] != hash_check(case_seed)) begin
      fail("the testbench hash differs from the reference model's");
    end
    if (case_words[5] != UNITS_PER_SLICE) begin
      fail($sformatf("case file %s was written for %0d units a slice, the testbench has %0d", path,
                     case_words[5], UNITS_PER_SLICE));
      $finish;
    end
  endtask

  // UNIT_ENABLE word with every built unit set
  function automatic logic [31:0] built_units(input int word);
    logic [31:0] bits;
    for (int bit_number = 0; bit_number < 32; bit_number++) begin
      bits[bit_number] = 32 * word + bit_number < UNITS;
    end
    return bits;
  endfunction

  function automatic logic [31:0] hash_check(input logic [31:0] seed);
    logic [1023:0] data;
    for (int element = 0; element < ELEMENTS; element++) begin
      data[32 * element +: 32] = fold_step(fold_step(fold_step(HASH_START, seed), 32'(element)),
                                           32'(TAG_DATA));
    end
    return block_checksum(data);
  endfunction

  // Job under test

  int job_number = -1;
  logic [31:0] job_tag = 0;
  int unsigned cfg_batch = 4;
  int unsigned cfg_watermark = 4;
  int unsigned cfg_timeout = 1024;
  int unsigned cfg_limit = 7;
  // A run may replace the case's RETRY_TIMEOUT, which changes no round or result
  int timeout_override = -1;
  // Refill settings of a rate run in place of its case's. The case's
  // polling order is then not checked, since it was drawn for its own settings.
  int batch_override = -1;
  int watermark_override = -1;
  logic [15:0] cfg_worker_id = 0;
  logic [15:0] cfg_agg_base = 0;
  int unsigned job_zero_blocks = 0;
  bit job_complete = 0;
  logic [31:0] job_enable_words [ENABLE_WORDS] = '{default: 0};
  int unsigned order_base = 0;
  int unsigned order_count = 0;
  int disabled_unit = NO_UNIT;
  // A run may keep one unit of each job it loads and leave the others disabled
  int only_unit = NO_UNIT;

  bit unit_enabled [UNITS] = '{default: 0};
  int unsigned unit_length [UNITS] = '{default: 0};
  int unsigned unit_rounds [UNITS] = '{default: 0};
  logic [31:0] unit_digest [UNITS] = '{default: 0};
  int unsigned unit_result_count [UNITS] = '{default: 0};
  logic [31:0] unit_result_digest [UNITS] = '{default: 0};

  bit nonzero_map [MAX_WORKERS][UNITS][MAX_LENGTH];
  int unsigned engine_head [UNITS][MAX_LENGTH + 1];
  int unsigned global_next [UNITS][MAX_LENGTH];

  function automatic bit draw_nonzero(input int worker, input int unit, input int index,
                                      input int unsigned length, input int unsigned prefix,
                                      input int unsigned density, input bit final_zero);
    if (index >= length) return 0;
    if (worker == 0 && final_zero && index == length - 1) return 0;
    if (index < prefix) return 0;
    return (fold6(case_seed, job_tag, worker, unit, index, TAG_NONZERO) & 32'hFF) < density;
  endfunction

  task automatic load_job(input int number);
    int unsigned base;
    int unsigned record;
    int unsigned units;
    if (number >= case_jobs) begin
      fail($sformatf("job %0d is not in the case file", number));
      $finish;
    end
    job_number = number;
    base = case_words[CASE_HEADER_WORDS + number];
    job_tag = case_words[base];
    cfg_batch = case_words[base + 1];
    cfg_watermark = case_words[base + 2];
    cfg_timeout = case_words[base + 3];
    cfg_limit = case_words[base + 4];
    if (timeout_override >= 0) cfg_timeout = timeout_override;
    if (batch_override >= 0) cfg_batch = batch_override;
    if (watermark_override >= 0) cfg_watermark = watermark_override;
    cfg_worker_id = case_words[base + 5][15:0];
    cfg_agg_base = case_words[base + 6][15:0];
    job_zero_blocks = case_words[base + 7];
    for (int word = 0; word < ENABLE_WORDS; word++) begin
      job_enable_words[word] = case_words[base + 8 + word];
    end
    job_complete = case_words[base + 8 + ENABLE_WORDS][0];
    units = case_words[base + 9 + ENABLE_WORDS];
    order_count = case_words[base + 10 + ENABLE_WORDS];
    if (batch_override >= 0 || watermark_override >= 0) order_count = 0;

    for (int unit = 0; unit < UNITS; unit++) begin
      unit_enabled[unit] = 0;
      unit_length[unit] = 0;
      unit_rounds[unit] = 0;
      unit_digest[unit] = 0;
      unit_result_count[unit] = 0;
      unit_result_digest[unit] = 0;
      for (int worker = 0; worker < MAX_WORKERS; worker++) begin
        for (int index = 0; index < MAX_LENGTH; index++) begin
          nonzero_map[worker][unit][index] = 0;
        end
      end
    end

    // A unit record packs the stream's shape into three words, then gives the model's rounds and results
    record = base + JOB_HEADER_WORDS;
    for (int entry = 0; entry < units; entry++) begin
      int unit;
      int unsigned length;
      bit final_zero;
      unit = int'(case_words[record][7:0]);
      length = case_words[record][15:8];
      final_zero = case_words[record][16];
      if (unit >= UNITS || length < 1 || length > MAX_LENGTH) begin
        fail($sformatf("bad unit record %0d in job %0d", entry, number));
        $finish;
      end
      unit_enabled[unit] = 1;
      unit_length[unit] = length;
      for (int worker = 0; worker < case_workers; worker++) begin
        for (int index = 0; index < int'(length); index++) begin
          nonzero_map[worker][unit][index] = (worker == 0)
            ? draw_nonzero(0, unit, index, length, case_words[record + 1][7:0],
                           case_words[record + 2][15:0], final_zero)
            : draw_nonzero(worker, unit, index, length, case_words[record + 1][15:8],
                           case_words[record + 2][31:16], 0);
        end
      end
      unit_rounds[unit] = case_words[record + 3];
      unit_digest[unit] = case_words[record + 4];
      unit_result_count[unit] = case_words[record + 5];
      unit_result_digest[unit] = case_words[record + 6];
      record += UNIT_WORDS;
    end
    order_base = record;

    for (int word = 0; word < ENABLE_WORDS; word++) begin
      if ((job_enable_words[word] & ~built_units(word)) != 0) begin
        fail($sformatf("job %0d enables units that are not built", number));
      end
    end
    disabled_unit = NO_UNIT;
    for (int unit = 0; unit < UNITS; unit++) begin
      if (unit_enabled[unit] != job_enable_words[unit / 32][unit % 32]) begin
        fail($sformatf("job %0d: enable words and unit records disagree on unit %0d", number, unit));
      end
      if (!unit_enabled[unit] && disabled_unit == NO_UNIT) disabled_unit = unit;
      build_tables(unit);
    end
    if (only_unit != NO_UNIT) keep_one_unit(only_unit);
  endtask

  // Each unit's stream and the model's rounds and results for it depend on
  // that unit alone, so they stay valid for the unit kept
  function automatic void keep_one_unit(input int kept);
    if (kept < 0 || kept >= UNITS || !unit_enabled[kept]) begin
      fail($sformatf("job %0d has no unit %0d to keep", job_number, kept));
      $finish;
    end
    job_zero_blocks = 0;
    for (int index = 0; index < int'(unit_length[kept]); index++) begin
      if (!nonzero_map[0][kept][index]) job_zero_blocks++;
    end
    for (int unit = 0; unit < UNITS; unit++) begin
      if (unit != kept) unit_enabled[unit] = 0;
    end
    for (int word = 0; word < ENABLE_WORDS; word++) job_enable_words[word] = 0;
    job_enable_words[kept / 32][kept % 32] = 1;
    disabled_unit = (kept == 0) ? 1 : 0;
  endfunction

  // Next-index tables of one unit, from the nonzero map
  function automatic void build_tables(input int unit);
    int unsigned length;
    int unsigned following;
    length = unit_length[unit];
    engine_head[unit][length] = NONE;
    following = NONE;
    for (int index = int'(length) - 1; index >= 0; index--) begin
      bit any;
      engine_head[unit][index] = nonzero_map[0][unit][index] ? index : engine_head[unit][index + 1];
      global_next[unit][index] = following;
      any = 0;
      for (int worker = 0; worker < MAX_WORKERS; worker++) begin
        any = any | nonzero_map[worker][unit][index];
      end
      if (any) following = index;
    end
  endfunction

  function automatic logic [7:0] block_scale(input int worker, input int unit, input int index);
    return fold6(case_seed, job_tag, worker, unit, index, TAG_SCALE) & 32'hFF;
  endfunction

  function automatic logic [1023:0] block_data(input int worker, input int unit, input int index);
    logic [1023:0] data;
    logic [31:0] base;
    data = '0;
    if (index < MAX_LENGTH && nonzero_map[worker][unit][index]) begin
      base = fold6(case_seed, job_tag, worker, unit, index, TAG_DATA);
      for (int element = 0; element < ELEMENTS; element++) begin
        data[32 * element +: 32] = mix32(base ^ element);
      end
    end
    return data;
  endfunction

  function automatic bit any_block(input int unit, input int index);
    bit any;
    any = 0;
    for (int worker = 0; worker < MAX_WORKERS; worker++) begin
      any = any | nonzero_map[worker][unit][index];
    end
    return any;
  endfunction

  // Aggregator reply of one round: the sum over the workers that hold the block
  function automatic result_t reply_of(input int unit, input int index);
    result_t reply;
    reply.index = 24'(index);
    reply.scale = 0;
    reply.data = '0;
    for (int worker = 0; worker < int'(case_workers); worker++) begin
      if (nonzero_map[worker][unit][index]) begin
        logic [1023:0] block;
        logic [7:0] scale;
        block = block_data(worker, unit, index);
        scale = block_scale(worker, unit, index);
        if (scale > reply.scale) reply.scale = scale;
        for (int element = 0; element < ELEMENTS; element++) begin
          reply.data[32 * element +: 32] = reply.data[32 * element +: 32] + block[32 * element +: 32];
        end
      end
    end
    return reply;
  endfunction

  // Run state, set by the test sequence

  bit job_active = 0;      // a job was started and runs
  bit job_stopping = 0;    // a stop or a reset was issued; replies are held
  bit engine_quiet = 1;    // the engine reads idle: no port may move
  bit core_reset_low = 1;  // rst_n is low, or the power-on reset is still to come
  int core_reset_epoch = 0;
  longint ingest_resume_cycle = -1;  // first ingest and mac_rx beats taken after the last core reset
  longint rx_resume_cycle = -1;

  // Round state of each unit, as the switch has seen it

  int unsigned unit_expected [UNITS];
  int unsigned unit_sequence [UNITS];
  bit unit_done [UNITS];
  bit round_open [UNITS];
  bit round_kind [UNITS];
  int unsigned round_next [UNITS];
  int unsigned round_scale [UNITS];
  int unsigned transmissions [UNITS];
  longint last_tx_cycle [UNITS];
  longint late_reported [UNITS];
  longint round_first_cycle [UNITS];
  bit stale_seen [UNITS];
  int previous_offset [UNITS];
  int unsigned rounds_done [UNITS];
  logic [31:0] digest_seen [UNITS];
  bit stale_allowed [UNITS];
  int unsigned previous_index [UNITS];
  int unsigned previous_sequence [UNITS];
  bit previous_kind [UNITS];
  int unsigned previous_next [UNITS];
  int unsigned previous_scale [UNITS];
  longint previous_tx_cycle [UNITS];
  int unsigned previous_transmissions [UNITS];
  longint previous_accept_cycle [UNITS];
  bit accept_seen [UNITS];
  longint last_accept_cycle [UNITS];
  int unsigned freed [UNITS];
  int unsigned pending_results [UNITS];
  int unsigned results_seen [UNITS];
  logic [31:0] results_digest [UNITS];
  // Sized to a power of two: where the simulator has to bound-check the unit
  // index, push_back and pop_front act on a copy and are lost
  result_t result_queue [1 << $clog2(UNITS)][$];

  // Host stream state of each unit, as the DMA model has sent it
  int unsigned stream_position [UNITS];
  int unsigned delivered_nonzero [UNITS];
  int unsigned reserved [UNITS];
  int unsigned batches_open [UNITS];
  bit final_delivered [UNITS];
  longint final_cycle [UNITS];
  int unsigned batches_delivered [UNITS];
  longint second_batch_cycle [UNITS];

  // Kinds of dropped replies
  localparam int DROP_REPEAT = 0;
  localparam int DROP_FINISHED = 1;
  localparam int DROP_WRONG_INDEX = 2;
  localparam int DROP_WRONG_SEQUENCE = 3;
  localparam int DROP_OUT_OF_RANGE = 4;
  localparam int DROP_DISABLED_UNIT = 5;

  // Totals of the job
  int unsigned drops_by_kind [6] = '{default: 0};
  int unsigned replies_counted = 0;
  int unsigned drops_expected = 0;
  int unsigned retransmissions_seen = 0;
  int unsigned stale_retransmissions = 0;
  longint retry_gap_min = -1;
  longint retry_gap_max = 0;
  int unsigned zero_blocks_delivered = 0;
  int unsigned batch_requests = 0;
  int unsigned deep_fills = 0;
  int unsigned order_position = 0;
  longint block_request_cycles [$];
  longint slice_request_cycle [SLICES];
  int unsigned slice_request_unit [SLICES];
  longint start_cycle = -1;

  // Beats moved on ingest and mac_tx in each cycle, for the workload's figure
  localparam int ACTIVITY_CYCLES = 32768;
  bit ingest_activity [ACTIVITY_CYCLES] = '{default: 0};
  bit tx_activity [ACTIVITY_CYCLES] = '{default: 0};
  bit writeback_activity [ACTIVITY_CYCLES] = '{default: 0};
  int latency_worst = 0;
  int latency_samples = 0;

  function automatic void reset_job_state();
    for (int unit = 0; unit < UNITS; unit++) begin
      unit_expected[unit] = 0;
      unit_sequence[unit] = 0;
      unit_done[unit] = 0;
      round_open[unit] = 0;
      round_kind[unit] = 0;
      round_next[unit] = 0;
      round_scale[unit] = 0;
      transmissions[unit] = 0;
      last_tx_cycle[unit] = 0;
      late_reported[unit] = -1;
      round_first_cycle[unit] = 0;
      stale_seen[unit] = 0;
      previous_offset[unit] = 0;
      rounds_done[unit] = 0;
      digest_seen[unit] = HASH_START;
      stale_allowed[unit] = 0;
      previous_index[unit] = 0;
      previous_sequence[unit] = 0;
      previous_kind[unit] = 0;
      previous_next[unit] = 0;
      previous_scale[unit] = 0;
      previous_tx_cycle[unit] = 0;
      previous_transmissions[unit] = 0;
      previous_accept_cycle[unit] = 0;
      accept_seen[unit] = 0;
      last_accept_cycle[unit] = 0;
      freed[unit] = 0;
      pending_results[unit] = 0;
      results_seen[unit] = 0;
      results_digest[unit] = HASH_START;
      result_queue[unit].delete();
      stream_position[unit] = 0;
      delivered_nonzero[unit] = 0;
      reserved[unit] = 0;
      batches_open[unit] = 0;
      final_delivered[unit] = 0;
      final_cycle[unit] = 0;
      batches_delivered[unit] = 0;
      second_batch_cycle[unit] = -1;
    end
    replies_counted = 0;
    drops_expected = 0;
    for (int kind = 0; kind < 6; kind++) drops_by_kind[kind] = 0;
    retransmissions_seen = 0;
    stale_retransmissions = 0;
    retry_gap_min = -1;
    retry_gap_max = 0;
    zero_blocks_delivered = 0;
    batch_requests = 0;
    deep_fills = 0;
    order_position = 0;
    block_request_cycles.delete();
    for (int slice = 0; slice < SLICES; slice++) begin
      early_expected[slice] = 0;
      early_unfollowed[slice] = 0;
      slice_request_cycle[slice] = -1;
      slice_request_unit[slice] = 0;
    end
  endfunction

  // Knobs of the models

  // Sinks: tready high with this chance each cycle, or in on/off bursts when the maxima are set
  int tx_ready_percent = 100;
  int tx_on_max = 0;
  int tx_off_max = 0;
  bit tx_force_low = 0;
  bit tx_hold_mid_packet = 0;
  bit tx_mid_packet = 0;
  longint tx_stall_cycle = -1;
  int wb_ready_percent = 100;
  int wb_on_max = 0;
  int wb_off_max = 0;
  bit wb_force_low = 0;
  bit wb_hold_mid_packet = 0;
  bit wb_mid_packet = 0;

  // DMA
  int dma_latency_min = 2;
  int dma_latency_max = 4;
  int dma_gap_percent = 0;
  int dma_short_percent = 0;
  int dma_request_ready_percent = 100;
  bit dma_hold_mid_block = 0;
  bit dma_hold_zero_only = 0;
  bit dma_drop_pending = 0;
  bit dma_mid_block = 0;
  bit dma_busy = 0;
  bit order_check = 0;
  bit refill_check = 1;
  // Fills of the kept unit timed to meet its replies, and the empty requests chosen during one
  bit fill_meets_reply = 0;
  longint kept_reply_due = -1;
  longint fill_met_due = -1;
  int unsigned empty_requests_met = 0;

  // Switch
  int reply_latency_min = 20;
  int reply_latency_max = 40;
  int rx_gap_percent = 0;
  bit rx_hold = 0;
  bit rx_hold_mid_reply = 0;
  bit rx_drop_pending = 0;
  bit rx_mid_reply = 0;
  int rx_replies_waiting = 0;
  bit rx_busy = 0;
  int fault_lose_permille = 0;
  int fault_lose_twice_permille = 0;
  int fault_duplicate_permille = 0;
  int fault_late_permille = 0;
  int fault_border_permille = 0;
  int fault_bogus_permille = 0;
  int inject_enabled = 0;
  int inject_disabled = 0;
  int inject_outside = 0;
  int inject_burst = 0;
  bit reply_once = 0;
  bit retry_late_check = 0;
  // Cycles past the retransmission's due cycle on mac_tx
  int retry_late_slack = 60;
  int exhaust_unit = NO_UNIT;
  int unsigned exhaust_round = 0;
  bit duplicate_final = 0;
  bit latency_check = 0;
  // Reply on mac_rx to the next request on mac_tx: slices 0 and 1 take one
  // cycle more than the others on their way from mac_rx
  localparam int LATENCY_NORTH = 14;
  localparam int LATENCY_SOUTH = 13;
  int latency_worst_by_group [2] = '{default: 0};
  int latency_best_by_group [2] = '{default: 0};
  int latency_samples_by_group [2] = '{default: 0};
  // Only empty requests are timed, while fills may delay a block request
  bit latency_empty_only = 0;

  // Cycles by which a retransmission's first beat on mac_tx follows the
  // previous copy's first beat beyond RETRY_TIMEOUT, with nothing else on
  // mac_tx or the slice's port. Every copy starts the timer when it leaves
  // mac_tx, so a stall or a busy port can only add to this.
  localparam int RETRY_SEND_DELAY = 14;

  // A copy that leaves after its round's reply, although the reply came this
  // many cycles before the retransmission was due on mac_tx, is a fault
  bit retry_timing_check = 1;
  int retry_slack = 36;

  // Replies aimed at the retry timer: the first answer of a round arrives on
  // mac_rx an offset away from the cycle in which the retransmission is due
  // on mac_tx, RETRY_TIMEOUT + RETRY_SEND_DELAY after the request, and the
  // offset steps through the window [aim_low, aim_high] from round to round.
  // Outcomes are counted in bins from AIM_BASE on.
  localparam int AIM_BINS = 48;
  localparam int AIM_BASE = -18;
  bit aim_replies = 0;
  int aim_low = AIM_BASE;
  int aim_high = 6;
  int unsigned aim_count = 0;
  int unsigned aim_rounds [AIM_BINS] = '{default: 0};
  int unsigned aim_copies_before [AIM_BINS] = '{default: 0};
  int unsigned aim_copies_after [AIM_BINS] = '{default: 0};
  // A copy of a round that leaves after its reply was read before the match,
  // so it leaves at least two cycles before the next request could
  bit stale_check = 0;

  // Reply timing counted from the request's first beat on mac_tx to the
  // reply's first beat on mac_rx, with every first answer checked to arrive
  // exactly then (workload), or spread evenly over the latency range
  bit reply_from_first = 0;
  bit reply_exact = 0;
  bit reply_spread = 0;
  int unsigned spread_count = 0;
  int unsigned exact_replies = 0;
  int inject_unit = NO_UNIT;

  // Hooks for the port monitor, which the monitored bench adds around this
  // one: it marks itself present, and reads the window and the end of a run
  bit monitor_present = 0;
  // The core's held read word, passed up by the monitored bench
  logic [31:0] held_word = '0;
  // A fault put into what the bench expects, to see its own checks fail once: +bench_fault=NAME
  string bench_fault = "";
  bit run_ending = 0;
  int unsigned idle_reads = 0;
  bit window_set = 0;
  longint window_first = 0;
  longint window_last = 0;
  longint stall_first = -1;
  longint stall_last = -1;
  // Early fill marks that no beat follows, expected from the dropped blocks and counted at the slices
  int unsigned early_expected [SLICES] = '{default: 0};
  int unsigned early_unfollowed [SLICES] = '{default: 0};
  // The stop of stop_with_offers, as the slices saw it
  int unsigned stop_slices_holding = 0;
  int unsigned stop_slices_room_out = 0;
  // Arbitration cases of the shared output port, as the monitor counted them
  localparam int CASE_T1 = 0;
  localparam int CASE_T2 = 1;
  localparam int CASE_W1 = 2;
  localparam int CASE_W2_HELD = 3;
  localparam int CASE_W2_TWO_BEATS = 4;
  localparam int CASE_W2_OTHER_SLICE = 5;
  localparam int CASE_W2_AGED = 6;
  localparam int CASE_A4 = 7;
  localparam int CASE_AGED = 8;
  localparam int ARBITRATION_CASES = 9;
  int unsigned arbitration_cases [ARBITRATION_CASES] = '{default: 0};

  function automatic int unsigned effective_timeout();
    return (cfg_timeout == 0) ? 1 : cfg_timeout;
  endfunction

  function automatic int latency_bound(input int unsigned unit);
    return (unit / UNITS_PER_SLICE < 2) ? LATENCY_NORTH : LATENCY_SOUTH;
  endfunction

endpackage
