`timescale 1ps/1ps
`include "kob_defs.vh"

module tb_miss_run;

    // run options
    integer seed = 1;
    integer ops = 4096;
    integer span = 2048;
    integer one_set = 0;
    integer period = 0;
    integer backlog_limit = 0;
    integer limit_empty = 0;
    integer limit_empty_dirty = 0;
    integer limit_sram = 0;
    integer limit_victim = 0;
    integer reads = 64;

    initial begin
        if ($value$plusargs("seed=%d", seed)) ;
        if ($value$plusargs("ops=%d", ops)) ;
        if ($value$plusargs("span=%d", span)) ;
        if ($value$plusargs("one_set=%d", one_set)) ;
        if ($value$plusargs("period=%d", period)) ;
        if ($value$plusargs("backlog=%d", backlog_limit)) ;
        if ($value$plusargs("limit_empty=%d", limit_empty)) ;
        if ($value$plusargs("limit_empty_dirty=%d", limit_empty_dirty)) ;
        if ($value$plusargs("limit_sram=%d", limit_sram)) ;
        if ($value$plusargs("limit_victim=%d", limit_victim)) ;
        if ($value$plusargs("reads=%d", reads)) ;
        #1 $display("tb_miss_run seed %0d ops %0d span %0d one_set %0d period %0d", seed, ops, span, one_set, period);
    end

    // core at 87.5 MHz, SRAM at 150 MHz
    localparam CORE_PERIOD = 11428;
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
        #(7500);
        forever begin
            clk_sram_rd = 1'b1;
            #(3334) clk_sram_rd = 1'b0;
            #(3333);
        end
    end

    reg core_rst = 1'b1;
    reg sram_rst = 1'b1;

    reg               op_valid = 1'b0;
    wire              op_ready;
    reg  [`OP_W-1:0]  op_data = {`OP_W{1'b0}};
    reg               book_req = 1'b0;
    reg  [15:0]       book_series = 16'd0;
    wire              book_busy, book_done, book_stale;
    wire [575:0]      book_record;
    wire              miss_valid, miss_ready, miss_victim_dirty;
    wire [2:0]        miss_mshr;
    wire [15:0]       miss_series, miss_victim_series;
    wire [575:0]      miss_victim_record;
    wire [1:0]   miss_victim_note;
    wire              fill_valid, fill_ready;
    wire [2:0]        fill_mshr;
    wire [575:0]      fill_record;
    wire              delta_valid;
    wire [`DL_W-1:0]  delta_data;
    reg               cache_req = 1'b0;
    reg               spill_req = 1'b0;
    reg  [5:0]        reg_addr = 6'd0;
    wire [31:0]       cache_rdata, spill_rdata;

    wire [1:0] era;
    wire       fill_current;

    cache_unit cache (
        .clk(clk_core), .rst(core_rst), .time_bit12(1'b0), .era(era),
        .op_valid(op_valid), .op_ready(op_ready), .op_data(op_data),
        .book_req(book_req), .book_series(book_series), .epoch(16'd0), .book_busy(book_busy),
        .book_done(book_done), .book_record(book_record), .book_stale(book_stale),
        .book_clock(),
        .miss_valid(miss_valid), .miss_ready(miss_ready), .miss_mshr(miss_mshr), .miss_series(miss_series),
        .miss_victim_dirty(miss_victim_dirty), .miss_victim_series(miss_victim_series),
        .miss_victim_record(miss_victim_record), .miss_victim_note(miss_victim_note),
        .fill_valid(fill_valid), .fill_ready(fill_ready), .fill_mshr(fill_mshr), .fill_record(fill_record),
        .fill_current(fill_current),
        .delta_valid(delta_valid), .delta_ready(1'b1), .delta_data(delta_data),
        .reg_req(cache_req), .reg_we(1'b0), .reg_addr(reg_addr), .reg_wdata(32'd0), .reg_rdata(cache_rdata)
    );

    wire        sram_clk, sram_we_n, sram_ce_n, sram_oe_n, sram_adv_ld_n, sram_cke_n, sram_zz;
    wire [19:0] sram_a;
    wire [3:0]  sram_bw_n;
    wire [35:0] sram_dq_o, sram_dq_oe, sram_dq_i;

    spill_unit spill (
        .clk_core(clk_core), .core_rst(core_rst), .clk_sram(clk_sram), .sram_rst(sram_rst),
        .clk_sram_rd(clk_sram_rd), .era(era),
        .miss_valid(miss_valid), .miss_ready(miss_ready), .miss_mshr(miss_mshr), .miss_series(miss_series),
        .miss_victim_dirty(miss_victim_dirty), .miss_victim_series(miss_victim_series),
        .miss_victim_record(miss_victim_record), .miss_victim_note(miss_victim_note),
        .fill_valid(fill_valid), .fill_ready(fill_ready), .fill_mshr(fill_mshr), .fill_record(fill_record),
        .fill_current(fill_current),
        .sram_clk(sram_clk), .sram_a(sram_a), .sram_dq_o(sram_dq_o), .sram_dq_oe(sram_dq_oe),
        .sram_dq_i(sram_dq_i), .sram_bw_n(sram_bw_n), .sram_we_n(sram_we_n), .sram_ce_n(sram_ce_n),
        .sram_oe_n(sram_oe_n), .sram_adv_ld_n(sram_adv_ld_n), .sram_cke_n(sram_cke_n), .sram_zz(sram_zz),
        .reg_req(spill_req), .reg_we(1'b0), .reg_addr(reg_addr), .reg_wdata(32'd0), .reg_rdata(spill_rdata)
    );

    sram_board board (
        .sram_clk(sram_clk), .sram_a(sram_a), .sram_dq_o(sram_dq_o), .sram_dq_oe(sram_dq_oe),
        .sram_dq_i(sram_dq_i), .sram_bw_n(sram_bw_n), .sram_we_n(sram_we_n), .sram_ce_n(sram_ce_n),
        .sram_oe_n(sram_oe_n), .sram_adv_ld_n(sram_adv_ld_n), .sram_cke_n(sram_cke_n), .sram_zz(sram_zz)
    );

    `include "book_model.vh"

    integer errors = 0;

    task report(input [8*72-1:0] what);
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("%t tb: %0s", $time, what);
        end
    endtask

    // the stream: every operation touches a series that is not cached. With one_set the
    // series are five of set 0, each one evicted by the miss before it, and otherwise they
    // run through span series of all sets in turn.
    localparam MAX_OPS = 16384;
    localparam MAX_SERIES = 4096;

    reg [575:0]     model_rec [0:MAX_SERIES-1];
    reg [`OP_W-1:0] stream [0:MAX_OPS-1];
    reg [`DL_W-1:0] expected [0:MAX_OPS-1];
    reg             emits [0:MAX_OPS-1];
    reg             seen [0:MAX_OPS-1];
    integer         emitting = 0;

    function [15:0] series_of(input integer index);
        begin
            if (one_set != 0)
                series_of = {index % 5 + 1, 8'd0};
            else
                series_of = index % span;
        end
    endfunction

    function integer slot_of(input [15:0] series);
        begin
            slot_of = one_set != 0 ? series[10:8] : series[11:0];
        end
    endfunction

    integer i, slot;
    reg [575:0]     after;
    reg             emit, mismatch, modified, stale_after, malformed;
    reg [`DL_W-1:0] delta_expected;

    initial begin
        #2;
        if (ops > MAX_OPS || span > MAX_SERIES) begin
            report("run too long for the testbench tables");
            ops = 0;
        end
        for (i = 0; i < MAX_SERIES; i = i + 1)
            model_rec[i] = 576'd0;
        for (i = 0; i < ops; i = i + 1) begin
            stream[i] = {`OP_W{1'b0}};
            stream[i][`OP_SEQ] = 1000 + i;
            stream[i][`OP_SERIES] = series_of(i);
            stream[i][`OP_KIND] = `KIND_NEW;
            stream[i][`OP_SIDE] = i[0];
            stream[i][`OP_LEVEL] = 2'd0;
            stream[i][`OP_PRICE] = 100 + ({$random(seed)} % 8);
            stream[i][`OP_QTY] = 1 + ({$random(seed)} % 5);
            stream[i][`OP_ARRIVAL] = 7 * i;
            slot = slot_of(series_of(i));
            if (model_rec[slot] == 576'd0)
                model_rec[slot] = model_empty(series_of(i));
            // the time base bit is held, so U stays at 1
            model_update(model_rec[slot], stream[i], 30'd1, 1'b0, after, emit, delta_expected, mismatch, modified,
                         stale_after, malformed);
            model_rec[slot] = after;
            expected[i] = delta_expected;
            emits[i] = emit;
            seen[i] = 1'b0;
            if (emit)
                emitting = emitting + 1;
        end
    end

    // offered at the line's message times, or back to back when period is zero
    integer cycle = 0;
    integer offered = 0;
    integer taken = 0;
    integer backlog_max = 0;
    time    take_time [0:MAX_OPS-1];
    reg     streaming = 1'b0;

    always @(posedge clk_core) begin
        if (streaming)
            cycle = cycle + 1;
        if (op_valid && op_ready) begin
            take_time[taken] = $time;
            taken = taken + 1;
        end
        if (streaming) begin
            while (offered < ops && (period == 0 || offered * period < cycle * 10))
                offered = offered + 1;
            if (offered - taken > backlog_max)
                backlog_max = offered - taken;
        end
        #1;
        op_valid = streaming && taken < offered;
        op_data = stream[taken < MAX_OPS ? taken : 0];
    end

    // deltas, one for each operation, in any order across series
    integer deltas = 0;
    integer index;
    always @(posedge clk_core)
        if (!core_rst && delta_valid) begin
            deltas = deltas + 1;
            index = delta_data[`DL_SEQ] - 1000;
            if (index < 0 || index >= ops || !emits[index] || seen[index]) begin
                report("delta for no operation, or twice");
            end else begin
                seen[index] = 1'b1;
                if (delta_data !== expected[index]) begin
                    report("delta differs from the model");
                    $display("  operation %0d got %h want %h", index, delta_data, expected[index]);
                end
            end
        end

    task read_register(input spill_block, input [5:0] address, output [31:0] value);
        begin
            @(posedge clk_core) #1;
            cache_req = !spill_block;
            spill_req = spill_block;
            reg_addr = address;
            @(posedge clk_core) #1;
            cache_req = 1'b0;
            spill_req = 1'b0;
            value = spill_block ? spill_rdata : cache_rdata;
        end
    endtask

    // cycles per operation over the middle of each phase of the stream
    task phase_rate(input [8*24-1:0] name, input integer first, input integer last, input integer limit);
        integer rate;
        begin
            if (last - first < 64) begin
                if (limit > 0)
                    report("phase too short to measure");
            end else begin
                rate = (take_time[last] - take_time[first]) * 100 / (last - first) / CORE_PERIOD;
                $display("phase %0s: operations %0d to %0d, %0d.%02d core cycles each", name, first, last,
                         rate / 100, rate % 100);
                if (limit > 0 && rate > limit) begin
                    report("phase slower than its limit");
                    $display("  limit %0d.%02d", limit / 100, limit % 100);
                end
            end
        end
    endtask

    integer k, target;
    reg [31:0] value, refill_sram, refill_victim, refill_empty, writebacks, high_water, misses, dirty_evictions;
    initial begin
        #(300000);
        @(posedge clk_sram) #1 sram_rst = 1'b0;
        #(40000);
        @(posedge clk_core) #1 core_rst = 1'b0;
        wait (!cache.clearing && !spill.engine.valid_map_clearing);
        @(posedge clk_core);
        streaming = 1'b1;
        wait (taken == ops);
        wait (deltas == emitting);
        repeat (200) @(posedge clk_core);
        streaming = 1'b0;

        if (one_set != 0) begin
            phase_rate("victim buffer, dirty", 32, ops - 1, limit_victim);
        end else begin
            phase_rate("empty, no victim", 32, (ops < 1024 ? ops : 1024) - 32, limit_empty);
            phase_rate("empty, dirty victim", 1024 + 32, (ops < span ? ops : span) - 32, limit_empty_dirty);
            phase_rate("SRAM, dirty victim", span + 32, ops - 1, limit_sram);
        end
        if (period != 0)
            $display("offered every %0d.%0d cycles, most operations waiting %0d", period / 10, period % 10,
                     backlog_max);
        if (backlog_limit > 0 && backlog_max > backlog_limit)
            report("operations waited longer than allowed");

        for (k = 0; k < ops; k = k + 1)
            if (emits[k] && !seen[k]) begin
                report("no delta for an operation");
                $display("  operation %0d", k);
            end

        // book reads of the last series touched and some spread ones
        for (k = 0; k < reads && k < ops; k = k + 1) begin
            target = k < reads / 2 ? ops - 1 - k : k * 37;
            @(posedge clk_core) #1;
            book_req = 1'b1;
            book_series = series_of(target);
            @(posedge clk_core) #1;
            book_req = 1'b0;
            wait (book_done);
            @(posedge clk_core) #1;
            if (book_record !== model_rec[slot_of(series_of(target))] || book_stale !== 1'b1) begin
                report("book read differs from the model");
                $display("  series %h", series_of(target));
            end
        end

        read_register(1, 6'h08, refill_sram);
        read_register(1, 6'h09, refill_victim);
        read_register(1, 6'h0A, refill_empty);
        read_register(1, 6'h0B, writebacks);
        read_register(1, 6'h0C, high_water);
        read_register(0, 6'h09, misses);
        read_register(0, 6'h10, dirty_evictions);
        $display("misses %0d, dirty evictions %0d, refills sram %0d victim %0d empty %0d, write-backs %0d, high water %0d",
                 misses, dirty_evictions, refill_sram, refill_victim, refill_empty, writebacks, high_water);
        if (misses != refill_sram + refill_victim + refill_empty)
            report("refill counters do not add up to the misses");
        if (one_set == 0 && (refill_empty != (ops < span ? ops : span) || refill_sram < ops - span))
            report("refill sources differ from the stream");
        if (one_set != 0 && refill_victim * 10 < ops * 9)
            report("fewer than nine refills in ten from the victim buffer");
        errors = errors + board.memory.errors;
        if (errors == 0)
            $display("PASS tb_miss_run");
        else
            $display("FAIL tb_miss_run: %0d errors", errors);
        $finish;
    end

    integer watchdog = 0;
    always @(posedge clk_core) begin
        watchdog = watchdog + 1;
        if (watchdog > 200000 + ops * 100) begin
            $display("FAIL tb_miss_run: time-out, %0d of %0d operations taken, %0d deltas", taken, ops, deltas);
            $finish;
        end
    end

endmodule
