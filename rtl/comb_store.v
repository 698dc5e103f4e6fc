// Combining store
module comb_store (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,

    input  wire        rpt_valid,
    input  wire [11:0] rpt_tag,
    input  wire        rpt_fail,

    input  wire        arrive,
    input  wire [11:0] arrive_tag,
    input  wire        arrive_retx,
    output wire        slot_store,
    output wire        slot_combine,
    output wire        slot_miss,
    output wire [7:0]  slot_row,

    input  wire        read_enable,
    input  wire [1:0]  read_quarter,
    input  wire [7:0]  read_row,
    output wire [63:0] read_data,

    input  wire        write_enable,
    input  wire [1:0]  write_quarter,
    input  wire [7:0]  write_row,
    input  wire [63:0] write_data
);

    localparam [1:0] FREE    = 2'd0;
    localparam [1:0] PENDING = 2'd1;
    localparam [1:0] HELD    = 2'd2;
    localparam [1:0] PASSED  = 2'd3;
    localparam [8:0] AGE_MAX = 9'd511;

    // register the report
    reg        report_valid;
    reg [11:0] report_tag;
    reg        report_fail;

    always @(posedge clk) begin
        if (rst)
            report_valid <= 1'b0;
        else
            report_valid <= rpt_valid;
    end

    always @(posedge clk) begin
        report_tag <= rpt_tag;
        report_fail <= rpt_fail;
    end

    // match the tag and find candidates
    wire [6:0] hit;
    wire [6:0] free;
    wire [6:0] passed;
    wire [6:0] use_slot;
    wire [7:0] base_row [0:6];

    // pick the lowest-numbered FREE slot, else the lowest-numbered PASSED one
    wire [6:0] free_pick = free & (~free + 7'd1);
    wire [6:0] passed_pick = passed & (~passed + 7'd1);
    wire       any_hit = |hit;
    wire       any_free = |free;
    wire       any_passed = |passed;

    assign use_slot = any_hit ? hit : (any_free ? free_pick : passed_pick);
    assign slot_store = any_hit | any_free | any_passed;
    assign slot_combine = any_hit & arrive_retx;
    assign slot_miss = ~any_hit & arrive_retx;
    assign slot_row = base_row[0] | base_row[1] | base_row[2] | base_row[3] | base_row[4] | base_row[5] | base_row[6];

    // update the slot tables
    genvar s;
    generate
        for (s = 0; s < 7; s = s + 1) begin : g_slot
            localparam [7:0] FIRST_ROW = 36 * s;

            reg [11:0] tag;
            reg [1:0]  state;
            reg [8:0]  age;

            // apply the report first, then age the slot
            wire       report_hit = report_valid & (state == PENDING) & (report_tag == tag);
            wire [1:0] reported = report_hit ? (report_fail ? HELD : PASSED) : state;
            wire       step = arrive & (age != AGE_MAX);
            wire [8:0] aged = step ? age + 9'd1 : age;
            wire       expire = (reported == HELD) & (aged == AGE_MAX);

            assign hit[s] = (state != FREE) & (tag == arrive_tag);
            assign free[s] = (reported == FREE);
            assign passed[s] = (reported == PASSED);
            assign base_row[s] = use_slot[s] ? FIRST_ROW : 8'd0;

            always @(posedge clk) begin
                if (rst) begin
                    state <= FREE;
                    age <= 9'd0;
                end else if (arrive & use_slot[s]) begin
                    state <= PENDING;
                    age <= 9'd0;
                end else begin
                    state <= expire ? FREE : reported;
                    age <= aged;
                end
            end

            always @(posedge clk) begin
                if (arrive & use_slot[s])
                    tag <= arrive_tag;
            end
        end
    endgenerate

    // place one quarter of a position word in each macro
    wire [63:0] ram_data [0:3];

    genvar q;
    generate
        for (q = 0; q < 4; q = q + 1) begin : g_ram
            localparam [1:0] QUARTER = q;

            wire read_here = read_enable & (read_quarter == QUARTER);
            wire write_here = write_enable & (write_quarter == QUARTER);
            wire [7:0] address = write_here ? write_row : read_row;

            ram_1p256x64 u_ram (
                .clk     (clk),
                .scan_en (scan_en),
                .ce      (read_here | write_here),
                .we      (write_here),
                .addr    (address),
                .wdata   (write_data),
                .rdata   (ram_data[q])
            );
        end
    endgenerate

    // select the macro that was read
    reg [1:0] data_quarter;

    always @(posedge clk) begin
        if (read_enable)
            data_quarter <= read_quarter;
    end

    assign read_data = ram_data[data_quarter];

endmodule
