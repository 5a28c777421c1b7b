// ===========================================================================
// icp_pose_output.v : window result register and port
// ===========================================================================

module icp_pose_output (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         clear_n,
    input  wire         scan_en,

    // result of a window
    input  wire         load,
    input  wire [31:0]  pose_a,
    input  wire [31:0]  pose_b,
    input  wire [31:0]  pose_tx,
    input  wire [31:0]  pose_ty,
    input  wire [10:0]  inliers,
    input  wire         singular,
    input  wire         converged,
    input  wire         overflow,
    input  wire [3:0]   passes,
    input  wire [13:0]  residual,

    // port
    output reg  [159:0] pose_data,
    output reg          pose_valid,
    input  wire         pose_ready
);

    // A result is loaded only while pose_valid is low, so pose_ready has to
    // reach the valid flop alone and the data never changes under a held word.
    always @(posedge clk) begin
        if (!clear_n) begin
            pose_valid <= 1'b0;
        end else if (load) begin
            pose_valid <= 1'b1;
        end else if (pose_ready) begin
            pose_valid <= 1'b0;
        end
    end

    wire data_clk;

    icp_clock_gate u_gate_data (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always @(posedge data_clk or negedge rst_n) begin
        if (!rst_n) begin
            pose_data <= 160'd0;
        end else begin
            pose_data <= {residual, passes, overflow, converged, singular, inliers,
                          pose_ty, pose_tx, pose_b, pose_a};
        end
    end

endmodule
