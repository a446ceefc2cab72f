`include "kob_defs.vh"

module cache_level (
    input  wire               clk,
    input  wire               rst,

    input  wire               start,
    input  wire [9:0]         start_line,
    input  wire [`OP_W-1:0]   start_op,
    output reg                idle,
    output wire               commit,
    output reg  [`OP_W-1:0]   op,
    output reg  [575:0]       record,
    output wire               stale,
    output wire               level_mismatch,
    output wire               has_delta,

    input  wire               fill_load,
    input  wire [9:0]         fill_line,
    input  wire [575:0]       fill_record,

    output reg                delta_valid,
    input  wire               delta_ready,
    output reg  [`DL_W-1:0]   delta_data
);

    // slot stages after the read
    reg       at_capture, at_compare, at_decide, at_commit;
    reg       write_pending;
    reg [9:0] slot_line;

    always @(posedge clk)
        if (rst) begin
            at_capture <= 1'b0;
            at_compare <= 1'b0;
            at_decide  <= 1'b0;
            at_commit  <= 1'b0;
        end else begin
            at_capture <= start;
            at_compare <= at_capture;
            at_decide  <= at_compare;
            at_commit  <= at_decide | (at_commit & ~commit);
        end

    always @(posedge clk)
        if (idle) begin
            slot_line <= start_line;
            op        <= start_op;
        end

    // a delta waits for the output register to be empty, so that commit does
    // not depend on delta_ready in the same cycle
    assign commit = at_commit & (~has_delta | ~delta_valid);

    // banks, line[0] picks the bank
    wire [575:0] bank_data [0:1];
    reg  [575:0] write_data;
    reg  [9:0]   write_line;

    genvar b;
    generate
        for (b = 0; b < 2; b = b + 1) begin : bank
            cache_bank ram (
                .clk           (clk),
                .write_enable  (write_pending && write_line[0] == b),
                .write_address (write_line[9:1]),
                .write_data    (write_data),
                .read_enable   (1'b1),
                .read_address  (start_line[9:1]),
                .read_data     (bank_data[b])
            );
        end
    endgenerate

    // The update takes its own copies of the operation in the capture cycle,
    // one for the decode and the delta and one price and quantity for each
    // side, so each is placed beside the logic that reads it. Keep stops
    // synthesis from merging them.
    reg  [`OP_W-1:0] update_op;
    reg  [31:0]      bid_price;
    reg  [31:0]      bid_qty;
    reg  [31:0]      ask_price;
    reg  [31:0]      ask_qty;

    (* keep *)
    always @(posedge clk)
        if (at_capture)
            update_op <= op;

    (* keep *)
    always @(posedge clk)
        if (at_capture) begin
            bid_price <= op[`OP_PRICE];
            bid_qty   <= op[`OP_QTY];
        end

    (* keep *)
    always @(posedge clk)
        if (at_capture) begin
            ask_price <= op[`OP_PRICE];
            ask_qty   <= op[`OP_QTY];
        end

    // update
    wire [575:0]     next_record;
    wire [`DL_W-1:0] delta;
    wire             changed;

    book_update update (
        .clk            (clk),
        .compare        (at_compare),
        .decide         (at_decide),
        .op             (update_op),
        .bid_price      (bid_price),
        .bid_qty        (bid_qty),
        .ask_price      (ask_price),
        .ask_qty        (ask_qty),
        .record         (record),
        .next_record    (next_record),
        .delta          (delta),
        .has_delta      (has_delta),
        .changed        (changed),
        .stale          (stale),
        .level_mismatch (level_mismatch)
    );

    // the record as read has a register of its own, so that the bank output
    // passes a single mux, and the write-back register is loaded by a refill
    // or by a change and written in the next cycle
    always @(posedge clk)
        if (at_capture)
            record <= bank_data[slot_line[0]];

    // The write register loads in every cycle, because it is written to the
    // banks only in the cycle after a refill or a change (write_pending), so
    // the 576-bit load needs no enable from the update's compare.
    always @(posedge clk)
        write_data <= fill_load ? fill_record : next_record;

    always @(posedge clk)
        if (rst)
            write_pending <= 1'b0;
        else
            write_pending <= fill_load | (commit & changed);

    // idle is registered from the next values of the stage flags
    always @(posedge clk)
        if (rst)
            idle <= 1'b1;
        else
            idle <= ~(start | at_capture | at_compare | at_decide | (at_commit & ~commit) |
                      fill_load | (commit & changed));

    always @(posedge clk)
        if (fill_load)
            write_line <= fill_line;
        else if (commit)
            write_line <= slot_line;

    // delta out
    always @(posedge clk)
        if (rst)
            delta_valid <= 1'b0;
        else if (commit && has_delta)
            delta_valid <= 1'b1;
        else if (delta_ready)
            delta_valid <= 1'b0;

    always @(posedge clk)
        if (commit && has_delta)
            delta_data <= delta;

endmodule
