// Refill scheduler
// Each unit has a credit count of free block slots, taken when a nonzero
// block is filed and given back when its slice pops one, plus flags for an
// outstanding batch and a seen final block. Groups of eight units with the
// same local number (one per slice) are fetched in turn, and the eligible
// ones in a group are requested in slice order, one a cycle. A slice whose
// last batch request was taken fewer than eight cycles ago rests, and its
// member waits for the rest to end, so a slice is offered at most one batch
// in eight cycles and requests keep the order of the poll.
module are_top_scheduler #(
  parameter int UNITS_PER_SLICE = 12
) (
  input  logic                         clk,
  input  logic                         core_reset,
  input  logic                         run,

  input  logic [3:0]                   cfg_batch,
  input  logic [3:0]                   cfg_threshold,
  input  logic [8*UNITS_PER_SLICE-1:0] cfg_unit_enable,

  input  logic                         file_event,
  input  logic                         final_event,
  input  logic                         last_event,
  input  logic [7:0]                   event_unit,

  input  logic [7:0]                   pop_valid,
  input  logic [7:0][4:0]              pop_unit,

  output logic                         ingest_req_valid,
  input  logic                         ingest_req_ready,
  output logic [7:0]                   ingest_req_unit,
  output logic [3:0]                   ingest_req_blocks,

  output logic [8*UNITS_PER_SLICE-1:0] outstanding,
  output logic                         primed
);

  localparam int UNITS = 8 * UNITS_PER_SLICE;
  localparam int BLOCKS = 128 / UNITS_PER_SLICE;

  logic [7:0]                 pop_valid_q;
  logic [7:0][4:0]            pop_unit_q;
  logic [3:0]                 credit [UNITS];
  logic [UNITS-1:0]           final_seen;
  logic [UNITS-1:0]           eligible;
  logic [UNITS-1:0]           filling;
  logic [7:0]                 group_eligible;
  logic [7:0]                 remaining;
  logic                       asking;
  logic [7:0]                 remaining_after;
  logic [2:0]                 lowest;
  logic [2:0]                 request_slice;
  logic [7:0][2:0]            spacing;
  logic [4:0]                 fetch_local;
  logic [4:0]                 issue_local;
  logic                       accept;
  logic                       issue_free;

  // Configuration copies
  // The threshold and the enables are static while the engine runs, and
  // every unit compares against them, so they are copied next to the units.
  logic [3:0]       local_threshold;
  logic [UNITS-1:0] local_enable;

  always_ff @(posedge clk) begin
    local_threshold <= cfg_threshold;
    local_enable <= cfg_unit_enable;
  end

  // Pops from the slices
  always_ff @(posedge clk) begin
    if (core_reset) begin
      pop_valid_q <= '0;
    end else begin
      pop_valid_q <= pop_valid;
    end
    pop_unit_q <= pop_unit;
  end

  assign accept = ingest_req_valid && ingest_req_ready;

  // Unit state
  // Everything is held at its start value while the engine is stopped, so a
  // start finds full credits and no batch outstanding.
  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    localparam int SLICE = u / UNITS_PER_SLICE;
    localparam int LOCAL = u % UNITS_PER_SLICE;

    logic popped;
    logic filed;

    assign popped = pop_valid_q[SLICE] && pop_unit_q[SLICE] == 5'(LOCAL);
    assign filed = file_event && event_unit == 8'(u);

    always_ff @(posedge clk) begin
      if (core_reset || !run) begin
        credit[u] <= 4'(BLOCKS);
        outstanding[u] <= 1'b0;
        final_seen[u] <= 1'b0;
      end else begin
        if (popped && !filed) begin
          credit[u] <= credit[u] + 4'd1;
        end else if (filed && !popped) begin
          credit[u] <= credit[u] - 4'd1;
        end
        if (accept && ingest_req_unit == 8'(u)) begin
          outstanding[u] <= 1'b1;
        end else if (last_event && event_unit == 8'(u)) begin
          outstanding[u] <= 1'b0;
        end
        if (final_event && event_unit == 8'(u)) begin
          final_seen[u] <= 1'b1;
        end
      end
    end

    assign eligible[u] = local_enable[u] && !outstanding[u] && !final_seen[u] && credit[u] >= local_threshold;
    assign filling[u] = local_enable[u] && !final_seen[u] && (outstanding[u] || credit[u] >= local_threshold);
  end

  // Priming
  // Ingest carries blocks no faster than mac_tx sends them, so the blocks
  // the units hold when transmission starts are all the reserve they will
  // have against the refill latency. We hold transmission until the first
  // polls have filled every enabled unit to its threshold or its final block.
  always_ff @(posedge clk) begin
    if (core_reset || !run) begin
      primed <= 1'b0;
    end else if (filling == '0) begin
      primed <= 1'b1;
    end
  end

  // Group of the fetch pointer
  always_comb begin
    group_eligible = '0;
    for (int s = 0; s < 8; s++) begin
      for (int k = 0; k < UNITS_PER_SLICE; k++) begin
        if (fetch_local == 5'(k)) begin
          group_eligible[s] = eligible[s*UNITS_PER_SLICE+k];
        end
      end
    end
  end

  // Slice spacing
  // A slice rests from the cycle its request is taken until six cycles
  // after, so its next request is loaded seven cycles after the take at the
  // earliest and taken eight cycles after it.
  for (genvar s = 0; s < 8; s++) begin : g_spacing
    always_ff @(posedge clk) begin
      if (core_reset || !run) begin
        spacing[s] <= '0;
      end else if (accept && request_slice == 3'(s)) begin
        spacing[s] <= 3'd6;
      end else if (spacing[s] != '0) begin
        spacing[s] <= spacing[s] - 3'd1;
      end
    end
  end

  always_comb begin
    lowest = '0;
    for (int s = 7; s >= 0; s--) begin
      if (remaining[s]) begin
        lowest = 3'(s);
      end
    end
    remaining_after = remaining;
    remaining_after[lowest] = 1'b0;
  end

  // The group's lowest member is asked unless its slice rests. A request
  // taken in this cycle starts its slice's rest, and a free channel with a
  // request on it is one being taken, so the ask needs no ready: the ready
  // only enables the registers, which keeps the input's path short.
  assign asking = remaining != '0 && spacing[lowest] == '0 && !(ingest_req_valid && request_slice == lowest);

  // Request channel
  // The request ready is used in the cycle it arrives, as a stream ready is.
  // A request is withdrawn when the engine stops, because a batch for a
  // stopped job would only be discarded.
  // The next group is fetched with the request for the last member of the
  // current one. A member whose slice rests holds the group until the rest
  // ends, so requests keep the order of the poll.
  assign issue_free = !ingest_req_valid || accept;

  always_ff @(posedge clk) begin
    if (core_reset || !run) begin
      ingest_req_valid <= 1'b0;
      remaining <= '0;
      fetch_local <= '0;
      issue_local <= '0;
    end else if (issue_free) begin
      ingest_req_valid <= asking;
      if (remaining == '0 || (asking && remaining_after == '0)) begin
        remaining <= group_eligible;
        issue_local <= fetch_local;
        if (fetch_local == 5'(UNITS_PER_SLICE - 1)) begin
          fetch_local <= '0;
        end else begin
          fetch_local <= fetch_local + 5'd1;
        end
      end else if (asking) begin
        remaining <= remaining_after;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_free && asking) begin
      ingest_req_unit <= 8'(lowest) * 8'(UNITS_PER_SLICE) + 8'(issue_local);
      ingest_req_blocks <= cfg_batch;
      request_slice <= lowest;
    end
  end

  // A request is taken only once its slice's rest has ended
  for (genvar s = 0; s < 8; s++) begin : g_spacing_check
    spaced : assert property (@(posedge clk) disable iff (core_reset || !run)
      accept && request_slice == 3'(s) |-> spacing[s] == '0);
  end

endmodule
