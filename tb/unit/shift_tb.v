// Shifter testbench
`timescale 1ns/1ps

module shift_tb;

    localparam integer WORDS = 4000;

    reg          clk = 1'b0;
    reg          read_hi;
    reg  [5:0]   read_rot;
    reg  [511:0] bank_lo;
    reg  [511:0] bank_hi;
    wire [511:0] lane_data;
    reg  [511:0] lane_out;
    reg  [511:0] load_data;
    reg          take_load;
    reg  [5:0]   write_rot;
    wire [511:0] bank_data;

    always #0.5 clk = ~clk;

    fwd_shift u_fwd (
        .clk       (clk),
        .read_hi   (read_hi),
        .read_rot  (read_rot),
        .bank_lo   (bank_lo),
        .bank_hi   (bank_hi),
        .lane_data (lane_data)
    );

    rev_shift u_rev (
        .clk       (clk),
        .lane_data (lane_out),
        .load_data (load_data),
        .lane_live ({8{~take_load}}),
        .write_rot (write_rot),
        .bank_data (bank_data)
    );

    function [511:0] random_word;
        input integer unused;
        integer       i;
        begin
            for (i = 0; i < 16; i = i + 1)
                random_word[32*i+:32] = $random;
        end
    endfunction

    // lane n takes lane position (n + t) mod 64
    function [511:0] rotate_read;
        input [511:0] word;
        input [5:0]   t;
        integer       lane;
        begin
            for (lane = 0; lane < 64; lane = lane + 1)
                rotate_read[8*lane+:8] = word[8*((lane+t)%64)+:8];
        end
    endfunction

    // lane n goes back to lane position (n + t) mod 64
    function [511:0] rotate_write;
        input [511:0] word;
        input [5:0]   t;
        integer       lane;
        begin
            for (lane = 0; lane < 64; lane = lane + 1)
                rotate_write[8*((lane+t)%64)+:8] = word[8*lane+:8];
        end
    endfunction

    // stimulus, one entry a cycle
    reg [511:0] lo_tab [0:WORDS-1];
    reg [511:0] hi_tab [0:WORDS-1];
    reg         hi_tab_sel [0:WORDS-1];
    reg [5:0]   rot_tab [0:WORDS-1];
    reg [511:0] lane_tab [0:WORDS-1];
    reg [511:0] load_tab [0:WORDS-1];
    reg         take_tab [0:WORDS-1];
    reg [5:0]   wrot_tab [0:WORDS-1];
    reg [511:0] expect_word;
    integer     i;
    integer     cycle = 0;
    integer     k;
    integer     errors = 0;
    integer     checks = 0;

    initial begin
        for (i = 0; i < WORDS; i = i + 1) begin
            lo_tab[i] = random_word(0);
            hi_tab[i] = random_word(0);
            hi_tab_sel[i] = $random;
            rot_tab[i] = (i < 64) ? i : $random;
            lane_tab[i] = random_word(0);
            load_tab[i] = random_word(0);
            take_tab[i] = ($random & 3) == 0;
            wrot_tab[i] = (i < 64) ? 63 - i : $random;
        end
        $display("shifters: %0d words each way, every rotation", WORDS);
    end

    // Drive and check in mid-cycle. The forward shifter takes its controls a
    // cycle before the macro data and gives the word three cycles after the
    // data; the reverse shifter gives its word two cycles after its input.
    always @(negedge clk) begin
        cycle = cycle + 1;
        k = cycle - 1;
        read_hi = ((k >= 0) & (k < WORDS)) ? hi_tab_sel[k] : 1'b0;
        read_rot = ((k >= 0) & (k < WORDS)) ? rot_tab[k] : 6'd0;
        k = cycle - 2;
        bank_lo = ((k >= 0) & (k < WORDS)) ? lo_tab[k] : 512'd0;
        bank_hi = ((k >= 0) & (k < WORDS)) ? hi_tab[k] : 512'd0;
        k = cycle - 1;
        lane_out = ((k >= 0) & (k < WORDS)) ? lane_tab[k] : 512'd0;
        load_data = ((k >= 0) & (k < WORDS)) ? load_tab[k] : 512'd0;
        take_load = ((k >= 0) & (k < WORDS)) ? take_tab[k] : 1'b0;
        write_rot = ((k >= 0) & (k < WORDS)) ? wrot_tab[k] : 6'd0;

        k = cycle - 5;
        if ((k >= 0) & (k < WORDS)) begin
            expect_word = rotate_read(hi_tab_sel[k] ? hi_tab[k] : lo_tab[k], rot_tab[k]);
            checks = checks + 1;
            if (lane_data !== expect_word) begin
                errors = errors + 1;
                if (errors < 5)
                    $display("ERROR forward word %0d, rotation %0d", k, rot_tab[k]);
            end
        end
        k = cycle - 3;
        if ((k >= 0) & (k < WORDS)) begin
            checks = checks + 1;
            expect_word = take_tab[k] ? load_tab[k] : rotate_write(lane_tab[k], wrot_tab[k]);
            if (bank_data !== expect_word) begin
                errors = errors + 1;
                if (errors < 5)
                    $display("ERROR reverse word %0d, rotation %0d, load %b", k, wrot_tab[k], take_tab[k]);
            end
        end

        if (cycle == WORDS + 10) begin
            $display("shifters: %0d checks, %0d errors", checks, errors);
            if ((errors != 0) | (checks == 0)) begin
                $display("SHIFT FAIL");
                $fatal(1);
            end
            $display("SHIFT PASS");
            $finish;
        end
    end

endmodule
