// Scan shift testbench
`timescale 1ns/10ps

module scan_tb;

    `include "scan_setup.svh"

    reg         clk;
    reg         rst_n;
    reg         scan_en;
    reg  [15:0] scan_in;
    wire [15:0] scan_out;

    wire        dm_ready;
    wire        do_valid;
    wire [31:0] do_data;
    wire [11:0] do_tag;
    wire        do_last;
    wire        arq_valid;
    wire [11:0] arq_tag;
    wire        arq_fail;
    wire        st_busy;
    wire        st_seq_err;
    wire        st_cfg_err;
    wire        st_retx_miss;

    ldpc_dec dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .dm_valid     (1'b0),
        .dm_ready     (dm_ready),
        .dm_llr       (80'd0),
        .dm_tag       (12'd0),
        .dm_retx      (1'b0),
        .dm_cfg       (1'b0),
        .do_valid     (do_valid),
        .do_ready     (1'b0),
        .do_data      (do_data),
        .do_tag       (do_tag),
        .do_last      (do_last),
        .arq_valid    (arq_valid),
        .arq_tag      (arq_tag),
        .arq_fail     (arq_fail),
        .st_busy      (st_busy),
        .st_seq_err   (st_seq_err),
        .st_cfg_err   (st_cfg_err),
        .st_retx_miss (st_retx_miss),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    reg [15:0] pattern [0:CYCLES-1];
    reg [1023:0] pattern_file;
    reg [1023:0] trace_file;
    reg [1023:0] stage_file;
    integer trace;
    integer stages;
    integer cycle;

    initial begin
        if (!$value$plusargs("pattern=%s", pattern_file) ||
            !$value$plusargs("trace=%s", trace_file) ||
            !$value$plusargs("stages=%s", stage_file)) begin
            $display("scan_tb: +pattern, +trace and +stages are required");
            $fatal(1);
        end
        $readmemh(pattern_file, pattern);
        trace = $fopen(trace_file, "w");
        stages = $fopen(stage_file, "w");
        $display("shifting %0d cycles through %0d chains at a 10 ns period, scan_en = 1, rst_n = 1",
                 CYCLES, CHAINS);
        $fflush;

        // Enter shift mode with the clock low
        // The clock gates' latches open while the clock is low, so the first
        // edge comes 10 ns after scan_en rises.
        clk = 1'b0;
        rst_n = 1'b1;
        scan_en = 1'b1;
        scan_in = 16'd0;
        #10;

        // Shift one pattern bit per chain each cycle
        // scan_in changes 5 ns before the rising edge, and scan_out and the
        // macro enables are sampled 1 ns before it.
        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            scan_in = pattern[cycle];
            #4;
            $fdisplay(trace, "%0d %b %b %b", cycle, scan_in, scan_out, macro_enable);
            #1 clk = 1'b1;
            #5 clk = 1'b0;
            if ((cycle + 1) % 250 == 0) begin
                $display("  shifted %0d of %0d cycles at %0t", cycle + 1, CYCLES, $time);
                $fflush;
            end
        end

        // Record every stage after the last edge
        #4;
        dump_stages(stages);
        $fclose(trace);
        $fclose(stages);
        $display("shift done, %0d stages recorded", STAGES);
        $finish;
    end

endmodule
