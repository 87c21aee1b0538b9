// Chambeshi-ARE engine top
// The top refills the unit queues from the DMA engine, drops all-zero blocks
// and spreads the rest over eight slices, steers replies to them, and gathers
// their requests onto mac_tx and their results onto the write-back stream.
// Each slice sends both streams through one output port, and the top's
// grants decide which slice sends what in every cycle. Every bus along the
// spine is registered at the port and on the spine, so no single-cycle path
// crosses more than part of the die.
module chambeshi_are #(
  parameter int UNITS_PER_SLICE = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic [511:0] ingest_tdata,
  input  logic         ingest_tvalid,
  output logic         ingest_tready,
  input  logic         ingest_tlast,
  input  logic [41:0]  ingest_tuser,
  output logic         ingest_req_valid,
  input  logic         ingest_req_ready,
  output logic [7:0]   ingest_req_unit,
  output logic [3:0]   ingest_req_blocks,

  output logic [511:0] writeback_tdata,
  output logic         writeback_tvalid,
  input  logic         writeback_tready,
  output logic         writeback_tlast,
  output logic [39:0]  writeback_tuser,

  output logic [511:0] mac_tx_tdata,
  output logic         mac_tx_tvalid,
  input  logic         mac_tx_tready,
  output logic         mac_tx_tlast,
  output logic [97:0]  mac_tx_tuser,

  input  logic [511:0] mac_rx_tdata,
  input  logic         mac_rx_tvalid,
  output logic         mac_rx_tready,
  input  logic         mac_rx_tlast,
  input  logic [81:0]  mac_rx_tuser,

  // The slave decodes haddr[11:2], and tells a transfer by htrans[1]
  // verilator lint_off UNUSEDSIGNAL
  input  logic         ahb_hsel,
  input  logic [31:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata
);

  localparam int N = UNITS_PER_SLICE;
  localparam int UNITS = 8 * N;

  // Beats held behind each outgoing port, the skid and port registers
  // included. A transmit grant's room comes back nine cycles later at the
  // earliest, a write-back grant's seven, and two-beat packets need two free
  // slots, so ten and eight keep a port busy every cycle.
  localparam int TX_SLOTS = 10;
  localparam int WB_SLOTS = 8;

  // Beats in the chains and rings carry the slice and its local unit, and at
  // the port the aggregator id or the engine's unit number
  localparam int TX_WIDTH = 1 + 1 + 1 + 3 + 5 + 24 + 24 + 8 + 8 + 512;
  localparam int WB_WIDTH = 1 + 3 + 5 + 24 + 8 + 512;
  localparam int TX_OUT_WIDTH = 1 + 1 + 1 + 16 + 24 + 24 + 8 + 8 + 512;
  localparam int WB_OUT_WIDTH = 1 + 8 + 24 + 8 + 512;

  // Resets
  logic core_reset;
  logic ahb_reset_core;
  logic ahb_reset;
  logic core_reset_ahb;

  are_top_reset u_reset (
    .clk            (clk),
    .hclk           (hclk),
    .rst_n          (rst_n),
    .hresetn        (hresetn),
    .test_mode      (test_mode),
    .core_reset     (core_reset),
    .ahb_reset_core (ahb_reset_core),
    .ahb_reset      (ahb_reset),
    .core_reset_ahb (core_reset_ahb)
  );

  // Registers
  logic [15:0]      config_worker_id;
  logic [15:0]      config_agg_base;
  logic [15:0]      config_retry_timeout;
  logic [3:0]       config_retry_limit;
  logic [3:0]       config_batch;
  logic [3:0]       config_watermark;
  logic [UNITS-1:0] config_unit_enable;
  logic             request_toggle;
  logic             command_control;
  logic             command_enable;
  logic [5:0]       command_word;
  logic             acknowledge;
  logic [31:0]      hold_word;
  logic             engine_idle;

  are_ahb_slave #(
    .UNITS_PER_SLICE (N)
  ) u_ahb_slave (
    .hclk                 (hclk),
    .ahb_reset            (ahb_reset),
    .core_reset_ahb       (core_reset_ahb),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr[11:2]),
    .ahb_transfer         (ahb_htrans[1]),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hready           (ahb_hready),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hresp            (ahb_hresp),
    .ahb_hrdata           (ahb_hrdata),
    .config_worker_id     (config_worker_id),
    .config_agg_base      (config_agg_base),
    .config_retry_timeout (config_retry_timeout),
    .config_retry_limit   (config_retry_limit),
    .config_batch         (config_batch),
    .config_watermark     (config_watermark),
    .config_unit_enable   (config_unit_enable),
    .request_toggle       (request_toggle),
    .command_control      (command_control),
    .command_enable       (command_enable),
    .command_word         (command_word),
    .acknowledge          (acknowledge),
    .hold_word            (hold_word),
    .engine_idle          (engine_idle)
  );

  // Core control
  logic             run;
  logic             start_now;
  logic [15:0]      cfg_worker_id;
  logic [15:0]      cfg_agg_base;
  logic [15:0]      cfg_retry_timeout;
  logic [3:0]       cfg_retry_limit;
  logic [3:0]       cfg_batch;
  logic [3:0]       cfg_threshold;
  logic [UNITS-1:0] cfg_unit_enable;
  logic [UNITS-1:0] done_bits;
  logic [UNITS-1:0] error_bits;
  logic             status_done;
  logic             status_error;
  logic [31:0]      dropped;
  logic [31:0]      zero_blocks;
  logic [31:0]      retransmits;
  logic             slices_idle;
  logic             top_quiet;

  are_top_control #(
    .UNITS_PER_SLICE (N)
  ) u_control (
    .clk                  (clk),
    .core_reset           (core_reset),
    .ahb_reset_core       (ahb_reset_core),
    .request_toggle       (request_toggle),
    .command_control      (command_control),
    .command_enable       (command_enable),
    .command_word         (command_word),
    .acknowledge          (acknowledge),
    .hold_word            (hold_word),
    .engine_idle          (engine_idle),
    .config_worker_id     (config_worker_id),
    .config_agg_base      (config_agg_base),
    .config_retry_timeout (config_retry_timeout),
    .config_retry_limit   (config_retry_limit),
    .config_batch         (config_batch),
    .config_watermark     (config_watermark),
    .config_unit_enable   (config_unit_enable),
    .done_bits            (done_bits),
    .error_bits           (error_bits),
    .status_done          (status_done),
    .status_error         (status_error),
    .dropped              (dropped),
    .zero_blocks          (zero_blocks),
    .retransmits          (retransmits),
    .slices_idle          (slices_idle),
    .top_quiet            (top_quiet),
    .run                  (run),
    .start_now            (start_now),
    .cfg_worker_id        (cfg_worker_id),
    .cfg_agg_base         (cfg_agg_base),
    .cfg_retry_timeout    (cfg_retry_timeout),
    .cfg_retry_limit      (cfg_retry_limit),
    .cfg_batch            (cfg_batch),
    .cfg_threshold        (cfg_threshold),
    .cfg_unit_enable      (cfg_unit_enable)
  );

  // Slice-facing buses
  logic [7:0]        slice_reset;
  logic [7:0]        slice_run;
  logic [N-1:0]      slice_unit_enable [8];
  logic [15:0]       slice_retry_timeout [8];
  logic [3:0]        slice_retry_limit [8];

  logic [7:0]        fill_early;
  logic [7:0]        fill_valid;
  logic [7:0]        fill_first;
  logic [7:0]        fill_marker;
  logic [7:0]        fill_final;
  logic [7:0][4:0]   fill_unit;
  logic [7:0][23:0]  fill_index;
  logic [7:0][7:0]   fill_scale;
  logic [7:0][511:0] fill_data;

  logic [7:0]        rx_valid;
  logic [7:0]        rx_first;
  logic [7:0]        rx_last;
  logic [7:0]        rx_kind;
  logic [7:0][4:0]   rx_unit;
  logic [7:0][23:0]  rx_index;
  logic [7:0][23:0]  rx_gnext;
  logic [7:0][7:0]   rx_scale;
  logic [7:0][7:0]   rx_seq;
  logic [7:0][511:0] rx_data;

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

  logic [7:0]        pop_valid;
  logic [7:0][4:0]   pop_unit;
  logic [7:0][N-1:0] status_done_slice;
  logic [7:0][N-1:0] status_error_slice;
  logic [7:0]        status_idle_slice;
  logic [7:0]        status_drop_slice;
  logic [7:0]        status_retry_slice;
  logic [7:0][7:0]   slice_scan_in;
  logic [7:0][7:0]   slice_scan_out;

  // Run reaches the slices four cycles late. A fill beat decided while
  // running is at the slice port two to four cycles after the decision
  // (slices 3 to 7 a cycle later, beat 1 after beat 0), so it always lands
  // before the slice sees a stop.
  logic [2:0] run_delayed;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      run_delayed <= '0;
    end else begin
      run_delayed <= {run_delayed[1:0], run};
    end
  end

  // Spine copies of reset and configuration
  logic             spine_reset;
  logic [UNITS-1:0] spine_unit_enable;
  logic [15:0]      spine_retry_timeout;
  logic [3:0]       spine_retry_limit;

  always_ff @(posedge clk) begin
    spine_reset <= core_reset;
    spine_unit_enable <= cfg_unit_enable;
    spine_retry_timeout <= cfg_retry_timeout;
    spine_retry_limit <= cfg_retry_limit;
  end

  // Copies at each slice, fed from the spine
  for (genvar s = 0; s < 8; s++) begin : g_slice_control
    always_ff @(posedge clk) begin
      slice_reset[s] <= spine_reset;
      if (core_reset) begin
        slice_run[s] <= 1'b0;
      end else begin
        slice_run[s] <= run_delayed[2];
      end
      slice_unit_enable[s] <= spine_unit_enable[s*N +: N];
      slice_retry_timeout[s] <= spine_retry_timeout;
      slice_retry_limit[s] <= spine_retry_limit;
    end
  end

  // The spine copies change only at a start, and no slice starts within
  // three cycles after. The constraints leave the paths from them to the
  // slice copies without a hold check on this ground.
  logic [UNITS+19:0] spine_config;

  assign spine_config = {spine_unit_enable, spine_retry_timeout, spine_retry_limit};

  config_static : assert property (@(posedge clk) disable iff (core_reset)
    slice_run != '0 |-> spine_config == $past(spine_config, 1) && spine_config == $past(spine_config, 2)
                        && spine_config == $past(spine_config, 3));

  // Scan chains
  // Chain k enters slice 0 and runs through the slices in spine order, down
  // the west stack and on to the east stack.
  assign slice_scan_in[0] = scan_in;

  for (genvar s = 1; s < 8; s++) begin : g_scan
    assign slice_scan_in[s] = slice_scan_out[s-1];
  end

  assign scan_out = slice_scan_out[7];

  // Refill scheduler
  logic             file_event;
  logic             final_event;
  logic             last_event;
  logic             zero_event;
  logic [7:0]       event_unit;
  logic [UNITS-1:0] outstanding;
  logic             primed;

  are_top_scheduler #(
    .UNITS_PER_SLICE (N)
  ) u_scheduler (
    .clk               (clk),
    .core_reset        (core_reset),
    .run               (run),
    .cfg_batch         (cfg_batch),
    .cfg_threshold     (cfg_threshold),
    .cfg_unit_enable   (cfg_unit_enable),
    .file_event        (file_event),
    .final_event       (final_event),
    .last_event        (last_event),
    .event_unit        (event_unit),
    .pop_valid         (pop_valid),
    .pop_unit          (pop_unit),
    .ingest_req_valid  (ingest_req_valid),
    .ingest_req_ready  (ingest_req_ready),
    .ingest_req_unit   (ingest_req_unit),
    .ingest_req_blocks (ingest_req_blocks),
    .outstanding       (outstanding),
    .primed            (primed)
  );

  // Ingest and fill distribution
  logic fill_busy;

  are_top_ingest #(
    .UNITS_PER_SLICE (N)
  ) u_ingest (
    .clk            (clk),
    .core_reset     (core_reset),
    .test_mode      (test_mode),
    .run            (run),
    .outstanding    (outstanding),
    .ingest_tdata   (ingest_tdata),
    .ingest_tvalid  (ingest_tvalid),
    .ingest_tready  (ingest_tready),
    .ingest_tlast   (ingest_tlast),
    .ingest_tuser   (ingest_tuser),
    .file_event     (file_event),
    .final_event    (final_event),
    .last_event     (last_event),
    .zero_event     (zero_event),
    .event_unit     (event_unit),
    .fill_early     (fill_early),
    .fill_valid     (fill_valid),
    .fill_first     (fill_first),
    .fill_marker    (fill_marker),
    .fill_final     (fill_final),
    .fill_unit      (fill_unit),
    .fill_index     (fill_index),
    .fill_scale     (fill_scale),
    .fill_data      (fill_data),
    .busy           (fill_busy)
  );

  // Receive steering
  logic rx_drop;
  logic rx_busy;

  are_top_receive #(
    .UNITS_PER_SLICE (N)
  ) u_receive (
    .clk             (clk),
    .core_reset      (core_reset),
    .test_mode       (test_mode),
    .run             (run),
    .cfg_agg_base    (cfg_agg_base),
    .mac_rx_tdata    (mac_rx_tdata),
    .mac_rx_tvalid   (mac_rx_tvalid),
    .mac_rx_tready   (mac_rx_tready),
    .mac_rx_tlast    (mac_rx_tlast),
    .mac_rx_tuser    (mac_rx_tuser),
    .rx_valid        (rx_valid),
    .rx_first        (rx_first),
    .rx_last         (rx_last),
    .rx_kind         (rx_kind),
    .rx_unit         (rx_unit),
    .rx_index        (rx_index),
    .rx_gnext        (rx_gnext),
    .rx_scale        (rx_scale),
    .rx_seq          (rx_seq),
    .rx_data         (rx_data),
    .drop_event      (rx_drop),
    .busy            (rx_busy)
  );

  // Arbitration
  // Both arbiters decide from the offer wires of the cycle and the offers
  // they hold. Write-back decides after transmit and from its decision.
  logic       tx_busy;
  logic       tx_beat_sent;
  logic       tx_beat_returned;
  logic [7:0] tx_pass;
  logic [7:0] tx_pass_two;
  logic [7:0] tx_decision;
  logic [7:0] tx_granted_two;
  logic [7:0] tx_holding;
  logic [7:0] tx_oldest_single;
  logic       wb_busy;
  logic       wb_beat_sent;
  logic [7:0] wb_pass;
  logic [7:0] wb_aged;
  logic       wb_room_two;

  // The tx arbiter's own age and room outputs are not read
  // verilator lint_off UNUSEDSIGNAL
  logic [7:0] tx_aged;
  logic       tx_room_two;
  logic [7:0] wb_pass_two;
  logic [7:0] wb_decision;
  logic [7:0] wb_granted_two;
  logic [7:0] wb_holding;
  logic [7:0] wb_oldest_single;
  // verilator lint_on UNUSEDSIGNAL

  are_top_arbiter #(
    .SLOTS     (TX_SLOTS),
    .WRITEBACK (1'b0)
  ) u_tx_arbiter (
    .clk                 (clk),
    .core_reset          (core_reset),
    .offer               (tx_offer),
    .offer_single        (tx_offer_single),
    .beat_sent           (tx_beat_returned),
    .open                (primed || !run),
    .grant               (tx_grant),
    .pass                (tx_pass),
    .pass_two            (tx_pass_two),
    .busy                (tx_busy),
    .decision            (tx_decision),
    .granted_two         (tx_granted_two),
    .holding             (tx_holding),
    .oldest_single       (tx_oldest_single),
    .aged                (tx_aged),
    .room_two            (tx_room_two),
    .other_grant         (wb_grant),
    .other_decision      ('0),
    .other_granted_two   ('0),
    .other_holding       ('0),
    .other_oldest_single ('0),
    .other_aged          (wb_aged),
    .other_room_two      (wb_room_two)
  );

  are_top_arbiter #(
    .SLOTS     (WB_SLOTS),
    .WRITEBACK (1'b1)
  ) u_wb_arbiter (
    .clk                 (clk),
    .core_reset          (core_reset),
    .offer               (wb_offer),
    .offer_single        ('0),
    .beat_sent           (wb_beat_sent),
    .open                (1'b1),
    .grant               (wb_grant),
    .pass                (wb_pass),
    .pass_two            (wb_pass_two),
    .busy                (wb_busy),
    .decision            (wb_decision),
    .granted_two         (wb_granted_two),
    .holding             (wb_holding),
    .oldest_single       (wb_oldest_single),
    .aged                (wb_aged),
    .room_two            (wb_room_two),
    .other_grant         (tx_grant),
    .other_decision      (tx_decision),
    .other_granted_two   (tx_granted_two),
    .other_holding       (tx_holding),
    .other_oldest_single (tx_oldest_single),
    .other_aged          ('0),
    .other_room_two      (1'b0)
  );

  // The queue sits at the mac_tx pins and the arbiter on the spine, so a
  // sent beat's room goes back through a register, which TX_SLOTS counts.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      tx_beat_returned <= 1'b0;
    end else begin
      tx_beat_returned <= tx_beat_sent;
    end
  end

  // Transmit and write-back chains
  logic                tx_write_valid;
  logic [TX_WIDTH-1:0] tx_write_data;
  logic                wb_write_valid;
  logic [WB_WIDTH-1:0] wb_write_data;
  // The testbench's port monitor reads the stream selects
  // verilator lint_off UNUSEDSIGNAL
  logic [7:0]          tx_select;
  logic [7:0]          wb_select;
  // verilator lint_on UNUSEDSIGNAL

  are_top_chain #(
    .TX_WIDTH (TX_WIDTH),
    .WB_WIDTH (WB_WIDTH)
  ) u_chain (
    .clk            (clk),
    .core_reset     (core_reset),
    .test_mode      (test_mode),
    .tx_pass        (tx_pass),
    .tx_pass_two    (tx_pass_two),
    .wb_pass        (wb_pass),
    .out_valid      (out_valid),
    .out_writeback  (out_writeback),
    .out_first      (out_first),
    .out_last       (out_last),
    .out_kind       (out_kind),
    .out_unit       (out_unit),
    .out_index      (out_index),
    .out_next       (out_next),
    .out_scale      (out_scale),
    .out_seq        (out_seq),
    .out_data       (out_data),
    .tx_write_valid (tx_write_valid),
    .tx_write_data  (tx_write_data),
    .wb_write_valid (wb_write_valid),
    .wb_write_data  (wb_write_data),
    .tx_select      (tx_select),
    .wb_select      (wb_select)
  );

  // Transmit queue
  // The aggregator id is AGG_BASE plus the engine's unit number, made at the
  // ring's read side, where the path to the port register is short. AGG_BASE
  // is static while the engine runs, and its high byte plus one is ready for
  // a carry out of the low byte.
  logic [TX_WIDTH-1:0]     tx_head;
  logic [TX_OUT_WIDTH-1:0] tx_head_value;
  logic [TX_OUT_WIDTH-1:0] tx_out_data;
  logic [15:0]             tx_agg_base;
  logic [7:0]              tx_agg_high_next;
  logic [7:0]              tx_head_unit;
  logic [8:0]              tx_agg_low;
  logic [15:0]             tx_agg_id;
  logic [15:0]             tx_worker_id;

  always_ff @(posedge clk) begin
    tx_agg_base <= cfg_agg_base;
    tx_agg_high_next <= cfg_agg_base[15:8] + 8'd1;
    tx_worker_id <= cfg_worker_id;
  end

  assign tx_head_unit = 8'(tx_head[TX_WIDTH-4 -: 3]) * 8'(N) + 8'(tx_head[TX_WIDTH-7 -: 5]);
  assign tx_agg_low = {1'b0, tx_agg_base[7:0]} + {1'b0, tx_head_unit};
  assign tx_agg_id = {tx_agg_low[8] ? tx_agg_high_next : tx_agg_base[15:8], tx_agg_low[7:0]};
  assign tx_head_value = {tx_head[TX_WIDTH-2], tx_head[TX_WIDTH-1], tx_head[TX_WIDTH-3], tx_agg_id,
                          tx_head[TX_WIDTH-12:0]};

  are_top_output_queue #(
    .WIDTH     (TX_WIDTH),
    .OUT_WIDTH (TX_OUT_WIDTH),
    .DEPTH     (TX_SLOTS - 2)
  ) u_tx_queue (
    .clk         (clk),
    .core_reset  (core_reset),
    .test_mode   (test_mode),
    .write_valid (tx_write_valid),
    .write_data  (tx_write_data),
    .head        (tx_head),
    .head_value  (tx_head_value),
    .out_valid   (mac_tx_tvalid),
    .out_data    (tx_out_data),
    .out_ready   (mac_tx_tready),
    .beat_sent   (tx_beat_sent)
  );

  // Sent reports for the units' retry timers
  logic [7:0]      tx_sent;
  logic [7:0][4:0] tx_sent_unit;

  are_top_sent #(
    .UNITS_PER_SLICE (N)
  ) u_sent (
    .clk          (clk),
    .core_reset   (core_reset),
    .port_valid   (mac_tx_tvalid),
    .port_ready   (mac_tx_tready),
    .port_first   (mac_tx_tuser[0]),
    .port_agg_low (mac_tx_tuser[9:2]),
    .agg_base_low (tx_agg_base[7:0]),
    .sent         (tx_sent),
    .sent_unit    (tx_sent_unit)
  );

  assign mac_tx_tlast = tx_out_data[TX_OUT_WIDTH-1];
  assign mac_tx_tdata = tx_out_data[511:0];
  assign mac_tx_tuser = {
    tx_worker_id,
    tx_out_data[519:512],
    tx_out_data[527:520],
    tx_out_data[551:528],
    tx_out_data[575:552],
    tx_out_data[591:576],
    tx_out_data[592],
    tx_out_data[593]
  };

  // Write-back queue
  logic [WB_WIDTH-1:0]     wb_head;
  logic [WB_OUT_WIDTH-1:0] wb_head_value;
  logic [WB_OUT_WIDTH-1:0] wb_out_data;
  logic [7:0]              wb_head_unit;

  assign wb_head_unit = 8'(wb_head[WB_WIDTH-2 -: 3]) * 8'(N) + 8'(wb_head[WB_WIDTH-5 -: 5]);
  assign wb_head_value = {wb_head[WB_WIDTH-1], wb_head_unit, wb_head[WB_WIDTH-10:0]};

  are_top_output_queue #(
    .WIDTH     (WB_WIDTH),
    .OUT_WIDTH (WB_OUT_WIDTH),
    .DEPTH     (WB_SLOTS - 2)
  ) u_wb_queue (
    .clk         (clk),
    .core_reset  (core_reset),
    .test_mode   (test_mode),
    .write_valid (wb_write_valid),
    .write_data  (wb_write_data),
    .head        (wb_head),
    .head_value  (wb_head_value),
    .out_valid   (writeback_tvalid),
    .out_data    (wb_out_data),
    .out_ready   (writeback_tready),
    .beat_sent   (wb_beat_sent)
  );

  assign writeback_tlast = wb_out_data[WB_OUT_WIDTH-1];
  assign writeback_tdata = wb_out_data[511:0];
  assign writeback_tuser = {wb_out_data[519:512], wb_out_data[543:520], wb_out_data[551:544]};

  // Status and counters
  are_top_status #(
    .UNITS_PER_SLICE (N)
  ) u_status (
    .clk             (clk),
    .core_reset      (core_reset),
    .run             (run),
    .start_now       (start_now),
    .cfg_unit_enable (cfg_unit_enable),
    .slice_done      (status_done_slice),
    .slice_error     (status_error_slice),
    .slice_idle      (status_idle_slice),
    .slice_drop      (status_drop_slice),
    .slice_retry     (status_retry_slice),
    .top_drop        (rx_drop),
    .zero_event      (zero_event),
    .done_bits       (done_bits),
    .error_bits      (error_bits),
    .status_done     (status_done),
    .status_error    (status_error),
    .slices_idle     (slices_idle),
    .dropped         (dropped),
    .zero_blocks     (zero_blocks),
    .retransmits     (retransmits)
  );

  assign top_quiet = !tx_busy && !wb_busy && !fill_busy && !rx_busy && !ingest_req_valid;

  // Slices
  // The slice is hardened at its own default size, so it takes no parameter
  // here. Its UNITS_PER_SLICE default must equal the one above.
  for (genvar s = 0; s < 8; s++) begin : g_slice
    are_slice u_slice (
      .clk               (clk),
      .rst               (slice_reset[s]),
      .scan_en           (scan_en),
      .test_mode         (test_mode),
      .scan_in           (slice_scan_in[s]),
      .scan_out          (slice_scan_out[s]),
      .cfg_run           (slice_run[s]),
      .cfg_unit_enable   (slice_unit_enable[s]),
      .cfg_retry_timeout (slice_retry_timeout[s]),
      .cfg_retry_limit   (slice_retry_limit[s]),
      .fill_early        (fill_early[s]),
      .fill_valid        (fill_valid[s]),
      .fill_first        (fill_first[s]),
      .fill_marker       (fill_marker[s]),
      .fill_final        (fill_final[s]),
      .fill_unit         (fill_unit[s]),
      .fill_index        (fill_index[s]),
      .fill_scale        (fill_scale[s]),
      .fill_data         (fill_data[s]),
      .rx_valid          (rx_valid[s]),
      .rx_first          (rx_first[s]),
      .rx_last           (rx_last[s]),
      .rx_kind           (rx_kind[s]),
      .rx_unit           (rx_unit[s]),
      .rx_index          (rx_index[s]),
      .rx_gnext          (rx_gnext[s]),
      .rx_scale          (rx_scale[s]),
      .rx_seq            (rx_seq[s]),
      .rx_data           (rx_data[s]),
      .tx_offer          (tx_offer[s]),
      .tx_offer_single   (tx_offer_single[s]),
      .tx_grant          (tx_grant[s]),
      .tx_sent           (tx_sent[s]),
      .tx_sent_unit      (tx_sent_unit[s]),
      .wb_offer          (wb_offer[s]),
      .wb_grant          (wb_grant[s]),
      .out_valid         (out_valid[s]),
      .out_writeback     (out_writeback[s]),
      .out_first         (out_first[s]),
      .out_last          (out_last[s]),
      .out_kind          (out_kind[s]),
      .out_unit          (out_unit[s]),
      .out_index         (out_index[s]),
      .out_next          (out_next[s]),
      .out_scale         (out_scale[s]),
      .out_seq           (out_seq[s]),
      .out_data          (out_data[s]),
      .pop_valid         (pop_valid[s]),
      .pop_unit          (pop_unit[s]),
      .status_done       (status_done_slice[s]),
      .status_error      (status_error_slice[s]),
      .status_idle       (status_idle_slice[s]),
      .status_drop       (status_drop_slice[s]),
      .status_retry      (status_retry_slice[s])
    );
  end

endmodule
