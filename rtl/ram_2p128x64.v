// Posterior bank macro
module ram_2p128x64 (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        ren,
    input  wire [6:0]  raddr,
    output wire [63:0] rdata,
    input  wire        wen,
    input  wire [6:0]  waddr,
    input  wire [63:0] wdata
);

    // hold both ports off during scan shift
    wire read_enable = ren & ~scan_en;
    wire write_enable = wen & ~scan_en;

    fakeregfile_128x64 u_macro (
        .rclk      (clk),
        .ren_in    (read_enable),
        .raddr_in  (raddr),
        .rdata_out (rdata),
        .wclk      (clk),
        .wen_in    (write_enable),
        .waddr_in  (waddr),
        .wdata_in  (wdata),
        .wmask_in  ({64{1'b1}})
    );

endmodule
