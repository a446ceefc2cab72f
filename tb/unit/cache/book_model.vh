// included inside a testbench module

function [63:0] model_spare(input [575:0] record);
    integer w;
    begin
        for (w = 0; w < 16; w = w + 1)
            model_spare[4*w +: 4] = record[36*w + 32 +: 4];
    end
endfunction

function [575:0] model_with_spare(input [575:0] record, input [63:0] spare);
    integer w;
    begin
        model_with_spare = record;
        for (w = 0; w < 16; w = w + 1)
            model_with_spare[36*w + 32 +: 4] = spare[4*w +: 4];
    end
endfunction

function integer model_count(input [3:0] valid);
    begin
        case (valid)
            4'b0000: model_count = 0;
            4'b0001: model_count = 1;
            4'b0011: model_count = 2;
            4'b0111: model_count = 3;
            4'b1111: model_count = 4;
            default: model_count = -1;
        endcase
    end
endfunction

function model_stale(input [575:0] record, input [15:0] epoch);
    reg [63:0] spare;
    begin
        spare = model_spare(record);
        model_stale = !(spare[`SP_FRESH] && spare[`SP_SNAP_EPOCH] == epoch);
    end
endfunction

// an empty, stale record with the tag of its series
function [575:0] model_empty(input [15:0] series);
    reg [63:0] spare;
    begin
        spare = 64'd0;
        spare[`SP_TAG] = series[15:8];
        model_empty = model_with_spare(576'd0, spare);
    end
endfunction

// D(u, t): advances of U from t to u across at most one wrap, U going from 2^30 - 1 to 1
function [29:0] model_distance(input [29:0] now, input [29:0] stored);
    model_distance = now >= stored ? now - stored : now + (30'h3FFF_FFFF - stored);
endfunction

function [29:0] model_clock_plus(input [29:0] value, input [29:0] units);
    reg [30:0] sum;
    begin
        sum = {1'b0, value} + {1'b0, units};
        model_clock_plus = sum > 31'h3FFF_FFFF ? sum - 31'h3FFF_FFFF : sum[29:0];
    end
endfunction

reg [31:0] model_price [0:7];
reg [31:0] model_qty   [0:7];
integer    model_levels [0:1];

task model_update(
    input  [575:0]     old_record,
    input  [`OP_W-1:0] operation,
    input  [29:0]      slot_clock,
    input              void_sweep,
    output [575:0]     new_record,
    output             emit,
    output [`DL_W-1:0] expected,
    output             mismatch,
    output             modified,
    output             stale_after,
    output             malformed
);
    reg [63:0] spare;
    reg [2:0]  kind;
    reg        side;
    reg [31:0] price, qty;
    reg [15:0] epoch;
    reg [2:0]  dop;
    reg [1:0]  dlevel;
    reg [31:0] dprice, dqty;
    reg        level_op;
    reg [29:0] last_update;
    reg [29:0] span;
    reg [15:0] age;
    reg        both_top, crossed, locked;
    integer    s, k, m, p, n;
    begin
        kind  = operation[`OP_KIND];
        side  = operation[`OP_SIDE];
        price = operation[`OP_PRICE];
        qty   = operation[`OP_QTY];
        epoch = operation[`OP_EPOCH];
        spare = model_spare(old_record);
        malformed = 1'b0;

        for (s = 0; s < 2; s = s + 1)
            for (k = 0; k < 4; k = k + 1) begin
                model_price[4*s + k] = old_record[36*(8*s + 2*k) +: 32];
                model_qty[4*s + k]   = old_record[36*(8*s + 2*k + 1) +: 32];
            end
        model_levels[0] = model_count(spare[`SP_BID_VALID]);
        model_levels[1] = model_count(spare[`SP_ASK_VALID]);
        if (model_levels[0] < 0 || model_levels[1] < 0)
            malformed = 1'b1;

        s = side;
        n = model_levels[s];
        m = -1;
        p = 0;
        for (k = 0; k < 4; k = k + 1)
            if (k < n) begin
                if (model_price[4*s + k] == price)
                    m = k;
                if (side ? model_price[4*s + k] < price : model_price[4*s + k] > price)
                    p = p + 1;
            end

        emit = 1'b0;
        level_op = 1'b0;
        dop = 3'd0;
        dlevel = 2'd0;
        dprice = 32'd0;
        dqty = 32'd0;

        case (kind)
            `KIND_NEW, `KIND_CHANGE:
                if (m >= 0) begin
                    if (model_qty[4*s + m] != qty) begin
                        model_qty[4*s + m] = qty;
                        emit = 1'b1;
                        level_op = 1'b1;
                        dop = `DOP_CHANGE;
                        dlevel = m;
                        dprice = price;
                        dqty = qty;
                    end
                end else if (kind == `KIND_NEW && p < 4) begin
                    for (k = 3; k > 0; k = k - 1)
                        if (k > p) begin
                            model_price[4*s + k] = model_price[4*s + k - 1];
                            model_qty[4*s + k]   = model_qty[4*s + k - 1];
                        end
                    model_price[4*s + p] = price;
                    model_qty[4*s + p]   = qty;
                    if (n < 4)
                        model_levels[s] = n + 1;
                    emit = 1'b1;
                    level_op = 1'b1;
                    dop = `DOP_INSERT;
                    dlevel = p;
                    dprice = price;
                    dqty = qty;
                end
            `KIND_DELETE:
                if (m >= 0) begin
                    for (k = 0; k < 3; k = k + 1)
                        if (k >= m) begin
                            model_price[4*s + k] = model_price[4*s + k + 1];
                            model_qty[4*s + k]   = model_qty[4*s + k + 1];
                        end
                    model_levels[s] = n - 1;
                    emit = 1'b1;
                    level_op = 1'b1;
                    dop = `DOP_DELETE;
                    dlevel = m;
                    dprice = price;
                end
            `KIND_CLEAR:
                if (model_levels[0] + model_levels[1] > 0) begin
                    model_levels[0] = 0;
                    model_levels[1] = 0;
                    emit = 1'b1;
                    dop = `DOP_CLEAR;
                end
            `KIND_SNAP_START: begin
                model_levels[0] = 0;
                model_levels[1] = 0;
                spare[`SP_SNAP_OPEN] = 1'b1;
                spare[`SP_FRESH] = 1'b0;
                spare[`SP_SNAP_EPOCH] = epoch;
                emit = 1'b1;
                dop = `DOP_SNAP_START;
            end
            `KIND_SNAP_END: begin
                if (spare[`SP_SNAP_OPEN] && spare[`SP_SNAP_EPOCH] == epoch) begin
                    spare[`SP_FRESH] = 1'b1;
                    emit = 1'b1;
                    dop = `DOP_SNAP_DONE;
                end
                spare[`SP_SNAP_OPEN] = 1'b0;
            end
            default: ;
        endcase

        // levels past the count read as zero
        for (s = 0; s < 2; s = s + 1)
            for (k = 0; k < 4; k = k + 1)
                if (k >= model_levels[s]) begin
                    model_price[4*s + k] = 32'd0;
                    model_qty[4*s + k] = 32'd0;
                end
        // age from the previous delta, and the slot's U stored with every delta
        last_update = spare[`SP_UPDATED];
        span = model_distance(slot_clock, last_update);
        if (last_update == 30'd0 || span > 30'd65535)
            age = 16'hFFFF;
        else
            age = span[15:0];
        if (emit)
            spare[`SP_UPDATED] = slot_clock;

        // a sweep clears a value 65,535 or more units old, and in a void pass any value
        if (kind == `KIND_SWEEP && last_update != 30'd0 && (void_sweep || span >= 30'd65535))
            spare[`SP_UPDATED] = 30'd0;

        // flags from level 0 of the book after the operation
        both_top = model_levels[0] > 0 && model_levels[1] > 0;
        crossed = both_top && model_price[0] > model_price[4];
        locked = both_top && model_price[0] == model_price[4];

        spare[`SP_BID_VALID] = (4'b0001 << model_levels[0]) - 4'b0001;
        spare[`SP_ASK_VALID] = (4'b0001 << model_levels[1]) - 4'b0001;

        new_record = 576'd0;
        for (s = 0; s < 2; s = s + 1)
            for (k = 0; k < 4; k = k + 1) begin
                new_record[36*(8*s + 2*k) +: 32]     = model_price[4*s + k];
                new_record[36*(8*s + 2*k + 1) +: 32] = model_qty[4*s + k];
            end
        new_record = model_with_spare(new_record, spare);

        stale_after = !(spare[`SP_FRESH] && spare[`SP_SNAP_EPOCH] == epoch);
        modified = kind != `KIND_SWEEP && (new_record != old_record || emit);
        mismatch = level_op && dlevel != operation[`OP_LEVEL];
        expected = {operation[`OP_SERIES], operation[`OP_SEQ], dop, level_op ? side : 1'b0,
                    dlevel, stale_after, crossed, locked, dprice, dqty, operation[`OP_ARRIVAL], age, epoch};
    end
endtask

// a well-formed random record: sorted, contiguous levels, tag of the series
task model_random_record(input [15:0] series, inout integer seed, output [575:0] record);
    reg [63:0] spare;
    reg [31:0] price;
    integer    s, k, n;
    begin
        record = 576'd0;
        spare = 64'd0;
        spare[`SP_TAG] = series[15:8];
        for (s = 0; s < 2; s = s + 1) begin
            n = {$random(seed)} % 5;
            price = s ? 32'd100 + {$random(seed)} % 4 : 32'd103 - {$random(seed)} % 4;
            for (k = 0; k < n; k = k + 1) begin
                record[36*(8*s + 2*k) +: 32]     = price;
                record[36*(8*s + 2*k + 1) +: 32] = 1 + {$random(seed)} % 3;
                price = s ? price + 1 + {$random(seed)} % 2 : price - 1 - {$random(seed)} % 2;
            end
            if (s == 0)
                spare[`SP_BID_VALID] = (4'b0001 << n) - 4'b0001;
            else
                spare[`SP_ASK_VALID] = (4'b0001 << n) - 4'b0001;
        end
        spare[`SP_SNAP_EPOCH] = {$random(seed)} % 3;
        spare[`SP_SNAP_OPEN] = $random(seed);
        spare[`SP_FRESH] = $random(seed);
        record = model_with_spare(record, spare);
    end
endtask
