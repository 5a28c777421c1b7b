// ===========================================================================
// icp_normal_equations.v : normal-equation, inlier and residual sums
// ===========================================================================

module icp_normal_equations (
    input                clk,
    input                rst_n,
    input                clear,

    input                inlier,
    input  [15:0]        abs_residual,
    input  signed [16:0] r,
    input  signed [17:0] j0,
    input  signed [17:0] j1,
    input  signed [15:0] j2,
    input  signed [15:0] j3,

    output [671:0]       sums,
    output reg [10:0]    inliers,
    output reg [26:0]    residual_sum
);

// ---------------------------------------------------------------------------
// Inlier count and residual sum
// ---------------------------------------------------------------------------

// The count and the residual sum need no products, so they are updated two
// stages ahead of the other sums.
reg update_14;
reg update_15;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        inliers      <= 11'd0;
        residual_sum <= 27'd0;
        update_14    <= 1'b0;
        update_15    <= 1'b0;
    end else begin
        update_14    <= inlier;
        update_15    <= update_14;
        if (clear) begin
            inliers      <= 11'd0;
            residual_sum <= 27'd0;
        end else if (inlier) begin
            inliers      <= inliers + 11'd1;
            residual_sum <= residual_sum + {11'd0, abs_residual};
        end
    end
end

// ---------------------------------------------------------------------------
// Outer products and right-hand side
// ---------------------------------------------------------------------------

wire signed [47:0] s00;
wire signed [47:0] s01;
wire signed [47:0] s02;
wire signed [47:0] s03;
wire signed [47:0] s11;
wire signed [47:0] s12;
wire signed [47:0] s13;
wire signed [47:0] s22;
wire signed [47:0] s23;
wire signed [47:0] s33;
wire signed [47:0] r0;
wire signed [47:0] r1;
wire signed [47:0] r2;
wire signed [47:0] r3;

icp_term_accumulator #(.A_WIDTH(18), .B_WIDTH(18), .SPLIT(9)) u_s00 (.clk(clk), .rst_n(rst_n), .clear(clear), .update(update_15), .a(j0), .b(j0), .total(s00));
icp_term_accumulator #(.A_WIDTH(18), .B_WIDTH(18), .SPLIT(9)) u_s01 (.clk(clk), .rst_n(rst_n), .clear(clear), .update(update_15), .a(j0), .b(j1), .total(s01));
icp_term_accumulator #(.A_WIDTH(18), .B_WIDTH(16), .SPLIT(9)) u_s02 (.clk(clk), .rst_n(rst_n), .clear(clear), .update(update_15), .a(j0), .b(j2), .total(s02));
icp_term_accumulator #(.A_WIDTH(18), .B_WIDTH(16), .SPLIT(9)) u_s03 (.clk(clk), .rst_n(rst_n), .clear(clear), .update(update_15), .a(j0), .b(j3), .total(s03));
icp_term_accumulator #(.A_WIDTH(18), .B_WIDTH(18), .SPLIT(9)) u_s11 (.clk(clk), .rst_n(rst_n), .clear(clear), .update(update_15), .a(j1), .b(j1), .total(s11));
icp_term_accumulator #(.A_WIDTH(18), .B_WIDTH(16), .SPLIT(9)) u_s12 (.clk(clk), .rst_n(rst_n), .clear(clear), .update(update_15), .a(j1), .b(j2), .total(s12));
icp_term_accumulator #(.A_WIDTH(18), .B_WIDTH(16), .SPLIT(9)) u_s13 (.clk(clk), .rst_n(rst_n), .clear(clear), .update(update_15), .a(j1), .b(j3), .total(s13));
icp_term_accumulator #(.A_WIDTH(16), .B_WIDTH(16), .SPLIT(8)) u_s22 (.clk(clk), .rst_n(rst_n), .clear(clear), .update(update_15), .a(j2), .b(j2), .total(s22));
icp_term_accumulator #(.A_WIDTH(16), .B_WIDTH(16), .SPLIT(8)) u_s23 (.clk(clk), .rst_n(rst_n), .clear(clear), .update(update_15), .a(j2), .b(j3), .total(s23));
icp_term_accumulator #(.A_WIDTH(16), .B_WIDTH(16), .SPLIT(8)) u_s33 (.clk(clk), .rst_n(rst_n), .clear(clear), .update(update_15), .a(j3), .b(j3), .total(s33));
icp_term_accumulator #(.A_WIDTH(18), .B_WIDTH(17), .SPLIT(9)) u_r0  (.clk(clk), .rst_n(rst_n), .clear(clear), .update(update_15), .a(j0), .b(r),  .total(r0));
icp_term_accumulator #(.A_WIDTH(18), .B_WIDTH(17), .SPLIT(9)) u_r1  (.clk(clk), .rst_n(rst_n), .clear(clear), .update(update_15), .a(j1), .b(r),  .total(r1));
icp_term_accumulator #(.A_WIDTH(16), .B_WIDTH(17), .SPLIT(8)) u_r2  (.clk(clk), .rst_n(rst_n), .clear(clear), .update(update_15), .a(j2), .b(r),  .total(r2));
icp_term_accumulator #(.A_WIDTH(16), .B_WIDTH(17), .SPLIT(8)) u_r3  (.clk(clk), .rst_n(rst_n), .clear(clear), .update(update_15), .a(j3), .b(r),  .total(r3));

assign sums = {r3, r2, r1, r0, s33, s23, s22, s13, s12, s11, s03, s02, s01, s00};

endmodule
