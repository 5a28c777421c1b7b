// ===========================================================================
// reset_xcheck_tb.sv : control outputs known after reset from X
// ===========================================================================
`timescale 1ns/1ps

module reset_xcheck_tb;

localparam PERIOD       = 7.81;
localparam RING_PERIOD  = 50.0;
localparam RESET_LENGTH = 200.0;
localparam RUN_LENGTH   = 3000.0;

reg clk        = 1'b0;
reg ring_clk   = 1'b0;
reg rst_n      = 1'bx;
reg ring_rst_n = 1'bx;

// Data buses stay unknown throughout, since no valid is raised.
wire [63:0] pts_tdata    = {64{1'bx}};
wire [63:0] mdl_tdata    = {64{1'bx}};
wire [15:0] ring_in_data = {16{1'bx}};
wire [15:0] scan_in      = {16{1'bx}};

wire         pts_tready;
wire         mdl_tready;
wire [159:0] pose_data;
wire         pose_valid;
wire         ring_out_valid;
wire [15:0]  ring_out_data;
wire [15:0]  scan_out;

galangal_icp dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .pts_tdata      (pts_tdata),
    .pts_tvalid     (1'b0),
    .pts_tlast      (1'b0),
    .pts_tready     (pts_tready),
    .mdl_tdata      (mdl_tdata),
    .mdl_tvalid     (1'b0),
    .mdl_tlast      (1'b0),
    .mdl_tready     (mdl_tready),
    .pose_data      (pose_data),
    .pose_valid     (pose_valid),
    .pose_ready     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
);

// clocks, the ring clock at an odd phase
always #(PERIOD / 2) clk = ~clk;
initial begin
    #3.3;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
end

// output samples, mid-cycle in either clock
integer failures         = 0;
integer samples          = 0;
integer unknown_pts      = 0;
integer unknown_mdl      = 0;
integer unknown_valid    = 0;
integer unknown_ring     = 0;
integer unknown_scan     = 0;
integer unknown_pose     = 0;
integer raised_pts       = 0;
integer raised_valid     = 0;
integer raised_ring      = 0;
integer raised_scan      = 0;
reg     checking         = 1'b0;

task sample;
    begin
        samples = samples + 1;
        if ($isunknown(pts_tready))     unknown_pts   = unknown_pts + 1;
        if ($isunknown(mdl_tready))     unknown_mdl   = unknown_mdl + 1;
        if ($isunknown(pose_valid))     unknown_valid = unknown_valid + 1;
        if ($isunknown(ring_out_valid)) unknown_ring  = unknown_ring + 1;
        if ($isunknown(scan_out))       unknown_scan  = unknown_scan + 1;
        if (pose_valid === 1'b1 && $isunknown(pose_data)) unknown_pose = unknown_pose + 1;
        if (pts_tready === 1'b1)        raised_pts    = raised_pts + 1;
        if (pose_valid === 1'b1)        raised_valid  = raised_valid + 1;
        if (ring_out_valid === 1'b1)    raised_ring   = raised_ring + 1;
        if (scan_out !== 16'd0)         raised_scan   = raised_scan + 1;
    end
endtask

always @(negedge clk)      if (checking) sample;
always @(negedge ring_clk) if (checking) sample;

task report(input [8*16-1:0] name, input integer count, input [8*40-1:0] what);
    begin
        if (count == 0) begin
            $display("PASS  %0s  never %0s in %0d samples", name, what, samples);
        end else begin
            $display("FAIL  %0s  %0s in %0d of %0d samples", name, what, count, samples);
            failures = failures + 1;
        end
    end
endtask

// both resets at their minimum length, then released
real reset_length;

initial begin
    if (!$value$plusargs("reset_ns=%f", reset_length))
        reset_length = RESET_LENGTH;
    #20;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    #(reset_length);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    checking   = 1'b1;
    #(RUN_LENGTH);
    checking   = 1'b0;

    report("pts_tready",     unknown_pts,   "unknown");
    report("mdl_tready",     unknown_mdl,   "unknown");
    report("pose_valid",     unknown_valid, "unknown");
    report("ring_out_valid", unknown_ring,  "unknown");
    report("scan_out",       unknown_scan,  "unknown");
    report("pose_data",      unknown_pose,  "unknown while pose_valid is 1");
    report("pts_tready",     raised_pts,    "1 without a model");
    report("pose_valid",     raised_valid,  "1 without a window");
    report("ring_out_valid", raised_ring,   "1 without a ring word");
    report("scan_out",       raised_scan,   "other than 0 with scan_en at 0");

    if (failures == 0)
        $display("PASS  reset_xcheck  resets of %0.1f ns", reset_length);
    else
        $display("FAIL  reset_xcheck  %0d failures after resets of %0.1f ns", failures, reset_length);
    $finish;
end

endmodule
