// ===========================================================================
// handshake_probe.sv : crossing and resets with protocol signals brought out
// ===========================================================================

module handshake_probe #(
    parameter WIDTH       = 16,
    parameter GATE_SOURCE = 0,
    parameter GATE_SINK   = 0
) (
    // source domain
    input  wire             source_clk,
    input  wire             source_reset_pin_n,
    input  wire [WIDTH-1:0] source_data,
    output wire             source_clear_n,
    output wire             source_rst_n,
    output wire             request,
    output wire             acknowledge_first,
    output wire             acknowledge_seen,
    output wire [WIDTH-1:0] hold,

    // sink domain
    input  wire             sink_clk,
    input  wire             sink_reset_pin_n,
    output wire             sink_clear_n,
    output wire             sink_rst_n,
    output wire             request_first,
    output wire             request_seen,
    output wire             acknowledge,
    output wire             sink_capture,
    output wire [WIDTH-1:0] sink_data
);

    // -----------------------------------------------------------------------
    // Resets in the functional mode
    // -----------------------------------------------------------------------
    icp_reset_sync u_source_reset (
        .clk               (source_clk),
        .reset_pin_n       (source_reset_pin_n),
        .test_mode         (1'b0),
        .handshake_clear_n (source_clear_n),
        .logic_rst_n       (source_rst_n)
    );

    icp_reset_sync u_sink_reset (
        .clk               (sink_clk),
        .reset_pin_n       (sink_reset_pin_n),
        .test_mode         (1'b0),
        .handshake_clear_n (sink_clear_n),
        .logic_rst_n       (sink_rst_n)
    );

    // -----------------------------------------------------------------------
    // Crossing
    // -----------------------------------------------------------------------
    icp_handshake #(
        .WIDTH       (WIDTH),
        .GATE_SOURCE (GATE_SOURCE),
        .GATE_SINK   (GATE_SINK)
    ) u_handshake (
        .scan_en        (1'b0),
        .source_clk     (source_clk),
        .source_clear_n (source_clear_n),
        .source_rst_n   (source_rst_n),
        .source_data    (source_data),
        .sink_clk       (sink_clk),
        .sink_clear_n   (sink_clear_n),
        .sink_rst_n     (sink_rst_n),
        .sink_data      (sink_data),
        .sink_capture   (sink_capture)
    );

    // -----------------------------------------------------------------------
    // Protocol signals
    // -----------------------------------------------------------------------
    assign request           = u_handshake.request;
    assign acknowledge_first = u_handshake.u_acknowledge_sync.first;
    assign acknowledge_seen  = u_handshake.acknowledge_seen;
    assign hold              = u_handshake.hold;
    assign request_first     = u_handshake.u_request_sync.first;
    assign request_seen      = u_handshake.request_seen;
    assign acknowledge       = u_handshake.acknowledge;

endmodule
