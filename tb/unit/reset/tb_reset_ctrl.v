`timescale 1ps/1ps

module tb_reset_ctrl;

    localparam SHORT_PHY = 100;

    // clocks, each can be stopped
    reg [3:0] rx_run = 4'hF;
    reg core_run = 1'b1, sram_run = 1'b1, tx_run = 1'b1, host_run = 1'b1;
    reg [3:0] rx_clk = 4'h0;
    reg clk_core = 1'b0, clk_sram = 1'b0, clk_tx = 1'b0, clk_host = 1'b0;

    always #4000 if (rx_run[0]) rx_clk[0] = ~rx_clk[0];
    always #4001 if (rx_run[1]) rx_clk[1] = ~rx_clk[1];
    always #3999 if (rx_run[2]) rx_clk[2] = ~rx_clk[2];
    always #4002 if (rx_run[3]) rx_clk[3] = ~rx_clk[3];
    always #5714 if (core_run) clk_core = ~clk_core;
    always #3333 if (sram_run) clk_sram = ~clk_sram;
    always #4000 if (tx_run) clk_tx = ~clk_tx;
    always #8333 if (host_run) clk_host = ~clk_host;

    reg btn_rst_n = 1'b0;
    reg pll_a_lock = 1'b1, pll_b_lock = 1'b1;
    reg [3:0] req_rx = 4'd0;
    reg req_core = 1'b0, req_sram = 1'b0, req_tx = 1'b0, req_host = 1'b0;

    wire [3:0] rx_rst;
    wire core_rst, sram_rst, tx_rst, host_rst;
    wire [5:0] phy_rst_n, phy_rst_n_full;
    wire [9:0] status;

    reset_ctrl #(.PHY_RESET_CYCLES(SHORT_PHY)) dut (
        .btn_rst_n(btn_rst_n),
        .pll_a_lock(pll_a_lock),
        .pll_b_lock(pll_b_lock),
        .rx_clk(rx_clk),
        .clk_core(clk_core),
        .clk_sram(clk_sram),
        .clk_tx(clk_tx),
        .clk_host(clk_host),
        .req_rx(req_rx),
        .req_core(req_core),
        .req_sram(req_sram),
        .req_tx(req_tx),
        .req_host(req_host),
        .rx_rst(rx_rst),
        .core_rst(core_rst),
        .sram_rst(sram_rst),
        .tx_rst(tx_rst),
        .host_rst(host_rst),
        .phy_rst_n(phy_rst_n),
        .status(status)
    );

    // second instance with the production phy reset length
    wire [3:0] unused_rx;
    wire [3:0] unused_rst;
    wire [9:0] unused_status;
    reset_ctrl full (
        .btn_rst_n(btn_rst_n),
        .pll_a_lock(pll_a_lock),
        .pll_b_lock(pll_b_lock),
        .rx_clk(rx_clk),
        .clk_core(clk_core),
        .clk_sram(clk_sram),
        .clk_tx(clk_tx),
        .clk_host(clk_host),
        .req_rx(req_rx),
        .req_core(req_core),
        .req_sram(req_sram),
        .req_tx(req_tx),
        .req_host(req_host),
        .rx_rst(unused_rx),
        .core_rst(unused_rst[0]),
        .sram_rst(unused_rst[1]),
        .tx_rst(unused_rst[2]),
        .host_rst(unused_rst[3]),
        .phy_rst_n(phy_rst_n_full),
        .status(unused_status)
    );

    integer passed = 0;
    integer failed = 0;

    task check(input condition, input [8*72-1:0] what);
        begin
            if (condition) begin
                passed = passed + 1;
                $display("ok     %0s", what);
            end else begin
                failed = failed + 1;
                $display("FAIL   %0s (t=%0.1f ns)", what, $realtime / 1000.0);
            end
        end
    endtask

    // every release must fall on a rising edge of the domain's own clock
    realtime rx_edge [0:3];
    realtime core_edge = 0, sram_edge = 0, tx_edge = 0, host_edge = 0;
    integer bad_release = 0;

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : rx_watch
            initial rx_edge[g] = 0;
            always @(posedge rx_clk[g]) rx_edge[g] = $realtime;
            always @(negedge rx_rst[g])
                if ($realtime != rx_edge[g]) begin
                    bad_release = bad_release + 1;
                    $display("rx_rst[%0d] released off its clock edge at %0.1f ns", g, $realtime / 1000.0);
                end
        end
    endgenerate

    always @(posedge clk_core) core_edge = $realtime;
    always @(posedge clk_sram) sram_edge = $realtime;
    always @(posedge clk_tx) tx_edge = $realtime;
    always @(posedge clk_host) host_edge = $realtime;
    always @(negedge core_rst) if ($realtime != core_edge) bad_release = bad_release + 1;
    always @(negedge sram_rst) if ($realtime != sram_edge) bad_release = bad_release + 1;
    always @(negedge tx_rst) if ($realtime != tx_edge) bad_release = bad_release + 1;
    always @(negedge host_rst) if ($realtime != host_edge) bad_release = bad_release + 1;

    wire [7:0] domains = {host_rst, tx_rst, sram_rst, core_rst, rx_rst};

    // host stand-in: requests change just after a host edge, as from a register
    task host_cycles(input integer n);
        repeat (n) @(posedge clk_host);
    endtask

    task settle;
        #2000000;
    endtask

    integer count;
    realtime start, phy_release;
    realtime phy_rise = 0, phy_full_rise = 0;

    always @(posedge phy_rst_n[0]) phy_rise = $realtime;
    always @(posedge phy_rst_n_full[0]) phy_full_rise = $realtime;

    initial begin
        // power-up with the button held
        #100000;
        check(domains == 8'hFF, "every domain in reset while the button is held");
        check(phy_rst_n == 6'd0, "phys in reset while the button is held");

        // release
        btn_rst_n = 1'b1;
        start = $realtime;
        settle;
        check(domains == 8'h00, "every domain out of reset after the button");
        check(status == 10'b00_0000_0011, "status: both plls locked, nothing in reset");
        check(phy_rst_n == 6'h3F, "phys out of reset after the button");
        phy_release = phy_rise - start;
        $display("short phy reset released %0.1f ns after the button", phy_release / 1000.0);
        check(phy_release >= SHORT_PHY * 8000 && phy_release <= (SHORT_PHY + 6) * 8000,
              "phy reset held for its count of clk_tx cycles");

        // asynchronous assertion with every clock stopped
        rx_run = 4'h0; core_run = 0; sram_run = 0; tx_run = 0; host_run = 0;
        #20000;
        btn_rst_n = 1'b0;
        #1;
        check(domains == 8'hFF, "board reset asserts every domain with the clocks stopped");
        check(phy_rst_n == 6'd0, "board reset asserts the phy resets at once");
        #50000;
        btn_rst_n = 1'b1;
        #200000;
        check(domains == 8'hFF, "domains stay in reset while their clocks are stopped");

        // clocks return one by one, except rx line 2
        rx_run = 4'b1011;
        settle;
        check(rx_rst == 4'b0100, "receive domains release, line 2 without its clock stays in reset");
        check(core_rst && sram_rst && tx_rst && host_rst, "stopped domains still in reset");
        core_run = 1; sram_run = 1; tx_run = 1; host_run = 1;
        settle;
        check(domains == 8'b0000_0100, "returned clocks release their domains");
        rx_run[2] = 1'b1;
        repeat (4) @(posedge rx_clk[2]);
        #1;
        check(!rx_rst[2], "line 2 releases within four edges of its clock returning");

        // host requests, one domain each
        for (count = 0; count < 4; count = count + 1) begin
            @(posedge clk_host); #100 req_rx[count] = 1'b1;
            settle;
            check(domains == (8'd1 << count), "req_rx resets its own receive domain only");
            check(status[9:2] == (8'd1 << count), "status shows the receive domain in reset");
            @(posedge clk_host); #100 req_rx[count] = 1'b0;
            settle;
            check(domains == 8'h00, "req_rx released");
        end

        @(posedge clk_host); #100 req_core = 1'b1;
        settle;
        check(domains == 8'b0001_0000, "req_core resets the core domain only");
        check(status[6], "status shows the core domain in reset");
        @(posedge clk_host); #100 req_core = 1'b0;
        settle;

        @(posedge clk_host); #100 req_sram = 1'b1;
        settle;
        check(domains == 8'b0010_0000, "req_sram resets the sram domain only");
        check(status[7], "status shows the sram domain in reset");
        @(posedge clk_host); #100 req_sram = 1'b0;
        settle;

        @(posedge clk_host); #100 req_tx = 1'b1;
        settle;
        check(domains == 8'b0100_0000, "req_tx resets the transmit domain only");
        check(status[8], "status shows the transmit domain in reset");
        @(posedge clk_host); #100 req_tx = 1'b0;
        settle;
        check(domains == 8'h00 && phy_rst_n == 6'h3F, "all released, phys untouched by domain requests");

        // host pulse: 16 cycles of the host domain
        @(posedge clk_host); #100 req_host = 1'b1;
        @(posedge clk_host); #100 req_host = 1'b0;
        count = 0;
        @(posedge clk_host);
        while (host_rst) begin
            count = count + 1;
            @(posedge clk_host);
        end
        $display("host reset held for %0d host cycles", count);
        check(count >= 16 && count <= 19, "req_host holds the host domain for 16 cycles plus the release");
        check(domains[6:0] == 7'h00, "req_host touches no other domain");

        // pll a unlocked: core, sram and transmit
        pll_a_lock = 1'b0;
        #1;
        check(core_rst && sram_rst && tx_rst, "pll a unlock asserts core, sram and transmit at once");
        settle;
        check(domains == 8'b0111_0000, "pll a unlock leaves receive and host running");
        check(status[1:0] == 2'b10 || status[1:0] == 2'b00, "status shows pll a unlocked");
        check(phy_rst_n == 6'h3F, "pll a unlock leaves the phys running");
        pll_a_lock = 1'b1;
        settle;
        check(domains == 8'h00, "pll a relock releases");

        // pll b unlocked: core only
        pll_b_lock = 1'b0;
        #1;
        check(core_rst, "pll b unlock asserts core at once");
        settle;
        check(domains == 8'b0001_0000, "pll b unlock resets the core domain only");
        check(status[1:0] == 2'b01, "status shows pll b unlocked");
        pll_b_lock = 1'b1;
        settle;
        check(domains == 8'h00, "pll b relock releases");

        // phy count restarts while pll a is unlocked after a board reset
        btn_rst_n = 1'b0;
        #100000;
        pll_a_lock = 1'b0;
        btn_rst_n = 1'b1;
        #(2 * SHORT_PHY * 8000);
        check(phy_rst_n == 6'd0, "phys held while pll a is unlocked after a board reset");
        check(status[9] == 1'b0, "board reset bit clear after release");
        start = $realtime;
        pll_a_lock = 1'b1;
        wait (phy_rst_n == 6'h3F);
        check($realtime - start >= SHORT_PHY * 8000, "phy count runs on a locked clock only");
        settle;

        // production phy reset length, with the other clocks stopped to keep the run short
        rx_run = 4'h0; core_run = 0; sram_run = 0; host_run = 0;
        btn_rst_n = 1'b0;
        #100000;
        check(phy_rst_n_full == 6'd0, "production phy reset asserted by the board reset");
        btn_rst_n = 1'b1;
        start = $realtime;
        wait (phy_rst_n_full == 6'h3F);
        #1;
        phy_release = phy_full_rise - start;
        $display("production phy reset released %0.6f ms after the button", phy_release / 1.0e9);
        check(phy_release >= 10.0e9, "production phy reset lasts at least 10 ms");
        check(phy_release < 10.1e9, "production phy reset lasts under 10.1 ms");

        check(bad_release == 0, "every release on a rising edge of the domain's clock");

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "reset_ctrl testbench failed");
        $finish;
    end

    initial begin
        #40000000000;
        $display("FAIL   timeout");
        $fatal(1, "reset_ctrl testbench timed out");
    end

endmodule
