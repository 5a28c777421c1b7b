// ===========================================================================
// icp_transform.v : pose transform and grid quantizer
// ===========================================================================

module icp_transform (
    input                    clk,
    input                    rst_n,

    input      [57:0]        point,

    input      [15:0]        pcx,
    input      [15:0]        pcy,
    input      signed [23:0] a24,
    input      signed [23:0] b24,
    input      signed [23:0] tqx,
    input      signed [23:0] tqy,
    input      [9:0]         phi,
    input      signed [15:0] grid_x0,
    input      signed [15:0] grid_y0,
    input      [2:0]         cell_shift,
    input      [15:0]        min_mag,

    output reg signed [16:0] px,
    output reg signed [16:0] py,
    output reg [9:0]         direction,

    output reg               lookup,
    output reg [1:0]         bank,
    output reg [7:0]         bank_address,
    output reg               half,
    output reg signed [12:0] dx,
    output reg signed [12:0] dy
);

// ---------------------------------------------------------------------------
// Relative coordinates and magnitude test
// ---------------------------------------------------------------------------

wire [15:0] x         = point[15:0];
wire [15:0] y         = point[31:16];
wire [9:0]  coarse    = point[41:32];
wire [15:0] magnitude = point[57:42];

wire signed [16:0] px_next = {1'b0, x} - {1'b0, pcx};
wire signed [16:0] py_next = {1'b0, y} - {1'b0, pcy};

reg magnitude_ok;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        px           <= 17'sd0;
        py           <= 17'sd0;
        direction    <= 10'd0;
        magnitude_ok <= 1'b0;
    end else begin
        px           <= px_next;
        py           <= py_next;
        direction    <= coarse + phi;
        magnitude_ok <= magnitude >= min_mag;
    end
end

// ---------------------------------------------------------------------------
// Rotation and scale half products
// ---------------------------------------------------------------------------

// a24 and b24 reach every partial product, so a local copy is registered to
// keep the wire from the solver off the product stage.
reg signed [23:0] a24_copy;
reg signed [23:0] b24_copy;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        a24_copy <= 24'sd0;
        b24_copy <= 24'sd0;
    end else begin
        a24_copy <= a24;
        b24_copy <= b24;
    end
end

wire signed [11:0] a_upper = a24_copy[23:12];
wire signed [11:0] b_upper = b24_copy[23:12];
wire signed [12:0] a_lower = {1'b0, a24_copy[11:0]};
wire signed [12:0] b_lower = {1'b0, b24_copy[11:0]};

reg signed [28:0] a_upper_px;
reg signed [28:0] b_upper_py;
reg signed [28:0] b_upper_px;
reg signed [28:0] a_upper_py;
reg signed [29:0] a_lower_px;
reg signed [29:0] b_lower_py;
reg signed [29:0] b_lower_px;
reg signed [29:0] a_lower_py;
reg               magnitude_ok_3;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        a_upper_px     <= 29'sd0;
        b_upper_py     <= 29'sd0;
        b_upper_px     <= 29'sd0;
        a_upper_py     <= 29'sd0;
        a_lower_px     <= 30'sd0;
        b_lower_py     <= 30'sd0;
        b_lower_px     <= 30'sd0;
        a_lower_py     <= 30'sd0;
        magnitude_ok_3 <= 1'b0;
    end else begin
        a_upper_px     <= a_upper * px;
        b_upper_py     <= b_upper * py;
        b_upper_px     <= b_upper * px;
        a_upper_py     <= a_upper * py;
        a_lower_px     <= a_lower * px;
        b_lower_py     <= b_lower * py;
        b_lower_px     <= b_lower * px;
        a_lower_py     <= a_lower * py;
        magnitude_ok_3 <= magnitude_ok;
    end
end

// ---------------------------------------------------------------------------
// Translation and grid origin
// ---------------------------------------------------------------------------

// The origin terms only change between passes, so they are registered
// here to keep the subtraction off the product sums.
wire signed [23:0] grid_x0_q8 = {grid_x0, 8'd0};
wire signed [23:0] grid_y0_q8 = {grid_y0, 8'd0};

reg signed [24:0] origin_x;
reg signed [24:0] origin_y;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        origin_x <= 25'sd0;
        origin_y <= 25'sd0;
    end else begin
        origin_x <= tqx - grid_x0_q8;
        origin_y <= tqy - grid_y0_q8;
    end
end

// ---------------------------------------------------------------------------
// Transform sums
// ---------------------------------------------------------------------------

// The origin is added above bit 18 before the shift, which is exact because
// its low 18 bits are zero.
wire [43:0] ux_wide = {{3{a_upper_px[28]}}, a_upper_px, 12'd0}
                    - {{3{b_upper_py[28]}}, b_upper_py, 12'd0}
                    + {{14{a_lower_px[29]}}, a_lower_px}
                    - {{14{b_lower_py[29]}}, b_lower_py}
                    + {origin_x[24], origin_x, 18'd0};

wire [43:0] uy_wide = {{3{b_upper_px[28]}}, b_upper_px, 12'd0}
                    + {{3{a_upper_py[28]}}, a_upper_py, 12'd0}
                    + {{14{b_lower_px[29]}}, b_lower_px}
                    + {{14{a_lower_py[29]}}, a_lower_py}
                    + {origin_y[24], origin_y, 18'd0};

reg [25:0] ux;
reg [25:0] uy;
reg        magnitude_ok_4;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        ux             <= 26'd0;
        uy             <= 26'd0;
        magnitude_ok_4 <= 1'b0;
    end else begin
        ux             <= ux_wide[43:18];
        uy             <= uy_wide[43:18];
        magnitude_ok_4 <= magnitude_ok_3;
    end
end

// ---------------------------------------------------------------------------
// Grid quantization
// ---------------------------------------------------------------------------

wire [5:0]  gx        = ux[8 + cell_shift +: 6];
wire [4:0]  gy        = uy[8 + cell_shift +: 5];
wire        in_grid_x = (ux >> (14 + cell_shift)) == 26'd0;
wire        in_grid_y = (uy >> (13 + cell_shift)) == 26'd0;

// The offset from the cell centre is the low 8 + CELL_SHIFT bits less half
// a cell, which wraps correctly in 13 bits even at CELL_SHIFT = 5.
wire [12:0] low_mask  = ~(13'h1fff << (8 + cell_shift));
wire [12:0] half_cell = 13'd128 << cell_shift;
wire [12:0] dx_next   = (ux[12:0] & low_mask) - half_cell;
wire [12:0] dy_next   = (uy[12:0] & low_mask) - half_cell;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        lookup       <= 1'b0;
        bank         <= 2'd0;
        bank_address <= 8'd0;
        half         <= 1'b0;
        dx           <= 13'sd0;
        dy           <= 13'sd0;
    end else begin
        lookup       <= magnitude_ok_4 & in_grid_x & in_grid_y;
        bank         <= gy[4:3];
        bank_address <= {gy[2:0], gx[5:1]};
        half         <= gx[0];
        dx           <= dx_next;
        dy           <= dy_next;
    end
end

endmodule
