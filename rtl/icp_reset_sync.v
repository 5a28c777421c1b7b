// ===========================================================================
// icp_reset_sync.v : reset synchronizer with early handshake clear
// ===========================================================================

module icp_reset_sync (
    input  wire clk,
    input  wire reset_pin_n,
    input  wire test_mode,
    output wire handshake_clear_n,
    output wire logic_rst_n
);

    // The pin is sampled like any other asynchronous input, so assertion
    // reaches the domain on a clock edge too. The handshake flops clear
    // synchronously from the second stage while the third stage clears the
    // rest of the domain, which keeps every port quiet before its logic resets.
    reg [2:0] stage;

    always @(posedge clk) begin
        stage <= {stage[1:0], reset_pin_n};
    end

    // scan bypass
    assign handshake_clear_n = test_mode ? reset_pin_n : stage[1];
    assign logic_rst_n       = test_mode ? reset_pin_n : stage[2];

endmodule
