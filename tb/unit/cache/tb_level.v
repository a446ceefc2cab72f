`timescale 1ns/1ps
`include "kob_defs.vh"

module tb_level;

    reg clk = 1'b0;
    always #5 clk = ~clk;

    reg                rst = 1'b1;
    reg                start = 1'b0;
    reg  [9:0]         start_line = 10'd0;
    reg  [`OP_W-1:0]   start_op = {`OP_W{1'b0}};
    reg                fill_load = 1'b0;
    reg  [9:0]         fill_line = 10'd0;
    reg  [575:0]       fill_record = 576'd0;
    reg                delta_ready = 1'b0;
    reg                start_void = 1'b0;
    reg  [29:0]        update_clock = 30'd1;
    wire [29:0]        slot_clock;
    wire               idle, commit, stale, level_mismatch, has_delta;
    wire               changed = dut.changed;
    wire [`OP_W-1:0]   op;
    wire [575:0]       record;
    wire               delta_valid;
    wire [`DL_W-1:0]   delta_data;

    cache_level dut (
        .clk            (clk),
        .rst            (rst),
        .start          (start),
        .start_line     (start_line),
        .start_op       (start_op),
        .start_void     (start_void),
        .update_clock   (update_clock),
        .idle           (idle),
        .op             (op),
        .commit         (commit),
        .record         (record),
        .stale          (stale),
        .level_mismatch (level_mismatch),
        .has_delta      (has_delta),
        .slot_clock     (slot_clock),
        .fill_load      (fill_load),
        .fill_line      (fill_line),
        .fill_record    (fill_record),
        .delta_valid    (delta_valid),
        .delta_ready    (delta_ready),
        .delta_data     (delta_data)
    );

    `include "book_model.vh"

    integer seed = 1;
    integer ready_seed = 7;
    integer errors = 0;
    integer operations = 0;
    integer deltas_seen = 0;
    integer quiet_cycles = 0;
    integer ops_wanted = 4000;
    integer clock_seed = 11;
    integer clock_jumps = 0;
    integer saturated = 0;
    integer flagged = 0;
    integer wrapped_ages = 0;
    integer sweeps_run = 0;
    integer sweeps_cleared = 0;
    integer ready_pct = 75;
    reg     clock_running = 1'b1;

    reg [575:0] model_line [0:1023];
    reg [15:0]  line_series [0:1023];
    reg [9:0]   lines [0:23];
    reg [31:0]  next_seq = 32'd1000;
    reg [15:0]  epoch = 16'd0;

    reg [`DL_W-1:0] expect_queue [0:1023];
    reg [9:0]   expect_line [0:1023];
    reg [63:0]  expect_low [0:1023];
    reg [63:0]  expect_high [0:1023];
    reg         expect_restart [0:1023];
    integer expect_head = 0;
    integer expect_tail = 0;

    // the last delta that the model expects, for the directed cases
    reg [`DL_W-1:0] last_expected;
    reg             last_emit;

    // flagged deltas by delta op, crossed in 0 to 7, locked in 8 to 15
    integer flags_by_op [0:15];

    task fail(input [8*64-1:0] what);
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("FAIL %0t: %0s", $time, what);
        end
    endtask

    // The ages of a line's deltas since its last age of 65,535 must add up to
    // the distance of their slots, which is bounded by U at the start and at
    // the commit of each slot, counted without the wrap. This holds without
    // the slot_clock port.
    reg [63:0] chain_low [0:1023];
    reg [63:0] chain_high [0:1023];
    integer    chain_sum [0:1023];
    reg        chain_valid [0:1023];
    reg        chain_broken [0:1023];
    integer    chains_checked = 0;
    integer    chain_longest = 0;
    integer    chain_length [0:1023];

    task check_chain(input [9:0] line, input [15:0] age, input [63:0] low, input [63:0] high,
                     input restart);
        begin
            if (restart || !chain_valid[line] || age == 16'hFFFF) begin
                chain_valid[line] = 1'b1;
                chain_low[line] = low;
                chain_high[line] = high;
                chain_sum[line] = 0;
                chain_length[line] = 0;
            end else begin
                chain_sum[line] = chain_sum[line] + age;
                chain_length[line] = chain_length[line] + 1;
                chains_checked = chains_checked + 1;
                if (chain_length[line] > chain_longest)
                    chain_longest = chain_length[line];
                if (chain_sum[line] < $signed(low - chain_high[line]) ||
                    chain_sum[line] > $signed(high - chain_low[line])) begin
                    fail("ages of a line do not add up to the distance of their slots");
                    $display("  line %0d sum %0d over U %0d..%0d to %0d..%0d", line, chain_sum[line],
                             chain_low[line], chain_high[line], low, high);
                end
            end
        end
    endtask

    // delta side
    always @(posedge clk)
        if (!rst) begin
            delta_ready <= {$random(ready_seed)} % 100 < ready_pct;
            if (delta_valid && delta_ready) begin
                deltas_seen = deltas_seen + 1;
                if (expect_head == expect_tail)
                    fail("unexpected delta");
                else begin
                    if (delta_data !== expect_queue[expect_head % 1024]) begin
                        fail("delta differs from the model");
                        $display("  got  %h", delta_data);
                        $display("  want %h", expect_queue[expect_head % 1024]);
                    end
                    check_chain(expect_line[expect_head % 1024], delta_data[`DL_AGE],
                                expect_low[expect_head % 1024], expect_high[expect_head % 1024],
                                expect_restart[expect_head % 1024]);
                    expect_head = expect_head + 1;
                end
            end
        end

    // refill against write-back
    // A refill loads the write-back register in place of the commit's record, and the cache unit
    // lets one in only while the level shows idle, so idle must be low in every commit that writes
    // back or builds a delta. The testbench makes its own fills between slots.
    integer fills_loaded = 0;
    integer fills_in_flag_cycle = 0;
    always @(posedge clk)
        if (!rst && fill_load) begin
            fills_loaded = fills_loaded + 1;
            if (dut.flag_cycle)
                fills_in_flag_cycle = fills_in_flag_cycle + 1;
            if (commit && (changed || has_delta))
                fail("refill loaded in a commit cycle");
        end

    always @(posedge clk)
        if (!rst && idle && commit && (changed || has_delta))
            fail("level idle in a commit cycle");

    // advances of U by edge of the slot, the start edge being 0
    reg [29:0] clock_before = 30'd1;
    integer    slot_edge = -1;
    integer    commit_edge_min = 99;
    integer    advances_at [0:15];
    integer    held_advances = 0;

    always @(posedge clk) begin
        if (start)
            slot_edge = 0;
        else if (slot_edge >= 0)
            slot_edge = slot_edge + 1;
        if (slot_edge >= 0 && slot_edge < 16 && update_clock != clock_before)
            advances_at[slot_edge] = advances_at[slot_edge] + 1;
        if (slot_edge > commit_edge_min && update_clock != clock_before)
            held_advances = held_advances + 1;
        if (slot_edge >= 0 && commit) begin
            if (slot_edge < commit_edge_min)
                commit_edge_min = slot_edge;
            slot_edge = -1;
        end
        clock_before = update_clock;
    end

    // U advances at any cycle of a slot, by one, and now and then by more than
    // the age can show, going on at 1 after 2^30 - 1. clock_count follows it
    // without the wrap.
    reg [63:0] clock_count = 64'd1;
    reg [29:0] clock_step;

    always @(negedge clk)
        if (clock_running) begin
            clock_step = 30'd0;
            if ({$random(clock_seed)} % 700 == 0) begin
                clock_step = 30'd40000 + {$random(clock_seed)} % 40000;
                clock_jumps = clock_jumps + 1;
            end else if ({$random(clock_seed)} % 6 == 0)
                clock_step = 30'd1;
            update_clock <= model_clock_plus(update_clock, clock_step);
            clock_count <= clock_count + clock_step;
        end

    // A move of more than the age can show leaves values of updated that a
    // sweep would have cleared, whose age may alias, so the chains restart.
    integer moved_line;

    task move_clock(input [29:0] units);
        begin
            update_clock = model_clock_plus(update_clock, units);
            clock_count = clock_count + units;
            if (units > 30'd65535)
                for (moved_line = 0; moved_line < 1024; moved_line = moved_line + 1)
                    chain_broken[moved_line] = 1'b1;
        end
    endtask

    // one slot: start, wait for commit, check against the model
    task run_op(input [9:0] line, input [2:0] kind, input side, input [1:0] level,
                input [31:0] price, input [31:0] qty, input [15:0] op_epoch);
        reg [575:0]     new_record;
        reg             emit, mismatch, modified, stale_after, malformed;
        reg [`DL_W-1:0] expected;
        reg [`OP_W-1:0] next_op;
        reg [29:0]      clock_first;
        reg [63:0]      count_first;
        reg             slot_void;
        integer         gap;
        begin
            next_op = {`OP_W{1'b0}};
            next_op[`OP_SEQ] = next_seq;
            next_op[`OP_SERIES] = line_series[line];
            next_op[`OP_KIND] = kind;
            next_op[`OP_SIDE] = side;
            next_op[`OP_LEVEL] = level;
            next_op[`OP_PRICE] = price;
            next_op[`OP_QTY] = qty;
            next_op[`OP_ARRIVAL] = $random(seed);
            next_op[`OP_EPOCH] = op_epoch;
            next_seq = next_seq + 1;

            @(negedge clk);
            while (!idle)
                @(negedge clk);
            start = 1'b1;
            start_line = line;
            start_op = next_op;
            slot_void = start_void;
            clock_first = update_clock;
            count_first = clock_count;
            @(negedge clk);
            start = 1'b0;
            while (!commit)
                @(negedge clk);

            // the slot takes U once, while it runs
            if (model_distance(slot_clock, clock_first) > model_distance(update_clock, clock_first))
                fail("slot U outside the slot");
            model_update(model_line[line], next_op, slot_clock, slot_void, new_record, emit, expected, mismatch,
                         modified, stale_after, malformed);
            if (emit && model_spare(model_line[line]) >> 34 > slot_clock)
                wrapped_ages = wrapped_ages + 1;
            if (kind == `KIND_SWEEP) begin
                sweeps_run = sweeps_run + 1;
                if (model_spare(new_record) >> 34 != model_spare(model_line[line]) >> 34)
                    sweeps_cleared = sweeps_cleared + 1;
            end
            if (emit && expected[`DL_AGE] == 16'hFFFF)
                saturated = saturated + 1;
            if (emit && (expected[`DL_CROSSED] || expected[`DL_LOCKED]))
                flagged = flagged + 1;
            if (emit && expected[`DL_CROSSED])
                flags_by_op[expected[`DL_OP]] = flags_by_op[expected[`DL_OP]] + 1;
            if (emit && expected[`DL_LOCKED])
                flags_by_op[8 + expected[`DL_OP]] = flags_by_op[8 + expected[`DL_OP]] + 1;
            last_expected = expected;
            last_emit = emit;
            if (malformed)
                fail("model record malformed");
            if (op !== next_op)
                fail("slot operation lost");
            if (record !== model_line[line]) begin
                fail("record as read differs from the model");
                $display("  line %0d got  %h", line, record);
                $display("  line %0d want %h", line, model_line[line]);
            end
            if (has_delta !== emit)
                fail("delta decision differs");
            if (kind != `KIND_SWEEP && changed !== modified)
                fail("changed flag differs");
            if (stale !== stale_after)
                fail("stale flag differs");
            if (level_mismatch !== mismatch)
                fail("level mismatch differs");
            if (emit) begin
                expect_queue[expect_tail % 1024] = expected;
                expect_line[expect_tail % 1024] = line;
                expect_low[expect_tail % 1024] = count_first;
                expect_high[expect_tail % 1024] = clock_count;
                expect_restart[expect_tail % 1024] = chain_broken[line];
                chain_broken[line] = 1'b0;
                expect_tail = expect_tail + 1;
            end
            model_line[line] = new_record;
            operations = operations + 1;

            gap = {$random(seed)} % 3;
            repeat (gap)
                @(negedge clk);
        end
    endtask

    // a whole snapshot that leaves level 0 at these prices
    task snapshot_top(input [9:0] line, input [31:0] bid, input [31:0] ask);
        begin
            run_op(line, `KIND_SNAP_START, 0, 0, 0, 0, epoch);
            run_op(line, `KIND_NEW, 0, 0, bid, 32'd1, epoch);
            run_op(line, `KIND_NEW, 1, 0, ask, 32'd1, epoch);
            run_op(line, `KIND_SNAP_END, 0, 0, 0, 0, epoch);
            if (last_expected[`DL_OP] !== `DOP_SNAP_DONE || last_expected[`DL_CROSSED] == last_expected[`DL_LOCKED])
                fail("directed case missed its point: snapshot complete flags");
        end
    endtask

    task fill(input [9:0] line, input [575:0] data);
        begin
            @(negedge clk);
            while (!idle)
                @(negedge clk);
            fill_load = 1'b1;
            fill_line = line;
            fill_record = data;
            @(negedge clk);
            fill_load = 1'b0;
            fill_record = {18{32'hdeadbeef}};
            model_line[line] = data;
            chain_broken[line] = 1'b1;
        end
    endtask

    task random_op(input [9:0] line);
        integer roll;
        reg [2:0] kind;
        begin
            roll = {$random(seed)} % 100;
            kind = roll < 35 ? `KIND_NEW : roll < 50 ? `KIND_CHANGE : roll < 70 ? `KIND_DELETE :
                   roll < 74 ? `KIND_CLEAR : roll < 80 ? `KIND_SNAP_START :
                   roll < 88 ? `KIND_SNAP_END : roll < 94 ? `KIND_READ : `KIND_SWEEP;
            if ({$random(seed)} % 50 == 0)
                epoch = epoch + 1;
            start_void = kind == `KIND_SWEEP && {$random(seed)} % 8 == 0;
            run_op(line, kind, $random(seed), $random(seed), 32'd96 + {$random(seed)} % 12,
                   32'd1 + {$random(seed)} % 3, epoch);
            start_void = 1'b0;
        end
    endtask

    // a random record whose last delta lies up to 70,000 units back, or never
    task random_fill(input [9:0] line);
        reg [575:0] data;
        reg [29:0]  last;
        reg [29:0]  back;
        integer     b;
        begin
            model_random_record(line_series[line], seed, data);
            back = {$random(seed)} % 70000;
            last = back < update_clock ? update_clock - back : update_clock + (30'h3FFF_FFFF - back);
            if ({$random(seed)} % 3 == 0)
                last = 30'd0;
            for (b = 0; b < 30; b = b + 1)
                data[36 * ((34 + b) / 4) + 32 + (34 + b) % 4] = last[b];
            fill(line, data);
        end
    endtask

    integer i, n;
    reg [575:0] data;
    reg [9:0]   line;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("ops=%d", ops_wanted))
            ops_wanted = 4000;
        if ($value$plusargs("ready=%d", ready_pct)) ;
        ready_seed = seed ^ 32'h5a5a;
        for (i = 0; i < 1024; i = i + 1) begin
            chain_valid[i] = 1'b0;
            chain_broken[i] = 1'b1;
        end
        for (i = 0; i < 16; i = i + 1) begin
            advances_at[i] = 0;
            flags_by_op[i] = 0;
        end

        repeat (4) @(negedge clk);
        rst = 1'b0;

        // lines in both banks, first loaded as fills
        for (i = 0; i < 24; i = i + 1) begin
            line = (i < 2) ? i * 1023 : $random(seed);
            lines[i] = line;
            line_series[line] = {i[7:0], line[9:2]};
            if (i % 3 == 0)
                fill(line, model_empty(line_series[line]));
            else
                random_fill(line);
            @(negedge clk);
        end

        // directed: snapshot, a fifth insert, worse price, stale end
        line = lines[0];
        run_op(line, `KIND_SNAP_START, 0, 0, 0, 0, epoch);
        for (n = 0; n < 5; n = n + 1)
            run_op(line, `KIND_NEW, 0, n[1:0], 32'd100 + n, 32'd5, epoch);
        run_op(line, `KIND_NEW, 0, 3, 32'd90, 32'd5, epoch);
        run_op(line, `KIND_NEW, 1, 0, 32'd110, 32'd7, epoch);
        run_op(line, `KIND_NEW, 1, 0, 32'd108, 32'd7, epoch);
        run_op(line, `KIND_CHANGE, 1, 1, 32'd110, 32'd9, epoch);
        run_op(line, `KIND_NEW, 1, 1, 32'd110, 32'd9, epoch);
        run_op(line, `KIND_SNAP_END, 0, 0, 0, 0, epoch);
        run_op(line, `KIND_READ, 0, 0, 0, 0, epoch);
        run_op(line, `KIND_DELETE, 0, 0, 32'd104, 0, epoch);
        run_op(line, `KIND_DELETE, 0, 0, 32'd103, 0, epoch);
        run_op(line, `KIND_CLEAR, 0, 0, 0, 0, epoch);
        run_op(line, `KIND_CLEAR, 0, 0, 0, 0, epoch);
        run_op(line, `KIND_SNAP_START, 0, 0, 0, 0, epoch);
        epoch = epoch + 1;
        run_op(line, `KIND_SNAP_END, 0, 0, 0, 0, epoch);
        run_op(line, `KIND_READ, 0, 0, 0, 0, epoch);

        // U held by hand for the directed cases below
        @(negedge clk);
        clock_running = 1'b0;
        @(negedge clk);
        move_clock(30'd100);

        // a second snapshot start of one epoch a unit later changes only
        // updated, and the insert after it counts from the second
        line = lines[1];
        run_op(line, `KIND_SNAP_START, 0, 0, 0, 0, epoch);
        move_clock(30'd1);
        run_op(line, `KIND_SNAP_START, 0, 0, 0, 0, epoch);
        if (!last_emit || last_expected[`DL_AGE] !== 16'd1)
            fail("directed case missed its point: second snapshot start age");
        move_clock(30'd1);
        run_op(line, `KIND_NEW, 1, 0, 32'd120, 32'd3, epoch);
        if (!last_emit || last_expected[`DL_AGE] !== 16'd1)
            fail("directed case missed its point: insert age");

        // a delete of level 0 that leaves the book locked, where the old level 0
        // would call it crossed, on either side
        line = lines[2];
        run_op(line, `KIND_CLEAR, 0, 0, 0, 0, epoch);
        run_op(line, `KIND_NEW, 1, 0, 32'd100, 32'd2, epoch);
        run_op(line, `KIND_NEW, 0, 0, 32'd101, 32'd2, epoch);
        run_op(line, `KIND_NEW, 0, 1, 32'd100, 32'd2, epoch);
        if (!last_expected[`DL_CROSSED])
            fail("directed case missed its point: crossed before the bid delete");
        run_op(line, `KIND_DELETE, 0, 0, 32'd101, 32'd0, epoch);
        if (!last_expected[`DL_LOCKED] || last_expected[`DL_CROSSED])
            fail("directed case missed its point: locked after the bid delete");
        run_op(line, `KIND_CLEAR, 0, 0, 0, 0, epoch);
        run_op(line, `KIND_NEW, 0, 0, 32'd101, 32'd2, epoch);
        run_op(line, `KIND_NEW, 1, 0, 32'd100, 32'd2, epoch);
        run_op(line, `KIND_NEW, 1, 1, 32'd101, 32'd2, epoch);
        run_op(line, `KIND_DELETE, 1, 0, 32'd100, 32'd0, epoch);
        if (!last_expected[`DL_LOCKED] || last_expected[`DL_CROSSED])
            fail("directed case missed its point: locked after the ask delete");

        // a snapshot that completes crossed, then one that completes locked
        snapshot_top(line, 32'd102, 32'd101);
        snapshot_top(line, 32'd101, 32'd101);

        // sweeps 65,534, 65,535 and 65,536 units after a delta, then the same
        // with the delta just below the wrap of U and the sweep after it
        line = lines[3];
        for (n = 0; n < 6; n = n + 1) begin
            if (n >= 3)
                move_clock(model_distance(30'h3FFF_FFFF - 30'd4, update_clock));
            run_op(line, `KIND_SNAP_START, 0, 0, 0, 0, epoch);
            move_clock(30'd65534 + n % 3);
            run_op(line, `KIND_SWEEP, 0, 0, 0, 0, epoch);
            if ((model_spare(model_line[line]) >> 34 == 64'd0) != (n % 3 != 0) ||
                    (n >= 3 && update_clock >= 30'd70000))
                fail("directed case missed its point: sweep at the edge of 65,535");
            run_op(line, `KIND_READ, 0, 0, 0, 0, epoch);
        end

        // a void sweep clears a value one unit old, and a sweep leaves zero as it is
        run_op(line, `KIND_SNAP_START, 0, 0, 0, 0, epoch);
        move_clock(30'd1);
        start_void = 1'b1;
        run_op(line, `KIND_SWEEP, 0, 0, 0, 0, epoch);
        start_void = 1'b0;
        if (model_spare(model_line[line]) >> 34 != 64'd0)
            fail("directed case missed its point: void sweep");
        run_op(line, `KIND_SWEEP, 0, 0, 0, 0, epoch);
        run_op(line, `KIND_READ, 0, 0, 0, 0, epoch);
        @(negedge clk);
        clock_running = 1'b1;

        // random stream, back-to-back on a few lines
        for (n = 0; n < ops_wanted; n = n + 1) begin
            if ({$random(seed)} % 3 == 0)
                line = lines[{$random(seed)} % 3];
            else
                line = lines[{$random(seed)} % 24];
            random_op(line);
            if ({$random(seed)} % 200 == 0) begin
                random_fill(line);
                @(negedge clk);
            end
        end

        // U carried on across its wrap, every line stamped just below it first
        @(negedge clk);
        clock_running = 1'b0;
        @(negedge clk);
        move_clock(model_distance(30'h3FFF_FFFF - 30'd60, update_clock));
        for (i = 0; i < 24; i = i + 1)
            run_op(lines[i], `KIND_SNAP_START, 0, 0, 0, 0, epoch);
        @(negedge clk);
        clock_running = 1'b1;
        for (n = 0; n < 300; n = n + 1)
            random_op(lines[{$random(seed)} % 24]);
        if (update_clock > 30'd1000000)
            fail("directed case missed its point: U did not wrap");

        // read back every line
        for (i = 0; i < 24; i = i + 1)
            run_op(lines[i], `KIND_READ, 0, 0, 0, 0, epoch);

        while (expect_head != expect_tail && quiet_cycles < 1000) begin
            @(negedge clk);
            quiet_cycles = quiet_cycles + 1;
        end
        if (expect_head != expect_tail)
            fail("deltas missing at the end");

        $display("tb_level: %0d operations, %0d deltas, %0d with the largest age, %0d crossed or locked, %0d jumps of U, %0d errors",
                 operations, deltas_seen, saturated, flagged, clock_jumps, errors);
        $display("  %0d refills loaded, %0d in a flag cycle", fills_loaded, fills_in_flag_cycle);
        $display("  %0d ages across the wrap of U, %0d sweeps, %0d of them clearing updated", wrapped_ages,
                 sweeps_run, sweeps_cleared);
        if (saturated == 0 || flagged == 0 || clock_jumps == 0)
            fail("age limit, flags or jumps of U never seen");
        if (wrapped_ages == 0 || sweeps_cleared == 0 || sweeps_cleared == sweeps_run)
            fail("no age across the wrap, or no sweep that cleared or kept a value");

        // every delta op that can carry a flag, with each flag
        $display("  crossed/locked: insert %0d/%0d, change %0d/%0d, delete %0d/%0d, snapshot complete %0d/%0d",
                 flags_by_op[`DOP_INSERT], flags_by_op[8 + `DOP_INSERT], flags_by_op[`DOP_CHANGE],
                 flags_by_op[8 + `DOP_CHANGE], flags_by_op[`DOP_DELETE], flags_by_op[8 + `DOP_DELETE],
                 flags_by_op[`DOP_SNAP_DONE], flags_by_op[8 + `DOP_SNAP_DONE]);
        for (i = `DOP_INSERT; i <= `DOP_SNAP_DONE; i = i + 1)
            if ((i == `DOP_INSERT || i == `DOP_CHANGE || i == `DOP_DELETE || i == `DOP_SNAP_DONE) &&
                (flags_by_op[i] == 0 || flags_by_op[8 + i] == 0))
                fail("a delta op never carried one of the flags");

        // U advanced at every edge of a slot up to the earliest commit
        $display("  ages added up over %0d deltas, longest run %0d; U advanced at slot edges 0 to %0d: %0d %0d %0d %0d %0d, %0d times in a held commit",
                 chains_checked, chain_longest, commit_edge_min, advances_at[0], advances_at[1],
                 advances_at[2], advances_at[3], advances_at[4], held_advances);
        if (chains_checked == 0)
            fail("no ages added up");
        if (ready_pct < 50 && held_advances == 0)
            fail("U never advanced while a commit was held");
        for (i = 0; i <= commit_edge_min && i < 16; i = i + 1)
            if (advances_at[i] == 0)
                fail("U never advanced at one edge of a slot");
        if (errors == 0)
            $display("PASS tb_level");
        else
            $display("FAIL tb_level");
        $finish;
    end

endmodule
