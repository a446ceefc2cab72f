`include "kob_defs.vh"

module decoder (
    input  wire                clk_core,
    input  wire                core_rst,

    input  wire                fwd_valid,
    output wire                fwd_ready,
    // the stamp, crc and reserved bytes are not needed here
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [255:0]        fwd_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [31:0]         fwd_time,
    input  wire [15:0]         fwd_epoch,

    output reg                 op_valid,
    input  wire                op_ready,
    output reg  [`OP_W-1:0]    op_data,

    input  wire                reg_req,
    input  wire [5:0]          reg_addr,
    // the decoder has no writable register
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire                reg_we,
    input  wire [31:0]         reg_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg  [31:0]         reg_rdata
);

    // message fields
    wire [31:0] seq = fwd_data[255:224];
    wire [15:0] series = fwd_data[223:208];
    wire [7:0]  msg_type = fwd_data[207:200];
    wire        side = fwd_data[192];
    wire [1:0]  level = fwd_data[185:184];
    wire [31:0] price = fwd_data[159:128];
    wire [31:0] qty = fwd_data[127:96];

    wire known = msg_type >= `MSG_NEW && msg_type <= `MSG_SNAP_END;
    wire [2:0] kind = msg_type[2:0] - 3'd1;

    initial op_valid = 1'b0;

    assign fwd_ready = !core_rst && (!op_valid || op_ready);
    wire take = fwd_valid && fwd_ready;

    always @(posedge clk_core)
        if (core_rst)
            op_valid <= 1'b0;
        else if (take && known)
            op_valid <= 1'b1;
        else if (op_ready)
            op_valid <= 1'b0;

    always @(posedge clk_core)
        if (take && known) begin
            op_data[`OP_SEQ] <= seq;
            op_data[`OP_SERIES] <= series;
            op_data[`OP_KIND] <= kind;
            op_data[`OP_SIDE] <= side;
            op_data[`OP_LEVEL] <= level;
            op_data[`OP_PRICE] <= price;
            op_data[`OP_QTY] <= qty;
            op_data[`OP_ARRIVAL] <= fwd_time;
            op_data[`OP_EPOCH] <= fwd_epoch;
        end

    // counters
    reg [31:0] operations = 32'd0;
    reg [31:0] unknown = 32'd0;

    always @(posedge clk_core)
        if (core_rst) begin
            operations <= 32'd0;
            unknown <= 32'd0;
        end else begin
            if (op_valid && op_ready)
                operations <= operations + 32'd1;
            if (take && !known)
                unknown <= unknown + 32'd1;
        end

    always @(posedge clk_core)
        if (core_rst)
            reg_rdata <= 32'd0;
        else if (reg_req)
            case (reg_addr)
                6'h08: reg_rdata <= operations;
                6'h09: reg_rdata <= unknown;
                default: reg_rdata <= 32'd0;
            endcase

endmodule
