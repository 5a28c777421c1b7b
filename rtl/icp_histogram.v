// ===========================================================================
// icp_histogram.v : residual histogram and trim threshold search
// ===========================================================================

module icp_histogram (
    input  wire        clk,
    input  wire        rst_n,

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
    integer     k;

    always @(*) begin
        hit_0 = 64'd0;
        hit_1 = 64'd0;
        hit_0[bin_0] = increment_0;
        hit_1[bin_1] = increment_1;
    end

    // Both lanes can hit one bin in the same cycle, so a bin grows by 0, 1
    // or 2.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (k = 0; k < 64; k = k + 1) begin
                count[k] <= 11'd0;
            end
        end else if (clear) begin
            for (k = 0; k < 64; k = k + 1) begin
                count[k] <= 11'd0;
            end
        end else begin
            for (k = 0; k < 64; k = k + 1) begin
                count[k] <= count[k] + {9'd0, hit_0[k] & hit_1[k], hit_0[k] ^ hit_1[k]};
            end
        end
    end

    // C * KEEP is summed as the candidates arrive, since KEEP is fixed for
    // the window.
    wire [18:0] keep_0 = increment_0 ? {11'd0, keep} : 19'd0;
    wire [18:0] keep_1 = increment_1 ? {11'd0, keep} : 19'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            any_candidate <= 1'b0;
            kept_sum      <= 19'd0;
        end else if (clear) begin
            any_candidate <= 1'b0;
            kept_sum      <= 19'd0;
        end else begin
            any_candidate <= any_candidate | increment_0 | increment_1;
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
            index       <= 6'd0;
            target      <= 11'd0;
            total       <= 11'd0;
            threshold   <= 18'd0;
            search_done <= 1'b0;
        end else begin
            search_done <= 1'b0;
            if (load_initial) begin
                threshold <= {2'b00, trim_init};
            end
            if (search) begin
                searching   <= any_candidate;
                search_done <= ~any_candidate;
                index       <= 6'd0;
                target      <= (kept_count == 11'd0) ? 11'd1 : kept_count;
                total       <= 11'd0;
            end else if (searching) begin
                index <= index + 6'd1;
                total <= next_total;
                if (reached) begin
                    searching   <= 1'b0;
                    search_done <= 1'b1;
                    threshold   <= {11'd0, bins_kept} << hist_shift;
                end
            end
        end
    end

endmodule
