// ===========================================================================
// icp_lane.v : association lane datapath
// ===========================================================================

module icp_lane #(
    parameter LANES         = 2,
    parameter ADDRESS_WIDTH = (LANES == 1) ? 10 : 9
) (
    input                      clk,
    input                      rst_n,
    input                      scan_en,

    input                      point_write,
    input  [ADDRESS_WIDTH-1:0] point_address,
    input  [63:0]              point_data,

    input                      grid_write,
    input  [9:0]               grid_row,
    input  [63:0]              grid_data,

    input                      pass_start,
    input  [ADDRESS_WIDTH:0]   point_count,

    input  signed [23:0]       a24,
    input  signed [23:0]       b24,
    input  signed [23:0]       tqx,
    input  signed [23:0]       tqy,
    input  [9:0]               phi,
    input  [15:0]              pcx,
    input  [15:0]              pcy,

    input  signed [15:0]       grid_x0,
    input  signed [15:0]       grid_y0,
    input  [2:0]               cell_shift,
    input  [3:0]               hist_shift,
    input  [9:0]               dir_tol,
    input  [15:0]              min_mag,
    input  [17:0]              threshold,

    output                     accumulate,
    output reg                 pass_done,
    output                     histogram_valid,
    output [5:0]               histogram_bin,
    output [671:0]             sums,
    output [10:0]              inliers,
    output [26:0]              residual_sum
);

// The second point-buffer pair at one lane adds its depth select after the
// capture, which moves every later stage by one cycle.
localparam EXTRA            = (LANES == 1) ? 1 : 0;
localparam LOOKUP_STAGE     = 5 + EXTRA;
localparam TEST_STAGE       = 13 + EXTRA;
localparam ACCUMULATE_STAGE = 16 + EXTRA;

// ---------------------------------------------------------------------------
// Point reads
// ---------------------------------------------------------------------------

reg                     reading;
reg [ADDRESS_WIDTH-1:0] read_address;

wire [ADDRESS_WIDTH:0] next_address = {1'b0, read_address} + 1'b1;
wire                   issue        = (pass_start & (point_count != 0)) | reading;
wire                   final_read   = next_address == point_count;
wire                   continuing   = issue & ~final_read;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        reading      <= 1'b0;
        read_address <= {ADDRESS_WIDTH{1'b0}};
    end else begin
        reading      <= continuing;
        read_address <= continuing ? next_address[ADDRESS_WIDTH-1:0] : {ADDRESS_WIDTH{1'b0}};
    end
end

// ---------------------------------------------------------------------------
// Slot valid chain and pass end
// ---------------------------------------------------------------------------

// These flags run on the free clock, because the datapath clock stops right
// after the last update while accumulate and pass_done must still fall.
// Slots follow each other without gaps, so the last slot of a pass is the
// valid one with an empty slot behind it.
reg [ACCUMULATE_STAGE:0] slot_valid;
reg                      busy;

wire pass_end   = slot_valid[ACCUMULATE_STAGE-1] & ~slot_valid[ACCUMULATE_STAGE-2];
wire empty_pass = pass_start & (point_count == 0);

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        slot_valid <= {(ACCUMULATE_STAGE+1){1'b0}};
        pass_done  <= 1'b0;
        busy       <= 1'b0;
    end else begin
        slot_valid <= {slot_valid[ACCUMULATE_STAGE-1:0], issue};
        pass_done  <= pass_end | empty_pass;
        busy       <= pass_start ? (point_count != 0) : (busy & ~pass_end);
    end
end

assign accumulate = slot_valid[ACCUMULATE_STAGE];

// ---------------------------------------------------------------------------
// Datapath clock
// ---------------------------------------------------------------------------

wire datapath_clk;

icp_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (pass_start | busy),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
);

// ---------------------------------------------------------------------------
// Point buffer
// ---------------------------------------------------------------------------

wire [57:0] point;

icp_point_buffer #(
    .LANES         (LANES),
    .ADDRESS_WIDTH (ADDRESS_WIDTH)
) u_points (
    .clk           (clk),
    .datapath_clk  (datapath_clk),
    .rst_n         (rst_n),
    .write         (point_write),
    .write_address (point_address),
    .write_data    (point_data),
    .read          (pass_start | reading),
    .read_address  (read_address),
    .point         (point)
);

// ---------------------------------------------------------------------------
// Transform and quantizer
// ---------------------------------------------------------------------------

wire signed [16:0] px;
wire signed [16:0] py;
wire        [9:0]  direction;
wire               lookup;
wire        [1:0]  bank;
wire        [7:0]  bank_address;
wire               half;
wire signed [12:0] dx;
wire signed [12:0] dy;

// ---------------------------------------------------------------------------
// Window centre
// ---------------------------------------------------------------------------

// The centre comes from the loader at the west edge and serves both lanes
// and the solver. Each lane keeps a copy on the free clock, so that the wire
// across the die lies outside the transform's cycle. The centre is settled
// from the last stored point on, long before a pass reads a point, so the
// copy's cycle of delay changes no result.
reg [15:0] pcx_lane;
reg [15:0] pcy_lane;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        pcx_lane <= 16'd0;
        pcy_lane <= 16'd0;
    end else begin
        pcx_lane <= pcx;
        pcy_lane <= pcy;
    end
end

icp_transform u_transform (
    .clk          (datapath_clk),
    .rst_n        (rst_n),
    .point        (point),
    .pcx          (pcx_lane),
    .pcy          (pcy_lane),
    .a24          (a24),
    .b24          (b24),
    .tqx          (tqx),
    .tqy          (tqy),
    .phi          (phi),
    .grid_x0      (grid_x0),
    .grid_y0      (grid_y0),
    .cell_shift   (cell_shift),
    .min_mag      (min_mag),
    .px           (px),
    .py           (py),
    .direction    (direction),
    .lookup       (lookup),
    .bank         (bank),
    .bank_address (bank_address),
    .half         (half),
    .dx           (dx),
    .dy           (dy)
);

// ---------------------------------------------------------------------------
// Grid lookup
// ---------------------------------------------------------------------------

wire [15:0] cell_offset;
wire [9:0]  cell_angle;
wire        cell_valid;

icp_grid_banks u_grid (
    .clk          (clk),
    .datapath_clk (datapath_clk),
    .rst_n        (rst_n),
    .grid_write   (grid_write),
    .grid_row     (grid_row),
    .grid_data    (grid_data),
    .read         (slot_valid[LOOKUP_STAGE] & lookup),
    .bank         (bank),
    .bank_address (bank_address),
    .half         (half),
    .cell_offset  (cell_offset),
    .cell_angle   (cell_angle),
    .cell_valid   (cell_valid)
);

// ---------------------------------------------------------------------------
// Fields carried past the lookup
// ---------------------------------------------------------------------------

wire signed [16:0] px_10;
wire signed [16:0] py_10;
wire signed [12:0] dx_10;
wire signed [12:0] dy_10;
wire        [9:0]  direction_9;
wire               lookup_9;

icp_delay_line #(.WIDTH(34), .DEPTH(8)) u_coordinate_delay (
    .clk      (datapath_clk),
    .rst_n    (rst_n),
    .data_in  ({py, px}),
    .data_out ({py_10, px_10})
);

icp_delay_line #(.WIDTH(10), .DEPTH(7)) u_direction_delay (
    .clk      (datapath_clk),
    .rst_n    (rst_n),
    .data_in  (direction),
    .data_out (direction_9)
);

icp_delay_line #(.WIDTH(26), .DEPTH(5)) u_offset_delay (
    .clk      (datapath_clk),
    .rst_n    (rst_n),
    .data_in  ({dy, dx}),
    .data_out ({dy_10, dx_10})
);

icp_delay_line #(.WIDTH(1), .DEPTH(4)) u_lookup_delay (
    .clk      (datapath_clk),
    .rst_n    (rst_n),
    .data_in  (lookup),
    .data_out (lookup_9)
);

// ---------------------------------------------------------------------------
// Residual, Jacobian and tests
// ---------------------------------------------------------------------------

wire               inlier;
wire        [15:0] abs_residual;
wire signed [16:0] r;
wire signed [17:0] j0;
wire signed [17:0] j1;
wire signed [15:0] j2;
wire signed [15:0] j3;

icp_residual u_residual (
    .clk             (datapath_clk),
    .rst_n           (rst_n),
    .cell_offset     (cell_offset),
    .cell_angle      (cell_angle),
    .cell_valid      (cell_valid),
    .lookup          (lookup_9),
    .direction       (direction_9),
    .dx              (dx_10),
    .dy              (dy_10),
    .px              (px_10),
    .py              (py_10),
    .slot_valid      (slot_valid[TEST_STAGE-1]),
    .dir_tol         (dir_tol),
    .hist_shift      (hist_shift),
    .threshold       (threshold),
    .histogram_valid (histogram_valid),
    .histogram_bin   (histogram_bin),
    .inlier          (inlier),
    .abs_residual    (abs_residual),
    .r               (r),
    .j0              (j0),
    .j1              (j1),
    .j2              (j2),
    .j3              (j3)
);

// ---------------------------------------------------------------------------
// Accumulators
// ---------------------------------------------------------------------------

icp_normal_equations u_sums (
    .clk          (datapath_clk),
    .rst_n        (rst_n),
    .clear        (pass_start),
    .inlier       (inlier),
    .abs_residual (abs_residual),
    .r            (r),
    .j0           (j0),
    .j1           (j1),
    .j2           (j2),
    .j3           (j3),
    .sums         (sums),
    .inliers      (inliers),
    .residual_sum (residual_sum)
);

endmodule
