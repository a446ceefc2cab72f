`timescale 1ps/1ps

module tb_spill_sram;

    // run options
    integer seed = 1;
    integer first_seed;
    integer phase = 4167;
    integer operations = 3000;
    integer resets = 4;
    integer core_resets = 1;
    integer saturate = 0;

    initial begin
        if ($value$plusargs("seed=%d", seed)) ;
        first_seed = 1;
        if ($value$plusargs("seed=%d", first_seed)) ;
        if ($value$plusargs("phase=%d", phase)) ;
        if ($value$plusargs("operations=%d", operations)) ;
        if ($value$plusargs("resets=%d", resets)) ;
        if ($value$plusargs("core_resets=%d", core_resets)) ;
        if ($value$plusargs("saturate=%d", saturate)) ;
        #1 $display("tb_spill_sram seed %0d phase %0d ps board delays %0d/%0d ps", first_seed, phase,
                    board.out_delay, board.in_delay);
    end

    // clocks, unrelated core and SRAM
    reg clk_core = 1'b0;
    reg clk_sram = 1'b0;
    reg clk_sram_rd = 1'b0;

    initial begin
        #(3100);
        forever #(5714) clk_core = !clk_core;
    end
    initial forever begin
        #(3333) clk_sram = 1'b1;
        #(3334) clk_sram = 1'b0;
    end
    // clk_sram_rd only clocks the forwarded clock, at a fixed phase after clk_sram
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
    wire        sram_down;
    reg         read_cmd_valid = 1'b0;
    wire        read_cmd_ready;
    reg  [21:0] read_cmd = 22'd0;
    reg         write_cmd_valid = 1'b0;
    wire        write_cmd_ready;
    reg  [21:0] write_cmd = 22'd0;
    reg         write_data_valid = 1'b0;
    wire        write_data_ready;
    reg  [35:0] write_data = 36'd0;
    wire        read_data_valid;
    wire [77:0] read_data;
    wire        write_done_valid;
    wire [5:0]  write_done_tag;

    wire        sram_clk, sram_we_n, sram_ce_n, sram_oe_n, sram_adv_ld_n, sram_cke_n, sram_zz;
    wire [19:0] sram_a;
    wire [3:0]  sram_bw_n;
    wire [35:0] sram_dq_o, sram_dq_oe;
    wire [35:0] sram_dq_i;

    spill_sram dut (
        .clk_core(clk_core), .core_rst(core_rst), .clk_sram(clk_sram), .sram_rst_in(sram_rst),
        .clk_sram_rd(clk_sram_rd), .sram_down(sram_down),
        .read_cmd_valid(read_cmd_valid), .read_cmd_ready(read_cmd_ready), .read_cmd(read_cmd),
        .write_cmd_valid(write_cmd_valid), .write_cmd_ready(write_cmd_ready), .write_cmd(write_cmd),
        .write_data_valid(write_data_valid), .write_data_ready(write_data_ready), .write_data(write_data),
        .read_data_valid(read_data_valid), .read_data_ready(1'b1), .read_data(read_data),
        .write_done_valid(write_done_valid), .write_done_ready(1'b1), .write_done_tag(write_done_tag),
        .sram_clk(sram_clk), .sram_a(sram_a), .sram_dq_o(sram_dq_o), .sram_dq_oe(sram_dq_oe),
        .sram_dq_i(sram_dq_i), .sram_bw_n(sram_bw_n), .sram_we_n(sram_we_n), .sram_ce_n(sram_ce_n),
        .sram_oe_n(sram_oe_n), .sram_adv_ld_n(sram_adv_ld_n), .sram_cke_n(sram_cke_n), .sram_zz(sram_zz)
    );

    // board
    wire [35:0] board_dq;
    wire        board_dq_en;
    sram_board board (
        .sram_clk(sram_clk), .sram_a(sram_a), .sram_dq_o(sram_dq_o), .sram_dq_oe(sram_dq_oe),
        .sram_dq_i(sram_dq_i), .sram_bw_n(sram_bw_n), .sram_we_n(sram_we_n), .sram_ce_n(sram_ce_n),
        .sram_oe_n(sram_oe_n), .sram_adv_ld_n(sram_adv_ld_n), .sram_cke_n(sram_cke_n), .sram_zz(sram_zz)
    );

    // behavioural core side
    localparam POOL = 256;
    localparam QUEUE = 64;

    integer errors = 0;
    reg [15:0]  pool_series [0:POOL-1];
    reg [575:0] pool_record [0:POOL-1];
    reg         pool_written [0:POOL-1];
    integer     pool_reads [0:POOL-1];
    integer     pool_writes [0:POOL-1];

    reg [7:0]   write_index [0:QUEUE-1];
    reg [575:0] write_record [0:QUEUE-1];
    reg [7:0]   read_index [0:QUEUE-1];
    integer write_head = 0, write_issue = 0, write_tail = 0;
    integer read_head = 0, read_issue = 0, read_tail = 0;

    reg         generation = 1'b0;
    integer     credits = 32;
    integer     push_word = -1;
    reg [575:0] assembly;
    integer     assembly_words = 0;
    reg         down_seen = 1'b0;

    integer created = 0;
    integer reads_checked = 0;
    integer writes_done = 0;
    integer stale_dropped = 0;
    integer reissued = 0;

    // DUT inputs change only through these, after the edge
    reg         rc_valid = 1'b0, wc_valid = 1'b0, wd_valid = 1'b0;
    reg  [21:0] rc_data = 22'd0, wc_data = 22'd0;
    reg  [35:0] wd_data = 36'd0;

    integer i, pick, tries;
    reg [575:0] record;

    initial begin
        for (i = 0; i < POOL; i = i + 1) begin
            // distinct low bytes keep the series of the pool distinct
            pool_series[i] = {$random(seed), i[7:0]};
            pool_written[i] = 1'b0;
            pool_reads[i] = 0;
            pool_writes[i] = 0;
        end
        // corner addresses
        pool_series[8'h00] = 16'h0000;
        pool_series[8'hFF] = 16'hFFFF;
        pool_series[8'h55] = 16'h5555;
        pool_series[8'hAA] = 16'hAAAA;
    end

    function [575:0] random_record(input integer dummy);
        integer w;
        begin
            for (w = 0; w < 16; w = w + 1)
                random_record[36*w +: 36] = {$random(seed), $random(seed)};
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
                pool_written[i] = 1'b0;
                pool_reads[i] = 0;
                pool_writes[i] = 0;
            end
            write_head = 0; write_issue = 0; write_tail = 0;
            read_head = 0; read_issue = 0; read_tail = 0;
            credits = 32;
            push_word = -1;
            assembly_words = 0;
            rc_valid = 1'b0;
            wc_valid = 1'b0;
            wd_valid = 1'b0;
        end
    endtask

    always @(posedge clk_core) begin
        if (core_rst) begin
            forget_all;
            down_seen = 1'b0;
        end else begin
            // transfers at this edge
            if (rc_valid && read_cmd_ready) begin
                rc_valid = 1'b0;
                read_issue = read_issue + 1;
            end
            if (wc_valid && write_cmd_ready) begin
                wc_valid = 1'b0;
                write_issue = write_issue + 1;
                push_word = -1;
            end
            if (wd_valid && write_data_ready) begin
                wd_valid = 1'b0;
                push_word = push_word + 1;
            end

            // completions
            if (read_data_valid) begin
                if (read_data[77] != generation) begin
                    stale_dropped = stale_dropped + 1;
                end else if (read_head == read_issue || read_data[76:72] != read_head % 32) begin
                    report("read data with no read outstanding or of another read");
                end else begin
                    credits = credits + 2;
                    assembly[36*assembly_words +: 72] = read_data[71:0];
                    assembly_words = assembly_words + 2;
                    if (assembly_words == 16) begin
                        pick = read_index[read_head % QUEUE];
                        if (assembly !== pool_record[pick]) begin
                            report("refill data mismatch");
                            $display("  series %h got %h want %h", pool_series[pick], assembly[71:0], pool_record[pick][71:0]);
                        end
                        pool_reads[pick] = pool_reads[pick] - 1;
                        read_head = read_head + 1;
                        reads_checked = reads_checked + 1;
                        assembly_words = 0;
                    end
                end
            end
            if (write_done_valid) begin
                if (write_done_tag[5] != generation) begin
                    stale_dropped = stale_dropped + 1;
                end else if (write_head == write_issue || write_done_tag[4:0] != write_head % 32) begin
                    report("write completion with no write outstanding or of another write");
                end else begin
                    pick = write_index[write_head % QUEUE];
                    pool_record[pick] = write_record[write_head % QUEUE];
                    pool_written[pick] = 1'b1;
                    pool_writes[pick] = pool_writes[pick] - 1;
                    write_head = write_head + 1;
                    writes_done = writes_done + 1;
                end
            end

            // after an SRAM reset everything outstanding goes again with full credit
            if (sram_down) begin
                if (!down_seen) begin
                    generation = !generation;
                    reissued = reissued + (write_issue - write_head) + (read_issue - read_head);
                end
                down_seen = 1'b1;
                write_issue = write_head;
                read_issue = read_head;
                credits = 32;
                assembly_words = 0;
                push_word = -1;
                rc_valid = 1'b0;
                wc_valid = 1'b0;
                wd_valid = 1'b0;
            end else begin
                down_seen = 1'b0;

                // new work
                if (created < operations && (saturate != 0 || ($random(seed) & 3) == 0)) begin
                    if ($random(seed) & 1) begin
                        if (write_tail - write_head < 16) begin
                            tries = 0;
                            pick = {$random(seed)} % POOL;
                            while (pool_reads[pick] != 0 && tries < 8) begin
                                pick = {$random(seed)} % POOL;
                                tries = tries + 1;
                            end
                            if (pool_reads[pick] == 0) begin
                                write_index[write_tail % QUEUE] = pick;
                                write_record[write_tail % QUEUE] = random_record(0);
                                pool_writes[pick] = pool_writes[pick] + 1;
                                write_tail = write_tail + 1;
                                created = created + 1;
                            end
                        end
                    end else begin
                        if (read_tail - read_head < 8) begin
                            tries = 0;
                            pick = {$random(seed)} % POOL;
                            while ((!pool_written[pick] || pool_writes[pick] != 0) && tries < 8) begin
                                pick = {$random(seed)} % POOL;
                                tries = tries + 1;
                            end
                            if (pool_written[pick] && pool_writes[pick] == 0) begin
                                read_index[read_tail % QUEUE] = pick;
                                pool_reads[pick] = pool_reads[pick] + 1;
                                read_tail = read_tail + 1;
                                created = created + 1;
                            end
                        end
                    end
                end

                // reads first, each only with room for its 16 words
                if (!rc_valid && !wc_valid && push_word < 0 && read_issue != read_tail && credits >= 16) begin
                    rc_data = {generation, read_issue[4:0], pool_series[read_index[read_issue % QUEUE]]};
                    rc_valid = 1'b1;
                    credits = credits - 16;
                end else if (!rc_valid && !wc_valid && write_issue != write_tail) begin
                    if (push_word < 0)
                        push_word = 0;
                    if (push_word < 16) begin
                        if (!wd_valid) begin
                            record = write_record[write_issue % QUEUE];
                            wd_data = record[36*push_word +: 36];
                            wd_valid = 1'b1;
                        end
                    end else begin
                        wc_data = {generation, write_issue[4:0], pool_series[write_index[write_issue % QUEUE]]};
                        wc_valid = 1'b1;
                    end
                end
            end
        end

        read_cmd_valid <= rc_valid;
        read_cmd <= rc_data;
        write_cmd_valid <= wc_valid;
        write_cmd <= wc_data;
        write_data_valid <= wd_valid;
        write_data <= wd_data;
    end

    // checks on the core side
    // the engine is not reset with the SRAM, so every flag it samples changes only at a core edge
    time core_edge = 0;
    always @(posedge clk_core)
        core_edge = $time;

    always @(sram_down or read_cmd_ready or write_cmd_ready or write_data_ready or read_data_valid
             or write_done_valid)
        if ($time != core_edge)
            report("core-side flag changed between core edges");

    // checks on the SRAM side
    always @(posedge clk_sram)
        if (dut.read_data_fifo.wr_valid && !dut.read_data_fifo.wr_ready && !dut.sram_rst && !core_rst
            && !dut.read_data_fifo.wr_clear)
            report("read data FIFO overflow");

    // efficiency over the saturated part of the run
    integer sram_cycles = 0;
    integer busy_cycles = 0;
    always @(posedge clk_sram)
        if (!dut.sram_rst && !core_rst && write_issue != write_tail && read_issue != read_tail) begin
            sram_cycles = sram_cycles + 1;
            if (dut.controller.access_valid)
                busy_cycles = busy_cycles + 1;
        end

    // resets, spread over the expected length of the run
    integer r, span;
    reg     resets_done = 1'b0;
    initial begin
        #(200000);
        @(posedge clk_sram) #1 sram_rst = 1'b0;
        #(50000);
        @(posedge clk_core) #1 core_rst = 1'b0;
        span = operations * 40000 / (resets + core_resets + 1);
        for (r = 0; r < resets + core_resets; r = r + 1) begin
            #(span / 2 + {$random(seed)} % span);
            // reset pins change just after an edge of their own clock
            if (r < resets) begin
                @(posedge clk_sram) #1 sram_rst = 1'b1;
                repeat (1 + {$random(seed)} % 20) @(posedge clk_sram);
                #1 sram_rst = 1'b0;
            end else begin
                @(posedge clk_core) #1 core_rst = 1'b1;
                repeat (1 + {$random(seed)} % 6) @(posedge clk_core);
                #1 core_rst = 1'b0;
            end
        end
        resets_done = 1'b1;
    end

    // end of run
    integer cycles = 0;
    always @(posedge clk_core) begin
        cycles = cycles + 1;
        if (cycles > 20000 + operations * 60) begin
            report("time-out with work outstanding");
            end_run;
        end
        if (!core_rst && resets_done && created >= operations && write_head == write_tail && read_head == read_tail)
            end_run;
    end

    task end_run;
        begin
            errors = errors + board.memory.errors;
            $display("reads checked %0d, writes completed %0d, stale completions dropped %0d, reissued %0d",
                     reads_checked, writes_done, stale_dropped, reissued);
            $display("sram reads %0d, writes %0d, reads of unwritten words %0d",
                     board.memory.reads, board.memory.writes, board.memory.unwritten_reads);
            if (sram_cycles > 0)
                $display("efficiency with reads and writes waiting: %0d of %0d cycles (%0d.%0d %%)",
                         busy_cycles, sram_cycles, busy_cycles * 100 / sram_cycles,
                         (busy_cycles * 1000 / sram_cycles) % 10);
            if (reads_checked == 0 || writes_done == 0)
                report("no traffic checked");
            $display("longest overlap of both drivers at the FPGA pads %0d ps", board.overlap_max);
            if (board.memory.unwritten_reads != 0)
                report("read of an unwritten word");
            if (errors == 0)
                $display("PASS tb_spill_sram");
            else
                $display("FAIL tb_spill_sram: %0d errors", errors);
            $finish;
        end
    endtask

endmodule
