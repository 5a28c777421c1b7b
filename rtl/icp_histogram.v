// ===========================================================================
// icp_histogram.v : residual histogram and trim threshold search
// ===========================================================================

module icp_histogram (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // pass
    input  wire        clear,
    input  wire        increment_0,
    input  wire [5:0]  bin_0,
    input  wire        increment_1,
    input  wire [5:0]  bin_1,

    // threshold
    input  wire        load_initial,
    input  wire [15:0] trim_init,
    input  wire        search,
    input  wire [7:0]  keep,
    input  wire [3:0]  hist_shift,
    output reg  [17:0] threshold,
    output reg         search_done
);

    // -----------------------------------------------------------------------
    // Bins
    // -----------------------------------------------------------------------
    reg  [10:0] count [0:63];
    reg         any_candidate;
    reg  [18:0] kept_sum;
    reg  [63:0] hit_0;
    reg  [63:0] hit_1;

    always @(*) begin
        hit_0 = 64'd0;
        hit_1 = 64'd0;
        hit_0[bin_0] = increment_0;
        hit_1[bin_1] = increment_1;
    end

    // Each bin has its own gate, open when a lane hits the bin or a pass
    // clears it. Both lanes can hit one bin in the same cycle, so a bin
    // grows by 1 or 2.
    genvar bin;
    generate
        for (bin = 0; bin < 64; bin = bin + 1) begin : gen_bin
            wire count_clk;

            icp_clock_gate u_gate_count (
                .clk         (clk),
                .enable      (clear | hit_0[bin] | hit_1[bin]),
                .test_enable (scan_en),
                .gated_clk   (count_clk)
            );

            always @(posedge count_clk or negedge rst_n) begin
                if (!rst_n) begin
                    count[bin] <= 11'd0;
                end else if (clear) begin
                    count[bin] <= 11'd0;
                end else begin
                    count[bin] <= count[bin] + {9'd0, hit_0[bin] & hit_1[bin], hit_0[bin] ^ hit_1[bin]};
                end
            end
        end
    endgenerate

    // C * KEEP is summed as the candidates arrive, since KEEP is fixed for
    // the window.
    wire [18:0] keep_0 = increment_0 ? {11'd0, keep} : 19'd0;
    wire [18:0] keep_1 = increment_1 ? {11'd0, keep} : 19'd0;
    wire        kept_clk;

    icp_clock_gate u_gate_kept (
        .clk         (clk),
        .enable      (clear | increment_0 | increment_1),
        .test_enable (scan_en),
        .gated_clk   (kept_clk)
    );

    always @(posedge kept_clk or negedge rst_n) begin
        if (!rst_n) begin
            any_candidate <= 1'b0;
            kept_sum      <= 19'd0;
        end else if (clear) begin
            any_candidate <= 1'b0;
            kept_sum      <= 19'd0;
        end else begin
            any_candidate <= 1'b1;
            kept_sum      <= kept_sum + keep_0 + keep_1;
        end
    end

    // -----------------------------------------------------------------------
    // Search
    // -----------------------------------------------------------------------
    wire [10:0] kept_count = kept_sum[18:8];

    reg         searching;
    reg  [5:0]  index;
    reg  [10:0] target;
    reg  [10:0] total;

    wire [10:0] next_total = total + count[index];
    wire        reached    = (next_total >= target);
    wire [6:0]  bins_kept  = {1'b0, index} + 7'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            searching   <= 1'b0;
            search_done <= 1'b0;
        end else if (search) begin
            searching   <= any_candidate;
            search_done <= ~any_candidate;
        end else begin
            searching   <= searching & ~reached;
            search_done <= searching & reached;
        end
    end

    // search position
    wire search_clk;

    icp_clock_gate u_gate_search (
        .clk         (clk),
        .enable      (search | searching),
        .test_enable (scan_en),
        .gated_clk   (search_clk)
    );

    always @(posedge search_clk or negedge rst_n) begin
        if (!rst_n) begin
            index <= 6'd0;
            total <= 11'd0;
        end else if (search) begin
            index <= 6'd0;
            total <= 11'd0;
        end else begin
            index <= index + 6'd1;
            total <= next_total;
        end
    end

    wire target_clk;

    icp_clock_gate u_gate_target (
        .clk         (clk),
        .enable      (search),
        .test_enable (scan_en),
        .gated_clk   (target_clk)
    );

    always @(posedge target_clk or negedge rst_n) begin
        if (!rst_n) begin
            target <= 11'd0;
        end else begin
            target <= (kept_count == 11'd0) ? 11'd1 : kept_count;
        end
    end

    // The threshold follows the search position in every step, so that its
    // gate needs no compare. The lanes read it only in a pass, and a pass
    // never overlaps a search, so only the value of the step that reaches
    // the target is ever used.
    wire stepping = searching & ~search;
    wire threshold_clk;

    icp_clock_gate u_gate_threshold (
        .clk         (clk),
        .enable      (load_initial | stepping),
        .test_enable (scan_en),
        .gated_clk   (threshold_clk)
    );

    always @(posedge threshold_clk or negedge rst_n) begin
        if (!rst_n) begin
            threshold <= 18'd0;
        end else if (stepping) begin
            threshold <= {11'd0, bins_kept} << hist_shift;
        end else begin
            threshold <= {2'b00, trim_init};
        end
    end

endmodule
