// Reverse shifter
module rev_shift (
    input  wire         clk,
    input  wire [511:0] lane_data,
    input  wire [511:0] load_data,
    input  wire [7:0]   lane_live,
    input  wire [5:0]   write_rot,
    output wire [511:0] bank_data
);

    // Lane n's value goes back to lane position (n + rot) mod 64, so every
    // level moves the word away from lane 0. Input words pass unrotated.

    // Select the input word
    // The input rank takes the lane word when a write-back is live and the
    // input unit's word otherwise. The controller writes the input word only
    // when it takes it, which it never does in a live cycle, and writes
    // nothing in the other cycles, so the input handshake stays off the
    // select (it missed the period by 140 ps at global route).
    reg [511:0] in_rank;
    genvar s;

    generate
        for (s = 0; s < 8; s = s + 1) begin : g_input
            always @(posedge clk) begin
                in_rank[64*s+63:64*s] <= lane_live[s] ? lane_data[64*s+63:64*s] : load_data[64*s+63:64*s];
            end
        end
    endgenerate

    // The rotate amount has one copy for each 64-bit slice of the word (eight
    // lanes), and each copy selects that slice's multiplexers of every level.
    // One register for all 512 bits missed the period by 160 ps at global
    // route. Synthesis keeps the copies apart (registers under g_copy).
    wire [47:0] slice_rot;

    generate
        for (s = 0; s < 8; s = s + 1) begin : g_copy
            reg [5:0] rot_r;

            always @(posedge clk) begin
                rot_r <= lane_live[s] ? write_rot : 6'd0;
            end

            assign slice_rot[6*s+5:6*s] = rot_r;
        end
    endgenerate

    // rotate by 1 to 32 lanes
    wire [511:0] step1;
    wire [511:0] step2;
    wire [511:0] step4;
    wire [511:0] step8;
    wire [511:0] step16;
    wire [511:0] step32;
    wire [511:0] moved1 = {in_rank[503:0], in_rank[511:504]};
    wire [511:0] moved2 = {step1[495:0], step1[511:496]};
    wire [511:0] moved4 = {step2[479:0], step2[511:480]};
    wire [511:0] moved8 = {step4[447:0], step4[511:448]};
    wire [511:0] moved16 = {step8[383:0], step8[511:384]};
    wire [511:0] moved32 = {step16[255:0], step16[511:256]};

    generate
        for (s = 0; s < 8; s = s + 1) begin : g_slice
            wire [5:0] rot = slice_rot[6*s+5:6*s];

            assign step1[64*s+63:64*s] = rot[0] ? moved1[64*s+63:64*s] : in_rank[64*s+63:64*s];
            assign step2[64*s+63:64*s] = rot[1] ? moved2[64*s+63:64*s] : step1[64*s+63:64*s];
            assign step4[64*s+63:64*s] = rot[2] ? moved4[64*s+63:64*s] : step2[64*s+63:64*s];
            assign step8[64*s+63:64*s] = rot[3] ? moved8[64*s+63:64*s] : step4[64*s+63:64*s];
            assign step16[64*s+63:64*s] = rot[4] ? moved16[64*s+63:64*s] : step8[64*s+63:64*s];
            assign step32[64*s+63:64*s] = rot[5] ? moved32[64*s+63:64*s] : step16[64*s+63:64*s];
        end
    endgenerate

    // output rank
    reg [511:0] out_rank;

    always @(posedge clk) begin
        out_rank <= step32;
    end

    assign bank_data = out_rank;

endmodule
