// Write-back sink: every summed block checked against the switch's reply and the model
module are_tb_writeback
  import are_tb_pkg::*;
(
  input  logic         clk,
  input  logic [511:0] writeback_tdata,
  input  logic         writeback_tvalid,
  output logic         writeback_tready,
  input  logic         writeback_tlast,
  input  logic [39:0]  writeback_tuser
);

  bit in_packet = 0;
  logic [39:0] header = '0;
  logic [511:0] first_beat = '0;
  int epoch = 0;
  int phase_left = 0;
  bit phase_on = 1;

  initial begin
    writeback_tready = 1'b0;
  end

  task automatic check_result(input logic [39:0] user, input logic [1023:0] data);
    int unsigned unit;
    result_t expected;
    unit = user[7:0];
    if (engine_quiet) begin
      fail($sformatf("write-back for unit %0d while the engine is stopped", unit));
      return;
    end
    if (!unit_enabled[unit]) begin
      fail($sformatf("write-back for unit %0d, which is not enabled", unit));
      return;
    end
    if (result_queue[unit].size() == 0) begin
      fail($sformatf("write-back for unit %0d index %h with no result outstanding", unit, user[31:8]));
      return;
    end
    expected = result_queue[unit].pop_front();
    pending_results[unit]--;
    if (user[31:8] != expected.index || user[39:32] != expected.scale) begin
      fail($sformatf("write-back for unit %0d: index %h scale %h, expected index %h scale %h", unit,
                     user[31:8], user[39:32], expected.index, expected.scale));
    end else if (data != expected.data) begin
      fail($sformatf("write-back for unit %0d index %h: data differs from the reply (checksum %h, expected %h)",
                     unit, expected.index, block_checksum(data), block_checksum(expected.data)));
    end
    if (job_complete && results_seen[unit] >= unit_result_count[unit]) begin
      fail($sformatf("write-back for unit %0d beyond the model's %0d results", unit, unit_result_count[unit]));
    end
    results_digest[unit] = fold_step(results_digest[unit], result_word(user[31:8], user[39:32], data));
    results_seen[unit]++;
  endtask

  always @(posedge clk) begin
    if (epoch != core_reset_epoch) begin
      epoch = core_reset_epoch;
      in_packet = 0;
    end
    if (cycle < ACTIVITY_CYCLES) writeback_activity[cycle] = writeback_tvalid && writeback_tready;
    if (writeback_tvalid && writeback_tready && !core_reset_low) begin
      if (!in_packet) begin
        if (writeback_tlast) fail("write-back packet of one beat");
        in_packet = 1;
        header = writeback_tuser;
        first_beat = writeback_tdata;
      end else begin
        if (!writeback_tlast) fail("write-back packet without tlast on beat 1");
        if (writeback_tuser != header) fail("write-back header changed between beats");
        in_packet = 0;
        check_result(header, {writeback_tdata, first_beat});
      end
    end

    if (wb_on_max > 0) begin
      if (phase_left == 0) begin
        phase_on = !phase_on;
        phase_left = phase_on ? draw_between(DRAW_WB_READY, 1, wb_on_max)
                              : draw_between(DRAW_WB_READY, 1, wb_off_max);
      end
      phase_left--;
    end else begin
      phase_on = draw(DRAW_WB_READY, 100) < wb_ready_percent;
    end
    wb_mid_packet = wb_hold_mid_packet && (wb_mid_packet || in_packet);
    writeback_tready <= phase_on && !wb_force_low && !wb_mid_packet;
  end

endmodule
