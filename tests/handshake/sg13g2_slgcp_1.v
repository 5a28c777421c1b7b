// ===========================================================================
// sg13g2_slgcp_1.v : clock gate cell model for the formal check
// ===========================================================================

module sg13g2_slgcp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    reg enable;

    // low-phase latch
    always_latch begin
        if (!CLK) begin
            enable = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable;

endmodule
