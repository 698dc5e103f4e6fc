// Combining store macro
module ram_1p256x64 (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        ce,
    input  wire        we,
    input  wire [7:0]  addr,
    input  wire [63:0] wdata,
    output wire [63:0] rdata
);

    // hold the port off during scan shift
    wire chip_enable = ce & ~scan_en;

    fakeram_256x64 u_macro (
        .clk     (clk),
        .ce_in   (chip_enable),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
