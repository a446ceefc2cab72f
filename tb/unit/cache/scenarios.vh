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
        else if (case_name == "random")
            case_random;
        else
            fail("unknown case");
    end
endtask
