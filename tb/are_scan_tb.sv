// Scan shift through every chain of a gate netlist, from X
module are_scan_tb;

  // Chain lengths and inversions, which scripts/scan_chains.py writes from
  // the same netlist
  `include "scan_chains.svh"

  localparam int EXTRA_BITS = 64;
  localparam int MESSAGE_LIMIT = 10;

  // Tester clock, 10 ns, on both clock ports
  logic clk = 1'b0;

  initial begin
    forever begin
      #5 clk = 1'b1;
      #5 clk = 1'b0;
    end
  end

  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;

  // SCAN_TOP selects the engine. Its resets are held inactive, and test_mode
  // bypasses their synchronizers.
`ifdef SCAN_TOP
  chambeshi_are dut (
    .clk              (clk),
    .rst_n            (1'b1),
    .hclk             (clk),
    .hresetn          (1'b1),
    .scan_en          (1'b1),
    .test_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .ingest_tdata     (512'd0),
    .ingest_tvalid    (1'b0),
    .ingest_tready    (),
    .ingest_tlast     (1'b0),
    .ingest_tuser     (42'd0),
    .ingest_req_valid (),
    .ingest_req_ready (1'b0),
    .ingest_req_unit  (),
    .ingest_req_blocks(),
    .writeback_tdata  (),
    .writeback_tvalid (),
    .writeback_tready (1'b1),
    .writeback_tlast  (),
    .writeback_tuser  (),
    .mac_tx_tdata     (),
    .mac_tx_tvalid    (),
    .mac_tx_tready    (1'b1),
    .mac_tx_tlast     (),
    .mac_tx_tuser     (),
    .mac_rx_tdata     (512'd0),
    .mac_rx_tvalid    (1'b0),
    .mac_rx_tready    (),
    .mac_rx_tlast     (1'b0),
    .mac_rx_tuser     (82'd0),
    .ahb_hsel         (1'b0),
    .ahb_haddr        (32'd0),
    .ahb_htrans       (2'd0),
    .ahb_hwrite       (1'b0),
    .ahb_hsize        (3'd2),
    .ahb_hburst       (3'd0),
    .ahb_hprot        (4'd0),
    .ahb_hwdata       (32'd0),
    .ahb_hready       (1'b1),
    .ahb_hreadyout    (),
    .ahb_hresp        (),
    .ahb_hrdata       ()
  );
`else
  are_slice dut (
    .clk               (clk),
    .rst               (1'b0),
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .test_mode         (1'b1),
    .scan_out          (scan_out),
    .cfg_run           (1'b0),
    .cfg_unit_enable   (12'd0),
    .cfg_retry_timeout (16'd0),
    .cfg_retry_limit   (4'd0),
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
    .tx_offer          (),
    .tx_offer_single   (),
    .tx_grant          (1'b0),
    .tx_valid          (),
    .tx_first          (),
    .tx_last           (),
    .tx_kind           (),
    .tx_unit           (),
    .tx_index          (),
    .tx_next           (),
    .tx_scale          (),
    .tx_seq            (),
    .tx_data           (),
    .wb_offer          (),
    .wb_grant          (1'b0),
    .wb_valid          (),
    .wb_first          (),
    .wb_last           (),
    .wb_unit           (),
    .wb_index          (),
    .wb_scale          (),
    .wb_data           (),
    .pop_valid         (),
    .pop_unit          (),
    .status_done       (),
    .status_error      (),
    .status_idle       (),
    .status_drop       (),
    .status_retry      ()
  );
`endif

  // Pseudo-random bits, one xorshift stream a chain
  function automatic logic [31:0] next_state(input logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  int longest = 0;
  int shifts;
  logic [31:0] state [SCAN_CHAINS];
  bit pattern [SCAN_CHAINS][$];
  int checked [SCAN_CHAINS];
  int mismatches = 0;

  // Shift
  // scan_in is driven at the falling edge. Bit b of chain k, shifted in at
  // cycle b, is at scan_out[k] from the falling edge of cycle b + length on.
  initial begin
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      if (SCAN_LENGTH[chain] < 1) $fatal(1, "SCAN FAIL: chain %0d has length %0d", chain, SCAN_LENGTH[chain]);
      if (SCAN_LENGTH[chain] > longest) longest = SCAN_LENGTH[chain];
      state[chain] = 32'h9E37_79B9 ^ (chain * 32'h0101_0101 + 1);
      checked[chain] = 0;
    end
    shifts = longest + EXTRA_BITS + 1;

    for (int cycle = 0; cycle < shifts; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        if (cycle >= SCAN_LENGTH[chain]) begin
          logic expected;
          expected = pattern[chain][cycle - SCAN_LENGTH[chain]] ^ SCAN_INVERTS[chain];
          if (scan_out[chain] !== expected) begin
            mismatches++;
            if (mismatches <= MESSAGE_LIMIT) begin
              $error("SCAN FAIL: chain %0d, cycle %0d: scan_out is %b, expected %b (bit %0d shifted in)",
                     chain, cycle, scan_out[chain], expected, cycle - SCAN_LENGTH[chain]);
            end
          end
          checked[chain]++;
        end
        state[chain] = next_state(state[chain]);
        pattern[chain].push_back(state[chain][0]);
        scan_in[chain] = state[chain][0];
      end
    end

    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      $display("chain %0d: %0d stages, %0sinverting, %0d bits checked", chain, SCAN_LENGTH[chain],
               SCAN_INVERTS[chain] ? "" : "not ", checked[chain]);
      if (checked[chain] <= EXTRA_BITS) $fatal(1, "SCAN FAIL: chain %0d: only %0d bits checked", chain, checked[chain]);
    end
    if (mismatches > 0) $fatal(1, "SCAN FAIL: %0d bits differ", mismatches);
    $display("SCAN PASS: %0d chains, %0d shift cycles", SCAN_CHAINS, shifts);
    $finish;
  end

endmodule
