// ===========================================================================
// reset_pin_rule.sv : minimum reset pin length on two free clocks
// ===========================================================================

module reset_pin_rule (
    input wire own_clk,
    input wire other_clk,
    input wire reset_pin_n
);

    // The pin stays low for four rises of its own clock, and for three rises
    // of the other clock after the third, which clears the handshake flops.
    // The minimum reset of 200 ns gives both for either domain, because 200 ns
    // is four ring_clk cycles and the third clk rise comes within 24 ns.
    reg       own_clk_last;
    reg       other_clk_last;
    reg       pin_last;
    reg [2:0] own_edges          = 3'd0;
    reg [1:0] other_edges_late   = 2'd0;
    wire      own_edge;
    wire      other_edge;

    assign own_edge   = own_clk & ~own_clk_last;
    assign other_edge = other_clk & ~other_clk_last;

    initial assume (!reset_pin_n);

    always @($global_clock) begin
        own_clk_last   <= own_clk;
        other_clk_last <= other_clk;
        pin_last       <= reset_pin_n;
    end

    // rises that sampled the pin low
    always @($global_clock) begin
        if (reset_pin_n) begin
            own_edges        <= 3'd0;
            other_edges_late <= 2'd0;
        end else if (!pin_last) begin
            if (own_edge && own_edges != 3'd4) begin
                own_edges <= own_edges + 3'd1;
            end
            if (other_edge && own_edges >= 3'd3 && other_edges_late != 2'd3) begin
                other_edges_late <= other_edges_late + 2'd1;
            end
        end
    end

    always @* begin
        if (reset_pin_n && !pin_last) begin
            assume (own_edges == 3'd4);
            assume (other_edges_late == 2'd3);
        end
    end

endmodule
