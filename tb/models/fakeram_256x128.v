// Single-port RAM model

// Accesses of all record macros in the current cycle
package fakeram_256x128_accesses;
    realtime edge_time = -1.0;
    integer  count = 0;
    integer  address = 0;
    bit      write = 1'b0;
    bit      apart = 1'b0;
endpackage

module fakeram_256x128 (
    input  wire          clk,
    input  wire          ce_in,
    input  wire          we_in,
    input  wire [7:0]    addr_in,
    input  wire [127:0]  wd_in,
    output reg  [127:0]  rd_out
);

    import fakeram_256x128_accesses::*;

    localparam integer ROW_MACROS = 3;

    reg [127:0] mem [0:255];
    realtime    access_time = -2.0;

    // write, or read the addressed word
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in)
                mem[addr_in] <= wd_in;
            else
                rd_out <= mem[addr_in];
        end
    end

    // count the accesses of this cycle over every record macro
    always @(posedge clk) begin
        if (ce_in) begin
            if (edge_time != $realtime) begin
                edge_time = $realtime;
                count = 0;
                address = addr_in;
                write = we_in;
                apart = 1'b0;
            end
            count = count + 1;
            if (addr_in != address || we_in != write)
                apart = 1'b1;
            access_time = $realtime;
        end
    end

    // A record row is the three macros side by side, so a cycle reads or
    // writes all three at one address, or none. A chip enable that is on when
    // no row is accessed breaks the count.
    always @(negedge clk) begin
        if (access_time == edge_time) begin
            if (count != ROW_MACROS || apart) begin
                $error("%0d record macros accessed in one cycle (%0s), expected %0d at one row",
                       count, apart ? "rows or directions differ" : "one row", ROW_MACROS);
                access_time = -2.0;
            end
        end
    end

endmodule
