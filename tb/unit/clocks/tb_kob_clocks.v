`timescale 1ps/1ps

module tb_kob_clocks;

    reg osc_25m = 1'b0;
    always #20000 osc_25m = ~osc_25m;

    wire clk_tx, clk_sram, clk_sram_rd, clk_core;
    wire pll_a_lock, pll_b_lock;

    kob_clocks dut (
        .osc_25m(osc_25m),
        .clk_tx(clk_tx),
        .clk_sram(clk_sram),
        .clk_sram_rd(clk_sram_rd),
        .clk_core(clk_core),
        .pll_a_lock(pll_a_lock),
        .pll_b_lock(pll_b_lock)
    );

    integer passed = 0;
    integer failed = 0;

    task check(input condition, input [8*64-1:0] what);
        begin
            if (condition) begin
                passed = passed + 1;
                $display("ok     %0s", what);
            end else begin
                failed = failed + 1;
                $display("FAIL   %0s", what);
            end
        end
    endtask

    // lock order monitor, settled 1 ps after each change
    integer b_without_a = 0;
    always @(pll_a_lock or pll_b_lock) begin
        #1;
        if (pll_b_lock && !pll_a_lock)
            b_without_a = b_without_a + 1;
    end

    // edge times
    realtime tx_first, tx_last, sram_first, sram_last, rd_first, rd_last, core_first, core_last;
    integer tx_edges, sram_edges, rd_edges, core_edges;
    reg measuring = 1'b0;

    always @(posedge clk_tx) if (measuring) begin
        if (tx_edges == 0) tx_first = $realtime;
        tx_last = $realtime;
        tx_edges = tx_edges + 1;
    end
    always @(posedge clk_sram) if (measuring) begin
        if (sram_edges == 0) sram_first = $realtime;
        sram_last = $realtime;
        sram_edges = sram_edges + 1;
    end
    always @(posedge clk_sram_rd) if (measuring) begin
        if (rd_edges == 0) rd_first = $realtime;
        rd_last = $realtime;
        rd_edges = rd_edges + 1;
    end
    always @(posedge clk_core) if (measuring) begin
        if (core_edges == 0) core_first = $realtime;
        core_last = $realtime;
        core_edges = core_edges + 1;
    end

    function real period_ns(input realtime first, input realtime last, input integer edges);
        period_ns = (last - first) / (edges - 1) / 1000.0;
    endfunction

    task measure(input realtime length);
        begin
            tx_edges = 0; sram_edges = 0; rd_edges = 0; core_edges = 0;
            measuring = 1'b1;
            #(length);
            measuring = 1'b0;
        end
    endtask

    task settle_and_measure;
        begin
            #100000;
            measure(1000000);
        end
    endtask

    task lose_a(input integer mode, input real percent, input real degrees);
        begin
            dut.pll_a.drift_percent = percent;
            dut.pll_a.jump_degrees = degrees;
            dut.pll_a.output_mode = mode;
            dut.pll_a.lock_lost = 1'b1;
        end
    endtask

    task relock_a;
        begin
            dut.pll_a.output_mode = 0;
            dut.pll_a.lock_lost = 1'b0;
        end
    endtask

    function close(input real value, input real target, input real tolerance);
        close = (value > target - tolerance) && (value < target + tolerance);
    endfunction

    real period, phase;
    realtime a_rise, b_rise, sram_edge;

    initial begin
        // lock from power-up
        wait (pll_a_lock);
        a_rise = $realtime;
        wait (pll_b_lock);
        b_rise = $realtime;
        $display("pll a locked at %0.1f ns, pll b at %0.1f ns", a_rise / 1000.0, b_rise / 1000.0);
        check(b_rise > a_rise, "pll b locks after pll a");

        // frequencies over 2 us
        #100000;
        measure(2000000);

        period = period_ns(tx_first, tx_last, tx_edges);
        $display("clk_tx period %0.4f ns", period);
        check(close(period, 8.0, 0.001), "clk_tx at 125 MHz");
        period = period_ns(sram_first, sram_last, sram_edges);
        $display("clk_sram period %0.4f ns", period);
        check(close(period, 6.6667, 0.001), "clk_sram at 150 MHz");
        period = period_ns(rd_first, rd_last, rd_edges);
        $display("clk_sram_rd period %0.4f ns", period);
        check(close(period, 6.6667, 0.001), "clk_sram_rd at 150 MHz");
        period = period_ns(core_first, core_last, core_edges);
        $display("clk_core period %0.4f ns", period);
        check(close(period, 11.4286, 0.001), "clk_core at 87.5 MHz");

        // read capture phase: rd edge after a sram edge
        @(posedge clk_sram);
        sram_edge = $realtime;
        @(posedge clk_sram_rd);
        phase = ($realtime - sram_edge) / 1000.0;
        $display("clk_sram_rd rises %0.3f ns after clk_sram (%0.1f degrees)", phase, phase / 6.6667 * 360.0);
        check(close(phase, 4.167, 0.01), "clk_sram_rd at 225 degrees");

        // pll b keeps its own lock while pll a's drops: the output lock must still fall
        force dut.pll_b.RST = 1'b0;
        force dut.lock_a = 1'b0;
        #1000;
        check(dut.lock_b && !pll_b_lock, "pll b lock gated by pll a lock");
        release dut.lock_a;
        release dut.pll_b.RST;
        #1000;
        check(pll_a_lock && pll_b_lock, "both locks back after the gating check");

        // pll a loses lock: pll b's lock must drop with it and come back only after pll a relocks
        force dut.lock_a = 1'b0;
        #1;
        check(!pll_a_lock && !pll_b_lock, "pll b lock drops with pll a");
        #1000000;
        check(!dut.lock_b, "pll b held in reset while pll a is unlocked");
        release dut.lock_a;
        #1;
        check(pll_a_lock && !pll_b_lock, "pll b still unlocked when pll a returns");
        a_rise = $realtime;
        wait (pll_b_lock);
        $display("pll b relocked %0.1f ns after pll a", ($realtime - a_rise) / 1000.0);
        check($realtime - a_rise > 15 * 8000, "pll b relocks after 16 reference edges");

        check(b_without_a == 0, "pll b lock never seen without pll a lock");

        // outputs while out of lock
        #1000000;
        lose_a(1, 0.0, 0.0);
        settle_and_measure;
        check(tx_edges == 0 && sram_edges == 0 && rd_edges == 0, "pll a outputs held while stopped");
        check(!pll_a_lock && !pll_b_lock, "both locks down while pll a is stopped");
        dut.pll_a.output_mode = 0;
        settle_and_measure;
        check(close(period_ns(tx_first, tx_last, tx_edges), 8.0, 0.001), "clk_tx back at 125 MHz before relock");
        relock_a;
        wait (pll_b_lock);
        #100000;
        @(posedge clk_sram);
        sram_edge = $realtime;
        @(posedge clk_sram_rd);
        phase = ($realtime - sram_edge) / 1000.0;
        check(close(phase, 4.167, 0.01), "clk_sram_rd at 225 degrees after the stop");

        lose_a(2, 4.0, 100.0);
        settle_and_measure;
        period = period_ns(tx_first, tx_last, tx_edges);
        $display("clk_tx period %0.4f ns drifting by 4 %%", period);
        check(close(period, 8.0 / 1.04, 0.002), "clk_tx 4 % fast while drifting");
        check(close(period_ns(sram_first, sram_last, sram_edges), 6.6667 / 1.04, 0.002),
              "clk_sram 4 % fast while drifting");
        relock_a;
        wait (pll_b_lock);
        settle_and_measure;
        check(close(period_ns(tx_first, tx_last, tx_edges), 8.0, 0.001)
              && close(period_ns(core_first, core_last, core_edges), 11.4286, 0.001),
              "clk_tx and clk_core nominal after the drift");

        // pll b alone
        dut.pll_b.drift_percent = -3.0;
        dut.pll_b.output_mode = 2;
        dut.pll_b.lock_lost = 1'b1;
        settle_and_measure;
        period = period_ns(core_first, core_last, core_edges);
        $display("clk_core period %0.4f ns drifting by -3 %%", period);
        check(close(period, 11.4286 / 0.97, 0.002) && close(period_ns(tx_first, tx_last, tx_edges), 8.0, 0.001)
              && pll_a_lock && !pll_b_lock, "clk_core 3 % slow with pll a locked");
        dut.pll_b.output_mode = 1;
        settle_and_measure;
        check(core_edges == 0 && tx_edges > 0, "clk_core held while pll b is stopped");
        dut.pll_b.output_mode = 0;
        dut.pll_b.lock_lost = 1'b0;
        wait (pll_b_lock);
        settle_and_measure;
        check(close(period_ns(core_first, core_last, core_edges), 11.4286, 0.001), "clk_core nominal after relock");

        // pll b follows its reference without the reset that pll a's lock gives it
        force dut.pll_b.RST = 1'b0;
        lose_a(1, 0.0, 0.0);
        #200000;
        check(!dut.lock_b, "pll b loses lock when its reference stops");
        relock_a;
        wait (dut.lock_b);
        lose_a(2, 3.0, 0.0);
        #100000;
        check(!dut.lock_b, "pll b loses lock when its reference drifts");
        relock_a;
        release dut.pll_b.RST;
        wait (pll_b_lock);

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "kob_clocks testbench failed");
        $finish;
    end

    initial begin
        #100000000;
        $display("FAIL   timeout");
        $fatal(1, "kob_clocks testbench timed out");
    end

endmodule
