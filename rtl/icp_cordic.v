// ===========================================================================
// icp_cordic.v : rotation angle by 12-step CORDIC vectoring
// ===========================================================================

module icp_cordic (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        start,
    input  wire [31:0] a,
    input  wire [31:0] b,
    output wire [9:0]  phi
);

    localparam [15:0] HALF_TURN = 16'h8000;
    localparam [15:0] ROUNDING  = 16'd32;

    // -----------------------------------------------------------------------
    // Arctangent table, 65,536 to a turn
    // -----------------------------------------------------------------------
    reg  [3:0]  iteration;
    reg  [15:0] arctangent;

    always @(*) begin
        case (iteration)
            4'd0    : arctangent = 16'd8192;
            4'd1    : arctangent = 16'd4836;
            4'd2    : arctangent = 16'd2555;
            4'd3    : arctangent = 16'd1297;
            4'd4    : arctangent = 16'd651;
            4'd5    : arctangent = 16'd326;
            4'd6    : arctangent = 16'd163;
            4'd7    : arctangent = 16'd81;
            4'd8    : arctangent = 16'd41;
            4'd9    : arctangent = 16'd20;
            4'd10   : arctangent = 16'd10;
            default : arctangent = 16'd5;
        endcase
    end

    // -----------------------------------------------------------------------
    // Vectoring
    // -----------------------------------------------------------------------
    reg  signed [32:0] x;
    reg  signed [32:0] y;
    reg         [15:0] angle;
    reg                running;

    wire signed [32:0] x_start   = {{3{a[31]}}, a[31:2]};
    wire signed [32:0] y_start   = {{3{b[31]}}, b[31:2]};
    wire signed [32:0] x_shifted = x >>> iteration;
    wire signed [32:0] y_shifted = y >>> iteration;

    wire vectoring_clk;

    icp_clock_gate u_gate_vectoring (
        .clk         (clk),
        .enable      (start | running),
        .test_enable (scan_en),
        .gated_clk   (vectoring_clk)
    );

    always @(posedge vectoring_clk or negedge rst_n) begin
        if (!rst_n) begin
            x         <= 33'sd0;
            y         <= 33'sd0;
            angle     <= 16'd0;
            iteration <= 4'd0;
            running   <= 1'b0;
        end else if (start) begin
            x         <= a[31] ? -x_start : x_start;
            y         <= a[31] ? -y_start : y_start;
            angle     <= a[31] ? HALF_TURN : 16'd0;
            iteration <= 4'd0;
            running   <= 1'b1;
        end else begin
            if (!y[32]) begin
                x     <= x + y_shifted;
                y     <= y - x_shifted;
                angle <= angle + arctangent;
            end else begin
                x     <= x - y_shifted;
                y     <= y + x_shifted;
                angle <= angle - arctangent;
            end
            iteration <= iteration + 4'd1;
            running   <= (iteration != 4'd11);
        end
    end

    wire [15:0] rounded = angle + ROUNDING;

    assign phi = rounded[15:6];

endmodule
