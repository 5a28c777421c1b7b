// ===========================================================================
// ring_map_tb.sv : every ring address against the interface register map
// ===========================================================================
`timescale 1ns/1ps

module ring_map_tb;

localparam real PERIOD      = 7.81;
localparam real RING_PERIOD = 50.0;
localparam real RESET_NS    = 200.0;
localparam int  ADDRESSES   = 256;
localparam int  RW          = 1;
localparam int  BEATS       = 1024;
localparam int  CASES       = 36;
localparam int  WINDOWS     = 2;
localparam int  FIRST       = 4;

// ---------------------------------------------------------------------------
// Map from the interface specification
// ---------------------------------------------------------------------------

// expected value (44:40), present (36), type (35:32), field mask (31:16),
// reset value (15:0)
logic [44:0] map [0:ADDRESSES-1];

localparam int CONSTANT      = 1;
localparam int FLAGS         = 2;
localparam int RESULTS       = 3;
localparam int INLIERS       = 4;
localparam int RESIDUAL      = 5;
localparam int PASSES        = 6;
localparam int RESULT_FIRST  = 7;
localparam int RESULT_LAST   = 14;
localparam int PASS_CYCLES   = 15;
localparam int POINT_LATENCY = 16;
localparam int POSE_LATENCY  = 17;

function automatic int source(input int address);
    return int'(map[address][44:40]);
endfunction

function automatic bit present(input int address);
    return map[address][36];
endfunction

function automatic bit writable(input int address);
    return present(address) && map[address][35:32] == RW;
endfunction

function automatic logic [15:0] field_mask(input int address);
    return map[address][31:16];
endfunction

function automatic logic [15:0] reset_value(input int address);
    return present(address) ? map[address][15:0] : 16'h0000;
endfunction

// ---------------------------------------------------------------------------
// Design
// ---------------------------------------------------------------------------

logic        clk        = 1'b0;
logic        ring_clk   = 1'b0;
logic        rst_n      = 1'b0;
logic        ring_rst_n = 1'b0;
logic        ring_in_valid = 1'b0;
logic [15:0] ring_in_data  = 16'h0000;
logic [63:0] pts_tdata     = 64'd0;
logic        pts_tvalid    = 1'b0;
logic        pts_tlast     = 1'b0;
logic [63:0] mdl_tdata     = 64'd0;
logic        mdl_tvalid    = 1'b0;
logic        mdl_tlast     = 1'b0;

wire         ring_out_valid;
wire  [15:0] ring_out_data;
wire         pts_tready;
wire         mdl_tready;
wire [159:0] pose_data;
wire         pose_valid;
wire  [15:0] scan_out;

galangal_icp dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .pts_tdata      (pts_tdata),
    .pts_tvalid     (pts_tvalid),
    .pts_tlast      (pts_tlast),
    .pts_tready     (pts_tready),
    .mdl_tdata      (mdl_tdata),
    .mdl_tvalid     (mdl_tvalid),
    .mdl_tlast      (mdl_tlast),
    .mdl_tready     (mdl_tready),
    .pose_data      (pose_data),
    .pose_valid     (pose_valid),
    .pose_ready     (1'b1),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
);

always #(PERIOD / 2) clk = ~clk;

initial begin
    #13.3;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
end

// ---------------------------------------------------------------------------
// Ring host
// ---------------------------------------------------------------------------

int failures = 0;
int checks   = 0;

function automatic void report(input string what);
    failures++;
    $display("FAIL  %s", what);
endfunction

// A packet is driven 1 ns after a ring_clk edge. The node returns each word
// one ring cycle later, with served set in the header and, for a read, the
// register in the data word.
task automatic packet(input bit write, input logic [7:0] address, input logic [15:0] data,
                      output logic [15:0] returned);
    logic [15:0] header;
    logic [15:0] header_back;
    bit          header_valid;
    header = {write, 1'b0, 6'd0, address};
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b1;
    ring_in_data  = header;
    @(posedge ring_clk);
    #1;
    ring_in_data = data;
    header_valid = ring_out_valid;
    header_back  = ring_out_data;
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b0;
    ring_in_data  = 16'h0000;
    returned      = ring_out_data;
    if (header_valid !== 1'b1 || ring_out_valid !== 1'b1 || header_back !== (header | 16'h4000))
        report($sformatf("address %02h: packet %04h came back as valid %b %b, header %04h",
                         address, header, header_valid, ring_out_valid, header_back));
    if (write && returned !== data)
        report($sformatf("address %02h: write data %04h came back as %04h", address, data,
                         returned));
endtask

task automatic read_register(input int address, output logic [15:0] value);
    packet(1'b0, 8'(address), 16'hDEAD, value);
endtask

task automatic write_register(input int address, input logic [15:0] value);
    logic [15:0] returned;
    packet(1'b1, 8'(address), value, returned);
endtask

task automatic expect_value(input int address, input logic [15:0] value, input string what);
    logic [15:0] got;
    read_register(address, got);
    checks++;
    if (got !== value)
        report($sformatf("address %02h: %s reads %04h, map gives %04h", address, what, got,
                         value));
endtask

// What an address holds after a write of value, by the map
function automatic logic [15:0] after_write(input int address, input logic [15:0] value);
    if (writable(address))
        return value & field_mask(address);
    return reset_value(address);
endfunction

// ---------------------------------------------------------------------------
// Streams
// ---------------------------------------------------------------------------

logic [63:0]  model_mem  [0:BEATS-1];
logic [63:0]  window_mem [0:CASES-1];
logic [63:0]  point_mem  [0:16383];
logic [159:0] last_result;
int           results = 0;

// A beat is taken on the edge after a cycle in which ready is high.
task automatic model_beat(input logic [63:0] data, input bit last);
    mdl_tvalid = 1'b1;
    mdl_tdata  = data;
    mdl_tlast  = last;
    do @(negedge clk); while (mdl_tready !== 1'b1);
    @(posedge clk);
    #1;
    mdl_tvalid = 1'b0;
    mdl_tlast  = 1'b0;
endtask

task automatic point_beat(input logic [63:0] data, input bit last);
    pts_tvalid = 1'b1;
    pts_tdata  = data;
    pts_tlast  = last;
    do @(negedge clk); while (pts_tready !== 1'b1);
    @(posedge clk);
    #1;
    pts_tvalid = 1'b0;
    pts_tlast  = 1'b0;
endtask

always @(negedge clk)
    if (pose_valid === 1'b1) begin
        last_result = pose_data;
        results++;
    end

function automatic int window_points(input int window);
    return int'(window_mem[window][47:32]);
endfunction

// The value a read-only register holds once the last result has been taken
task automatic expect_status(input int address, input int reads);
    logic [15:0] got;
    logic [15:0] point_latency;
    logic [15:0] pose_latency;
    logic [15:0] wanted;
    int          half;
    read_register(address, got);
    checks++;
    half = source(address) - RESULT_FIRST;
    case (source(address))
        CONSTANT: wanted = reset_value(address);
        FLAGS:    wanted = {10'd0, 1'b1, last_result[141:139], 1'b0, 1'b1};
        RESULTS:  wanted = 16'(results);
        INLIERS:  wanted = 16'(last_result[138:128]);
        RESIDUAL: wanted = 16'(last_result[159:146]);
        PASSES:   wanted = 16'(last_result[145:142]);
        PASS_CYCLES, POINT_LATENCY, POSE_LATENCY: begin
            point_latency = 0;
            pose_latency  = 0;
            for (int other = 0; other < ADDRESSES; other++) begin
                if (source(other) == POINT_LATENCY)
                    read_register(other, point_latency);
                if (source(other) == POSE_LATENCY)
                    read_register(other, pose_latency);
            end
            wanted = source(address) == PASS_CYCLES ? 16'(reads) + pose_latency : got;
            if (point_latency < 1 || point_latency > 18 || pose_latency < point_latency
                || pose_latency > 180)
                report($sformatf("address %02h: latencies read %0d and %0d", address,
                                 point_latency, pose_latency));
        end
        default: begin
            if (half >= 0 && source(address) <= RESULT_LAST)
                wanted = last_result[16 * half +: 16];
            else
                wanted = got;
        end
    endcase
    if (got !== wanted)
        report($sformatf("address %02h: reads %04h after %0d results, expected %04h", address,
                         got, results, wanted));
endtask

// ---------------------------------------------------------------------------
// Sequence
// ---------------------------------------------------------------------------

string       map_file;
logic [15:0] held  [0:ADDRESSES-1];
logic [15:0] value;
int          mapped;

initial begin
    if (!$value$plusargs("map=%s", map_file)) begin
        $display("FAIL  ring_map  no +map=FILE given");
        $finish;
    end
    for (int address = 0; address < ADDRESSES; address++)
        map[address] = 'x;
    $readmemh(map_file, map);
    $readmemh("tests/cases/grid_a.hex", model_mem);
    $readmemh("tests/cases/windows.hex", window_mem);
    $readmemh("tests/cases/points.hex", point_mem);
    if ($isunknown(model_mem[BEATS - 1]) || $isunknown(window_mem[FIRST + WINDOWS - 1])
        || window_points(FIRST) == 0) begin
        $display("FAIL  ring_map  case files under tests/cases not read");
        $finish;
    end
    mapped = 0;
    for (int address = 0; address < ADDRESSES; address++) begin
        if ($isunknown(map[address])) begin
            $display("FAIL  ring_map  %s holds no entry for address %02h", map_file, address);
            $finish;
        end
        mapped += present(address);
    end
    if (mapped == 0) begin
        $display("FAIL  ring_map  %s maps no register", map_file);
        $finish;
    end

    // Only the ring leaves reset, so the status copy keeps its reset values
    // and nothing but the ring changes a register.
    #(RESET_NS);
    ring_rst_n = 1'b1;
    repeat (8) @(posedge ring_clk);

    // reset values, and 0 at every unmapped address
    for (int address = 0; address < ADDRESSES; address++)
        expect_value(address, reset_value(address), "after reset");

    // all ones and all zeros: type and width of every address
    for (int address = 0; address < ADDRESSES; address++) begin
        write_register(address, 16'hFFFF);
        expect_value(address, after_write(address, 16'hFFFF), "after writing FFFF");
        write_register(address, 16'h0000);
        expect_value(address, after_write(address, 16'h0000), "after writing 0000");
    end

    // a different value everywhere, then every address again, so a write
    // that lands on a second address is seen there
    for (int address = 0; address < ADDRESSES; address++) begin
        value = 16'(address * 16'h0301) ^ 16'hA55A;
        write_register(address, value);
        held[address] = after_write(address, value);
    end
    for (int address = 0; address < ADDRESSES; address++)
        expect_value(address, held[address], "after writing every address");
    for (int address = 0; address < ADDRESSES; address++) begin
        write_register(address, ~held[address]);
        held[address] = after_write(address, ~held[address]);
    end
    for (int address = 0; address < ADDRESSES; address++)
        expect_value(address, held[address], "after writing the complements");

    // a ring reset returns every written register to its reset value
    ring_rst_n = 1'b0;
    #(RESET_NS);
    ring_rst_n = 1'b1;
    repeat (8) @(posedge ring_clk);
    for (int address = 0; address < ADDRESSES; address++)
        expect_value(address, reset_value(address), "after a ring reset");

    // Two windows give every read-only register a value of its own, which
    // the result word at the pose port fixes. Bits outside the listed
    // fields must read 0, and writes must not stick.
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    #1;
    for (int k = 0; k < BEATS; k++)
        model_beat(model_mem[k], k == BEATS - 1);
    for (int window = FIRST; window < FIRST + WINDOWS; window++)
        for (int k = 0; k < window_points(window); k++)
            point_beat(point_mem[window_mem[window][31:0] + k], k == window_points(window) - 1);
    wait (results == WINDOWS || $realtime > 2.0e6);
    #(5000.0);
    if (results != WINDOWS)
        report($sformatf("%0d results of %0d windows at the pose port", results, WINDOWS));
    for (int address = 0; address < ADDRESSES; address++) begin
        if (!present(address))
            expect_value(address, 16'h0000, "unmapped address with a result held");
        if (!present(address) || writable(address))
            continue;
        expect_status(address, (window_points(FIRST + WINDOWS - 1) + 1) / 2);
        read_register(address, value);
        if ((value & ~field_mask(address)) !== 16'h0000)
            report($sformatf("address %02h reads %04h, outside its fields %04h", address, value,
                             field_mask(address)));
        write_register(address, ~value);
        expect_value(address, value, "read-only register after a write");
    end

    if (failures == 0)
        $display("PASS  ring_map  %0d mapped of %0d addresses, %0d reads compared", mapped,
                 ADDRESSES, checks);
    else
        $display("FAIL  ring_map  %0d of %0d reads differ from the map", failures, checks);
    $finish;
end

initial begin
    #(20.0e6);
    $display("FAIL  ring_map  watchdog expired");
    $finish;
end

endmodule
