`timescale 1ps/1ps

module tb_spill_stress;

    // run options
    integer seed = 1;
    integer first_seed = 1;
    integer misses = 3000;
    integer pool = 24;
    integer capacity = 6;
    integer dirty_percent = 70;
    integer repeat_percent = 40;
    integer fill_stall_percent = 40;
    integer data_stall_percent = 30;
    integer done_delay = 40;
    integer clears = 6;
    integer keep_percent = 30;
    integer core_resets = 1;
    integer slow_phase = 1;
    integer command_stall_percent = 25;
    integer coverage = 0;

    initial begin
        if ($value$plusargs("seed=%d", seed)) ;
        if ($value$plusargs("seed=%d", first_seed)) ;
        if ($value$plusargs("misses=%d", misses)) ;
        if ($value$plusargs("pool=%d", pool)) ;
        if ($value$plusargs("capacity=%d", capacity)) ;
        if ($value$plusargs("dirty=%d", dirty_percent)) ;
        if ($value$plusargs("repeat=%d", repeat_percent)) ;
        if ($value$plusargs("fill_stall=%d", fill_stall_percent)) ;
        if ($value$plusargs("data_stall=%d", data_stall_percent)) ;
        if ($value$plusargs("done_delay=%d", done_delay)) ;
        if ($value$plusargs("clears=%d", clears)) ;
        if ($value$plusargs("keep=%d", keep_percent)) ;
        if ($value$plusargs("core_resets=%d", core_resets)) ;
        if ($value$plusargs("slow_phase=%d", slow_phase)) ;
        if ($value$plusargs("command_stall=%d", command_stall_percent)) ;
        if ($value$plusargs("coverage=%d", coverage)) ;
        if (capacity >= pool)
            capacity = pool - 1;
        #1 $display("tb_spill_stress seed %0d misses %0d pool %0d capacity %0d clears %0d core resets %0d",
                    first_seed, misses, pool, capacity, clears, core_resets);
    end

    reg clk = 1'b0;
    always #(5714) clk = !clk;

    reg          rst = 1'b1;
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
    reg          sram_down = 1'b0;
    wire         read_cmd_valid;
    reg          read_cmd_ready = 1'b0;
    wire [21:0]  read_cmd;
    wire         write_cmd_valid;
    reg          write_cmd_ready = 1'b0;
    wire [21:0]  write_cmd;
    wire         write_data_valid;
    reg          write_data_ready = 1'b0;
    wire [35:0]  write_data;
    reg          read_data_valid = 1'b0;
    wire         read_data_ready;
    reg  [77:0]  read_data = 78'd0;
    reg          write_done_valid = 1'b0;
    wire         write_done_ready;
    reg  [5:0]   write_done_tag = 6'd0;
    reg          reg_req = 1'b0;
    reg  [5:0]   reg_addr = 6'd0;
    wire [31:0]  reg_rdata;

    spill_engine dut (
        .clk(clk), .rst(rst), .era(2'd0),
        .miss_valid(miss_valid), .miss_ready(miss_ready), .miss_mshr(miss_mshr), .miss_series(miss_series),
        .miss_victim_dirty(miss_victim_dirty), .miss_victim_series(miss_victim_series),
        .miss_victim_record(miss_victim_record), .miss_victim_note(2'd0),
        .fill_valid(fill_valid), .fill_ready(fill_ready), .fill_mshr(fill_mshr), .fill_record(fill_record),
        .sram_down(sram_down),
        .read_cmd_valid(read_cmd_valid), .read_cmd_ready(read_cmd_ready), .read_cmd(read_cmd),
        .write_cmd_valid(write_cmd_valid), .write_cmd_ready(write_cmd_ready), .write_cmd(write_cmd),
        .write_data_valid(write_data_valid), .write_data_ready(write_data_ready), .write_data(write_data),
        .read_data_valid(read_data_valid), .read_data_ready(read_data_ready), .read_data(read_data),
        .write_done_valid(write_done_valid), .write_done_ready(write_done_ready), .write_done_tag(write_done_tag),
        .reg_req(reg_req), .reg_we(1'b0), .reg_addr(reg_addr), .reg_wdata(32'd0), .reg_rdata(reg_rdata)
    );

    integer errors = 0;

    task report(input [8*72-1:0] what);
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("%t tb: %0s", $time, what);
        end
    endtask

    // behavioural cache over a small pool, so that series are evicted and missed again often
    localparam POOL_MAX = 64;
    localparam NOT_CACHED = 0, IN_FLIGHT = 1, CLEAN = 2, DIRTY = 3;

    reg [15:0]  pool_series [0:POOL_MAX-1];
    reg [575:0] truth [0:POOL_MAX-1];
    integer     state [0:POOL_MAX-1];
    reg         backed [0:POOL_MAX-1];
    integer     buffered [0:POOL_MAX-1];
    reg [7:0]   mshr_busy = 8'd0;
    integer     mshr_index [0:7];
    integer     cached = 0;
    integer     last_victim = -1;

    function [575:0] tagged_record(input [15:0] series, input integer random_fill);
        integer w;
        begin
            for (w = 0; w < 16; w = w + 1)
                tagged_record[36*w +: 36] = random_fill ? {$random(seed), $random(seed)} : 36'd0;
            tagged_record[35:32] = series[11:8];
            tagged_record[71:68] = series[15:12];
        end
    endfunction

    integer i, k;

    function integer index_of(input [15:0] series);
        integer n;
        begin
            index_of = -1;
            for (n = 0; n < POOL_MAX; n = n + 1)
                if (n < pool && pool_series[n] == series)
                    index_of = n;
        end
    endfunction

    task forget_all;
        begin
            for (i = 0; i < POOL_MAX; i = i + 1) begin
                truth[i] = tagged_record(pool_series[i], 0);
                state[i] = NOT_CACHED;
                backed[i] = 1'b0;
                buffered[i] = 0;
            end
            mshr_busy = 8'd0;
            cached = 0;
            last_victim = -1;
        end
    endtask

    // SRAM side: FIFOs, one write burst at a time applied word by word, reads taken whole
    reg [5:0]   read_queue_tag [0:15];
    reg [15:0]  read_queue_series [0:15];
    integer     read_queue_head = 0, read_queue_tail = 0;
    reg [5:0]   write_queue_tag [0:15];
    reg [15:0]  write_queue_series [0:15];
    integer     write_queue_head = 0, write_queue_tail = 0;
    reg [35:0]  data_queue [0:31];
    integer     data_queue_head = 0, data_queue_tail = 0;
    reg [77:0]  return_queue [0:63];
    integer     return_queue_head = 0, return_queue_tail = 0;
    reg [5:0]   done_queue_tag [0:15];
    integer     done_queue_time [0:15];
    integer     done_queue_head = 0, done_queue_tail = 0;

    reg [35:0]  memory [0:POOL_MAX*16-1];
    reg         burst = 1'b0;
    integer     burst_word = 0;
    integer     burst_index = 0;
    reg [5:0]   burst_tag = 6'd0;
    reg [35:0]  burst_data [0:15];

    // victim buffer as the testbench sees it: series of the entries in allocation order
    integer     vb_model [0:63];
    integer     vb_head_model = 0, vb_tail_model = 0;

    // engine state that the testbench predicts
    reg         generation_model = 1'b0;
    reg         down_seen_model = 1'b1;
    integer     reads_out = 0;
    integer     writes_out = 0;
    integer     read_pairs = 0;
    integer     high_model = 0;
    integer     reissue_model = 0;
    integer     misses_since_reset = 0;
    integer     dirty_since_reset = 0;
    integer     done_since_reset = 0;

    // run state
    integer     cycle = 0;
    integer     last_progress = 0;
    integer     misses_sent = 0;
    integer     fills_checked = 0;
    integer     copies_of_freed = 0;
    integer     full_cycles = 0;
    integer     stale_dropped = 0;
    integer     clear_at = 0;
    integer     clear_length = 0;
    reg         clearing = 1'b0;
    reg         stop_misses = 1'b0;
    reg         core_reset_pending = 1'b0;
    integer     reset_cycles = 0;

    reg         m_valid = 1'b0;
    reg [2:0]   m_mshr = 3'd0;
    integer     m_index = 0;
    integer     m_victim = -1;
    reg         m_dirty = 1'b0;
    integer     gap = 0;
    integer     pick, victim, tries, slot, entries, in_flight;
    reg         done_now, taken_now;
    integer     same_cycle = 0;
    integer     stall_now = 0;
    integer     tail_blocked = 0;

    task flush_sram_side(input keep_old);
        begin
            read_queue_head = read_queue_tail;
            write_queue_head = write_queue_tail;
            data_queue_head = data_queue_tail;
            burst = 1'b0;
            if (!keep_old) begin
                return_queue_head = return_queue_tail;
                done_queue_head = done_queue_tail;
            end
        end
    endtask

    initial begin
        for (i = 0; i < POOL_MAX; i = i + 1)
            pool_series[i] = {$random(seed), i[5:0]};
        pool_series[0] = 16'h0000;
        pool_series[1] = 16'hFFC1;
        for (i = 0; i < POOL_MAX * 16; i = i + 1)
            memory[i] = 36'd0;
        for (i = 0; i < 64; i = i + 1)
            return_queue[i] = 78'd0;
        for (i = 0; i < 16; i = i + 1)
            done_queue_tag[i] = 6'd0;
        forget_all;
    end

    always @(posedge clk) begin
        cycle = cycle + 1;

        if (rst) begin
            generation_model = 1'b0;
            down_seen_model = 1'b1;
        end else begin
            // miss taken at this edge, judged against the buffer before this edge's completion
            if (miss_valid && miss_ready) begin
                last_progress = cycle;
                m_valid = 1'b0;
                state[m_index] = IN_FLIGHT;
                mshr_busy[m_mshr] = 1'b1;
                mshr_index[m_mshr] = m_index;
                misses_sent = misses_sent + 1;
                misses_since_reset = misses_since_reset + 1;
                if (m_victim >= 0) begin
                    if (m_dirty) begin
                        backed[m_victim] = 1'b1;
                        buffered[m_victim] = buffered[m_victim] + 1;
                        vb_model[vb_tail_model % 64] = m_victim;
                        vb_tail_model = vb_tail_model + 1;
                        dirty_since_reset = dirty_since_reset + 1;
                    end
                    state[m_victim] = NOT_CACHED;
                    cached = cached - 1;
                    last_victim = m_victim;
                end
            end

            // refill taken at this edge
            if (fill_valid && fill_ready) begin
                last_progress = cycle;
                if (!mshr_busy[fill_mshr]) begin
                    report("refill for a miss entry that is not waiting");
                end else begin
                    pick = mshr_index[fill_mshr];
                    mshr_busy[fill_mshr] = 1'b0;
                    fills_checked = fills_checked + 1;
                    if (fill_record !== truth[pick]) begin
                        report("refill is not the newest record of its series");
                        $display("  series %h entry %0d got %h want %h", pool_series[pick], fill_mshr,
                                 fill_record[143:0], truth[pick][143:0]);
                    end
                    cached = cached + 1;
                    if ({$random(seed)} % 100 < dirty_percent) begin
                        truth[pick] = tagged_record(pool_series[pick], 1);
                        state[pick] = DIRTY;
                    end else begin
                        state[pick] = CLEAN;
                    end
                end
            end

            // SRAM side transfers
            if (read_cmd_valid && read_cmd_ready) begin
                read_queue_tag[read_queue_tail % 16] = read_cmd[21:16];
                read_queue_series[read_queue_tail % 16] = read_cmd[15:0];
                read_queue_tail = read_queue_tail + 1;
                reads_out = reads_out + 1;
                pick = index_of(read_cmd[15:0]);
                if (pick < 0 || !backed[pick])
                    report("SRAM read of a series never written back");
                else if (buffered[pick] > 0)
                    report("SRAM read of a series whose record waits in the victim buffer");
            end
            if (write_cmd_valid && write_cmd_ready) begin
                write_queue_tag[write_queue_tail % 16] = write_cmd[21:16];
                write_queue_series[write_queue_tail % 16] = write_cmd[15:0];
                write_queue_tail = write_queue_tail + 1;
                writes_out = writes_out + 1;
            end
            if (write_data_valid && write_data_ready) begin
                data_queue[data_queue_tail % 32] = write_data;
                data_queue_tail = data_queue_tail + 1;
                if (data_queue_tail - data_queue_head > 32)
                    report("write data FIFO overflow");
            end
            if (read_data_valid && read_data_ready) begin
                return_queue_head = return_queue_head + 1;
                if (read_data[77] != generation_model || sram_down) begin
                    stale_dropped = stale_dropped + 1;
                end else begin
                    read_pairs = read_pairs + 1;
                    if (read_pairs == 8) begin
                        read_pairs = 0;
                        reads_out = reads_out - 1;
                    end
                end
            end
            done_now = 1'b0;
            taken_now = miss_valid && miss_ready;
            if (write_done_valid && write_done_ready) begin
                done_queue_head = done_queue_head + 1;
                if (write_done_tag[5] == generation_model && !sram_down) begin
                    done_now = 1'b1;
                    last_progress = cycle;
                    writes_out = writes_out - 1;
                    done_since_reset = done_since_reset + 1;
                    if (vb_head_model == vb_tail_model) begin
                        report("completion with no buffered write-back");
                    end else begin
                        pick = vb_model[vb_head_model % 64];
                        if (taken_now && pick == m_index)
                            same_cycle = same_cycle + 1;
                        buffered[pick] = buffered[pick] - 1;
                        vb_head_model = vb_head_model + 1;
                    end
                end
            end

            // SRAM reset seen by the engine: generation flips, everything outstanding goes again
            if (sram_down && !down_seen_model) begin
                generation_model = !generation_model;
                reissue_model = reissue_model + reads_out + writes_out;
                reads_out = 0;
                writes_out = 0;
                read_pairs = 0;
            end
            down_seen_model = sram_down;

            entries = vb_tail_model - vb_head_model;
            if (entries > high_model)
                high_model = entries;
            if (entries == 32)
                full_cycles = full_cycles + 1;
            if (entries > 32)
                report("more than 32 buffered write-backs");
        end

        // controller: a burst applies one word per cycle, a read takes the record at once
        if (burst) begin
            memory[burst_index * 16 + burst_word] = burst_data[burst_word];
            burst_word = burst_word + 1;
            if (burst_word == 16) begin
                burst = 1'b0;
                done_queue_tag[done_queue_tail % 16] = burst_tag;
                done_queue_time[done_queue_tail % 16] = cycle + {$random(seed)} % (done_delay + 1);
                done_queue_tail = done_queue_tail + 1;
                if (done_queue_tail - done_queue_head > 16)
                    report("testbench completion queue overflow");
            end
        end
        if (!clearing && read_queue_head != read_queue_tail && return_queue_tail - return_queue_head <= 48
            && ($random(seed) & 1)) begin
            pick = index_of(read_queue_series[read_queue_head % 16]);
            for (k = 0; k < 8; k = k + 1) begin
                return_queue[return_queue_tail % 64] = {read_queue_tag[read_queue_head % 16],
                                      memory[pick * 16 + 2 * k + 1], memory[pick * 16 + 2 * k]};
                return_queue_tail = return_queue_tail + 1;
            end
            read_queue_head = read_queue_head + 1;
        end else if (!clearing && !burst && write_queue_head != write_queue_tail
                     && data_queue_tail - data_queue_head >= 16
                     && ($random(seed) % 4 != 0)) begin
            burst = 1'b1;
            burst_word = 0;
            burst_tag = write_queue_tag[write_queue_head % 16];
            burst_index = index_of(write_queue_series[write_queue_head % 16]);
            write_queue_head = write_queue_head + 1;
            for (k = 0; k < 16; k = k + 1) begin
                burst_data[k] = data_queue[data_queue_head % 32];
                data_queue_head = data_queue_head + 1;
            end
        end

        // SRAM resets: the crossings are held clear two cycles inside the engine's own view
        if (!rst && !clearing && clear_at == 0 && clears > 0 && !stop_misses
            && {$random(seed)} % (misses * 8 / clears + 1) == 0) begin
            clearing = 1'b1;
            clear_at = cycle;
            clear_length = 3 + {$random(seed)} % 20;
            flush_sram_side({$random(seed)} % 100 < keep_percent);
            clears = clears - 1;
        end
        if (clear_at != 0) begin
            if (cycle == clear_at + 2)
                sram_down <= 1'b1;
            if (cycle == clear_at + clear_length)
                clearing = 1'b0;
            if (cycle == clear_at + clear_length + 2) begin
                sram_down <= 1'b0;
                clear_at = 0;
            end
        end

        // core resets, away from SRAM resets
        if (!rst && clear_at == 0 && core_resets > 0 && !stop_misses && misses_sent > 200
            && {$random(seed)} % (misses * 8 / core_resets + 1) == 0) begin
            rst <= 1'b1;
            reset_cycles = 1 + {$random(seed)} % 6;
            core_resets = core_resets - 1;
        end else if (rst && reset_cycles > 0) begin
            reset_cycles = reset_cycles - 1;
            if (reset_cycles == 0) begin
                rst <= 1'b0;
                last_progress = cycle + 600;
            end
        end
        if (rst) begin
            forget_all;
            flush_sram_side(1'b0);
            m_valid = 1'b0;
            vb_head_model = vb_tail_model;
            reads_out = 0;
            writes_out = 0;
            read_pairs = 0;
            high_model = 0;
            reissue_model = 0;
            misses_since_reset = 0;
            dirty_since_reset = 0;
            done_since_reset = 0;
        end

        // the cache dirties some of its series
        if (($random(seed) & 7) == 0) begin
            pick = {$random(seed)} % pool;
            if ((state[pick] == CLEAN || state[pick] == DIRTY) && {$random(seed)} % 100 < dirty_percent) begin
                truth[pick] = tagged_record(pool_series[pick], 1);
                state[pick] = DIRTY;
            end
        end

        // next miss, often for the series just evicted
        if (gap > 0)
            gap = gap - 1;
        if (!rst && !m_valid && !stop_misses && misses_sent < misses && mshr_busy != 8'hFF && gap == 0) begin
            pick = -1;
            if (last_victim >= 0 && state[last_victim] == NOT_CACHED && {$random(seed)} % 100 < repeat_percent)
                pick = last_victim;
            for (tries = 0; tries < 8 && pick < 0; tries = tries + 1) begin
                i = {$random(seed)} % pool;
                if (state[i] == NOT_CACHED)
                    pick = i;
            end
            // refills still on the way count against the capacity
            in_flight = 0;
            for (i = 0; i < 8; i = i + 1)
                in_flight = in_flight + mshr_busy[i];
            victim = -1;
            if (pick >= 0 && cached + in_flight >= capacity)
                for (tries = 0; tries < 32 && victim < 0; tries = tries + 1) begin
                    i = {$random(seed)} % pool;
                    if (state[i] == CLEAN || state[i] == DIRTY)
                        victim = i;
                end
            if (pick >= 0 && (cached + in_flight < capacity || victim >= 0)) begin
                slot = 0;
                while (mshr_busy[slot])
                    slot = slot + 1;
                m_valid = 1'b1;
                m_mshr = slot;
                m_index = pick;
                m_victim = victim;
                m_dirty = victim >= 0 && state[victim] == DIRTY;
                miss_mshr <= slot;
                miss_series <= pool_series[pick];
                miss_victim_dirty <= m_dirty;
                miss_victim_series <= victim >= 0 ? pool_series[victim] : 16'd0;
                miss_victim_record <= victim >= 0 ? truth[victim] : 576'd0;
                if (victim >= 0)
                    state[victim] = IN_FLIGHT;
            end
            gap = {$random(seed)} % 4 == 0 ? {$random(seed)} % 30 : 0;
        end
        miss_valid <= m_valid;

        // handshakes for the next cycle, with a slow phase in which the write data barely drains
        fill_ready <= {$random(seed)} % 100 >= fill_stall_percent;
        read_cmd_ready <= !clearing && read_queue_tail - read_queue_head < 4 && ($random(seed) & 1);
        write_cmd_ready <= !clearing && write_queue_tail - write_queue_head < 4
                           && {$random(seed)} % 100 >= command_stall_percent;
        stall_now = slow_phase && (cycle / 4000) % 3 == 1 ? 95 : data_stall_percent;
        write_data_ready <= !clearing && data_queue_tail - data_queue_head < 32 && {$random(seed)} % 100 >= stall_now;
        read_data_valid <= !clearing && return_queue_head != return_queue_tail && ($random(seed) % 4 != 0);
        read_data <= return_queue[return_queue_head % 64];
        write_done_valid <= !clearing && done_queue_head != done_queue_tail
                            && done_queue_time[done_queue_head % 16] <= cycle;
        write_done_tag <= done_queue_tag[done_queue_head % 16];

        if (cycle - last_progress > 20000 && !(stop_misses && mshr_busy == 8'd0)) begin
            report("no miss, refill or completion for 20,000 cycles");
            $display("FAIL tb_spill_stress: deadlock with %0d misses sent, busy entries %b", misses_sent, mshr_busy);
            $display("  miss offered %0d ready %0d, cached %0d, buffered %0d, down %0d", m_valid, miss_ready, cached,
                     vb_tail_model - vb_head_model, sram_down);
            $display("  queued: %0d reads, %0d writes, %0d words, %0d pairs, %0d completions",
                     read_queue_tail - read_queue_head, write_queue_tail - write_queue_head,
                     data_queue_tail - data_queue_head, return_queue_tail - return_queue_head,
                     done_queue_tail - done_queue_head);
            $finish;
        end
    end

    // copies from an entry freed while the copy waited, and dirty victims held off such an entry
    always @(posedge clk)
        if (!rst) begin
            if (dut.local_valid && !dut.local_empty && !dut.vb_used[dut.local_entry])
                copies_of_freed = copies_of_freed + 1;
            if (dut.tail_copied && miss_valid && miss_victim_dirty && !dut.vb_full)
                tail_blocked = tail_blocked + 1;
        end

    reg [31:0] value;
    task read_register(input [5:0] address);
        begin
            @(posedge clk) #1;
            reg_req = 1'b1;
            reg_addr = address;
            @(posedge clk) #1;
            reg_req = 1'b0;
            value = reg_rdata;
        end
    endtask

    initial begin
        repeat (3) @(posedge clk);
        #1 rst = 1'b0;
        wait (misses_sent >= misses && cycle > 600);
        stop_misses = 1'b1;
        wait (mshr_busy == 8'd0 && !m_valid && !rst && clear_at == 0);
        read_register(6'h00);
        while (value[5:0] != 6'd0)
            read_register(6'h00);
        repeat (4) @(posedge clk);

        read_register(6'h08); k = value;
        read_register(6'h09); k = k + value;
        read_register(6'h0A); k = k + value;
        if (k != misses_since_reset) begin
            report("refill counters do not add up to the misses since the core reset");
            $display("  %0d against %0d", k, misses_since_reset);
        end
        read_register(6'h0B);
        if (value != dirty_since_reset || value != done_since_reset) begin
            report("WRITEBACKS is not the number of dirty victims");
            $display("  %0d against %0d dirty victims and %0d completions", value, dirty_since_reset, done_since_reset);
        end
        read_register(6'h0C);
        if (value != high_model) begin
            report("VB_HIGH_WATER is not the most entries in use");
            $display("  %0d against %0d", value, high_model);
        end
        read_register(6'h0D);
        if (value != reissue_model) begin
            report("REISSUED is not the number of requests outstanding at the SRAM resets");
            $display("  %0d against %0d", value, reissue_model);
        end

        // every series written back and not dirtied since holds its newest record
        for (i = 0; i < pool; i = i + 1)
            if (backed[i] && state[i] != DIRTY)
                for (k = 0; k < 16; k = k + 1)
                    if (memory[i * 16 + k] !== truth[i][36*k +: 36]) begin
                        report("write-back did not land");
                        $display("  series %h word %0d", pool_series[i], k);
                    end

        $display("misses %0d, refills checked %0d, copies from a freed entry %0d cycles, buffer full %0d cycles",
                 misses_sent, fills_checked, copies_of_freed, full_cycles);
        $display("high water %0d, reissued %0d, stale transfers dropped %0d", high_model, reissue_model, stale_dropped);
        $display("completions in the cycle of a miss of their series %0d, dirty victims held off a copied entry %0d cycles",
                 same_cycle, tail_blocked);
        if (coverage && (same_cycle == 0 || tail_blocked == 0 || copies_of_freed == 0 || high_model < 32))
            report("a hazard case was not reached");
        if (fills_checked == 0)
            report("no refill checked");
        if (errors == 0)
            $display("PASS tb_spill_stress");
        else
            $display("FAIL tb_spill_stress: %0d errors", errors);
        $finish;
    end

endmodule
