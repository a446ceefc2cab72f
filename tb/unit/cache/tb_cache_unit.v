`timescale 1ns/1ps
`include "kob_defs.vh"

module tb_cache_unit;

    reg clk = 1'b0;
    always #5 clk = ~clk;

    reg                rst = 1'b1;
    reg                op_valid = 1'b0;
    wire               op_ready;
    reg  [`OP_W-1:0]   op_data = {`OP_W{1'b0}};
    reg                book_req = 1'b0;
    reg  [15:0]        book_series = 16'd0;
    wire               book_busy, book_done, book_stale;
    wire [575:0]       book_record;
    wire [29:0]        book_clock;
    wire [1:0]         era;
    reg                time_bit12 = 1'b0;
    wire               miss_valid;
    reg                miss_ready = 1'b0;
    wire [2:0]         miss_mshr;
    wire [15:0]        miss_series, miss_victim_series;
    wire               miss_victim_dirty;
    wire [575:0]       miss_victim_record;
    wire [1:0]         miss_victim_note;
    reg                fill_valid = 1'b0;
    reg                fill_current = 1'b1;
    wire               fill_ready;
    reg  [2:0]         fill_mshr = 3'd0;
    reg  [575:0]       fill_record = 576'd0;
    wire               delta_valid;
    reg                delta_ready = 1'b0;
    wire [`DL_W-1:0]   delta_data;
    reg                reg_req = 1'b0;
    reg  [5:0]         reg_addr = 6'd0;
    wire [31:0]        reg_rdata;

    reg [15:0] last_epoch = 16'd0;
    reg [15:0] live_epoch = 16'd0;

    cache_unit dut (
        .clk                (clk),
        .rst                (rst),
        .era                (era),
        .time_bit12         (time_bit12),
        .op_valid           (op_valid),
        .op_ready           (op_ready),
        .op_data            (op_data),
        .book_req           (book_req),
        .book_series        (book_series),
        .epoch              (live_epoch),
        .book_busy          (book_busy),
        .book_done          (book_done),
        .book_record        (book_record),
        .book_stale         (book_stale),
        .book_clock         (book_clock),
        .miss_valid         (miss_valid),
        .miss_ready         (miss_ready),
        .miss_mshr          (miss_mshr),
        .miss_series        (miss_series),
        .miss_victim_dirty  (miss_victim_dirty),
        .miss_victim_series (miss_victim_series),
        .miss_victim_record (miss_victim_record),
        .miss_victim_note   (miss_victim_note),
        .fill_valid         (fill_valid),
        .fill_ready         (fill_ready),
        .fill_mshr          (fill_mshr),
        .fill_record        (fill_record),
        .fill_current       (fill_current),
        .delta_valid        (delta_valid),
        .delta_ready        (delta_ready),
        .delta_data         (delta_data),
        .reg_req            (reg_req),
        .reg_we             (1'b0),
        .reg_addr           (reg_addr),
        .reg_wdata          (32'd0),
        .reg_rdata          (reg_rdata)
    );

    `include "book_model.vh"

    // settings, from plusargs
    integer seed = 1;
    integer ops_wanted = 3000;
    integer pool_count = 24;
    integer sets_used = 4;
    integer miss_ready_pct = 70;
    integer delta_ready_pct = 80;
    integer op_pct = 60;
    integer book_permille = 20;
    integer fill_min = 2;
    integer fill_max = 60;
    integer writeback_min = 10;
    integer writeback_max = 200;
    integer reset_at = 0;
    integer pause_permille = 0;
    integer snap_pct = 0;
    integer tick_cycles = 0;
    integer clock_start = 0;
    integer time_bit_high = 0;
    reg [31:0] time_start = 32'd0;
    integer time_step = 0;
    reg [8*24-1:0] case_name = "random";

    integer stream_seed, ready_seed, spill_seed, gap_seed;
    integer errors = 0;
    integer cycle = 0;

    task fail(input [8*72-1:0] what);
        begin
            errors = errors + 1;
            if (errors <= 25)
                $display("FAIL %0t: %0s", $time, what);
        end
    endtask

    // series pool and the book model of each series
    reg [15:0]  pool [0:63];
    reg [575:0] model_rec [0:63];
    reg [575:0] versions [0:64*64-1];
    integer     version_count [0:63];
    integer     version_floor [0:63];
    reg [`DL_W-1:0] expect_delta [0:64*256-1];
    reg [63:0]  expect_taken [0:64*256-1];
    reg [63:0]  previous_taken [0:63];
    reg [63:0]  previous_sent [0:63];
    reg         previous_valid [0:63];
    reg [63:0]  last_delta_low [0:63];
    reg         last_delta_valid [0:63];
    integer     expect_version [0:64*256-1];
    integer     expect_head [0:63];
    integer     expect_tail [0:63];

    function integer pool_index(input [15:0] series);
        integer k;
        begin
            pool_index = -1;
            for (k = 0; k < pool_count; k = k + 1)
                if (pool[k] == series)
                    pool_index = k;
        end
    endfunction

    task model_reset;
        integer k;
        begin
            for (k = 0; k < 64; k = k + 1) begin
                model_rec[k] = model_empty(pool[k]);
                versions[64*k] = model_rec[k];
                version_count[k] = 1;
                version_floor[k] = 0;
                expect_head[k] = 0;
                expect_tail[k] = 0;
                previous_valid[k] = 1'b0;
                last_delta_valid[k] = 1'b0;
            end
        end
    endtask

    // counts since the last reset
    integer ops_accepted, reads_started, reads_done, deltas_seen, misses_seen;
    integer dirty_victims, model_no_change, model_mismatch, empty_way_fills;
    integer refills_victim, refills_empty, refills_backing;
    integer misses_in_set [0:255];

    task counts_reset;
        integer k;
        begin
            ops_accepted = 0;
            reads_started = 0;
            reads_done = 0;
            deltas_seen = 0;
            misses_seen = 0;
            dirty_victims = 0;
            model_no_change = 0;
            model_mismatch = 0;
            empty_way_fills = 0;
            refills_victim = 0;
            refills_empty = 0;
            refills_backing = 0;
            for (k = 0; k < 256; k = k + 1)
                misses_in_set[k] = 0;
        end
    endtask

    // With the time base bit moving (tick or time_step), a slot's U is known
    // only to lie between the operation being taken and its delta leaving. The
    // age is then checked against those bounds and updated is left out of
    // every record compare. Otherwise U stays at 1 and both are predicted
    // exactly, also with the bit held high across every reset (time_bit).
    // Values of U are counted here without the wrap, and compared with the
    // unit's modulo 2^30 - 1.
    localparam [`DL_W-1:0] AGE_FIELD = {{(`DL_W - 32){1'b0}}, 16'hFFFF, 16'h0000};
    localparam [63:0] WRAP = 64'h3FFF_FFFF;
    integer ages_checked = 0;
    integer ages_bounded = 0;
    integer ages_wrapped = 0;

    // the directed sweep and refill cases check updated themselves, and with jumps of U updated
    // is left out of the record compares but its read back is still checked
    reg updated_free = 1'b0;
    reg jumps_on = 1'b0;

    function [29:0] wrapped(input [63:0] count);
        wrapped = (count - 64'd1) % WRAP + 64'd1;
    endfunction

    function in_span(input [29:0] value, input [63:0] low, input [63:0] high);
        in_span = value != 30'd0 && (high - low >= WRAP || model_distance(value, wrapped(low)) <= high - low);
    endfunction

    // steps of U[26:17] and changes of U[29:27] from a count of 1, the wrap included
    function [63:0] sweep_steps(input [63:0] count);
        sweep_steps = (count - 64'd1) / WRAP * 64'd8192 + ({34'd0, wrapped(count)} >> 17);
    endfunction

    function [63:0] era_advances(input [63:0] count);
        era_advances = (count - 64'd1) / WRAP * 64'd8 + ({34'd0, wrapped(count)} >> 27);
    endfunction

    // sweeps and era advances that the testbench adds or takes away by setting the cursor and
    // the era bits by hand, and the counts of cleared values that a directed case expects, -1
    // for any count above zero and -2 for any count
    reg signed [63:0] sweep_extra = 64'sd0;
    reg signed [63:0] era_extra = 64'sd0;
    integer sweep_cleared_want = 0;
    integer refill_cleared_want = 0;

    integer tick_count = 0;

    always @(posedge clk)
        if (tick_cycles > 0) begin
            tick_count = tick_count + 1;
            if (tick_count >= tick_cycles) begin
                tick_count = 0;
                time_bit12 <= ~time_bit12;
            end
        end

    // time base counted time_step ticks a cycle
    reg        clock_moves = 1'b0;
    reg [31:0] time_base = 32'd0;
    reg [31:0] time_at_release = 32'd0;
    reg        time_wrapped = 1'b0;

    always @(posedge clk)
        if (time_step > 0) begin
            if (time_base + time_step < time_base)
                time_wrapped = 1'b1;
            time_base <= time_base + time_step;
            time_bit12 <= time_base[12];
        end

    // U as the testbench expects it from the changes of the bit: 1 at the
    // release, then one per change, seen 3 edges after it at the latest, plus
    // the jumps that the testbench makes. A change in the last cycles of the
    // reset may count or not. The bounds take the place of the unit's own
    // count in every age and clock check.
    reg        bit_before = 1'b0;
    reg        rst_before = 1'b1;
    reg        clock_set = 1'b0;
    integer    bit_changes = 0;
    integer    changes_back [0:5];
    integer    low_from = 0;
    integer    high_from = 0;
    reg [63:0] clock_base = 64'd1;
    reg [63:0] clock_start_count = 64'd1;
    reg [63:0] u_low = 64'd1;
    reg [63:0] u_high = 64'd1;
    integer    clock_checks = 0;

    integer h;
    always @(posedge clk) begin
        if (time_bit12 !== bit_before)
            bit_changes = bit_changes + 1;
        bit_before = time_bit12;
        for (h = 5; h > 0; h = h - 1)
            changes_back[h] = changes_back[h - 1];
        changes_back[0] = bit_changes;

        if (!rst && (rst_before || clock_set)) begin
            clock_base = clock_set ? clock_start : 1;
            clock_start_count = clock_base;
            low_from = changes_back[1];
            high_from = changes_back[5];
            if (rst_before)
                time_at_release = time_base;
            clock_set = 1'b0;
        end
        rst_before = rst;
        u_low = clock_base + (changes_back[4] > low_from ? changes_back[4] - low_from : 0);
        u_high = clock_base + changes_back[0] - high_from;

        if (!rst) begin
            clock_checks = clock_checks + 1;
            if (!in_span(dut.update_clock, u_low, u_high)) begin
                fail("U differs from the changes of the time base bit");
                $display("  U %0d, expected %0d to %0d", dut.update_clock, wrapped(u_low), wrapped(u_high));
            end
        end
    end

    function [575:0] comparable(input [575:0] record);
        integer b;
        begin
            comparable = record;
            if (clock_moves || updated_free || jumps_on)
                for (b = 34; b < 64; b = b + 1)
                    comparable[36 * (b / 4) + 32 + b % 4] = 1'b0;
        end
    endfunction

    function [15:0] age_limit(input [63:0] span);
        age_limit = span > 64'd65535 ? 16'hFFFF : span[15:0];
    endfunction

    // operation stream: a queue filled by the scenario or the random source
    reg [`OP_W-1:0] script [0:8191];
    integer script_head = 0;
    integer script_tail = 0;
    integer generated = 0;
    reg     random_stream = 1'b0;
    reg [31:0] next_seq = 32'd100;
    reg [15:0] epoch = 16'd0;
    integer    pause_until = 0;
    reg [15:0] pick_series;

    // the unit's epoch input stands for the arbiter's, which runs ahead of the
    // operations still on their way. It changes at the falling edge, away from
    // the edge that samples it.
    always @(negedge clk)
        live_epoch <= epoch;

    function [`OP_W-1:0] make_op(input [15:0] series, input [2:0] kind, input side,
                                 input [1:0] level, input [31:0] price, input [31:0] qty);
        begin
            make_op = {`OP_W{1'b0}};
            make_op[`OP_SEQ] = next_seq;
            make_op[`OP_SERIES] = series;
            make_op[`OP_KIND] = kind;
            make_op[`OP_SIDE] = side;
            make_op[`OP_LEVEL] = level;
            make_op[`OP_PRICE] = price;
            make_op[`OP_QTY] = qty;
            make_op[`OP_ARRIVAL] = next_seq * 7;
            make_op[`OP_EPOCH] = epoch;
        end
    endfunction

    task send(input [15:0] series, input [2:0] kind, input side, input [1:0] level,
              input [31:0] price, input [31:0] qty);
        begin
            script[script_tail % 8192] = make_op(series, kind, side, level, price, qty);
            script_tail = script_tail + 1;
            next_seq = next_seq + 1;
        end
    endtask

    task send_update(input [15:0] series);
        integer roll;
        begin
            roll = {$random(stream_seed)} % 100;
            send(series, roll < 45 ? `KIND_NEW : roll < 65 ? `KIND_CHANGE : roll < 90 ? `KIND_DELETE :
                         roll < 93 ? `KIND_CLEAR : roll < 97 ? `KIND_SNAP_START : `KIND_SNAP_END,
                 $random(stream_seed), $random(stream_seed), 32'd96 + {$random(stream_seed)} % 12,
                 32'd1 + {$random(stream_seed)} % 3);
        end
    endtask

    // book reads queued by the scenario or drawn at random
    reg [15:0]  read_queue [0:255];
    integer     read_head = 0;
    integer     read_tail = 0;
    reg         read_outstanding = 1'b0;
    reg [575:0] read_expect;
    reg [15:0]  read_last_epoch;
    reg [15:0]  read_target;
    reg [63:0]  read_clock_low;
    reg [63:0]  read_updated_low;
    reg         read_updated_none;
    reg         read_deferred = 1'b0;
    reg         read_stale = 1'b0;
    integer     reads_epoch_ahead = 0;

    task take_snapshot;
        begin
            read_expect = model_rec[pool_index(read_target)];
            read_last_epoch = last_epoch;
            read_clock_low = u_low;
            read_updated_none = !last_delta_valid[pool_index(read_target)];
            read_updated_low = last_delta_low[pool_index(read_target)];
        end
    endtask

    // a read takes the unit's epoch input at the edge where it enters the head,
    // which is found from the unit's own waiting flag, sampled before the edge
    reg        probe_waiting = 1'b0;
    reg [15:0] probe_epoch = 16'd0;
    reg [15:0] read_epoch = 16'd0;

    always @(posedge clk) begin
        if (probe_waiting && !dut.book_waiting)
            read_epoch = probe_epoch;
        probe_waiting = dut.book_waiting;
        probe_epoch = live_epoch;
    end

    task read(input [15:0] series);
        begin
            read_queue[read_tail % 256] = series;
            read_tail = read_tail + 1;
        end
    endtask

    // stream side: operations, then book requests, in that order at each edge
    integer idx;
    reg [575:0]     new_rec;
    reg             emit, mismatch, modified, stale_after, malformed;
    reg [`DL_W-1:0] expected;

    // the model and the counts restart with the unit
    always @(posedge clk)
        if (rst) begin
            op_valid <= 1'b0;
            book_req <= 1'b0;
            model_reset;
            counts_reset;
            last_epoch = 16'd0;
        end else begin
            if (op_valid && op_ready) begin
                idx = pool_index(op_data[`OP_SERIES]);
                model_update(model_rec[idx], op_data, 30'd1, 1'b0, new_rec, emit, expected, mismatch, modified,
                             stale_after, malformed);
                if (malformed)
                    fail("model record malformed");
                if (modified) begin
                    versions[64*idx + version_count[idx] % 64] = new_rec;
                    version_count[idx] = version_count[idx] + 1;
                end
                if (emit) begin
                    expect_delta[256*idx + expect_tail[idx] % 256] = expected;
                    expect_taken[256*idx + expect_tail[idx] % 256] = u_low;
                    last_delta_low[idx] = u_low;
                    last_delta_valid[idx] = 1'b1;
                    expect_version[256*idx + expect_tail[idx] % 256] = version_count[idx] - 1;
                    expect_tail[idx] = expect_tail[idx] + 1;
                end else
                    model_no_change = model_no_change + 1;
                if (mismatch)
                    model_mismatch = model_mismatch + 1;
                model_rec[idx] = new_rec;
                last_epoch = op_data[`OP_EPOCH];
                ops_accepted = ops_accepted + 1;
                if (read_deferred) begin
                    read_deferred = 1'b0;
                    take_snapshot;
                end
            end

            // a gap with no operation behind it for a while, so that book reads
            // meet an epoch newer than that of the last operation
            if (random_stream && generated < ops_wanted && {$random(gap_seed)} % 1000 < pause_permille) begin
                epoch = epoch + 1;
                pause_until = cycle + 20 + {$random(gap_seed)} % 280;
            end

            if (!op_valid || op_ready) begin
                if (random_stream && script_head == script_tail && generated < ops_wanted &&
                    cycle >= pause_until) begin
                    if ({$random(stream_seed)} % 100 < 2)
                        epoch = epoch + 1;
                    send_update(pool[{$random(stream_seed)} % pool_count]);
                    generated = generated + 1;

                    // a whole snapshot leaves its series fresh until the next gap
                    if ({$random(gap_seed)} % 100 < snap_pct) begin
                        pick_series = pool[{$random(gap_seed)} % pool_count];
                        send(pick_series, `KIND_SNAP_START, 0, 0, 0, 0);
                        send(pick_series, `KIND_SNAP_END, 0, 0, 0, 0);
                        generated = generated + 2;
                    end
                end
                if (script_head != script_tail && {$random(stream_seed)} % 100 < op_pct) begin
                    op_valid <= 1'b1;
                    op_data <= script[script_head % 8192];
                    script_head = script_head + 1;
                end else
                    op_valid <= 1'b0;
            end

            // the unit takes a request in any cycle out of reset while it is
            // not busy, and an operation offered but not taken goes first
            if (book_req) begin
                read_target = book_series;
                reads_started = reads_started + 1;
                read_deferred = op_valid && !op_ready;
                if (!read_deferred)
                    take_snapshot;
                book_req <= 1'b0;
            end else if (!book_busy && !read_outstanding) begin
                if (read_head != read_tail) begin
                    book_req <= 1'b1;
                    book_series <= read_queue[read_head % 256];
                    read_head = read_head + 1;
                    read_outstanding = 1'b1;
                end else if (random_stream && generated < ops_wanted &&
                             {$random(stream_seed)} % 1000 < book_permille) begin
                    book_req <= 1'b1;
                    book_series <= pool[{$random(stream_seed)} % pool_count];
                    read_outstanding = 1'b1;
                end
            end
        end

    // A copy's updated is zero when no delta ahead of it was built since the
    // reset, and otherwise the U of the last one, which may have been cleared
    // once the copy's slot lies 65,535 units or more after it.
    reg [29:0] copy_updated;
    reg        copy_updated_ok;
    reg        expect_copy = 1'b0;
    reg [29:0] expect_copy_updated = 30'd0;

    always @(posedge clk)
        if (!rst && book_done) begin
            if (!read_outstanding)
                fail("book read done with none asked");
            if (comparable(book_record) !== comparable(read_expect)) begin
                fail("book record differs from the model");
                $display("  series %h got  %h", read_target, book_record);
                $display("  series %h want %h", read_target, read_expect);
            end
            if (book_stale !== model_stale(read_expect, read_epoch))
                fail("book stale differs from the model");
            copy_updated = model_spare(book_record) >> 34;
            if (!in_span(book_clock, read_clock_low, u_high))
                fail("book clock out of its bounds");
            if (expect_copy) begin
                if (copy_updated !== expect_copy_updated) begin
                    fail("book read updated differs from the directed case");
                    $display("  series %h updated %0d, want %0d", read_target, copy_updated, expect_copy_updated);
                end
                expect_copy = 1'b0;
            end
            if (read_updated_none)
                copy_updated_ok = copy_updated == 30'd0;
            else if (copy_updated == 30'd0)
                copy_updated_ok = u_high - read_updated_low >= 64'd65535;
            else
                copy_updated_ok = in_span(copy_updated, read_updated_low, u_high) &&
                                  model_distance(book_clock, copy_updated) <= u_high - read_updated_low;
            if (!updated_free && !copy_updated_ok) begin
                fail("book read updated is not that of the last delta ahead of it");
                $display("  updated %0d, want %0s %0d", copy_updated,
                         read_updated_none ? "exactly" : "from", wrapped(read_updated_low));
            end
            if (model_stale(read_expect, read_epoch) != model_stale(read_expect, read_last_epoch))
                reads_epoch_ahead = reads_epoch_ahead + 1;
            read_stale = book_stale;
            reads_done = reads_done + 1;
            read_outstanding = 1'b0;
        end

    // delta side, per-series order
    integer didx;
    reg     age_free;

    task check_age(input integer index, input [63:0] taken, input [63:0] sent, input [15:0] age);
        begin
            ages_checked = ages_checked + 1;
            if (!previous_valid[index]) begin
                if (age !== 16'hFFFF)
                    fail("first delta of a series without the largest age");
            end else if (age < age_limit(taken > previous_sent[index] ? taken - previous_sent[index] : 64'd0) ||
                         age > age_limit(sent - previous_taken[index])) begin
                fail("age outside its bounds");
                $display("  age %0d, sent at %0d and %0d", age, wrapped(previous_sent[index]), wrapped(sent));
            end else if (age != 0)
                ages_bounded = ages_bounded + 1;
            if (previous_valid[index] && wrapped(previous_taken[index]) > wrapped(sent))
                ages_wrapped = ages_wrapped + 1;
            previous_valid[index] = 1'b1;
            previous_taken[index] = taken;
            previous_sent[index] = sent;
        end
    endtask

    always @(posedge clk)
        if (rst)
            delta_ready <= 1'b0;
        else begin
            delta_ready <= {$random(ready_seed)} % 100 < delta_ready_pct;
            if (delta_valid && delta_ready) begin
                deltas_seen = deltas_seen + 1;
                didx = pool_index(delta_data[`DL_SERIES]);
                if (didx < 0)
                    fail("delta for a series never sent");
                else if (expect_head[didx] == expect_tail[didx])
                    fail("delta that the model does not expect");
                else begin
                    age_free = clock_moves || updated_free || jumps_on;
                    if (!age_free ? delta_data !== expect_delta[256*didx + expect_head[didx] % 256] :
                        (delta_data & ~AGE_FIELD) !== (expect_delta[256*didx + expect_head[didx] % 256] & ~AGE_FIELD)) begin
                        fail("delta differs from the model");
                        $display("  got  %h", delta_data);
                        $display("  want %h", expect_delta[256*didx + expect_head[didx] % 256]);
                    end
                    check_age(didx, expect_taken[256*didx + expect_head[didx] % 256], u_high,
                              delta_data[`DL_AGE]);
                    version_floor[didx] = expect_version[256*didx + expect_head[didx] % 256];
                    expect_head[didx] = expect_head[didx] + 1;
                end
            end
        end

    // spill engine model: refills after a random time from the newest copy
    reg         hold_fills = 1'b0;
    reg         hold_writebacks = 1'b0;
    reg         miss_ready_low = 1'b0;
    reg [575:0] backing [0:63];
    reg         backing_written [0:63];
    reg         backing_current [0:63];
    reg [15:0]  victim_series [0:1023];
    reg [575:0] victim_record [0:1023];
    integer     victim_time [0:1023];
    integer     victim_head = 0;
    integer     victim_tail = 0;
    reg         entry_busy [0:7];
    reg [15:0]  entry_series [0:7];
    integer     entry_time [0:7];

    function entry_waits_for(input [15:0] series);
        integer k;
        begin
            entry_waits_for = 1'b0;
            for (k = 0; k < 8; k = k + 1)
                if (entry_busy[k] && entry_series[k] == series)
                    entry_waits_for = 1'b1;
        end
    endfunction

    task spill_reset;
        integer k;
        begin
            for (k = 0; k < 64; k = k + 1) begin
                backing[k] = model_empty(pool[k]);
                backing_written[k] = 1'b0;
                backing_current[k] = 1'b1;
            end
            for (k = 0; k < 8; k = k + 1)
                entry_busy[k] = 1'b0;
            victim_head = 0;
            victim_tail = 0;
        end
    endtask

    integer sidx, v, k, pick;
    reg     found;
    reg [575:0] newest;

    always @(posedge clk)
        if (rst) begin
            miss_ready <= 1'b0;
            fill_valid <= 1'b0;
            spill_reset;
        end else begin
            miss_ready <= !miss_ready_low && {$random(spill_seed)} % 100 < miss_ready_pct;

            if (miss_valid && miss_ready) begin
                misses_seen = misses_seen + 1;
                misses_in_set[miss_series[7:0]] = misses_in_set[miss_series[7:0]] + 1;
                if (misses_in_set[miss_series[7:0]] <= 4)
                    empty_way_fills = empty_way_fills + 1;
                if (entry_busy[miss_mshr])
                    fail("miss request for an entry in use");
                if (entry_waits_for(miss_series))
                    fail("second miss entry for one series");
                if (pool_index(miss_series) < 0)
                    fail("miss for a series never sent");
                if (miss_victim_dirty) begin
                    dirty_victims = dirty_victims + 1;
                    sidx = pool_index(miss_victim_series);
                    if (sidx < 0)
                        fail("dirty victim of a series never sent");
                    else begin
                        if (entry_waits_for(miss_victim_series))
                            fail("victim evicted while its refill is outstanding");
                        found = 1'b0;
                        for (v = version_floor[sidx]; v < version_count[sidx]; v = v + 1)
                            if (v + 64 >= version_count[sidx] && comparable(versions[64*sidx + v % 64]) == comparable(miss_victim_record))
                                found = 1'b1;
                        if (!found) begin
                            fail("dirty victim is not a current version of its series");
                            $display("  series %h got %h", miss_victim_series, miss_victim_record);
                            $display("  series %h has %h", miss_victim_series, model_rec[sidx]);
                        end
                        victim_series[victim_tail % 1024] = miss_victim_series;
                        victim_record[victim_tail % 1024] = miss_victim_record;
                        victim_time[victim_tail % 1024] = cycle + writeback_min +
                            {$random(spill_seed)} % (writeback_max - writeback_min + 1);
                        victim_tail = victim_tail + 1;
                    end
                end
                entry_busy[miss_mshr] = 1'b1;
                entry_series[miss_mshr] = miss_series;
                entry_time[miss_mshr] = cycle + fill_min + {$random(spill_seed)} % (fill_max - fill_min + 1);
            end

            // write-backs complete in eviction order
            if (!hold_writebacks && victim_head != victim_tail && cycle >= victim_time[victim_head % 1024]) begin
                sidx = pool_index(victim_series[victim_head % 1024]);
                backing[sidx] = victim_record[victim_head % 1024];
                backing_written[sidx] = 1'b1;
                victim_head = victim_head + 1;
            end

            if (fill_valid && fill_ready) begin
                entry_busy[fill_mshr] = 1'b0;
                fill_valid <= 1'b0;
            end else if (!fill_valid && !hold_fills) begin
                pick = -1;
                for (k = 0; k < 8; k = k + 1)
                    if (entry_busy[k] && cycle >= entry_time[k] && (pick < 0 || {$random(spill_seed)} % 2 == 0))
                        pick = k;
                if (pick >= 0) begin
                    sidx = pool_index(entry_series[pick]);
                    found = 1'b0;
                    for (v = victim_head; v < victim_tail; v = v + 1)
                        if (victim_series[v % 1024] == entry_series[pick]) begin
                            found = 1'b1;
                            newest = victim_record[v % 1024];
                        end
                    fill_current <= 1'b1;
                    if (found)
                        refills_victim = refills_victim + 1;
                    else if (backing_written[sidx]) begin
                        newest = backing[sidx];
                        fill_current <= backing_current[sidx];
                        refills_backing = refills_backing + 1;
                    end else begin
                        newest = 576'd0;
                        refills_empty = refills_empty + 1;
                    end
                    fill_valid <= 1'b1;
                    fill_mshr <= pick;
                    fill_record <= newest;
                end
            end
        end

    // no transfer in reset or while the directory clears: readies are low in
    // every reset cycle, and registered valids from the first reset edge on
    integer since_reset = 0;
    integer in_reset = 0;
    integer first_ready = -1;
    integer first_accept = -1;

    always @(posedge clk) begin
        cycle = cycle + 1;
        if (rst) begin
            since_reset = 0;
            first_ready = -1;
            first_accept = -1;
            if (op_ready || fill_ready)
                fail("port ready in reset");
            if (in_reset > 0 && (miss_valid || delta_valid || book_done || book_busy))
                fail("port valid in reset");
            in_reset = in_reset + 1;
        end else begin
            in_reset = 0;
            since_reset = since_reset + 1;
            if (first_ready < 0 && op_ready)
                first_ready = since_reset;
            if (first_accept < 0 && op_valid && op_ready)
                first_accept = since_reset;
            if (since_reset <= 512 && (op_ready || fill_ready))
                fail("port ready while the directory clears");
        end
    end

    // register reads, valid the cycle after the request
    task reg_read(input [5:0] address, output [31:0] value);
        begin
            @(negedge clk);
            reg_req = 1'b1;
            reg_addr = address;
            @(negedge clk);
            reg_req = 1'b0;
            value = reg_rdata;
        end
    endtask

    function outstanding;
        input dummy;
        integer k;
        begin
            outstanding = script_head != script_tail || op_valid || !op_ready || read_outstanding ||
                          read_head != read_tail || fill_valid || miss_valid || delta_valid ||
                          (random_stream && generated < ops_wanted);
            for (k = 0; k < 8; k = k + 1)
                if (entry_busy[k])
                    outstanding = 1'b1;
            for (k = 0; k < pool_count; k = k + 1)
                if (expect_head[k] != expect_tail[k])
                    outstanding = 1'b1;
        end
    endfunction

    // wait until nothing is in flight, for a number of quiet cycles
    task settle(input integer limit);
        integer quiet, waited;
        begin
            quiet = 0;
            waited = 0;
            while (quiet < 40 && waited < limit) begin
                @(negedge clk);
                waited = waited + 1;
                if (outstanding(0))
                    quiet = 0;
                else
                    quiet = quiet + 1;
            end
            if (quiet < 40)
                fail("unit did not settle");
        end
    endtask

    task cycles(input integer count);
        repeat (count) @(negedge clk);
    endtask

    task check_register(input [5:0] address, input integer want, input [8*24-1:0] name);
        reg [31:0] value;
        begin
            reg_read(address, value);
            if (value !== want) begin
                fail("register differs");
                $display("  %0s = %0d, want %0d", name, value, want);
            end
        end
    endtask

    // misses waiting for the miss request register, the give-ways after 16 cycles of it, and
    // head operations decided ahead of a ready replay
    integer miss_waits = 0;
    integer give_ways = 0;
    integer heads_ahead = 0;
    integer orders_wanted = 0;
    always @(posedge clk)
        if (!rst) begin
            if (dut.deciding && dut.miss_wait)
                miss_waits = miss_waits + 1;
            if (dut.give_way)
                give_ways = give_ways + 1;
            if (dut.decide_now && !dut.slot_replay && dut.replay_waiting)
                heads_ahead = heads_ahead + 1;
        end

    // refill against write-back
    // The level's write-back register takes a refill in place of the commit's record, and the
    // flags are compared from it in the next cycle, so a refill must never load with a commit
    // that writes back or builds a delta. A refill in the flag cycle is harmless and is counted.
    integer fills_loaded = 0;
    integer fills_in_flag_cycle = 0;
    always @(posedge clk)
        if (!rst && dut.level.fill_load) begin
            fills_loaded = fills_loaded + 1;
            if (dut.level.flag_cycle)
                fills_in_flag_cycle = fills_in_flag_cycle + 1;
            if (dut.level.commit && (dut.level.changed || dut.level.has_delta))
                fail("refill loaded in a commit cycle");
        end

    // jumps of U among a random stream, by 2^17 to 2^19 units, so that sweeps fall due between its
    // operations
    integer jump_period = 0;
    integer jump_timer = 0;
    integer jumps_made = 0;
    reg [29:0] jump_units;

    always @(negedge clk)
        if (!rst && jump_period > 0 && random_stream && generated < ops_wanted) begin
            jump_timer = jump_timer + 1;
            if (jump_timer >= jump_period) begin
                jump_timer = 0;
                jump_units = ((1 + {$random(gap_seed)} % 3) << 17) + {$random(gap_seed)} % 131072;
                dut.update_clock = model_clock_plus(dut.update_clock, jump_units);
                clock_base = clock_base + jump_units;
                jumps_made = jumps_made + 1;
            end
        end

    // final sweep: read every series back through the book port, then the counters
    task finish_checks;
        integer k;
        reg [31:0] hits, parked, replayed, dirty, clean, misses, status, units_before, units_after;
        reg [63:0] clock_low;
        begin
            settle(200000);
            for (k = 0; k < pool_count; k = k + 1)
                read(pool[k]);
            settle(200000);

            check_register(6'h0D, deltas_seen, "DELTAS");
            check_register(6'h12, reads_done, "BOOK_READS");
            check_register(6'h0E, model_no_change, "NO_CHANGE");
            check_register(6'h0F, model_mismatch, "LEVEL_MISMATCH");
            check_register(6'h09, misses_seen, "MISSES");
            check_register(6'h10, dirty_victims, "DIRTY_EVICTIONS");
            reg_read(6'h08, hits);
            reg_read(6'h0A, parked);
            reg_read(6'h0B, replayed);
            reg_read(6'h09, misses);
            reg_read(6'h10, dirty);
            reg_read(6'h11, clean);
            reg_read(6'h00, status);
            if (hits + parked !== ops_accepted + reads_started)
                fail("HITS + PARKED differs from operations and reads");
            if (parked !== replayed)
                fail("PARKED differs from REPLAYED");
            if (dirty + clean + empty_way_fills !== misses)
                fail("evictions and empty-way fills differ from MISSES");
            if (status !== 32'd0)
                fail("STATUS not idle at the end");
            $display("  hits %0d misses %0d parked %0d dirty %0d clean %0d refills %0d/%0d/%0d (victim/backing/empty)",
                     hits, misses, parked, dirty, clean, refills_victim, refills_backing, refills_empty);
            $display("  miss wait cycles %0d, give-ways %0d, heads decided ahead of a ready replay %0d",
                     miss_waits, give_ways, heads_ahead);
            if (orders_wanted != 0 && (miss_waits == 0 || give_ways == 0 || heads_ahead == 0))
                fail("no miss wait, give-way or head ahead of a replay");
            clock_low = u_low;
            units_before = (time_base >> 12) - (time_at_release >> 12);
            reg_read(6'h01, status);
            units_after = (time_base >> 12) - (time_at_release >> 12);
            $display("  UPDATE_CLOCK %0d, expected %0d to %0d; %0d checks of U against the bit", status,
                     wrapped(clock_low), wrapped(u_high), clock_checks);
            if (!in_span(status, clock_low, u_high))
                fail("UPDATE_CLOCK differs from the changes of the time base bit");
            check_sweep_registers;

            // the count of the time base across its wrap, 20 bits of units
            if (time_step > 0) begin
                $display("  time base %h at the release, %h at the end, %0d to %0d units", time_at_release,
                         time_base, units_before[19:0], units_after[19:0]);
                if (!time_wrapped)
                    fail("directed case missed its point: the time base never wrapped");
                if (status < units_before[19:0] || status > 1 + units_after[19:0])
                    fail("UPDATE_CLOCK differs from the units of the time base");
            end
            $display("  ages checked %0d, of them %0d above zero within their bounds, %0d across the wrap of U",
                     ages_checked, ages_bounded, ages_wrapped);
            if (clock_start > 0 && WRAP - clock_start < 1000 && ages_wrapped == 0)
                fail("no age across the wrap of U");
            if (clock_moves && ages_bounded == 0)
                fail("no age above zero with the time base running");
        end
    endtask

    task setup_pool(input integer count, input integer sets);
        integer k, j;
        reg clash;
        reg [15:0] candidate;
        begin
            pool_count = count;
            for (k = 0; k < count; k = k + 1) begin
                clash = 1'b1;
                while (clash) begin
                    candidate = {$random(stream_seed)} % 65536;
                    candidate[7:0] = 8'h3c + 8'd37 * (k % sets);
                    clash = 1'b0;
                    for (j = 0; j < k; j = j + 1)
                        if (pool[j] == candidate)
                            clash = 1'b1;
                end
                pool[k] = candidate;
            end
        end
    endtask

    task start_after_reset;
        begin
            rst = 1'b1;
            cycles(5);
            rst = 1'b0;

            // U moved near its wrap, as if the core had left reset with that value
            if (clock_start > 0) begin
                dut.update_clock = clock_start;
                dut.sweep_cursor = clock_start >> 17;
                dut.era_bits_seen = clock_start >> 27;
                clock_set = 1'b1;
            end
            cycles(520);
        end
    endtask

    // SWEEPS and AGE_SWEEP from the U that the testbench counts, with the cursor caught up, the
    // era port and AGE_SWEEP's era from the advances of U[29:27], and the counts of cleared values
    function [9:0] cursor_of(input [63:0] count);
        cursor_of = wrapped(count) >> 17;
    endfunction

    function [1:0] era_of(input [63:0] count);
        reg signed [63:0] advances;
        begin
            advances = $signed(era_advances(count)) - $signed(era_advances(clock_start_count)) + era_extra;
            era_of = ((advances % 3) + 3) % 3;
        end
    endfunction

    task check_sweep_registers;
        reg [31:0] value;
        reg signed [63:0] low, high;
        begin
            low = $signed(sweep_steps(u_low)) - $signed(sweep_steps(clock_start_count)) + sweep_extra;
            high = $signed(sweep_steps(u_high)) - $signed(sweep_steps(clock_start_count)) + sweep_extra;
            reg_read(6'h13, value);
            $display("  SWEEPS %0d, expected %0d to %0d", value, low, high);
            if ($signed({32'd0, value}) < low || $signed({32'd0, value}) > high)
                fail("SWEEPS differs from the steps of U[26:17]");
            reg_read(6'h02, value);
            if (value[31:18] !== 14'd0 || value[15:10] !== 6'd0 ||
                    (value[9:0] !== cursor_of(u_low) && value[9:0] !== cursor_of(u_high)) ||
                    (value[17:16] !== era_of(u_low) && value[17:16] !== era_of(u_high)) ||
                    (era !== era_of(u_low) && era !== era_of(u_high))) begin
                fail("AGE_SWEEP or the era differs from U");
                $display("  AGE_SWEEP %h, era port %0d, U %0d to %0d, era %0d to %0d", value, era, wrapped(u_low),
                         wrapped(u_high), era_of(u_low), era_of(u_high));
            end
            reg_read(6'h14, value);
            if (sweep_cleared_want >= 0 ? value !== sweep_cleared_want
                                        : sweep_cleared_want == -1 && value == 32'd0) begin
                fail("SWEEP_CLEARED differs");
                $display("  SWEEP_CLEARED %0d, want %0d (-1 for some)", value, sweep_cleared_want);
            end
            reg_read(6'h15, value);
            if (refill_cleared_want >= 0 ? value !== refill_cleared_want
                                         : refill_cleared_want == -1 && value == 32'd0) begin
                fail("REFILL_CLEARED differs");
                $display("  REFILL_CLEARED %0d, want %0d (-1 for some)", value, refill_cleared_want);
            end
        end
    endtask

    `include "scenarios.vh"

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if ($value$plusargs("ops=%d", ops_wanted)) ;
        if ($value$plusargs("pool=%d", pool_count)) ;
        if ($value$plusargs("sets=%d", sets_used)) ;
        if ($value$plusargs("miss_ready=%d", miss_ready_pct)) ;
        if ($value$plusargs("delta_ready=%d", delta_ready_pct)) ;
        if ($value$plusargs("op_rate=%d", op_pct)) ;
        if ($value$plusargs("book=%d", book_permille)) ;
        if ($value$plusargs("fill_max=%d", fill_max)) ;
        if ($value$plusargs("writeback_max=%d", writeback_max)) ;
        if ($value$plusargs("reset_at=%d", reset_at)) ;
        if ($value$plusargs("pause=%d", pause_permille)) ;
        if ($value$plusargs("snap=%d", snap_pct)) ;
        if ($value$plusargs("tick=%d", tick_cycles)) ;
        if ($value$plusargs("clock_start=%d", clock_start)) ;
        if ($value$plusargs("time_bit=%d", time_bit_high)) ;
        if ($value$plusargs("time_start=%d", time_start)) ;
        if ($value$plusargs("time_step=%d", time_step)) ;
        clock_moves = tick_cycles > 0 || time_step > 0;
        time_base = time_start;
        time_bit12 = time_step > 0 ? time_start[12] : time_bit_high != 0;
        bit_before = time_bit12;
        for (h = 0; h < 6; h = h + 1)
            changes_back[h] = 0;
        if ($value$plusargs("case=%s", case_name)) ;
        if ($value$plusargs("orders=%d", orders_wanted)) ;
        stream_seed = seed;
        ready_seed = seed ^ 32'h1234;
        spill_seed = seed ^ 32'h7777;
        gap_seed = seed ^ 32'h4d4d;

        run_scenario;

        $display("tb_cache_unit %0s seed %0d: %0d operations, %0d reads (%0d stale only under the live epoch), %0d deltas, %0d misses, %0d errors",
                 case_name, seed, ops_accepted, reads_done, reads_epoch_ahead, deltas_seen, misses_seen, errors);
        $display("  %0d refills loaded, %0d in a flag cycle", fills_loaded, fills_in_flag_cycle);
        if (errors == 0)
            $display("PASS tb_cache_unit %0s", case_name);
        else
            $display("FAIL tb_cache_unit %0s", case_name);
        $finish;
    end

    // a stuck unit fails rather than runs forever
    initial begin
        #5000000;
        fail("time limit");
        $display("FAIL tb_cache_unit %0s", case_name);
        $finish;
    end

endmodule
