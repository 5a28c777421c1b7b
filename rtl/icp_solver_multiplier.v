// ===========================================================================
// icp_solver_multiplier.v : 32 x 33 signed multiplier, two passes
// ===========================================================================

module icp_solver_multiplier (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        start,
    input  wire [31:0] multiplicand,
    input  wire [32:0] multiplier,
    output reg  [63:0] product
);

    // -----------------------------------------------------------------------
    // Operands
    // -----------------------------------------------------------------------
    // The operands are held for both passes, so a new product can start
    // every second cycle.
    reg  [31:0] held_multiplicand;
    reg  [32:0] held_multiplier;
    reg         high_pass;
    wire        operands_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            high_pass <= 1'b0;
        end else begin
            high_pass <= start;
        end
    end

    icp_clock_gate u_gate_operands (
        .clk         (clk),
        .enable      (start),
        .test_enable (scan_en),
        .gated_clk   (operands_clk)
    );

    always @(posedge operands_clk or negedge rst_n) begin
        if (!rst_n) begin
            held_multiplicand <= 32'd0;
            held_multiplier   <= 33'd0;
        end else begin
            held_multiplicand <= multiplicand;
            held_multiplier   <= multiplier;
        end
    end

    // -----------------------------------------------------------------------
    // Passes: upper 17 bits, then lower 16 bits
    // -----------------------------------------------------------------------
    wire signed [31:0] factor_a = held_multiplicand;
    wire signed [16:0] factor_b = high_pass ? held_multiplier[32:16] : {1'b0, held_multiplier[15:0]};

    reg  signed [48:0] partial;
    reg  signed [48:0] upper;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            partial <= 49'sd0;
            upper   <= 49'sd0;
            product <= 64'd0;
        end else begin
            partial <= factor_a * factor_b;
            upper   <= partial;
            product <= {upper[47:0], 16'd0} + {{15{partial[48]}}, partial};
        end
    end

endmodule
