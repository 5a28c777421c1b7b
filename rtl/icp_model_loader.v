// ===========================================================================
// icp_model_loader.v : model stream slave and grid writer
// ===========================================================================

module icp_model_loader (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clear_n,
    input  wire        scan_en,

    // model stream
    input  wire [63:0] mdl_tdata,
    input  wire        mdl_tvalid,
    input  wire        mdl_tlast,
    output reg         mdl_tready,

    // window interlock
    input  wire        window_held_next,
    output wire        load_busy,

    // grid banks of every lane
    output reg         grid_write,
    output reg  [9:0]  grid_row,
    output reg  [63:0] grid_data,

    // model state
    output reg         model_valid,
    output wire        model_valid_next
);

    localparam [10:0] LAST_ROW = 11'd1023;

    // -----------------------------------------------------------------------
    // Ready and load in progress
    // -----------------------------------------------------------------------
    // The ready flop sees this cycle's tlast, on both streams, so that it
    // falls right after the transfer that ends a load or a window. A load that
    // has begun always runs to its tlast.
    reg  load_open;
    wire take;
    wire load_open_next;

    assign take           = mdl_tvalid & mdl_tready;
    assign load_open_next = take ? ~mdl_tlast : load_open;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_open <= 1'b0;
        end else begin
            load_open <= load_open_next;
        end
    end

    always @(posedge clk) begin
        if (!clear_n) begin
            mdl_tready <= 1'b0;
        end else begin
            mdl_tready <= load_open_next | ~window_held_next;
        end
    end

    // -----------------------------------------------------------------------
    // Beat register
    // -----------------------------------------------------------------------
    reg        beat_valid;
    reg [63:0] beat_data;
    reg        beat_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= take;
        end
    end

    // The gate's enable takes mdl_tvalid straight from the port, which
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
            beat_data <= mdl_tdata;
            beat_last <= mdl_tlast;
        end
    end

    // -----------------------------------------------------------------------
    // Row count and grid write
    // -----------------------------------------------------------------------
    // Beats after the 1,024th are dropped, so the count stops at 1,024.
    reg  [10:0] beat_count;
    wire        row_in_range;

    assign row_in_range = ~beat_count[10];

    wire count_clk;

    icp_clock_gate u_gate_count (
        .clk         (clk),
        .enable      (beat_valid & (beat_last | row_in_range)),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
    );

    always @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_count <= 11'd0;
        end else if (beat_last) begin
            beat_count <= 11'd0;
        end else begin
            beat_count <= beat_count + 11'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            grid_write <= 1'b0;
        end else begin
            grid_write <= beat_valid & row_in_range;
        end
    end

    wire row_clk;

    icp_clock_gate u_gate_row (
        .clk         (clk),
        .enable      (beat_valid),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
    );

    always @(posedge row_clk or negedge rst_n) begin
        if (!rst_n) begin
            grid_row  <= 10'd0;
            grid_data <= 64'd0;
        end else begin
            grid_row  <= beat_count[9:0];
            grid_data <= beat_data;
        end
    end

    // -----------------------------------------------------------------------
    // Model valid
    // -----------------------------------------------------------------------
    assign model_valid_next = (beat_valid & beat_last) ? (beat_count == LAST_ROW) : model_valid;
    assign load_busy        = load_open | beat_valid | grid_write;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            model_valid <= 1'b0;
        end else begin
            model_valid <= model_valid_next;
        end
    end

endmodule
