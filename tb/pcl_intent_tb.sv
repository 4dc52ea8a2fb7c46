// =============================================================================
// pcl_intent_tb.sv
// Power-intent and sequencing checks inside the block
// =============================================================================

`timescale 1ns/1ps

module pcl_intent_tb;

  pcl_tb bench ();

  // These checks look inside the block, which the sign-off bench may not, so
  // they run as a project check around the unchanged bench. Each one catches
  // a mutant that no port shows.
  int  record_writes = 0;
  int  record_ops    = 0;
  wire core_running  = bench.started && bench.rst_core_n && bench.core_low == 2'b11 && !bench.dut.rst_core;

  // Pixels taken by each lane in its last LANE_STAGES cycles
  localparam int LANE_STAGES = 15;

  logic [LANE_STAGES-1:0] lane_history [2];

  always @(posedge bench.clk_core) begin

    // Idle lanes stop their clock subtree
    // A lane is idle once no pixel has entered it for the depth of its
    // pipeline, which the bench tracks apart from the lane's own busy flag.
    if (core_running && !bench.dut.g_lane[0].u_reproject.in_valid && !(|lane_history[0])
        && bench.dut.g_lane[0].u_reproject.u_cg_unit.enable)
      bench.mismatch("lane 0 unit clock enabled while the lane is idle");
    if (core_running && !bench.dut.g_lane[1].u_reproject.in_valid && !(|lane_history[1])
        && bench.dut.g_lane[1].u_reproject.u_cg_unit.enable)
      bench.mismatch("lane 1 unit clock enabled while the lane is idle");
    if (bench.dut.rst_core) begin
      lane_history[0] <= '0;
      lane_history[1] <= '0;
    end else begin
      lane_history[0] <= {lane_history[0][LANE_STAGES-2:0], bench.dut.g_lane[0].u_reproject.in_valid === 1'b1};
      lane_history[1] <= {lane_history[1][LANE_STAGES-2:0], bench.dut.g_lane[1].u_reproject.in_valid === 1'b1};
    end

    // Flush only after the point queues drain
    if (core_running && bench.dut.u_frame_ctrl.flush_req && !(&bench.dut.queue_empty))
      bench.mismatch("write-back flush requested with points still queued");

    // One grid bank per labeling request
    if (core_running && !$onehot0(bench.dut.lb_valid))
      bench.mismatch($sformatf("labeler requests banks %b in one cycle", bench.dut.lb_valid));

    // Write-back buffer: a hit goes on unless its entry is being replaced,
    // a miss is allocated whenever its word is not queued and the queue has
    // room, and the oldest queued word goes out unless its bank takes a read.
    if (core_running && !bench.dut.u_wbuf.walking) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (bench.dut.u_wbuf.look_valid[lane] && bench.dut.u_wbuf.look_hit[lane] && !bench.dut.u_wbuf.look_go[lane]
            && !(bench.dut.u_wbuf.alloc_go && |(bench.dut.u_wbuf.hit[lane] & bench.dut.u_wbuf.victim)))
          bench.mismatch($sformatf("write-back buffer held a hit of lane %0d", lane));
      end
      if ((|bench.dut.u_wbuf.missing) && !bench.dut.u_wbuf.alloc_go && !bench.dut.u_wbuf.queue_match
          && !(bench.dut.u_wbuf.victim_valid && !bench.dut.u_wbuf.queue_space))
        bench.mismatch("write-back buffer held a miss with room in its queue");
    end
    if (core_running && bench.dut.u_wbuf.slot_valid[bench.dut.u_wbuf.send_slot] && !bench.dut.u_wbuf.send
        && !(bench.dut.u_wbuf.read_issue && bench.dut.u_wbuf.read_tag[9:8] == bench.dut.u_wbuf.send_tag[9:8]))
      bench.mismatch("write-back queue held a word whose bank takes no read");

    // Record write-back only after an update or a fold
    if (core_running) begin
      record_ops    = record_ops + int'(bench.dut.u_record.issue_write);
      record_writes = record_writes + int'(bench.dut.rb_write_enable);
      if (record_writes > record_ops)
        bench.mismatch($sformatf("%0d record writes after %0d updates and folds", record_writes, record_ops));
    end
  end

endmodule
