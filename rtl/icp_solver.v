// ===========================================================================
// icp_solver.v : sequential LDL pose solver
// ===========================================================================

module icp_solver (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // commands
    input  wire         window_begin,
    input  wire         solve_start,
    input  wire         window_end,

    // window inputs
    input  wire [31:0]  init_a,
    input  wire [31:0]  init_b,
    input  wire [31:0]  init_tx,
    input  wire [31:0]  init_ty,
    input  wire [15:0]  pcx,
    input  wire [15:0]  pcy,
    input  wire [15:0]  conv_ab,
    input  wire [15:0]  conv_t,
    input  wire [671:0] sums_0,
    input  wire [671:0] sums_1,

    // derived terms for the lanes
    output wire [23:0]  a24,
    output wire [23:0]  b24,
    output wire [23:0]  tqx,
    output wire [23:0]  tqy,
    output wire [9:0]   phi,

    // status and pose
    output reg          done,
    output reg          singular,
    output reg          converged,
    output wire [31:0]  pose_a,
    output wire [31:0]  pose_b,
    output wire [31:0]  pose_tx,
    output wire [31:0]  pose_ty
);

    // -----------------------------------------------------------------------
    // Command control
    // -----------------------------------------------------------------------
    reg        busy;
    reg        run_begin;
    reg        run_solve;
    reg        run_end;
    reg  [7:0] step;

    wire       finish;
    wire       pivot_singular;
    wire       solution_converged;

    wire       accept_begin = ~busy & window_begin;
    wire       accept_solve = ~busy & ~window_begin & solve_start;
    wire       accept_end   = ~busy & ~window_begin & ~solve_start & window_end;
    wire       accept       = accept_begin | accept_solve | accept_end;
    wire       abort        = busy & run_solve & pivot_singular;
    wire       stop         = (busy & finish) | abort;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy      <= 1'b0;
            run_begin <= 1'b0;
            run_solve <= 1'b0;
            run_end   <= 1'b0;
        end else if (accept) begin
            busy      <= 1'b1;
            run_begin <= accept_begin;
            run_solve <= accept_solve;
            run_end   <= accept_end;
        end else if (stop) begin
            busy      <= 1'b0;
        end
    end

    // The step counts on through the stop cycle, because stop follows the
    // pivot test too late for a gate enable. Every use of the step is
    // qualified by busy, so the extra count is never read.
    wire step_clk;

    icp_clock_gate u_gate_step (
        .clk         (clk),
        .enable      (accept | busy),
        .test_enable (scan_en),
        .gated_clk   (step_clk)
    );

    always @(posedge step_clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= 8'd0;
        end else if (accept) begin
            step <= 8'd0;
        end else begin
            step <= step + 8'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done      <= 1'b0;
            singular  <= 1'b0;
            converged <= 1'b0;
        end else begin
            done <= stop;
            if (run_solve & stop) begin
                singular  <= abort;
                converged <= ~abort & solution_converged;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Datapath clock
    // -----------------------------------------------------------------------
    wire gated_clk;

    icp_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (busy | window_begin | solve_start | window_end),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // -----------------------------------------------------------------------
    // Datapath
    // -----------------------------------------------------------------------
    icp_solver_datapath u_datapath (
        .clk         (gated_clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .begin_run   (busy & run_begin),
        .solve_run   (busy & run_solve),
        .end_run     (busy & run_end),
        .step        (step),
        .pose_load   (accept_begin),
        .scale_start (accept_solve),
        .flush       (abort),
        .finish      (finish),
        .singular    (pivot_singular),
        .converged   (solution_converged),
        .init_a      (init_a),
        .init_b      (init_b),
        .init_tx     (init_tx),
        .init_ty     (init_ty),
        .pcx         (pcx),
        .pcy         (pcy),
        .conv_ab     (conv_ab),
        .conv_t      (conv_t),
        .sums_0      (sums_0),
        .sums_1      (sums_1),
        .a24         (a24),
        .b24         (b24),
        .tqx         (tqx),
        .tqy         (tqy),
        .phi         (phi),
        .pose_a      (pose_a),
        .pose_b      (pose_b),
        .pose_tx     (pose_tx),
        .pose_ty     (pose_ty)
    );

endmodule
