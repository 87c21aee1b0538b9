// Core side of the register handshake, configuration capture and run control
// A request toggle from hclk that differs from our acknowledge is one command.
// A start copies the held hclk configuration into the capture register,
// which is re-registered before it fans out, and raises run two cycles later.
// While either reset is seen the acknowledge simply follows the request, so
// the two toggles meet again without running a stale command.
module are_top_control #(
  parameter int UNITS_PER_SLICE = 12
) (
  input  logic                         clk,
  input  logic                         core_reset,
  input  logic                         ahb_reset_core,

  input  logic                         request_toggle,
  input  logic                         command_control,
  input  logic                         command_enable,
  input  logic [5:0]                   command_word,
  output logic                         acknowledge,
  output logic [31:0]                  hold_word,
  output logic                         engine_idle,

  input  logic [15:0]                  config_worker_id,
  input  logic [15:0]                  config_agg_base,
  input  logic [15:0]                  config_retry_timeout,
  input  logic [3:0]                   config_retry_limit,
  input  logic [3:0]                   config_batch,
  input  logic [3:0]                   config_watermark,
  input  logic [8*UNITS_PER_SLICE-1:0] config_unit_enable,

  input  logic [8*UNITS_PER_SLICE-1:0] done_bits,
  input  logic [8*UNITS_PER_SLICE-1:0] error_bits,
  input  logic                         status_done,
  input  logic                         status_error,
  input  logic [31:0]                  dropped,
  input  logic [31:0]                  zero_blocks,
  input  logic [31:0]                  retransmits,
  input  logic                         slices_idle,
  input  logic                         top_quiet,

  output logic                         run,
  output logic                         start_now,
  output logic [15:0]                  cfg_worker_id,
  output logic [15:0]                  cfg_agg_base,
  output logic [15:0]                  cfg_retry_timeout,
  output logic [3:0]                   cfg_retry_limit,
  output logic [3:0]                   cfg_batch,
  output logic [3:0]                   cfg_threshold,
  output logic [8*UNITS_PER_SLICE-1:0] cfg_unit_enable
);

  localparam int UNITS = 8 * UNITS_PER_SLICE;
  localparam int BLOCKS = 128 / UNITS_PER_SLICE;

  logic                 request_sync;
  logic                 blocked;
  logic                 take;
  logic                 start_command;
  logic                 stop_command;
  logic                 busy;
  logic [1:0]           step;
  logic                 starting;
  logic [5:0]           word_select;
  logic [31:0]          snapshot;
  logic [255:0]         done_words;
  logic [255:0]         error_words;
  logic [4:0]           refill_level;

  logic [15:0]          capture_worker_id;
  logic [15:0]          capture_agg_base;
  logic [15:0]          capture_retry_timeout;
  logic [3:0]           capture_retry_limit;
  logic [3:0]           capture_batch;
  logic [3:0]           capture_watermark;
  logic [UNITS-1:0]     capture_unit_enable;

  // Request from hclk
  are_sync u_request_sync (
    .clk      (clk),
    .rst      (1'b0),
    .data_in  (request_toggle),
    .data_out (request_sync)
  );

  assign blocked = core_reset || ahb_reset_core;
  assign take = request_sync != acknowledge && !busy && !blocked;
  assign start_command = command_control && command_enable && !run;
  assign stop_command = command_control && !command_enable;
  assign start_now = busy && step == 2'd1 && starting && !blocked;

  // Command sequence
  always_ff @(posedge clk) begin
    if (blocked) begin
      busy <= 1'b0;
      step <= '0;
      starting <= 1'b0;
      acknowledge <= request_sync;
    end else if (take) begin
      busy <= 1'b1;
      step <= '0;
      starting <= start_command;
    end else if (busy) begin
      step <= step + 2'd1;
      if (step == 2'd2) begin
        busy <= 1'b0;
        acknowledge <= request_sync;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      word_select <= command_word;
    end
  end

  // Run
  always_ff @(posedge clk) begin
    if (blocked) begin
      run <= 1'b0;
    end else if (take && stop_command) begin
      run <= 1'b0;
    end else if (start_now) begin
      run <= 1'b1;
    end
  end

  // Configuration capture
  // Not reset by either reset: an AHB reset must never leave a half-reset word here.
  always_ff @(posedge clk) begin
    if (take && start_command) begin
      capture_worker_id <= config_worker_id;
      capture_agg_base <= config_agg_base;
      capture_retry_timeout <= config_retry_timeout;
      capture_retry_limit <= config_retry_limit;
      capture_batch <= config_batch;
      capture_watermark <= config_watermark;
      capture_unit_enable <= config_unit_enable;
    end
  end

  // A unit is refilled when it holds fewer than WATERMARK blocks and has room
  // for a whole batch, so one credit threshold covers both.
  assign refill_level = 5'(BLOCKS) - 5'(capture_watermark) + 5'd1;

  always_ff @(posedge clk) begin
    cfg_worker_id <= capture_worker_id;
    cfg_agg_base <= capture_agg_base;
    cfg_retry_timeout <= capture_retry_timeout;
    cfg_retry_limit <= capture_retry_limit;
    cfg_batch <= capture_batch;
    cfg_unit_enable <= capture_unit_enable;
    if (refill_level > 5'(capture_batch)) begin
      cfg_threshold <= refill_level[3:0];
    end else begin
      cfg_threshold <= capture_batch;
    end
  end

  // Register snapshot for hclk
  always_comb begin
    done_words = '0;
    error_words = '0;
    done_words[UNITS-1:0] = done_bits;
    error_words[UNITS-1:0] = error_bits;
  end

  always_comb begin
    snapshot = '0;
    case (word_select)
      6'd2: snapshot[3:0] = {status_error, status_done, engine_idle, run};
      6'd48: snapshot = dropped;
      6'd49: snapshot = zero_blocks;
      6'd50: snapshot = retransmits;
      default: begin
        if (word_select[5:3] == 3'd4) begin
          snapshot = done_words[32*word_select[2:0] +: 32];
        end else if (word_select[5:3] == 3'd5) begin
          snapshot = error_words[32*word_select[2:0] +: 32];
        end
      end
    endcase
  end

  // Not reset: every request loads it, and it holds from the acknowledge
  // until the next request, so hclk samples a word that no reset moves.
  // A core reset clears busy, so it cannot load the word either.
  always_ff @(posedge clk) begin
    if (busy && step == 2'd0) begin
      hold_word <= snapshot;
    end
  end

  // Idle level for hclk
  // It falls with the start command itself, at least two cycles ahead of
  // the acknowledge, so hclk never sees the acknowledge with a stale idle.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      engine_idle <= 1'b0;
    end else begin
      engine_idle <= !run && !(take && start_command) && !(busy && starting) && slices_idle && top_quiet;
    end
  end

endmodule
