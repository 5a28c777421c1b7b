// ===========================================================================
// icp_handshake.v : four-phase crossing with held data
// ===========================================================================

module icp_handshake #(
    parameter WIDTH       = 16,
    parameter GATE_SOURCE = 0,
    parameter GATE_SINK   = 0
) (
    input  wire             scan_en,

    // source domain
    input  wire             source_clk,
    input  wire             source_clear_n,
    input  wire             source_rst_n,
    input  wire [WIDTH-1:0] source_data,

    // sink domain
    input  wire             sink_clk,
    input  wire             sink_clear_n,
    input  wire             sink_rst_n,
    output reg  [WIDTH-1:0] sink_data,
    output wire             sink_capture
);

    // -----------------------------------------------------------------------
    // Source half
    // -----------------------------------------------------------------------
    reg             request;
    reg [1:0]       settle;
    reg [WIDTH-1:0] hold;
    reg             acknowledge;
    wire            acknowledge_seen;
    wire            settled;
    wire            launch;

    icp_sync u_acknowledge_sync (
        .clk      (source_clk),
        .rst_n    (source_rst_n),
        .data_in  (acknowledge),
        .data_out (acknowledge_seen)
    );

    // After a reset the acknowledge synchronizer reads 0 until it refills, so
    // the source waits three cycles before it trusts it.
    assign settled = settle == 2'd3;
    assign launch  = settled & ~request & ~acknowledge_seen;

    always @(posedge source_clk or negedge source_rst_n) begin
        if (!source_rst_n) begin
            settle <= 2'd0;
        end else if (!settled) begin
            settle <= settle + 2'd1;
        end
    end

    always @(posedge source_clk) begin
        if (!source_clear_n) begin
            request <= 1'b0;
        end else if (launch) begin
            request <= 1'b1;
        end else if (acknowledge_seen) begin
            request <= 1'b0;
        end
    end

    // The hold register has no reset. It must keep its data through a source
    // reset, because the sink may still be sampling it.
    generate
        if (GATE_SOURCE) begin : gen_hold_gate
            wire hold_clk;

            icp_clock_gate u_gate_hold (
                .clk         (source_clk),
                .enable      (launch),
                .test_enable (scan_en),
                .gated_clk   (hold_clk)
            );

            always @(posedge hold_clk) begin
                hold <= source_data;
            end
        end else begin : gen_hold_enable
            always @(posedge source_clk) begin
                if (launch) begin
                    hold <= source_data;
                end
            end
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Sink half
    // -----------------------------------------------------------------------
    wire request_seen;

    icp_sync u_request_sync (
        .clk      (sink_clk),
        .rst_n    (sink_rst_n),
        .data_in  (request),
        .data_out (request_seen)
    );

    assign sink_capture = request_seen & ~acknowledge;

    always @(posedge sink_clk) begin
        if (!sink_clear_n) begin
            acknowledge <= 1'b0;
        end else begin
            acknowledge <= request_seen;
        end
    end

    generate
        if (GATE_SINK) begin : gen_sink_gate
            wire sink_data_clk;

            icp_clock_gate u_gate_sink_data (
                .clk         (sink_clk),
                .enable      (sink_capture),
                .test_enable (scan_en),
                .gated_clk   (sink_data_clk)
            );

            always @(posedge sink_data_clk or negedge sink_rst_n) begin
                if (!sink_rst_n) begin
                    sink_data <= {WIDTH{1'b0}};
                end else begin
                    sink_data <= hold;
                end
            end
        end else begin : gen_sink_enable
            always @(posedge sink_clk or negedge sink_rst_n) begin
                if (!sink_rst_n) begin
                    sink_data <= {WIDTH{1'b0}};
                end else if (sink_capture) begin
                    sink_data <= hold;
                end
            end
        end
    endgenerate

endmodule
