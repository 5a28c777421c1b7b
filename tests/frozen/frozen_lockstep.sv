// ===========================================================================
// frozen_lockstep.sv : gated and frozen RTL in lockstep
// ===========================================================================

`timescale 1ns/1ps

module frozen_lockstep #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [63:0]  pts_tdata,
  input  logic         pts_tvalid,
  input  logic         pts_tlast,
  output logic         pts_tready,
  input  logic [63:0]  mdl_tdata,
  input  logic         mdl_tvalid,
  input  logic         mdl_tlast,
  output logic         mdl_tready,
  output logic [159:0] pose_data,
  output logic         pose_valid,
  input  logic         pose_ready,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // =========================================================================
  // Both copies
  // =========================================================================

  logic         frozen_pts_tready;
  logic         frozen_mdl_tready;
  logic [159:0] frozen_pose_data;
  logic         frozen_pose_valid;
  logic         frozen_ring_out_valid;
  logic [15:0]  frozen_ring_out_data;
  logic [15:0]  frozen_scan_out;

  galangal_icp #(
    .LANES (LANES)
  ) gated (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .pts_tdata      (pts_tdata),
    .pts_tvalid     (pts_tvalid),
    .pts_tlast      (pts_tlast),
    .pts_tready     (pts_tready),
    .mdl_tdata      (mdl_tdata),
    .mdl_tvalid     (mdl_tvalid),
    .mdl_tlast      (mdl_tlast),
    .mdl_tready     (mdl_tready),
    .pose_data      (pose_data),
    .pose_valid     (pose_valid),
    .pose_ready     (pose_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  frozen_galangal_icp #(
    .LANES (LANES)
  ) frozen (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .pts_tdata      (pts_tdata),
    .pts_tvalid     (pts_tvalid),
    .pts_tlast      (pts_tlast),
    .pts_tready     (frozen_pts_tready),
    .mdl_tdata      (mdl_tdata),
    .mdl_tvalid     (mdl_tvalid),
    .mdl_tlast      (mdl_tlast),
    .mdl_tready     (frozen_mdl_tready),
    .pose_data      (frozen_pose_data),
    .pose_valid     (frozen_pose_valid),
    .pose_ready     (pose_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (frozen_ring_out_valid),
    .ring_out_data  (frozen_ring_out_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (frozen_scan_out)
  );

  // =========================================================================
  // Counts and verdict
  // =========================================================================

  longint cycle;
  longint port_checks;
  longint word_checks;
  longint threshold_checks;
  longint step_checks;
  longint quotient_checks;
  longint quotient_reads;
  longint word_unread;
  longint threshold_unread;
  longint step_unread;
  longint quotient_unread;

  initial begin
    cycle            = 0;
    port_checks      = 0;
    word_checks      = 0;
    threshold_checks = 0;
    step_checks      = 0;
    quotient_checks  = 0;
    quotient_reads   = 0;
    word_unread      = 0;
    threshold_unread = 0;
    step_unread      = 0;
    quotient_unread  = 0;
  end

  function automatic void fail(input string reason);
    $display("BENCH FAIL: frozen compare: %s", reason);
    $error("%s", reason);
    $finish;
  endfunction

  function automatic void compare(input string name, input logic [159:0] gated_value,
                                  input logic [159:0] frozen_value);
    if (gated_value !== frozen_value)
      fail($sformatf("%s differs in cycle %0d: gated %0h, frozen %0h", name, cycle, gated_value,
                     frozen_value));
  endfunction

  // =========================================================================
  // Ports
  // =========================================================================

  // Comparison starts once each reset has been seen at its own clock, and
  // then runs through every later reset. Both clocks sample mid-cycle.
  bit core_reset_seen;
  bit ring_reset_seen;
  bit armed;

  initial begin
    core_reset_seen = 1'b0;
    ring_reset_seen = 1'b0;
  end

  assign armed = core_reset_seen && ring_reset_seen;

  function automatic void compare_ports();
    compare("pts_tready", pts_tready, frozen_pts_tready);
    compare("mdl_tready", mdl_tready, frozen_mdl_tready);
    compare("pose_data", pose_data, frozen_pose_data);
    compare("pose_valid", pose_valid, frozen_pose_valid);
    compare("ring_out_valid", ring_out_valid, frozen_ring_out_valid);
    compare("ring_out_data", ring_out_data, frozen_ring_out_data);
    compare("scan_out", scan_out, frozen_scan_out);
    port_checks++;
  endfunction

  always @(negedge ring_clk) begin
    if (!ring_rst_n)
      ring_reset_seen = 1'b1;
    if (armed)
      compare_ports();
  end

  // =========================================================================
  // Stages read under a condition
  // =========================================================================

  localparam logic [2:0] STATE_PASS = 3'd2;
  localparam logic [3:0] B_REC0     = 4'd12;

  // A reciprocal's column is complete from the edge that shifts in its
  // 16th digit without a flush until the next digit of that column.
  logic [3:0]       quotient_done;
  logic [LANES-1:0] candidates;

  initial quotient_done = 4'b0000;

  // lanes' reads of the threshold
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    assign candidates[lane] = frozen.gen_lane[lane].u_lane.u_residual.candidate;
  end

  always @(negedge clk) begin
    logic [3:0] source;
    logic       stepping;

    if (!rst_n)
      core_reset_seen = 1'b1;

    if (armed) begin
      cycle++;
      compare_ports();

      // read conditions
      compare("u_loader.point_write", gated.u_loader.point_write, frozen.u_loader.point_write);
      compare("u_control.state", gated.u_control.state, frozen.u_control.state);
      compare("u_solver.busy", gated.u_solver.busy, frozen.u_solver.busy);

      // loader word
      if (|frozen.u_loader.point_write) begin
        compare("u_loader.point_address", gated.u_loader.point_address,
                frozen.u_loader.point_address);
        compare("u_loader.point_data", gated.u_loader.point_data, frozen.u_loader.point_data);
        word_checks++;
      end else if (gated.u_loader.point_address !== frozen.u_loader.point_address
                   || gated.u_loader.point_data !== frozen.u_loader.point_data) begin
        word_unread++;
      end

      // trim threshold
      if (|candidates && frozen.u_control.state != STATE_PASS)
        fail($sformatf("threshold read by a lane outside a pass in cycle %0d", cycle));
      if (frozen.u_control.state == STATE_PASS) begin
        compare("u_histogram.threshold", gated.u_histogram.threshold,
                frozen.u_histogram.threshold);
        threshold_checks++;
      end else if (gated.u_histogram.threshold !== frozen.u_histogram.threshold) begin
        threshold_unread++;
      end

      // solver step
      if (frozen.u_solver.busy) begin
        compare("u_solver.step", gated.u_solver.step, frozen.u_solver.step);
        step_checks++;
      end else if (gated.u_solver.step !== frozen.u_solver.step) begin
        step_unread++;
      end

      // reciprocal quotients
      for (int column = 0; column < 4; column++) begin
        if (quotient_done[column]) begin
          compare($sformatf("u_reciprocal.quotient[%0d]", column),
                  gated.u_solver.u_datapath.u_reciprocal.quotient[column],
                  frozen.u_solver.u_datapath.u_reciprocal.quotient[column]);
          quotient_checks++;
        end else if (gated.u_solver.u_datapath.u_reciprocal.quotient[column]
                     !== frozen.u_solver.u_datapath.u_reciprocal.quotient[column]) begin
          quotient_unread++;
        end
      end
      // datapath's reads of a quotient
      source = frozen.u_solver.u_datapath.source_b;
      if (source >= B_REC0) begin
        if (!quotient_done[source[1:0]])
          fail($sformatf("quotient %0d read before its last digit in cycle %0d", source[1:0],
                         cycle));
        quotient_reads++;
      end
    end

    // completion of each column on the coming edge
    stepping = frozen.u_solver.u_datapath.u_reciprocal.running
               && !frozen.u_solver.u_datapath.u_reciprocal.start;
    for (int column = 0; column < 4; column++)
      if (stepping && frozen.u_solver.u_datapath.u_reciprocal.target == column)
        quotient_done[column] = !frozen.u_solver.u_datapath.u_reciprocal.flush
                                && frozen.u_solver.u_datapath.u_reciprocal.count == 4'd15;
    if (!rst_n)
      quotient_done = 4'b0000;
  end

  final begin
    $display("FIGURE frozen_cycles %0d", cycle);
    $display("FIGURE frozen_port_checks %0d", port_checks);
    $display("FIGURE frozen_word_checks %0d", word_checks);
    $display("FIGURE frozen_threshold_checks %0d", threshold_checks);
    $display("FIGURE frozen_step_checks %0d", step_checks);
    $display("FIGURE frozen_quotient_checks %0d", quotient_checks);
    $display("FIGURE frozen_quotient_reads %0d", quotient_reads);
    $display("FIGURE frozen_word_unread_differences %0d", word_unread);
    $display("FIGURE frozen_threshold_unread_differences %0d", threshold_unread);
    $display("FIGURE frozen_step_unread_differences %0d", step_unread);
    $display("FIGURE frozen_quotient_unread_differences %0d", quotient_unread);
  end

endmodule
