// Reverse shifter
module rev_shift (
    input  wire         clk,
    input  wire [511:0] lane_data,
    input  wire [511:0] load_data,
    input  wire         take_load,
    input  wire [5:0]   write_rot,
    output wire [511:0] bank_data
);

    // Lane n's value goes back to lane position (n + rot) mod 64, so every
    // level moves the word away from lane 0. Input words pass unrotated.

    // input rank
    reg [511:0] in_rank;
    reg [5:0]   in_rot;

    always @(posedge clk) begin
        in_rank <= take_load ? load_data : lane_data;
        in_rot <= take_load ? 6'd0 : write_rot;
    end

    // rotate by 1 to 32 lanes
    wire [511:0] step1 = in_rot[0] ? {in_rank[503:0], in_rank[511:504]} : in_rank;
    wire [511:0] step2 = in_rot[1] ? {step1[495:0], step1[511:496]} : step1;
    wire [511:0] step4 = in_rot[2] ? {step2[479:0], step2[511:480]} : step2;
    wire [511:0] step8 = in_rot[3] ? {step4[447:0], step4[511:448]} : step4;
    wire [511:0] step16 = in_rot[4] ? {step8[383:0], step8[511:384]} : step8;
    wire [511:0] step32 = in_rot[5] ? {step16[255:0], step16[511:256]} : step16;

    // output rank
    reg [511:0] out_rank;

    always @(posedge clk) begin
        out_rank <= step32;
    end

    assign bank_data = out_rank;

endmodule
