// ===========================================================================
// galangal_icp_probes.sv : RTL taps for the testbench latency measurement
// ===========================================================================

module galangal_icp_probes #(
  parameter int LANES = 2
) (
  output logic [LANES-1:0]    read,
  output logic [LANES-1:0]    accumulate,
  output logic [LANES*96-1:0] diagonal,
  output logic [LANES*11-1:0] inliers,
  output logic                commit,
  output logic                singular,
  output logic                window_end,
  output logic                reset_n
);

  // =========================================================================
  // Lanes
  // =========================================================================

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane

    // Point reads at the point-buffer SRAM wrappers. A lane that holds no
    // point still enables its SRAM at the pass start, so the read also
    // needs the lane's own issue.
    wire enabled;

    if (LANES == 1) begin : gen_deep
      assign enabled = dut.gen_lane[lane].u_lane.u_points.u_point_low.enable
                       | dut.gen_lane[lane].u_lane.u_points.g_deep.u_point_low_1.enable;
    end else begin : gen_shallow
      assign enabled = dut.gen_lane[lane].u_lane.u_points.u_point_low.enable;
    end

    assign read[lane] = enabled & dut.gen_lane[lane].u_lane.issue
                        & ~dut.gen_lane[lane].u_lane.u_points.write;

    assign accumulate[lane]           = dut.gen_lane[lane].u_lane.accumulate;
    assign diagonal[lane*96 +: 48]    = dut.gen_lane[lane].u_lane.u_sums.u_s22.total;
    assign diagonal[lane*96+48 +: 48] = dut.gen_lane[lane].u_lane.u_sums.u_s33.total;
    assign inliers[lane*11 +: 11]     = dut.gen_lane[lane].u_lane.inliers;

  end

  // =========================================================================
  // Solver and reset
  // =========================================================================

  // The derived terms are written on the gated solver clock, so the commit
  // also needs the gate open.
  assign commit     = dut.u_solver.u_datapath.finish & dut.u_solver.u_datapath.solve_run
                      & dut.u_solver.u_clock_gate.enable;
  assign singular   = dut.u_solver.done & dut.u_solver.run_solve & dut.u_solver.singular;
  assign window_end = dut.u_solver.u_datapath.finish & dut.u_solver.u_datapath.end_run;
  assign reset_n    = dut.core_rst_n;

endmodule

bind galangal_icp_tb galangal_icp_probes #(
  .LANES (LANES)
) u_probes (
  .read       (probe_read),
  .accumulate (probe_accumulate),
  .diagonal   (probe_diagonal),
  .inliers    (probe_inliers),
  .commit     (probe_commit),
  .singular   (probe_singular),
  .window_end (probe_window_end),
  .reset_n    (probe_reset_n)
);
