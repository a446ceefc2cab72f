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
        tx_edges = 0; sram_edges = 0; rd_edges = 0; core_edges = 0;
        measuring = 1'b1;
        #2000000;
        measuring = 1'b0;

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

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "kob_clocks testbench failed");
        $finish;
    end

    initial begin
        #50000000;
        $display("FAIL   timeout");
        $fatal(1, "kob_clocks testbench timed out");
    end

endmodule
