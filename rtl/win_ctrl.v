// Window controller
module win_ctrl (
    input  wire        clk,
    input  wire        rst,
    input  wire        rst_lanes,

    // position loading
    output wire        load_free,
    output wire [2:0]  load_slot,
    input  wire        load_req,
    input  wire [5:0]  load_word,
    output wire        load_ack,
    input  wire        pos_done,
    input  wire [11:0] pos_tag,
    input  wire [7:0]  pos_len,
    input  wire [3:0]  pos_offset,

    // posterior read
    output wire        rd_en,
    output wire [7:0]  rd_addr,
    output wire [5:0]  rd_rot,

    // posterior write
    output wire [5:0]  wr_rot,
    output wire        wr_en,
    output wire [7:0]  wr_addr,

    // lanes
    output wire [15:0] edge_mode,
    output wire [31:0] edge_col,
    output wire [31:0] upd_col,
    output wire [7:0]  upd_first,
    output wire [7:0]  upd_last,
    output wire [31:0] lane_offset,
    output wire [4:0]  old_strobe,
    output wire [7:0]  old_take,
    output wire [7:0]  out_live,
    output wire [7:0]  par_first,
    input  wire [63:0] lane_parity,

    // check records
    output wire        rec_ce,
    output wire        rec_we,
    output wire [7:0]  rec_addr,
    output wire [14:0] rec_row,

    // decisions and verdicts
    input  wire        out_free,
    output wire        dec_valid,
    output wire [5:0]  dec_word,
    output wire        dec_done,
    output wire [11:0] dec_tag,
    output wire        dec_last,
    output wire        chk_valid,
    output wire        chk_fail,
    output wire [3:0]  chk_frame,
    output wire [8:0]  chk_index,

    // status and clock enables
    output wire        win_busy,
    output wire        lane_clk_en,
    output wire        fwd_clk_en,
    output wire        rev_clk_en
);

    localparam [1:0] SEQ_IDLE = 2'd0;
    localparam [1:0] SEQ_STEP = 2'd1;
    localparam [1:0] SEQ_TAIL = 2'd2;

    localparam [1:0] WAIT_NONE = 2'd0;
    localparam [1:0] WAIT_LOAD = 2'd1;
    localparam [1:0] WAIT_OUT = 2'd2;

    localparam [1:0] MODE_ABSENT = 2'd0;
    localparam [1:0] MODE_PASS = 2'd1;
    localparam [1:0] MODE_LIVE = 2'd2;

    // group descriptor fields
    localparam integer D_VALID = 0;
    localparam integer D_TAIL = 1;
    localparam integer D_ROW = 2;
    localparam integer D_GRP = 4;
    localparam integer D_CP = 6;
    localparam integer D_BACK = 8;
    localparam integer D_FWD = 10;
    localparam integer D_BASE = 13;
    localparam integer D_FRESH = 16;
    localparam integer D_REC = 17;
    localparam integer D_VERDICT = 25;
    localparam integer D_DEC = 26;
    localparam integer D_INDEX = 27;
    localparam integer D_FRAME = 36;
    localparam integer D_TAG = 40;
    localparam integer D_LAST = 52;
    localparam integer DW = 53;

    // Count modulo 12
    function automatic [3:0] next12;
        input [3:0] value;
        begin
            next12 = (value == 4'd11) ? 4'd0 : value + 4'd1;
        end
    endfunction

    // Add modulo 7
    function automatic [2:0] slot_add;
        input [2:0] slot;
        input [2:0] step;
        reg   [3:0] sum;
        begin
            sum = {1'b0, slot} + {1'b0, step};
            slot_add = (sum >= 4'd7) ? sum[2:0] - 3'd7 : sum[2:0];
        end
    endfunction

    // Shift s(r,c) of the code, as {s div 3, s mod 3}
    function automatic [7:0] shift_code;
        input [1:0] row;
        input [3:0] col;
        begin
            case ({row, col})
                {2'd0, 4'd0}: shift_code = {6'd11, 2'd1};
                {2'd0, 4'd1}: shift_code = {6'd21, 2'd2};
                {2'd0, 4'd2}: shift_code = {6'd38, 2'd1};
                {2'd0, 4'd3}: shift_code = {6'd32, 2'd1};
                {2'd0, 4'd4}: shift_code = {6'd41, 2'd1};
                {2'd0, 4'd5}: shift_code = {6'd36, 2'd2};
                {2'd0, 4'd6}: shift_code = {6'd59, 2'd1};
                {2'd0, 4'd7}: shift_code = {6'd61, 2'd1};
                {2'd0, 4'd8}: shift_code = {6'd8, 2'd2};
                {2'd0, 4'd9}: shift_code = {6'd0, 2'd0};
                {2'd0, 4'd10}: shift_code = {6'd46, 2'd0};
                {2'd0, 4'd11}: shift_code = {6'd58, 2'd1};
                {2'd1, 4'd0}: shift_code = {6'd48, 2'd1};
                {2'd1, 4'd1}: shift_code = {6'd10, 2'd0};
                {2'd1, 4'd2}: shift_code = {6'd40, 2'd0};
                {2'd1, 4'd3}: shift_code = {6'd17, 2'd2};
                {2'd1, 4'd4}: shift_code = {6'd2, 2'd1};
                {2'd1, 4'd5}: shift_code = {6'd51, 2'd2};
                {2'd1, 4'd6}: shift_code = {6'd38, 2'd0};
                {2'd1, 4'd7}: shift_code = {6'd19, 2'd1};
                {2'd1, 4'd8}: shift_code = {6'd27, 2'd0};
                {2'd1, 4'd9}: shift_code = {6'd2, 2'd0};
                {2'd1, 4'd10}: shift_code = {6'd0, 2'd0};
                {2'd1, 4'd11}: shift_code = {6'd18, 2'd1};
                {2'd2, 4'd0}: shift_code = {6'd5, 2'd1};
                {2'd2, 4'd1}: shift_code = {6'd42, 2'd0};
                {2'd2, 4'd2}: shift_code = {6'd55, 2'd1};
                {2'd2, 4'd3}: shift_code = {6'd8, 2'd0};
                {2'd2, 4'd4}: shift_code = {6'd33, 2'd0};
                {2'd2, 4'd5}: shift_code = {6'd0, 2'd0};
                {2'd2, 4'd6}: shift_code = {6'd22, 2'd2};
                {2'd2, 4'd7}: shift_code = {6'd50, 2'd1};
                {2'd2, 4'd8}: shift_code = {6'd2, 2'd1};
                {2'd2, 4'd9}: shift_code = {6'd55, 2'd1};
                {2'd2, 4'd10}: shift_code = {6'd32, 2'd1};
                default: shift_code = {6'd0, 2'd0};
            endcase
        end
    endfunction

    // Look up one edge of a group: {live, present, rot, slot, word in position}
    function automatic [16:0] edge_lookup;
        input [1:0] row;
        input [3:0] col;
        input [1:0] grp;
        input [1:0] cp;
        input [1:0] back;
        input [2:0] fwd;
        input [2:0] base;
        reg   [1:0] col_mod;
        reg   [1:0] lag;
        reg   [3:0] rel;
        reg   [3:0] behind;
        reg   [3:0] ahead;
        reg         present;
        reg   [7:0] code;
        reg   [2:0] sum;
        reg         carry;
        reg   [1:0] word;
        reg   [4:0] slot_sum;
        reg   [2:0] slot;
        begin
            // coupling lag m(r,c) = (c - r) mod 3
            case (col)
                4'd0, 4'd3, 4'd6, 4'd9: col_mod = 2'd0;
                4'd1, 4'd4, 4'd7, 4'd10: col_mod = 2'd1;
                default: col_mod = 2'd2;
            endcase
            case ({col_mod, row})
                {2'd0, 2'd1}: lag = 2'd2;
                {2'd0, 2'd2}: lag = 2'd1;
                {2'd1, 2'd0}: lag = 2'd1;
                {2'd1, 2'd2}: lag = 2'd2;
                {2'd2, 2'd0}: lag = 2'd2;
                {2'd2, 2'd1}: lag = 2'd1;
                default: lag = 2'd0;
            endcase

            // variable position relative to the step, -2 .. 3
            rel = {2'b00, cp} - {2'b00, lag};
            behind = rel + {2'b00, back};
            ahead = {1'b0, fwd} - rel;
            present = ~behind[3] & ~ahead[3] & (ahead != 4'd0);

            // memory word and rotation of group g: (g + s) mod 3 and (g + s) div 3
            code = shift_code(row, col);
            sum = {1'b0, code[1:0]} + {1'b0, grp};
            carry = sum >= 3'd3;
            word = carry ? sum[1:0] - 2'd3 : sum[1:0];

            // posterior slot of the position
            slot_sum = {2'b00, base} + {rel[3], rel} + 5'd7;
            if (slot_sum >= 5'd14)
                slot = slot_sum[2:0] - 3'd6;
            else if (slot_sum >= 5'd7)
                slot = slot_sum[2:0] - 3'd7;
            else
                slot = slot_sum[2:0];

            edge_lookup = {present & ~rel[3], present, code[7:2] + {5'd0, carry}, slot,
                           {col, 1'b0} + {2'b00, col} + {4'd0, word}};
        end
    endfunction

    // cycle phase within the 12-cycle group grid
    reg [3:0] phase;

    always @(posedge clk) begin
        if (rst)
            phase <= 4'd0;
        else
            phase <= next12(phase);
    end

    wire decide = phase == 4'd4;

    // sequencer state: the next group to issue
    reg [1:0]  seq_mode;
    reg [7:0]  seq_k;
    reg [1:0]  seq_it;
    reg [1:0]  seq_cp;
    reg [1:0]  seq_row;
    reg [1:0]  seq_grp;
    reg [1:0]  seq_wait;
    reg [3:0]  fresh;
    reg [7:0]  frame_len;
    reg [3:0]  frame_num;

    // posterior slots
    reg [2:0]  base;
    reg [2:0]  load_ptr;
    reg [3:0]  loaded;
    reg [6:0]  busy;
    reg [6:0]  free_p1;
    reg [6:0]  free_p2;
    reg [11:0] slot_tag [0:6];
    reg [7:0]  slot_len [0:6];
    reg [3:0]  slot_off [0:6];

    // record the loaded position
    always @(posedge clk) begin
        if (pos_done) begin
            slot_tag[load_ptr] <= pos_tag;
            slot_len[load_ptr] <= pos_len;
            slot_off[load_ptr] <= pos_offset;
        end
    end

    // start conditions
    wire       idle = seq_mode == SEQ_IDLE;
    wire       in_tail = seq_mode == SEQ_TAIL;
    wire [7:0] cur_len = idle ? slot_len[base] : frame_len;
    wire [7:0] remaining = cur_len - seq_k;
    wire       window_full = loaded >= 4'd4;
    wire       window_ends = ~idle & ({4'd0, loaded} >= remaining);
    reg        ready;

    always @(*) begin
        if (idle)
            ready = window_full;
        else if (seq_wait == WAIT_LOAD)
            ready = window_full | window_ends;
        else if (seq_wait == WAIT_OUT)
            ready = out_free;
        else
            ready = 1'b1;
    end

    wire issue = decide & ready;

    // descriptor of the next group
    wire [1:0] back_lim = (seq_k >= 8'd2) ? 2'd2 : seq_k[1:0];
    wire [2:0] fwd_cnt = (remaining >= 8'd4) ? 3'd4 : remaining[2:0];
    wire [8:0] cp_index = {1'b0, seq_k} + {7'd0, seq_cp};
    wire [1:0] rec_slot = cp_index[1:0];
    wire [7:0] rec_base = 8'd45 * {6'd0, rec_slot} + 8'd15 * {6'd0, seq_row} + 8'd5 * {6'd0, seq_grp};
    wire       fresh_now = idle | fresh[rec_slot];
    wire       last_iter = (seq_it == 2'd2) & (seq_cp == 2'd0);
    wire       verdict = in_tail | (~idle & last_iter);
    wire       dec = (seq_mode == SEQ_STEP) & last_iter;
    wire [3:0] frame_now = idle ? slot_tag[base][11:8] : frame_num;
    wire       last_pos = {1'b0, seq_k} + 9'd1 == {1'b0, cur_len};

    wire [DW-1:0] desc = {last_pos, slot_tag[base], frame_now, cp_index, dec, verdict, rec_base, fresh_now,
                          base, fwd_cnt, back_lim, seq_cp, seq_grp, seq_row, in_tail, 1'b1};

    // sequencer successor
    wire       grp_end = seq_grp == 2'd2;
    wire       row_end = grp_end & (seq_row == 2'd0);
    wire       cp_end = row_end & (seq_cp == 2'd0);
    wire       tail_end = cp_end & in_tail;
    wire       iter_end = cp_end & ~in_tail & (seq_it != 2'd2);
    wire       step_end = cp_end & ~in_tail & (seq_it == 2'd2);
    wire       last_step = {1'b0, seq_k} + 9'd1 == {1'b0, frame_len};
    wire       next_last = {1'b0, seq_k} + 9'd2 == {1'b0, frame_len};
    wire       cp_enters = {1'b0, seq_k} + 9'd3 <= {1'b0, frame_len};
    wire [1:0] enter_slot = seq_k[1:0];
    wire       advance = issue & step_end;

    always @(posedge clk) begin
        if (rst) begin
            seq_mode <= SEQ_IDLE;
            seq_k <= 8'd0;
            seq_it <= 2'd0;
            seq_cp <= 2'd3;
            seq_row <= 2'd2;
            seq_grp <= 2'd0;
            seq_wait <= WAIT_NONE;
            fresh <= 4'd0;
        end else if (issue) begin
            seq_wait <= WAIT_NONE;
            if (idle) begin
                seq_mode <= SEQ_STEP;
                fresh <= 4'b1111;
            end
            if (~grp_end) begin
                seq_grp <= seq_grp + 2'd1;
            end else begin
                seq_grp <= 2'd0;
                if (~row_end) begin
                    seq_row <= seq_row - 2'd1;
                end else begin
                    seq_row <= 2'd2;
                    if (~cp_end) begin
                        seq_cp <= seq_cp - 2'd1;
                    end else if (tail_end) begin
                        seq_mode <= SEQ_IDLE;
                        seq_k <= 8'd0;
                        seq_cp <= 2'd3;
                    end else if (iter_end) begin
                        seq_it <= seq_it + 2'd1;
                        seq_cp <= last_step ? 2'd2 : 2'd3;
                        if (seq_it == 2'd1)
                            seq_wait <= WAIT_OUT;
                        if (seq_it == 2'd0)
                            fresh <= 4'd0;
                    end else if (last_step) begin
                        seq_mode <= SEQ_TAIL;
                        seq_k <= frame_len;
                        seq_it <= 2'd0;
                        seq_cp <= 2'd1;
                    end else begin
                        seq_k <= seq_k + 8'd1;
                        seq_it <= 2'd0;
                        seq_cp <= next_last ? 2'd2 : 2'd3;
                        seq_wait <= WAIT_LOAD;
                        if (cp_enters)
                            fresh[enter_slot] <= 1'b1;
                    end
                end
            end
        end
    end

    // take the frame's configuration at its first step
    always @(posedge clk) begin
        if (issue & idle) begin
            frame_len <= slot_len[base];
            frame_num <= slot_tag[base][11:8];
        end
    end

    // Free a retired position's slot two decisions after its last group is
    // issued, so that its last read has reached the macro before a new
    // position can be written there.
    wire [2:0] back2 = slot_add(base, 3'd5);
    wire [2:0] back1 = slot_add(base, 3'd6);
    wire [6:0] free_back2 = 7'd1 << back2;
    wire [6:0] free_back1 = 7'd1 << back1;
    reg  [6:0] free_now;

    always @(*) begin
        if (tail_end)
            free_now = free_back2 | free_back1;
        else if (step_end & (seq_k >= 8'd2))
            free_now = free_back2;
        else
            free_now = 7'd0;
    end

    // slot bookkeeping
    wire [6:0] load_bit = pos_done ? (7'd1 << load_ptr) : 7'd0;
    wire [6:0] free_bits = decide ? free_p2 : 7'd0;

    always @(posedge clk) begin
        if (rst) begin
            base <= 3'd0;
            load_ptr <= 3'd0;
            loaded <= 4'd0;
            busy <= 7'd0;
            free_p1 <= 7'd0;
            free_p2 <= 7'd0;
        end else begin
            if (advance)
                base <= slot_add(base, 3'd1);
            if (pos_done)
                load_ptr <= slot_add(load_ptr, 3'd1);
            loaded <= loaded + {3'd0, pos_done} - {3'd0, advance};
            busy <= (busy & ~free_bits) | load_bit;
            if (decide) begin
                free_p2 <= free_p1;
                free_p1 <= issue ? free_now : 7'd0;
            end
        end
    end

    assign load_free = ~busy[load_ptr];
    assign load_slot = load_ptr;

    // descriptor pipeline, one stage a group period
    reg [DW-1:0] gd;
    reg [DW-1:0] gd_p1;
    reg [DW-1:0] gd_p2;
    reg [DW-1:0] gd_p3;
    reg [DW-1:0] gi;
    reg [DW-1:0] gw;

    always @(posedge clk) begin
        if (rst) begin
            gd <= {DW{1'b0}};
            gd_p1 <= {DW{1'b0}};
            gd_p2 <= {DW{1'b0}};
            gd_p3 <= {DW{1'b0}};
        end else if (decide) begin
            gd <= issue ? desc : {DW{1'b0}};
            gd_p1 <= gd;
            gd_p2 <= gd_p1;
            gd_p3 <= gd_p2;
        end
    end

    // read-side copy from two cycles before column 0
    always @(posedge clk) begin
        if (rst)
            gi <= {DW{1'b0}};
        else if (phase == 4'd9)
            gi <= gd;
    end

    // write-side copy from one cycle before the first lane output
    always @(posedge clk) begin
        if (rst)
            gw <= {DW{1'b0}};
        else if (phase == 4'd6)
            gw <= gd_p2;
    end

    // column counters, offset from the phase for each stage
    reg [3:0] look_col;
    reg [3:0] wlook_col;

    always @(posedge clk) begin
        if (rst) begin
            look_col <= 4'd2;
            wlook_col <= 4'd5;
        end else begin
            look_col <= next12(look_col);
            wlook_col <= next12(wlook_col);
        end
    end

    // read lookup
    wire [16:0] rd_look = edge_lookup(gi[D_ROW+1:D_ROW], look_col, gi[D_GRP+1:D_GRP], gi[D_CP+1:D_CP],
                                      gi[D_BACK+1:D_BACK], gi[D_FWD+2:D_FWD], gi[D_BASE+2:D_BASE]);
    wire        rd_present = gi[D_VALID] & rd_look[15];
    wire        rd_live = rd_look[16];
    reg         lk_read;
    reg  [1:0]  lk_mode;
    reg  [5:0]  lk_rot;
    reg  [2:0]  lk_slot;
    reg  [5:0]  lk_word;

    always @(posedge clk) begin
        if (rst) begin
            lk_read <= 1'b0;
            lk_mode <= MODE_ABSENT;
        end else begin
            lk_read <= rd_present;
            if (~rd_present)
                lk_mode <= MODE_ABSENT;
            else if (rd_live & ~gi[D_FRESH])
                lk_mode <= MODE_LIVE;
            else
                lk_mode <= MODE_PASS;
        end
    end

    always @(posedge clk) begin
        lk_rot <= rd_look[14:9];
        lk_slot <= rd_look[8:6];
        lk_word <= rd_look[5:0];
    end

    // posterior read address register
    reg        rd_en_q;
    reg [7:0]  rd_addr_q;
    reg [5:0]  rd_rot_q;

    always @(posedge clk) begin
        if (rst)
            rd_en_q <= 1'b0;
        else
            rd_en_q <= lk_read;
    end

    always @(posedge clk) begin
        rd_addr_q <= 8'd36 * {5'd0, lk_slot} + {2'b00, lk_word};
        rd_rot_q <= lk_rot;
    end

    // edge modes reach the lanes with the posterior, five cycles after the address
    reg [9:0] mode_line;

    always @(posedge clk) begin
        if (rst)
            mode_line <= 10'd0;
        else
            mode_line <= {mode_line[7:0], lk_mode};
    end

    // lane stage strobes
    reg [4:0]  old_strobe_q;

    always @(posedge clk) begin
        if (rst) begin
            old_strobe_q <= 5'd0;
        end else begin
            old_strobe_q <= {phase == 4'd10, phase == 4'd9, phase == 4'd8, phase == 4'd7, phase == 4'd6};
        end
    end

    // record reads before the group, record writes after it
    wire       rec_read_turn = (phase >= 4'd5) & (phase <= 4'd9);
    wire       rec_write_turn = (phase >= 4'd10) | (phase <= 4'd2);
    wire [2:0] rec_read_row = phase[2:0] - 3'd5;
    wire [2:0] rec_write_row = (phase >= 4'd10) ? {2'b00, phase[0]} : phase[2:0] + 3'd2;
    reg        rec_ce_q;
    reg        rec_we_q;
    reg [7:0]  rec_addr_q;

    always @(posedge clk) begin
        if (rst) begin
            rec_ce_q <= 1'b0;
            rec_we_q <= 1'b0;
        end else if (rec_read_turn) begin
            rec_ce_q <= gd[D_VALID] & ~gd[D_TAIL] & ~gd[D_FRESH];
            rec_we_q <= 1'b0;
        end else if (rec_write_turn) begin
            rec_ce_q <= gd_p2[D_VALID] & ~gd_p2[D_TAIL];
            rec_we_q <= 1'b1;
        end else begin
            rec_ce_q <= 1'b0;
            rec_we_q <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (rec_read_turn)
            rec_addr_q <= gd[D_REC+7:D_REC] + {5'd0, rec_read_row};
        else
            rec_addr_q <= gd_p2[D_REC+7:D_REC] + {5'd0, rec_write_row};
    end

    // Row select, one copy for each record macro
    // Each copy drives the 640 row gates of one macro's write data. A single
    // register for all three macros missed the period by 100 ps at global
    // route. Synthesis keeps the copies apart (registers under g_copy_row).
    genvar r;

    generate
        for (r = 0; r < 3; r = r + 1) begin : g_copy_row
            reg [4:0] row_r;

            always @(posedge clk) begin
                if (rst)
                    row_r <= 5'd0;
                else if (rec_read_turn)
                    row_r <= 5'd1 << rec_read_row;
                else if (rec_write_turn)
                    row_r <= 5'd1 << rec_write_row;
            end

            assign rec_row[5*r+4:5*r] = row_r;
        end
    endgenerate

    // write lookup
    wire [16:0] wr_look = edge_lookup(gw[D_ROW+1:D_ROW], wlook_col, gw[D_GRP+1:D_GRP], gw[D_CP+1:D_CP],
                                      gw[D_BACK+1:D_BACK], gw[D_FWD+2:D_FWD], gw[D_BASE+2:D_BASE]);
    wire        wr_live = gw[D_VALID] & wr_look[16];
    reg         wl_live;
    reg         wl_dec;
    reg  [5:0]  wl_rot;
    reg  [2:0]  wl_slot;
    reg  [5:0]  wl_word;

    always @(posedge clk) begin
        if (rst) begin
            wl_live <= 1'b0;
            wl_dec <= 1'b0;
        end else begin
            wl_live <= wr_live;
            wl_dec <= wr_live & gw[D_DEC] & (wlook_col <= 4'd8);
        end
    end

    always @(posedge clk) begin
        wl_rot <= wr_look[14:9];
        wl_slot <= wr_look[8:6];
        wl_word <= wr_look[5:0];
    end

    // Lane write-backs own the write port; the input takes the cycles left.
    wire take_load = load_req & load_free & ~wl_live;

    reg        wr1_en;
    reg        wr1_dec;
    reg [7:0]  wr1_addr;
    reg [5:0]  wr1_word;
    reg        wr2_en;
    reg        wr2_dec;
    reg [7:0]  wr2_addr;
    reg [5:0]  wr2_word;

    always @(posedge clk) begin
        if (rst) begin
            wr1_en <= 1'b0;
            wr1_dec <= 1'b0;
            wr2_en <= 1'b0;
            wr2_dec <= 1'b0;
        end else begin
            wr1_en <= wl_live | take_load;
            wr1_dec <= wl_dec;
            wr2_en <= wr1_en;
            wr2_dec <= wr1_dec;
        end
    end

    always @(posedge clk) begin
        if (wl_live)
            wr1_addr <= 8'd36 * {5'd0, wl_slot} + {2'b00, wl_word};
        else
            wr1_addr <= 8'd36 * {5'd0, load_ptr} + {2'b00, load_word};
        wr1_word <= wl_word;
        wr2_addr <= wr1_addr;
        wr2_word <= wr1_word;
    end

    // tag of the position whose decisions come next
    reg [11:0] dec_tag_q;
    reg        dec_last_q;

    always @(posedge clk) begin
        if ((phase == 4'd6) & gd_p2[D_VALID] & gd_p2[D_DEC]) begin
            dec_tag_q <= gd_p2[D_TAG+11:D_TAG];
            dec_last_q <= gd_p2[D_LAST];
        end
    end

    // verdicts: OR of the lane parities over the nine groups of a check position
    wire p3_take = (phase == 4'd9) & gd_p3[D_VALID] & gd_p3[D_VERDICT];
    wire p3_first = (gd_p3[D_ROW+1:D_ROW] == 2'd2) & (gd_p3[D_GRP+1:D_GRP] == 2'd0);
    wire p3_last = (gd_p3[D_ROW+1:D_ROW] == 2'd0) & (gd_p3[D_GRP+1:D_GRP] == 2'd2);
    wire p3_tail_high = gd_p3[D_TAIL] & (gd_p3[D_CP+1:D_CP] == 2'd1);
    reg  par_any;
    reg  fail_acc;
    wire fail_now = (p3_first ? 1'b0 : fail_acc) | par_any;

    always @(posedge clk) begin
        par_any <= |lane_parity;
    end

    always @(posedge clk) begin
        if (p3_take)
            fail_acc <= fail_now;
    end

    // The tail pass visits L + 1 before L, so hold the verdict of L + 1 and
    // send it right after that of L.
    reg       chk_valid_q;
    reg       chk_fail_q;
    reg [3:0] chk_frame_q;
    reg [8:0] chk_index_q;
    reg       hold_pending;
    reg       hold_fail;
    reg       dec_done_q;

    always @(posedge clk) begin
        if (rst) begin
            chk_valid_q <= 1'b0;
            hold_pending <= 1'b0;
            dec_done_q <= 1'b0;
        end else begin
            chk_valid_q <= 1'b0;
            if (p3_take & p3_last & ~p3_tail_high) begin
                chk_valid_q <= 1'b1;
                chk_fail_q <= fail_now;
                chk_frame_q <= gd_p3[D_FRAME+3:D_FRAME];
                chk_index_q <= gd_p3[D_INDEX+8:D_INDEX];
                hold_pending <= gd_p3[D_TAIL];
            end else if (hold_pending) begin
                chk_valid_q <= 1'b1;
                chk_fail_q <= hold_fail;
                chk_index_q <= chk_index_q + 9'd1;
                hold_pending <= 1'b0;
            end
            dec_done_q <= p3_take & p3_last & gd_p3[D_DEC];
        end
    end

    always @(posedge clk) begin
        if (p3_take & p3_last & p3_tail_high)
            hold_fail <= fail_now;
    end

    // clock enables, held open through reset and until the pipeline drains
    wire any_group = gd[D_VALID] | gi[D_VALID] | gd_p1[D_VALID] | gd_p2[D_VALID] | gw[D_VALID] | gd_p3[D_VALID];

    assign lane_clk_en = rst_lanes | any_group;
    assign fwd_clk_en = rst_lanes | gd[D_VALID] | gi[D_VALID] | gd_p1[D_VALID];
    assign rev_clk_en = rst_lanes | gw[D_VALID] | gd_p3[D_VALID] | load_req | wr1_en;

    assign win_busy = ~idle | (|busy) | (loaded != 4'd0) | any_group | hold_pending | wr1_en | wr2_en;

    // Lane controls, one copy for each group of eight lanes
    // They and the lane clock gates' enables take a reset copy of their own,
    // since the controller's copy could not reach across the lane array in
    // time. The live flag of a write-back also selects the reverse shifter's input
    // for the same eight lanes. The eight copies of a register are equal by construction. Each drives
    // the eight lanes of its group only, since one register for all 64 lanes
    // missed the period by 130 ps at global route. Synthesis keeps the copies
    // apart (registers under g_copy).
    genvar g;

    generate
        for (g = 0; g < 8; g = g + 1) begin : g_copy
            reg [1:0] mode_r;
            reg [3:0] edge_col_r;
            reg [3:0] upd_col_r;
            reg       first_r;
            reg       last_r;
            reg       take_r;
            reg       live_r;
            reg       parity_r;
            reg [3:0] offset_r;

            always @(posedge clk) begin
                if (rst_lanes) begin
                    mode_r <= MODE_ABSENT;
                    edge_col_r <= 4'd7;
                    upd_col_r <= 4'd6;
                    first_r <= 1'b0;
                    last_r <= 1'b0;
                    take_r <= 1'b0;
                    live_r <= 1'b0;
                    parity_r <= 1'b0;
                end else begin
                    mode_r <= mode_line[9:8];
                    edge_col_r <= next12(edge_col_r);
                    upd_col_r <= next12(upd_col_r);
                    first_r <= phase == 4'd5;
                    last_r <= phase == 4'd4;
                    take_r <= phase == 4'd3;
                    live_r <= wr_live;
                    parity_r <= phase == 4'd7;
                end
            end

            always @(posedge clk) begin
                if (issue & idle)
                    offset_r <= slot_off[base];
            end

            assign edge_mode[2*g+1:2*g] = mode_r;
            assign edge_col[4*g+3:4*g] = edge_col_r;
            assign upd_col[4*g+3:4*g] = upd_col_r;
            assign upd_first[g] = first_r;
            assign upd_last[g] = last_r;
            assign old_take[g] = take_r;
            assign out_live[g] = live_r;
            assign par_first[g] = parity_r;
            assign lane_offset[4*g+3:4*g] = offset_r;
        end
    endgenerate

    // outputs
    assign load_ack = take_load;
    assign rd_en = rd_en_q;
    assign rd_addr = rd_addr_q;
    assign rd_rot = rd_rot_q;
    assign wr_rot = wl_rot;
    assign wr_en = wr2_en;
    assign wr_addr = wr2_addr;
    assign old_strobe = old_strobe_q;
    assign rec_ce = rec_ce_q;
    assign rec_we = rec_we_q;
    assign rec_addr = rec_addr_q;
    assign dec_valid = wr2_dec;
    assign dec_word = wr2_word;
    assign dec_done = dec_done_q;
    assign dec_tag = dec_tag_q;
    assign dec_last = dec_last_q;
    assign chk_valid = chk_valid_q;
    assign chk_fail = chk_fail_q;
    assign chk_frame = chk_frame_q;
    assign chk_index = chk_index_q;

endmodule
