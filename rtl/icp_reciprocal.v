// ===========================================================================
// icp_reciprocal.v : pivot reciprocals, radix-4 restoring division
// ===========================================================================

module icp_reciprocal (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         start,
    input  wire         flush,
    input  wire [1:0]   column,
    input  wire [31:0]  pivot,
    output wire [127:0] reciprocals,
    output wire [19:0]  shifts
);

    // The dividend 2^61 is 2^29 followed by sixteen zero radix-4 digits.
    localparam [30:0] FIRST_REMAINDER = 31'h2000_0000;

    function [5:0] bit_length;
        input [30:0] value;
        integer k;
        begin
            bit_length = 6'd0;
            for (k = 0; k < 31; k = k + 1) begin
                if (value[k]) begin
                    bit_length = k[5:0] + 6'd1;
                end
            end
        end
    endfunction

    // -----------------------------------------------------------------------
    // Normalization
    // -----------------------------------------------------------------------
    wire [5:0]  length     = bit_length(pivot[30:0]);
    wire [5:0]  lead       = 6'd31 - length;
    wire [30:0] normalized = pivot[30:0] << lead[4:0];

    // -----------------------------------------------------------------------
    // Digit selection
    // -----------------------------------------------------------------------
    reg  [30:0] divisor;
    reg  [32:0] triple;
    reg  [30:0] remainder;
    reg  [3:0]  count;
    reg         running;
    reg  [1:0]  target;

    wire [33:0] partial     = {1'b0, remainder, 2'b00};
    wire [33:0] minus_one   = partial - {3'b000, divisor};
    wire [33:0] minus_two   = partial - {2'b00, divisor, 1'b0};
    wire [33:0] minus_three = partial - {1'b0, triple};

    // The first digit is 1 or 2, so the triple divisor is still being formed
    // while it is chosen.
    wire        fits_three  = ~minus_three[33] & (count != 4'd0);
    wire        fits_two    = ~minus_two[33];
    wire        fits_one    = ~minus_one[33];

    reg  [1:0]  digit;
    reg  [30:0] next_remainder;

    always @(*) begin
        if (fits_three) begin
            digit          = 2'd3;
            next_remainder = minus_three[30:0];
        end else if (fits_two) begin
            digit          = 2'd2;
            next_remainder = minus_two[30:0];
        end else if (fits_one) begin
            digit          = 2'd1;
            next_remainder = minus_one[30:0];
        end else begin
            digit          = 2'd0;
            next_remainder = partial[30:0];
        end
    end

    // -----------------------------------------------------------------------
    // Iteration
    // -----------------------------------------------------------------------
    // Only the running flag and the shifts see flush. A flush comes from the
    // pivot test, too late for a gate enable, and it ends the solve, so what
    // the other registers take in its cycle is never read: the next start
    // reloads them, and a column's 16 digits replace its whole quotient
    // before the microprogram reads it.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
        end else if (flush) begin
            running <= 1'b0;
        end else if (start) begin
            running <= 1'b1;
        end else if (running) begin
            running <= (count != 4'd15);
        end
    end

    wire divisor_clk;

    icp_clock_gate u_gate_divisor (
        .clk         (clk),
        .enable      (start),
        .test_enable (scan_en),
        .gated_clk   (divisor_clk)
    );

    always @(posedge divisor_clk or negedge rst_n) begin
        if (!rst_n) begin
            divisor <= 31'd0;
            target  <= 2'd0;
        end else begin
            divisor <= normalized;
            target  <= column;
        end
    end

    wire remainder_clk;

    icp_clock_gate u_gate_remainder (
        .clk         (clk),
        .enable      (start | running),
        .test_enable (scan_en),
        .gated_clk   (remainder_clk)
    );

    always @(posedge remainder_clk or negedge rst_n) begin
        if (!rst_n) begin
            remainder <= 31'd0;
            count     <= 4'd0;
        end else if (start) begin
            remainder <= FIRST_REMAINDER;
            count     <= 4'd0;
        end else begin
            remainder <= next_remainder;
            count     <= count + 4'd1;
        end
    end

    wire stepping = running & ~start;
    wire triple_clk;

    icp_clock_gate u_gate_triple (
        .clk         (clk),
        .enable      (stepping),
        .test_enable (scan_en),
        .gated_clk   (triple_clk)
    );

    always @(posedge triple_clk or negedge rst_n) begin
        if (!rst_n) begin
            triple <= 33'd0;
        end else begin
            triple <= {2'b00, divisor} + {1'b0, divisor, 1'b0};
        end
    end

    // -----------------------------------------------------------------------
    // Results by column
    // -----------------------------------------------------------------------
    reg [31:0] quotient [0:3];
    reg [4:0]  shift    [0:3];
    integer    j;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (j = 0; j < 4; j = j + 1) begin
                shift[j] <= 5'd0;
            end
        end else if (start & ~flush) begin
            shift[column] <= lead[4:0];
        end
    end

    genvar index;
    generate
        for (index = 0; index < 4; index = index + 1) begin : gen_column
            wire quotient_clk;

            icp_clock_gate u_gate_quotient (
                .clk         (clk),
                .enable      (stepping & (target == index)),
                .test_enable (scan_en),
                .gated_clk   (quotient_clk)
            );

            always @(posedge quotient_clk or negedge rst_n) begin
                if (!rst_n) begin
                    quotient[index] <= 32'd0;
                end else begin
                    quotient[index] <= {quotient[index][29:0], digit};
                end
            end
        end
    endgenerate

    assign reciprocals = {quotient[3], quotient[2], quotient[1], quotient[0]};
    assign shifts      = {shift[3], shift[2], shift[1], shift[0]};

endmodule
