// ===========================================================================
// icp_delay_line.v : pipeline delay of a bundle of fields
// ===========================================================================

module icp_delay_line #(
    parameter WIDTH = 1,
    parameter DEPTH = 1
) (
    input              clk,
    input              rst_n,
    input  [WIDTH-1:0] data_in,
    output [WIDTH-1:0] data_out
);

reg [WIDTH-1:0] stage [0:DEPTH-1];

integer i;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        for (i = 0; i < DEPTH; i = i + 1)
            stage[i] <= {WIDTH{1'b0}};
    end else begin
        stage[0] <= data_in;
        for (i = 1; i < DEPTH; i = i + 1)
            stage[i] <= stage[i-1];
    end
end

assign data_out = stage[DEPTH-1];

endmodule
