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
    reg         in_sel;
    reg [5:0]   in_rot;

    always @(posedge clk) begin
        in_lo <= bank_lo;
        in_hi <= bank_hi;
        in_sel <= macro_hi;
        in_rot <= macro_rot;
    end

    // select the macro, rotate by 1, 2 and 4 lanes
    wire [511:0] pick = in_sel ? in_hi : in_lo;
    wire [511:0] step1 = in_rot[0] ? {pick[7:0], pick[511:8]} : pick;
    wire [511:0] step2 = in_rot[1] ? {step1[15:0], step1[511:16]} : step1;
    wire [511:0] step4 = in_rot[2] ? {step2[31:0], step2[511:32]} : step2;

    // middle rank
    reg [511:0] mid;
    reg [2:0]   mid_rot;

    always @(posedge clk) begin
        mid <= step4;
        mid_rot <= in_rot[5:3];
    end

    // rotate by 8, 16 and 32 lanes
    wire [511:0] step8 = mid_rot[0] ? {mid[63:0], mid[511:64]} : mid;
    wire [511:0] step16 = mid_rot[1] ? {step8[127:0], step8[511:128]} : step8;
    wire [511:0] step32 = mid_rot[2] ? {step16[255:0], step16[511:256]} : step16;

    // output rank
    reg [511:0] out_rank;

    always @(posedge clk) begin
        out_rank <= step32;
    end

    assign lane_data = out_rank;

endmodule
