// ===========================================================================
// handshake_check.sv : four-phase crossing properties on two free clocks
// ===========================================================================

module handshake_check #(
    parameter WIDTH = 16
) (
    input wire             source_clk,
    input wire             source_reset_pin_n,
    input wire [WIDTH-1:0] source_data,
    input wire             sink_clk,
    input wire             sink_reset_pin_n
);

    wire             source_clear_n;
    wire             source_rst_n;
    wire             request;
    wire             acknowledge_first;
    wire             acknowledge_seen;
    wire [WIDTH-1:0] hold;
    wire             sink_clear_n;
    wire             sink_rst_n;
    wire             request_first;
    wire             request_seen;
    wire             acknowledge;
    wire             sink_capture;
    wire [WIDTH-1:0] sink_data;

    handshake_probe u_probe (
        .source_clk         (source_clk),
        .source_reset_pin_n (source_reset_pin_n),
        .source_data        (source_data),
        .source_clear_n     (source_clear_n),
        .source_rst_n       (source_rst_n),
        .request            (request),
        .acknowledge_first  (acknowledge_first),
        .acknowledge_seen   (acknowledge_seen),
        .hold               (hold),
        .sink_clk           (sink_clk),
        .sink_reset_pin_n   (sink_reset_pin_n),
        .sink_clear_n       (sink_clear_n),
        .sink_rst_n         (sink_rst_n),
        .request_first      (request_first),
        .request_seen       (request_seen),
        .acknowledge        (acknowledge),
        .sink_capture       (sink_capture),
        .sink_data          (sink_data)
    );

    // -----------------------------------------------------------------------
    // Reset pins
    // -----------------------------------------------------------------------
    reset_pin_rule u_source_pin (
        .own_clk     (source_clk),
        .other_clk   (sink_clk),
        .reset_pin_n (source_reset_pin_n)
    );

    reset_pin_rule u_sink_pin (
        .own_clk     (sink_clk),
        .other_clk   (source_clk),
        .reset_pin_n (sink_reset_pin_n)
    );

    reg  sink_clk_last;
    wire sink_edge;

    assign sink_edge = sink_clk & ~sink_clk_last;

    always @($global_clock) begin
        sink_clk_last <= sink_clk;
    end

    // -----------------------------------------------------------------------
    // Monitors
    // -----------------------------------------------------------------------
    // The checks start once each pin has been released, when every flop of
    // both halves has been cleared.
    reg             source_released = 1'b0;
    reg             sink_released   = 1'b0;
    wire            started;
    reg             answered;
    reg             request_last;
    reg             sink_capture_last;
    reg             captured;
    reg [WIDTH-1:0] launched_data;
    reg [1:0]       launches         = 2'd0;
    reg             source_reset_run = 1'b0;
    reg             sink_reset_run   = 1'b0;
    wire            launch_step;
    wire            capture_step;

    assign started = source_released & sink_released;

    always @($global_clock) begin
        if (source_reset_pin_n) begin
            source_released <= 1'b1;
        end
        if (sink_reset_pin_n) begin
            sink_released <= 1'b1;
        end
    end

    // acknowledge seen high during the current request
    always @($global_clock) begin
        answered <= request & (answered | acknowledge);
    end

    always @($global_clock) begin
        request_last      <= request;
        sink_capture_last <= sink_capture;
    end

    assign launch_step  = request & ~request_last;
    assign capture_step = sink_edge & sink_capture_last & sink_rst_n;

    // captures since the last launch or sink reset
    always @($global_clock) begin
        if (!sink_clear_n || !sink_rst_n || launch_step) begin
            captured <= 1'b0;
        end else if (capture_step) begin
            captured <= 1'b1;
        end
    end

    always @($global_clock) begin
        if (launch_step) begin
            launched_data <= hold;
        end
    end

    // activity for the cover points
    always @($global_clock) begin
        if (started && launch_step && launches != 2'd3) begin
            launches <= launches + 2'd1;
        end
        if (started && !source_rst_n) begin
            source_reset_run <= 1'b1;
        end
        if (started && !sink_rst_n) begin
            sink_reset_run <= 1'b1;
        end
    end

    // -----------------------------------------------------------------------
    // Source rules
    // -----------------------------------------------------------------------
    always @($global_clock) begin
        if (started) begin
            // request held until acknowledged, but for the source clear
            if ($fell(request)) begin
                request_held: assert (!$past(source_clear_n) || answered);
            end
            // hold changes only with no request out and none in the sink
            if ($changed(hold)) begin
                data_stable: assert (!$past(request) && !$past(acknowledge_seen));
                data_stable_at_sink: assert (!$past(request_first) && !$past(request_seen) && !$past(acknowledge));
            end
            // no request before the acknowledge has fallen
            if (launch_step) begin
                request_after_acknowledge: assert (!$past(acknowledge) && !acknowledge && !$past(acknowledge_first));
            end
        end
    end

    // -----------------------------------------------------------------------
    // Sink rules
    // -----------------------------------------------------------------------
    always @($global_clock) begin
        if (started) begin
            // acknowledge follows the seen request, or the sink clear
            if ($rose(acknowledge)) begin
                acknowledge_after_request: assert ($past(request_seen));
            end
            if ($fell(acknowledge)) begin
                acknowledge_held: assert (!$past(request_seen) || !$past(sink_clear_n));
            end
            // one capture per launch, of the launched data
            if (capture_step) begin
                capture_once: assert (!captured);
                data_delivered: assert (sink_data == launched_data);
            end
        end
    end

    // -----------------------------------------------------------------------
    // Cover points
    // -----------------------------------------------------------------------
    always @($global_clock) begin
        if (started) begin
            second_transfer: cover (launch_step && launches == 2'd1);
            capture_after_source_reset: cover (capture_step && source_reset_run && source_rst_n);
            capture_after_sink_reset: cover (capture_step && sink_reset_run);
        end
    end

endmodule
