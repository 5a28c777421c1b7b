// ===========================================================================
// icp_point_buffer.v : lane point buffer and read capture
// ===========================================================================

module icp_point_buffer #(
    parameter LANES         = 2,
    parameter ADDRESS_WIDTH = (LANES == 1) ? 10 : 9
) (
    input                      clk,
    input                      datapath_clk,
    input                      rst_n,

    input                      write,
    input  [ADDRESS_WIDTH-1:0] write_address,
    input  [63:0]              write_data,

    input                      read,
    input  [ADDRESS_WIDTH-1:0] read_address,

    output [57:0]              point
);

wire [ADDRESS_WIDTH-1:0] address = write ? write_address : read_address;
wire                     access  = write | read;

// ---------------------------------------------------------------------------
// First pair, low and high word side by side
// ---------------------------------------------------------------------------

wire        first_enable;
wire [31:0] low_data;
wire [31:0] high_data;

icp_sram_512x32 u_point_low (
    .clk        (clk),
    .enable     (first_enable),
    .write      (write),
    .address    (address[8:0]),
    .write_data (write_data[31:0]),
    .read_data  (low_data)
);

icp_sram_512x32 u_point_high (
    .clk        (clk),
    .enable     (first_enable),
    .write      (write),
    .address    (address[8:0]),
    .write_data (write_data[63:32]),
    .read_data  (high_data)
);

// Capture at the macro pins. The six low angle bits are never used, so
// they are not captured.
reg [31:0] low_capture;
reg [25:0] high_capture;

always @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
        low_capture  <= 32'd0;
        high_capture <= 26'd0;
    end else begin
        low_capture  <= low_data;
        high_capture <= high_data[31:6];
    end
end

generate
if (LANES == 1) begin : g_deep

    // -----------------------------------------------------------------------
    // Second pair, addresses 512 to 1023
    // -----------------------------------------------------------------------

    wire [31:0] low_data_1;
    wire [31:0] high_data_1;

    assign first_enable = access & ~address[9];

    icp_sram_512x32 u_point_low_1 (
        .clk        (clk),
        .enable     (access & address[9]),
        .write      (write),
        .address    (address[8:0]),
        .write_data (write_data[31:0]),
        .read_data  (low_data_1)
    );

    icp_sram_512x32 u_point_high_1 (
        .clk        (clk),
        .enable     (access & address[9]),
        .write      (write),
        .address    (address[8:0]),
        .write_data (write_data[63:32]),
        .read_data  (high_data_1)
    );

    reg [31:0] low_capture_1;
    reg [25:0] high_capture_1;
    reg        pair_read;
    reg        pair_captured;
    reg [57:0] selected;

    always @(posedge datapath_clk or negedge rst_n) begin
        if (!rst_n) begin
            low_capture_1  <= 32'd0;
            high_capture_1 <= 26'd0;
            pair_read      <= 1'b0;
            pair_captured  <= 1'b0;
            selected       <= 58'd0;
        end else begin
            low_capture_1  <= low_data_1;
            high_capture_1 <= high_data_1[31:6];
            pair_read      <= read_address[9];
            pair_captured  <= pair_read;
            selected       <= pair_captured ? {high_capture_1, low_capture_1}
                                            : {high_capture, low_capture};
        end
    end

    assign point = selected;

end else begin : g_shallow

    assign first_enable = access;
    assign point        = {high_capture, low_capture};

end
endgenerate

endmodule
