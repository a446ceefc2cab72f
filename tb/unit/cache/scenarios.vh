// included inside tb_cache_unit

task wait_miss(input [15:0] series);
    integer waited;
    begin
        waited = 0;
        while (!entry_waits_for(series) && waited < 5000) begin
            @(negedge clk);
            waited = waited + 1;
        end
        if (!entry_waits_for(series))
            fail("expected miss request never came");
    end
endtask

task expect_at_least(input integer value, input integer floor, input [8*40-1:0] what);
    if (value < floor) begin
        fail("directed case missed its point");
        $display("  %0s: %0d, want at least %0d", what, value, floor);
    end
endtask

task expect_register(input [5:0] address, input integer want, input [8*24-1:0] name);
    check_register(address, want, name);
endtask

// D3 and M1, M3, P5: evict X dirty, then touch X before the write-back
task case_evict_touch;
    reg [31:0] earlier;
    begin
        setup_pool(10, 2);
        fill_min = 1;
        fill_max = 3;
        start_after_reset;
        send_update(pool[0]);
        settle(20000);
        send_update(pool[2]);
        send_update(pool[4]);
        send_update(pool[6]);
        settle(20000);
        hold_writebacks = 1'b1;
        earlier = refills_victim;
        send_update(pool[8]);
        send(pool[0], `KIND_NEW, 0, 0, 32'd101, 32'd5);
        send_update(pool[0]);
        settle(20000);
        send_update(pool[1]);
        send_update(pool[3]);
        send_update(pool[5]);
        send_update(pool[7]);
        settle(20000);
        send_update(pool[9]);
        send_update(pool[1]);
        settle(20000);
        expect_at_least(refills_victim - earlier, 2, "refills from the victim buffer");
        hold_writebacks = 1'b0;
        finish_checks;
    end
endtask

// M2: X evicted dirty twice before the first write-back
task case_twice_evicted;
    begin
        setup_pool(5, 1);
        fill_min = 1;
        fill_max = 5;
        start_after_reset;
        send_update(pool[0]);
        settle(20000);
        read(pool[1]);
        read(pool[2]);
        read(pool[3]);
        settle(20000);
        hold_writebacks = 1'b1;
        read(pool[4]);
        settle(20000);
        send_update(pool[0]);
        settle(20000);
        read(pool[2]);
        read(pool[3]);
        read(pool[4]);
        read(pool[1]);
        settle(20000);
        send_update(pool[0]);
        settle(20000);
        expect_at_least(victim_tail - victim_head, 2, "copies of X waiting in the victim buffer");
        expect_at_least(refills_victim, 2, "refills from the victim buffer");
        hold_writebacks = 1'b0;
        finish_checks;
    end
endtask

// four misses fill every way of a set, then a fifth series of that set
task case_set_full;
    reg [31:0] stalls;
    begin
        setup_pool(7, 1);
        pool[6][7:0] = pool[6][7:0] + 8'd1;
        start_after_reset;
        hold_fills = 1'b1;
        send_update(pool[0]);
        send_update(pool[1]);
        send_update(pool[2]);
        send_update(pool[3]);
        send_update(pool[4]);
        send_update(pool[6]);
        cycles(400);
        if (misses_seen != 4)
            fail("fifth miss to a set with every way pending");
        if (ops_accepted != 5)
            fail("operation behind the stalled head accepted");
        reg_read(6'h0C, stalls);
        expect_at_least(stalls, 100, "STALL_CYCLES with every way pending");
        hold_fills = 1'b0;
        settle(20000);
        send_update(pool[5]);
        send_update(pool[0]);
        finish_checks;
    end
endtask

// M8, M9: a park queue fills, the head stalls and the refill still lands
task case_park_full;
    reg [31:0] value;
    integer k;
    begin
        setup_pool(4, 2);
        start_after_reset;
        hold_fills = 1'b1;
        for (k = 0; k < 6; k = k + 1)
            send_update(pool[0]);
        send_update(pool[1]);
        cycles(400);
        reg_read(6'h0A, value);
        if (value != 4)
            fail("park queue does not hold exactly 4 operations");
        reg_read(6'h0C, value);
        expect_at_least(value, 100, "STALL_CYCLES with a full park queue");
        if (ops_accepted != 5)
            fail("operation behind the stalled head accepted");
        hold_fills = 1'b0;
        settle(20000);
        finish_checks;
    end
endtask

// M7, P2: the second operation of a cold series arrives k cycles after its refill
task case_fill_window;
    integer k;
    begin
        setup_pool(32, 32);
        op_pct = 100;
        fill_min = 0;
        fill_max = 0;
        start_after_reset;
        for (k = 0; k < 16; k = k + 1) begin
            hold_fills = 1'b1;
            send_update(pool[k]);
            wait_miss(pool[k]);
            cycles(3);
            hold_fills = 1'b0;
            cycles(k);
            send_update(pool[k]);
            send_update(pool[k]);
            settle(20000);
        end
        for (k = 16; k < 32; k = k + 1) begin
            send_update(pool[k]);
            cycles(k - 16);
            send_update(pool[k]);
            settle(20000);
        end
        finish_checks;
    end
endtask

// one update every 6 cycles to a cached series
task case_back_to_back;
    integer k, first, last, start_count;
    begin
        setup_pool(2, 2);
        op_pct = 100;
        delta_ready_pct = 100;
        start_after_reset;
        send_update(pool[0]);
        settle(20000);

        // latency of one hit on an idle unit, operation taken to delta taken,
        // the flag cycle included
        start_count = deltas_seen;
        send(pool[0], `KIND_NEW, 1, 0, 32'd150, 32'd9);
        while (ops_accepted == 1)
            @(negedge clk);
        first = cycle;
        while (deltas_seen == start_count)
            @(negedge clk);
        $display("  hit latency %0d cycles from operation to delta", cycle - first);
        if (cycle - first > 11)
            fail("hit latency above 11 cycles");
        settle(20000);

        start_count = ops_accepted;
        for (k = 0; k < 200; k = k + 1)
            send(pool[0], k % 2 ? `KIND_DELETE : `KIND_NEW, k % 4 / 2, 0, 32'd100 + k % 7, 32'd1 + k % 5);
        first = -1;
        last = -1;
        while (ops_accepted < start_count + 200) begin
            @(negedge clk);
            if (first < 0 && ops_accepted > start_count)
                first = cycle;
        end
        last = cycle;
        $display("  200 updates of one series accepted in %0d cycles, %0d deltas", last - first,
                 expect_tail[0]);
        if (last - first > 6 * 199 + 2)
            fail("back-to-back updates slower than one per 6 cycles");
        finish_checks;
    end
endtask

// snapshot rules, P6, a snapshot end under another epoch and a read after a gap
task case_snapshot;
    begin
        setup_pool(4, 4);
        start_after_reset;
        hold_fills = 1'b1;
        send(pool[0], `KIND_SNAP_START, 0, 0, 0, 0);
        wait_miss(pool[0]);
        epoch = epoch + 1;
        send(pool[0], `KIND_NEW, 0, 0, 32'd100, 32'd4);
        send(pool[0], `KIND_SNAP_END, 0, 0, 0, 0);
        hold_fills = 1'b0;
        settle(20000);

        send(pool[1], `KIND_SNAP_START, 0, 0, 0, 0);
        send(pool[1], `KIND_NEW, 0, 0, 32'd100, 32'd4);
        send(pool[1], `KIND_NEW, 0, 1, 32'd99, 32'd4);
        send(pool[1], `KIND_NEW, 1, 0, 32'd101, 32'd2);
        send(pool[1], `KIND_SNAP_END, 0, 0, 0, 0);
        settle(20000);
        read(pool[1]);
        read(pool[0]);
        settle(20000);

        // a gap with no operation behind it makes the fresh series stale for a read
        epoch = epoch + 1;
        cycles(4);
        read(pool[1]);
        settle(20000);
        if (read_stale !== 1'b1)
            fail("book read not judged against the live epoch");

        send(pool[2], `KIND_SNAP_START, 0, 0, 0, 0);
        send(pool[2], `KIND_NEW, 1, 0, 32'd105, 32'd2);
        epoch = epoch + 1;
        send(pool[2], `KIND_SNAP_END, 0, 0, 0, 0);
        send(pool[2], `KIND_SNAP_END, 0, 0, 0, 0);
        send(pool[3], `KIND_CLEAR, 0, 0, 0, 0);
        settle(20000);
        read(pool[1]);
        read(pool[2]);
        settle(20000);
        finish_checks;
    end
endtask

// Parked operations take U at their replay, which is after the refill is
// released, so their deltas get that floor in place of the time they were taken.
task raise_taken(input [15:0] series, input [29:0] floor);
    integer k, index;
    begin
        index = pool_index(series);
        for (k = expect_head[index]; k < expect_tail[index]; k = k + 1)
            if (expect_taken[256*index + k % 256] < floor)
                expect_taken[256*index + k % 256] = floor;
        if (last_delta_valid[index] && last_delta_low[index] < floor)
            last_delta_low[index] = floor;
        if (read_outstanding && read_target == series) begin
            read_clock_low = floor;
            if (!read_updated_none && read_updated_low < floor)
                read_updated_low = floor;
        end
    end
endtask

// R8, R9: X builds deltas units apart while it is evicted to the victim buffer
// twice, written back and refilled from the backing store, then misses with an
// update, a read and a second update parked while U advances
task case_refill_age;
    reg [29:0] released;
    begin
        setup_pool(5, 1);
        fill_min = 1;
        fill_max = 5;
        start_after_reset;
        send(pool[0], `KIND_NEW, 0, 0, 32'd100, 32'd1);
        settle(20000);
        read(pool[1]);
        read(pool[2]);
        read(pool[3]);
        settle(20000);

        // first eviction, held in the victim buffer
        hold_writebacks = 1'b1;
        cycles(400);
        read(pool[4]);
        settle(20000);
        cycles(400);
        send(pool[0], `KIND_NEW, 0, 0, 32'd101, 32'd1);
        settle(20000);
        expect_at_least(refills_victim, 1, "refills from the victim buffer");

        // second eviction, two copies of X waiting
        cycles(400);
        read(pool[2]);
        read(pool[3]);
        read(pool[4]);
        read(pool[1]);
        settle(20000);
        expect_at_least(victim_tail - victim_head, 2, "copies of X waiting in the victim buffer");
        cycles(400);
        send(pool[0], `KIND_NEW, 0, 0, 32'd102, 32'd1);
        settle(20000);
        expect_at_least(refills_victim, 2, "refills from the victim buffer");
        hold_writebacks = 1'b0;

        // written back, then refilled from the backing store
        read(pool[2]);
        read(pool[3]);
        read(pool[4]);
        read(pool[1]);
        settle(20000);
        cycles(600);
        send(pool[0], `KIND_NEW, 0, 0, 32'd103, 32'd1);
        settle(20000);
        expect_at_least(refills_backing, 1, "refills from the backing store");

        // update, read and update parked on one refill
        read(pool[2]);
        read(pool[3]);
        read(pool[4]);
        read(pool[1]);
        settle(20000);
        cycles(600);
        hold_fills = 1'b1;
        send(pool[0], `KIND_NEW, 0, 0, 32'd104, 32'd1);
        wait_miss(pool[0]);
        read(pool[0]);
        send(pool[0], `KIND_NEW, 0, 0, 32'd105, 32'd1);
        cycles(400);
        released = u_low;
        hold_fills = 1'b0;
        raise_taken(pool[0], released);
        settle(20000);
        if (read_clock_low != released)
            fail("directed case missed its point: read not parked on the refill");
        finish_checks;
    end
endtask

// random stream, with a reset in mid traffic when reset_at is set
task case_random;
    integer saved_rate;
    begin
        setup_pool(pool_count, sets_used);
        start_after_reset;
        random_stream = 1'b1;
        if (reset_at > 0) begin
            cycles(reset_at);
            rst = 1'b1;
            cycles(3);
            random_stream = 1'b0;
            script_head = script_tail;
            read_head = read_tail;
            read_outstanding = 1'b0;
            read_deferred = 1'b0;
            generated = 0;
            cycles(2);
            rst = 1'b0;
            saved_rate = op_pct;
            op_pct = 100;
            random_stream = 1'b1;
            cycles(100);
            read(pool[0]);
            cycles(500);
            op_pct = saved_rate;
            if (first_ready != 513 || first_accept != 513)
                fail("operation not taken in the first cycle after the clear");
            $display("  first operation taken %0d cycles after the reset ended", first_accept);
        end
        finish_checks;
    end
endtask

// U moved on by units at a falling edge, as if that time had passed. A quiet jump moves the cursor
// and the era bits with U, so that no sweep falls due and R stays.
task jump_clock(input [29:0] units, input quiet);
    reg [63:0] count_from, count_to;
    begin
        @(negedge clk);
        count_from = u_high;
        count_to = count_from + units;
        dut.update_clock = model_clock_plus(dut.update_clock, units);
        clock_base = clock_base + units;
        if (quiet) begin
            dut.sweep_cursor = cursor_of(count_to);
            dut.era_bits_seen = wrapped(count_to) >> 27;
            sweep_extra = sweep_extra - ($signed(sweep_steps(count_to)) - $signed(sweep_steps(count_from)));
            era_extra = era_extra - ($signed(era_advances(count_to)) - $signed(era_advances(count_from)));
        end
        @(negedge clk);
    end
endtask

// the cursor set back, so that sweeps of the ways from way on fall due
task sweep_from(input [9:0] way);
    begin
        @(negedge clk);
        sweep_extra = sweep_extra + ((dut.sweep_cursor - way) & 10'h3FF);
        dut.sweep_cursor = way;
    end
endtask

// wait for the sweep to catch up with U[26:17]
task sweeps_done;
    integer waited;
    begin
        waited = 0;
        while (dut.sweep_cursor != dut.update_clock[26:17] && waited < 40000) begin
            @(negedge clk);
            waited = waited + 1;
        end
        if (waited >= 40000)
            fail("sweep did not catch up with U");
        cycles(20);
    end
endtask

function [575:0] with_updated(input [575:0] record, input [29:0] value);
    reg [63:0] spare;
    begin
        spare = model_spare(record);
        spare[63:34] = value;
        with_updated = model_with_spare(record, spare);
    end
endfunction

// a book read whose updated must be exactly want
task expect_updated(input [15:0] series, input [29:0] want);
    begin
        settle(20000);
        expect_copy = 1'b1;
        expect_copy_updated = want;
        read(series);
        settle(20000);
        if (expect_copy)
            fail("directed case missed its point: no book read for the updated check");
    end
endtask

task expect_counter(input [5:0] address, input [31:0] want, input [8*24-1:0] name);
    reg [31:0] value;
    begin
        reg_read(address, value);
        if (value !== want) begin
            fail("directed case missed its point");
            $display("  %0s %0d, want %0d", name, value, want);
        end
    end
endtask

// A record in the backing store with a value of updated, handed over with fill_current. A value that
// is kept, or that is 65,535 units old, is where the age of the series' first delta counts from.
task preset(input integer index, input [63:0] last, input current, input counts);
    begin
        backing[index] = with_updated(model_empty(pool[index]), last == 64'd0 ? 30'd0 : wrapped(last));
        backing_written[index] = 1'b1;
        backing_current[index] = current;
        if (counts) begin
            previous_valid[index] = 1'b1;
            previous_taken[index] = last;
            previous_sent[index] = last;
        end
    end
endtask

// a sweep of a valid, an invalid and a pending way: in set 60 A dirty and old, B dirty and young, C
// pending on its refill and one way invalid, in set 97 D clean and old and E clean and empty. The
// sweep clears A and D, keeps B, drops C, whose old record then passes the refill check, and leaves
// the dirty bits, so A leaves dirty with updated zero and D is dropped clean.
task case_sweep_ways;
    reg [63:0] stamp;
    reg [31:0] sweeps_before, clean_before;
    integer v, found;
    begin
        updated_free = 1'b1;
        setup_pool(10, 2);
        start_after_reset;
        preset(1, u_high, 1'b1, 1'b0);
        send(pool[0], `KIND_SNAP_START, 0, 0, 0, 0);
        settle(20000);
        read(pool[1]);
        settle(20000);
        read(pool[3]);
        settle(20000);

        // U on to cursor 392, past set 97, then B young and C held on its refill
        jump_clock((392 << 17) + 5000 - u_high, 1'b1);
        send(pool[2], `KIND_SNAP_START, 0, 0, 0, 0);
        settle(20000);
        stamp = u_high;
        preset(4, 64'd1, 1'b1, 1'b1);
        hold_fills = 1'b1;
        send(pool[4], `KIND_SNAP_START, 0, 0, 0, 0);
        wait_miss(pool[4]);
        cycles(20);
        reg_read(6'h13, sweeps_before);
        sweep_from(10'd240);
        sweeps_done;
        expect_counter(6'h13, sweeps_before + 152, "SWEEPS");
        expect_counter(6'h14, 2, "SWEEP_CLEARED");
        expect_counter(6'h15, 0, "REFILL_CLEARED");
        hold_fills = 1'b0;
        settle(20000);
        expect_counter(6'h15, 1, "REFILL_CLEARED");

        // F and G push A out of set 60, and H, I and J push D out of set 97
        reg_read(6'h11, clean_before);
        send(pool[6], `KIND_SNAP_START, 0, 0, 0, 0);
        send(pool[8], `KIND_SNAP_START, 0, 0, 0, 0);
        send(pool[5], `KIND_SNAP_START, 0, 0, 0, 0);
        send(pool[7], `KIND_SNAP_START, 0, 0, 0, 0);
        send(pool[9], `KIND_SNAP_START, 0, 0, 0, 0);
        settle(20000);
        found = 0;
        for (v = 0; v < victim_tail; v = v + 1)
            if (victim_series[v % 1024] == pool[0]) begin
                found = found + 1;
                if (model_spare(victim_record[v % 1024]) >> 34 != 64'd0)
                    fail("swept record left dirty with its old updated");
            end
        if (found != 1)
            fail("directed case missed its point: A not evicted dirty once");
        expect_counter(6'h11, clean_before + 1, "CLEAN_EVICTIONS");

        expect_updated(pool[0], 30'd0);
        expect_updated(pool[2], wrapped(stamp));
        expect_updated(pool[4], wrapped(stamp));
        expect_updated(pool[1], 30'd0);
        expect_updated(pool[3], 30'd0);
        sweep_cleared_want = 2;
        refill_cleared_want = 2;
        finish_checks;
    end
endtask

// sweeps 65,536, 65,535 and 65,534 units after a delta, of three sets in one run of the cursor, then
// the same with the deltas just below the wrap of U and the sweeps after it
task case_sweep_edge;
    reg [63:0] target;
    integer round, k;
    begin
        updated_free = 1'b1;
        pool_count = 6;
        for (k = 0; k < 6; k = k + 1)
            pool[k] = {8'd17 + k[7:0] * 8'd31, k < 3 ? 8'd22 + k[7:0] : 8'd250 + k[7:0]};
        start_after_reset;
        for (round = 0; round < 2; round = round + 1) begin
            target = round == 0 ? (100 << 17) + 5000 : WRAP + 3000;
            jump_clock(target - 65536 - u_high, 1'b1);
            for (k = 0; k < 3; k = k + 1) begin
                send(pool[3 * round + k], `KIND_SNAP_START, 0, 0, 0, 0);
                settle(20000);
                if (k < 2)
                    jump_clock(30'd1, 1'b1);
            end
            jump_clock(30'd65534, 1'b1);
            if (u_high != target)
                fail("directed case missed its point: U not at the target");
            sweep_from(round == 0 ? 10'd88 : 10'd1012);
            sweeps_done;
            expect_updated(pool[3 * round], 30'd0);
            expect_updated(pool[3 * round + 1], 30'd0);
            expect_updated(pool[3 * round + 2], wrapped(target - 65534));
            for (k = 0; k < 3; k = k + 1)
                send(pool[3 * round + k], `KIND_SNAP_START, 0, 0, 0, 0);
            settle(20000);
        end
        sweep_cleared_want = 4;
        refill_cleared_want = 0;
        finish_checks;
    end
endtask

// the refill check on values 65,534 and 65,535 units old with fill_current 1, a young value and zero
// with fill_current 0, and the first two again across the wrap of U
task case_refill_check;
    reg [63:0] now;
    integer k;
    begin
        updated_free = 1'b1;
        setup_pool(6, 6);
        start_after_reset;
        jump_clock((3 << 17) + 200000 - u_high, 1'b1);
        now = u_high;
        preset(0, now - 65534, 1'b1, 1'b1);
        preset(1, now - 65535, 1'b1, 1'b1);
        preset(2, now - 10, 1'b0, 1'b0);
        preset(3, 64'd0, 1'b0, 1'b0);
        expect_updated(pool[0], wrapped(now - 65534));
        expect_updated(pool[1], 30'd0);
        expect_updated(pool[2], 30'd0);
        expect_updated(pool[3], 30'd0);
        for (k = 0; k < 4; k = k + 1)
            send(pool[k], `KIND_SNAP_START, 0, 0, 0, 0);
        settle(20000);

        jump_clock(WRAP + 100 - u_high, 1'b1);
        now = u_high;
        preset(4, now - 65534, 1'b1, 1'b1);
        preset(5, now - 65535, 1'b1, 1'b1);
        expect_updated(pool[4], wrapped(now - 65534));
        expect_updated(pool[5], 30'd0);
        send(pool[4], `KIND_SNAP_START, 0, 0, 0, 0);
        send(pool[5], `KIND_SNAP_START, 0, 0, 0, 0);
        settle(20000);
        refill_cleared_want = 3;
        sweep_cleared_want = 0;
        finish_checks;
    end
endtask

// sweeps that meet updates of their own series: after a jump that leaves every value old, the ways
// of set 60 and on to set 97 are swept while the series of set 60 take back-to-back updates, four
// times, then a random stream with jumps of U that make sweeps due among its updates
task case_sweep_meet;
    integer k, round;
    begin
        jumps_on = 1'b1;
        setup_pool(8, 2);
        op_pct = 100;
        start_after_reset;
        for (k = 0; k < 8; k = k + 1)
            send(pool[k], `KIND_SNAP_START, 0, 0, 0, 0);
        settle(20000);
        for (round = 0; round < 4; round = round + 1) begin
            jump_clock((392 << 17) + 5000 + (round << 20) - wrapped(u_high), 1'b1);
            for (k = 0; k < 12; k = k + 1)
                send(pool[2 * (k % 4)], `KIND_NEW, k % 2, 0, 32'd100 + k, 32'd1 + round);
            sweep_from(10'd240);
            settle(20000);
            sweeps_done;
        end
        jump_period = 400;
        random_stream = 1'b1;
        sweep_cleared_want = -1;
        refill_cleared_want = -2;
        finish_checks;
        $display("  %0d jumps of U among the random stream", jumps_made);
        if (jumps_made == 0)
            fail("directed case missed its point: no jump among the stream");
    end
endtask

// a commit held by a full delta output while U advances 2^17 times: the void pass then clears every
// value in the cache, the cursor takes U[26:17], and W, whose refill arrives once the pass has swept
// its set, is loaded with updated zero although its value is young
task case_void_pass;
    reg [31:0] sweeps_before, value;
    reg [63:0] count_before;
    integer k, busy_seen, waited;
    begin
        updated_free = 1'b1;
        setup_pool(6, 6);
        pool[5][7:0] = 8'd0;
        start_after_reset;
        for (k = 0; k < 5; k = k + 1)
            send(pool[k], `KIND_SNAP_START, 0, 0, 0, 0);
        settle(20000);
        hold_fills = 1'b1;
        send(pool[5], `KIND_SNAP_START, 0, 0, 0, 0);
        wait_miss(pool[5]);
        reg_read(6'h13, sweeps_before);
        count_before = u_high;

        // the delta output full, the second update held in its commit while U advances
        delta_ready_pct = 0;
        cycles(20);
        send(pool[0], `KIND_SNAP_START, 0, 0, 0, 0);
        send(pool[1], `KIND_SNAP_START, 0, 0, 0, 0);
        cycles(200);
        tick_cycles = 2;
        while (u_low < count_before + 131072 + 16)
            cycles(1000);
        tick_cycles = 0;
        cycles(20);
        preset(5, u_high, 1'b1, 1'b0);
        delta_ready_pct = 100;

        // W's refill let go once the pass is a hundred ways in
        busy_seen = 0;
        waited = 0;
        value = sweeps_before;
        while (value < sweeps_before + 100 && waited < 2000) begin
            reg_read(6'h02, value);
            if (value[20])
                busy_seen = busy_seen + 1;
            reg_read(6'h13, value);
            waited = waited + 1;
        end
        hold_fills = 1'b0;
        reg_read(6'h02, value);
        if (busy_seen == 0 || !value[20])
            fail("directed case missed its point: W's refill not let go during the void pass");
        settle(50000);
        reg_read(6'h02, value);
        if (value[20] || value[9:0] !== cursor_of(u_high))
            fail("void pass still shown in AGE_SWEEP, or the cursor not at U[26:17] after it");
        expect_counter(6'h13, sweeps_before + 1024, "SWEEPS");
        sweep_extra = sweep_extra + 1024 - ($signed(sweep_steps(u_high)) - $signed(sweep_steps(count_before)));
        for (k = 2; k < 5; k = k + 1)
            expect_updated(pool[k], 30'd0);
        expect_updated(pool[5], wrapped(u_high));
        for (k = 0; k < 6; k = k + 1)
            send(pool[k], `KIND_NEW, 0, 0, 32'd200 + k, 32'd1);
        settle(20000);
        sweep_cleared_want = -1;
        refill_cleared_want = -2;
        finish_checks;
    end
endtask

// a dirty victim held in the miss request register takes the era of its eviction and expires there:
// current after one advance of R while it waits, 3 after the second. The jumps move the cursor with U,
// so that no sweep falls due, and leave the era bits behind, so that R advances once for each.
task case_victim_note;
    reg [1:0] evicted_in;
    reg [2:0] bits_before;
    integer k, waited;
    begin
        updated_free = 1'b1;
        setup_pool(5, 1);
        start_after_reset;
        for (k = 0; k < 4; k = k + 1)
            send_update(pool[k]);
        settle(20000);
        miss_ready_low = 1'b1;
        send_update(pool[4]);
        waited = 0;
        while (!miss_valid && waited < 2000) begin
            @(negedge clk);
            waited = waited + 1;
        end
        if (!miss_valid || !miss_victim_dirty)
            fail("directed case missed its point: no dirty victim waiting in the miss request");
        evicted_in = dut.era;
        if (miss_victim_note !== evicted_in)
            fail("victim note is not the era of its eviction");
        for (k = 0; k < 2; k = k + 1) begin
            bits_before = dut.era_bits_seen;
            jump_clock(30'd134217728 - {3'd0, dut.update_clock[26:0]} + 30'd16, 1'b1);
            dut.era_bits_seen = bits_before;
            era_extra = era_extra + 1;
            cycles(40);
            if (k == 0 && miss_victim_note !== evicted_in)
                fail("victim note changed at the first advance of R");
        end
        if (dut.era == evicted_in || miss_victim_note !== 2'd3)
            fail("victim note not expired after two advances of R");
        miss_ready_low = 1'b0;
        settle(50000);
        refill_cleared_want = -1;
        finish_checks;
    end
endtask

task run_scenario;
    begin
        if (case_name == "evict_touch")
            case_evict_touch;
        else if (case_name == "twice_evicted")
            case_twice_evicted;
        else if (case_name == "set_full")
            case_set_full;
        else if (case_name == "park_full")
            case_park_full;
        else if (case_name == "fill_window")
            case_fill_window;
        else if (case_name == "back_to_back")
            case_back_to_back;
        else if (case_name == "snapshot")
            case_snapshot;
        else if (case_name == "refill_age")
            case_refill_age;
        else if (case_name == "sweep_ways")
            case_sweep_ways;
        else if (case_name == "sweep_edge")
            case_sweep_edge;
        else if (case_name == "refill_check")
            case_refill_check;
        else if (case_name == "sweep_meet")
            case_sweep_meet;
        else if (case_name == "void_pass")
            case_void_pass;
        else if (case_name == "victim_note")
            case_victim_note;
        else if (case_name == "random")
            case_random;
        else
            fail("unknown case");
    end
endtask
