`include "kob_defs.vh"

module cache_level (
    input  wire               clk,
    input  wire               rst,

    input  wire               start,
    input  wire [9:0]         start_line,
    input  wire [`OP_W-1:0]   start_op,
    input  wire               start_void,
    input  wire [29:0]        update_clock,
    output reg                idle,
    output wire               commit,
    output wire               held,
    output reg  [`OP_W-1:0]   op,
    output reg  [575:0]       record,
    output wire               stale,
    output wire               level_mismatch,
    output wire               has_delta,
    output reg  [29:0]        slot_clock,
    output reg                swept,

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
    reg       slot_void;
    reg       sweep_clear;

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
            slot_void <= start_void;
        end

    // A delta waits for the output register to be empty, so that commit does
    // not depend on delta_ready in the same cycle. The register stays full from
    // the commit, a cycle before the delta is offered with its flags.
    reg delta_full;

    assign commit = at_commit & (~has_delta | ~delta_full);
    assign held   = at_commit & ~commit;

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

    // one value of U per slot, for the age and for updated alike
    always @(posedge clk)
        if (at_capture)
            slot_clock <= update_clock;

    // age, in registers of its own beside the compare
    reg  [29:0] record_updated;
    reg  [575:0] write_record;
    reg  [29:0] age_span;
    reg         age_borrow;
    reg         age_full;
    reg  [15:0] age;
    integer     k;

    // updated is S[63:34], in bits 35:32 of words 8 to 15
    always @(*) begin
        write_record = next_record;
        for (k = 0; k < 30; k = k + 1) begin
            record_updated[k] = record[36 * ((34 + k) / 4) + 32 + (34 + k) % 4];
            if (has_delta)
                write_record[36 * ((34 + k) / 4) + 32 + (34 + k) % 4] = slot_clock[k];
            else if (sweep_clear)
                write_record[36 * ((34 + k) / 4) + 32 + (34 + k) % 4] = 1'b0;
        end
    end

    // U skips zero, so the distance is one less when u - t borrows. The
    // borrow is taken off the low 16 bits only, because a difference of
    // 2^16 or more saturates either way.
    // A void sweep writes its record back whatever it holds, so that the
    // write does not wait on a record that may never have been written.
    always @(posedge clk)
        if (at_compare) begin
            {age_borrow, age_span} <= {1'b0, slot_clock} - {1'b0, record_updated};
            age_full <= record_updated == 30'd0;
        end

    wire        span_high = |age_span[29:16];
    wire [15:0] span_low  = age_span[15:0] - {15'd0, age_borrow};
    wire        span_old  = span_high | (~age_borrow & &age_span[15:0]);

    always @(posedge clk)
        if (at_decide) begin
            age         <= (age_full || span_high) ? 16'hFFFF : span_low;
            sweep_clear <= update_op[`OP_KIND] == `KIND_SWEEP && (slot_void || (!age_full && span_old));
            swept       <= update_op[`OP_KIND] == `KIND_SWEEP && !age_full && (slot_void || span_old);
        end

    // The write register loads in every cycle, because it is written to the
    // banks only in the cycle after a refill or a change (write_pending), so
    // the 576-bit load needs no enable from the update's compare.
    always @(posedge clk)
        write_data <= fill_load ? fill_record : write_record;

    always @(posedge clk)
        if (rst)
            write_pending <= 1'b0;
        else
            write_pending <= fill_load | (commit & (changed | sweep_clear));

    // idle is registered from the next values of the stage flags
    always @(posedge clk)
        if (rst)
            idle <= 1'b1;
        else
            idle <= ~(start | at_capture | at_compare | at_decide | held |
                      fill_load | (commit & (changed | sweep_clear)));

    always @(posedge clk)
        if (fill_load)
            write_line <= fill_line;
        else if (commit)
            write_line <= slot_line;

    // delta out
    reg flag_cycle;

    always @(posedge clk)
        if (rst) begin
            flag_cycle  <= 1'b0;
            delta_full  <= 1'b0;
            delta_valid <= 1'b0;
        end else begin
            flag_cycle <= commit & has_delta;

            if (commit && has_delta)
                delta_full <= 1'b1;
            else if (delta_valid && delta_ready)
                delta_full <= 1'b0;

            if (flag_cycle)
                delta_valid <= 1'b1;
            else if (delta_ready)
                delta_valid <= 1'b0;
        end

    // The flags are compared from level 0 of the record as written back, in
    // the cycle after the commit, so the compare stays off the decode paths.
    wire [31:0] bid_top  = write_data[31:0];
    wire [31:0] ask_top  = write_data[36 * 8 +: 32];
    wire        both_top = write_data[36 * 2 + 32] & write_data[36 * 3 + 32];

    always @(posedge clk)
        if (commit && has_delta) begin
            delta_data <= delta;
            delta_data[`DL_AGE] <= age;
        end else if (flag_cycle) begin
            delta_data[`DL_CROSSED] <= both_top & (bid_top > ask_top);
            delta_data[`DL_LOCKED]  <= both_top & (bid_top == ask_top);
        end

endmodule
