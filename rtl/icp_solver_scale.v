// ===========================================================================
// icp_solver_scale.v : lane-sum combine and power-of-two scaling
// ===========================================================================

module icp_solver_scale (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         start,
    input  wire         flush,
    input  wire [671:0] sums_0,
    input  wire [671:0] sums_1,
    output wire         write_diagonal,
    output wire         write_lower,
    output wire         write_vector,
    output wire [2:0]   write_index,
    output wire [31:0]  write_value,
    output wire [15:0]  row_shifts,
    output wire [4:0]   rhs_shift
);

    localparam [1:0] KIND_DIAGONAL = 2'd0;
    localparam [1:0] KIND_LOWER    = 2'd1;
    localparam [1:0] KIND_MEASURE  = 2'd2;
    localparam [1:0] KIND_RHS      = 2'd3;

    localparam [4:0] LAST_ITEM     = 5'd17;

    function [5:0] bit_length;
        input [49:0] value;
        integer k;
        begin
            bit_length = 6'd0;
            for (k = 0; k < 50; k = k + 1) begin
                if (value[k]) begin
                    bit_length = k[5:0] + 6'd1;
                end
            end
        end
    endfunction

    // -----------------------------------------------------------------------
    // Item order
    // -----------------------------------------------------------------------
    // The diagonal comes first because every shift depends on it, and the
    // right-hand side is read twice, once to find its common shift.
    reg  [4:0]  item;
    reg         running;
    reg  [12:0] entry;

    // sum, kind, row, column, destination index
    always @(*) begin
        case (item)
            5'd0    : entry = {4'd0,  KIND_DIAGONAL, 2'd0, 2'd0, 3'd0};
            5'd1    : entry = {4'd4,  KIND_DIAGONAL, 2'd1, 2'd1, 3'd1};
            5'd2    : entry = {4'd7,  KIND_DIAGONAL, 2'd2, 2'd2, 3'd2};
            5'd3    : entry = {4'd9,  KIND_DIAGONAL, 2'd3, 2'd3, 3'd3};
            5'd4    : entry = {4'd10, KIND_MEASURE,  2'd0, 2'd0, 3'd0};
            5'd5    : entry = {4'd11, KIND_MEASURE,  2'd1, 2'd0, 3'd1};
            5'd6    : entry = {4'd12, KIND_MEASURE,  2'd2, 2'd0, 3'd2};
            5'd7    : entry = {4'd13, KIND_MEASURE,  2'd3, 2'd0, 3'd3};
            5'd8    : entry = {4'd1,  KIND_LOWER,    2'd1, 2'd0, 3'd0};
            5'd9    : entry = {4'd2,  KIND_LOWER,    2'd2, 2'd0, 3'd1};
            5'd10   : entry = {4'd3,  KIND_LOWER,    2'd3, 2'd0, 3'd2};
            5'd11   : entry = {4'd5,  KIND_LOWER,    2'd2, 2'd1, 3'd3};
            5'd12   : entry = {4'd6,  KIND_LOWER,    2'd3, 2'd1, 3'd4};
            5'd13   : entry = {4'd8,  KIND_LOWER,    2'd3, 2'd2, 3'd5};
            5'd14   : entry = {4'd10, KIND_RHS,      2'd0, 2'd0, 3'd0};
            5'd15   : entry = {4'd11, KIND_RHS,      2'd1, 2'd0, 3'd1};
            5'd16   : entry = {4'd12, KIND_RHS,      2'd2, 2'd0, 3'd2};
            default : entry = {4'd13, KIND_RHS,      2'd3, 2'd0, 3'd3};
        endcase
    end

    wire [3:0]  item_sum    = entry[12:9];
    wire [1:0]  item_kind   = entry[8:7];
    wire [1:0]  item_row    = entry[6:5];
    wire [1:0]  item_column = entry[4:3];
    wire [2:0]  item_index  = entry[2:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            item    <= 5'd0;
            running <= 1'b0;
        end else if (flush) begin
            running <= 1'b0;
        end else if (start) begin
            item    <= 5'd0;
            running <= 1'b1;
        end else if (running) begin
            item    <= item + 5'd1;
            running <= (item != LAST_ITEM);
        end
    end

    // -----------------------------------------------------------------------
    // Stage 1: lane sum
    // -----------------------------------------------------------------------
    reg  [47:0] lane_0;
    reg  [47:0] lane_1;

    always @(*) begin
        case (item_sum)
            4'd0    : {lane_1, lane_0} = {sums_1[47:0],       sums_0[47:0]};
            4'd1    : {lane_1, lane_0} = {sums_1[95:48],      sums_0[95:48]};
            4'd2    : {lane_1, lane_0} = {sums_1[143:96],     sums_0[143:96]};
            4'd3    : {lane_1, lane_0} = {sums_1[191:144],    sums_0[191:144]};
            4'd4    : {lane_1, lane_0} = {sums_1[239:192],    sums_0[239:192]};
            4'd5    : {lane_1, lane_0} = {sums_1[287:240],    sums_0[287:240]};
            4'd6    : {lane_1, lane_0} = {sums_1[335:288],    sums_0[335:288]};
            4'd7    : {lane_1, lane_0} = {sums_1[383:336],    sums_0[383:336]};
            4'd8    : {lane_1, lane_0} = {sums_1[431:384],    sums_0[431:384]};
            4'd9    : {lane_1, lane_0} = {sums_1[479:432],    sums_0[479:432]};
            4'd10   : {lane_1, lane_0} = {sums_1[527:480],    sums_0[527:480]};
            4'd11   : {lane_1, lane_0} = {sums_1[575:528],    sums_0[575:528]};
            4'd12   : {lane_1, lane_0} = {sums_1[623:576],    sums_0[623:576]};
            default : {lane_1, lane_0} = {sums_1[671:624],    sums_0[671:624]};
        endcase
    end

    reg         valid_1;
    reg  [1:0]  kind_1;
    reg  [1:0]  row_1;
    reg  [1:0]  column_1;
    reg  [2:0]  index_1;
    reg  [49:0] total;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_1  <= 1'b0;
            kind_1   <= 2'd0;
            row_1    <= 2'd0;
            column_1 <= 2'd0;
            index_1  <= 3'd0;
            total    <= 50'd0;
        end else begin
            valid_1  <= running & ~flush;
            kind_1   <= item_kind;
            row_1    <= item_row;
            column_1 <= item_column;
            index_1  <= item_index;
            total    <= {{2{lane_0[47]}}, lane_0} + {{2{lane_1[47]}}, lane_1};
        end
    end

    // -----------------------------------------------------------------------
    // Stage 2: shifts and scaled value
    // -----------------------------------------------------------------------
    // A diagonal item finds its own row shift and is scaled by it in the
    // same cycle, so the first pivot is written two cycles after the start.
    reg  [3:0]  shift [0:3];
    reg  [49:0] spread;
    integer     i;

    // h = ceil((length - 30) / 2), g = length - 30, neither below 0
    wire [5:0]  total_length  = bit_length(total);
    wire [5:0]  total_excess  = total_length - 6'd29;
    wire [3:0]  row_shift     = (total_length > 6'd30) ? total_excess[4:1] : 4'd0;

    wire [5:0]  spread_length = bit_length(spread);
    wire [5:0]  spread_excess = spread_length - 6'd30;
    wire [4:0]  common_shift  = (spread_length > 6'd30) ? spread_excess[4:0] : 5'd0;

    reg  [4:0]  amount;

    always @(*) begin
        case (kind_1)
            KIND_DIAGONAL : amount = {row_shift, 1'b0};
            KIND_MEASURE  : amount = {1'b0, shift[row_1]};
            KIND_RHS      : amount = {1'b0, shift[row_1]} + common_shift;
            default       : amount = {1'b0, shift[row_1]} + {1'b0, shift[column_1]};
        endcase
    end

    wire [49:0] value  = kind_1[1] ? 50'd0 - total : total;
    wire [49:0] scaled = $signed(value) >>> amount;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (i = 0; i < 4; i = i + 1) begin
                shift[i] <= 4'd0;
            end
        end else if (valid_1 & (kind_1 == KIND_DIAGONAL)) begin
            shift[row_1] <= row_shift;
        end
    end

    assign write_diagonal = valid_1 & (kind_1 == KIND_DIAGONAL);
    assign write_lower    = valid_1 & (kind_1 == KIND_LOWER);
    assign write_vector   = valid_1 & (kind_1 == KIND_RHS);
    assign write_index    = index_1;
    assign write_value    = scaled[31:0];

    // -----------------------------------------------------------------------
    // Stage 3: common right-hand-side shift
    // -----------------------------------------------------------------------
    // The largest bit length of the four magnitudes is the bit length of
    // their bitwise OR.
    reg         valid_2;
    reg  [49:0] estimate;

    wire [49:0] magnitude = estimate[49] ? 50'd0 - estimate : estimate;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_2  <= 1'b0;
            estimate <= 50'd0;
        end else begin
            valid_2  <= valid_1 & (kind_1 == KIND_MEASURE) & ~flush;
            estimate <= scaled;
        end
    end

    wire spread_clk;

    icp_clock_gate u_gate_spread (
        .clk         (clk),
        .enable      (start | valid_2),
        .test_enable (scan_en),
        .gated_clk   (spread_clk)
    );

    always @(posedge spread_clk or negedge rst_n) begin
        if (!rst_n) begin
            spread <= 50'd0;
        end else if (start) begin
            spread <= 50'd0;
        end else begin
            spread <= spread | magnitude;
        end
    end

    assign row_shifts = {shift[3], shift[2], shift[1], shift[0]};
    assign rhs_shift  = common_shift;

endmodule
