// Two-port register file model

// Reads of all posterior macros in the current cycle
package fakeregfile_128x64_reads;
    realtime edge_time = -1.0;
    integer  count = 0;
    integer  address = 0;
    bit      apart = 1'b0;
endpackage

module fakeregfile_128x64 (
    input  wire        rclk,
    input  wire        ren_in,
    input  wire [6:0]  raddr_in,
    output reg  [63:0] rdata_out,
    input  wire        wclk,
    input  wire        wen_in,
    input  wire [6:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in
);

    import fakeregfile_128x64_reads::*;

    localparam integer WORD_MACROS = 8;

    reg [63:0] mem [0:127];
    realtime   read_time = -2.0;

    // read the old word when both ports meet
    always @(posedge rclk) begin
        if (ren_in)
            rdata_out <= mem[raddr_in];
    end

    // count the reads of this cycle over every posterior macro
    always @(posedge rclk) begin
        if (ren_in) begin
            if (edge_time != $realtime) begin
                edge_time = $realtime;
                count = 0;
                address = raddr_in;
                apart = 1'b0;
            end
            count = count + 1;
            if (raddr_in != address)
                apart = 1'b1;
            read_time = $realtime;
        end
    end

    // A posterior word spans the eight banks, so a cycle reads one macro of
    // every bank at one row, or none. A read enable that is on when no word
    // is read, or on in both macros of a bank, breaks the count.
    always @(negedge rclk) begin
        if (read_time == edge_time) begin
            if (count != WORD_MACROS || apart) begin
                $error("%0d posterior macros read in one cycle (%0s), expected %0d at one row",
                       count, apart ? "rows differ" : "one row", WORD_MACROS);
                read_time = -2.0;
            end
        end
    end

    // write the masked bits
    always @(posedge wclk) begin
        if (wen_in)
            mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end

endmodule
