// ===========================================================================
// icp_iteration_control.v : window sequence, convergence and cycle figures
// ===========================================================================

module icp_iteration_control #(
    parameter LANES = 2,
    parameter AW    = (LANES == 2) ? 9 : 10
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  scan_en,

    // configuration copy
    input  wire [252:0]          configuration,
    input  wire                  configuration_capture,
    output reg                   configuration_valid,

    // loaders
    input  wire                  window_closed,
    input  wire                  load_busy,
    input  wire                  model_valid,
    input  wire [AW:0]           longest_count,
    output reg                   window_free,

    // lanes
    output reg                   pass_start,
    input  wire [LANES-1:0]      pass_done,
    input  wire [LANES-1:0]      accumulate,
    input  wire [LANES*11-1:0]   lane_inliers,
    input  wire [LANES*27-1:0]   lane_residual_sums,
    output reg  [2:0]            cell_shift,
    output reg  [3:0]            hist_shift,
    output reg  [9:0]            dir_tol,
    output reg  [15:0]           min_mag,
    output reg  [15:0]           grid_x0,
    output reg  [15:0]           grid_y0,

    // histogram
    output reg  [15:0]           trim_init,
    output reg  [7:0]            keep,
    input  wire                  search_done,

    // solver
    output reg                   window_begin,
    output reg                   solve_start,
    output reg                   window_end,
    output reg  [31:0]           init_a,
    output reg  [31:0]           init_b,
    output reg  [31:0]           init_tx,
    output reg  [31:0]           init_ty,
    output reg  [15:0]           conv_ab,
    output reg  [15:0]           conv_t,
    input  wire                  solver_done,
    input  wire                  singular,
    input  wire                  converged,

    // pose port
    input  wire                  pose_valid,
    input  wire [159:0]          pose_data,
    output reg                   result_load,
    output reg  [10:0]           result_inliers,
    output reg  [13:0]           result_residual,
    output reg  [3:0]            passes,
    output reg                   result_singular,
    output wire                  result_converged,

    // status registers
    output wire [211:0]          status
);

    localparam [2:0]  STATE_IDLE    = 3'd0;
    localparam [2:0]  STATE_BEGIN   = 3'd1;
    localparam [2:0]  STATE_PASS    = 3'd2;
    localparam [2:0]  STATE_SOLVE   = 3'd3;
    localparam [2:0]  STATE_FINISH  = 3'd4;
    localparam [2:0]  STATE_HAND    = 3'd5;

    localparam [10:0] FIGURE_LIMIT  = 11'h7FF;
    localparam [13:0] RESIDUAL_MAX  = 14'h3FFF;

    reg  [2:0]       state;
    reg  [3:0]       max_iter;
    reg              last_converged;
    reg              solve_finished;
    reg              search_finished;
    reg  [LANES-1:0] done_seen;

    wire             start;
    wire             lanes_done;
    wire             solve_ready;
    wire             search_ready;
    wire             singular_now;
    wire             converged_now;
    wire             stop;

    // -----------------------------------------------------------------------
    // Configuration copy
    // -----------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            configuration_valid <= 1'b0;
        end else if (configuration_capture) begin
            configuration_valid <= 1'b1;
        end
    end

    wire [31:0] field_init_ty;
    wire [31:0] field_init_tx;
    wire [31:0] field_init_b;
    wire [31:0] field_init_a;
    wire [15:0] field_conv_t;
    wire [15:0] field_conv_ab;
    wire [15:0] field_grid_y0;
    wire [15:0] field_grid_x0;
    wire [15:0] field_min_mag;
    wire [9:0]  field_dir_tol;
    wire [15:0] field_trim_init;
    wire [7:0]  field_keep;
    wire [3:0]  field_hist_shift;
    wire [2:0]  field_cell_shift;
    wire [3:0]  field_max_iter;

    assign {field_init_ty, field_init_tx, field_init_b, field_init_a,
            field_conv_t, field_conv_ab, field_grid_y0, field_grid_x0, field_min_mag,
            field_dir_tol, field_trim_init, field_keep,
            field_hist_shift, field_cell_shift, field_max_iter} = configuration;

    // latch at window start
    wire window_clk;

    icp_clock_gate u_gate_window (
        .clk         (clk),
        .enable      (start),
        .test_enable (scan_en),
        .gated_clk   (window_clk)
    );

    always @(posedge window_clk or negedge rst_n) begin
        if (!rst_n) begin
            max_iter   <= 4'd0;
            cell_shift <= 3'd0;
            hist_shift <= 4'd0;
            keep       <= 8'd0;
            trim_init  <= 16'd0;
            dir_tol    <= 10'd0;
            min_mag    <= 16'd0;
            grid_x0    <= 16'd0;
            grid_y0    <= 16'd0;
            conv_ab    <= 16'd0;
            conv_t     <= 16'd0;
            init_a     <= 32'd0;
            init_b     <= 32'd0;
            init_tx    <= 32'd0;
            init_ty    <= 32'd0;
        end else begin
            max_iter   <= (field_max_iter == 4'd0) ? 4'd1 : field_max_iter;
            cell_shift <= (field_cell_shift > 3'd5) ? 3'd5 : field_cell_shift;
            hist_shift <= (field_hist_shift > 4'd11) ? 4'd11 : field_hist_shift;
            keep       <= field_keep;
            trim_init  <= field_trim_init;
            dir_tol    <= field_dir_tol;
            min_mag    <= field_min_mag;
            grid_x0    <= field_grid_x0;
            grid_y0    <= field_grid_y0;
            conv_ab    <= field_conv_ab;
            conv_t     <= field_conv_t;
            init_a     <= field_init_a;
            init_b     <= field_init_b;
            init_tx    <= field_init_tx;
            init_ty    <= field_init_ty;
        end
    end

    // -----------------------------------------------------------------------
    // Window sequence
    // -----------------------------------------------------------------------
    // window_free is still high in the first idle cycle while the loader has
    // not yet reopened, so it blocks a second start on the same window.
    assign start         = (state == STATE_IDLE) & window_closed & ~window_free & ~load_busy & model_valid;
    assign lanes_done    = &(done_seen | pass_done);
    assign solve_ready   = solve_finished | solver_done;
    assign search_ready  = search_finished | search_done;
    assign singular_now  = solver_done ? singular : result_singular;
    assign converged_now = solver_done ? converged : last_converged;
    assign stop          = singular_now | converged_now | (passes == max_iter);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= STATE_IDLE;
            window_begin <= 1'b0;
            pass_start   <= 1'b0;
            solve_start  <= 1'b0;
            window_end   <= 1'b0;
            result_load  <= 1'b0;
            window_free  <= 1'b0;
        end else begin
            window_begin <= 1'b0;
            pass_start   <= 1'b0;
            solve_start  <= 1'b0;
            window_end   <= 1'b0;
            result_load  <= 1'b0;
            window_free  <= 1'b0;

            case (state)
                STATE_IDLE: begin
                    if (start) begin
                        state        <= STATE_BEGIN;
                        window_begin <= 1'b1;
                    end
                end
                STATE_BEGIN: begin
                    if (solver_done) begin
                        state      <= STATE_PASS;
                        pass_start <= 1'b1;
                    end
                end
                STATE_PASS: begin
                    if (lanes_done) begin
                        state       <= STATE_SOLVE;
                        solve_start <= 1'b1;
                    end
                end
                STATE_SOLVE: begin
                    if (solve_ready & search_ready & stop) begin
                        state      <= STATE_FINISH;
                        window_end <= 1'b1;
                    end else if (solve_ready & search_ready) begin
                        state      <= STATE_PASS;
                        pass_start <= 1'b1;
                    end
                end
                STATE_FINISH: begin
                    if (solver_done) begin
                        state <= STATE_HAND;
                    end
                end
                STATE_HAND: begin
                    if (!pose_valid) begin
                        state       <= STATE_IDLE;
                        result_load <= 1'b1;
                        window_free <= 1'b1;
                    end
                end
                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    // -----------------------------------------------------------------------
    // Pass and solve bookkeeping
    // -----------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done_seen <= {LANES{1'b0}};
        end else if (state == STATE_PASS) begin
            done_seen <= done_seen | pass_done;
        end else begin
            done_seen <= {LANES{1'b0}};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            solve_finished  <= 1'b0;
            search_finished <= 1'b0;
        end else if (state == STATE_SOLVE) begin
            solve_finished  <= solve_ready;
            search_finished <= search_ready;
        end else begin
            solve_finished  <= 1'b0;
            search_finished <= 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            passes <= 4'd0;
        end else if (window_begin) begin
            passes <= 4'd0;
        end else if (pass_start) begin
            passes <= passes + 4'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_singular <= 1'b0;
            last_converged  <= 1'b0;
        end else if (window_begin) begin
            result_singular <= 1'b0;
            last_converged  <= 1'b0;
        end else if (solver_done & (state == STATE_SOLVE)) begin
            result_singular <= singular;
            last_converged  <= converged;
        end
    end

    // A singular solve leaves no increments to test.
    assign result_converged = last_converged & ~result_singular;

    // -----------------------------------------------------------------------
    // Inliers and residual of the last pass
    // -----------------------------------------------------------------------
    reg [10:0] inlier_total;
    reg [27:0] residual_total;
    integer    lane;

    always @(*) begin
        inlier_total   = 11'd0;
        residual_total = 28'd0;
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            inlier_total   = inlier_total + lane_inliers[lane*11 +: 11];
            residual_total = residual_total + {1'b0, lane_residual_sums[lane*27 +: 27]};
        end
    end

    // The lanes hold both from pass_done to the next pass_start, so a
    // free-running register is enough to take the adder off the long path.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_inliers  <= 11'd0;
            result_residual <= 14'd0;
        end else begin
            result_inliers  <= inlier_total;
            result_residual <= (residual_total[27:20] != 8'd0) ? RESIDUAL_MAX : residual_total[19:6];
        end
    end

    // -----------------------------------------------------------------------
    // Cycle figures
    // -----------------------------------------------------------------------
    // elapsed holds the number of edges since the one that sampled pass_start,
    // so it reads 16 where a lane reports its first accumulate at cycle 16.
    reg  [10:0] elapsed;
    reg         accumulate_seen;
    reg  [10:0] point_latency_worst;
    reg  [10:0] pass_cycles_worst;
    reg  [10:0] pose_latency_worst;
    reg  [10:0] point_latency_last;
    reg  [10:0] pass_cycles_last;
    reg  [10:0] pose_latency_last;

    reg  [10:0] pass_cycles;
    reg  [10:0] pose_latency;
    reg         pass_measured;
    reg         pose_measured;

    wire        first_accumulate;
    wire        solve_measured;

    assign first_accumulate = (|accumulate) & ~accumulate_seen & (state == STATE_PASS);
    assign solve_measured   = solver_done & (state == STATE_SOLVE);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            elapsed <= 11'd0;
        end else if (pass_start) begin
            elapsed <= 11'd0;
        end else if (elapsed != FIGURE_LIMIT) begin
            elapsed <= elapsed + 11'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accumulate_seen <= 1'b0;
        end else if (pass_start) begin
            accumulate_seen <= 1'b0;
        end else if (|accumulate) begin
            accumulate_seen <= 1'b1;
        end
    end

    // worst of the window
    wire point_worst_clk;

    icp_clock_gate u_gate_point_worst (
        .clk         (clk),
        .enable      (window_begin | (first_accumulate & (elapsed > point_latency_worst))),
        .test_enable (scan_en),
        .gated_clk   (point_worst_clk)
    );

    always @(posedge point_worst_clk or negedge rst_n) begin
        if (!rst_n) begin
            point_latency_worst <= 11'd0;
        end else if (window_begin) begin
            point_latency_worst <= 11'd0;
        end else begin
            point_latency_worst <= elapsed;
        end
    end

    // solve figures, one step a cycle
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_cycles   <= 11'd0;
            pose_latency  <= 11'd0;
            pass_measured <= 1'b0;
            pose_measured <= 1'b0;
        end else begin
            pass_cycles   <= (elapsed == FIGURE_LIMIT) ? FIGURE_LIMIT : elapsed + 11'd1;
            pose_latency  <= pass_cycles - longest_count;
            pass_measured <= solve_measured;
            pose_measured <= pass_measured;
        end
    end

    wire pass_worst_clk;

    icp_clock_gate u_gate_pass_worst (
        .clk         (clk),
        .enable      (window_begin | (pass_measured & (pass_cycles > pass_cycles_worst))),
        .test_enable (scan_en),
        .gated_clk   (pass_worst_clk)
    );

    always @(posedge pass_worst_clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_cycles_worst <= 11'd0;
        end else if (window_begin) begin
            pass_cycles_worst <= 11'd0;
        end else begin
            pass_cycles_worst <= pass_cycles;
        end
    end

    wire pose_worst_clk;

    icp_clock_gate u_gate_pose_worst (
        .clk         (clk),
        .enable      (window_begin | (pose_measured & (pose_latency > pose_latency_worst))),
        .test_enable (scan_en),
        .gated_clk   (pose_worst_clk)
    );

    always @(posedge pose_worst_clk or negedge rst_n) begin
        if (!rst_n) begin
            pose_latency_worst <= 11'd0;
        end else if (window_begin) begin
            pose_latency_worst <= 11'd0;
        end else begin
            pose_latency_worst <= pose_latency;
        end
    end

    // -----------------------------------------------------------------------
    // Figures of the last window handed over and status registers
    // -----------------------------------------------------------------------
    reg  [15:0] windows;
    wire        busy;
    wire [5:0]  flags;
    wire        result_clk;

    icp_clock_gate u_gate_result (
        .clk         (clk),
        .enable      (result_load),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always @(posedge result_clk or negedge rst_n) begin
        if (!rst_n) begin
            point_latency_last <= 11'd0;
            pass_cycles_last   <= 11'd0;
            pose_latency_last  <= 11'd0;
            windows            <= 16'd0;
        end else begin
            point_latency_last <= point_latency_worst;
            pass_cycles_last   <= pass_cycles_worst;
            pose_latency_last  <= pose_latency_worst;
            windows            <= windows + 16'd1;
        end
    end

    assign busy   = state != STATE_IDLE;
    assign flags  = {configuration_valid, pose_data[141], pose_data[140], pose_data[139], busy, model_valid};
    assign status = {pose_latency_last, point_latency_last, pass_cycles_last,
                     pose_data[127:96], pose_data[95:64], pose_data[63:32], pose_data[31:0],
                     pose_data[145:142], pose_data[159:146], pose_data[138:128],
                     windows, flags};

endmodule
