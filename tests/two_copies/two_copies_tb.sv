// ===========================================================================
// two_copies_tb.sv : two copies of the block on one ring
// ===========================================================================
`timescale 1ns/1ps

module two_copies_tb #(
    parameter NODES = 2
);

localparam PERIOD      = 7.81;
localparam RING_PERIOD = 50.0;

localparam [7:0]  ID     = 8'h00;
localparam [7:0]  KEEP   = 8'h02;
localparam [15:0] SERVED = 16'h4000;

reg clk        = 1'b0;
reg ring_clk   = 1'b0;
reg rst_n      = 1'b0;
reg ring_rst_n = 1'b0;

reg         host_valid = 1'b0;
reg  [15:0] host_data  = 16'd0;

// ring: host, copy 0, copy 1, host
wire        link_valid [0:NODES];
wire [15:0] link_data  [0:NODES];

assign link_valid[0] = host_valid;
assign link_data[0]  = host_data;

genvar node;
generate
    for (node = 0; node < NODES; node = node + 1) begin : copy
        wire         pts_tready;
        wire         mdl_tready;
        wire [159:0] pose_data;
        wire         pose_valid;
        wire [15:0]  scan_out;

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
            .pose_ready     (1'b1),
            .ring_in_valid  (link_valid[node]),
            .ring_in_data   (link_data[node]),
            .ring_out_valid (link_valid[node+1]),
            .ring_out_data  (link_data[node+1]),
            .test_mode      (1'b0),
            .scan_en        (1'b0),
            .scan_in        (16'd0),
            .scan_out       (scan_out)
        );
    end
endgenerate

always #(PERIOD / 2) clk = ~clk;
always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

// words returning to the host, with their ring cycle
integer ring_cycle = 0;
integer failures   = 0;
reg     watching   = 1'b0;
integer returned_cycle [$];
reg [15:0] returned_word [$];

always @(posedge ring_clk)
    ring_cycle <= ring_cycle + 1;

always @(negedge ring_clk) begin
    if (link_valid[NODES] === 1'b1) begin
        returned_cycle.push_back(ring_cycle);
        returned_word.push_back(link_data[NODES]);
    end else if (link_valid[NODES] !== 1'b0 && watching) begin
        $display("FAIL  ring_out_valid  unknown at ring cycle %0d", ring_cycle);
        failures = failures + 1;
    end
end

function [15:0] header(input write, input [5:0] hop, input [7:0] address);
    header = {write, 1'b0, hop, address};
endfunction

// One packet around the ring. Each node adds one ring cycle, so both words
// must return NODES cycles after they were sent, on consecutive cycles.
task packet(input [8*24-1:0] name, input [15:0] head, input [15:0] data,
            input [15:0] expected_head, input [15:0] expected_data);
    integer sent_cycle;
    integer wait_cycles;
    reg ok;
    begin
        @(posedge ring_clk);
        #(RING_PERIOD / 5);
        sent_cycle = ring_cycle;
        host_valid = 1'b1;
        host_data  = head;
        @(posedge ring_clk);
        #(RING_PERIOD / 5);
        host_data  = data;
        @(posedge ring_clk);
        #(RING_PERIOD / 5);
        host_valid = 1'b0;
        host_data  = 16'd0;

        wait_cycles = 0;
        while (returned_word.size() < 2 && wait_cycles < 16) begin
            @(negedge ring_clk);
            wait_cycles = wait_cycles + 1;
        end
        repeat (4) @(negedge ring_clk);

        ok = returned_word.size() == 2;
        if (ok)
            ok = returned_word[0] === expected_head && returned_word[1] === expected_data
                 && returned_cycle[0] == sent_cycle + NODES && returned_cycle[1] == sent_cycle + NODES + 1;
        if (ok) begin
            $display("PASS  %0s  sent %04h %04h, returned %04h %04h", name, head, data,
                     returned_word[0], returned_word[1]);
        end else begin
            failures = failures + 1;
            $display("FAIL  %0s  sent %04h %04h at ring cycle %0d, expected %04h %04h", name, head, data,
                     sent_cycle, expected_head, expected_data);
            while (returned_word.size() > 0) begin
                $display("      returned %04h at ring cycle %0d", returned_word[0], returned_cycle[0]);
                void'(returned_word.pop_front());
                void'(returned_cycle.pop_front());
            end
        end
        returned_word.delete();
        returned_cycle.delete();
    end
endtask

initial begin
    // both resets, then the ring settles
    #(4 * RING_PERIOD + 7.0);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    watching   = 1'b1;
    repeat (8) @(posedge ring_clk);

    // identifier and reset value of both copies
    packet("read_id_hop0",   header(0, 0, ID),   16'hdead, SERVED | header(0, 0, ID),   16'h1c90);
    packet("read_id_hop1",   header(0, 1, ID),   16'hdead, SERVED | header(0, 0, ID),   16'h1c90);
    packet("read_keep_hop0", header(0, 0, KEEP), 16'hdead, SERVED | header(0, 0, KEEP), 16'h00e6);
    packet("read_keep_hop1", header(0, 1, KEEP), 16'hdead, SERVED | header(0, 0, KEEP), 16'h00e6);

    // the same register written with a different value in each copy
    packet("write_keep_hop1", header(1, 1, KEEP), 16'h0051, SERVED | header(1, 0, KEEP), 16'h0051);
    packet("write_keep_hop0", header(1, 0, KEEP), 16'h00a7, SERVED | header(1, 0, KEEP), 16'h00a7);
    packet("read_keep_hop0",  header(0, 0, KEEP), 16'hdead, SERVED | header(0, 0, KEEP), 16'h00a7);
    packet("read_keep_hop1",  header(0, 1, KEEP), 16'hdead, SERVED | header(0, 0, KEEP), 16'h0051);

    // no node at hop 2, so the packets return unserved and change nothing
    packet("read_keep_hop2",  header(0, 2, KEEP), 16'h1234, header(0, 0, KEEP), 16'h1234);
    packet("write_keep_hop2", header(1, 2, KEEP), 16'h0033, header(1, 0, KEEP), 16'h0033);
    packet("reread_keep_hop0", header(0, 0, KEEP), 16'hdead, SERVED | header(0, 0, KEEP), 16'h00a7);
    packet("reread_keep_hop1", header(0, 1, KEEP), 16'hdead, SERVED | header(0, 0, KEEP), 16'h0051);

    if (failures == 0)
        $display("PASS  two_copies");
    else
        $display("FAIL  two_copies  %0d failures", failures);
    $finish;
end

endmodule
