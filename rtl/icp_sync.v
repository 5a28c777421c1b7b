// ===========================================================================
// icp_sync.v : two-flop synchronizer
// ===========================================================================

module icp_sync #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire [WIDTH-1:0] data_in,
    output wire [WIDTH-1:0] data_out
);

    reg [WIDTH-1:0] first;
    reg [WIDTH-1:0] second;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first  <= {WIDTH{1'b0}};
            second <= {WIDTH{1'b0}};
        end else begin
            first  <= data_in;
            second <= first;
        end
    end

    assign data_out = second;

endmodule
