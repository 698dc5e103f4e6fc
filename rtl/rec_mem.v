// Check record memory
module rec_mem (
    input  wire          clk,
    input  wire          scan_en,

    input  wire          ce,
    input  wire          we,
    input  wire [7:0]    addr,
    input  wire [14:0]   row,
    input  wire [1791:0] records,
    input  wire [4:0]    strobe,

    output wire [1791:0] lane_data,
    output wire [1791:0] lane_load
);

    // Macro i keeps the 28-bit records of its own third of the lanes
    // (lanes 0-21, 22-42, 43-63) packed in a 640-bit span of five rows, so a
    // record may straddle two rows. Each lane bit is staged by the strobe of
    // its row.

    genvar i;
    genvar n;
    genvar b;

    generate
        for (i = 0; i < 3; i = i + 1) begin : g_ram
            localparam integer FIRST = (i == 0) ? 0 : (i == 1) ? 22 : 43;
            localparam integer COUNT = (i == 0) ? 22 : 21;

            wire [4:0]   sel = row[5*i+4:5*i];
            wire [639:0] span;
            wire [127:0] rdata;
            wire [127:0] wdata;

            assign span[28*COUNT-1:0] = records[28*(FIRST+COUNT)-1:28*FIRST];
            assign span[639:28*COUNT] = {(640-28*COUNT){1'b0}};

            // pick the row being written; each macro's row select is one-hot
            assign wdata = (span[127:0] & {128{sel[0]}}) | (span[255:128] & {128{sel[1]}})
                         | (span[383:256] & {128{sel[2]}}) | (span[511:384] & {128{sel[3]}})
                         | (span[639:512] & {128{sel[4]}});

            ram_1p256x128 u_ram (
                .clk     (clk),
                .scan_en (scan_en),
                .ce      (ce),
                .we      (we),
                .addr    (addr),
                .wdata   (wdata),
                .rdata   (rdata)
            );

            // fan each row bit out to its lane bit
            for (n = 0; n < COUNT; n = n + 1) begin : g_lane
                for (b = 0; b < 28; b = b + 1) begin : g_bit
                    localparam integer SPAN_BIT = 28 * n + b;

                    assign lane_data[28*(FIRST+n)+b] = rdata[SPAN_BIT % 128];
                    assign lane_load[28*(FIRST+n)+b] = strobe[SPAN_BIT / 128];
                end
            end
        end
    endgenerate

endmodule
