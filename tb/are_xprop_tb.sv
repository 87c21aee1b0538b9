// Four-state testbenches: no control output is unknown after reset

`define CHECK_KNOWN(signal) \
  if ($isunknown(signal)) unknown(`"signal`", $sformatf("%b", signal))
`define CHECK_VALID(valid, signal) \
  if (valid === 1'b1 && $isunknown(signal)) unknown(`"signal`", $sformatf("%h", signal))

// Engine: both clocks run, both resets act on X state, then the ports are
// watched with idle inputs and two register reads.
module are_xprop_tb;

  localparam int CORE_RESET_CYCLES = 32;
  localparam int AHB_RESET_CYCLES = 16;
  localparam int IDLE_CYCLES = 400;
  localparam int TAIL_CYCLES = 100;
  localparam int MESSAGE_LIMIT = 20;
  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  // Clocks
  // clk at 888.8 ps, hclk at 2.5 ns with an offset that never lines up
  logic clk = 1'b0;
  logic hclk = 1'b0;

  initial begin
    forever begin
      #(445ps) clk = 1'b1;
      #(444ps) clk = 1'b0;
    end
  end

  initial begin
    #(707ps);
    forever begin
      #(1250ps) hclk = 1'b1;
      #(1250ps) hclk = 1'b0;
    end
  end

  // Idle inputs
  logic rst_n;
  logic hresetn;
  logic [511:0] ingest_tdata = '0;
  logic ingest_tvalid = 1'b0;
  logic ingest_tlast = 1'b0;
  logic [41:0] ingest_tuser = '0;
  logic ingest_req_ready = 1'b0;
  logic writeback_tready = 1'b1;
  logic mac_tx_tready = 1'b1;
  logic [511:0] mac_rx_tdata = '0;
  logic mac_rx_tvalid = 1'b0;
  logic mac_rx_tlast = 1'b0;
  logic [81:0] mac_rx_tuser = '0;
  logic ahb_hsel = 1'b0;
  logic [31:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = HTRANS_IDLE;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [2:0] ahb_hburst = 3'd0;
  logic [3:0] ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;

  // Outputs
  logic [7:0] scan_out;
  logic ingest_tready;
  logic ingest_req_valid;
  logic [7:0] ingest_req_unit;
  logic [3:0] ingest_req_blocks;
  logic [511:0] writeback_tdata;
  logic writeback_tvalid;
  logic writeback_tlast;
  logic [39:0] writeback_tuser;
  logic [511:0] mac_tx_tdata;
  logic mac_tx_tvalid;
  logic mac_tx_tlast;
  logic [97:0] mac_tx_tuser;
  logic mac_rx_tready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  // A single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  chambeshi_are dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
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

  // Unknown values
  int failures = 0;

  function automatic void unknown(input string name, input string value);
    failures++;
    if (failures <= MESSAGE_LIMIT) begin
      $error("XPROP FAIL at %0.3f ns: %s is %s after reset", $realtime, name, value);
    end
  endfunction

  bit checking = 0;
  int core_cycles = 0;
  int ahb_cycles = 0;

  always @(posedge clk) begin
    if (checking) begin
      core_cycles++;
      `CHECK_KNOWN(ingest_tready);
      `CHECK_KNOWN(ingest_req_valid);
      `CHECK_KNOWN(writeback_tvalid);
      `CHECK_KNOWN(writeback_tlast);
      `CHECK_KNOWN(mac_tx_tvalid);
      `CHECK_KNOWN(mac_tx_tlast);
      `CHECK_KNOWN(mac_rx_tready);
      `CHECK_VALID(ingest_req_valid, {ingest_req_unit, ingest_req_blocks});
      `CHECK_VALID(writeback_tvalid, writeback_tuser);
      `CHECK_VALID(writeback_tvalid, writeback_tdata);
      `CHECK_VALID(mac_tx_tvalid, mac_tx_tuser);
      `CHECK_VALID(mac_tx_tvalid, mac_tx_tdata);
    end
  end

  always @(posedge hclk) begin
    if (checking) begin
      ahb_cycles++;
      `CHECK_KNOWN(ahb_hreadyout);
      `CHECK_KNOWN(ahb_hresp);
    end
  end

  // Register read, with the data checked when the transfer completes
  int reads = 0;

  task automatic read_register(input logic [11:0] offset, input string name);
    int waits;
    @(posedge hclk);
    ahb_hsel <= 1'b1;
    ahb_haddr <= {20'd0, offset};
    ahb_htrans <= HTRANS_NONSEQ;
    ahb_hwrite <= 1'b0;
    do @(posedge hclk); while (ahb_hready !== 1'b1);
    ahb_hsel <= 1'b0;
    ahb_htrans <= HTRANS_IDLE;
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
    end while (ahb_hreadyout !== 1'b1 && waits < 200);
    if (ahb_hreadyout !== 1'b1) begin
      failures++;
      $error("XPROP FAIL at %0.3f ns: the read of %s has no response after 200 hclk cycles (ahb_hreadyout %b)",
             $realtime, name, ahb_hreadyout);
    end else if ($isunknown(ahb_hrdata)) begin
      unknown({"ahb_hrdata in the read of ", name}, $sformatf("%h", ahb_hrdata));
    end
    reads++;
  endtask

  // Resets
  // +skip_reset=core or +skip_reset=ahb leaves that domain's reset high from
  // the start, so its registers are never set.
  string skip_reset = "";

  // The design's assertions are held off until the resets have reached
  // every register, because their reset terms are still X before that.
  initial begin
    $assertoff(0, dut);
    void'($value$plusargs("skip_reset=%s", skip_reset));
    if (skip_reset != "" && skip_reset != "core" && skip_reset != "ahb") begin
      $fatal(1, "XPROP FAIL: +skip_reset=%s names no domain (core, ahb)", skip_reset);
    end
    rst_n = skip_reset == "core";
    hresetn = skip_reset == "ahb";

    fork
      begin
        repeat (CORE_RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (AHB_RESET_CYCLES) @(negedge hclk);
        hresetn = 1'b1;
      end
    join

    $asserton(0, dut);
    checking = 1;
    repeat (IDLE_CYCLES) @(posedge clk);
    read_register(12'h000, "CAPABILITY");
    read_register(12'h008, "STATUS");
    repeat (TAIL_CYCLES) @(posedge clk);

    if (failures > 0) begin
      $fatal(1, "XPROP FAIL: %0d failures after reset", failures);
    end
    $display("XPROP PASS: %0d clk and %0d hclk cycles after reset, %0d register reads, no unknown output",
             core_cycles, ahb_cycles, reads);
    $finish;
  end

endmodule

// Slice alone: its own ports idle and rst high for a while
module are_xprop_slice_tb;

  localparam int N = 12;
  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 400;
  localparam int MESSAGE_LIMIT = 20;

  logic clk = 1'b0;

  initial begin
    forever begin
      #(445ps) clk = 1'b1;
      #(444ps) clk = 1'b0;
    end
  end

  logic rst;

  logic [7:0] scan_out;
  logic tx_offer;
  logic tx_offer_single;
  logic wb_offer;
  logic out_valid;
  logic out_writeback;
  logic out_first;
  logic out_last;
  logic out_kind;
  logic [4:0] out_unit;
  logic [23:0] out_index;
  logic [23:0] out_next;
  logic [7:0] out_scale;
  logic [7:0] out_seq;
  logic [511:0] out_data;
  logic pop_valid;
  logic [4:0] pop_unit;
  logic [N-1:0] status_done;
  logic [N-1:0] status_error;
  logic status_idle;
  logic status_drop;
  logic status_retry;

  // Configuration at the registers' reset values, engine stopped. A gate
  // netlist of the slice has no parameter.
`ifdef XPROP_NETLIST
  are_slice dut (
`else
  are_slice #(
    .UNITS_PER_SLICE (N)
  ) dut (
`endif
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
    .scan_in           (8'd0),
    .test_mode         (1'b0),
    .scan_out          (scan_out),
    .cfg_run           (1'b0),
    .cfg_unit_enable   ({N{1'b1}}),
    .cfg_retry_timeout (16'd1024),
    .cfg_retry_limit   (4'd7),
    .fill_early        (1'b0),
    .fill_valid        (1'b0),
    .fill_first        (1'b0),
    .fill_marker       (1'b0),
    .fill_final        (1'b0),
    .fill_unit         (5'd0),
    .fill_index        (24'd0),
    .fill_scale        (8'd0),
    .fill_data         (512'd0),
    .rx_valid          (1'b0),
    .rx_first          (1'b0),
    .rx_last           (1'b0),
    .rx_kind           (1'b0),
    .rx_unit           (5'd0),
    .rx_index          (24'd0),
    .rx_gnext          (24'd0),
    .rx_scale          (8'd0),
    .rx_seq            (8'd0),
    .rx_data           (512'd0),
    .tx_offer          (tx_offer),
    .tx_offer_single   (tx_offer_single),
    .tx_grant          (1'b0),
    .wb_offer          (wb_offer),
    .wb_grant          (1'b0),
    .out_valid         (out_valid),
    .out_writeback     (out_writeback),
    .out_first         (out_first),
    .out_last          (out_last),
    .out_kind          (out_kind),
    .out_unit          (out_unit),
    .out_index         (out_index),
    .out_next          (out_next),
    .out_scale         (out_scale),
    .out_seq           (out_seq),
    .out_data          (out_data),
    .pop_valid         (pop_valid),
    .pop_unit          (pop_unit),
    .status_done       (status_done),
    .status_error      (status_error),
    .status_idle       (status_idle),
    .status_drop       (status_drop),
    .status_retry      (status_retry)
  );

  int failures = 0;

  function automatic void unknown(input string name, input string value);
    failures++;
    if (failures <= MESSAGE_LIMIT) begin
      $error("XPROP FAIL at %0.3f ns: %s is %s after reset", $realtime, name, value);
    end
  endfunction

  bit checking = 0;
  int cycles = 0;

  always @(posedge clk) begin
    if (checking) begin
      cycles++;
      `CHECK_KNOWN(tx_offer);
      `CHECK_KNOWN(tx_offer_single);
      `CHECK_KNOWN(wb_offer);
      `CHECK_KNOWN(out_valid);
      `CHECK_KNOWN(out_writeback);
      `CHECK_KNOWN(out_first);
      `CHECK_KNOWN(out_last);
      `CHECK_KNOWN(out_kind);
      `CHECK_KNOWN(pop_valid);
      `CHECK_KNOWN(status_done);
      `CHECK_KNOWN(status_error);
      `CHECK_KNOWN(status_idle);
      `CHECK_KNOWN(status_drop);
      `CHECK_KNOWN(status_retry);
      // The top ORs the ports of its slices, so the selected fields must be
      // known with no beat on the port too
      `CHECK_KNOWN({out_unit, out_index, out_next, out_scale, out_seq});
      `CHECK_KNOWN(out_data);
      `CHECK_VALID(pop_valid, pop_unit);
    end
  end

  // +skip_reset=core leaves rst low from the start
  string skip_reset = "";

  initial begin
    $assertoff(0, dut);
    void'($value$plusargs("skip_reset=%s", skip_reset));
    if (skip_reset != "" && skip_reset != "core") begin
      $fatal(1, "XPROP FAIL: +skip_reset=%s names no domain of the slice (core)", skip_reset);
    end
    rst = skip_reset != "core";
    repeat (RESET_CYCLES) @(negedge clk);
    rst = 1'b0;

    $asserton(0, dut);
    checking = 1;
    repeat (CHECK_CYCLES) @(posedge clk);

    if (failures > 0) begin
      $fatal(1, "XPROP FAIL: %0d failures after reset", failures);
    end
    $display("XPROP PASS: %0d clk cycles after reset, no unknown output", cycles);
    $finish;
  end

endmodule
