// ===========================================================================
// gating_probes.sv : enable duty of every register group
// ===========================================================================

`timescale 1ns/1ps

// A gated group is read at its gate's enable pin once the gates are in the
// RTL, so the runner defines GATED_RTL when it finds them.
`ifdef GATED_RTL
`define GATED(before, after) after
`else
`define GATED(before, after) before
`endif

`define LOADER    dut.u_loader
`define MODEL     dut.u_model_loader
`define CONTROL   dut.u_control
`define HISTOGRAM dut.u_histogram
`define SOLVER    dut.u_solver
`define DATAPATH  dut.u_solver.u_datapath
`define LANE      dut.gen_lane[lane].u_lane
`define SUMS      dut.gen_lane[lane].u_lane.u_sums

`define GROUP(index, group_text, unit_text, group_width, parent_text, parent_signal, enable_signal) \
  assign parent[index] = parent_signal; \
  assign enable[index] = enable_signal; \
  initial begin \
    group[index]  = group_text; \
    unit[index]   = unit_text; \
    width[index]  = group_width; \
    parent_name[index] = parent_text; \
    ring_domain[index] = parent_text == "ring_clk"; \
  end

module galangal_icp_gating_probes;

  // =========================================================================
  // Group table
  // =========================================================================

  localparam int TOP_GROUPS    = 39;
  localparam int BIN_BASE      = TOP_GROUPS;
  localparam int SOLVER_BASE   = BIN_BASE + 64;
  localparam int SOLVER_GROUPS = 46;
  localparam int LANE_BASE     = SOLVER_BASE + SOLVER_GROUPS;
  localparam int LANE_GROUPS   = 51;
  localparam int GROUPS        = LANE_BASE + 2 * LANE_GROUPS;

  logic   parent [GROUPS];
  logic   enable [GROUPS];
  string  group  [GROUPS];
  string  unit   [GROUPS];
  int     width  [GROUPS];
  string  parent_name [GROUPS];
  bit     ring_domain [GROUPS];
  longint parent_cycles [GROUPS];
  longint enable_cycles [GROUPS];

  wire lane_clock_0 = dut.gen_lane[0].u_lane.u_clock_gate.enable;
  wire lane_clock_1 = dut.gen_lane[1].u_lane.u_clock_gate.enable;
  wire solver_clock = dut.u_solver.u_clock_gate.enable;

  // =========================================================================
  // Point and model loaders
  // =========================================================================

  `GROUP(0,  "point_beat",     "u_loader",       65, "clk", 1'b1, `GATED(`LOADER.take, `LOADER.u_gate_beat.enable))
  `GROUP(1,  "point_take",     "u_loader",       65, "clk", 1'b1, `LOADER.take)
  `GROUP(2,  "point_window",   "u_loader",       13, "clk", 1'b1, `GATED(`LOADER.window_free | `LOADER.store, `LOADER.u_gate_window.enable))
  `GROUP(3,  "point_box",      "u_loader",       64, "clk", 1'b1, `GATED(`LOADER.keep_point, `LOADER.u_gate_box.enable))
  `GROUP(4,  "point_word",     "u_loader",       73, "clk", 1'b1, `GATED(`LOADER.keep_point, `LOADER.u_gate_word.enable))
  `GROUP(5,  "model_beat",     "u_model_loader", 65, "clk", 1'b1, `GATED(`MODEL.take, `MODEL.u_gate_beat.enable))
  `GROUP(6,  "model_take",     "u_model_loader", 65, "clk", 1'b1, `MODEL.take)
  `GROUP(7,  "model_count",    "u_model_loader", 11, "clk", 1'b1, `GATED(`MODEL.beat_valid & (`MODEL.beat_last | `MODEL.row_in_range), `MODEL.u_gate_count.enable))
  `GROUP(8,  "model_row",      "u_model_loader", 74, "clk", 1'b1, `GATED(`MODEL.beat_valid, `MODEL.u_gate_row.enable))

  // =========================================================================
  // Iteration control and pose port
  // =========================================================================

  `GROUP(9,  "control_window",      "u_control", 269, "clk", 1'b1, `GATED(`CONTROL.start, `CONTROL.u_gate_window.enable))
  `GROUP(10, "control_elapsed",     "u_control", 11,  "clk", 1'b1, `CONTROL.pass_start | (`CONTROL.elapsed != 11'h7FF))
  `GROUP(11, "control_point_worst", "u_control", 11,  "clk", 1'b1, `GATED(`CONTROL.window_begin | (`CONTROL.first_accumulate & (`CONTROL.elapsed > `CONTROL.point_latency_worst)), `CONTROL.u_gate_point_worst.enable))
  `GROUP(12, "control_pass_worst",  "u_control", 11,  "clk", 1'b1, `GATED(`CONTROL.window_begin | (`CONTROL.pass_measured & (`CONTROL.pass_cycles > `CONTROL.pass_cycles_worst)), `CONTROL.u_gate_pass_worst.enable))
  `GROUP(13, "control_pose_worst",  "u_control", 11,  "clk", 1'b1, `GATED(`CONTROL.window_begin | (`CONTROL.pose_measured & (`CONTROL.pose_latency > `CONTROL.pose_latency_worst)), `CONTROL.u_gate_pose_worst.enable))
  `GROUP(14, "control_result",      "u_control", 49,  "clk", 1'b1, `GATED(`CONTROL.result_load, `CONTROL.u_gate_result.enable))
  `GROUP(15, "control_passes",      "u_control", 4,   "clk", 1'b1, `CONTROL.window_begin | `CONTROL.pass_start)
  `GROUP(16, "control_outcome",     "u_control", 2,   "clk", 1'b1, `CONTROL.window_begin | (`CONTROL.solver_done & (`CONTROL.state == 3'd3)))
  `GROUP(17, "pose_data",           "u_pose_output", 160, "clk", 1'b1, `GATED(dut.u_pose_output.load, dut.u_pose_output.u_gate_data.enable))

  // =========================================================================
  // Histogram and solver command
  // =========================================================================

  `GROUP(18, "histogram_kept",      "u_histogram", 20, "clk", 1'b1, `GATED(`HISTOGRAM.clear | `HISTOGRAM.increment_0 | `HISTOGRAM.increment_1, `HISTOGRAM.u_gate_kept.enable))
  `GROUP(19, "histogram_search",    "u_histogram", 17, "clk", 1'b1, `GATED(`HISTOGRAM.search | `HISTOGRAM.searching, `HISTOGRAM.u_gate_search.enable))
  `GROUP(20, "histogram_target",    "u_histogram", 11, "clk", 1'b1, `GATED(`HISTOGRAM.search, `HISTOGRAM.u_gate_target.enable))
  `GROUP(21, "histogram_threshold", "u_histogram", 18, "clk", 1'b1, `GATED(`HISTOGRAM.load_initial | (`HISTOGRAM.searching & ~`HISTOGRAM.search), `HISTOGRAM.u_gate_threshold.enable))
  `GROUP(22, "solver_step",         "u_solver",     8, "clk", 1'b1, `GATED(`SOLVER.accept | `SOLVER.busy, `SOLVER.u_gate_step.enable))
  `GROUP(23, "solver_command",      "u_solver",     7, "clk", 1'b1, `SOLVER.accept | `SOLVER.stop)

  // =========================================================================
  // Crossings and ring
  // =========================================================================

  `GROUP(24, "configuration_data",  "u_configuration_crossing", 253, "clk", 1'b1, dut.u_configuration_crossing.sink_capture)
  `GROUP(25, "status_hold",         "u_status_crossing",        212, "clk", 1'b1, dut.u_status_crossing.launch)
  `GROUP(26, "ring_configuration",  "u_ring_node",              253, "ring_clk", 1'b1, dut.u_ring_node.write_strobe)
  `GROUP(27, "configuration_hold",  "u_configuration_crossing", 253, "ring_clk", 1'b1, dut.u_configuration_crossing.launch)
  `GROUP(28, "status_data",         "u_status_crossing",        212, "ring_clk", 1'b1, dut.u_status_crossing.sink_capture)

  // =========================================================================
  // Lane registers on the free clock
  // =========================================================================
  // Rows 29 to 38 are the free-clock registers of both lanes.

  for (genvar lane = 0; lane < 2; lane++) begin : gen_free
    localparam int ROW = 29 + 5 * lane;
    localparam string PATH = lane == 0 ? "gen_lane[0].u_lane" : "gen_lane[1].u_lane";

    `GROUP(ROW,     $sformatf("lane%0d_grid_load", lane),  {PATH, ".u_grid"}, 74, "clk", 1'b1, `LANE.u_grid.grid_write)
    `GROUP(ROW + 1, $sformatf("lane%0d_grid_store", lane), {PATH, ".u_grid"}, 64, "clk", 1'b1, `LANE.u_grid.load_write)
    `GROUP(ROW + 2, $sformatf("lane%0d_grid_address_0", lane), {PATH, ".u_grid"}, 8, "clk", 1'b1, `LANE.u_grid.access & (`LANE.u_grid.target_bank == 2'd0))
    `GROUP(ROW + 3, $sformatf("lane%0d_grid_address_1", lane), {PATH, ".u_grid"}, 8, "clk", 1'b1, `LANE.u_grid.access & (`LANE.u_grid.target_bank == 2'd1))
    `GROUP(ROW + 4, $sformatf("lane%0d_grid_address_2", lane), {PATH, ".u_grid"}, 8, "clk", 1'b1, `LANE.u_grid.access & (`LANE.u_grid.target_bank == 2'd2))
  end

  // =========================================================================
  // Histogram bins
  // =========================================================================

  for (genvar bin = 0; bin < 64; bin++) begin : gen_bin
    `GROUP(BIN_BASE + bin, $sformatf("histogram_bin_%0d", bin), "u_histogram", 11, "clk", 1'b1,
           `GATED(`HISTOGRAM.clear | `HISTOGRAM.hit_0[bin] | `HISTOGRAM.hit_1[bin], `HISTOGRAM.gen_bin[bin].u_gate_count.enable))
  end

  // =========================================================================
  // Solver datapath
  // =========================================================================

  `GROUP(SOLVER_BASE,      "solver_accumulator", "u_solver.u_datapath", 64,  "gated_clk", solver_clock, `GATED(`DATAPATH.valid[4], `DATAPATH.u_gate_accumulator.enable))
  `GROUP(SOLVER_BASE + 1,  "solver_derived",     "u_solver.u_datapath", 106, "gated_clk", solver_clock, `GATED(`DATAPATH.finish & ~`DATAPATH.end_run, `DATAPATH.u_gate_derived.enable))
  `GROUP(SOLVER_BASE + 2,  "multiplier_operands", "u_solver.u_datapath.u_multiplier", 65, "gated_clk", solver_clock, `GATED(`DATAPATH.u_multiplier.start, `DATAPATH.u_multiplier.u_gate_operands.enable))
  `GROUP(SOLVER_BASE + 3,  "multiplier_partial", "u_solver.u_datapath.u_multiplier", 49, "gated_clk", solver_clock, `DATAPATH.valid[1] | `DATAPATH.valid[2])
  `GROUP(SOLVER_BASE + 4,  "multiplier_upper",   "u_solver.u_datapath.u_multiplier", 49, "gated_clk", solver_clock, `DATAPATH.valid[2])
  `GROUP(SOLVER_BASE + 5,  "multiplier_product", "u_solver.u_datapath.u_multiplier", 64, "gated_clk", solver_clock, `DATAPATH.valid[3])
  `GROUP(SOLVER_BASE + 6,  "scale_stage",        "u_solver.u_datapath.u_scale", 59, "gated_clk", solver_clock, `DATAPATH.u_scale.running)
  `GROUP(SOLVER_BASE + 7,  "scale_estimate",     "u_solver.u_datapath.u_scale", 50, "gated_clk", solver_clock, `DATAPATH.u_scale.valid_1 & (`DATAPATH.u_scale.kind_1 == 2'd2))
  `GROUP(SOLVER_BASE + 8,  "scale_spread",       "u_solver.u_datapath.u_scale", 50, "gated_clk", solver_clock, `GATED(`DATAPATH.u_scale.start | `DATAPATH.u_scale.valid_2, `DATAPATH.u_scale.u_gate_spread.enable))
  `GROUP(SOLVER_BASE + 9,  "reciprocal_divisor", "u_solver.u_datapath.u_reciprocal", 33, "gated_clk", solver_clock, `GATED(`DATAPATH.u_reciprocal.start, `DATAPATH.u_reciprocal.u_gate_divisor.enable))
  `GROUP(SOLVER_BASE + 10, "reciprocal_remainder", "u_solver.u_datapath.u_reciprocal", 35, "gated_clk", solver_clock, `GATED(`DATAPATH.u_reciprocal.start | `DATAPATH.u_reciprocal.running, `DATAPATH.u_reciprocal.u_gate_remainder.enable))
  `GROUP(SOLVER_BASE + 11, "reciprocal_triple",  "u_solver.u_datapath.u_reciprocal", 33, "gated_clk", solver_clock, `GATED(`DATAPATH.u_reciprocal.running & ~`DATAPATH.u_reciprocal.start, `DATAPATH.u_reciprocal.u_gate_triple.enable))
  `GROUP(SOLVER_BASE + 12, "cordic",             "u_solver.u_datapath.u_cordic", 87, "gated_clk", solver_clock, `GATED(`DATAPATH.u_cordic.start | `DATAPATH.u_cordic.running, `DATAPATH.u_cordic.u_gate_vectoring.enable))
  `GROUP(SOLVER_BASE + 13, "solver_stages",      "u_solver.u_datapath", 60, "gated_clk", solver_clock, `DATAPATH.valid[1] | `DATAPATH.valid[2] | `DATAPATH.valid[3] | `DATAPATH.valid[4])

  for (genvar element = 0; element < 4; element++) begin : gen_element
    `GROUP(SOLVER_BASE + 14 + element, $sformatf("solver_diagonal_%0d", element), "u_solver.u_datapath", 32, "gated_clk", solver_clock,
           `GATED(`DATAPATH.scale_diagonal & (`DATAPATH.scale_index[1:0] == element), `DATAPATH.gen_element[element].u_gate_diagonal.enable))
    `GROUP(SOLVER_BASE + 18 + element, $sformatf("solver_vector_%0d", element), "u_solver.u_datapath", 32, "gated_clk", solver_clock,
           `GATED((`DATAPATH.scale_vector & (`DATAPATH.scale_index[1:0] == element)) | (`DATAPATH.write_vector & (`DATAPATH.target_5[1:0] == element)), `DATAPATH.gen_element[element].u_gate_vector.enable))
    `GROUP(SOLVER_BASE + 22 + element, $sformatf("solver_pose_%0d", element), "u_solver.u_datapath", 32, "gated_clk", solver_clock,
           `GATED(`DATAPATH.pose_load | (`DATAPATH.write_pose & (`DATAPATH.pose_index == element)), `DATAPATH.gen_element[element].u_gate_pose.enable))
    `GROUP(SOLVER_BASE + 26 + element, $sformatf("reciprocal_quotient_%0d", element), "u_solver.u_datapath.u_reciprocal", 32, "gated_clk", solver_clock,
           `GATED(`DATAPATH.u_reciprocal.running & (`DATAPATH.u_reciprocal.target == element), `DATAPATH.u_reciprocal.gen_column[element].u_gate_quotient.enable))
  end

  for (genvar element = 0; element < 6; element++) begin : gen_lower
    `GROUP(SOLVER_BASE + 30 + element, $sformatf("solver_lower_%0d", element), "u_solver.u_datapath", 32, "gated_clk", solver_clock,
           `GATED((`DATAPATH.scale_lower & (`DATAPATH.scale_index == element)) | (`DATAPATH.write_lower & (`DATAPATH.target_5[2:0] == element)), `DATAPATH.gen_lower[element].u_gate_lower.enable))
    `GROUP(SOLVER_BASE + 36 + element, $sformatf("solver_factor_%0d", element), "u_solver.u_datapath", 32, "gated_clk", solver_clock,
           `GATED(`DATAPATH.write_factor & (`DATAPATH.target_5[2:0] == element), `DATAPATH.gen_lower[element].u_gate_factor.enable))
  end

  `GROUP(SOLVER_BASE + 42, "solver_step_busy",  "u_solver", 8, "clk", 1'b1, `SOLVER.busy)
  `GROUP(SOLVER_BASE + 43, "solver_clock",      "u_solver", 0, "clk", 1'b1, solver_clock)
  `GROUP(SOLVER_BASE + 44, "lane0_clock",       "gen_lane[0].u_lane", 0, "clk", 1'b1, lane_clock_0)
  `GROUP(SOLVER_BASE + 45, "lane1_clock",       "gen_lane[1].u_lane", 0, "clk", 1'b1, lane_clock_1)

  // =========================================================================
  // Lane datapaths
  // =========================================================================

  for (genvar lane = 0; lane < 2; lane++) begin : gen_lane
    localparam int    ROW  = LANE_BASE + LANE_GROUPS * lane;
    localparam string PATH = lane == 0 ? "gen_lane[0].u_lane" : "gen_lane[1].u_lane";
    localparam string NAME = lane == 0 ? "lane0_" : "lane1_";
    wire              lane_clock = lane == 0 ? lane_clock_0 : lane_clock_1;

    `GROUP(ROW,     {NAME, "sums_count"},    {PATH, ".u_sums"},   38,  "datapath_clk", lane_clock, `SUMS.clear | `SUMS.inlier)
    `GROUP(ROW + 1, {NAME, "point_capture"}, {PATH, ".u_points"}, 58,  "datapath_clk", lane_clock, `LANE.slot_valid[0])
    `GROUP(ROW + 2, {NAME, "pipeline"},      PATH,                1465, "datapath_clk", lane_clock, `LANE.slot_valid[4])
    `GROUP(ROW + 3, {NAME, "grid_capture_0"}, {PATH, ".u_grid"},  54,  "datapath_clk", lane_clock, `LANE.u_grid.enable_0 & ~`LANE.u_grid.write_0)
    `GROUP(ROW + 4, {NAME, "grid_capture_1"}, {PATH, ".u_grid"},  54,  "datapath_clk", lane_clock, `LANE.u_grid.enable_1 & ~`LANE.u_grid.write_1)
    `GROUP(ROW + 5, {NAME, "grid_capture_2"}, {PATH, ".u_grid"},  54,  "datapath_clk", lane_clock, `LANE.u_grid.enable_2 & ~`LANE.u_grid.write_2)
    `GROUP(ROW + 6, {NAME, "grid_capture_3"}, {PATH, ".u_grid"},  54,  "datapath_clk", lane_clock, `LANE.u_grid.enable_3 & ~`LANE.u_grid.write_3)
    `GROUP(ROW + 7, {NAME, "grid_address_3"}, {PATH, ".u_grid"},  8,   "clk", 1'b1, `LANE.u_grid.access & (`LANE.u_grid.target_bank == 2'd3))
    `GROUP(ROW + 8, {NAME, "slots_any"},      PATH,               0,   "datapath_clk", lane_clock, |`LANE.slot_valid)

    // The 14 accumulators of a lane share their stage valids, and none of
    // them is gated.
    for (genvar term = 0; term < 14; term++) begin : gen_term
      localparam string TERM  = term == 0 ? "s00" : term == 1 ? "s01" : term == 2 ? "s02" : term == 3 ? "s03"
                              : term == 4 ? "s11" : term == 5 ? "s12" : term == 6 ? "s13" : term == 7 ? "s22"
                              : term == 8 ? "s23" : term == 9 ? "s33" : term == 10 ? "r0" : term == 11 ? "r1"
                              : term == 12 ? "r2" : "r3";
      localparam int    A     = term < 7 || term == 10 || term == 11 ? 18 : 16;
      localparam int    B     = term == 0 || term == 1 || term == 4 ? 18 : term >= 10 ? 17 : 16;
      localparam int    SPLIT = A == 18 ? 9 : 8;
      localparam string SCOPE = {PATH, ".u_sums.u_", TERM};
      wire              total_enable;
      wire              half_enable;
      wire              product_enable;

      assign total_enable   = `SUMS.clear | `SUMS.update_15;
      assign half_enable    = `SUMS.inlier;
      assign product_enable = `SUMS.update_14;

      `GROUP(ROW + 9 + 3 * term,  {NAME, TERM, "_total"},   SCOPE, 48, "datapath_clk", lane_clock, total_enable)
      `GROUP(ROW + 10 + 3 * term, {NAME, TERM, "_half"},    SCOPE, 2 * B + A + 1, "datapath_clk", lane_clock, half_enable)
      `GROUP(ROW + 11 + 3 * term, {NAME, TERM, "_product"}, SCOPE, A + B, "datapath_clk", lane_clock, product_enable)
    end
  end

  // =========================================================================
  // Counting
  // =========================================================================

  // Enables are sampled mid-cycle, where the gate's latch is open and the
  // testbench has already moved its inputs for the coming edge.
  always @(negedge dut.clk) begin
    if (dut.core_rst_n === 1'b1) begin
      for (int index = 0; index < GROUPS; index++) begin
        if (!ring_domain[index] && parent[index] === 1'b1) begin
          parent_cycles[index]++;
          if (enable[index] === 1'b1)
            enable_cycles[index]++;
        end
      end
    end
  end

  always @(negedge dut.ring_clk) begin
    if (dut.ring_logic_rst_n === 1'b1) begin
      for (int index = 0; index < GROUPS; index++) begin
        if (ring_domain[index] && parent[index] === 1'b1) begin
          parent_cycles[index]++;
          if (enable[index] === 1'b1)
            enable_cycles[index]++;
        end
      end
    end
  end

  final begin
    for (int index = 0; index < GROUPS; index++) begin
      $display("DUTY\t%s\t%s\t%0d\t%s\t%0d\t%0d\t%.1f", group[index], unit[index], width[index],
               parent_name[index], parent_cycles[index], enable_cycles[index],
               parent_cycles[index] == 0 ? 0.0 : 100.0 * enable_cycles[index] / parent_cycles[index]);
    end
  end

endmodule

bind galangal_icp_tb galangal_icp_gating_probes u_gating_probes ();

`undef GROUP
`undef SUMS
`undef LANE
`undef DATAPATH
`undef SOLVER
`undef HISTOGRAM
`undef CONTROL
`undef MODEL
`undef LOADER
`undef GATED
