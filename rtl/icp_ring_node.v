// ===========================================================================
// icp_ring_node.v : register ring node and register file
// ===========================================================================

module icp_ring_node (
    input  wire         ring_clk,
    input  wire         clear_n,
    input  wire         rst_n,

    // ring
    input  wire         ring_in_valid,
    input  wire [15:0]  ring_in_data,
    output reg          ring_out_valid,
    output reg  [15:0]  ring_out_data,

    // crossings
    output wire [252:0] configuration,
    input  wire [211:0] status
);

    // -----------------------------------------------------------------------
    // Register map
    // -----------------------------------------------------------------------
    localparam [7:0]  ADDRESS_ID            = 8'h00;
    localparam [7:0]  ADDRESS_CONTROL       = 8'h01;
    localparam [7:0]  ADDRESS_KEEP          = 8'h02;
    localparam [7:0]  ADDRESS_TRIM_INIT     = 8'h03;
    localparam [7:0]  ADDRESS_DIR_TOL       = 8'h04;
    localparam [7:0]  ADDRESS_MIN_MAG       = 8'h05;
    localparam [7:0]  ADDRESS_GRID_X0       = 8'h06;
    localparam [7:0]  ADDRESS_GRID_Y0       = 8'h07;
    localparam [7:0]  ADDRESS_CONV_AB       = 8'h08;
    localparam [7:0]  ADDRESS_CONV_T        = 8'h09;
    localparam [7:0]  ADDRESS_INIT_A_LO     = 8'h0A;
    localparam [7:0]  ADDRESS_INIT_A_HI     = 8'h0B;
    localparam [7:0]  ADDRESS_INIT_B_LO     = 8'h0C;
    localparam [7:0]  ADDRESS_INIT_B_HI     = 8'h0D;
    localparam [7:0]  ADDRESS_INIT_TX_LO    = 8'h0E;
    localparam [7:0]  ADDRESS_INIT_TX_HI    = 8'h0F;
    localparam [7:0]  ADDRESS_INIT_TY_LO    = 8'h10;
    localparam [7:0]  ADDRESS_INIT_TY_HI    = 8'h11;
    localparam [7:0]  ADDRESS_STATUS        = 8'h20;
    localparam [7:0]  ADDRESS_WINDOWS       = 8'h21;
    localparam [7:0]  ADDRESS_INLIERS       = 8'h22;
    localparam [7:0]  ADDRESS_RESIDUAL      = 8'h23;
    localparam [7:0]  ADDRESS_PASSES        = 8'h24;
    localparam [7:0]  ADDRESS_RESULT_A_LO   = 8'h25;
    localparam [7:0]  ADDRESS_RESULT_A_HI   = 8'h26;
    localparam [7:0]  ADDRESS_RESULT_B_LO   = 8'h27;
    localparam [7:0]  ADDRESS_RESULT_B_HI   = 8'h28;
    localparam [7:0]  ADDRESS_RESULT_TX_LO  = 8'h29;
    localparam [7:0]  ADDRESS_RESULT_TX_HI  = 8'h2A;
    localparam [7:0]  ADDRESS_RESULT_TY_LO  = 8'h2B;
    localparam [7:0]  ADDRESS_RESULT_TY_HI  = 8'h2C;
    localparam [7:0]  ADDRESS_PASS_CYCLES   = 8'h2D;
    localparam [7:0]  ADDRESS_POINT_LATENCY = 8'h2E;
    localparam [7:0]  ADDRESS_POSE_LATENCY  = 8'h2F;

    localparam [15:0] IDENTIFIER            = 16'h1C90;

    // -----------------------------------------------------------------------
    // Packet framing
    // -----------------------------------------------------------------------
    reg        aligned;
    reg        header_seen;
    reg        selected;
    reg        selected_write;
    reg [7:0]  selected_address;

    wire       word_valid;
    wire       header;
    wire       data_word;
    wire       served;
    wire [5:0] hop;
    wire       for_this_node;
    wire       write_strobe;

    // After a reset the node waits for an idle ring cycle before it takes
    // words, so a packet cut by the release is dropped whole and never read
    // out of step. This also keeps the output valid, which leaves its clear
    // one edge early, low until the data flop has left reset.
    assign word_valid    = ring_in_valid & aligned;
    assign header        = word_valid & ~header_seen;
    assign data_word     = word_valid & header_seen;
    assign served        = ring_in_data[14];
    assign hop           = ring_in_data[13:8];
    assign for_this_node = header & ~served & (hop == 6'd0);
    assign write_strobe  = data_word & selected & selected_write;

    always @(posedge ring_clk or negedge rst_n) begin
        if (!rst_n) begin
            aligned          <= 1'b0;
            header_seen      <= 1'b0;
            selected         <= 1'b0;
            selected_write   <= 1'b0;
            selected_address <= 8'd0;
        end else begin
            aligned          <= aligned | ~ring_in_valid;
            header_seen      <= header;
            selected         <= for_this_node;
            selected_write   <= ring_in_data[15];
            selected_address <= ring_in_data[7:0];
        end
    end

    // -----------------------------------------------------------------------
    // Configuration registers
    // -----------------------------------------------------------------------
    reg [3:0]  max_iter;
    reg [2:0]  cell_shift;
    reg [3:0]  hist_shift;
    reg [7:0]  keep;
    reg [15:0] trim_init;
    reg [9:0]  dir_tol;
    reg [15:0] min_mag;
    reg [15:0] grid_x0;
    reg [15:0] grid_y0;
    reg [15:0] conv_ab;
    reg [15:0] conv_t;
    reg [31:0] init_a;
    reg [31:0] init_b;
    reg [31:0] init_tx;
    reg [31:0] init_ty;

    always @(posedge ring_clk or negedge rst_n) begin
        if (!rst_n) begin
            max_iter   <= 4'd8;
            cell_shift <= 3'd2;
            hist_shift <= 4'd6;
            keep       <= 8'hE6;
            trim_init  <= 16'h0800;
            dir_tol    <= 10'h040;
            min_mag    <= 16'h0000;
            grid_x0    <= 16'h0000;
            grid_y0    <= 16'h0000;
            conv_ab    <= 16'h0010;
            conv_t     <= 16'h0004;
            init_a     <= 32'h4000_0000;
            init_b     <= 32'h0000_0000;
            init_tx    <= 32'h0000_0000;
            init_ty    <= 32'h0000_0000;
        end else if (write_strobe) begin
            case (selected_address)
                ADDRESS_CONTROL: begin
                    max_iter   <= ring_in_data[3:0];
                    cell_shift <= ring_in_data[6:4];
                    hist_shift <= ring_in_data[11:8];
                end
                ADDRESS_KEEP:       keep           <= ring_in_data[7:0];
                ADDRESS_TRIM_INIT:  trim_init      <= ring_in_data;
                ADDRESS_DIR_TOL:    dir_tol        <= ring_in_data[9:0];
                ADDRESS_MIN_MAG:    min_mag        <= ring_in_data;
                ADDRESS_GRID_X0:    grid_x0        <= ring_in_data;
                ADDRESS_GRID_Y0:    grid_y0        <= ring_in_data;
                ADDRESS_CONV_AB:    conv_ab        <= ring_in_data;
                ADDRESS_CONV_T:     conv_t         <= ring_in_data;
                ADDRESS_INIT_A_LO:  init_a[15:0]   <= ring_in_data;
                ADDRESS_INIT_A_HI:  init_a[31:16]  <= ring_in_data;
                ADDRESS_INIT_B_LO:  init_b[15:0]   <= ring_in_data;
                ADDRESS_INIT_B_HI:  init_b[31:16]  <= ring_in_data;
                ADDRESS_INIT_TX_LO: init_tx[15:0]  <= ring_in_data;
                ADDRESS_INIT_TX_HI: init_tx[31:16] <= ring_in_data;
                ADDRESS_INIT_TY_LO: init_ty[15:0]  <= ring_in_data;
                ADDRESS_INIT_TY_HI: init_ty[31:16] <= ring_in_data;
                default: ;
            endcase
        end
    end

    assign configuration = {init_ty, init_tx, init_b, init_a,
                            conv_t, conv_ab, grid_y0, grid_x0, min_mag,
                            dir_tol, trim_init, keep,
                            hist_shift, cell_shift, max_iter};

    // -----------------------------------------------------------------------
    // Status registers
    // -----------------------------------------------------------------------
    wire [10:0] pose_latency;
    wire [10:0] point_latency;
    wire [10:0] pass_cycles;
    wire [31:0] result_ty;
    wire [31:0] result_tx;
    wire [31:0] result_b;
    wire [31:0] result_a;
    wire [3:0]  passes;
    wire [13:0] residual;
    wire [10:0] inliers;
    wire [15:0] windows;
    wire [5:0]  flags;

    assign {pose_latency, point_latency, pass_cycles,
            result_ty, result_tx, result_b, result_a,
            passes, residual, inliers, windows, flags} = status;

    // -----------------------------------------------------------------------
    // Read multiplexer
    // -----------------------------------------------------------------------
    reg [15:0] read_value;

    always @(*) begin
        case (selected_address)
            ADDRESS_ID:            read_value = IDENTIFIER;
            ADDRESS_CONTROL:       read_value = {4'd0, hist_shift, 1'b0, cell_shift, max_iter};
            ADDRESS_KEEP:          read_value = {8'd0, keep};
            ADDRESS_TRIM_INIT:     read_value = trim_init;
            ADDRESS_DIR_TOL:       read_value = {6'd0, dir_tol};
            ADDRESS_MIN_MAG:       read_value = min_mag;
            ADDRESS_GRID_X0:       read_value = grid_x0;
            ADDRESS_GRID_Y0:       read_value = grid_y0;
            ADDRESS_CONV_AB:       read_value = conv_ab;
            ADDRESS_CONV_T:        read_value = conv_t;
            ADDRESS_INIT_A_LO:     read_value = init_a[15:0];
            ADDRESS_INIT_A_HI:     read_value = init_a[31:16];
            ADDRESS_INIT_B_LO:     read_value = init_b[15:0];
            ADDRESS_INIT_B_HI:     read_value = init_b[31:16];
            ADDRESS_INIT_TX_LO:    read_value = init_tx[15:0];
            ADDRESS_INIT_TX_HI:    read_value = init_tx[31:16];
            ADDRESS_INIT_TY_LO:    read_value = init_ty[15:0];
            ADDRESS_INIT_TY_HI:    read_value = init_ty[31:16];
            ADDRESS_STATUS:        read_value = {10'd0, flags};
            ADDRESS_WINDOWS:       read_value = windows;
            ADDRESS_INLIERS:       read_value = {5'd0, inliers};
            ADDRESS_RESIDUAL:      read_value = {2'd0, residual};
            ADDRESS_PASSES:        read_value = {12'd0, passes};
            ADDRESS_RESULT_A_LO:   read_value = result_a[15:0];
            ADDRESS_RESULT_A_HI:   read_value = result_a[31:16];
            ADDRESS_RESULT_B_LO:   read_value = result_b[15:0];
            ADDRESS_RESULT_B_HI:   read_value = result_b[31:16];
            ADDRESS_RESULT_TX_LO:  read_value = result_tx[15:0];
            ADDRESS_RESULT_TX_HI:  read_value = result_tx[31:16];
            ADDRESS_RESULT_TY_LO:  read_value = result_ty[15:0];
            ADDRESS_RESULT_TY_HI:  read_value = result_ty[31:16];
            ADDRESS_PASS_CYCLES:   read_value = {5'd0, pass_cycles};
            ADDRESS_POINT_LATENCY: read_value = {5'd0, point_latency};
            ADDRESS_POSE_LATENCY:  read_value = {5'd0, pose_latency};
            default:               read_value = 16'd0;
        endcase
    end

    // -----------------------------------------------------------------------
    // Forwarding
    // -----------------------------------------------------------------------
    reg [15:0] forward;

    always @(*) begin
        if (for_this_node) begin
            forward = {ring_in_data[15], 1'b1, ring_in_data[13:0]};
        end else if (header & ~served) begin
            forward = {ring_in_data[15:14], hop - 6'd1, ring_in_data[7:0]};
        end else if (data_word & selected & ~selected_write) begin
            forward = read_value;
        end else begin
            forward = ring_in_data;
        end
    end

    always @(posedge ring_clk) begin
        if (!clear_n) begin
            ring_out_valid <= 1'b0;
        end else begin
            ring_out_valid <= word_valid;
        end
    end

    always @(posedge ring_clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_out_data <= 16'd0;
        end else begin
            ring_out_data <= forward;
        end
    end

endmodule
