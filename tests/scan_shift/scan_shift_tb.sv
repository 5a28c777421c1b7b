// ===========================================================================
// scan_shift_tb.sv : shift test of every scan chain
// ===========================================================================
`timescale 1ns/1ps

module scan_shift_tb;

localparam CHAINS      = 16;
localparam PERIOD      = 50.0;
localparam RING_PERIOD = 80.0;
localparam WINDOW      = 128;
localparam MAXIMUM     = 4096;

reg         clk        = 1'b0;
reg         ring_clk   = 1'b0;
reg         rst_n      = 1'b1;
reg         ring_rst_n = 1'b1;
reg         test_mode  = 1'b1;
reg         scan_en    = 1'b1;
reg  [15:0] scan_in    = 16'd0;
wire [15:0] scan_out;

wire [159:0] pose_data;
wire         pose_valid;
wire         pts_tready;
wire         mdl_tready;
wire         ring_out_valid;
wire [15:0]  ring_out_data;

galangal_icp dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .pts_tdata      (64'd0),
    .pts_tvalid     (1'b0),
    .pts_tlast      (1'b0),
    .pts_tready     (pts_tready),
    .mdl_tdata      (64'd0),
    .mdl_tvalid     (1'b0),
    .mdl_tlast      (1'b0),
    .mdl_tready     (mdl_tready),
    .pose_data      (pose_data),
    .pose_valid     (pose_valid),
    .pose_ready     (1'b0),
    .ring_in_valid  (1'b0),
    .ring_in_data   (16'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
);

// The ring clock runs slower than the core clock here, so that a chain
// holding flops of both clocks cannot pass.
always #(PERIOD / 2) clk = ~clk;
always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

integer length [0:CHAINS-1];
reg [CHAINS-1:0] ring_chains;
reg [CHAINS-1:0] sent      [0:MAXIMUM-1];
reg [CHAINS-1:0] seen      [0:MAXIMUM-1];
reg [CHAINS-1:0] ring_sent [0:MAXIMUM-1];
reg [CHAINS-1:0] ring_seen [0:MAXIMUM-1];

integer longest;
integer random_cycles;
integer total_cycles;
integer failures;
integer chain;
integer cycle;
integer ring_cycle;
integer delay;
integer arrival;
integer seed;
reg     match;
reg     expected;
reg     observed;
reg [CHAINS-1:0] last_seen;

initial begin
    failures = 0;
    longest  = 0;
    if (!$value$plusargs("seed=%d", seed))
        seed = 1;

    // chain lengths
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
            $display("FAIL  chain %0d  no length given", chain);
            $display("FAIL  scan_shift");
            $finish;
        end
        if (length[chain] > longest)
            longest = length[chain];
    end
    if (!$value$plusargs("ring_chains=%h", ring_chains)) begin
        $display("FAIL  scan_shift  no ring_chains given");
        $finish;
    end
    random_cycles = longest + WINDOW;
    total_cycles  = random_cycles + longest + 2;
    if (total_cycles > MAXIMUM) begin
        $display("FAIL  scan_shift  chains of %0d flops exceed the bench", longest);
        $finish;
    end

    // random bits, then ones to fill every chain
    for (cycle = 0; cycle < total_cycles; cycle = cycle + 1) begin
        if (cycle < random_cycles) begin
            sent[cycle]      = $random(seed);
            ring_sent[cycle] = $random(seed);
        end else begin
            sent[cycle]      = {CHAINS{1'b1}};
            ring_sent[cycle] = {CHAINS{1'b1}};
        end
    end

    // shift, each clock driving its own chains
    fork
        for (cycle = 0; cycle < total_cycles; cycle = cycle + 1) begin
            @(posedge clk);
            #(PERIOD / 5);
            scan_in = (scan_in & ring_chains) | (sent[cycle] & ~ring_chains);
            @(negedge clk);
            seen[cycle] = scan_out;
        end
        for (ring_cycle = 0; ring_cycle < total_cycles; ring_cycle = ring_cycle + 1) begin
            @(posedge ring_clk);
            #(RING_PERIOD / 5);
            scan_in = (scan_in & ~ring_chains) | (ring_sent[ring_cycle] & ring_chains);
            @(negedge ring_clk);
            ring_seen[ring_cycle] = scan_out;
        end
    join

    // arrival of the random bits on each chain
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        arrival = -1;
        for (delay = 1; delay <= longest + 1 && arrival < 0; delay = delay + 1) begin
            match = 1'b1;
            for (cycle = 0; cycle < random_cycles; cycle = cycle + 1) begin
                expected = ring_chains[chain] ? ring_sent[cycle][chain] : sent[cycle][chain];
                observed = ring_chains[chain] ? ring_seen[cycle + delay][chain] : seen[cycle + delay][chain];
                if (observed !== expected)
                    match = 1'b0;
            end
            if (match)
                arrival = delay;
        end
        if (arrival == length[chain]) begin
            $display("PASS  chain %0d  %s  %0d bits arrive after %0d cycles", chain,
                     ring_chains[chain] ? "ring_clk" : "clk", random_cycles, arrival);
        end else if (arrival < 0) begin
            $display("FAIL  chain %0d  %s  pattern never arrives after %0d flops", chain,
                     ring_chains[chain] ? "ring_clk" : "clk", length[chain]);
            failures = failures + 1;
        end else begin
            $display("FAIL  chain %0d  %s  pattern arrives after %0d cycles, report gives %0d flops",
                     chain, ring_chains[chain] ? "ring_clk" : "clk", arrival, length[chain]);
            failures = failures + 1;
        end
    end

    // chains full of ones, then the output gate closed
    last_seen = (seen[total_cycles - 1] & ~ring_chains) | (ring_seen[total_cycles - 1] & ring_chains);
    if (last_seen === {CHAINS{1'b1}}) begin
        $display("PASS  ones_at_end  scan_out = %b", last_seen);
    end else begin
        $display("FAIL  ones_at_end  scan_out = %b", last_seen);
        failures = failures + 1;
    end

    scan_en = 1'b0;
    #1;
    match = (scan_out === 16'd0);
    repeat (8) begin
        @(negedge clk);
        if (scan_out !== 16'd0)
            match = 1'b0;
    end
    if (match) begin
        $display("PASS  scan_en_low  scan_out stays 0 over 8 capture cycles");
    end else begin
        $display("FAIL  scan_en_low  scan_out = %b", scan_out);
        failures = failures + 1;
    end

    if (failures == 0)
        $display("PASS  scan_shift");
    else
        $display("FAIL  scan_shift  %0d failures", failures);
    $finish;
end

endmodule
