// Check-node lane testbench
`timescale 1ns/1ps

module cn_lane_tb;

    localparam integer SLOTS = 3000;
    localparam integer START = 40;
    localparam [1:0] KIND_ABSENT = 2'd0;
    localparam [1:0] KIND_RETIRED = 2'd1;
    localparam [1:0] KIND_LIVE = 2'd2;

    reg         clk = 1'b0;
    reg  [7:0]  post_in;
    reg  [1:0]  edge_mode;
    reg  [3:0]  edge_col;
    reg  [3:0]  upd_col;
    reg         upd_first;
    reg         upd_last;
    reg  [3:0]  offset;
    reg  [27:0] old_data;
    reg  [27:0] old_load;
    reg         old_take;
    reg         out_live;
    reg         par_first;
    wire [7:0]  post_out;
    wire [27:0] record;
    wire        parity;

    always #0.5 clk = ~clk;

    cn_lane u_lane (
        .clk       (clk),
        .post_in   (post_in),
        .edge_mode (edge_mode),
        .edge_col  (edge_col),
        .upd_col   (upd_col),
        .upd_first (upd_first),
        .upd_last  (upd_last),
        .offset    (offset),
        .old_data  (old_data),
        .old_load  (old_load),
        .old_take  (old_take),
        .out_live  (out_live),
        .par_first (par_first),
        .post_out  (post_out),
        .record    (record),
        .parity    (parity)
    );

    // Clamp to -127 .. 127
    function integer sat127;
        input integer value;
        begin
            if (value > 127)
                sat127 = 127;
            else if (value < -127)
                sat127 = -127;
            else
                sat127 = value;
        end
    endfunction

    // Message of edge c from a record
    function integer message;
        input [27:0]  rec;
        input integer c;
        input integer off;
        integer       magnitude;
        reg           negative;
        begin
            magnitude = (c == rec[15:12]) ? rec[11:6] : rec[5:0];
            magnitude = (magnitude > off) ? magnitude - off : 0;
            negative = (^rec[27:16]) ^ rec[16+c];
            message = negative ? -magnitude : magnitude;
        end
    endfunction

    function integer signed8;
        input [7:0] value;
        begin
            signed8 = value[7] ? value - 256 : value;
        end
    endfunction

    // stimulus and expected results, one entry a group slot
    reg         slot_used [0:SLOTS-1];
    reg  [3:0]  slot_offset [0:SLOTS-1];
    reg  [27:0] slot_old [0:SLOTS-1];
    reg         slot_fresh [0:SLOTS-1];
    reg  [7:0]  slot_post [0:12*SLOTS-1];
    reg  [1:0]  slot_kind [0:12*SLOTS-1];
    reg  [27:0] want_record [0:SLOTS-1];
    reg  [7:0]  want_post [0:12*SLOTS-1];
    reg         want_parity [0:SLOTS-1];

    integer seed = 5;
    integer g;
    integer c;
    integer q [0:11];
    integer mag;
    integer min1;
    integer min2;
    integer idx;
    integer p_new;
    integer r_old;
    integer r_new;
    integer off;
    integer ties = 0;
    integer saturations = 0;
    reg     par;
    reg [11:0] signs;

    // Pick a posterior, often near the limits or a record minimum
    function [7:0] pick_post;
        input integer choice;
        integer       value;
        begin
            case (choice % 8)
                0: value = 127;
                1: value = -127;
                2: value = ($random(seed) % 4);
                3: value = 120 + ($random(seed) % 8);
                default: value = $random(seed) % 128;
            endcase
            if (value > 127)
                value = 127;
            if (value < -127)
                value = -127;
            pick_post = value[7:0];
        end
    endfunction

    // Pick an old record with ties and extreme values
    function [27:0] pick_record;
        input integer choice;
        reg   [5:0]   a;
        reg   [5:0]   b;
        reg   [3:0]   i;
        begin
            a = $random(seed);
            b = $random(seed);
            i = ($random(seed) & 32'h7fffffff) % 12;
            case (choice % 5)
                0: b = a;
                1: begin a = 6'd63; b = 6'd63; end
                2: a = 6'd0;
                default: ;
            endcase
            if (a > b)
                pick_record = {$random(seed) & 12'hfff, i, a, b};
            else
                pick_record = {$random(seed) & 12'hfff, i, b, a};
        end
    endfunction

    initial begin
        // build the groups: runs of groups with one offset, idle slots between runs
        off = 0;
        for (g = 0; g < SLOTS; g = g + 1) begin
            if ((g % 60) >= 57) begin
                slot_used[g] = 1'b0;
                if ((g % 60) == 59)
                    off = ($random(seed) & 32'h7fffffff) % 16;
            end else begin
                slot_used[g] = 1'b1;
            end
            if ((g % 600) == 0)
                off = (g / 600) % 2 ? 15 : 0;
            slot_offset[g] = off;
            slot_old[g] = pick_record($random(seed) & 32'h7fffffff);
            slot_fresh[g] = (($random(seed) & 7) == 0);
            for (c = 0; c < 12; c = c + 1) begin
                slot_post[12*g+c] = pick_post($random(seed) & 32'h7fffffff);
                case ($random(seed) & 7)
                    0: slot_kind[12*g+c] = KIND_ABSENT;
                    1, 2: slot_kind[12*g+c] = KIND_RETIRED;
                    default: slot_kind[12*g+c] = KIND_LIVE;
                endcase
            end
        end

        // reference: Q, the two-minimum record, R_new, P_new and the check parity
        for (g = 0; g < SLOTS; g = g + 1) begin
            min1 = 63;
            min2 = 63;
            idx = 0;
            signs = 12'd0;
            for (c = 0; c < 12; c = c + 1) begin
                if (slot_kind[12*g+c] == KIND_ABSENT)
                    q[c] = 127;
                else if ((slot_kind[12*g+c] == KIND_RETIRED) | slot_fresh[g])
                    q[c] = signed8(slot_post[12*g+c]);
                else begin
                    r_old = message(slot_old[g], c, slot_offset[g]);
                    q[c] = sat127(signed8(slot_post[12*g+c]) - r_old);
                    if (signed8(slot_post[12*g+c]) - r_old != q[c])
                        saturations = saturations + 1;
                end
                mag = (q[c] < 0) ? -q[c] : q[c];
                if (mag > 63)
                    mag = 63;
                signs[c] = q[c] < 0;
                if (mag < min1) begin
                    min2 = min1;
                    min1 = mag;
                    idx = c;
                end else if (mag < min2) begin
                    min2 = mag;
                end
                if (mag == min1)
                    ties = ties + 1;
            end
            want_record[g] = {signs, idx[3:0], min2[5:0], min1[5:0]};
            par = 1'b0;
            for (c = 0; c < 12; c = c + 1) begin
                r_new = message(want_record[g], c, slot_offset[g]);
                p_new = sat127(q[c] + r_new);
                want_post[12*g+c] = p_new[7:0];
                if (slot_kind[12*g+c] == KIND_LIVE)
                    par = par ^ (p_new < 0);
                else
                    par = par ^ (q[c] < 0);
            end
            want_parity[g] = par;
        end
        $display("cn_lane: %0d group slots, %0d minimum ties, %0d saturated Q", SLOTS, ties, saturations);
    end

    // Drive and check in mid-cycle. Group g's first edge is in the input
    // register in cycle START + 12 g.
    integer cycle = 0;
    integer rel;
    integer slot;
    integer column;
    integer errors = 0;
    integer checks = 0;

    always @(negedge clk) begin
        cycle = cycle + 1;

        // edge presented to the input register next cycle
        rel = cycle + 1 - START;
        slot = (rel >= 0) ? rel / 12 : -1;
        column = (rel >= 0) ? rel % 12 : 0;
        post_in = ((slot >= 0) & (slot < SLOTS)) ? slot_post[12*slot+column] : 8'hxx;

        // edge in the input register now
        rel = cycle - START;
        slot = (rel >= 0) ? rel / 12 : -1;
        column = (rel >= 0) ? rel % 12 : 0;
        edge_col = column;
        edge_mode = 2'd0;
        if ((slot >= 0) & (slot < SLOTS)) begin
            if (slot_kind[12*slot+column] == KIND_LIVE)
                edge_mode = slot_fresh[slot] ? 2'd1 : 2'd2;
            else if (slot_kind[12*slot+column] == KIND_RETIRED)
                edge_mode = 2'd1;
        end

        // old record: two halves staged, then taken the cycle before the group
        old_load = 28'd0;
        old_data = 28'hxxxxxxx;
        old_take = 1'b0;
        rel = cycle + 12 - START;
        slot = (rel >= 0) ? rel / 12 : -1;
        column = (rel >= 0) ? rel % 12 : 0;
        if ((slot >= 0) & (slot < SLOTS)) begin
            if (column == 3) begin
                old_load = 28'h0003fff;
                old_data = slot_old[slot];
            end
            if (column == 9) begin
                old_load = 28'hfffc000;
                old_data = slot_old[slot];
            end
            if (column == 11)
                old_take = 1'b1;
        end

        // offset of the group whose record is taken or whose messages are formed
        rel = cycle + 1 - START;
        slot = (rel >= 0) ? rel / 12 : 0;
        if (slot >= SLOTS)
            slot = SLOTS - 1;
        offset = slot_offset[slot];

        // record update and message stage counters
        rel = cycle - START - 1;
        column = (rel >= 0) ? rel % 12 : (rel % 12 + 12) % 12;
        upd_col = column;
        upd_first = column == 0;
        upd_last = column == 11;

        // outputs: record in cycle 13, P_new of edge c in cycle 15 + c, parity in cycle 27
        rel = cycle - START - 15;
        slot = (rel >= 0) ? rel / 12 : -1;
        column = (rel >= 0) ? rel % 12 : 0;
        out_live = ((slot >= 0) & (slot < SLOTS)) ? (slot_kind[12*slot+column] == KIND_LIVE) : 1'b0;
        par_first = (rel >= 0) & (column == 0);
        if ((slot >= 0) & (slot < SLOTS) & slot_used[slot]) begin
            checks = checks + 1;
            if (post_out !== want_post[12*slot+column]) begin
                errors = errors + 1;
                if (errors < 10)
                    $display("ERROR group %0d edge %0d: P_new %0d, expected %0d", slot, column, signed8(post_out),
                             signed8(want_post[12*slot+column]));
            end
        end
        rel = cycle - START - 13;
        slot = (rel >= 0) ? rel / 12 : -1;
        column = (rel >= 0) ? rel % 12 : 0;
        if ((slot >= 0) & (slot < SLOTS) & slot_used[slot] & (column == 0)) begin
            checks = checks + 1;
            if (record !== want_record[slot]) begin
                errors = errors + 1;
                if (errors < 10)
                    $display("ERROR group %0d: record %h, expected %h", slot, record, want_record[slot]);
            end
        end
        rel = cycle - START - 27;
        slot = (rel >= 0) ? rel / 12 : -1;
        column = (rel >= 0) ? rel % 12 : 0;
        if ((slot >= 0) & (slot < SLOTS) & slot_used[slot] & (column == 0)) begin
            checks = checks + 1;
            if (parity !== want_parity[slot]) begin
                errors = errors + 1;
                if (errors < 10)
                    $display("ERROR group %0d: parity %b, expected %b", slot, parity, want_parity[slot]);
            end
        end

        if (cycle % 10000 == 0)
            $display("cycle %0d: %0d checks, %0d errors", cycle, checks, errors);
        if (cycle == START + 12 * SLOTS + 40) begin
            $display("cn_lane: %0d checks, %0d errors", checks, errors);
            if ((errors != 0) | (checks == 0)) begin
                $display("CN_LANE FAIL");
                $fatal(1);
            end
            $display("CN_LANE PASS");
            $finish;
        end
    end

endmodule
