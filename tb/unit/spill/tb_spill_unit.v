`timescale 1ps/1ps

module tb_spill_unit;

    // run options
    integer seed = 1;
    integer first_seed = 1;
    integer phase = 4167;
    integer misses = 2000;
    integer resets = 4;
    integer core_resets = 1;
    integer dirty_percent = 60;
    integer fill_stall_percent = 30;
    integer gap = 0;
    integer coverage = 1;
    integer pool = 48;
    integer repeat_percent = 25;
    integer steady = 0;

    initial begin
        if ($value$plusargs("seed=%d", seed)) ;
        if ($value$plusargs("seed=%d", first_seed)) ;
        if ($value$plusargs("phase=%d", phase)) ;
        if ($value$plusargs("misses=%d", misses)) ;
        if ($value$plusargs("resets=%d", resets)) ;
        if ($value$plusargs("core_resets=%d", core_resets)) ;
        if ($value$plusargs("dirty=%d", dirty_percent)) ;
        if ($value$plusargs("fill_stall=%d", fill_stall_percent)) ;
        if ($value$plusargs("gap=%d", gap)) ;
        if ($value$plusargs("coverage=%d", coverage)) ;
        if ($value$plusargs("pool=%d", pool)) ;
        if ($value$plusargs("repeat=%d", repeat_percent)) ;
        if ($value$plusargs("steady=%d", steady)) ;
        #1 $display("tb_spill_unit seed %0d misses %0d resets %0d/%0d phase %0d ps board delays %0d/%0d ps",
                    first_seed, misses, resets, core_resets, phase, board.out_delay, board.in_delay);
    end

    // unrelated core and SRAM clocks
    reg clk_core = 1'b0;
    reg clk_sram = 1'b0;
    reg clk_sram_rd = 1'b0;

    initial begin
        #(2900);
        forever #(5714) clk_core = !clk_core;
    end
    initial forever begin
        #(3333) clk_sram = 1'b1;
        #(3334) clk_sram = 1'b0;
    end
    initial begin
        #(1);
        #(3332 + phase);
        forever begin
            clk_sram_rd = 1'b1;
            #(3334) clk_sram_rd = 1'b0;
            #(3333);
        end
    end

    reg core_rst = 1'b1;
    reg sram_rst = 1'b1;

    // unit
    reg          miss_valid = 1'b0;
    wire         miss_ready;
    reg  [2:0]   miss_mshr = 3'd0;
    reg  [15:0]  miss_series = 16'd0;
    reg          miss_victim_dirty = 1'b0;
    reg  [15:0]  miss_victim_series = 16'd0;
    reg  [575:0] miss_victim_record = 576'd0;
    wire         fill_valid;
    reg          fill_ready = 1'b0;
    wire [2:0]   fill_mshr;
    wire [575:0] fill_record;

    reg          reg_req = 1'b0;
    reg  [5:0]   reg_addr = 6'd0;
    wire [31:0]  reg_rdata;

    wire        sram_clk, sram_we_n, sram_ce_n, sram_oe_n, sram_adv_ld_n, sram_cke_n, sram_zz;
    wire [19:0] sram_a;
    wire [3:0]  sram_bw_n;
    wire [35:0] sram_dq_o, sram_dq_oe, sram_dq_i;

    spill_unit dut (
        .clk_core(clk_core), .core_rst(core_rst), .clk_sram(clk_sram), .sram_rst(sram_rst),
        .clk_sram_rd(clk_sram_rd), .era(2'd0),
        .miss_valid(miss_valid), .miss_ready(miss_ready), .miss_mshr(miss_mshr), .miss_series(miss_series),
        .miss_victim_dirty(miss_victim_dirty), .miss_victim_series(miss_victim_series),
        .miss_victim_record(miss_victim_record), .miss_victim_note(2'd0),
        .fill_valid(fill_valid), .fill_ready(fill_ready), .fill_mshr(fill_mshr), .fill_record(fill_record),
        .sram_clk(sram_clk), .sram_a(sram_a), .sram_dq_o(sram_dq_o), .sram_dq_oe(sram_dq_oe),
        .sram_dq_i(sram_dq_i), .sram_bw_n(sram_bw_n), .sram_we_n(sram_we_n), .sram_ce_n(sram_ce_n),
        .sram_oe_n(sram_oe_n), .sram_adv_ld_n(sram_adv_ld_n), .sram_cke_n(sram_cke_n), .sram_zz(sram_zz),
        .reg_req(reg_req), .reg_we(1'b0), .reg_addr(reg_addr), .reg_wdata(32'd0), .reg_rdata(reg_rdata)
    );

    sram_board board (
        .sram_clk(sram_clk), .sram_a(sram_a), .sram_dq_o(sram_dq_o), .sram_dq_oe(sram_dq_oe),
        .sram_dq_i(sram_dq_i), .sram_bw_n(sram_bw_n), .sram_we_n(sram_we_n), .sram_ce_n(sram_ce_n),
        .sram_oe_n(sram_oe_n), .sram_adv_ld_n(sram_adv_ld_n), .sram_cke_n(sram_cke_n), .sram_zz(sram_zz)
    );

    // behavioural cache, a few cached series out of a pool, and the newest record of each
    localparam POOL = 256;
    localparam CAPACITY = 10;
    localparam NOT_CACHED = 0, IN_FLIGHT = 1, CLEAN = 2, DIRTY = 3, EVICTING = 4;

    integer errors = 0;
    reg [15:0]  pool_series [0:POOL-1];
    reg [575:0] truth [0:POOL-1];
    integer     state [0:POOL-1];
    reg         backed [0:POOL-1];
    integer     mshr_index [0:7];
    reg [7:0]   mshr_busy = 8'd0;
    time        mshr_start [0:7];
    reg [7:0]   mshr_sram = 8'd0;
    reg [7:0]   mshr_backed = 8'd0;

    // refill latency from the miss transfer to the fill transfer, by source
    time    latency_max [0:2];
    time    latency_sum [0:2];
    integer latency_count [0:2];
    integer since_miss = 0;
    integer source;
    initial
        for (source = 0; source < 3; source = source + 1) begin
            latency_max[source] = 0;
            latency_sum[source] = 0;
            latency_count[source] = 0;
        end

    time    core_reset_time = 0;
    integer misses_sent = 0;
    integer misses_since_reset = 0;
    integer dirty_since_reset = 0;
    integer fills_checked = 0;
    integer empty_fills = 0;
    integer repeat_misses = 0;
    integer first_cycle_misses = 0;
    integer double_copies = 0;
    integer full_stalls = 0;
    integer first_stall_miss = -1;
    time    first_take = 0;
    time    last_take = 0;
    integer e;
    integer cached = 0;
    integer last_victim = -1;
    reg     stop_misses = 1'b0;
    reg     force_miss = 1'b0;
    reg     clearing_checked = 1'b0;

    integer i, pick, victim, tries, slot;

    function [575:0] tagged_record(input [15:0] series, input integer random_fill);
        integer w;
        begin
            for (w = 0; w < 16; w = w + 1)
                tagged_record[36*w +: 36] = random_fill ? {$random(seed), $random(seed)} : 36'd0;
            tagged_record[35:32] = series[11:8];
            tagged_record[71:68] = series[15:12];
        end
    endfunction

    task report(input [8*64-1:0] what);
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("%t tb: %0s", $time, what);
        end
    endtask

    task forget_all;
        begin
            for (i = 0; i < POOL; i = i + 1) begin
                truth[i] = tagged_record(pool_series[i], 0);
                state[i] = NOT_CACHED;
                backed[i] = 1'b0;
            end
            mshr_busy = 8'd0;
            cached = 0;
            last_victim = -1;
            misses_since_reset = 0;
            dirty_since_reset = 0;
        end
    endtask

    initial begin
        // distinct series, the low byte being the index
        for (i = 0; i < POOL; i = i + 1)
            pool_series[i] = {$random(seed), i[7:0]};
        // corner addresses, with index 255 taking the low byte that index 1 gives up
        pool_series[0] = 16'h0000;
        pool_series[1] = 16'hFFFF;
        pool_series[255][7:0] = 8'h01;
        forget_all;
    end

    // victim buffer entry lifetime, miss taken to completion taken
    time    entry_taken [0:31];
    time    lifetime_max = 0;
    always @(posedge clk_core)
        if (!core_rst) begin
            if (dut.engine.miss_take && dut.engine.miss_victim_dirty)
                entry_taken[dut.engine.vb_tail[4:0]] <= $time;
            if (dut.engine.done_take && $time - entry_taken[dut.engine.vb_head[4:0]] > lifetime_max)
                lifetime_max <= $time - entry_taken[dut.engine.vb_head[4:0]];
        end

    // time from each take to the next, by the refill source and victim of the first miss, whose
    // source is decided before the next miss can be taken
    time       class_sum [0:8];
    integer    class_count [0:8];
    reg [31:0] seen_sram = 32'd0;
    reg [31:0] seen_victim = 32'd0;
    time       previous_take = 0;
    integer    previous_victim = -1;
    integer    class_index;
    initial
        for (class_index = 0; class_index < 9; class_index = class_index + 1) begin
            class_sum[class_index] = 0;
            class_count[class_index] = 0;
        end

    // a copy from the victim buffer, from its hand-over to the refill
    integer copy_cycles = 0;
    integer copy_count = 0;
    integer copy_max = 0;
    integer copy_now = 0;
    always @(posedge clk_core)
        if (core_rst) begin
            copy_now <= 0;
        end else if (dut.engine.local_valid && !dut.engine.local_empty) begin
            copy_now <= copy_now + 1;
        end else if (copy_now > 0) begin
            copy_cycles <= copy_cycles + copy_now;
            copy_count <= copy_count + 1;
            if (copy_now > copy_max)
                copy_max <= copy_now;
            copy_now <= 0;
        end

    // DUT inputs change only through these, after the edge
    reg         m_valid = 1'b0;
    reg [2:0]   m_mshr = 3'd0;
    reg [15:0]  m_series = 16'd0;
    reg         m_dirty = 1'b0;
    reg [15:0]  m_victim_series = 16'd0;
    reg [575:0] m_victim_record = 576'd0;
    integer     m_index = 0;
    integer     m_victim = -1;
    reg         f_ready = 1'b0;

    always @(posedge clk_core) begin
        if (core_rst) begin
            forget_all;
            m_valid = 1'b0;
            previous_victim = -1;
        end else begin
            // miss taken at this edge
            if (m_valid && miss_ready) begin
                if (previous_victim >= 0) begin
                    class_index = 3 * (dut.engine.refill_sram_count != seen_sram ? 0 :
                                       dut.engine.refill_victim_count != seen_victim ? 1 : 2) + previous_victim;
                    class_sum[class_index] = class_sum[class_index] + ($time - previous_take);
                    class_count[class_index] = class_count[class_index] + 1;
                end
                seen_sram = dut.engine.refill_sram_count;
                seen_victim = dut.engine.refill_victim_count;
                previous_take = $time;
                previous_victim = m_victim < 0 ? 0 : m_dirty ? 2 : 1;
                m_valid = 1'b0;
                state[m_index] = IN_FLIGHT;
                mshr_busy[m_mshr] = 1'b1;
                mshr_index[m_mshr] = m_index;
                mshr_start[m_mshr] = $time;
                mshr_sram[m_mshr] = 1'b0;
                mshr_backed[m_mshr] = backed[m_index];
                since_miss = 0;
                if (misses_sent == 0)
                    first_take = $time;
                last_take = $time;
                misses_sent = misses_sent + 1;
                misses_since_reset = misses_since_reset + 1;
                if (m_index == last_victim)
                    repeat_misses = repeat_misses + 1;
                if (m_victim >= 0) begin
                    if (m_dirty)
                        for (e = 0; e < 32; e = e + 1)
                            if (dut.engine.vb_used[e] && dut.engine.vb_series[e] == pool_series[m_victim])
                                double_copies = double_copies + 1;
                    if (m_dirty) begin
                        backed[m_victim] = 1'b1;
                        dirty_since_reset = dirty_since_reset + 1;
                    end
                    state[m_victim] = NOT_CACHED;
                    cached = cached - 1;
                    last_victim = m_victim;
                end
            end

            if (m_valid && m_dirty && !miss_ready && dut.engine.vb_count == 6'd32) begin
                full_stalls = full_stalls + 1;
                if (first_stall_miss < 0)
                    first_stall_miss = misses_since_reset;
            end

            // refill landing at this edge
            if (fill_valid && f_ready) begin
                if (!mshr_busy[fill_mshr]) begin
                    report("fill for a miss entry that is not waiting");
                end else begin
                    pick = mshr_index[fill_mshr];
                    mshr_busy[fill_mshr] = 1'b0;
                    if (fill_record !== truth[pick]) begin
                        report("refill is not the newest record of its series");
                        $display("  series %h mshr %0d got %h want %h", pool_series[pick], fill_mshr, fill_record[143:0], truth[pick][143:0]);
                    end
                    if (!backed[pick])
                        empty_fills = empty_fills + 1;
                    source = !mshr_backed[fill_mshr] ? 2 : mshr_sram[fill_mshr] ? 0 : 1;
                    if ($time - mshr_start[fill_mshr] > latency_max[source])
                        latency_max[source] = $time - mshr_start[fill_mshr];
                    latency_sum[source] = latency_sum[source] + ($time - mshr_start[fill_mshr]);
                    latency_count[source] = latency_count[source] + 1;
                    fills_checked = fills_checked + 1;
                    cached = cached + 1;
                    // the operation that missed usually changes the record when it is replayed
                    if ({$random(seed)} % 100 < dirty_percent) begin
                        truth[pick] = tagged_record(pool_series[pick], 1);
                        state[pick] = DIRTY;
                    end else begin
                        state[pick] = CLEAN;
                    end
                end
            end

            // updates dirty some cached series
            if (($random(seed) & 7) == 0) begin
                pick = {$random(seed)} % pool;
                if (state[pick] == CLEAN || state[pick] == DIRTY)
                    if ({$random(seed)} % 100 < dirty_percent) begin
                        truth[pick] = tagged_record(pool_series[pick], 1);
                        state[pick] = DIRTY;
                    end
            end

            // next miss, sometimes for the series just evicted
            if (force_miss && m_valid)
                first_cycle_misses = first_cycle_misses + 1;
            since_miss = since_miss + 1;
            if (!m_valid && !stop_misses && misses_sent < misses && mshr_busy != 8'hFF
                && (force_miss || (since_miss >= gap && (steady != 0 || ($random(seed) & 3) == 0)))) begin
                pick = -1;
                if (last_victim >= 0 && state[last_victim] == NOT_CACHED && {$random(seed)} % 100 < repeat_percent)
                    pick = last_victim;
                for (tries = 0; tries < 8 && pick < 0; tries = tries + 1) begin
                    i = {$random(seed)} % pool;
                    if (state[i] == NOT_CACHED)
                        pick = i;
                end
                victim = -1;
                if (pick >= 0 && cached >= CAPACITY)
                    for (tries = 0; tries < 32 && victim < 0; tries = tries + 1) begin
                        i = {$random(seed)} % pool;
                        if (state[i] == CLEAN || state[i] == DIRTY)
                            victim = i;
                    end
                if (pick >= 0 && (cached < CAPACITY || victim >= 0)) begin
                    slot = 0;
                    while (mshr_busy[slot])
                        slot = slot + 1;
                    if (force_miss)
                        first_cycle_misses = first_cycle_misses + 1;
                    m_valid = 1'b1;
                    m_mshr = slot;
                    m_index = pick;
                    m_series = pool_series[pick];
                    m_victim = victim;
                    m_dirty = victim >= 0 && state[victim] == DIRTY;
                    m_victim_series = victim >= 0 ? pool_series[victim] : 16'd0;
                    m_victim_record = victim >= 0 ? truth[victim] : 576'd0;
                    if (victim >= 0)
                        state[victim] = EVICTING;
                end
            end
            force_miss = 1'b0;

            f_ready = ({$random(seed)} % 100) >= fill_stall_percent;
        end

        miss_valid <= m_valid;
        miss_mshr <= m_mshr;
        miss_series <= m_series;
        miss_victim_dirty <= m_dirty;
        miss_victim_series <= m_victim_series;
        miss_victim_record <= m_victim_record;
        fill_ready <= f_ready;
    end

    // the SRAM is read only for series written back since the core reset, apart from reads
    // already at the SRAM when the core reset came
    always @(board.memory.read_event) if ($time - core_reset_time > 100000) begin
        pick = -1;
        for (i = 0; i < POOL; i = i + 1)
            if (pool_series[i] == board.memory.read_event_address[19:4])
                pick = i;
        if (pick < 0 || !backed[pick])
            report("SRAM read of a series never written back");
        for (i = 0; i < 8; i = i + 1)
            if (mshr_busy[i] && mshr_index[i] == pick)
                mshr_sram[i] = 1'b1;
    end

    // register reads from a second process, one at a time
    reg [31:0] reg_value;
    task read_register(input [5:0] address);
        begin
            @(posedge clk_core) #1;
            reg_req = 1'b1;
            reg_addr = address;
            @(posedge clk_core) #1;
            reg_req = 1'b0;
            reg_value = reg_rdata;
        end
    endtask

    // after a core reset no miss is taken while the valid map clears
    integer clear_cycles = 0;
    always @(posedge clk_core) begin
        if (core_rst) begin
            clear_cycles <= 0;
            core_reset_time <= $time;
        end else if (dut.engine.valid_map_clearing) begin
            clear_cycles <= clear_cycles + 1;
            if (miss_ready)
                report("miss taken while the valid map clears");
        end
    end

    task check_clear;
        begin
            @(negedge core_rst);
            read_register(6'h00);
            if (!reg_value[10])
                report("STATUS does not show the valid map clearing");
            wait (!dut.engine.valid_map_clearing);
            if (clear_cycles < 505 || clear_cycles > 515) begin
                report("valid map clear took the wrong time");
                $display("  %0d cycles", clear_cycles);
            end
            clearing_checked = 1'b1;
        end
    endtask

    // resets spread over the run, each followed at once by a miss
    integer r, span;
    reg     resets_done = 1'b0;
    initial begin
        #(300000);
        @(posedge clk_sram) #1 sram_rst = 1'b0;
        #(40000);
        fork
            check_clear;
            @(posedge clk_core) #1 core_rst = 1'b0;
        join
        span = misses * 250000 / (resets + core_resets + 1);
        // core resets first, so the counters read at the end cover the SRAM resets
        for (r = 0; r < resets + core_resets; r = r + 1) begin
            #(span / 2 + {$random(seed)} % span);
            if (r >= core_resets) begin
                @(posedge clk_sram) #1 sram_rst = 1'b1;
                repeat (1 + {$random(seed)} % 12) @(posedge clk_sram);
                #1 sram_rst = 1'b0;
                @(negedge clk_core) force_miss = 1'b1;
            end else begin
                @(posedge clk_core) #1 core_rst = 1'b1;
                repeat (1 + {$random(seed)} % 6) @(posedge clk_core);
                fork
                    check_clear;
                    begin
                        #1 core_rst = 1'b0;
                        @(negedge clk_core) force_miss = 1'b1;
                    end
                join
            end
        end
        resets_done = 1'b1;
    end

    // drain, then check what landed in the SRAM and the counters
    integer k;
    reg [575:0] stored;
    reg [31:0]  count_sram, count_victim, count_empty, count_writebacks, count_reissued, count_high;
    initial begin
        wait (resets_done && misses_sent >= misses);
        stop_misses = 1'b1;
        wait (mshr_busy == 8'd0 && !m_valid);
        read_register(6'h00);
        while (reg_value[5:0] != 6'd0)
            read_register(6'h00);
        read_register(6'h08); count_sram = reg_value;
        read_register(6'h09); count_victim = reg_value;
        read_register(6'h0A); count_empty = reg_value;
        read_register(6'h0B); count_writebacks = reg_value;
        read_register(6'h0C); count_high = reg_value;
        read_register(6'h0D); count_reissued = reg_value;

        for (i = 0; i < POOL; i = i + 1)
            if (backed[i] && state[i] != DIRTY) begin
                for (k = 0; k < 16; k = k + 1)
                    stored[36*k +: 36] = board.memory.mem[{pool_series[i], k[3:0]}];
                if (stored !== truth[i]) begin
                    report("write-back did not land");
                    $display("  series %h", pool_series[i]);
                end
            end

        $display("misses %0d, refills checked %0d, empty %0d, repeat misses of a victim %0d, first-cycle misses %0d",
                 misses_sent, fills_checked, empty_fills, repeat_misses, first_cycle_misses);
        $display("since the last core reset: misses %0d, dirty victims %0d", misses_since_reset, dirty_since_reset);
        $display("victims with an older copy still buffered %0d, cycles stalled on a full victim buffer %0d from miss %0d",
                 double_copies, full_stalls, first_stall_miss);
        if (misses_sent > 1)
            $display("misses taken every %0d ps on average, victim buffer entries live at most %0d ns",
                     (last_take - first_take) / (misses_sent - 1), lifetime_max / 1000);
        $display("counters: refill sram %0d victim %0d empty %0d, write-backs %0d, high water %0d, reissued %0d",
                 count_sram, count_victim, count_empty, count_writebacks, count_high, count_reissued);
        $display("sram reads %0d, writes %0d", board.memory.reads, board.memory.writes);
        if (copy_count > 0)
            $display("copies from the victim buffer %0d, %0d.%02d cycles each from hand-over to refill, %0d at most",
                     copy_count, copy_cycles / copy_count, copy_cycles * 100 / copy_count % 100, copy_max);
        for (class_index = 0; class_index < 9; class_index = class_index + 1)
            if (class_count[class_index] > 0)
                $display("next miss taken after a refill from %0s with %0s victim: %0d misses, mean %0d.%02d cycles",
                         class_index / 3 == 0 ? "sram  " : class_index / 3 == 1 ? "victim" : "empty ",
                         class_index % 3 == 0 ? "no   " : class_index % 3 == 1 ? "clean" : "dirty", class_count[class_index],
                         class_sum[class_index] / 11428 / class_count[class_index],
                         class_sum[class_index] * 100 / 11428 / class_count[class_index] % 100);
        for (source = 0; source < 3; source = source + 1)
            if (latency_count[source] > 0)
                $display("refill latency from %0s: %0d refills, mean %0d ns, max %0d ns",
                         source == 0 ? "sram  " : source == 1 ? "victim" : "empty ", latency_count[source],
                         latency_sum[source] / latency_count[source] / 1000, latency_max[source] / 1000);

        if (count_sram + count_victim + count_empty != misses_since_reset)
            report("refill counters do not add up to the misses");
        if (count_writebacks != dirty_since_reset)
            report("write-backs do not match the dirty victims");
        if (count_sram == 0 || count_victim == 0 || count_empty == 0)
            report("a refill source was never used");
        if (repeat_misses == 0)
            report("no miss for a series just evicted");
        if (coverage && (double_copies == 0 || full_stalls == 0))
            report("no second buffered copy of a series, or no stall on a full victim buffer");
        if (resets > 0 && count_reissued == 0)
            report("no request was reissued");
        if (resets + core_resets > 0 && first_cycle_misses == 0)
            report("no miss in the first cycle after a reset");
        if (core_resets > 0 && !clearing_checked)
            report("valid map clear not checked");
        if (fills_checked == 0)
            report("no refill checked");
        errors = errors + board.memory.errors;
        if (errors == 0)
            $display("PASS tb_spill_unit");
        else
            $display("FAIL tb_spill_unit: %0d errors", errors);
        $finish;
    end

    // watchdog
    integer cycles = 0;
    always @(posedge clk_core) begin
        cycles = cycles + 1;
        if (cycles > 100000 + misses * 200) begin
            report("time-out");
            $display("FAIL tb_spill_unit: time-out with %0d misses sent, busy entries %b", misses_sent, mshr_busy);
            $finish;
        end
    end

endmodule
