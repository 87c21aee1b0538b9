// Top-level testbench of Chambeshi-ARE
module are_tb;
  import are_tb_pkg::*;

  // The core reset reaches the port registers through the reset synchronizer
  // and the reset distribution, so a port may still move on the first three
  // edges after rst_n falls. From the fourth edge on it must be closed.
  localparam int RESET_GRACE = 3;
  localparam int READY_AFTER_RESET = 16;
  localparam int CORE_READ_WAITS = 12;
  localparam int CONTROL_WAITS = 32;
  localparam int STOP_DRAIN = 64;
  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  // Clocks and resets

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  int clk_high_ps = 444;
  int clk_low_ps = 445;

  initial begin
    real period_ns;
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8888;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    clk_high_ps = period_ps / 2;
    clk_low_ps = period_ps - clk_high_ps;
    forever begin
      #(clk_low_ps * 1ps) clk = 1'b1;
      #(clk_high_ps * 1ps) clk = 1'b0;
    end
  end

  // hclk at 2.5 ns with a phase that never lines up with clk
  initial begin
    #(707ps);
    forever begin
      #(1250ps) hclk = 1'b1;
      #(1250ps) hclk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge clk) begin
    if (cycle > run_limit) begin
      $display("BENCH FAIL cycle %0d: watchdog, the run did not end", cycle);
      $finish;
    end
  end

  always @(rst_n) core_reset_low = !rst_n;
  always @(negedge rst_n) core_reset_epoch++;

  // Design under test

  logic [511:0] ingest_tdata;
  logic ingest_tvalid;
  logic ingest_tready;
  logic ingest_tlast;
  logic [41:0] ingest_tuser;
  logic ingest_req_valid;
  logic ingest_req_ready;
  logic [7:0] ingest_req_unit;
  logic [3:0] ingest_req_blocks;
  logic [511:0] writeback_tdata;
  logic writeback_tvalid;
  logic writeback_tready;
  logic writeback_tlast;
  logic [39:0] writeback_tuser;
  logic [511:0] mac_tx_tdata;
  logic mac_tx_tvalid;
  logic mac_tx_tready;
  logic mac_tx_tlast;
  logic [97:0] mac_tx_tuser;
  logic [511:0] mac_rx_tdata;
  logic mac_rx_tvalid;
  logic mac_rx_tready;
  logic mac_rx_tlast;
  logic [81:0] mac_rx_tuser;
  logic ahb_hsel = 1'b0;
  logic [31:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = HTRANS_IDLE;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [2:0] ahb_hburst = 3'd0;
  logic [3:0] ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [7:0] scan_out;
  logic test_mode = 1'b0;

  // Another slave on the bus, in its data phase, drives hready instead
  logic other_data_phase = 1'b0;
  logic other_hready = 1'b1;
  assign ahb_hready = other_data_phase ? other_hready : ahb_hreadyout;

  chambeshi_are dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .scan_en           (1'b0),
    .test_mode         (test_mode),
    .scan_in           (8'd0),
    .scan_out          (scan_out),
    .ingest_tdata      (ingest_tdata),
    .ingest_tvalid     (ingest_tvalid),
    .ingest_tready     (ingest_tready),
    .ingest_tlast      (ingest_tlast),
    .ingest_tuser      (ingest_tuser),
    .ingest_req_valid  (ingest_req_valid),
    .ingest_req_ready  (ingest_req_ready),
    .ingest_req_unit   (ingest_req_unit),
    .ingest_req_blocks (ingest_req_blocks),
    .writeback_tdata   (writeback_tdata),
    .writeback_tvalid  (writeback_tvalid),
    .writeback_tready  (writeback_tready),
    .writeback_tlast   (writeback_tlast),
    .writeback_tuser   (writeback_tuser),
    .mac_tx_tdata      (mac_tx_tdata),
    .mac_tx_tvalid     (mac_tx_tvalid),
    .mac_tx_tready     (mac_tx_tready),
    .mac_tx_tlast      (mac_tx_tlast),
    .mac_tx_tuser      (mac_tx_tuser),
    .mac_rx_tdata      (mac_rx_tdata),
    .mac_rx_tvalid     (mac_rx_tvalid),
    .mac_rx_tready     (mac_rx_tready),
    .mac_rx_tlast      (mac_rx_tlast),
    .mac_rx_tuser      (mac_rx_tuser),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hburst        (ahb_hburst),
    .ahb_hprot         (ahb_hprot),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata)
  );

  are_tb_dma u_dma (
    .clk               (clk),
    .ingest_tdata      (ingest_tdata),
    .ingest_tvalid     (ingest_tvalid),
    .ingest_tready     (ingest_tready),
    .ingest_tlast      (ingest_tlast),
    .ingest_tuser      (ingest_tuser),
    .ingest_req_valid  (ingest_req_valid),
    .ingest_req_ready  (ingest_req_ready),
    .ingest_req_unit   (ingest_req_unit),
    .ingest_req_blocks (ingest_req_blocks)
  );

  are_tb_switch u_switch (
    .clk           (clk),
    .mac_tx_tdata  (mac_tx_tdata),
    .mac_tx_tvalid (mac_tx_tvalid),
    .mac_tx_tready (mac_tx_tready),
    .mac_tx_tlast  (mac_tx_tlast),
    .mac_tx_tuser  (mac_tx_tuser),
    .mac_rx_tdata  (mac_rx_tdata),
    .mac_rx_tvalid (mac_rx_tvalid),
    .mac_rx_tready (mac_rx_tready),
    .mac_rx_tlast  (mac_rx_tlast),
    .mac_rx_tuser  (mac_rx_tuser)
  );

  are_tb_writeback u_writeback (
    .clk              (clk),
    .writeback_tdata  (writeback_tdata),
    .writeback_tvalid (writeback_tvalid),
    .writeback_tready (writeback_tready),
    .writeback_tlast  (writeback_tlast),
    .writeback_tuser  (writeback_tuser)
  );

  // Ports during resets

  // Outputs are judged only once the power-on reset has acted
  int reset_grace = 10;
  int core_low_edges = 0;
  int core_high_edges = 0;
  int ahb_low_edges = 0;
  longint stop_deadline = -1;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (core_low_edges >= reset_grace) begin
        if (ingest_tready) fail("ingest_tready high in core reset");
        if (mac_rx_tready) fail("mac_rx_tready high in core reset");
        if (ingest_req_valid) fail("ingest_req_valid high in core reset");
        if (mac_tx_tvalid) fail("mac_tx_tvalid high in core reset");
        if (writeback_tvalid) fail("writeback_tvalid high in core reset");
      end
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      if (core_high_edges >= READY_AFTER_RESET && !ingest_tready) fail("ingest_tready low outside core reset");
      if (core_high_edges >= READY_AFTER_RESET && !mac_rx_tready) fail("mac_rx_tready low outside core reset");
      core_high_edges++;
      core_low_edges = 0;
    end
    if (engine_quiet && ingest_req_valid && core_high_edges > RESET_GRACE) begin
      fail("ingest_req_valid high while the engine is stopped");
    end
    if (stop_deadline >= 0 && cycle > stop_deadline && mac_tx_tvalid && mac_tx_tready && mac_tx_tuser[0]
        && rst_n) begin
      fail($sformatf("mac_tx request begins %0d cycles after the stop", cycle - stop_deadline + STOP_DRAIN));
    end
  end

  always @(posedge hclk) begin
    if (!hresetn) begin
      if (ahb_low_edges >= RESET_GRACE && !ahb_hreadyout) fail("ahb_hreadyout low while hresetn is low");
      ahb_low_edges++;
    end else begin
      ahb_low_edges = 0;
    end
  end

  // AHB-Lite master: a state machine on hclk that also checks each response

  localparam int MASTER_IDLE = 0;
  localparam int MASTER_ADDRESS = 1;
  localparam int MASTER_DATA = 2;
  localparam int MASTER_OTHER = 3;

  bit command_valid = 0;
  bit command_write = 0;
  bit command_behind_other = 0;
  bit command_check = 0;
  bit command_expect_error = 0;
  bit command_allow_abort = 0;
  bit command_in_reset = 0;
  // A read whose address phase overlaps the data phase of the command
  bit follow_valid = 0;
  bit follow_active = 0;
  bit follow_done = 0;
  logic [31:0] follow_address = '0;
  logic [31:0] follow_expected = '0;
  logic [31:0] follow_mask = '0;
  string follow_name = "";
  logic [31:0] command_address = '0;
  logic [31:0] command_wdata = '0;
  logic [31:0] command_expected = '0;
  logic [31:0] command_mask = '0;
  string command_name = "";
  bit command_done = 0;
  logic [31:0] result_data = '0;
  bit result_aborted = 0;
  bit ahb_address_taken = 0;
  int master_state = MASTER_IDLE;
  int master_count = 0;
  int master_waits = 0;
  bit error_first_cycle = 0;

  task automatic ahb_idle();
    ahb_hsel <= 1'b0;
    ahb_htrans <= HTRANS_IDLE;
    ahb_hwrite <= 1'b0;
  endtask

  task automatic ahb_address(input logic [31:0] address, input bit write);
    ahb_hsel <= 1'b1;
    ahb_haddr <= address;
    ahb_htrans <= HTRANS_NONSEQ;
    ahb_hwrite <= write;
    ahb_hsize <= 3'd2;
  endtask

  function automatic string response_name(input bit error);
    string name;
    if (error) name = "ERROR";
    else name = "OKAY";
    return name;
  endfunction

  task automatic master_finish(input bit aborted, input bit error);
    string access;
    if (command_write) access = $sformatf("AHB write of %h", command_address);
    else access = $sformatf("AHB read of %h", command_address);
    if (command_name != "") access = {access, " (", command_name, ")"};
    result_aborted = aborted;
    if (aborted) begin
      if (!command_allow_abort) fail({access, " cut by hresetn"});
    end else if (error != command_expect_error) begin
      fail($sformatf("%s: %s response, expected %s", access, response_name(error),
                     response_name(command_expect_error)));
    end else if (command_write && command_address[11:0] == REG_CONTROL && master_waits > CONTROL_WAITS) begin
      fail($sformatf("%s took %0d wait states", access, master_waits));
    end else if (!command_write && master_waits > CORE_READ_WAITS) begin
      fail($sformatf("%s took %0d wait states, the bound is %0d", access, master_waits, CORE_READ_WAITS));
    end else if (command_check && (result_data & command_mask) != (command_expected & command_mask)) begin
      fail($sformatf("%s reads %h, expected %h under mask %h", access, result_data, command_expected,
                     command_mask));
    end
    command_done = 1;
    master_state = MASTER_IDLE;
  endtask

  always @(posedge hclk) begin
    case (master_state)
      MASTER_IDLE: begin
        if (command_valid && !command_done && (hresetn || command_in_reset)) begin
          ahb_address_taken = 0;
          error_first_cycle = 0;
          master_waits = 0;
          if (command_behind_other) begin
            // Another slave's transfer first; it then inserts two wait states
            ahb_hsel <= 1'b0;
            ahb_haddr <= 32'h1000_0000;
            ahb_htrans <= HTRANS_NONSEQ;
            ahb_hwrite <= 1'b1;
            master_count = 0;
            master_state = MASTER_OTHER;
          end else begin
            ahb_address(command_address, command_write);
            master_state = MASTER_ADDRESS;
          end
        end
      end
      MASTER_OTHER: begin
        master_count++;
        if (master_count == 1) begin
          other_data_phase <= 1'b1;
          other_hready <= 1'b0;
          ahb_address(command_address, command_write);
          ahb_hwdata <= 32'hDEAD_BEEF;
        end else if (master_count == 3) begin
          other_hready <= 1'b1;
          master_state = MASTER_ADDRESS;
        end
      end
      MASTER_ADDRESS: begin
        if (!hresetn) begin
          ahb_idle();
          master_finish(1, 0);
        end else if (ahb_hready) begin
          ahb_address_taken = 1;
          other_data_phase <= 1'b0;
          if (follow_valid) ahb_address(follow_address, 1'b0);
          else ahb_idle();
          ahb_hwdata <= command_wdata;
          master_state = MASTER_DATA;
        end
      end
      MASTER_DATA: begin
        if (!hresetn) begin
          master_finish(1, 0);
        end else if (ahb_hreadyout && follow_active) begin
          // Checks of the overlapped read
          if (ahb_hresp) fail($sformatf("AHB read of %h (%s): ERROR response", follow_address, follow_name));
          else if (master_waits > CORE_READ_WAITS) begin
            fail($sformatf("AHB read of %h (%s) took %0d wait states", follow_address, follow_name, master_waits));
          end else if ((ahb_hrdata & follow_mask) != (follow_expected & follow_mask)) begin
            fail($sformatf("AHB read of %h (%s) reads %h, expected %h under mask %h", follow_address, follow_name,
                           ahb_hrdata, follow_expected, follow_mask));
          end
          follow_active = 0;
          follow_done = 1;
          master_state = MASTER_IDLE;
        end else if (ahb_hreadyout) begin
          result_data = ahb_hrdata;
          if (ahb_hresp && !error_first_cycle) begin
            fail($sformatf("AHB ERROR response to %h without its first cycle (hresp high, hreadyout low)",
                           command_address));
          end
          master_finish(0, ahb_hresp);
          // The overlapped read's address phase was taken at this edge
          if (follow_valid) begin
            follow_valid = 0;
            follow_active = 1;
            master_waits = 0;
            ahb_idle();
            master_state = MASTER_DATA;
          end
        end else begin
          error_first_cycle = ahb_hresp;
          master_waits++;
          if (master_waits > 200) begin
            fail($sformatf("AHB access to %h never completes", command_address));
            $finish;
          end
        end
      end
      default: master_state = MASTER_IDLE;
    endcase
  end

  task automatic ahb_command(input bit write, input logic [31:0] address, input logic [31:0] wdata,
                             input bit check, input logic [31:0] expected, input logic [31:0] mask,
                             input bit expect_error, input string name, input bit allow_abort = 0,
                             input bit behind_other = 0);
    command_write = write;
    command_address = address;
    command_wdata = wdata;
    command_check = check;
    command_expected = expected;
    command_mask = mask;
    command_expect_error = expect_error;
    command_name = name;
    command_allow_abort = allow_abort;
    command_behind_other = behind_other;
    command_done = 0;
    command_valid = 1;
    wait (command_done);
    command_valid = 0;
    command_done = 0;
  endtask

  // A command with a register read pipelined behind it
  task automatic ahb_command_and_read(input bit write, input logic [11:0] offset, input logic [31:0] wdata,
                                      input bit expect_error, input string name, input logic [11:0] read_offset,
                                      input logic [31:0] expected, input logic [31:0] mask,
                                      input string read_name);
    follow_address = {20'd0, read_offset};
    follow_expected = expected;
    follow_mask = mask;
    follow_name = read_name;
    follow_done = 0;
    follow_valid = 1;
    ahb_command(write, {20'd0, offset}, wdata, 0, '0, '0, expect_error, name);
    wait (follow_done);
    follow_done = 0;
  endtask

  task automatic reg_write(input logic [11:0] offset, input logic [31:0] value, input bit expect_error = 0,
                           input logic [19:0] page = '0);
    ahb_command(1, {page, offset}, value, 0, '0, '0, expect_error, "");
  endtask

  task automatic reg_read(input logic [11:0] offset, output logic [31:0] value);
    ahb_command(0, {20'd0, offset}, '0, 0, '0, '0, 0, "");
    value = result_data;
  endtask

  task automatic reg_expect(input logic [11:0] offset, input logic [31:0] expected,
                            input logic [31:0] mask = 32'hFFFF_FFFF, input string name = "");
    ahb_command(0, {20'd0, offset}, '0, 1, expected, mask, 0, name);
  endtask

  // Sequence steps, run by one process so that each is expanded once

  localparam int STEP_CONFIGURE = 1;
  localparam int STEP_CHECK_CONFIGURATION = 2;
  localparam int STEP_START = 3;
  localparam int STEP_WAIT_JOB = 4;
  localparam int STEP_CHECK_JOB_END = 5;
  localparam int STEP_STOP = 6;
  localparam int STEP_WAIT_IDLE = 7;
  localparam int STEP_FLUSH = 8;
  localparam int STEP_RUN_JOB = 9;
  localparam int STEP_CHECK_RESET_VALUES = 10;
  localparam int STEP_RESTART_CONTROL = 11;

  bit step_valid = 0;
  bit step_done = 0;
  int step_code = 0;
  int step_first = 0;
  int step_second = 0;
  int step_third = 0;
  string step_text = "";

  task automatic step(input int code, input int first = 0, input int second = 0, input int third = 0,
                      input string text = "");
    step_code = code;
    step_first = first;
    step_second = second;
    step_third = third;
    step_text = text;
    step_done = 0;
    step_valid = 1;
    wait (step_done);
    step_valid = 0;
    step_done = 0;
  endtask

  task automatic configure(input int number);
    step(STEP_CONFIGURE, number);
  endtask

  task automatic check_configuration();
    step(STEP_CHECK_CONFIGURATION);
  endtask

  task automatic start();
    step(STEP_START);
  endtask

  task automatic wait_job(input int limit);
    step(STEP_WAIT_JOB, limit);
  endtask

  task automatic check_job_end();
    step(STEP_CHECK_JOB_END);
  endtask

  task automatic stop_engine(input bit deliver_replies = 1, input bit job_ended = 0);
    step(STEP_STOP, deliver_replies, job_ended);
  endtask

  task automatic wait_idle(input string why);
    step(STEP_WAIT_IDLE, 0, 0, 0, why);
  endtask

  task automatic flush(input bit deliver_replies = 1, input bit deliver_batches = 1);
    step(STEP_FLUSH, deliver_replies, deliver_batches);
  endtask

  task automatic run_job(input int number, input int limit, input bit write_config = 1);
    step(STEP_RUN_JOB, number, limit, write_config);
  endtask

  task automatic check_reset_values();
    step(STEP_CHECK_RESET_VALUES);
  endtask

  // After a core reset CONTROL may still read 1: write 0 and wait for idle
  task automatic restart_control();
    step(STEP_RESTART_CONTROL);
  endtask

  // Jobs

  task automatic do_configure(input int number);
    load_job(number);
    reg_write(REG_BATCH, cfg_batch);
    reg_write(REG_WATERMARK, cfg_watermark);
    reg_write(REG_RETRY_TIMEOUT, cfg_timeout);
    reg_write(REG_RETRY_LIMIT, cfg_limit);
    reg_write(REG_WORKER_ID, {16'd0, cfg_worker_id});
    reg_write(REG_AGG_BASE, {16'd0, cfg_agg_base});
    for (int word = 0; word < ENABLE_WORDS; word++) begin
      reg_write(REG_UNIT_ENABLE + 12'(4 * word), job_enable_words[word]);
    end
    do_check_configuration();
  endtask

  task automatic do_check_configuration();
    reg_expect(REG_BATCH, cfg_batch, '1, "BATCH");
    reg_expect(REG_WATERMARK, cfg_watermark, '1, "WATERMARK");
    reg_expect(REG_RETRY_TIMEOUT, cfg_timeout, '1, "RETRY_TIMEOUT");
    reg_expect(REG_RETRY_LIMIT, cfg_limit, '1, "RETRY_LIMIT");
    reg_expect(REG_WORKER_ID, {16'd0, cfg_worker_id}, '1, "WORKER_ID");
    reg_expect(REG_AGG_BASE, {16'd0, cfg_agg_base}, '1, "AGG_BASE");
    for (int word = 0; word < ENABLE_WORDS; word++) begin
      reg_expect(REG_UNIT_ENABLE + 12'(4 * word), job_enable_words[word], '1, "UNIT_ENABLE");
    end
  endtask

  task automatic arm();
    reset_job_state();
    stop_deadline = -1;
    dma_drop_pending = 0;
    rx_drop_pending = 0;
    rx_hold = 0;
    job_stopping = 0;
    engine_quiet = 0;
    job_active = 1;
  endtask

  task automatic do_start();
    arm();
    reg_write(REG_CONTROL, 32'd1);
    start_cycle = cycle;
    reg_expect(REG_STATUS, 32'd1, 32'd1, "STATUS.running after the start");
  endtask

  function automatic bit job_finished();
    for (int unit = 0; unit < UNITS; unit++) begin
      if (!unit_enabled[unit]) continue;
      if (unit == exhaust_unit) begin
        if (transmissions[unit] < 1 + cfg_limit || cycle < last_tx_cycle[unit] + cfg_timeout + 64) return 0;
      end else if (!unit_done[unit] || result_queue[unit].size() > 0) begin
        return 0;
      end
    end
    return !dma_busy;
  endfunction

  function automatic void report_stuck();
    int shown;
    shown = 0;
    for (int unit = 0; unit < UNITS && shown < 8; unit++) begin
      if (!unit_enabled[unit] || (unit_done[unit] && result_queue[unit].size() == 0)) continue;
      $display("  unit %0d: index %h seq %0d, request out %0d, %0d sends, %0d rounds of %0d, %0d results waiting, stream at %0d of %0d, %0d batches open",
               unit, unit_expected[unit], unit_sequence[unit], round_open[unit], transmissions[unit], rounds_done[unit], unit_rounds[unit], result_queue[unit].size(),
               stream_position[unit], unit_length[unit], batches_open[unit]);
      shown++;
    end
  endfunction

  task automatic do_wait_job(input int limit);
    longint deadline;
    deadline = cycle + limit;
    while (!job_finished()) begin
      @(posedge clk);
      if (cycle > deadline) begin
        fail($sformatf("job %0d did not finish in %0d cycles", job_number, limit));
        report_stuck();
        $finish;
      end
    end
  endtask

  task automatic wait_replies_drained();
    longint deadline;
    deadline = cycle + 4000;
    while (rx_replies_waiting > 0 || rx_busy || inject_enabled > 0 || inject_outside > 0 || inject_disabled > 0
           || inject_burst > 0) begin
      @(posedge clk);
      if (cycle > deadline) begin
        fail("replies still queued at the switch");
        return;
      end
    end
    repeat (48) @(posedge clk);
  endtask

  function automatic int total_rounds();
    int total;
    total = 0;
    for (int unit = 0; unit < UNITS; unit++) total += rounds_done[unit];
    return total;
  endfunction

  function automatic void check_model();
    if (exhaust_unit == NO_UNIT && zero_blocks_delivered != job_zero_blocks) begin
      fail($sformatf("job %0d: %0d all-zero blocks sent, the model counts %0d", job_number,
                     zero_blocks_delivered, job_zero_blocks));
    end
    for (int unit = 0; unit < UNITS; unit++) begin
      if (!unit_enabled[unit] || unit == exhaust_unit) continue;
      if (rounds_done[unit] != unit_rounds[unit] || digest_seen[unit] != unit_digest[unit]) begin
        fail($sformatf("unit %0d: %0d rounds with request digest %h, the model gives %0d rounds with %h", unit,
                       rounds_done[unit], digest_seen[unit], unit_rounds[unit], unit_digest[unit]));
      end
      if (results_seen[unit] != unit_result_count[unit]) begin
        fail($sformatf("unit %0d: %0d results written back, the model gives %0d", unit, results_seen[unit],
                       unit_result_count[unit]));
      end else if (results_digest[unit] != unit_result_digest[unit]) begin
        fail($sformatf("unit %0d: write-back digest %h, the model gives %h", unit, results_digest[unit],
                       unit_result_digest[unit]));
      end
    end
  endfunction

  // Registers and the model at the end of a job that ran to its end
  task automatic do_check_job_end();
    logic [31:0] done_words [ENABLE_WORDS];
    logic [31:0] error_words [ENABLE_WORDS];
    bit exhausted;
    wait_replies_drained();
    exhausted = exhaust_unit != NO_UNIT;
    for (int word = 0; word < ENABLE_WORDS; word++) begin
      done_words[word] = job_enable_words[word];
      error_words[word] = 0;
    end
    if (exhausted) begin
      done_words[exhaust_unit / 32][exhaust_unit % 32] = 0;
      error_words[exhaust_unit / 32][exhaust_unit % 32] = 1;
    end
    reg_expect(REG_STATUS, {28'd0, exhausted, !exhausted, 1'b0, 1'b1}, 32'h0000_000D, "STATUS");
    for (int word = 0; word < ENABLE_WORDS; word++) begin
      reg_expect(REG_DONE + 12'(4 * word), done_words[word], '1, "DONE");
      reg_expect(REG_ERROR + 12'(4 * word), error_words[word], '1, "ERROR");
    end
    reg_expect(REG_DROPPED, drops_expected, '1, "DROPPED");
    reg_expect(REG_ZERO_BLOCKS, zero_blocks_delivered, '1, "ZERO_BLOCKS");
    reg_expect(REG_RETRANSMITS, retransmissions_seen, '1, "RETRANSMITS");
    if (job_complete) check_model();
    if (drops_expected > 0) begin
      $display("dropped replies: %0d repeated rounds, %0d after the unit finished, %0d wrong index, %0d wrong sequence, %0d aggregator out of range, %0d disabled unit",
               drops_by_kind[DROP_REPEAT], drops_by_kind[DROP_FINISHED], drops_by_kind[DROP_WRONG_INDEX],
               drops_by_kind[DROP_WRONG_SEQUENCE], drops_by_kind[DROP_OUT_OF_RANGE],
               drops_by_kind[DROP_DISABLED_UNIT]);
    end
    $display("job %0d: %0d rounds, %0d replies (%0d dropped), %0d retransmissions (%0d after the reply), %0d zero blocks, %0d batch requests, cycle %0d",
             job_number, total_rounds(), replies_counted, drops_expected, retransmissions_seen, stale_retransmissions,
             zero_blocks_delivered, batch_requests, cycle);
    if (retransmissions_seen > 0) begin
      $display("copies of a round on mac_tx %0d to %0d cycles apart, RETRY_TIMEOUT %0d", retry_gap_min, retry_gap_max,
               cfg_timeout);
    end
  endtask

  // Poll STATUS until the engine reads stopped and idle
  task automatic do_wait_idle(input string why);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
      if (polls > 200) begin
        fail($sformatf("engine not idle after %s (STATUS %h)", why, status));
        $finish;
      end
    end while (status[STATUS_RUNNING] || !status[STATUS_IDLE]);
    idle_reads++;
    engine_quiet = 1;
    job_active = 0;
  endtask

  // After the engine is idle: replies still held at the switch reach the
  // stopped engine (or are dropped), and the DMA model finishes its batches
  task automatic do_flush(input bit deliver_replies, input bit deliver_batches);
    longint deadline;
    job_stopping = 1;
    if (deliver_replies) rx_hold = 0;
    else rx_drop_pending = 1;
    dma_drop_pending = !deliver_batches;
    dma_hold_mid_block = 0;
    rx_hold_mid_reply = 0;
    deadline = cycle + 5000;
    while (rx_replies_waiting > 0 || rx_busy || dma_busy) begin
      @(posedge clk);
      if (cycle > deadline) begin
        fail("switch or DMA model did not drain after the stop");
        return;
      end
    end
    repeat (16) @(posedge clk);
    rx_drop_pending = 0;
    dma_drop_pending = 0;
    for (int unit = 0; unit < UNITS; unit++) result_queue[unit].delete();
  endtask

  task automatic do_stop(input bit deliver_replies, input bit job_ended);
    job_stopping = 1;
    rx_hold = 1;
    reg_write(REG_CONTROL, 32'd0);
    stop_deadline = cycle + STOP_DRAIN;
    do_wait_idle("CONTROL.enable = 0");
    do_flush(deliver_replies, 1);
    if (job_ended) do_check_stopped();
  endtask

  // The job had ended before the stop, so the counters are exact
  task automatic do_check_stopped();
    reg_expect(REG_STATUS, 32'h0000_0002, 32'h0000_000F, "STATUS after the stop");
    for (int word = 0; word < ENABLE_WORDS; word++) begin
      if (built_units(word) == 0) continue;
      reg_expect(REG_DONE + 12'(4 * word), 32'd0, '1, "DONE after the stop");
      reg_expect(REG_ERROR + 12'(4 * word), 32'd0, '1, "ERROR after the stop");
    end

    // Replies to a stopped engine are discarded and not counted
    inject_enabled = 2;
    inject_outside = 2;
    if (disabled_unit != NO_UNIT) inject_disabled = 2;
    wait_replies_drained();
    reg_expect(REG_DROPPED, drops_expected, '1, "DROPPED after replies to the stopped engine");
    reg_expect(REG_ZERO_BLOCKS, zero_blocks_delivered, '1, "ZERO_BLOCKS after the stop");
    reg_expect(REG_RETRANSMITS, retransmissions_seen, '1, "RETRANSMITS after the stop");
  endtask

  task automatic do_check_reset_values();
    reg_expect(REG_CAPABILITY, CAPABILITY_VALUE, '1, "CAPABILITY");
    reg_expect(REG_CONTROL, 32'd0, '1, "CONTROL");
    reg_expect(REG_WORKER_ID, 32'd0, '1, "WORKER_ID");
    reg_expect(REG_AGG_BASE, 32'd0, '1, "AGG_BASE");
    reg_expect(REG_RETRY_TIMEOUT, 32'd1024, '1, "RETRY_TIMEOUT");
    reg_expect(REG_RETRY_LIMIT, 32'd7, '1, "RETRY_LIMIT");
    reg_expect(REG_BATCH, 32'd4, '1, "BATCH");
    reg_expect(REG_WATERMARK, 32'd4, '1, "WATERMARK");
    for (int word = 0; word < ENABLE_WORDS; word++) begin
      reg_expect(REG_UNIT_ENABLE + 12'(4 * word), built_units(word), '1, "UNIT_ENABLE");
    end
  endtask

  task automatic do_restart_control();
    logic [31:0] value;
    reg_read(REG_CONTROL, value);
    if (value[0]) begin
      reg_write(REG_CONTROL, 32'd0);
      do_wait_idle("CONTROL.enable = 0 after a core reset");
    end
  endtask

  initial begin
    forever begin
      wait (step_valid && !step_done);
      case (step_code)
        STEP_CONFIGURE: do_configure(step_first);
        STEP_CHECK_CONFIGURATION: do_check_configuration();
        STEP_START: do_start();
        STEP_WAIT_JOB: do_wait_job(step_first);
        STEP_CHECK_JOB_END: do_check_job_end();
        STEP_STOP: do_stop(step_first != 0, step_second != 0);
        STEP_WAIT_IDLE: do_wait_idle(step_text);
        STEP_FLUSH: do_flush(step_first != 0, step_second != 0);
        STEP_CHECK_RESET_VALUES: do_check_reset_values();
        STEP_RESTART_CONTROL: do_restart_control();
        STEP_RUN_JOB: begin
          if (step_third != 0) do_configure(step_first);
          else load_job(step_first);
          do_start();
          do_wait_job(step_second);
          do_check_job_end();
          do_stop(1, 1);
        end
        default: fail($sformatf("unknown sequence step %0d", step_code));
      endcase
      step_done = 1;
    end
  end

  // Resets

  // Both resets fall just after time 0 so that the synchronizers' asynchronous
  // clear sees an edge, which the simulator needs. From a random start the
  // registered core reset and the slices' resets hold any value until the
  // first edges have passed it on, so the assertions stay off meanwhile.
  task automatic power_on();
    $assertoff;
    #(100ps);
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (12) @(posedge clk);
    $asserton;
    #(310ps) hresetn = 1'b1;
    repeat (6) @(posedge clk);
    #(270ps) rst_n = 1'b1;
    repeat (24) @(posedge clk);
    engine_quiet = 1;
    reset_grace = RESET_GRACE;
  endtask

  task automatic core_reset_pulse(input int length);
    @(posedge clk);
    #(310ps) rst_n = 1'b0;
    job_stopping = 1;
    repeat (length) @(posedge clk);
    #(370ps) rst_n = 1'b1;
  endtask

  task automatic ahb_reset_pulse(input int length);
    @(posedge hclk);
    #(900ps) hresetn = 1'b0;
    job_stopping = 1;
    rx_hold = 1;
    stop_deadline = cycle + STOP_DRAIN;
    repeat (length) @(posedge hclk);
    #(400ps) hresetn = 1'b1;
  endtask

  // Runs

  function automatic int block_requests_between(input longint from, input longint to);
    int count;
    count = 0;
    foreach (block_request_cycles[position]) begin
      if (block_request_cycles[position] >= from && block_request_cycles[position] < to) count++;
    end
    return count;
  endfunction

  localparam int WORKLOAD_PLAIN = 0;
  localparam int WORKLOAD_SPREAD = 1;
  localparam int WORKLOAD_STALL = 2;
  localparam int WORKLOAD_REFILL = 3;
  localparam int REPLY_LATENCY = 128;

  // Reply latency of the exact rate runs, and the DMA delay of the refill run
  int reply_latency = REPLY_LATENCY;
  int dma_delay = 2;
  localparam int STALL_CYCLES = 64;
  localparam int STALL_AFTER_OPENING = 4000;

  localparam int ON_MAC_TX = 0;
  localparam int ON_INGEST = 1;
  localparam int ON_WRITEBACK = 2;

  // Beats on one stream in cycles from to to - 1
  function automatic int count_between(input int stream, input longint from, input longint to);
    int count;
    count = 0;
    for (longint moment = from; moment < to && moment < ACTIVITY_CYCLES; moment++) begin
      case (stream)
        ON_MAC_TX: count += tx_activity[moment];
        ON_INGEST: count += ingest_activity[moment];
        default: count += writeback_activity[moment];
      endcase
    end
    return count;
  endfunction

  function automatic bit second_batches_delivered();
    for (int unit = 0; unit < UNITS; unit++) begin
      if (unit_enabled[unit] && second_batch_cycle[unit] < 0) return 0;
    end
    return 1;
  endfunction

  // mac_tx_tready low for exactly STALL_CYCLES sampled cycles, some way into
  // the steady window. The force changes at a falling edge, so the sink
  // reads it at the next rising edge and the port sees it one edge later.
  task automatic stall_mid_window();
    longint set_cycle;
    while (!second_batches_delivered()) @(posedge clk);
    repeat (STALL_AFTER_OPENING) @(posedge clk);
    @(negedge clk);
    set_cycle = cycle;
    tx_force_low = 1;
    repeat (STALL_CYCLES) @(negedge clk);
    tx_force_low = 0;
    stall_first = set_cycle + 1;
    stall_last = set_cycle + STALL_CYCLES;
  endtask

  // The steady window opens once every enabled unit has had its second batch
  // delivered, when the queues have reached their steady fill, and closes
  // when the first unit receives its final block, after which that unit is
  // no longer refilled and the load on ingest starts to fall. Both ends are
  // moved to the first beat of a block request, so that the window holds
  // whole packets, and the figure is its cycles over the block requests that
  // begin inside it: 2 plus the idle mac_tx cycles over those requests.
  task automatic run_workload(input int mode);
    longint opening;
    longint closing;
    int ending_unit;
    int count;
    int tx_idle;
    int ingest_idle;
    int writeback_idle;
    real figure;
    string name;
    bit stalled;
    // The refill run can take the stall too
    stalled = mode == WORKLOAD_STALL || (mode == WORKLOAD_REFILL && $test$plusargs("stall"));
    reply_from_first = 1;
    if (mode == WORKLOAD_SPREAD) begin
      reply_latency_min = 1;
      reply_latency_max = REPLY_LATENCY;
      reply_spread = 1;
      name = "cycles_per_block_spread";
    end else begin
      reply_latency_min = reply_latency;
      reply_latency_max = reply_latency;
      reply_exact = 1;
      name = (mode == WORKLOAD_STALL) ? "cycles_per_block_stall" : "cycles_per_block";
    end
    // Each batch begins a fixed delay after its request is taken, its beats back to back
    if (mode == WORKLOAD_REFILL) begin
      dma_latency_min = dma_delay;
      dma_latency_max = dma_delay;
      name = "cycles_per_block_refill";
    end
    order_check = 1;
    configure(0);
    if (mode == WORKLOAD_REFILL) begin
      $display("refill run: replies after %0d cycles, batches %0d cycles after their request, BATCH %0d, WATERMARK %0d",
               reply_latency, dma_delay, cfg_batch, cfg_watermark);
    end
    start();
    if (stalled) begin
      fork
        wait_job(40000);
        stall_mid_window();
      join
    end else begin
      wait_job(40000);
    end
    check_job_end();

    opening = 0;
    closing = -1;
    ending_unit = NO_UNIT;
    for (int unit = 0; unit < UNITS; unit++) begin
      if (!unit_enabled[unit]) continue;
      if (second_batch_cycle[unit] < 0 || !final_delivered[unit]) begin
        fail($sformatf("unit %0d never had a second batch and its final block delivered", unit));
        return;
      end
      if (second_batch_cycle[unit] > opening) opening = second_batch_cycle[unit];
      if (closing < 0 || final_cycle[unit] < closing) begin
        closing = final_cycle[unit];
        ending_unit = unit;
      end
    end
    window_first = -1;
    window_last = -1;
    foreach (block_request_cycles[position]) begin
      if (window_first < 0 && block_request_cycles[position] >= opening) window_first = block_request_cycles[position];
      if (block_request_cycles[position] <= closing) window_last = block_request_cycles[position];
    end
    count = block_requests_between(window_first, window_last);
    $display("steady window: cycles %0d to %0d, the first block requests from every unit's second batch (%0d) to the final block of unit %0d (%0d)",
             window_first, window_last, opening, ending_unit, closing);
    $display("block requests in the window: %0d of %0d", count, block_request_cycles.size());
    // A window this short would say nothing about the sustained rate
    if (count < 2000 || window_last >= ACTIVITY_CYCLES) begin
      fail($sformatf("the steady window holds only %0d block requests, or ends past the activity record", count));
      return;
    end
    figure = real'(window_last - window_first) / real'(count);

    tx_idle = int'(window_last - window_first) - count_between(ON_MAC_TX, window_first, window_last);
    ingest_idle = int'(window_last - window_first) - count_between(ON_INGEST, window_first, window_last);
    writeback_idle = int'(window_last - window_first) - count_between(ON_WRITEBACK, window_first, window_last);
    $display("cycles without a beat in the window: mac_tx %0d, ingest %0d, write-back %0d", tx_idle, ingest_idle,
             writeback_idle);
    if (reply_exact) $display("replies taken on mac_rx exactly %0d cycles after their request: %0d", REPLY_LATENCY, exact_replies);
    for (int quarter = 0; quarter < 4; quarter++) begin
      longint from;
      longint to;
      int quarter_count;
      from = window_first + quarter * (window_last - window_first) / 4;
      to = window_first + (quarter + 1) * (window_last - window_first) / 4;
      quarter_count = block_requests_between(from, to);
      $display("  cycles %0d to %0d: %0d block requests, %0.4f cycles a block", from, to, quarter_count,
               real'(to - from) / real'(quarter_count));
    end
    if (stalled) begin
      if (stall_first < window_first || stall_last >= window_last) begin
        fail($sformatf("the stall of cycles %0d to %0d is not inside the window", stall_first, stall_last));
      end
      $display("mac_tx_tready low in cycles %0d to %0d: mac_tx idle %0d cycles of the window besides the stall",
               stall_first, stall_last, tx_idle - (STALL_CYCLES - count_between(ON_MAC_TX, stall_first, stall_last + 1)));
      $display("write-back beats: %0d in the window of %0d cycles, %0d in the %0d cycles of the stall",
               count_between(ON_WRITEBACK, window_first, window_last), window_last - window_first,
               count_between(ON_WRITEBACK, stall_first, stall_last + 1), STALL_CYCLES);
    end
    $display("FIGURE %s %0.4f", name, figure);
    if (stalled) begin
      if (tx_idle > STALL_CYCLES - count_between(ON_MAC_TX, stall_first, stall_last + 1)) begin
        fail("mac_tx idle in the window besides the stall, the rate is one block every 2 cycles");
      end
    end else if (figure > 2.0) begin
      fail($sformatf("%0.4f cycles a block over the steady window, the rate is one block every 2 cycles", figure));
    end
    window_set = 1;
    if (!monitor_present) $display("lost grant slots by cause: counted only by the port monitor of the monitored bench");
    @(posedge clk);
    stop_engine(1, 1);
  endtask

  task automatic test_sparse();
    int disabled_units [4] = '{1, 1, UNITS - 1, UNITS - 1};
    reply_latency_min = 20;
    reply_latency_max = 120;
    rx_gap_percent = 20;
    tx_ready_percent = 90;
    wb_ready_percent = 90;
    dma_gap_percent = 10;
    dma_short_percent = 20;
    dma_request_ready_percent = 80;
    configure(0);
    fork
      begin
        start();
        wait_job(20000);
        check_job_end();
      end
      begin
        // Replies for a disabled unit and beyond the engine while it runs are counted
        wait (job_active);
        repeat (800) @(posedge clk);
        inject_disabled = 5;
        inject_outside = 3;
        // One-beat replies back to back, so that DROPPED carries past 4095
        repeat (100) @(posedge clk);
        inject_burst = 4200;
      end
    join

    // A disabled unit's reply reaches its slice, which alone counts it. One
    // reply at a time, of each kind, in the first and the last slice.
    foreach (disabled_units[entry]) begin
      inject_unit = disabled_units[entry];
      if (unit_enabled[inject_unit]) fail($sformatf("unit %0d is enabled in the sparse job", inject_unit));
      inject_disabled = entry % 2;
      inject_burst = 1 - entry % 2;
      wait_replies_drained();
      reg_expect(REG_DROPPED, drops_expected + ((bench_fault == "dropped_twice") ? 1 : 0), '1,
                 $sformatf("DROPPED after one reply for disabled unit %0d", inject_unit));
    end
    inject_unit = NO_UNIT;
    stop_engine(1, 1);
  endtask

  task automatic test_stream_end();
    reply_latency_min = 10;
    reply_latency_max = 60;
    dma_latency_max = 12;
    for (int number = 0; number < 4; number++) begin
      dma_short_percent = (number == 1) ? 15 : (number == 2) ? 35 : 0;
      run_job(number, 8000);
    end
  endtask

  task automatic test_faults();
    reply_latency_min = 30;
    reply_latency_max = 70;
    fault_lose_permille = 80;
    fault_lose_twice_permille = 30;
    fault_duplicate_permille = 80;
    fault_late_permille = 50;
    fault_border_permille = 80;
    fault_bogus_permille = 60;
    exhaust_unit = 8;
    exhaust_round = 4;
    duplicate_final = 1;
    rx_gap_percent = 10;
    retry_late_check = 1;
    run_job(0, 20000);
    if (retry_gap_min != cfg_timeout + RETRY_SEND_DELAY) begin
      fail($sformatf("the closest copies of a round are %0d cycles apart, RETRY_TIMEOUT + %0d is %0d",
                     retry_gap_min, RETRY_SEND_DELAY, cfg_timeout + RETRY_SEND_DELAY));
    end

    // RETRY_TIMEOUT = 0 acts as 1
    fault_lose_permille = 150;
    fault_lose_twice_permille = 0;
    fault_duplicate_permille = 0;
    fault_late_permille = 0;
    fault_border_permille = 0;
    fault_bogus_permille = 0;
    duplicate_final = 0;
    rx_gap_percent = 0;
    reply_latency_min = 6;
    reply_latency_max = 12;
    reply_once = 1;
    exhaust_round = 3;
    retry_late_slack = 44;
    run_job(1, 8000);
    if (retry_gap_min != 1 + RETRY_SEND_DELAY) begin
      fail($sformatf("RETRY_TIMEOUT = 0: the closest copies of a round are %0d cycles apart, a time-out of 1 gives %0d",
                     retry_gap_min, 1 + RETRY_SEND_DELAY));
    end
    exhaust_unit = NO_UNIT;
  endtask

  function automatic bit holds_engaged();
    return (!dma_hold_mid_block || dma_mid_block) && (!rx_hold_mid_reply || rx_mid_reply)
           && (!tx_hold_mid_packet || tx_mid_packet) && (!wb_hold_mid_packet || wb_mid_packet);
  endfunction

  task automatic await_holds(input string what);
    longint deadline;
    deadline = cycle + 3000;
    while (!holds_engaged()) begin
      @(posedge clk);
      if (cycle > deadline) begin
        fail($sformatf("no cycle with %s", what));
        $finish;
      end
    end
  endtask

  task automatic test_core_reset();
    longint release_cycle;
    reply_latency_min = 30;
    reply_latency_max = 90;
    dma_latency_max = 8;
    configure(0);
    start();
    repeat (1200) @(posedge clk);

    // Cut an all-zero block of a batch, a block request, a write-back packet and a reply
    dma_hold_mid_block = 1;
    dma_hold_zero_only = 1;
    await_holds("a batch half delivered");
    tx_hold_mid_packet = 1;
    wb_hold_mid_packet = 1;
    await_holds("a block request and a write-back packet half taken");
    rx_hold_mid_reply = 1;
    await_holds("a reply half delivered");
    $display("core reset in cycle %0d cuts a block request of aggregator %h and a write-back of unit %0d", cycle,
             u_switch.tx_header[17:2], u_writeback.header[7:0]);
    dma_drop_pending = 1;
    fork
      begin
        core_reset_pulse(30);
        engine_quiet = 1;
        job_active = 0;
      end
      begin
        // The rest of each cut transfer waits at the closed ports, and the engine must not finish its own packets
        repeat (RESET_GRACE + 1) @(posedge clk);
        dma_hold_mid_block = 0;
        rx_hold_mid_reply = 0;
        tx_hold_mid_packet = 0;
        wb_hold_mid_packet = 0;
        repeat (4) @(posedge clk);
        // AHB registers answer while the core is in reset and keep their values
        reg_expect(REG_WORKER_ID, {16'd0, cfg_worker_id}, '1, "WORKER_ID in core reset");
      end
    join
    release_cycle = cycle;
    // An access in the first hclk cycle after rst_n rises
    reg_expect(REG_STATUS, 32'h0000_0100, 32'h0000_0101, "STATUS in the first cycle after a core reset");
    $display("core reset released in cycle %0d: held ingest beat taken in cycle %0d, held mac_rx beat in cycle %0d",
             release_cycle, ingest_resume_cycle, rx_resume_cycle);
    if (ingest_resume_cycle <= release_cycle || rx_resume_cycle <= release_cycle) begin
      fail("a beat held at a port in core reset was taken before the reset ended");
    end
    wait_idle("the core reset");
    flush(1, 0);
    dma_hold_zero_only = 0;
    // The core reset cleared the counters, and the rest of the cut batch was
    // discarded rather than counted by the zero-detect scan
    reg_expect(REG_ZERO_BLOCKS, 32'd0, '1, "ZERO_BLOCKS after the rest of a cut batch");
    reg_expect(REG_DROPPED, 32'd0, '1, "DROPPED after the core reset");
    reg_expect(REG_RETRANSMITS, 32'd0, '1, "RETRANSMITS after the core reset");

    reg_expect(REG_STATUS, 32'h0000_0102, 32'h0000_010F, "STATUS after the core reset");
    check_configuration();
    restart_control();
    reg_write(REG_STATUS, 32'h0000_0100);
    reg_expect(REG_STATUS, 32'h0000_0002, 32'h0000_010F, "STATUS after clearing core_reset");

    // The next job runs on the configuration that the core reset kept
    run_job(1, 12000, 0);

    // Reads of core-side registers while the core is in reset answer at once
    fork
      core_reset_pulse(40);
      begin
        repeat (RESET_GRACE + 1) @(posedge clk);
        reg_expect(REG_STATUS, 32'h0000_0100, 32'h0000_0101, "STATUS in core reset");
        reg_expect(REG_DROPPED, 32'd0, '1, "DROPPED in core reset");
        reg_expect(REG_DONE, 32'd0, '1, "DONE in core reset");
      end
    join
    settle_core_reset();

    // Transfers that wait for the core, cut by a core reset in each of their cycles
    for (int attempt = 0; attempt < 15; attempt++) begin
      ahb_cut_by_core_reset(attempt % 3, attempt / 3, 2 + 5 * (attempt % 4));
    end
  endtask

  // After a core reset with the engine stopped: idle, core_reset set, then cleared
  task automatic settle_core_reset();
    engine_quiet = 1;
    job_active = 0;
    wait_idle("a core reset");
    restart_control();
    reg_expect(REG_STATUS, 32'h0000_0102, 32'h0000_010F, "STATUS after a core reset");
    reg_write(REG_STATUS, 32'h0000_0100);
    reg_expect(REG_STATUS, 32'h0000_0002, 32'h0000_010F, "STATUS after clearing core_reset");
  endtask

  // A STATUS read, a CONTROL write of 0 or a DROPPED read, with rst_n falling
  // the given number of hclk cycles after its address phase. Each must end
  // with OKAY within the wait bound, and a STATUS read follows back to back.
  task automatic ahb_cut_by_core_reset(input int kind, input int delay, input int length);
    ahb_address_taken = 0;
    fork
      case (kind)
        0: ahb_command_and_read(0, REG_STATUS, '0, 0, "STATUS cut by a core reset", REG_STATUS, 32'd0, 32'd1,
                                "STATUS behind a transfer cut by a core reset");
        1: ahb_command_and_read(1, REG_CONTROL, 32'd0, 0, "CONTROL cut by a core reset", REG_STATUS, 32'd0, 32'd1,
                                "STATUS behind a transfer cut by a core reset");
        default: ahb_command_and_read(0, REG_DROPPED, '0, 0, "DROPPED cut by a core reset", REG_STATUS, 32'd0,
                                      32'd1, "STATUS behind a transfer cut by a core reset");
      endcase
      begin
        while (!ahb_address_taken) @(posedge hclk);
        repeat (delay) @(posedge hclk);
        #((100 + draw(DRAW_RESET, 2000)) * 1ps) rst_n = 1'b0;
        job_stopping = 1;
        repeat (length) @(posedge clk);
        #(370ps) rst_n = 1'b1;
      end
    join
    settle_core_reset();
  endtask

  task automatic test_ahb_reset();
    reply_latency_min = 30;
    reply_latency_max = 90;
    configure(0);
    start();
    repeat (1200) @(posedge clk);

    // hresetn alone in mid-traffic
    ahb_reset_pulse(6);
    reg_expect(REG_WORKER_ID, 32'd0, '1, "WORKER_ID in the first cycle after hresetn");
    reg_expect(REG_CAPABILITY, CAPABILITY_VALUE, '1, "CAPABILITY after hresetn");
    wait_idle("hresetn");
    flush(1, 1);
    check_reset_values();
    reg_expect(REG_STATUS, 32'h0000_0002, 32'h0000_010B, "STATUS after hresetn");

    // hresetn during the configuration handshake of a start
    for (int attempt = 0; attempt < 3; attempt++) begin
      configure(1);
      arm();
      ahb_address_taken = 0;
      fork
        ahb_command(1, {20'd0, REG_CONTROL}, 32'd1, 0, '0, '0, 0, "CONTROL", 1);
        begin
          while (!ahb_address_taken) @(posedge hclk);
          repeat (1 + 3 * attempt) @(posedge hclk);
          #(300ps) hresetn = 1'b0;
          job_stopping = 1;
          rx_hold = 1;
          stop_deadline = cycle + STOP_DRAIN;
        end
      join
      $display("hresetn in the start handshake, %0d hclk cycles after its address phase: CONTROL write cut %0d, %0d batch requests seen",
               1 + 3 * attempt, result_aborted, batch_requests);
      repeat (5) @(posedge hclk);
      #(400ps) hresetn = 1'b1;
      reg_expect(REG_BATCH, 32'd4, '1, "BATCH in the first cycle after hresetn");
      wait_idle("hresetn in the start handshake");
      flush(1, 1);
      check_reset_values();
    end

    // A job on a rewritten configuration, with lost and stray replies so that
    // every counter moves, then hresetn once it has ended
    fault_lose_permille = 60;
    fault_bogus_permille = 60;
    configure(2);
    start();
    wait_job(12000);
    check_job_end();
    ahb_reset_pulse(6);
    wait_idle("hresetn after a job");
    flush(1, 1);
    check_reset_values();
    reg_expect(REG_STATUS, 32'h0000_0002, 32'h0000_010F, "STATUS after hresetn at the end of a job");
    for (int word = 0; word < ENABLE_WORDS; word++) begin
      if (built_units(word) == 0) continue;
      reg_expect(REG_DONE + 12'(4 * word), 32'd0, '1, "DONE after hresetn");
    end
    reg_expect(REG_DROPPED, drops_expected, '1, "DROPPED after hresetn");
    reg_expect(REG_ZERO_BLOCKS, zero_blocks_delivered, '1, "ZERO_BLOCKS after hresetn");
    reg_expect(REG_RETRANSMITS, retransmissions_seen, '1, "RETRANSMITS after hresetn");
    $display("counters kept through hresetn: DROPPED %0d, ZERO_BLOCKS %0d, RETRANSMITS %0d", drops_expected,
             zero_blocks_delivered, retransmissions_seen);

    // A master that leaves reset before the slave drives its address in the
    // cycle in which hresetn rises, so the first edge with hresetn high takes it
    @(posedge hclk);
    #(900ps) hresetn = 1'b0;
    repeat (6) @(posedge hclk);
    #(100ps) command_in_reset = 1;
    fork
      ahb_command(0, {20'd0, REG_RETRY_TIMEOUT}, '0, 1, 32'd1024, '1, 0, "RETRY_TIMEOUT at the first edge after hresetn");
      begin
        @(posedge hclk);
        #(400ps) hresetn = 1'b1;
      end
    join
    command_in_reset = 0;
    reg_expect(REG_STATUS, 32'h0000_0002, 32'h0000_010F, "STATUS after hresetn with the engine idle");
  endtask

  task automatic test_config();
    logic [11:0] unmapped [8] = '{12'h00C, 12'h028, 12'h03C, 12'h060, 12'h07C, 12'h0CC, 12'h100, 12'hFFC};
    logic [11:0] read_only [8] = '{REG_CAPABILITY, REG_DONE, REG_DONE + 12'h1C, REG_ERROR, REG_ERROR + 12'h1C,
                                   REG_DROPPED, REG_ZERO_BLOCKS, REG_RETRANSMITS};

    check_reset_values();
    reg_expect(REG_STATUS, 32'h0000_0002, 32'hFFFF_FEFF, "STATUS after power-on");
    for (int entry = 0; entry < 8; entry++) begin
      reg_expect(unmapped[entry], 32'd0, '1, "unmapped");
    end
    for (int word = 0; word < ENABLE_WORDS; word++) begin
      reg_expect(REG_DONE + 12'(4 * word), 32'd0, '1, "DONE after power-on");
      reg_expect(REG_ERROR + 12'(4 * word), 32'd0, '1, "ERROR after power-on");
    end
    reg_expect(REG_DROPPED, 32'd0, '1, "DROPPED after power-on");
    reg_expect(REG_ZERO_BLOCKS, 32'd0, '1, "ZERO_BLOCKS after power-on");
    reg_expect(REG_RETRANSMITS, 32'd0, '1, "RETRANSMITS after power-on");

    // Read-only registers refuse writes
    for (int entry = 0; entry < 8; entry++) begin
      reg_write(read_only[entry], 32'hFFFF_FFFF, 1);
    end
    reg_expect(REG_CAPABILITY, CAPABILITY_VALUE, '1, "CAPABILITY after a write");
    reg_expect(REG_DROPPED, 32'd0, '1, "DROPPED after a write");
    reg_expect(REG_DONE, 32'd0, '1, "DONE after a write");

    // Unmapped addresses take writes with OKAY and ignore them
    for (int entry = 0; entry < 8; entry++) begin
      reg_write(unmapped[entry], 32'hA5A5_A5A5);
    end
    for (int entry = 0; entry < 8; entry++) begin
      reg_expect(unmapped[entry], 32'd0, '1, "unmapped after a write");
    end
    check_reset_values();
    reg_expect(REG_STATUS, 32'h0000_0002, 32'hFFFF_FEFF, "STATUS after writes to unmapped addresses");

    // Range limits of BATCH and WATERMARK, both ends
    reg_write(REG_BATCH, 32'd1);
    reg_expect(REG_BATCH, 32'd1, '1, "BATCH");
    reg_write(REG_BATCH, BATCH_MAX);
    reg_expect(REG_BATCH, BATCH_MAX, '1, "BATCH");
    reg_write(REG_BATCH, BATCH_MAX + 1, 1);
    reg_write(REG_BATCH, 32'd0, 1);
    reg_write(REG_BATCH, 32'd15, 1);
    reg_expect(REG_BATCH, BATCH_MAX, '1, "BATCH after refused writes");
    reg_write(REG_WATERMARK, WATERMARK_MIN);
    reg_expect(REG_WATERMARK, WATERMARK_MIN, '1, "WATERMARK");
    reg_write(REG_WATERMARK, WATERMARK_MAX);
    reg_expect(REG_WATERMARK, WATERMARK_MAX, '1, "WATERMARK");
    reg_write(REG_WATERMARK, WATERMARK_MIN - 1, 1);
    reg_write(REG_WATERMARK, WATERMARK_MAX + 1, 1);
    reg_write(REG_WATERMARK, 32'd0, 1);
    reg_write(REG_WATERMARK, 32'd15, 1);
    reg_expect(REG_WATERMARK, WATERMARK_MAX, '1, "WATERMARK after refused writes");

    // Bits beyond a field, and the decode of haddr[11:2]
    reg_write(REG_BATCH, 32'hFFFF_FFF3);
    reg_expect(REG_BATCH, 32'd3, '1, "BATCH written with high bits set");
    reg_write(REG_WATERMARK, 32'h0000_0125);
    reg_expect(REG_WATERMARK, 32'd5, '1, "WATERMARK written with high bits set");
    reg_write(REG_WORKER_ID, 32'hABCD_1234);
    reg_expect(REG_WORKER_ID, 32'h0000_1234, '1, "WORKER_ID");
    reg_write(REG_AGG_BASE, 32'h5555_AAAA, 0, 20'hABCDE);
    reg_expect(REG_AGG_BASE, 32'h0000_AAAA, '1, "AGG_BASE");
    reg_write(REG_RETRY_TIMEOUT, 32'h1234_5678);
    reg_expect(REG_RETRY_TIMEOUT, 32'h0000_5678, '1, "RETRY_TIMEOUT");
    reg_write(REG_RETRY_LIMIT, 32'hFFFF_FFF5);
    reg_expect(REG_RETRY_LIMIT, 32'h0000_0005, '1, "RETRY_LIMIT");
    reg_write(REG_CONTROL, 32'hFFFF_FFFE);
    reg_expect(REG_CONTROL, 32'd0, '1, "CONTROL written with only high bits set");
    reg_expect(REG_STATUS, 32'h0000_0002, 32'hFFFF_FEFF, "STATUS after CONTROL written with only high bits set");
    reg_write(REG_UNIT_ENABLE + 12'h8, 32'h5A5A_5A5A);
    reg_expect(REG_UNIT_ENABLE + 12'h8, 32'h5A5A_5A5A & built_units(2), '1, "UNIT_ENABLE[2]");
    reg_write(REG_UNIT_ENABLE + 12'hC, 32'hFFFF_FFFF);
    reg_expect(REG_UNIT_ENABLE + 12'hC, built_units(3), '1, "UNIT_ENABLE[3]");
    reg_write(REG_UNIT_ENABLE + 12'h1C, 32'hFFFF_FFFF);
    reg_expect(REG_UNIT_ENABLE + 12'h1C, built_units(7), '1, "UNIT_ENABLE[7]");
    ahb_command(1, {20'd0, REG_WORKER_ID}, 32'h0000_0F0F, 0, '0, '0, 0, "WORKER_ID behind another slave", 0, 1);
    reg_expect(REG_WORKER_ID, 32'h0000_0F0F, '1, "WORKER_ID written behind another slave");

    // Reads whose address phase overlaps the data phase of the transfer before
    ahb_command_and_read(1, REG_BATCH, 32'd6, 0, "BATCH", REG_BATCH, 32'd6, '1, "BATCH right behind its write");
    ahb_command_and_read(1, REG_WATERMARK, 32'd1, 1, "WATERMARK below its range", REG_WATERMARK, 32'd5, '1,
                         "WATERMARK behind an ERROR response");
    ahb_command_and_read(1, REG_CAPABILITY, 32'd0, 1, "CAPABILITY", REG_CAPABILITY, CAPABILITY_VALUE, '1,
                         "CAPABILITY behind an ERROR response");
    ahb_command_and_read(0, REG_STATUS, '0, 0, "STATUS", REG_DROPPED, 32'd0, '1, "DROPPED behind a STATUS read");
    ahb_command_and_read(1, REG_CONTROL, 32'd0, 0, "CONTROL", REG_UNIT_ENABLE + 12'hC, built_units(3), '1,
                         "UNIT_ENABLE[3] behind a CONTROL write");

    // Deepest and shallowest legal refill settings
    reply_latency_min = 20;
    reply_latency_max = 60;
    run_job(0, 6000);
    // Rounds slower than a refill, so that a unit still holds its last block
    // when its final batch of two arrives, and three index words then wait to
    // be read at once
    reply_latency_min = 150;
    reply_latency_max = 200;
    run_job(0, 8000);
    reply_latency_min = 20;
    reply_latency_max = 60;
    run_job(1, 6000);

    // Configuration writes while running are refused and change nothing
    configure(2);
    start();
    repeat (600) @(posedge clk);
    reg_write(REG_BATCH, 32'd2, 1);
    reg_write(REG_WATERMARK, 32'd6, 1);
    reg_write(REG_RETRY_TIMEOUT, 32'd77, 1);
    reg_write(REG_RETRY_LIMIT, 32'd2, 1);
    reg_write(REG_WORKER_ID, 32'h0000_7777, 1);
    reg_write(REG_AGG_BASE, 32'h0000_0001, 1);
    reg_write(REG_UNIT_ENABLE + 12'h8, 32'd0, 1);
    reg_write(REG_CAPABILITY, 32'd0, 1);
    reg_write(unmapped[1], 32'hA5A5_A5A5);
    reg_expect(REG_STATUS, 32'h0000_0001, 32'h0000_0003, "STATUS while running");
    check_configuration();

    // Stop in mid-traffic, then a clean job on the kept configuration
    stop_engine();
    run_job(3, 8000, 0);
  endtask

  task automatic test_backpressure();
    int starved;
    int used [SLICES];
    int waiting [SLICES];
    int short_cycles [SLICES];
    reply_latency_min = 20;
    reply_latency_max = 100;
    tx_on_max = 200;
    tx_off_max = 150;
    wb_on_max = 300;
    wb_off_max = 300;
    configure(0);
    start();
    repeat (500) @(posedge clk);

    // A long write-back stall. While one of its units has work, a slice must
    // keep every result slot in use, so results held by a unit never stop it
    // while slots are free. Results already granted to the write-back port
    // count here but no longer in the slice, so the check can miss a fault
    // but never reports a false one.
    tx_on_max = 0;
    tx_ready_percent = 100;
    wb_force_low = 1;
    repeat (1400) @(posedge clk);
    for (int slice = 0; slice < SLICES; slice++) short_cycles[slice] = 0;
    repeat (100) begin
      @(posedge clk);
      for (int slice = 0; slice < SLICES; slice++) begin
        used[slice] = 0;
        waiting[slice] = 0;
        for (int unit = slice * UNITS_PER_SLICE; unit < (slice + 1) * UNITS_PER_SLICE; unit++) begin
          if (!unit_enabled[unit]) continue;
          used[slice] += pending_results[unit] + round_open[unit];
          if (!unit_done[unit] && !round_open[unit]) waiting[slice]++;
        end
        if (used[slice] < RESULT_SLOTS && waiting[slice] > 0) short_cycles[slice]++;
      end
    end
    starved = 0;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (short_cycles[slice] == 100) begin
        fail($sformatf("slice %0d: %0d results and requests hold slots, %0d units wait with slots free",
                       slice, used[slice], waiting[slice]));
        starved++;
      end
    end
    $display("write-back stalled for 1500 cycles: slots held in slice 0 %0d, slice 7 %0d, %0d slices starved",
             used[0], used[SLICES - 1], starved);
    wb_force_low = 0;
    repeat (400) @(posedge clk);

    // A long mac_tx stall with write-back free
    tx_force_low = 1;
    repeat (900) @(posedge clk);
    tx_force_low = 0;
    tx_on_max = 60;
    tx_off_max = 60;
    wait_job(20000);
    check_job_end();
    stop_engine(1, 1);
  endtask

  task automatic test_fill_burst();
    reply_latency_min = 30;
    reply_latency_max = 40;
    order_check = 1;
    run_job(0, 8000);
    reply_latency_min = 10;
    reply_latency_max = 14;
    run_job(1, 8000);
    reply_latency_min = 20;
    reply_latency_max = 30;
    run_job(2, 6000);
    // Rounds slow enough for ingest to keep every queue near its depth while the rings wrap
    reply_latency_min = 60;
    reply_latency_max = 80;
    run_job(3, 8000);
    $display("blocks filed into a queue already holding %0d or more: %0d", DEPTH - 2, deep_fills);

    // Dropped blocks on every slice: each of their beats was marked early at
    // its slice, with no beat behind the mark
    reply_latency_min = 20;
    reply_latency_max = 40;
    run_job(4, 8000);
    if (!monitor_present) begin
      $display("early marks of dropped blocks: counted only by the port monitor of the monitored bench");
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        $display("slice %0d: %0d early marks with no beat behind them, %0d from dropped blocks", slice,
                 early_unfollowed[slice], early_expected[slice]);
        if (early_unfollowed[slice] != early_expected[slice]) begin
          fail($sformatf("slice %0d: %0d early fill marks with no beat behind them, the dropped blocks leave %0d", slice,
                         early_unfollowed[slice], early_expected[slice]));
        end
        if (early_expected[slice] == 0) fail($sformatf("slice %0d: no block dropped", slice));
      end
    end
  endtask

  function automatic bit all_rounds_open();
    for (int unit = 0; unit < UNITS; unit++) begin
      if (unit_enabled[unit] && !round_open[unit]) return 0;
    end
    return 1;
  endfunction

  task automatic test_latency();
    longint deadline;
    int lone_jobs [4] = '{0, 1, 4, 5};
    reply_latency_min = 24;
    reply_latency_max = 24;
    latency_check = 1;
    // Units 37 and 95, then 5 and 18 in slices 0 and 1
    foreach (lone_jobs[entry]) begin
      run_job(lone_jobs[entry], 6000);
      $display("unit alone: worst reply to next request %0d cycles over %0d rounds", latency_worst, latency_samples);
    end
    for (int group = 0; group < 2; group++) begin
      $display("slices %s: reply to next request %0d to %0d cycles over %0d rounds, the bound is %0d",
               (group == 0) ? "0 and 1" : "2 to 7", latency_best_by_group[group], latency_worst_by_group[group],
               latency_samples_by_group[group], (group == 0) ? LATENCY_NORTH : LATENCY_SOUTH);
      if (latency_samples_by_group[group] == 0) fail("no round timed in one group of slices");
    end
    latency_check = 0;

    // Core reset with the engine stopped and its clock gates idle
    repeat (100) @(posedge clk);
    core_reset_pulse(10);
    engine_quiet = 1;
    job_active = 0;
    wait_idle("a core reset while idle");
    reg_expect(REG_STATUS, 32'h0000_0102, 32'h0000_0103, "STATUS after a core reset while idle");
    restart_control();

    // Both resets again in test_mode, which bypasses the reset synchronizers
    @(negedge clk) test_mode = 1'b1;
    ahb_reset_pulse(4);
    repeat (4) @(posedge hclk);
    core_reset_pulse(6);
    repeat (4) @(posedge clk);
    @(negedge clk) test_mode = 1'b0;
    wait_idle("both resets in test_mode");
    check_reset_values();
    reg_expect(REG_STATUS, 32'h0000_0102, 32'h0000_010F, "STATUS after both resets in test_mode");
    reg_write(REG_STATUS, 32'h0000_0100);

    // Core reset while every unit waits for a late reply
    reply_latency_min = 400;
    reply_latency_max = 420;
    configure(2);
    start();
    deadline = cycle + 3000;
    while (dma_busy || !all_rounds_open()) begin
      @(posedge clk);
      if (cycle > deadline) begin
        fail("units never all waited for replies");
        $finish;
      end
    end
    repeat (60) @(posedge clk);
    core_reset_pulse(10);
    engine_quiet = 1;
    job_active = 0;
    wait_idle("a core reset while units wait");
    flush(0, 0);
    restart_control();
    reply_latency_min = 20;
    reply_latency_max = 40;
    run_job(3, 6000, 0);

    aim_retry_timer();
    empty_requests_during_fills();
  endtask

  // An empty request reads no block, so fill beats for its slice, which hold
  // back a block request, must not delay it. Units 16 and 64 of the sparse
  // case, whose streams are about half zero on every worker, run alone in
  // turn, one in each half of the stack, and the DMA model times their blocks
  // so that a fill meets the choice of each next request.
  task automatic empty_requests_during_fills();
    int lone_units [2] = '{16, 64};
    load_case("tests/cases/sparse.hex");
    timeout_override = -1;
    aim_replies = 0;
    reply_latency_min = 24;
    reply_latency_max = 24;
    fill_meets_reply = 1;
    kept_reply_due = -1;
    fill_met_due = -1;
    empty_requests_met = 0;
    latency_check = 1;
    latency_empty_only = 1;
    latency_worst = 0;
    latency_samples = 0;
    foreach (lone_units[entry]) begin
      only_unit = lone_units[entry];
      run_job(0, 6000);
    end
    $display("units alone: %0d empty requests, %0d chosen while a fill arrived, worst reply to request %0d cycles",
             latency_samples, empty_requests_met, latency_worst);
    if (empty_requests_met == 0) fail("no empty request was chosen while a fill arrived");
    only_unit = NO_UNIT;
    fill_meets_reply = 0;
    latency_check = 0;
    latency_empty_only = 0;
  endtask

  // Outcome of the aimed rounds, by the offset of the reply on mac_rx from the
  // cycle in which the retransmission is due on mac_tx. A reply is matched 5
  // cycles after mac_rx and a retransmission reaches mac_tx 8 cycles after its
  // time-out, so at -13 the match meets the time-out, and below it no copy may
  // leave (a retry_slack of 13 checks that with a cycle to spare). From -11 on
  // the timer has run out first: the copy left before the reply, was read
  // before the match and leaves after it, or was cancelled.
  localparam int AIM_EXPIRED = -11;

  task automatic report_aim(output int unsigned early, output int unsigned late, output int unsigned cancelled);
    early = 0;
    late = 0;
    cancelled = 0;
    $display("reply offset from the time-out: rounds, copies before the reply, copies after it, cancelled");
    for (int bin = 0; bin < AIM_BINS; bin++) begin
      int unsigned none;
      if (aim_rounds[bin] == 0) continue;
      none = aim_rounds[bin] - aim_copies_before[bin] - aim_copies_after[bin];
      if (bin + AIM_BASE < AIM_EXPIRED) none = 0;
      $display("  %4d %4d %4d %4d %4d", bin + AIM_BASE, aim_rounds[bin], aim_copies_before[bin],
               aim_copies_after[bin], none);
      early += aim_copies_before[bin];
      late += aim_copies_after[bin];
      cancelled += none;
    end
  endtask

  // Replies that meet the retry timer, in both orders
  task automatic aim_retry_timer();
    int unsigned early;
    int unsigned late;
    int unsigned cancelled;
    timeout_override = 64;
    aim_replies = 1;
    reply_latency_min = 16;
    reply_latency_max = 24;
    retry_slack = 13;
    retry_late_check = 1;
    retry_late_slack = 20;

    // One unit alone, so that nothing else delays a request. Its next request
    // is offered in the cycle after the match and leaves within the latency
    // bound; a copy read before the match was offered at least two cycles
    // earlier.
    stale_check = 1;
    latency_check = 1;
    run_job(0, 6000);
    run_job(1, 6000);

    // Three units a slice, where another unit's offer can hold a copy back
    stale_check = 0;
    latency_check = 0;
    run_job(3, 8000);

    // The same units with every reply in the few cycles after the time-out,
    // where a copy that another unit's offer holds back meets the match
    aim_low = AIM_EXPIRED;
    aim_high = -7;
    run_job(3, 8000);
    aim_low = AIM_BASE;
    aim_high = 6;

    report_aim(early, late, cancelled);
    if (early == 0 || late == 0 || cancelled == 0) begin
      fail($sformatf("aimed replies gave %0d copies before a reply, %0d after one and %0d cancelled, each is needed",
                     early, late, cancelled));
    end
  endtask

  // Transmit and write-back meeting at the slices' shared output ports. The
  // port monitor judges every grant against the arbitration rules and counts
  // the cases, each of which must occur.
  task automatic test_shared_port();
    string names [ARBITRATION_CASES] = '{
      "T1, transmit held off by a write-back grant one cycle earlier",
      "T2, transmit skipping a slice whose write-back offer has waited 32 cycles",
      "W1, write-back held off by a transmit grant to the slice",
      "W2, write-back held off by the slice's transmit offer",
      "W2, write-back granted beside a two-beat transmit grant",
      "W2, write-back granted while another slice holds a transmit offer",
      "W2, write-back granted to a slice with a transmit offer, its own offer aged",
      "A4, write-back held off by a transmit offer arriving on its wire",
      "B1, a write-back offer aged 32 cycles"};
    if (!monitor_present) fail("shared_port is judged by the port monitor, which this bench lacks");

    // One slice alone, with quick replies
    reply_latency_min = 4;
    reply_latency_max = 8;
    run_job(0, 12000);
    // Two slices, then a few units on every slice
    reply_latency_min = 6;
    reply_latency_max = 20;
    run_job(1, 12000);
    reply_latency_min = 10;
    reply_latency_max = 40;
    run_job(2, 12000);
    // The same units with write-back slowed, so that its room runs short
    wb_ready_percent = 60;
    reply_latency_min = 4;
    reply_latency_max = 12;
    run_job(1, 16000);
    wb_ready_percent = 100;
    // mac_tx stalled in long phases. A slice holds one transmit offer and
    // offers again three cycles after a grant, so without the stalls its
    // write-back always finds a free cycle. With the room out the offers wait,
    // so the lone slice's write-back offer ages behind its own, and in the
    // pair one slice's write-back goes while the other's offer waits.
    tx_on_max = 30;
    tx_off_max = 80;
    reply_latency_min = 4;
    reply_latency_max = 8;
    run_job(0, 40000);
    run_job(1, 40000);
    tx_on_max = 0;

    for (int entry = 0; entry < ARBITRATION_CASES; entry++) begin
      $display("  %0d cycles: %s", arbitration_cases[entry], names[entry]);
      if (monitor_present && arbitration_cases[entry] == 0) fail($sformatf("no cycle of case %s", names[entry]));
    end
  endtask

  // A stop while mac_tx is stalled, so that the room behind it is out and the
  // slices hold their offers. Every packet that the top grants afterwards
  // must leave, and the engine must go idle with no offer held.
  task automatic test_stop_with_offers();
    if (!monitor_present) fail("stop_with_offers is judged by the port monitor, which this bench lacks");
    reply_latency_min = 20;
    reply_latency_max = 40;
    configure(0);
    start();
    repeat (1500) @(posedge clk);
    @(negedge clk);
    tx_force_low = 1;
    repeat (60) @(posedge clk);
    fork
      stop_engine(1, 0);
      begin
        wait (stop_deadline >= 0);
        repeat (12) @(negedge clk);
        tx_force_low = 0;
      end
    join
    $display("at the stop: %0d slices held a transmit offer, %0d had an offer held with no grant for 16 cycles",
             stop_slices_holding, stop_slices_room_out);
    if (monitor_present && (stop_slices_holding != SLICES || stop_slices_room_out != SLICES)) begin
      fail("the stop met a slice without its transmit offer held and the room out");
    end

    // The next job finds every offer queue and the room in step
    run_job(1, 8000, 0);
  endtask

  // mac_tx stalled while a lone unit's request waits inside the engine. A
  // request that has not left mac_tx has not been sent, so the stall uses
  // neither time-out nor retry: once the MAC takes data, one copy of the
  // round leaves, its reply is accepted and the stream runs to its end.
  localparam int STALL_REPLY_LATENCY = 10;
  localparam int START_STALL_CYCLES = 10240;
  localparam int ROUND_STALL_CYCLES = 3000;

  function automatic int lone_unit();
    for (int unit = 0; unit < UNITS; unit++) begin
      if (unit_enabled[unit]) return unit;
    end
    return NO_UNIT;
  endfunction

  task automatic check_after_stall(input string when);
    for (int word = 0; word < ENABLE_WORDS; word++) begin
      if (built_units(word) == 0) continue;
      reg_expect(REG_ERROR + 12'(4 * word), 32'd0, '1, {"ERROR ", when});
    end
  endtask

  task automatic check_one_copy_each(input string when);
    if (retransmissions_seen != 0) begin
      fail($sformatf("job %0d: %0d copies of a round beyond the first left mac_tx %s, although every round was answered %0d cycles after it left",
                     job_number, retransmissions_seen, when, STALL_REPLY_LATENCY));
    end
  endtask

  localparam int UNANSWERED_COUNT = 9;
  localparam int UNANSWERED_UNITS [UNANSWERED_COUNT] = '{35, 7, 19, 31, 43, 55, 67, 79, 91};

  task automatic test_retry_stall();
    int unit;
    fault_lose_permille = 0;
    fault_lose_twice_permille = 0;
    fault_duplicate_permille = 0;
    fault_late_permille = 0;
    fault_border_permille = 0;
    fault_bogus_permille = 0;
    duplicate_final = 0;
    rx_gap_percent = 0;
    reply_once = 0;
    retry_late_check = 0;
    retry_late_slack = 60;
    exhaust_unit = NO_UNIT;
    reply_from_first = 1;
    reply_latency_min = STALL_REPLY_LATENCY;
    reply_latency_max = STALL_REPLY_LATENCY;

    // At the reset values, mac_tx_tready low from before the start until
    // 10 time-outs after it, while the first request, an empty one, waits
    configure(0);
    @(negedge clk) tx_force_low = 1;
    start();
    while (cycle < start_cycle + START_STALL_CYCLES) @(negedge clk);
    tx_force_low = 0;
    $display("mac_tx_tready low from before the start until cycle %0d, %0d cycles after it", cycle,
             START_STALL_CYCLES);
    repeat (200) @(posedge clk);
    check_after_stall("after mac_tx stalled from the start");
    wait_job(8000);
    check_job_end();
    check_one_copy_each("after the stall at the start");
    stop_engine(1, 1);

    // RETRY_TIMEOUT 100 with each RETRY_LIMIT from 1 to 4, mac_tx_tready low
    // from just after the first request has left, so that the second waits
    for (int number = 1; number <= 4; number++) begin
      configure(number);
      unit = lone_unit();
      start();
      while (!round_open[unit] && rounds_done[unit] == 0) @(posedge clk);
      @(negedge clk) tx_force_low = 1;
      repeat (ROUND_STALL_CYCLES) @(negedge clk);
      tx_force_low = 0;
      $display("RETRY_LIMIT %0d: mac_tx_tready low for %0d cycles after unit %0d's first request, until cycle %0d",
               cfg_limit, ROUND_STALL_CYCLES, unit, cycle);
      repeat (200) @(posedge clk);
      check_after_stall($sformatf("after a stall with RETRY_LIMIT %0d", cfg_limit));
      wait_job(6000);
      check_job_end();
      check_one_copy_each($sformatf("with RETRY_LIMIT %0d", cfg_limit));
      stop_engine(1, 1);
    end

    // A round that is never answered, with nothing else on mac_tx: each copy
    // follows the last by exactly RETRY_TIMEOUT + RETRY_SEND_DELAY. Unit 35
    // first, then local unit 7 of every slice, each alone.
    for (int number = 0; number < UNANSWERED_COUNT; number++) begin
      exhaust_unit = UNANSWERED_UNITS[number];
      exhaust_round = 2;
      run_job(5 + number, 6000);
      $display("unanswered round of unit %0d: copies %0d to %0d cycles apart, RETRY_TIMEOUT %0d", exhaust_unit,
               retry_gap_min, retry_gap_max, cfg_timeout);
      if (retry_gap_min != cfg_timeout + RETRY_SEND_DELAY || retry_gap_max != cfg_timeout + RETRY_SEND_DELAY) begin
        fail($sformatf("unit %0d: copies of an unanswered round %0d to %0d cycles apart on mac_tx, RETRY_TIMEOUT + %0d is %0d",
                       exhaust_unit, retry_gap_min, retry_gap_max, RETRY_SEND_DELAY, cfg_timeout + RETRY_SEND_DELAY));
      end
    end
    exhaust_unit = NO_UNIT;
  endtask

  // A STATUS read with the engine stopped, cut by a core reset while the
  // slave samples the core's word. The core loads its held word and toggles
  // the acknowledge two clk edges later. The toggle passes two synchronizer
  // stages on hclk, and the slave samples the word at the next hclk edge, so
  // rst_n falls in the hclk cycle before that edge, a little later in each
  // read. The read must give the word that the core answered. The monitored
  // bench passes the held word up, since no port shows when the core answered.
  localparam int READ_STEP_PS = 211;
  localparam int READ_STEPS = 12;
  localparam int READ_ROUNDS = 4;
  localparam logic [31:0] STATUS_STOPPED = 32'h0000_0002;

  task automatic test_read_reset();
    if (!monitor_present) fail("read_reset times its resets by the held read word, which only the monitored bench passes up");
    for (int attempt = 0; attempt < READ_ROUNDS * READ_STEPS; attempt++) begin
      // A read of another word first, so that loading STATUS changes the held word
      reg_expect(REG_DROPPED, 32'd0, '1, "DROPPED before a STATUS read cut by a core reset");
      fork
        ahb_command(0, {20'd0, REG_STATUS}, '0, 1, STATUS_STOPPED, '1, 0,
                    $sformatf("STATUS with rst_n falling %0d ps after the acknowledge's second hclk edge",
                              10 + (attempt % READ_STEPS) * READ_STEP_PS));
        begin
          // Sampled before the edge's updates, so the loop ends one edge after the load
          do @(posedge clk); while (held_word != STATUS_STOPPED);
          @(posedge clk);
          repeat (2) @(posedge hclk);
          #((10 + (attempt % READ_STEPS) * READ_STEP_PS) * 1ps) rst_n = 1'b0;
          // Still in wait states, so the slave samples the word after the fall
          if (ahb_hreadyout) fail("rst_n fell after the slave had answered the STATUS read");
          job_stopping = 1;
          repeat (10) @(posedge clk);
          #(370ps) rst_n = 1'b1;
        end
      join
      settle_core_reset();
    end
    $display("STATUS reads cut by a core reset while the slave sampled the word: %0d", READ_ROUNDS * READ_STEPS);
  endtask

  // Main sequence

  initial begin
    string name;
    string case_name;
    int seed_value;
    if (!$value$plusargs("test=%s", name)) name = "workload";
    if ($value$plusargs("seed=%d", seed_value)) draw_seed = seed_value;
    if ($value$plusargs("bench_fault=%s", bench_fault)) $display("bench: fault %s put into what it expects", bench_fault);
    if ($value$plusargs("reply_latency=%d", reply_latency) && (reply_latency < 1 || reply_latency > REPLY_LATENCY)) begin
      fail($sformatf("reply latency %0d is outside 1 to %0d", reply_latency, REPLY_LATENCY));
    end
    void'($value$plusargs("dma_delay=%d", dma_delay));
    void'($value$plusargs("batch=%d", batch_override));
    void'($value$plusargs("watermark=%d", watermark_override));
    // A run without a case of its own plays another run's jobs
    case_name = name;
    if (name == "retransmit_cancel") case_name = "latency";
    if (name == "workload_spread" || name == "workload_stall") case_name = "workload";
    if (name == "read_reset") case_name = "core_reset";
    load_case({"tests/cases/", case_name, ".hex"});
    power_on();
    case (name)
      "workload": run_workload(WORKLOAD_PLAIN);
      "workload_spread": run_workload(WORKLOAD_SPREAD);
      "workload_stall": run_workload(WORKLOAD_STALL);
      "workload_refill": run_workload(WORKLOAD_REFILL);
      "retry_stall": test_retry_stall();
      "read_reset": test_read_reset();
      "shared_port": test_shared_port();
      "stop_with_offers": test_stop_with_offers();
      "sparse": test_sparse();
      "stream_end": test_stream_end();
      "faults": begin
        test_faults();
        // Stalls of mac_tx at the retry timer, on a case of their own
        load_case("tests/cases/retry_stall.hex");
        test_retry_stall();
      end
      "core_reset": test_core_reset();
      "ahb_reset": test_ahb_reset();
      "config": test_config();
      "backpressure": test_backpressure();
      "fill_burst": test_fill_burst();
      "latency": test_latency();
      "retransmit_cancel": aim_retry_timer();
      default: fail($sformatf("no run named %s", name));
    endcase
    run_ending = 1;
    repeat (8) @(posedge clk);
    if (error_count == 0) begin
      $display("run %s ends at cycle %0d", name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish;
  end

endmodule
