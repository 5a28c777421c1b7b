// ===========================================================================
// icp_residual.v : point-to-line residual, Jacobian row and tests
// ===========================================================================

module icp_residual (
    input                    clk,
    input                    rst_n,

    input      [15:0]        cell_offset,
    input      [9:0]         cell_angle,
    input                    cell_valid,
    input                    lookup,
    input      [9:0]         direction,

    input      signed [12:0] dx,
    input      signed [12:0] dy,
    input      signed [16:0] px,
    input      signed [16:0] py,

    input                    slot_valid,
    input      [9:0]         dir_tol,
    input      [3:0]         hist_shift,
    input      [17:0]        threshold,

    output reg               histogram_valid,
    output reg [5:0]         histogram_bin,
    output reg               inlier,
    output reg [15:0]        abs_residual,
    output reg signed [16:0] r,
    output reg signed [17:0] j0,
    output reg signed [17:0] j1,
    output reg signed [15:0] j2,
    output reg signed [15:0] j3
);

// ---------------------------------------------------------------------------
// Normal lookup and direction test
// ---------------------------------------------------------------------------

wire signed [15:0] sine;
wire signed [15:0] cosine;

icp_sincos_table u_table (
    .angle  (cell_angle),
    .sine   (sine),
    .cosine (cosine)
);

wire [9:0] d      = direction - cell_angle;
wire [9:0] d_size = d[9] ? -d : d;

reg signed [15:0] nx;
reg signed [15:0] ny;
reg        [15:0] offset;
reg               eligible;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        nx       <= 16'sd0;
        ny       <= 16'sd0;
        offset   <= 16'd0;
        eligible <= 1'b0;
    end else begin
        nx       <= cosine;
        ny       <= sine;
        offset   <= cell_offset;
        eligible <= lookup & cell_valid & (d_size <= dir_tol);
    end
end

// ---------------------------------------------------------------------------
// Residual and Jacobian products
// ---------------------------------------------------------------------------

reg signed [28:0] nx_dx;
reg signed [28:0] ny_dy;
reg signed [32:0] nx_px;
reg signed [32:0] ny_py;
reg signed [32:0] ny_px;
reg signed [32:0] nx_py;
reg signed [15:0] nx_11;
reg signed [15:0] ny_11;
reg        [15:0] offset_11;
reg               eligible_11;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        nx_dx       <= 29'sd0;
        ny_dy       <= 29'sd0;
        nx_px       <= 33'sd0;
        ny_py       <= 33'sd0;
        ny_px       <= 33'sd0;
        nx_py       <= 33'sd0;
        nx_11       <= 16'sd0;
        ny_11       <= 16'sd0;
        offset_11   <= 16'd0;
        eligible_11 <= 1'b0;
    end else begin
        nx_dx       <= nx * dx;
        ny_dy       <= ny * dy;
        nx_px       <= nx * px;
        ny_py       <= ny * py;
        ny_px       <= ny * px;
        nx_py       <= nx * py;
        nx_11       <= nx;
        ny_11       <= ny;
        offset_11   <= offset;
        eligible_11 <= eligible;
    end
end

// ---------------------------------------------------------------------------
// Residual and Jacobian sums
// ---------------------------------------------------------------------------

wire [30:0] residual_wide = {{2{nx_dx[28]}}, nx_dx} + {{2{ny_dy[28]}}, ny_dy} - {offset_11[15], offset_11, 14'd0};
wire [32:0] j0_wide       = nx_px + ny_py;
wire [32:0] j1_wide       = ny_px - nx_py;

reg signed [16:0] r_12;
reg signed [17:0] j0_12;
reg signed [17:0] j1_12;
reg signed [15:0] j2_12;
reg signed [15:0] j3_12;
reg               eligible_12;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        r_12        <= 17'sd0;
        j0_12       <= 18'sd0;
        j1_12       <= 18'sd0;
        j2_12       <= 16'sd0;
        j3_12       <= 16'sd0;
        eligible_12 <= 1'b0;
    end else begin
        r_12        <= residual_wide[30:14];
        j0_12       <= j0_wide[31:14];
        j1_12       <= j1_wide[31:14];
        j2_12       <= nx_11;
        j3_12       <= ny_11;
        eligible_12 <= eligible_11;
    end
end

// ---------------------------------------------------------------------------
// Candidate and trim tests, histogram bin
// ---------------------------------------------------------------------------

// |r| stays below 2^16: the normal term is at most 2^13 and the offset
// at most 2^15 in size.
wire [15:0] r_size    = r_12[16] ? -r_12[15:0] : r_12[15:0];
wire [15:0] r_scaled  = r_size >> hist_shift;
wire        candidate = slot_valid & eligible_12;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        histogram_valid <= 1'b0;
        histogram_bin   <= 6'd0;
        inlier          <= 1'b0;
        abs_residual    <= 16'd0;
        r               <= 17'sd0;
        j0              <= 18'sd0;
        j1              <= 18'sd0;
        j2              <= 16'sd0;
        j3              <= 16'sd0;
    end else begin
        histogram_valid <= candidate;
        histogram_bin   <= (r_scaled > 16'd63) ? 6'd63 : r_scaled[5:0];
        inlier          <= candidate & ({2'b00, r_size} < threshold);
        abs_residual    <= r_size;
        r               <= r_12;
        j0              <= j0_12;
        j1              <= j1_12;
        j2              <= j2_12;
        j3              <= j3_12;
    end
end

endmodule
