`timescale 1ps/1ps
`include "kob_defs.vh"

module tb_tx_port;

    // clocks, 87.5 MHz core and 125 MHz transmit
    reg clk_core = 1'b0;
    reg clk_tx = 1'b0;
    always #5714 clk_core = !clk_core;
    always #4000 clk_tx = !clk_tx;

    // resets as the reset controller makes them
    reg  core_reset_req = 1'b1;
    reg  tx_reset_req = 1'b1;
    wire core_rst, tx_rst;
    reset_sync core_sync (.clk(clk_core), .rst_async(core_reset_req), .rst(core_rst));
    reset_sync tx_sync (.clk(clk_tx), .rst_async(tx_reset_req), .rst(tx_rst));

    reg         board_reset_req = 1'b1;
    wire        board_rst_tx;
    wire [31:0] time_now, time_gray;
    reset_sync board_sync (.clk(clk_tx), .rst_async(board_reset_req), .rst(board_rst_tx));
    time_base timer (.clk(clk_tx), .rst(board_rst_tx), .time_now(time_now), .time_gray(time_gray));

    reg              delta_valid = 1'b0;
    wire             delta_ready;
    reg  [`DL_W-1:0] delta_data = {`DL_W{1'b0}};
    reg  [15:0]      epoch = 16'd0;
    reg              reg_req = 1'b0;
    reg              reg_we = 1'b0;
    reg  [5:0]       reg_addr = 6'd0;
    reg  [31:0]      reg_wdata = 32'd0;
    wire [31:0]      reg_rdata;
    wire             rgmii_txc, rgmii_tx_ctl;
    wire [3:0]       rgmii_txd;

    tx_port #(.PARTITION(1)) dut (
        .clk_core(clk_core),
        .core_rst(core_rst),
        .delta_valid(delta_valid),
        .delta_ready(delta_ready),
        .delta_data(delta_data),
        .epoch(epoch),
        .clk_tx(clk_tx),
        .tx_rst(tx_rst),
        .time_now(time_now),
        .rgmii_txc(rgmii_txc),
        .rgmii_txd(rgmii_txd),
        .rgmii_tx_ctl(rgmii_tx_ctl),
        .reg_req(reg_req),
        .reg_we(reg_we),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_rdata(reg_rdata)
    );

    integer log;
    integer errors = 0;

    // xorshift, so both simulators draw the same numbers
    reg [31:0] rng = 32'h2545F491;
    task draw(output [31:0] value);
        begin
            rng = rng ^ (rng << 13);
            rng = rng ^ (rng >> 17);
            rng = rng ^ (rng << 5);
            value = rng;
        end
    endtask

    // delta driver
    reg [`DL_W-1:0] pending [0:4095];
    integer pending_head = 0;
    integer pending_tail = 0;
    integer next_seq = 1000;

    task queue_deltas(input integer count, input integer old_epoch_every, input integer stale_every);
        integer k;
        reg [31:0] r1, r2, r3, r4, r5;
        reg [15:0] series, build_epoch;
        begin
            for (k = 0; k < count; k = k + 1) begin
                draw(r1);
                draw(r2);
                draw(r3);
                draw(r4);
                draw(r5);
                series = r1[15:0] == 16'hFFFF ? 16'h0000 : r1[15:0];
                build_epoch = (old_epoch_every != 0 && k % old_epoch_every == 1) ? epoch - 16'd1 : epoch;
                pending[pending_tail % 4096] = {series, next_seq[31:0], 3'd1 + {1'b0, r1[17:16]} + {2'b0, r1[18]},
                                                r1[19], r1[21:20], stale_every != 0 && k % stale_every == 2,
                                                r1[22], r1[23] & ~r1[22], r2, r3, r4, r5[15:0], build_epoch};
                next_seq = next_seq + 1;
                pending_tail = pending_tail + 1;
            end
        end
    endtask

    always @(posedge clk_core) begin
        if (delta_valid && delta_ready) begin
            $fdisplay(log, "push %0t %h", $time, delta_data);
            pending_head = pending_head + 1;
        end
        if (delta_valid && delta_ready && dut.clear_tx) begin
            $fdisplay(log, "error %0t delta accepted while the transmit side of the queue is clearing", $time);
            errors = errors + 1;
        end
        if (core_rst && delta_ready) begin
            $fdisplay(log, "error %0t delta_ready high during the core reset", $time);
            errors = errors + 1;
        end
        delta_valid <= pending_head != pending_tail;
        delta_data <= pending[pending_head % 4096];
    end

    // cycles from the end of a core reset to the first delta taken
    integer ready_wait;
    always @(negedge core_rst) begin
        ready_wait = 0;
        @(posedge clk_core);
        if (delta_valid) begin
            while (!delta_ready && ready_wait < 1000) begin
                ready_wait = ready_wait + 1;
                @(posedge clk_core);
            end
            $fdisplay(log, "core_ready %0t %0d", $time, ready_wait);
        end
    end

    // reset and epoch logging
    always @(core_rst) $fdisplay(log, "core_rst %0t %0d", $time, core_rst);
    always @(tx_rst) $fdisplay(log, "tx_rst %0t %0d", $time, tx_rst);

    task set_epoch(input [15:0] value);
        begin
            @(posedge clk_core);
            #1;
            epoch = value;
            $fdisplay(log, "epoch %0t %0d", $time, value);
        end
    endtask

    task mark(input [8*16-1:0] name);
        $fdisplay(log, "mark %0t %0s", $time, name);
    endtask

    // time base check
    reg [31:0] time_last = 32'd0;
    reg        time_seen = 1'b0;
    reg        time_reset_last = 1'b1;
    always @(posedge clk_tx) begin
        #1;
        if (time_seen && !time_reset_last && (time_now != time_last + 32'd1 || time_gray != (time_now ^ (time_now >> 1)))) begin
            $fdisplay(log, "error %0t time base %h gray %h after %h", $time, time_now, time_gray, time_last);
            errors = errors + 1;
        end
        if (time_seen && time_reset_last && time_now != 32'd0) begin
            $fdisplay(log, "error %0t time base %h during its reset", $time, time_now);
            errors = errors + 1;
        end
        time_last = time_now;
        time_seen = 1'b1;
        time_reset_last = board_rst_tx;
    end

    // rgmii receiver at the pins, sampling 2 ns into each half of txc
    reg [7:0]  rx_bytes [0:4095];
    integer    rx_count = 0;
    integer    rx_frames = 0;
    reg        rx_in_frame = 1'b0;
    reg [31:0] rx_t0 = 32'd0;
    reg [63:0] rx_start = 64'd0;
    reg [3:0]  low_nibble = 4'd0;
    reg        low_ctl = 1'b0;
    reg [31:0] low_time = 32'd0;
    integer    i;

    always @(posedge rgmii_txc) begin
        #2000;
        low_nibble = rgmii_txd;
        low_ctl = rgmii_tx_ctl;
        low_time = time_now;
    end

    always @(negedge rgmii_txc) begin
        #2000;
        if (low_ctl != rgmii_tx_ctl) begin
            $fdisplay(log, "error %0t tx_ctl halves differ", $time);
            errors = errors + 1;
        end
        if (low_ctl && rgmii_tx_ctl) begin
            if (!rx_in_frame) begin
                rx_in_frame = 1'b1;
                rx_count = 0;
                rx_t0 = low_time;
                rx_start = $time - 64'd6000;
            end
            rx_bytes[rx_count % 4096] = {rgmii_txd, low_nibble};
            rx_count = rx_count + 1;
        end else if (rx_in_frame) begin
            $fwrite(log, "frame %0d %0d ", rx_start, rx_t0);
            for (i = 0; i < rx_count; i = i + 1)
                $fwrite(log, "%h", rx_bytes[i]);
            $fwrite(log, "\n");
            rx_in_frame = 1'b0;
            rx_frames = rx_frames + 1;
        end
    end

    // waits
    task wait_quiet;
        integer idle;
        begin
            idle = 0;
            while (idle < 300) begin
                @(posedge clk_tx);
                if (rx_in_frame || rgmii_tx_ctl || pending_head != pending_tail || dut.queued_shown != 9'd0)
                    idle = 0;
                else
                    idle = idle + 1;
            end
        end
    endtask

    task wait_accepted;
        while (pending_head != pending_tail)
            @(posedge clk_core);
    endtask

    task wait_frame_start;
        begin
            while (rx_in_frame)
                @(posedge clk_tx);
            while (!rx_in_frame)
                @(posedge clk_tx);
        end
    endtask

    task wait_full_frame;
        begin
            wait_frame_start;
            while (rx_count < 30)
                @(posedge clk_tx);
            while ({rx_bytes[24], rx_bytes[25]} != 16'd2076) begin
                wait_frame_start;
                while (rx_count < 30)
                    @(posedge clk_tx);
            end
        end
    endtask

    task wait_byte(input integer index);
        while (rx_in_frame && rx_count < index)
            @(posedge clk_tx);
    endtask

    task queue_under_reset(input integer count);
        begin
            tx_reset_req = 1'b1;
            repeat (20) @(posedge clk_tx);
            @(negedge clk_core);
            queue_deltas(count, 0, 0);
            wait_accepted;
        end
    endtask

    task pulse_tx_reset(input integer cycles, input integer offset_ps);
        begin
            if (offset_ps > 0)
                #(offset_ps);
            tx_reset_req = 1'b1;
            repeat (cycles) @(posedge clk_tx);
            tx_reset_req = 1'b0;
        end
    endtask

    // register bus
    task reg_read(input [5:0] addr);
        begin
            @(posedge clk_core);
            #1;
            reg_req = 1'b1;
            reg_we = 1'b0;
            reg_addr = addr;
            @(posedge clk_core);
            #1;
            reg_req = 1'b0;
            $fdisplay(log, "reg %0t %0d %h", $time, addr, reg_rdata);
        end
    endtask

    task reg_write(input [5:0] addr, input [31:0] data);
        begin
            @(posedge clk_core);
            #1;
            reg_req = 1'b1;
            reg_we = 1'b1;
            reg_addr = addr;
            reg_wdata = data;
            @(posedge clk_core);
            #1;
            reg_req = 1'b0;
            reg_we = 1'b0;
            $fdisplay(log, "write %0t %0d %h", $time, addr, data);
        end
    endtask

    task read_all;
        integer a;
        for (a = 0; a < 16; a = a + 1)
            reg_read(a[5:0]);
    endtask

    integer position;
    integer round;
    reg [8*64-1:0] log_name;

    initial begin
        if (!$value$plusargs("log=%s", log_name))
            log_name = "tx.log";
        log = $fopen(log_name, "w");

        #100000;
        board_reset_req = 1'b0;
        core_reset_req = 1'b0;
        #30000;
        tx_reset_req = 1'b0;

        // power-up status delta
        mark("powerup");
        wait_quiet;
        read_all;

        // one delta on an idle port
        mark("single");
        @(negedge clk_core);
        queue_deltas(1, 0, 0);
        wait_quiet;

        // short burst
        mark("burst");
        @(negedge clk_core);
        queue_deltas(10, 0, 0);
        wait_quiet;

        // preload under a transmit reset, then drain in full frames
        mark("preload");
        queue_under_reset(150);
        repeat (10) @(posedge clk_core);
        reg_read(6'h07);
        @(negedge clk_tx);
        tx_reset_req = 1'b0;
        wait_quiet;
        mark("preload_end");
        read_all;

        // full rate
        mark("fullrate");
        @(negedge clk_core);
        queue_deltas(700, 0, 0);
        wait_accepted;
        wait_quiet;
        mark("fullrate_end");

        // epoch changes while the queue is deep
        mark("epoch");
        @(negedge clk_core);
        queue_deltas(400, 7, 5);
        wait_full_frame;
        wait_byte(50 + 32 * 20 + 5);
        set_epoch(16'd1);
        @(negedge clk_core);
        queue_deltas(100, 3, 0);
        wait_full_frame;
        wait_byte(50 + 32 * 63 + 9);
        set_epoch(16'd2);
        wait_full_frame;
        wait_byte(50 + 32 * 10 + 17);
        set_epoch(16'd3);
        repeat (2) @(posedge clk_core);
        set_epoch(16'd4);
        wait_full_frame;
        wait_byte(50 + 32 * 30);
        set_epoch(16'd5);
        set_epoch(16'd6);
        set_epoch(16'd7);

        // changes that land around the start of the last slot, the worst case
        for (round = 0; round < 8; round = round + 1) begin
            @(negedge clk_core);
            queue_deltas(64, 0, 0);
            wait_full_frame;
            wait_byte(50 + 32 * 63 - 12 + round);
            set_epoch(16'd8 + round[15:0]);
        end
        wait_accepted;
        wait_quiet;
        mark("epoch_end");
        read_all;

        // transmit resets inside frames
        mark("txreset");
        // the last rounds sweep the reset across the edge that commits a frame
        for (round = 0; round < 15; round = round + 1) begin
            @(negedge clk_core);
            queue_deltas(90, 0, 9);
            if (round < 2)
                wait_frame_start;
            else
                wait_full_frame;
            case (round)
                0: position = 3;
                1: position = 20;
                2: position = 30;
                3: position = 50 + 32 * 7 + 11;
                4: position = 50 + 32 * 40 + 31;
                5: position = 50 + 32 * 63;
                default: position = 50 + 32 * 64 + 1;
            endcase
            wait_byte(position);
            pulse_tx_reset(5 + round, round < 6 ? 700 * round : 1000 * (round - 6) + 500);
            if (round == 3) begin
                @(negedge clk_core);
                queue_deltas(1, 0, 0);
            end
        end
        wait_accepted;
        wait_quiet;
        mark("txreset_end");
        read_all;

        // an epoch change under a transmit reset, then a second reset in the frame that opens
        // with its status delta, which must open the resent frame again
        mark("epochreset");
        queue_under_reset(40);
        set_epoch(16'd16);
        repeat (10) @(posedge clk_core);
        @(negedge clk_tx);
        tx_reset_req = 1'b0;
        wait_frame_start;
        wait_byte(50 + 32 * 3);
        pulse_tx_reset(6, 0);
        wait_quiet;
        mark("epochreset_end");

        // header registers while idle
        mark("header");
        reg_write(6'h02, 32'h0000_1A2B);
        reg_write(6'h03, 32'h3C4D_5E6F);
        reg_write(6'h00, 32'hFFFF_0222);
        reg_write(6'h01, 32'h3344_5566);
        reg_write(6'h04, 32'hC0A8_0101);
        reg_write(6'h05, 32'hC0A8_0102);
        reg_write(6'h06, 32'h1234_ABCD);
        repeat (10) @(posedge clk_tx);
        @(negedge clk_core);
        queue_deltas(3, 0, 0);
        wait_quiet;
        read_all;

        // core reset in mid-frame, with a delta and a register read waiting
        mark("corereset");
        @(negedge clk_core);
        queue_deltas(300, 0, 0);
        wait_full_frame;
        wait_byte(300);
        core_reset_req = 1'b1;
        set_epoch(16'd0);
        repeat (20) @(posedge clk_core);
        core_reset_req = 1'b0;
        @(negedge core_rst);
        #1;
        reg_req = 1'b1;
        reg_we = 1'b0;
        reg_addr = 6'h08;
        @(posedge clk_core);
        #1;
        reg_req = 1'b0;
        $fdisplay(log, "reg %0t %0d %h", $time, 8, reg_rdata);
        wait_quiet;
        read_all;

        // core reset, then a transmit reset in its status frame
        mark("corereset2");
        @(negedge clk_core);
        queue_deltas(30, 0, 0);
        wait_frame_start;
        wait_byte(100);
        core_reset_req = 1'b1;
        repeat (4) @(posedge clk_core);
        core_reset_req = 1'b0;
        wait_frame_start;
        wait_byte(40);
        pulse_tx_reset(6, 0);
        wait_quiet;

        // fill the queue to full under a transmit reset
        mark("fill");
        tx_reset_req = 1'b1;
        @(negedge clk_core);
        queue_deltas(300, 0, 0);
        repeat (400) @(posedge clk_core);
        reg_read(6'h07);
        tx_reset_req = 1'b0;
        @(negedge tx_rst);
        wait_accepted;
        wait_quiet;
        mark("end");
        read_all;

        $fdisplay(log, "done %0t %0d", $time, errors);
        $fclose(log);
        $finish;
    end

    initial begin
        #20000000000;
        $fdisplay(log, "error %0t simulation ran past its time limit", $time);
        $fclose(log);
        $finish;
    end

endmodule
