// Forward shifter
module fwd_shift (
    input  wire         clk,
    input  wire         read_hi,
    input  wire [5:0]   read_rot,
    input  wire [511:0] bank_lo,
    input  wire [511:0] bank_hi,
    output wire [511:0] lane_data
);

    // Lane n takes lane position (n + rot) mod 64, so every level moves the
    // word toward lane 0.

    // controls for the cycle in which the macros read
    reg       macro_hi;
    reg [5:0] macro_rot;

    always @(posedge clk) begin
        macro_hi <= read_hi;
        macro_rot <= read_rot;
    end

    // input rank, fed straight from both macros of every bank
    reg [511:0] in_lo;
    reg [511:0] in_hi;

    always @(posedge clk) begin
        in_lo <= bank_lo;
        in_hi <= bank_hi;
    end

    // The select and rotate amounts have one copy for each 64-bit slice of
    // the word (eight lanes), and each copy selects that slice's multiplexers
    // of every level. One register for all 512 bits missed the period at
    // global route. Synthesis keeps the copies apart (registers under g_copy).
    wire [7:0]  slice_sel;
    wire [23:0] slice_lo_rot;
    wire [23:0] slice_hi_rot;
    genvar s;

    generate
        for (s = 0; s < 8; s = s + 1) begin : g_copy
            reg       sel_r;
            reg [2:0] lo_rot_r;
            reg [2:0] hi_rot_r;
            reg [2:0] mid_rot_r;

            always @(posedge clk) begin
                sel_r <= macro_hi;
                lo_rot_r <= macro_rot[2:0];
                hi_rot_r <= macro_rot[5:3];
                mid_rot_r <= hi_rot_r;
            end

            assign slice_sel[s] = sel_r;
            assign slice_lo_rot[3*s+2:3*s] = lo_rot_r;
            assign slice_hi_rot[3*s+2:3*s] = mid_rot_r;
        end
    endgenerate

    // select the macro, rotate by 1, 2 and 4 lanes
    wire [511:0] pick;
    wire [511:0] step1;
    wire [511:0] step2;
    wire [511:0] step4;
    wire [511:0] moved1 = {pick[7:0], pick[511:8]};
    wire [511:0] moved2 = {step1[15:0], step1[511:16]};
    wire [511:0] moved4 = {step2[31:0], step2[511:32]};

    generate
        for (s = 0; s < 8; s = s + 1) begin : g_low
            wire [2:0] rot = slice_lo_rot[3*s+2:3*s];

            assign pick[64*s+63:64*s] = slice_sel[s] ? in_hi[64*s+63:64*s] : in_lo[64*s+63:64*s];
            assign step1[64*s+63:64*s] = rot[0] ? moved1[64*s+63:64*s] : pick[64*s+63:64*s];
            assign step2[64*s+63:64*s] = rot[1] ? moved2[64*s+63:64*s] : step1[64*s+63:64*s];
            assign step4[64*s+63:64*s] = rot[2] ? moved4[64*s+63:64*s] : step2[64*s+63:64*s];
        end
    endgenerate

    // middle rank
    reg [511:0] mid;

    always @(posedge clk) begin
        mid <= step4;
    end

    // rotate by 8, 16 and 32 lanes
    wire [511:0] step8;
    wire [511:0] step16;
    wire [511:0] step32;
    wire [511:0] moved8 = {mid[63:0], mid[511:64]};
    wire [511:0] moved16 = {step8[127:0], step8[511:128]};
    wire [511:0] moved32 = {step16[255:0], step16[511:256]};

    generate
        for (s = 0; s < 8; s = s + 1) begin : g_high
            wire [2:0] rot = slice_hi_rot[3*s+2:3*s];

            assign step8[64*s+63:64*s] = rot[0] ? moved8[64*s+63:64*s] : mid[64*s+63:64*s];
            assign step16[64*s+63:64*s] = rot[1] ? moved16[64*s+63:64*s] : step8[64*s+63:64*s];
            assign step32[64*s+63:64*s] = rot[2] ? moved32[64*s+63:64*s] : step16[64*s+63:64*s];
        end
    endgenerate

    // output rank
    reg [511:0] out_rank;

    always @(posedge clk) begin
        out_rank <= step32;
    end

    assign lane_data = out_rank;

endmodule
