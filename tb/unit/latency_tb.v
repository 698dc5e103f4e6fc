// Posterior read and write latency measurement
`timescale 1ns/1ps

module latency_tb;

    localparam integer READ_BOUND = 6;
    localparam integer WRITE_BOUND = 5;
    localparam integer LOOP_BOUND = 24;
    localparam integer SAMPLES = 36;
    localparam integer WINDOW = 16;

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

    // probes: lane registers, bank macro pins and contents
    wire [511:0] lane_input;
    wire [511:0] lane_output;
    wire [511:0] read_word;
    wire [511:0] write_word;
    wire [7:0]   write_lo;
    wire [7:0]   write_hi;
    wire [7:0]   read_addr = dut.u_ctrl.rd_addr;

    genvar n;
    genvar b;
    generate
        for (n = 0; n < 64; n = n + 1) begin : g_lane_probe
            assign lane_input[8*n+7:8*n] = dut.g_lane[n].u_lane.post_reg;
            assign lane_output[8*n+7:8*n] = dut.g_lane[n].u_lane.post_out;
        end

        for (b = 0; b < 8; b = b + 1) begin : g_bank_probe
            wire [63:0] lo_word = dut.g_bank[b].u_bank.u_ram_lo.u_macro.mem[read_addr[6:0]];
            wire [63:0] hi_word = dut.g_bank[b].u_bank.u_ram_hi.u_macro.mem[read_addr[6:0]];

            assign read_word[64*b+63:64*b] = read_addr[7] ? hi_word : lo_word;
            assign write_lo[b] = dut.g_bank[b].u_bank.u_ram_lo.u_macro.wen_in;
            assign write_hi[b] = dut.g_bank[b].u_bank.u_ram_hi.u_macro.wen_in;
            assign write_word[64*b+63:64*b] = write_hi[b] ? dut.g_bank[b].u_bank.u_ram_hi.u_macro.wdata_in
                                                          : dut.g_bank[b].u_bank.u_ram_lo.u_macro.wdata_in;
        end
    endgenerate

    // Rotate as the forward shifter does: lane n takes lane position (n + t) mod 64
    function [511:0] rotate_read;
        input [511:0] word;
        input [5:0]   t;
        integer       lane;
        begin
            for (lane = 0; lane < 64; lane = lane + 1)
                rotate_read[8*lane+:8] = word[8*((lane+t)%64)+:8];
        end
    endfunction

    // Rotate as the reverse shifter does: lane n goes back to lane position (n + t) mod 64
    function [511:0] rotate_write;
        input [511:0] word;
        input [5:0]   t;
        integer       lane;
        begin
            for (lane = 0; lane < 64; lane = lane + 1)
                rotate_write[8*((lane+t)%64)+:8] = word[8*lane+:8];
        end
    endfunction

    // history of the lane registers, one entry a cycle
    reg [511:0] input_history [0:31];
    reg [511:0] output_history [0:31];
    integer     cycle = 0;

    // reads under measurement
    reg [511:0] sample_word [0:SAMPLES-1];
    reg [5:0]   sample_rot [0:SAMPLES-1];
    integer     sample_cycle [0:SAMPLES-1];
    integer     sample_found [0:SAMPLES-1];
    integer     last_read [0:255];
    integer     reads = 0;
    integer     writes = 0;
    integer     read_min = 1000;
    integer     read_max = -1;
    integer     write_min = 1000;
    integer     write_max = -1;
    integer     loop_max = -1;
    integer     unmatched_reads = 0;
    integer     i;
    integer     d;
    integer     t;
    integer     found;
    integer     hits;
    integer     ambiguous = 0;
    reg         hit;
    integer     loop;

    // Sample in mid-cycle: a register seen here was loaded at this cycle's
    // rising edge, and a macro input seen here is taken at the next one.
    always @(negedge clk) begin
        cycle = cycle + 1;
        input_history[cycle % 32] = lane_input;
        output_history[cycle % 32] = lane_output;

        // R: address register edge to the edge at which every lane holds the rotated word
        for (i = 0; i < reads; i = i + 1) begin
            d = cycle - sample_cycle[i];
            if ((sample_found[i] < 0) & (d >= 1) & (d <= WINDOW)) begin
                if (lane_input === rotate_read(sample_word[i], sample_rot[i])) begin
                    sample_found[i] = d;
                    if (d < read_min)
                        read_min = d;
                    if (d > read_max)
                        read_max = d;
                end else if (d == WINDOW) begin
                    unmatched_reads = unmatched_reads + 1;
                end
            end
        end
        if (rst_n & dut.u_ctrl.rd_en) begin
            last_read[read_addr] = cycle;
            if (reads < SAMPLES) begin
                sample_word[reads] = read_word;
                sample_rot[reads] = dut.u_ctrl.rd_rot;
                sample_cycle[reads] = cycle;
                sample_found[reads] = -1;
                reads = reads + 1;
            end
        end

        // W: lane output register edge to the macro write edge, for writes that carry lane values
        if (rst_n & (writes < SAMPLES) & ((write_lo | write_hi) == 8'hff)) begin
            // A write counts only when exactly one earlier cycle's lane outputs match it.
            found = -1;
            hits = 0;
            for (d = 0; d < WINDOW; d = d + 1) begin
                hit = 1'b0;
                for (t = 0; (t < 64) & ~hit; t = t + 1) begin
                    if (write_word === rotate_write(output_history[(cycle - d) % 32], t))
                        hit = 1'b1;
                end
                if (hit) begin
                    found = d + 1;
                    hits = hits + 1;
                end
            end
            if (hits > 1)
                ambiguous = ambiguous + 1;
            if (hits == 1) begin
                writes = writes + 1;
                if (found < write_min)
                    write_min = found;
                if (found > write_max)
                    write_max = found;
                loop = cycle + 1 - last_read[{write_hi[0], dut.g_bank[0].u_bank.u_ram_lo.u_macro.waddr_in}];
                if (loop > loop_max)
                    loop_max = loop;
            end
        end
    end

    initial begin
        for (i = 0; i < 256; i = i + 1)
            last_read[i] = 0;
        $display("latency: reset, then one frame of patterned posteriors");
        repeat (10) @(posedge clk);
        rst_n <= 1'b1;
        while (((reads < SAMPLES) | (writes < SAMPLES) | (read_max < 0) | (cycle < 2000)) & (cycle < 20000))
            @(posedge clk);
        repeat (WINDOW + 2) @(posedge clk);

        // lane latency from the last input of a group to its first output
        // follows from the per-edge loop, since a group spans 12 edges
        $display("reads measured: %0d (%0d without a match), writes measured: %0d (%0d ambiguous left out)",
                 reads, unmatched_reads, writes, ambiguous);
        $display("read latency R: %0d cycles (every lane; %0d to %0d over the reads), bound %0d",
                 read_max, read_min, read_max, READ_BOUND);
        $display("write latency W: %0d cycles (%0d to %0d over the writes), bound %0d",
                 write_max, write_min, write_max, WRITE_BOUND);
        $display("lane latency D: %0d cycles (read to write of one edge %0d)", loop_max - read_max - write_max - 11,
                 loop_max);
        $display("R + D + W = %0d, bound %0d", loop_max - 11, LOOP_BOUND);
        if ((reads < SAMPLES) | (unmatched_reads != 0) | (read_max < 0) | (writes < SAMPLES) | (write_max < 0)
            | (read_max > READ_BOUND) | (write_max > WRITE_BOUND) | (loop_max - 11 > LOOP_BOUND)) begin
            $display("LATENCY FAIL");
            $fatal(1);
        end
        $display("LATENCY PASS");
        $finish;
    end

endmodule
