// ===========================================================================
// icp_term_accumulator.v : two-stage product and 48-bit sum
// ===========================================================================

module icp_term_accumulator #(
    parameter A_WIDTH = 18,
    parameter B_WIDTH = 18,
    parameter SPLIT   = 9
) (
    input                             clk,
    input                             rst_n,
    input                             clear,
    input                             update,
    input      signed [A_WIDTH-1:0]   a,
    input      signed [B_WIDTH-1:0]   b,
    output reg [47:0]                 total
);

// ---------------------------------------------------------------------------
// Half products
// ---------------------------------------------------------------------------

wire signed [A_WIDTH-SPLIT-1:0] a_upper = a[A_WIDTH-1:SPLIT];
wire signed [SPLIT:0]           a_lower = {1'b0, a[SPLIT-1:0]};

reg signed [A_WIDTH-SPLIT+B_WIDTH-1:0] upper_product;
reg signed [SPLIT+B_WIDTH:0]           lower_product;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        upper_product <= {(A_WIDTH-SPLIT+B_WIDTH){1'b0}};
        lower_product <= {(SPLIT+B_WIDTH+1){1'b0}};
    end else begin
        upper_product <= a_upper * b;
        lower_product <= a_lower * b;
    end
end

// ---------------------------------------------------------------------------
// Product
// ---------------------------------------------------------------------------

wire [A_WIDTH+B_WIDTH-1:0] upper_shifted  = {upper_product, {SPLIT{1'b0}}};
wire [A_WIDTH+B_WIDTH-1:0] lower_extended = {{(A_WIDTH-SPLIT-1){lower_product[SPLIT+B_WIDTH]}}, lower_product};

reg [A_WIDTH+B_WIDTH-1:0] product;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
        product <= {(A_WIDTH+B_WIDTH){1'b0}};
    else
        product <= upper_shifted + lower_extended;
end

// ---------------------------------------------------------------------------
// Accumulator
// ---------------------------------------------------------------------------

wire [47:0] addend = {{(48-A_WIDTH-B_WIDTH){product[A_WIDTH+B_WIDTH-1]}}, product};

always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
        total <= 48'd0;
    else if (clear)
        total <= 48'd0;
    else if (update)
        total <= total + addend;
end

endmodule
