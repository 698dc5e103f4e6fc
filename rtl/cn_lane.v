// Check-node lane
module cn_lane (
    input  wire        clk,

    input  wire [7:0]  post_in,
    input  wire [1:0]  edge_mode,
    input  wire [3:0]  edge_col,

    input  wire [3:0]  upd_col,
    input  wire        upd_first,
    input  wire        upd_last,
    input  wire [3:0]  offset,

    input  wire [27:0] old_data,
    input  wire [27:0] old_load,
    input  wire        old_take,

    input  wire        out_live,
    input  wire        par_first,

    output wire [7:0]  post_out,
    output wire [27:0] record,
    output wire        parity
);

    localparam [1:0] MODE_PASS = 2'd1;
    localparam [1:0] MODE_LIVE = 2'd2;

    // Clamp a 9-bit sum to -127 .. 127 (the sign is bit 8 throughout)
    function automatic [7:0] sat127;
        input [8:0] value;
        reg         over;
        begin
            over = (value[8] ^ value[7]) | (value[8] & (value[6:0] == 7'd0));
            sat127 = {value[8], over ? {6{~value[8]}} : value[6:1], over | value[0]};
        end
    endfunction

    // Subtract the offset, floor at 0
    function automatic [5:0] less_offset;
        input [5:0] magnitude;
        input [3:0] off;
        reg   [6:0] difference;
        begin
            difference = {1'b0, magnitude} - {3'b000, off};
            less_offset = difference[6] ? 6'd0 : difference[5:0];
        end
    endfunction

    // input register
    reg [7:0] post_reg;

    always @(posedge clk) begin
        post_reg <= post_in;
    end

    // old record, staged row by row and taken at the group start
    reg  [27:0] shadow;
    reg  [5:0]  old_min1;
    reg  [5:0]  old_min2;
    reg  [3:0]  old_idx;
    reg         old_sp;
    reg  [11:0] old_signs;

    always @(posedge clk) begin
        shadow <= (shadow & ~old_load) | (old_data & old_load);
    end

    always @(posedge clk) begin
        if (old_take) begin
            old_min1 <= less_offset(shadow[5:0], offset);
            old_min2 <= less_offset(shadow[11:6], offset);
            old_idx <= shadow[15:12];
            old_sp <= ^shadow[27:16];
        end
    end

    // shift the old signs so that bit 0 belongs to the edge in the input register
    always @(posedge clk) begin
        if (old_take)
            old_signs <= shadow[27:16];
        else
            old_signs <= {1'b0, old_signs[11:1]};
    end

    // Q = sat127(P - R_old)
    wire [5:0] old_mag = (edge_col == old_idx) ? old_min2 : old_min1;
    wire       old_negative = old_sp ^ old_signs[0];
    wire [8:0] old_operand = old_negative ? {3'b000, old_mag} : ~{3'b000, old_mag};
    wire [8:0] q_sum = {post_reg[7], post_reg} + old_operand + {8'd0, ~old_negative};
    reg  [7:0] q_next;

    // an absent edge reads as +127
    always @(*) begin
        case (edge_mode)
            MODE_PASS: q_next = post_reg;
            MODE_LIVE: q_next = sat127(q_sum);
            default: q_next = 8'h7f;
        endcase
    end

    reg [7:0] q_reg;

    always @(posedge clk) begin
        q_reg <= q_next;
    end

    // two-minimum update
    reg  [5:0]  cur_min1;
    reg  [5:0]  cur_min2;
    reg  [3:0]  cur_idx;
    reg         cur_sp;
    reg  [11:0] sign_line;
    reg  [27:0] done;
    reg         done_sp;

    wire        q_sign = q_reg[7];
    wire [7:0]  q_abs = q_sign ? (8'd0 - q_reg) : q_reg;
    wire [5:0]  q_mag = (q_abs > 8'd63) ? 6'd63 : q_abs[5:0];
    wire [5:0]  run_min1 = upd_first ? 6'd63 : cur_min1;
    wire [5:0]  run_min2 = upd_first ? 6'd63 : cur_min2;
    wire [3:0]  run_idx = upd_first ? 4'd0 : cur_idx;
    wire        run_sp = ~upd_first & cur_sp;
    wire        below1 = q_mag < run_min1;
    wire        below2 = q_mag < run_min2;
    wire [5:0]  new_min1 = below1 ? q_mag : run_min1;
    wire [5:0]  new_min2 = below1 ? run_min1 : (below2 ? q_mag : run_min2);
    wire [3:0]  new_idx = below1 ? upd_col : run_idx;
    wire        new_sp = run_sp ^ q_sign;

    always @(posedge clk) begin
        cur_min1 <= new_min1;
        cur_min2 <= new_min2;
        cur_idx <= new_idx;
        cur_sp <= new_sp;
    end

    // Edge signs enter a shift line that holds the complement in every other
    // stage, so that the QN-only flops chain without inverters. Edge c ends
    // in bit c, complemented when c is even.
    localparam [11:0] SIGN_FLIP = 12'b0101_0101_0101;

    wire [11:0] new_line = {q_sign, ~sign_line[11:1]};

    always @(posedge clk) begin
        sign_line <= new_line;
    end

    always @(posedge clk) begin
        if (upd_last) begin
            done <= {new_line ^ SIGN_FLIP, new_idx, new_min2, new_min1};
            done_sp <= new_sp;
        end
    end

    // Q FIFO, 13 stages after q_reg; every other stage holds the complement
    // for the same reason, so stage 11 is inverted and stage 12 is true.
    reg [103:0] q_line;

    always @(posedge clk) begin
        q_line <= {~q_line[95:0], q_reg};
    end

    // R_new from the finished record; the edge sign comes from the FIFO
    wire [5:0] done_min1 = done[5:0];
    wire [5:0] done_min2 = done[11:6];
    wire [3:0] done_idx = done[15:12];
    wire [5:0] new_pick = (upd_col == done_idx) ? done_min2 : done_min1;
    reg  [5:0] rnew_mag;
    reg        rnew_neg;

    always @(posedge clk) begin
        rnew_mag <= less_offset(new_pick, offset);
        rnew_neg <= done_sp ^ ~q_line[95];
    end

    // P_new = sat127(Q + R_new)
    wire [7:0] q_out = q_line[103:96];
    wire [8:0] rnew_operand = rnew_neg ? ~{3'b000, rnew_mag} : {3'b000, rnew_mag};
    wire [8:0] p_sum = {q_out[7], q_out} + rnew_operand + {8'd0, rnew_neg};
    reg  [7:0] post_out_reg;
    reg        q_sign_out;

    always @(posedge clk) begin
        post_out_reg <= sat127(p_sum);
        q_sign_out <= q_out[7];
    end

    // Check parity uses the new sign on live edges and the read sign elsewhere
    // (an absent edge carries +127, so its sign bit is 0).
    wire par_bit = out_live ? post_out_reg[7] : q_sign_out;
    reg  par;

    always @(posedge clk) begin
        par <= par_first ? par_bit : (par ^ par_bit);
    end

    assign post_out = post_out_reg;
    assign record = done;
    assign parity = par;

endmodule
