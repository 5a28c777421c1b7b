{
  "top": "galangal_icp",
  "files": [
    "rtl/galangal_icp.v",
    "rtl/icp_clock_gate.v",
    "rtl/icp_cordic.v",
    "rtl/icp_delay_line.v",
    "rtl/icp_grid_banks.v",
    "rtl/icp_handshake.v",
    "rtl/icp_histogram.v",
    "rtl/icp_iteration_control.v",
    "rtl/icp_lane.v",
    "rtl/icp_loader.v",
    "rtl/icp_model_loader.v",
    "rtl/icp_normal_equations.v",
    "rtl/icp_point_buffer.v",
    "rtl/icp_pose_output.v",
    "rtl/icp_reciprocal.v",
    "rtl/icp_reset_sync.v",
    "rtl/icp_residual.v",
    "rtl/icp_ring_node.v",
    "rtl/icp_sincos_table.v",
    "rtl/icp_solver.v",
    "rtl/icp_solver_datapath.v",
    "rtl/icp_solver_multiplier.v",
    "rtl/icp_solver_scale.v",
    "rtl/icp_sram_256x64.v",
    "rtl/icp_sram_512x32.v",
    "rtl/icp_sync.v",
    "rtl/icp_term_accumulator.v",
    "rtl/icp_transform.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.81,
      "target_ns": 7.81
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "galangal_icp_tb",
    "files": [
      "tb/galangal_icp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 2,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=pose_ready +seed=11",
      "+test=back_to_back +seed=12",
      "+test=load_order +seed=13",
      "+test=limits +seed=14",
      "+test=ring +seed=15",
      "+test=reset_core +seed=16",
      "+test=reset_ring +seed=17",
      "+test=reset_both +seed=18",
      "+test=random +seed=19",
      "+test=reset_both +seed=21",
      "+test=random +seed=22"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/icp_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/galangal_icp_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
