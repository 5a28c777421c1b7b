// ===========================================================================
// galangal_icp.v : edge-based ICP contour registrar, top level
// ===========================================================================

module galangal_icp #(
    parameter LANES = 2
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         ring_clk,
    input  wire         ring_rst_n,

    // edge points
    input  wire [63:0]  pts_tdata,
    input  wire         pts_tvalid,
    input  wire         pts_tlast,
    output wire         pts_tready,

    // model load
    input  wire [63:0]  mdl_tdata,
    input  wire         mdl_tvalid,
    input  wire         mdl_tlast,
    output wire         mdl_tready,

    // pose result
    output wire [159:0] pose_data,
    output wire         pose_valid,
    input  wire         pose_ready,

    // register ring
    input  wire         ring_in_valid,
    input  wire [15:0]  ring_in_data,
    output wire         ring_out_valid,
    output wire [15:0]  ring_out_data,

    // test
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    localparam AW = (LANES == 2) ? 9 : 10;

    // The chains are stitched after synthesis, which also gates scan_out
    // with scan_en.
    assign scan_out = 16'd0;

    // -----------------------------------------------------------------------
    // Resets
    // -----------------------------------------------------------------------
    wire core_clear_n;
    wire core_rst_n;
    wire ring_clear_n;
    wire ring_logic_rst_n;

    icp_reset_sync u_core_reset (
        .clk               (clk),
        .reset_pin_n       (rst_n),
        .test_mode         (test_mode),
        .handshake_clear_n (core_clear_n),
        .logic_rst_n       (core_rst_n)
    );

    icp_reset_sync u_ring_reset (
        .clk               (ring_clk),
        .reset_pin_n       (ring_rst_n),
        .test_mode         (test_mode),
        .handshake_clear_n (ring_clear_n),
        .logic_rst_n       (ring_logic_rst_n)
    );

    // -----------------------------------------------------------------------
    // Register ring and crossings
    // -----------------------------------------------------------------------
    wire [252:0] ring_configuration;
    wire [252:0] configuration;
    wire         configuration_capture;
    wire [211:0] status;
    wire [211:0] ring_status;

    icp_ring_node u_ring_node (
        .ring_clk       (ring_clk),
        .clear_n        (ring_clear_n),
        .rst_n          (ring_logic_rst_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .configuration  (ring_configuration),
        .status         (ring_status)
    );

    icp_handshake #(
        .WIDTH     (253),
        .GATE_SINK (1)
    ) u_configuration_crossing (
        .scan_en        (scan_en),
        .source_clk     (ring_clk),
        .source_clear_n (ring_clear_n),
        .source_rst_n   (ring_logic_rst_n),
        .source_data    (ring_configuration),
        .sink_clk       (clk),
        .sink_clear_n   (core_clear_n),
        .sink_rst_n     (core_rst_n),
        .sink_data      (configuration),
        .sink_capture   (configuration_capture)
    );

    icp_handshake #(
        .WIDTH       (212),
        .GATE_SOURCE (1)
    ) u_status_crossing (
        .scan_en        (scan_en),
        .source_clk     (clk),
        .source_clear_n (core_clear_n),
        .source_rst_n   (core_rst_n),
        .source_data    (status),
        .sink_clk       (ring_clk),
        .sink_clear_n   (ring_clear_n),
        .sink_rst_n     (ring_logic_rst_n),
        .sink_data      (ring_status),
        .sink_capture   ()
    );

    // -----------------------------------------------------------------------
    // Loaders
    // -----------------------------------------------------------------------
    wire                    configuration_valid;
    wire                    model_valid;
    wire                    model_valid_next;
    wire                    load_busy;
    wire                    window_free;
    wire                    window_closed;
    wire                    window_held_next;
    wire                    overflow;
    wire [LANES-1:0]        point_write;
    wire [AW-1:0]           point_address;
    wire [63:0]             point_data;
    wire [LANES*(AW+1)-1:0] point_count;
    wire [15:0]             pcx;
    wire [15:0]             pcy;
    wire                    grid_write;
    wire [9:0]              grid_row;
    wire [63:0]             grid_data;

    icp_loader #(
        .LANES (LANES)
    ) u_loader (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .clear_n             (core_clear_n),
        .scan_en             (scan_en),
        .pts_tdata           (pts_tdata),
        .pts_tvalid          (pts_tvalid),
        .pts_tlast           (pts_tlast),
        .pts_tready          (pts_tready),
        .model_valid_next    (model_valid_next),
        .configuration_valid (configuration_valid),
        .point_write         (point_write),
        .point_address       (point_address),
        .point_data          (point_data),
        .window_free         (window_free),
        .window_closed       (window_closed),
        .window_held_next    (window_held_next),
        .point_count         (point_count),
        .pcx                 (pcx),
        .pcy                 (pcy),
        .overflow            (overflow)
    );

    icp_model_loader u_model_loader (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .clear_n          (core_clear_n),
        .scan_en          (scan_en),
        .mdl_tdata        (mdl_tdata),
        .mdl_tvalid       (mdl_tvalid),
        .mdl_tlast        (mdl_tlast),
        .mdl_tready       (mdl_tready),
        .window_held_next (window_held_next),
        .load_busy        (load_busy),
        .grid_write       (grid_write),
        .grid_row         (grid_row),
        .grid_data        (grid_data),
        .model_valid      (model_valid),
        .model_valid_next (model_valid_next)
    );

    // -----------------------------------------------------------------------
    // Iteration control
    // -----------------------------------------------------------------------
    wire                 pass_start;
    wire [LANES-1:0]     pass_done;
    wire [LANES-1:0]     accumulate;
    wire [LANES-1:0]     histogram_valid;
    wire [LANES*6-1:0]   histogram_bin;
    wire [LANES*672-1:0] lane_sums;
    wire [LANES*11-1:0]  lane_inliers;
    wire [LANES*27-1:0]  lane_residual_sums;
    wire [2:0]           cell_shift;
    wire [3:0]           hist_shift;
    wire [9:0]           dir_tol;
    wire [15:0]          min_mag;
    wire [15:0]          grid_x0;
    wire [15:0]          grid_y0;
    wire [15:0]          trim_init;
    wire [7:0]           keep;
    wire [17:0]          threshold;
    wire                 search_done;
    wire                 window_begin;
    wire                 solve_start;
    wire                 window_end;
    wire [31:0]          init_a;
    wire [31:0]          init_b;
    wire [31:0]          init_tx;
    wire [31:0]          init_ty;
    wire [15:0]          conv_ab;
    wire [15:0]          conv_t;
    wire                 solver_done;
    wire                 singular;
    wire                 converged;
    wire [23:0]          a24;
    wire [23:0]          b24;
    wire [23:0]          tqx;
    wire [23:0]          tqy;
    wire [9:0]           phi;
    wire [31:0]          pose_a;
    wire [31:0]          pose_b;
    wire [31:0]          pose_tx;
    wire [31:0]          pose_ty;
    wire                 result_load;
    wire [10:0]          result_inliers;
    wire [13:0]          result_residual;
    wire [3:0]           passes;
    wire                 result_singular;
    wire                 result_converged;

    icp_iteration_control #(
        .LANES (LANES)
    ) u_control (
        .clk                   (clk),
        .rst_n                 (core_rst_n),
        .scan_en               (scan_en),
        .configuration         (configuration),
        .configuration_capture (configuration_capture),
        .configuration_valid   (configuration_valid),
        .window_closed         (window_closed),
        .load_busy             (load_busy),
        .model_valid           (model_valid),
        .longest_count         (point_count[AW:0]),
        .window_free           (window_free),
        .pass_start            (pass_start),
        .pass_done             (pass_done),
        .accumulate            (accumulate),
        .lane_inliers          (lane_inliers),
        .lane_residual_sums    (lane_residual_sums),
        .cell_shift            (cell_shift),
        .hist_shift            (hist_shift),
        .dir_tol               (dir_tol),
        .min_mag               (min_mag),
        .grid_x0               (grid_x0),
        .grid_y0               (grid_y0),
        .trim_init             (trim_init),
        .keep                  (keep),
        .search_done           (search_done),
        .window_begin          (window_begin),
        .solve_start           (solve_start),
        .window_end            (window_end),
        .init_a                (init_a),
        .init_b                (init_b),
        .init_tx               (init_tx),
        .init_ty               (init_ty),
        .conv_ab               (conv_ab),
        .conv_t                (conv_t),
        .solver_done           (solver_done),
        .singular              (singular),
        .converged             (converged),
        .pose_valid            (pose_valid),
        .pose_data             (pose_data),
        .result_load           (result_load),
        .result_inliers        (result_inliers),
        .result_residual       (result_residual),
        .passes                (passes),
        .result_singular       (result_singular),
        .result_converged      (result_converged),
        .status                (status)
    );

    // -----------------------------------------------------------------------
    // Association lanes
    // -----------------------------------------------------------------------
    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : gen_lane
            icp_lane #(
                .LANES (LANES)
            ) u_lane (
                .clk             (clk),
                .rst_n           (core_rst_n),
                .scan_en         (scan_en),
                .point_write     (point_write[lane]),
                .point_address   (point_address),
                .point_data      (point_data),
                .grid_write      (grid_write),
                .grid_row        (grid_row),
                .grid_data       (grid_data),
                .pass_start      (pass_start),
                .point_count     (point_count[lane*(AW+1) +: AW+1]),
                .a24             (a24),
                .b24             (b24),
                .tqx             (tqx),
                .tqy             (tqy),
                .phi             (phi),
                .pcx             (pcx),
                .pcy             (pcy),
                .grid_x0         (grid_x0),
                .grid_y0         (grid_y0),
                .cell_shift      (cell_shift),
                .hist_shift      (hist_shift),
                .dir_tol         (dir_tol),
                .min_mag         (min_mag),
                .threshold       (threshold),
                .accumulate      (accumulate[lane]),
                .pass_done       (pass_done[lane]),
                .histogram_valid (histogram_valid[lane]),
                .histogram_bin   (histogram_bin[lane*6 +: 6]),
                .sums            (lane_sums[lane*672 +: 672]),
                .inliers         (lane_inliers[lane*11 +: 11]),
                .residual_sum    (lane_residual_sums[lane*27 +: 27])
            );
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Histogram and solver
    // -----------------------------------------------------------------------
    wire         increment_1;
    wire [5:0]   bin_1;
    wire [671:0] sums_1;

    generate
        if (LANES == 2) begin : gen_second_lane
            assign increment_1 = histogram_valid[1];
            assign bin_1       = histogram_bin[11:6];
            assign sums_1      = lane_sums[1343:672];
        end else begin : gen_single_lane
            assign increment_1 = 1'b0;
            assign bin_1       = 6'd0;
            assign sums_1      = 672'd0;
        end
    endgenerate

    icp_histogram u_histogram (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .clear        (pass_start),
        .increment_0  (histogram_valid[0]),
        .bin_0        (histogram_bin[5:0]),
        .increment_1  (increment_1),
        .bin_1        (bin_1),
        .load_initial (window_begin),
        .trim_init    (trim_init),
        .search       (solve_start),
        .keep         (keep),
        .hist_shift   (hist_shift),
        .threshold    (threshold),
        .search_done  (search_done)
    );

    icp_solver u_solver (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .window_begin (window_begin),
        .solve_start  (solve_start),
        .window_end   (window_end),
        .init_a       (init_a),
        .init_b       (init_b),
        .init_tx      (init_tx),
        .init_ty      (init_ty),
        .pcx          (pcx),
        .pcy          (pcy),
        .conv_ab      (conv_ab),
        .conv_t       (conv_t),
        .sums_0       (lane_sums[671:0]),
        .sums_1       (sums_1),
        .a24          (a24),
        .b24          (b24),
        .tqx          (tqx),
        .tqy          (tqy),
        .phi          (phi),
        .done         (solver_done),
        .singular     (singular),
        .converged    (converged),
        .pose_a       (pose_a),
        .pose_b       (pose_b),
        .pose_tx      (pose_tx),
        .pose_ty      (pose_ty)
    );

    // -----------------------------------------------------------------------
    // Pose port
    // -----------------------------------------------------------------------
    icp_pose_output u_pose_output (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .clear_n    (core_clear_n),
        .scan_en    (scan_en),
        .load       (result_load),
        .pose_a     (pose_a),
        .pose_b     (pose_b),
        .pose_tx    (pose_tx),
        .pose_ty    (pose_ty),
        .inliers    (result_inliers),
        .singular   (result_singular),
        .converged  (result_converged),
        .overflow   (overflow),
        .passes     (passes),
        .residual   (result_residual),
        .pose_data  (pose_data),
        .pose_valid (pose_valid),
        .pose_ready (pose_ready)
    );

endmodule
