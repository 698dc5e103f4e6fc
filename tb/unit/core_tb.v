// Core testbench with stand-ins for the input and output units
`timescale 1ns/1ps

module core_tb;

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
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
    wire [15:0] scan_out;
    integer     cycle = 0;
    integer     max_cycles;
    integer     idle_cycles;
    integer     x_errors = 0;

    always #0.5 clk = ~clk;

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
        .do_ready     (1'b1),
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
        .scan_en      (1'b0),
        .scan_in      (16'd0),
        .scan_out     (scan_out)
    );

    // count cycles and watch the unit interfaces for unknown controls
    always @(posedge clk) begin
        cycle = cycle + 1;
        if (rst_n & ~dut.rst) begin
            if (^{dut.dec_valid, dut.dec_done, dut.chk_valid, dut.load_ack, dut.out_free, st_busy} === 1'bx) begin
                x_errors = x_errors + 1;
                if (x_errors < 5)
                    $display("ERROR cycle %0d: unknown control at the unit interfaces", cycle);
            end
            if (dut.chk_valid & (^{dut.chk_fail, dut.chk_frame, dut.chk_index} === 1'bx)) begin
                x_errors = x_errors + 1;
                $display("ERROR cycle %0d: unknown verdict", cycle);
            end
        end
    end

    // progress
    always @(posedge clk) begin
        if (dut.dec_done)
            $display("cycle %0d: position %h decided (%0d of %0d)", cycle, dut.dec_tag,
                     dut.u_out.dec_seen + 1, dut.u_out.dec_positions);
    end

    initial begin
        if (!$value$plusargs("max_cycles=%d", max_cycles))
            max_cycles = 400000;
        $display("core test: reset");
        repeat (10) @(posedge clk);
        rst_n <= 1'b1;

        // run until every position and verdict is out and the block is idle
        idle_cycles = 0;
        while ((idle_cycles < 64) & (cycle < max_cycles)) begin
            @(posedge clk);
            if ((dut.u_out.dec_seen == dut.u_out.dec_positions) & (dut.u_out.chk_seen == dut.u_out.chk_count) & ~st_busy)
                idle_cycles = idle_cycles + 1;
            else
                idle_cycles = 0;
        end

        $display("cycle %0d: %0d of %0d positions, %0d of %0d verdicts, %0d slot errors, %0d checker errors, %0d unknowns",
                 cycle, dut.u_out.dec_seen, dut.u_out.dec_positions, dut.u_out.chk_seen, dut.u_out.chk_count,
                 dut.u_in.slot_errors, dut.u_out.errors, x_errors);
        $display("buffer holds that made the window wait: %0d", dut.u_out.holds_seen);
        if ((cycle >= max_cycles) | (dut.u_out.errors != 0) | (dut.u_in.slot_errors != 0) | (x_errors != 0)
            | (dut.u_out.dec_seen != dut.u_out.dec_positions) | (dut.u_out.chk_seen != dut.u_out.chk_count)) begin
            $display("CORE TEST FAIL");
            $fatal(1);
        end
        $display("CORE TEST PASS");
        $finish;
    end

endmodule
