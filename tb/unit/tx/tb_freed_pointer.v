`timescale 1ps/1ps
`include "kob_defs.vh"

module tb_freed_pointer;

    // clocks, 87.5 MHz core and 125 MHz transmit, the transmit phase drawn per seed
    integer seed_given = 1;
    integer seed = 1;
    integer tx_phase = 0;
    initial begin
        if (!$value$plusargs("seed=%d", seed_given))
            seed_given = 1;
        seed = seed_given;
        tx_phase = {$random(seed)} % 8000;
    end

    reg clk_core = 1'b0;
    reg clk_tx = 1'b0;
    always #5714 clk_core = !clk_core;
    initial begin
        #(tx_phase + 1);
        forever #4000 clk_tx = !clk_tx;
    end

    reg  core_reset_req = 1'b1;
    reg  tx_reset_req = 1'b1;
    wire core_rst, tx_rst;
    reset_sync core_sync (.clk(clk_core), .rst_async(core_reset_req), .rst(core_rst));
    reset_sync tx_sync (.clk(clk_tx), .rst_async(tx_reset_req), .rst(tx_rst));

    reg [31:0] time_now = 32'd0;
    always @(posedge clk_tx)
        time_now <= time_now + 32'd1;

    reg              delta_valid = 1'b0;
    wire             delta_ready;
    reg  [`DL_W-1:0] delta_data = {`DL_W{1'b0}};
    reg              reg_req = 1'b0;
    reg  [5:0]       reg_addr = 6'd0;
    wire [31:0]      reg_rdata;
    wire             rgmii_txc, rgmii_tx_ctl;
    wire [3:0]       rgmii_txd;

    tx_port #(.PARTITION(0)) dut (
        .clk_core(clk_core),
        .core_rst(core_rst),
        .delta_valid(delta_valid),
        .delta_ready(delta_ready),
        .delta_data(delta_data),
        .epoch(16'd0),
        .clk_tx(clk_tx),
        .tx_rst(tx_rst),
        .time_now(time_now),
        .rgmii_txc(rgmii_txc),
        .rgmii_txd(rgmii_txd),
        .rgmii_tx_ctl(rgmii_tx_ctl),
        .reg_req(reg_req),
        .reg_we(1'b0),
        .reg_addr(reg_addr),
        .reg_wdata(32'd0),
        .reg_rdata(reg_rdata)
    );

    integer errors = 0;
    integer shown = 0;
    task fail(input [8*40-1:0] what, input integer value);
        begin
            errors = errors + 1;
            if (shown < 20) begin
                shown = shown + 1;
                $display("error %0t %0s %0d", $time, what, value);
            end
        end
    endtask

    // delta driver: load in percent of core cycles
    integer load = 0;
    integer written = 0;
    reg [31:0] draw;
    always @(posedge clk_core) begin
        if (delta_valid && delta_ready)
            written = written + 1;
        draw = $random(seed);
        delta_valid <= !core_rst && {draw} % 100 < load;
        delta_data <= {$random(seed), $random(seed), $random(seed), $random(seed), $random(seed), $random(seed)};
    end

    // transmit side: every value the freed pointer takes, decoded
    function [8:0] gray_to_bin(input [8:0] gray);
        integer k;
        begin
            for (k = 0; k < 9; k = k + 1)
                gray_to_bin[k] = ^(gray >> k);
        end
    endfunction

    wire [8:0] source = gray_to_bin(dut.freed_gray);
    integer steps = 0;
    integer jumps = 0;
    reg [8:0] source_last = 9'd0;
    always @(source) begin
        steps = steps + 1;
        if (source - source_last > 9'd1)
            jumps = jumps + 1;
        source_last = source;
    end

    // core side: a new value must lie between the last one seen and the source, modulo 512
    reg  [8:0] seen = 9'd0;
    reg  [8:0] sampled = 9'd0;
    reg        high_water_over = 1'b0;
    integer    changes = 0;
    integer    samples = 0;
    always @(posedge clk_core) begin
        samples = samples + 1;
        if (dut.freed_core != seen) begin
            changes = changes + 1;
            if (dut.freed_core - seen > source - seen) begin
                fail("freed_core outside last seen to source:", dut.freed_core);
                if (shown < 20)
                    $display("      last seen %0d, source %0d (Gray %h), decoded from stage2 = %h",
                             seen, source, dut.freed_gray, sampled);
            end
            seen = dut.freed_core;
        end
        sampled = dut.freed_sync.stage2;
        if (dut.queued > 9'd256)
            fail("queued deltas above 256:", dut.queued);
        if (dut.queued_shown > 9'd256)
            fail("STATUS queued deltas above 256:", dut.queued_shown);
        if (dut.high_water > 9'd256 && !high_water_over) begin
            high_water_over = 1'b1;
            fail("QUEUE_HIGH_WATER above 256:", dut.high_water);
        end
    end

    // register reads, STATUS and QUEUE_HIGH_WATER
    integer reads = 0;
    task reg_read(input [5:0] address, output [31:0] value);
        begin
            @(posedge clk_core);
            #1;
            reg_req = 1'b1;
            reg_addr = address;
            @(posedge clk_core);
            #1;
            reg_req = 1'b0;
            value = reg_rdata;
            reads = reads + 1;
        end
    endtask

    reg [31:0] status, high_water;
    task read_registers;
        begin
            reg_read(6'h07, status);
            if (status[8:0] > 9'd256)
                fail("STATUS bits 8:0 read as", status[8:0]);
            reg_read(6'h0B, high_water);
            if (high_water > 32'd256)
                fail("QUEUE_HIGH_WATER read as", high_water);
        end
    endtask

    task wait_empty;
        integer quiet;
        begin
            quiet = 0;
            while (quiet < 200) begin
                @(posedge clk_core);
                quiet = dut.queued_shown == 9'd0 && !rgmii_tx_ctl ? quiet + 1 : 0;
            end
        end
    endtask

    integer round, rounds, cycles, frames_start;
    integer frames_seen = 0;
    always @(negedge rgmii_tx_ctl)
        frames_seen = frames_seen + 1;

    initial begin
        if (!$value$plusargs("rounds=%d", rounds))
            rounds = 8;
        #100000;
        core_reset_req = 1'b0;
        #30000;
        tx_reset_req = 1'b0;

        // normal traffic at several loads
        for (round = 0; round < rounds; round = round + 1) begin
            load = 5 + {$random(seed)} % 60;
            repeat (3000 + {$random(seed)} % 3000) @(posedge clk_core);
            load = 0;
            read_registers;
        end
        wait_empty;

        // the transmit domain held in reset until the queue holds 256 deltas, then
        // frames of 64 while the queue is refilled
        for (round = 0; round < rounds; round = round + 1) begin
            tx_reset_req = 1'b1;
            load = 100;
            cycles = 0;
            while (dut.queued_shown != 9'd256 && cycles < 2000) begin
                @(posedge clk_core);
                cycles = cycles + 1;
            end
            if (dut.queued_shown != 9'd256)
                fail("queue not full under the transmit reset:", dut.queued_shown);
            repeat ({$random(seed)} % 50) @(posedge clk_core);
            read_registers;
            tx_reset_req = 1'b0;
            frames_start = frames_seen;
            while (frames_seen - frames_start < 6)
                @(posedge clk_core);
            load = 0;
            read_registers;
            wait_empty;
        end
        read_registers;

        $display("tb_freed_pointer: seed %0d, transmit phase %0d ps, %0d deltas, %0d frames, %0d source steps (%0d of more than one), %0d core changes in %0d samples, %0d register reads",
                 seed_given, tx_phase, written, frames_seen, steps, jumps, changes, samples, reads);
        if (frames_seen < 10 * rounds || changes < 10 * rounds || reads < 4 * rounds)
            fail("too little traffic, frames", frames_seen);
        if (errors != 0)
            $fatal(1, "tb_freed_pointer: FAIL, %0d errors", errors);
        $display("tb_freed_pointer: PASS");
        $finish;
    end

    initial begin
        repeat (6) #1000000000;
        $fatal(1, "tb_freed_pointer: FAIL, simulation ran past its time limit");
    end

endmodule
