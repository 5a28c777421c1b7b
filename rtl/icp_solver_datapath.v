// ===========================================================================
// icp_solver_datapath.v : solver microprogram, registers and accumulator
// ===========================================================================

module icp_solver_datapath (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // sequencing
    input  wire         begin_run,
    input  wire         solve_run,
    input  wire         end_run,
    input  wire [7:0]   step,
    input  wire         pose_load,
    input  wire         scale_start,
    input  wire         flush,
    output wire         finish,
    output wire         singular,
    output reg          converged,

    // window inputs
    input  wire [31:0]  init_a,
    input  wire [31:0]  init_b,
    input  wire [31:0]  init_tx,
    input  wire [31:0]  init_ty,
    input  wire [15:0]  pcx,
    input  wire [15:0]  pcy,
    input  wire [15:0]  conv_ab,
    input  wire [15:0]  conv_t,
    input  wire [671:0] sums_0,
    input  wire [671:0] sums_1,

    // derived terms and pose
    output reg  [23:0]  a24,
    output reg  [23:0]  b24,
    output reg  [23:0]  tqx,
    output reg  [23:0]  tqy,
    output reg  [9:0]   phi,
    output wire [31:0]  pose_a,
    output wire [31:0]  pose_b,
    output wire [31:0]  pose_tx,
    output wire [31:0]  pose_ty
);

    // -----------------------------------------------------------------------
    // Microword fields
    // -----------------------------------------------------------------------
    localparam [2:0] OP_NONE      = 3'd0;
    localparam [2:0] OP_TERM      = 3'd1;
    localparam [2:0] OP_FACTOR    = 3'd2;
    localparam [2:0] OP_DIAGONAL  = 3'd3;
    localparam [2:0] OP_INCREMENT = 3'd4;
    localparam [2:0] OP_PLUS      = 3'd5;
    localparam [2:0] OP_MINUS     = 3'd6;

    localparam [1:0] MID          = 2'b00;
    localparam [1:0] LAST         = 2'b01;
    localparam [1:0] FIRST        = 2'b10;
    localparam [1:0] ONLY         = 2'b11;

    localparam [3:0] A_E10        = 4'd0;
    localparam [3:0] A_E20        = 4'd1;
    localparam [3:0] A_E30        = 4'd2;
    localparam [3:0] A_E21        = 4'd3;
    localparam [3:0] A_E31        = 4'd4;
    localparam [3:0] A_E32        = 4'd5;
    localparam [3:0] A_V0         = 4'd8;
    localparam [3:0] A_V1         = 4'd9;
    localparam [3:0] A_V2         = 4'd10;
    localparam [3:0] A_V3         = 4'd11;
    localparam [3:0] A_POSE_A     = 4'd12;
    localparam [3:0] A_POSE_B     = 4'd13;

    localparam [3:0] B_L10        = 4'd0;
    localparam [3:0] B_L20        = 4'd1;
    localparam [3:0] B_L30        = 4'd2;
    localparam [3:0] B_L21        = 4'd3;
    localparam [3:0] B_L31        = 4'd4;
    localparam [3:0] B_L32        = 4'd5;
    localparam [3:0] B_PCX        = 4'd6;
    localparam [3:0] B_PCY        = 4'd7;
    localparam [3:0] B_POWER      = 4'd8;
    localparam [3:0] B_REC0       = 4'd12;
    localparam [3:0] B_REC1       = 4'd13;
    localparam [3:0] B_REC2       = 4'd14;
    localparam [3:0] B_REC3       = 4'd15;

    localparam [4:0] D_E10        = 5'd0;
    localparam [4:0] D_E20        = 5'd1;
    localparam [4:0] D_E30        = 5'd2;
    localparam [4:0] D_E21        = 5'd3;
    localparam [4:0] D_E31        = 5'd4;
    localparam [4:0] D_E32        = 5'd5;
    localparam [4:0] D_NONE       = 5'd7;
    localparam [4:0] D_V0         = 5'd8;
    localparam [4:0] D_V1         = 5'd9;
    localparam [4:0] D_V2         = 5'd10;
    localparam [4:0] D_V3         = 5'd11;
    localparam [4:0] D_TO_REF_X   = 5'd12;
    localparam [4:0] D_TO_REF_Y   = 5'd13;
    localparam [4:0] D_FROM_REF_X = 5'd14;
    localparam [4:0] D_FROM_REF_Y = 5'd15;
    localparam [4:0] D_L10        = 5'd16;
    localparam [4:0] D_L20        = 5'd17;
    localparam [4:0] D_L30        = 5'd18;
    localparam [4:0] D_L21        = 5'd19;
    localparam [4:0] D_L31        = 5'd20;
    localparam [4:0] D_L32        = 5'd21;
    localparam [4:0] D_POSE_A     = 5'd24;
    localparam [4:0] D_POSE_B     = 5'd25;
    localparam [4:0] D_POSE_TX    = 5'd26;
    localparam [4:0] D_POSE_TY    = 5'd27;
    localparam [4:0] D_PIVOT1     = 5'd29;
    localparam [4:0] D_PIVOT2     = 5'd30;
    localparam [4:0] D_PIVOT3     = 5'd31;

    localparam [17:0] IDLE        = {OP_NONE, MID, 4'd0, 4'd0, D_NONE};

    // -----------------------------------------------------------------------
    // Step plan
    // -----------------------------------------------------------------------
    localparam [7:0] BEGIN_CORDIC = 8'd0;
    localparam [7:0] BEGIN_LAST   = 8'd13;
    localparam [7:0] SOLVE_CORDIC = 8'd128;
    localparam [7:0] SOLVE_LAST   = 8'd141;
    localparam [7:0] END_LAST     = 8'd11;

    // -----------------------------------------------------------------------
    // Microprogram
    // -----------------------------------------------------------------------
    // A product takes two steps. Issued at step n, its result can be used
    // by a product issued at step n+5 and is in its register from step n+6.
    // A reciprocal is ready 17 steps after its pivot. The terms of one
    // result are issued with no other product between them, the late
    // operand last.
    reg [17:0] microword;

    always @(*) begin
        microword = IDLE;
        if (begin_run | end_run) begin
            case (step)
                8'd0    : microword = {OP_PLUS,      FIRST, A_POSE_A, B_PCX,   D_NONE};
                8'd2    : microword = {OP_MINUS,     LAST,  A_POSE_B, B_PCY,   end_run ? D_FROM_REF_X : D_TO_REF_X};
                8'd4    : microword = {OP_PLUS,      FIRST, A_POSE_B, B_PCX,   D_NONE};
                8'd6    : microword = {OP_PLUS,      LAST,  A_POSE_A, B_PCY,   end_run ? D_FROM_REF_Y : D_TO_REF_Y};
                default : microword = IDLE;
            endcase
        end else if (solve_run) begin
            case (step)
                // column 0
                8'd19   : microword = {OP_FACTOR,    ONLY,  A_E10,    B_REC0,  D_L10};
                8'd21   : microword = {OP_FACTOR,    ONLY,  A_E20,    B_REC0,  D_L20};
                8'd24   : microword = {OP_TERM,      ONLY,  A_E10,    B_L10,   D_PIVOT1};
                8'd26   : microword = {OP_FACTOR,    ONLY,  A_E30,    B_REC0,  D_L30};
                8'd28   : microword = {OP_TERM,      ONLY,  A_E20,    B_L10,   D_E21};
                8'd30   : microword = {OP_TERM,      ONLY,  A_E30,    B_L10,   D_E31};
                8'd32   : microword = {OP_TERM,      ONLY,  A_V0,     B_L10,   D_V1};
                // column 1
                8'd46   : microword = {OP_FACTOR,    ONLY,  A_E21,    B_REC1,  D_L21};
                8'd48   : microword = {OP_TERM,      FIRST, A_E20,    B_L20,   D_PIVOT2};
                8'd51   : microword = {OP_TERM,      LAST,  A_E21,    B_L21,   D_PIVOT2};
                8'd53   : microword = {OP_FACTOR,    ONLY,  A_E31,    B_REC1,  D_L31};
                8'd55   : microword = {OP_TERM,      FIRST, A_E30,    B_L20,   D_E32};
                8'd57   : microword = {OP_TERM,      LAST,  A_E31,    B_L21,   D_E32};
                8'd59   : microword = {OP_TERM,      FIRST, A_V0,     B_L20,   D_V2};
                8'd61   : microword = {OP_TERM,      LAST,  A_V1,     B_L21,   D_V2};
                // column 2
                8'd73   : microword = {OP_FACTOR,    ONLY,  A_E32,    B_REC2,  D_L32};
                8'd75   : microword = {OP_TERM,      FIRST, A_E30,    B_L30,   D_PIVOT3};
                8'd77   : microword = {OP_TERM,      MID,   A_E31,    B_L31,   D_PIVOT3};
                8'd79   : microword = {OP_TERM,      LAST,  A_E32,    B_L32,   D_PIVOT3};
                8'd81   : microword = {OP_TERM,      FIRST, A_V0,     B_L30,   D_V3};
                8'd83   : microword = {OP_TERM,      MID,   A_V1,     B_L31,   D_V3};
                8'd85   : microword = {OP_TERM,      LAST,  A_V2,     B_L32,   D_V3};
                8'd87   : microword = {OP_DIAGONAL,  ONLY,  A_V0,     B_REC0,  D_V0};
                8'd89   : microword = {OP_DIAGONAL,  ONLY,  A_V1,     B_REC1,  D_V1};
                8'd91   : microword = {OP_DIAGONAL,  ONLY,  A_V2,     B_REC2,  D_V2};
                // column 3 and back substitution
                8'd101  : microword = {OP_DIAGONAL,  ONLY,  A_V3,     B_REC3,  D_V3};
                8'd106  : microword = {OP_TERM,      ONLY,  A_V3,     B_L32,   D_V2};
                8'd108  : microword = {OP_TERM,      FIRST, A_V3,     B_L31,   D_V1};
                8'd111  : microword = {OP_TERM,      LAST,  A_V2,     B_L21,   D_V1};
                8'd113  : microword = {OP_TERM,      FIRST, A_V3,     B_L30,   D_V0};
                8'd115  : microword = {OP_TERM,      MID,   A_V2,     B_L20,   D_V0};
                8'd117  : microword = {OP_TERM,      LAST,  A_V1,     B_L10,   D_V0};
                // increments
                8'd119  : microword = {OP_INCREMENT, ONLY,  A_V1,     B_POWER, D_POSE_B};
                8'd122  : microword = {OP_INCREMENT, ONLY,  A_V0,     B_POWER, D_POSE_A};
                8'd124  : microword = {OP_INCREMENT, ONLY,  A_V3,     B_POWER, D_POSE_TY};
                8'd126  : microword = {OP_INCREMENT, ONLY,  A_V2,     B_POWER, D_POSE_TX};
                default : microword = IDLE;
            endcase
        end
    end

    wire [2:0] operation   = microword[17:15];
    wire [1:0] position    = microword[14:13];
    wire [3:0] source_a    = microword[12:9];
    wire [3:0] source_b    = microword[8:5];
    wire [4:0] destination = microword[4:0];

    wire       cordic_start = (begin_run & (step == BEGIN_CORDIC)) | (solve_run & (step == SOLVE_CORDIC));

    assign finish = (begin_run & (step == BEGIN_LAST))
                  | (solve_run & (step == SOLVE_LAST))
                  | (end_run   & (step == END_LAST));

    // -----------------------------------------------------------------------
    // Registers
    // -----------------------------------------------------------------------
    // The lower elements hold A and are overwritten by e. The vector holds
    // c, then z, then w, then x.
    reg  [31:0] diagonal [0:3];
    reg  [31:0] lower    [0:5];
    reg  [31:0] factor   [0:5];
    reg  [31:0] vector   [0:3];
    reg  [31:0] pose     [0:3];
    reg         first_pivot;

    wire [31:0] initial_pose [0:3];

    assign initial_pose[0] = init_a;
    assign initial_pose[1] = init_b;
    assign initial_pose[2] = init_tx;
    assign initial_pose[3] = init_ty;

    wire         scale_diagonal;
    wire         scale_lower;
    wire         scale_vector;
    wire [2:0]   scale_index;
    wire [31:0]  scale_value;
    wire [15:0]  row_shifts;
    wire [4:0]   rhs_shift;
    wire [127:0] reciprocals;
    wire [19:0]  lead_shifts;

    icp_solver_scale u_scale (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .start          (scale_start),
        .flush          (flush),
        .sums_0         (sums_0),
        .sums_1         (sums_1),
        .write_diagonal (scale_diagonal),
        .write_lower    (scale_lower),
        .write_vector   (scale_vector),
        .write_index    (scale_index),
        .write_value    (scale_value),
        .row_shifts     (row_shifts),
        .rhs_shift      (rhs_shift)
    );

    // -----------------------------------------------------------------------
    // Issue: operands and term shift
    // -----------------------------------------------------------------------
    // A result is passed straight to the operands in the step before it is
    // written, where the next product of a dependent chain is issued.
    reg         valid_5;
    reg  [4:0]  target_5;
    reg  [63:0] accumulator;

    wire        above     = ~accumulator[63] & (|accumulator[62:31]);
    wire        below     =  accumulator[63] & ~(&accumulator[62:31]);
    wire [31:0] result    = above ? 32'h7FFF_FFFF : (below ? 32'h8000_0000 : accumulator[31:0]);

    wire        forward_a = valid_5 & (source_a <= A_V3) & (target_5 == {1'b0, source_a});
    wire        forward_b = valid_5 & (source_b <= B_L32) & (target_5 == {2'b10, source_b[2:0]});

    reg  [31:0] register_a;
    reg  [31:0] register_b;

    always @(*) begin
        case (source_a)
            A_E10    : register_a = lower[0];
            A_E20    : register_a = lower[1];
            A_E30    : register_a = lower[2];
            A_E21    : register_a = lower[3];
            A_E31    : register_a = lower[4];
            A_E32    : register_a = lower[5];
            A_V0     : register_a = vector[0];
            A_V1     : register_a = vector[1];
            A_V2     : register_a = vector[2];
            A_V3     : register_a = vector[3];
            A_POSE_A : register_a = pose[0];
            A_POSE_B : register_a = pose[1];
            default  : register_a = 32'd0;
        endcase
    end

    always @(*) begin
        case (source_b)
            B_L10    : register_b = factor[0];
            B_L20    : register_b = factor[1];
            B_L30    : register_b = factor[2];
            B_L21    : register_b = factor[3];
            B_L31    : register_b = factor[4];
            default  : register_b = factor[5];
        endcase
    end

    // increment exponent s = K - 16 + g - h
    wire [1:0]  unknown           = destination[1:0];
    wire [6:0]  exponent_base     = unknown[1] ? 7'd6 : 7'd10;
    wire [6:0]  exponent          = exponent_base + {2'b00, rhs_shift} - {3'b000, row_shifts[4*unknown +: 4]};
    wire        exponent_negative = exponent[6];
    wire [6:0]  exponent_negated  = 7'd0 - exponent;
    wire [4:0]  power_shift       = exponent_negative ? 5'd0 : exponent[4:0];
    wire [32:0] power             = 33'd1 << power_shift;

    wire [1:0]  column            = source_b[1:0];
    wire [4:0]  lead              = lead_shifts[5*column +: 5];
    wire [31:0] reciprocal        = reciprocals[32*column +: 32];

    wire [31:0] select_a          = forward_a ? result : register_a;
    reg  [32:0] select_b;

    always @(*) begin
        if (forward_b) begin
            select_b = {result[31], result};
        end else if (source_b <= B_L32) begin
            select_b = {register_b[31], register_b};
        end else if (source_b == B_PCX) begin
            select_b = {17'd0, pcx};
        end else if (source_b == B_PCY) begin
            select_b = {17'd0, pcy};
        end else if (source_b == B_POWER) begin
            select_b = power;
        end else begin
            select_b = {1'b0, reciprocal};
        end
    end

    reg  [5:0]  issue_shift;
    reg         issue_subtract;
    reg         issue_base;

    always @(*) begin
        issue_shift    = 6'd0;
        issue_subtract = 1'b0;
        issue_base     = 1'b0;
        case (operation)
            OP_TERM: begin
                issue_shift    = 6'd24;
                issue_subtract = 1'b1;
                issue_base     = 1'b1;
            end
            OP_FACTOR: begin
                issue_shift    = 6'd37 - {1'b0, lead};
            end
            OP_DIAGONAL: begin
                issue_shift    = 6'd45 - {1'b0, lead};
            end
            OP_INCREMENT: begin
                issue_shift    = exponent_negative ? exponent_negated[5:0] : 6'd0;
            end
            OP_MINUS: begin
                issue_subtract = 1'b1;
            end
            default: begin
                issue_shift    = 6'd0;
            end
        endcase
    end

    // -----------------------------------------------------------------------
    // Product pipeline
    // -----------------------------------------------------------------------
    // The product of an issue at step n reaches the accumulator at step
    // n+4, and the stage registers below follow it there.
    wire        issue = (operation != OP_NONE);
    wire [63:0] product;

    icp_solver_multiplier u_multiplier (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .start        (issue),
        .multiplicand (select_a),
        .multiplier   (select_b),
        .product      (product)
    );

    reg  [4:1]  valid;
    reg  [4:1]  subtract;
    reg  [4:1]  base;
    reg  [4:1]  first;
    reg  [4:1]  last;
    reg  [5:0]  shift  [1:4];
    reg  [4:0]  target [1:4];
    integer     n;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid    <= 4'd0;
            subtract <= 4'd0;
            base     <= 4'd0;
            first    <= 4'd0;
            last     <= 4'd0;
            for (n = 1; n <= 4; n = n + 1) begin
                shift[n]  <= 6'd0;
                target[n] <= D_NONE;
            end
        end else begin
            valid     <= {valid[3:1], issue} & {4{~flush}};
            subtract  <= {subtract[3:1], issue_subtract};
            base      <= {base[3:1], issue_base};
            first     <= {first[3:1], position[1]};
            last      <= {last[3:1], position[0]};
            shift[1]  <= issue_shift;
            target[1] <= destination;
            for (n = 2; n <= 4; n = n + 1) begin
                shift[n]  <= shift[n-1];
                target[n] <= target[n-1];
            end
        end
    end

    // -----------------------------------------------------------------------
    // Accumulator
    // -----------------------------------------------------------------------
    reg  [31:0] base_value;

    always @(*) begin
        case (target[4])
            D_E10    : base_value = lower[0];
            D_E20    : base_value = lower[1];
            D_E30    : base_value = lower[2];
            D_E21    : base_value = lower[3];
            D_E31    : base_value = lower[4];
            D_E32    : base_value = lower[5];
            D_V0     : base_value = vector[0];
            D_V1     : base_value = vector[1];
            D_V2     : base_value = vector[2];
            D_V3     : base_value = vector[3];
            D_PIVOT1 : base_value = diagonal[1];
            D_PIVOT2 : base_value = diagonal[2];
            D_PIVOT3 : base_value = diagonal[3];
            default  : base_value = 32'd0;
        endcase
    end

    wire [63:0] term       = $signed(product) >>> shift[4];
    wire [63:0] base_wide  = base[4] ? {{32{base_value[31]}}, base_value} : 64'd0;
    wire [63:0] start      = first[4] ? base_wide : accumulator;
    wire [63:0] next_total = subtract[4] ? start - term : start + term;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_5  <= 1'b0;
            target_5 <= D_NONE;
        end else begin
            valid_5  <= valid[4] & last[4] & ~flush;
            target_5 <= target[4];
        end
    end

    wire accumulator_clk;

    icp_clock_gate u_gate_accumulator (
        .clk         (clk),
        .enable      (valid[4]),
        .test_enable (scan_en),
        .gated_clk   (accumulator_clk)
    );

    always @(posedge accumulator_clk or negedge rst_n) begin
        if (!rst_n) begin
            accumulator <= 64'd0;
        end else begin
            accumulator <= next_total;
        end
    end

    // -----------------------------------------------------------------------
    // Result decode
    // -----------------------------------------------------------------------
    wire        write_lower     = valid_5 & (target_5 <= D_E32);
    wire        write_vector    = valid_5 & (target_5[4:2] == 3'b010);
    wire        write_factor    = valid_5 & (target_5[4:3] == 2'b10) & (target_5[2:0] <= 3'd5);
    wire        write_pivot     = valid_5 & (target_5[4:2] == 3'b111) & (target_5[1:0] != 2'd0);
    wire        write_increment = valid_5 & (target_5[4:2] == 3'b110);
    wire        write_to_ref    = valid_5 & (target_5[4:1] == 4'b0110);
    wire        write_from_ref  = valid_5 & (target_5[4:1] == 4'b0111);
    wire        write_pose      = write_increment | write_to_ref | write_from_ref;

    // -----------------------------------------------------------------------
    // Pose update
    // -----------------------------------------------------------------------
    // The reference offset is the exact sum of both products shifted once,
    // so it is taken from the accumulator unsaturated.
    wire [1:0]  pose_index = write_increment ? target_5[1:0] : {1'b1, target_5[0]};
    wire [31:0] pose_old   = pose[pose_index];
    wire [32:0] offset     = {{2{accumulator[48]}}, accumulator[48:18]};
    wire [32:0] addend     = write_increment ? {result[31], result} : offset;
    wire [32:0] pose_sum   = write_from_ref ? {pose_old[31], pose_old} - addend
                                            : {pose_old[31], pose_old} + addend;
    wire [31:0] pose_next  = (pose_sum[32] != pose_sum[31]) ? {pose_sum[32], {31{~pose_sum[32]}}} : pose_sum[31:0];

    wire [32:0] magnitude  = result[31] ? 33'd0 - {1'b1, result} : {1'b0, result};
    wire [15:0] limit      = target_5[1] ? conv_t : conv_ab;
    wire [32:0] bound      = {9'd0, limit, 8'd0};
    wire        below_limit     = (magnitude < bound);

    // -----------------------------------------------------------------------
    // Register writes
    // -----------------------------------------------------------------------
    // Each element has its own gate. A product result takes priority over a
    // scaled value written to the same element in the same cycle.
    genvar element;
    generate
        for (element = 0; element < 4; element = element + 1) begin : gen_element
            wire diagonal_clk;
            wire vector_clk;
            wire pose_clk;
            wire vector_result = write_vector & (target_5[1:0] == element);
            wire pose_result   = write_pose & (pose_index == element);

            icp_clock_gate u_gate_diagonal (
                .clk         (clk),
                .enable      (scale_diagonal & (scale_index[1:0] == element)),
                .test_enable (scan_en),
                .gated_clk   (diagonal_clk)
            );

            always @(posedge diagonal_clk or negedge rst_n) begin
                if (!rst_n) begin
                    diagonal[element] <= 32'd0;
                end else begin
                    diagonal[element] <= scale_value;
                end
            end

            icp_clock_gate u_gate_vector (
                .clk         (clk),
                .enable      ((scale_vector & (scale_index[1:0] == element)) | vector_result),
                .test_enable (scan_en),
                .gated_clk   (vector_clk)
            );

            always @(posedge vector_clk or negedge rst_n) begin
                if (!rst_n) begin
                    vector[element] <= 32'd0;
                end else if (vector_result) begin
                    vector[element] <= result;
                end else begin
                    vector[element] <= scale_value;
                end
            end

            // The window's initial pose is loaded at window start, outside
            // any pass, through the same gate.
            icp_clock_gate u_gate_pose (
                .clk         (clk),
                .enable      (pose_load | pose_result),
                .test_enable (scan_en),
                .gated_clk   (pose_clk)
            );

            always @(posedge pose_clk or negedge rst_n) begin
                if (!rst_n) begin
                    pose[element] <= 32'd0;
                end else if (pose_load) begin
                    pose[element] <= initial_pose[element];
                end else begin
                    pose[element] <= pose_next;
                end
            end
        end

        for (element = 0; element < 6; element = element + 1) begin : gen_lower
            wire lower_clk;
            wire factor_clk;
            wire lower_result = write_lower & (target_5[2:0] == element);

            icp_clock_gate u_gate_lower (
                .clk         (clk),
                .enable      ((scale_lower & (scale_index == element)) | lower_result),
                .test_enable (scan_en),
                .gated_clk   (lower_clk)
            );

            always @(posedge lower_clk or negedge rst_n) begin
                if (!rst_n) begin
                    lower[element] <= 32'd0;
                end else if (lower_result) begin
                    lower[element] <= result;
                end else begin
                    lower[element] <= scale_value;
                end
            end

            icp_clock_gate u_gate_factor (
                .clk         (clk),
                .enable      (write_factor & (target_5[2:0] == element)),
                .test_enable (scan_en),
                .gated_clk   (factor_clk)
            );

            always @(posedge factor_clk or negedge rst_n) begin
                if (!rst_n) begin
                    factor[element] <= 32'd0;
                end else begin
                    factor[element] <= result;
                end
            end
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_pivot <= 1'b0;
            converged   <= 1'b0;
        end else begin
            first_pivot <= scale_diagonal & (scale_index[1:0] == 2'd0) & ~flush;

            // convergence
            if (scale_start) begin
                converged <= 1'b1;
            end else if (write_increment & ~below_limit) begin
                converged <= 1'b0;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Pivot test and reciprocal
    // -----------------------------------------------------------------------
    // The first pivot is the scaled diagonal itself, the others come
    // straight from the accumulator.
    wire        pivot_ready  = first_pivot | write_pivot;
    wire [1:0]  pivot_column = first_pivot ? 2'd0 : target_5[1:0];
    wire [31:0] pivot        = first_pivot ? diagonal[0] : result;
    wire [31:0] pivot_floor  = {{12{diagonal[pivot_column][31]}}, diagonal[pivot_column][31:12]};

    // Diagonal balance
    // A pivot is never smaller than its own diagonal allows at column 0, so
    // the scaled diagonals are also held against each other. A window on
    // one straight edge leaves the rotation diagonal near the floor noise.
    wire        balance_ready = scale_diagonal & (scale_index[1:0] == 2'd3);
    wire [31:0] largest_low   = (diagonal[0] > diagonal[1]) ? diagonal[0] : diagonal[1];
    wire [31:0] largest_high  = (diagonal[2] > scale_value) ? diagonal[2] : scale_value;
    wire [31:0] smallest_low  = (diagonal[0] > diagonal[1]) ? diagonal[1] : diagonal[0];
    wire [31:0] smallest_high = (diagonal[2] > scale_value) ? scale_value : diagonal[2];
    wire [31:0] largest       = (largest_low > largest_high) ? largest_low : largest_high;
    wire [31:0] smallest      = (smallest_low > smallest_high) ? smallest_high : smallest_low;
    reg         unbalanced;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            unbalanced <= 1'b0;
        end else begin
            unbalanced <= balance_ready & ~flush & (smallest <= {12'd0, largest[31:12]});
        end
    end

    assign singular = (pivot_ready & ($signed(pivot) <= $signed(pivot_floor))) | unbalanced;

    icp_reciprocal u_reciprocal (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .start       (pivot_ready),
        .flush       (flush),
        .column      (pivot_column),
        .pivot       (pivot),
        .reciprocals (reciprocals),
        .shifts      (lead_shifts)
    );

    // -----------------------------------------------------------------------
    // Rotation angle and derived terms
    // -----------------------------------------------------------------------
    wire [9:0] angle;

    icp_cordic u_cordic (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .start   (cordic_start),
        .a       (pose[0]),
        .b       (pose[1]),
        .phi     (angle)
    );

    wire derived_clk;

    icp_clock_gate u_gate_derived (
        .clk         (clk),
        .enable      (finish & ~end_run),
        .test_enable (scan_en),
        .gated_clk   (derived_clk)
    );

    always @(posedge derived_clk or negedge rst_n) begin
        if (!rst_n) begin
            a24 <= 24'd0;
            b24 <= 24'd0;
            tqx <= 24'd0;
            tqy <= 24'd0;
            phi <= 10'd0;
        end else begin
            a24 <= pose[0][31:8];
            b24 <= pose[1][31:8];
            tqx <= pose[2][31:8];
            tqy <= pose[3][31:8];
            phi <= angle;
        end
    end

    assign pose_a  = pose[0];
    assign pose_b  = pose[1];
    assign pose_tx = pose[2];
    assign pose_ty = pose[3];

endmodule
