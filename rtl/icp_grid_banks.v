// ===========================================================================
// icp_grid_banks.v : model grid banks, lookup and bank select
// ===========================================================================

module icp_grid_banks (
    input             clk,
    input             datapath_clk,
    input             rst_n,

    input             grid_write,
    input      [9:0]  grid_row,
    input      [63:0] grid_data,

    input             read,
    input      [1:0]  bank,
    input      [7:0]  bank_address,
    input             half,

    output reg [15:0] cell_offset,
    output reg [9:0]  cell_angle,
    output reg        cell_valid
);

// ---------------------------------------------------------------------------
// Model load register
// ---------------------------------------------------------------------------

reg        load_write;
reg [9:0]  load_row;
reg [63:0] load_data;
reg [63:0] store_data;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        load_write <= 1'b0;
        load_row   <= 10'd0;
        load_data  <= 64'd0;
        store_data <= 64'd0;
    end else begin
        load_write <= grid_write;
        load_row   <= grid_row;
        load_data  <= grid_data;
        store_data <= load_data;
    end
end

// ---------------------------------------------------------------------------
// Bank address and enable, one register beside each bank
// ---------------------------------------------------------------------------

// Loads and passes never overlap, so the load simply takes priority.
wire       access         = load_write | read;
wire [1:0] target_bank    = load_write ? load_row[9:8] : bank;
wire [7:0] target_address = load_write ? load_row[7:0] : bank_address;

reg       enable_0;
reg       enable_1;
reg       enable_2;
reg       enable_3;
reg       write_0;
reg       write_1;
reg       write_2;
reg       write_3;
reg [7:0] address_0;
reg [7:0] address_1;
reg [7:0] address_2;
reg [7:0] address_3;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        enable_0  <= 1'b0;
        enable_1  <= 1'b0;
        enable_2  <= 1'b0;
        enable_3  <= 1'b0;
        write_0   <= 1'b0;
        write_1   <= 1'b0;
        write_2   <= 1'b0;
        write_3   <= 1'b0;
        address_0 <= 8'd0;
        address_1 <= 8'd0;
        address_2 <= 8'd0;
        address_3 <= 8'd0;
    end else begin
        enable_0  <= access & (target_bank == 2'd0);
        enable_1  <= access & (target_bank == 2'd1);
        enable_2  <= access & (target_bank == 2'd2);
        enable_3  <= access & (target_bank == 2'd3);
        write_0   <= load_write & (target_bank == 2'd0);
        write_1   <= load_write & (target_bank == 2'd1);
        write_2   <= load_write & (target_bank == 2'd2);
        write_3   <= load_write & (target_bank == 2'd3);
        address_0 <= target_address;
        address_1 <= target_address;
        address_2 <= target_address;
        address_3 <= target_address;
    end
end

// ---------------------------------------------------------------------------
// Banks
// ---------------------------------------------------------------------------

wire [63:0] read_data_0;
wire [63:0] read_data_1;
wire [63:0] read_data_2;
wire [63:0] read_data_3;

icp_sram_256x64 u_bank_0 (
    .clk        (clk),
    .enable     (enable_0),
    .write      (write_0),
    .address    (address_0),
    .write_data (store_data),
    .read_data  (read_data_0)
);

icp_sram_256x64 u_bank_1 (
    .clk        (clk),
    .enable     (enable_1),
    .write      (write_1),
    .address    (address_1),
    .write_data (store_data),
    .read_data  (read_data_1)
);

icp_sram_256x64 u_bank_2 (
    .clk        (clk),
    .enable     (enable_2),
    .write      (write_2),
    .address    (address_2),
    .write_data (store_data),
    .read_data  (read_data_2)
);

icp_sram_256x64 u_bank_3 (
    .clk        (clk),
    .enable     (enable_3),
    .write      (write_3),
    .address    (address_3),
    .write_data (store_data),
    .read_data  (read_data_3)
);

// ---------------------------------------------------------------------------
// Capture at the macro pins
// ---------------------------------------------------------------------------

// Only the fields of both cells are captured: offset, normal angle and
// valid, leaving out the reserved bits 30:26 of each cell.
reg [53:0] capture_0;
reg [53:0] capture_1;
reg [53:0] capture_2;
reg [53:0] capture_3;

always @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
        capture_0 <= 54'd0;
        capture_1 <= 54'd0;
        capture_2 <= 54'd0;
        capture_3 <= 54'd0;
    end else begin
        capture_0 <= {read_data_0[63], read_data_0[57:32], read_data_0[31], read_data_0[25:0]};
        capture_1 <= {read_data_1[63], read_data_1[57:32], read_data_1[31], read_data_1[25:0]};
        capture_2 <= {read_data_2[63], read_data_2[57:32], read_data_2[31], read_data_2[25:0]};
        capture_3 <= {read_data_3[63], read_data_3[57:32], read_data_3[31], read_data_3[25:0]};
    end
end

// ---------------------------------------------------------------------------
// Bank and half-word select
// ---------------------------------------------------------------------------

reg [1:0] bank_issued;
reg [1:0] bank_read;
reg [1:0] bank_captured;
reg       half_issued;
reg       half_read;
reg       half_captured;

always @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
        bank_issued   <= 2'd0;
        bank_read     <= 2'd0;
        bank_captured <= 2'd0;
        half_issued   <= 1'b0;
        half_read     <= 1'b0;
        half_captured <= 1'b0;
    end else begin
        bank_issued   <= bank;
        bank_read     <= bank_issued;
        bank_captured <= bank_read;
        half_issued   <= half;
        half_read     <= half_issued;
        half_captured <= half_read;
    end
end

reg [53:0] row;

always @(*) begin
    case (bank_captured)
        2'd0:    row = capture_0;
        2'd1:    row = capture_1;
        2'd2:    row = capture_2;
        default: row = capture_3;
    endcase
end

wire [26:0] selected_cell = half_captured ? row[53:27] : row[26:0];

always @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
        cell_offset <= 16'd0;
        cell_angle  <= 10'd0;
        cell_valid  <= 1'b0;
    end else begin
        cell_offset <= selected_cell[15:0];
        cell_angle  <= selected_cell[25:16];
        cell_valid  <= selected_cell[26];
    end
end

endmodule
