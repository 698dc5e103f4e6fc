// Posterior bank
module post_bank (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,

    input  wire        rd_en,
    input  wire [7:0]  rd_addr,
    output wire [63:0] rd_lo,
    output wire [63:0] rd_hi,

    input  wire        wr_en,
    input  wire [7:0]  wr_addr,
    input  wire [63:0] wr_data
);

    // write registers at the macro pins
    reg        wr_en_q;
    reg [7:0]  wr_addr_q;
    reg [63:0] wr_data_q;

    always @(posedge clk) begin
        if (rst)
            wr_en_q <= 1'b0;
        else
            wr_en_q <= wr_en;
    end

    always @(posedge clk) begin
        wr_addr_q <= wr_addr;
        wr_data_q <= wr_data;
    end

    // address bit 7 selects the macro
    ram_2p128x64 u_ram_lo (
        .clk     (clk),
        .scan_en (scan_en),
        .ren     (rd_en & ~rd_addr[7]),
        .raddr   (rd_addr[6:0]),
        .rdata   (rd_lo),
        .wen     (wr_en_q & ~wr_addr_q[7]),
        .waddr   (wr_addr_q[6:0]),
        .wdata   (wr_data_q)
    );

    ram_2p128x64 u_ram_hi (
        .clk     (clk),
        .scan_en (scan_en),
        .ren     (rd_en & rd_addr[7]),
        .raddr   (rd_addr[6:0]),
        .rdata   (rd_hi),
        .wen     (wr_en_q & wr_addr_q[7]),
        .waddr   (wr_addr_q[6:0]),
        .wdata   (wr_data_q)
    );

endmodule
