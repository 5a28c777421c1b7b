// ===========================================================================
// icp_loader.v : edge-point stream slave and window loader
// ===========================================================================

module icp_loader #(
    parameter LANES = 2,
    parameter AW    = (LANES == 2) ? 9 : 10
) (
    input  wire                      clk,
    input  wire                      rst_n,
    input  wire                      clear_n,
    input  wire                      scan_en,

    // edge-point stream
    input  wire [63:0]               pts_tdata,
    input  wire                      pts_tvalid,
    input  wire                      pts_tlast,
    output reg                       pts_tready,

    // acceptance
    input  wire                      model_valid_next,
    input  wire                      configuration_valid,

    // point buffers
    output reg  [LANES-1:0]          point_write,
    output reg  [AW-1:0]             point_address,
    output reg  [63:0]               point_data,

    // window
    input  wire                      window_free,
    output reg                       window_closed,
    output wire                      window_held_next,
    output reg  [LANES*(AW+1)-1:0]   point_count,
    output reg  [15:0]               pcx,
    output reg  [15:0]               pcy,
    output reg                       overflow
);

    localparam WINDOW_POINTS = 1024;

    // -----------------------------------------------------------------------
    // Beat register and skid entry
    // -----------------------------------------------------------------------
    // The beat register doubles as the skid entry. A beat taken in the cycle
    // after tlast stays here, unstored, until the window is freed.
    reg        beat_valid;
    reg [63:0] beat_data;
    reg        beat_last;
    reg [10:0] point_index;

    wire       take;
    wire       store;
    wire       keep_point;
    wire       closed_next;
    wire       last_waiting;
    wire       last_waiting_next;

    assign take              = pts_tvalid & pts_tready;
    assign store             = beat_valid & ~window_closed;
    assign keep_point        = store & (point_index < WINDOW_POINTS);
    assign closed_next       = ~window_free & (window_closed | (store & beat_last));
    assign last_waiting      = beat_valid & beat_last & ~store;
    assign last_waiting_next = take ? pts_tlast : last_waiting;
    assign window_held_next  = closed_next | last_waiting_next;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
        end else if (take) begin
            beat_valid <= 1'b1;
        end else if (store) begin
            beat_valid <= 1'b0;
        end
    end

    // The gate's enable takes pts_tvalid straight from the port, which
    // arrives at its input delay and leaves most of the cycle.
    wire beat_clk;

    icp_clock_gate u_gate_beat (
        .clk         (clk),
        .enable      (take),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
    );

    always @(posedge beat_clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_data <= 64'd0;
            beat_last <= 1'b0;
        end else begin
            beat_data <= pts_tdata;
            beat_last <= pts_tlast;
        end
    end

    // A one-point window can wait whole in the skid entry, and the ready
    // stays low over it as it would after any other tlast.
    always @(posedge clk) begin
        if (!clear_n) begin
            pts_tready <= 1'b0;
        end else begin
            pts_tready <= model_valid_next & configuration_valid & ~closed_next & ~last_waiting;
        end
    end

    // -----------------------------------------------------------------------
    // Window state
    // -----------------------------------------------------------------------
    wire window_clk;

    icp_clock_gate u_gate_window (
        .clk         (clk),
        .enable      (window_free | store),
        .test_enable (scan_en),
        .gated_clk   (window_clk)
    );

    always @(posedge window_clk or negedge rst_n) begin
        if (!rst_n) begin
            window_closed <= 1'b0;
            point_index   <= 11'd0;
            overflow      <= 1'b0;
        end else if (window_free) begin
            window_closed <= 1'b0;
            point_index   <= 11'd0;
            overflow      <= 1'b0;
        end else begin
            window_closed <= beat_last;
            point_index   <= point_index + {10'd0, keep_point};
            overflow      <= overflow | ~keep_point;
        end
    end

    // -----------------------------------------------------------------------
    // Dealing to the lanes
    // -----------------------------------------------------------------------
    wire [LANES-1:0] lane_select;

    generate
        if (LANES == 2) begin : gen_deal_two
            assign lane_select = {point_index[0], ~point_index[0]};
        end else begin : gen_deal_one
            assign lane_select = 1'b1;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            point_write <= {LANES{1'b0}};
        end else begin
            point_write <= keep_point ? lane_select : {LANES{1'b0}};
        end
    end

    // The lanes read the word and its address only in a cycle of
    // point_write, which keep_point sets together with them, so keep_point
    // clocks them through a gate and no hold mux sits ahead of them.
    wire word_clk;

    icp_clock_gate u_gate_word (
        .clk         (clk),
        .enable      (keep_point),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    always @(posedge word_clk or negedge rst_n) begin
        if (!rst_n) begin
            point_address <= {AW{1'b0}};
            point_data    <= 64'd0;
        end else begin
            point_address <= point_index[LANES-1 +: AW];
            point_data    <= beat_data;
        end
    end

    // points held by each lane
    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : gen_count
            wire [11:0] rounded = {1'b0, point_index} + (LANES - 1 - lane);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    point_count[lane*(AW+1) +: AW+1] <= {(AW+1){1'b0}};
                end else begin
                    point_count[lane*(AW+1) +: AW+1] <= rounded[LANES-1 +: AW+1];
                end
            end
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Bounding box and reference point
    // -----------------------------------------------------------------------
    reg  [15:0] x_min;
    reg  [15:0] x_max;
    reg  [15:0] y_min;
    reg  [15:0] y_max;

    wire [15:0] x;
    wire [15:0] y;
    wire        first;
    wire [16:0] x_sum;
    wire [16:0] y_sum;

    assign x     = beat_data[15:0];
    assign y     = beat_data[31:16];
    assign first = point_index == 11'd0;
    assign x_sum = {1'b0, x_min} + {1'b0, x_max};
    assign y_sum = {1'b0, y_min} + {1'b0, y_max};

    wire box_clk;

    icp_clock_gate u_gate_box (
        .clk         (clk),
        .enable      (keep_point),
        .test_enable (scan_en),
        .gated_clk   (box_clk)
    );

    always @(posedge box_clk or negedge rst_n) begin
        if (!rst_n) begin
            x_min <= 16'd0;
            x_max <= 16'd0;
            y_min <= 16'd0;
            y_max <= 16'd0;
        end else begin
            x_min <= (first || x < x_min) ? x : x_min;
            x_max <= (first || x > x_max) ? x : x_max;
            y_min <= (first || y < y_min) ? y : y_min;
            y_max <= (first || y > y_max) ? y : y_max;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pcx <= 16'd0;
            pcy <= 16'd0;
        end else begin
            pcx <= x_sum[16:1];
            pcy <= y_sum[16:1];
        end
    end

endmodule
