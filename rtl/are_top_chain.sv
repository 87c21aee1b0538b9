// Transmit and write-back chains from the slices' output ports to the rings
// Each slice's port carries one beat a cycle of either stream, and the top
// knows from its grants which slice sends on which stream in every cycle.
// Select registers, loaded two edges after a grant from the arbiters' pass
// registers, steer each port's beat through AND-OR gates into a group
// register: a_n, a_m and a_s for transmit, which meet in a_q, and w_n and
// w_s for write-back. A group register loads zero in the cycle after its
// last beat, so the groups can simply be ORed.
module are_top_chain #(
  parameter int TX_WIDTH = 1 + 1 + 1 + 3 + 5 + 24 + 24 + 8 + 8 + 512,
  parameter int WB_WIDTH = 1 + 3 + 5 + 24 + 8 + 512
) (
  input  logic                 clk,
  input  logic                 core_reset,
  input  logic                 test_mode,

  input  logic [7:0]           tx_pass,
  input  logic [7:0]           tx_pass_two,
  input  logic [7:0]           wb_pass,

  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]           out_valid,
  input  logic [7:0]           out_writeback,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [7:0]           out_first,
  input  logic [7:0]           out_last,
  input  logic [7:0]           out_kind,
  input  logic [7:0][4:0]      out_unit,
  input  logic [7:0][23:0]     out_index,
  input  logic [7:0][23:0]     out_next,
  input  logic [7:0][7:0]      out_scale,
  input  logic [7:0][7:0]      out_seq,
  input  logic [7:0][511:0]    out_data,

  output logic                 tx_write_valid,
  output logic [TX_WIDTH-1:0]  tx_write_data,
  output logic                 wb_write_valid,
  output logic [WB_WIDTH-1:0]  wb_write_data,
  output logic [7:0]           tx_select,
  output logic [7:0]           wb_select
);

  // Copies of each select register, each driving the gates of one slice of
  // its bus
  localparam int COPIES = 8;

  // Groups of slices
  localparam logic [7:0] A_N = 8'b0000_0111;
  localparam logic [7:0] A_M = 8'b0101_1000;
  localparam logic [7:0] A_S = 8'b1010_0000;
  localparam logic [7:0] W_N = 8'b0000_0111;
  localparam logic [7:0] W_S = 8'b1111_1000;

  // Stream selects, one set of copies a slice and stream
  // A select is set two edges after its grant, when the slice's output
  // register shows the packet's first beat, and again one edge later for a
  // second beat. Synthesis must keep every copy.
  (* keep *) logic [7:0][COPIES-1:0] tx_select_copy;
  (* keep *) logic [7:0][COPIES-1:0] wb_select_copy;
  logic [7:0]                        tx_select_more;
  logic [7:0]                        wb_select_more;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      tx_select_copy <= '0;
      wb_select_copy <= '0;
      tx_select_more <= '0;
      wb_select_more <= '0;
    end else begin
      tx_select_more <= tx_pass_two;
      wb_select_more <= wb_pass;
      for (int s = 0; s < 8; s++) begin
        tx_select_copy[s] <= {COPIES{tx_pass[s] || tx_select_more[s]}};
        wb_select_copy[s] <= {COPIES{wb_pass[s] || wb_select_more[s]}};
      end
    end
  end

  for (genvar s = 0; s < 8; s++) begin : g_select
    assign tx_select[s] = tx_select_copy[s][0];
    assign wb_select[s] = wb_select_copy[s][0];
  end

  // Beats of the slice ports, each masked by its own select copies
  // A transmit beat carries its slice and local unit, from which the queue's
  // read side makes the aggregator id, and a write-back beat the same for
  // the engine's unit number.
  logic [7:0][TX_WIDTH-1:0] tx_term;
  logic [7:0][WB_WIDTH-1:0] wb_term;

  for (genvar s = 0; s < 8; s++) begin : g_port
    logic [TX_WIDTH-1:0] tx_beat;
    logic [WB_WIDTH-1:0] wb_beat;

    assign tx_beat = {out_first[s], out_last[s], out_kind[s], 3'(s), out_unit[s], out_index[s], out_next[s],
                      out_scale[s], out_seq[s], out_data[s]};
    assign wb_beat = {out_last[s], 3'(s), out_unit[s], out_index[s], out_scale[s], out_data[s]};

    for (genvar b = 0; b < TX_WIDTH; b++) begin : g_tx_bit
      assign tx_term[s][b] = tx_beat[b] && tx_select_copy[s][b * COPIES / TX_WIDTH];
    end

    for (genvar b = 0; b < WB_WIDTH; b++) begin : g_wb_bit
      assign wb_term[s][b] = wb_beat[b] && wb_select_copy[s][b * COPIES / WB_WIDTH];
    end
  end

  function automatic logic [TX_WIDTH-1:0] tx_group(input logic [7:0] members, input logic [7:0][TX_WIDTH-1:0] term);
    tx_group = '0;
    for (int s = 0; s < 8; s++) begin
      if (members[s]) begin
        tx_group = tx_group | term[s];
      end
    end
  endfunction

  function automatic logic [WB_WIDTH-1:0] wb_group(input logic [7:0] members, input logic [7:0][WB_WIDTH-1:0] term);
    wb_group = '0;
    for (int s = 0; s < 8; s++) begin
      if (members[s]) begin
        wb_group = wb_group | term[s];
      end
    end
  endfunction

  // Pairs that merge at a port edge
  // Slices 0 and 1 meet at slice 1's port on both north chains, and slices
  // 5 and 7 at theirs on the south write-back chain, so that one bus runs on
  // to each group register. Kept, since synthesis would fold the pair into
  // the group's gate and both buses would run to it (chambeshi_are-route-17).
  (* keep *) logic [TX_WIDTH-1:0] tx_north_pair;
  (* keep *) logic [WB_WIDTH-1:0] wb_north_pair;
  (* keep *) logic [WB_WIDTH-1:0] wb_south_pair;

  assign tx_north_pair = tx_term[0] | tx_term[1];
  assign wb_north_pair = wb_term[0] | wb_term[1];
  assign wb_south_pair = wb_term[5] | wb_term[7];

  // Transmit group registers
  // Each loads while one of its slices is selected and once more after, to
  // fall back to zero.
  logic                a_n_valid;
  logic                a_m_valid;
  logic                a_s_valid;
  logic                a_n_send;
  logic                a_m_send;
  logic                a_s_send;
  logic                a_n_clock;
  logic                a_m_clock;
  logic                a_s_clock;
  logic [TX_WIDTH-1:0] a_n_beat;
  logic [TX_WIDTH-1:0] a_m_beat;
  logic [TX_WIDTH-1:0] a_s_beat;

  assign a_n_send = (tx_select & A_N) != '0;
  assign a_m_send = (tx_select & A_M) != '0;
  assign a_s_send = (tx_select & A_S) != '0;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      a_n_valid <= 1'b0;
      a_m_valid <= 1'b0;
      a_s_valid <= 1'b0;
    end else begin
      a_n_valid <= a_n_send;
      a_m_valid <= a_m_send;
      a_s_valid <= a_s_send;
    end
  end

  are_clock_gate u_a_n_gate (
    .clk       (clk),
    .enable    (a_n_send || a_n_valid),
    .force_on  (core_reset || test_mode),
    .gated_clk (a_n_clock)
  );

  are_clock_gate u_a_m_gate (
    .clk       (clk),
    .enable    (a_m_send || a_m_valid),
    .force_on  (core_reset || test_mode),
    .gated_clk (a_m_clock)
  );

  are_clock_gate u_a_s_gate (
    .clk       (clk),
    .enable    (a_s_send || a_s_valid),
    .force_on  (core_reset || test_mode),
    .gated_clk (a_s_clock)
  );

  always_ff @(posedge a_n_clock) begin
    a_n_beat <= tx_north_pair | tx_term[2];
  end

  always_ff @(posedge a_m_clock) begin
    a_m_beat <= tx_group(A_M, tx_term);
  end

  always_ff @(posedge a_s_clock) begin
    a_s_beat <= tx_group(A_S, tx_term);
  end

  // Second transmit stage
  // a_q holds the beat inverted, an AND of the group registers' inverted
  // outputs, and its own output writes the ring true.
  logic                a_q_valid;
  logic                a_q_clock;
  logic [TX_WIDTH-1:0] a_q_beat_n;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      a_q_valid <= 1'b0;
    end else begin
      a_q_valid <= a_n_valid || a_m_valid || a_s_valid;
    end
  end

  are_clock_gate u_a_q_gate (
    .clk       (clk),
    .enable    (a_n_valid || a_m_valid || a_s_valid),
    .force_on  (core_reset || test_mode),
    .gated_clk (a_q_clock)
  );

  always_ff @(posedge a_q_clock) begin
    a_q_beat_n <= ~a_n_beat & ~a_m_beat & ~a_s_beat;
  end

  assign tx_write_valid = a_q_valid;
  assign tx_write_data = ~a_q_beat_n;

  // Write-back group registers
  logic                w_n_valid;
  logic                w_s_valid;
  logic                w_n_send;
  logic                w_s_send;
  logic                w_n_clock;
  logic                w_s_clock;
  logic [WB_WIDTH-1:0] w_n_beat;
  logic [WB_WIDTH-1:0] w_s_beat;

  assign w_n_send = (wb_select & W_N) != '0;
  assign w_s_send = (wb_select & W_S) != '0;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      w_n_valid <= 1'b0;
      w_s_valid <= 1'b0;
    end else begin
      w_n_valid <= w_n_send;
      w_s_valid <= w_s_send;
    end
  end

  are_clock_gate u_w_n_gate (
    .clk       (clk),
    .enable    (w_n_send || w_n_valid),
    .force_on  (core_reset || test_mode),
    .gated_clk (w_n_clock)
  );

  are_clock_gate u_w_s_gate (
    .clk       (clk),
    .enable    (w_s_send || w_s_valid),
    .force_on  (core_reset || test_mode),
    .gated_clk (w_s_clock)
  );

  always_ff @(posedge w_n_clock) begin
    w_n_beat <= wb_north_pair | wb_term[2];
  end

  always_ff @(posedge w_s_clock) begin
    w_s_beat <= wb_south_pair | wb_term[3] | wb_term[4] | wb_term[6];
  end

  assign wb_write_valid = w_n_valid || w_s_valid;
  assign wb_write_data = w_n_beat | w_s_beat;

  // Checks
  // Every slice port carries exactly the beats that the selects expect, and
  // never both streams at once, and each chain takes one beat a cycle
  for (genvar s = 0; s < 8; s++) begin : g_check
    one_stream : assert property (@(posedge clk) disable iff (core_reset) !(tx_select[s] && wb_select[s]));
    beat_as_granted : assert property (@(posedge clk) disable iff (core_reset)
      out_valid[s] == (tx_select[s] || wb_select[s]) && (!out_valid[s] || out_writeback[s] == wb_select[s]));
  end

  one_transmit_beat : assert property (@(posedge clk) disable iff (core_reset) $onehot0({a_n_valid, a_m_valid, a_s_valid}));
  one_writeback_beat : assert property (@(posedge clk) disable iff (core_reset) !(w_n_valid && w_s_valid));

endmodule
