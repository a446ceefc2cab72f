`timescale 1ps/1ps

module tb_rx_line;

    localparam [47:0] LINE_MAC = 48'h024B4F420000;
    localparam [31:0] LINE_IP = 32'h0A000001;
    localparam [15:0] LINE_PORT = 16'd30000;

    // messages held when msg_ready stays low: 128 in the line buffer, one
    // reassembled, one between the gather register and the buffer output,
    // and two in the crossing fifo (one in its output stage and one that
    // still found room for four words)
    localparam HELD_MESSAGES = 132;

    // clocks: receive clock offset by PPM, core clock 87.5 MHz, transmit 125 MHz
    integer ppm = 100;
    real    rx_half;
    real    rx_edge;
    reg     rx_clk = 1'b0;
    reg     rx_run = 1'b1;
    reg     clk_core = 1'b0;
    reg     clk_tx = 1'b0;

    initial begin
        if (!$value$plusargs("ppm=%d", ppm))
            ppm = 100;
        rx_half = 4000.0 * (1.0 + ppm * 1.0e-6);
        rx_edge = 1000.0;
        forever begin
            if (!rx_run) begin
                wait (rx_run);
                rx_edge = $realtime;
            end
            rx_edge = rx_edge + rx_half;
            #(rx_edge - $realtime);
            rx_clk = ~rx_clk;
        end
    end

    // measured receive clock period over 10,000 cycles
    integer rx_edges = 0;
    real    rx_mark0 = 0.0;
    real    rx_mark1 = 0.0;
    always @(posedge rx_clk) begin
        rx_edges = rx_edges + 1;
        if (rx_edges == 100)
            rx_mark0 = $realtime;
        if (rx_edges == 10100)
            rx_mark1 = $realtime;
    end

    always #5714 clk_core = ~clk_core;
    always #4000 clk_tx = ~clk_tx;

    // time base
    reg [31:0] time_count = 32'd0;
    reg [31:0] time_gray = 32'd0;
    always @(posedge clk_tx) begin
        time_count <= time_count + 1;
        time_gray <= (time_count + 1) ^ ((time_count + 1) >> 1);
    end

    reg         rx_rst = 1'b1;
    reg         core_rst = 1'b1;
    reg  [3:0]  rgmii_rxd = 4'd0;
    reg         rgmii_rx_ctl = 1'b0;
    wire        msg_valid;
    reg         msg_ready = 1'b1;
    wire [255:0] msg_data;
    wire [31:0] msg_time;
    wire        line_up;

    reg         reg_req = 1'b0;
    reg         reg_we = 1'b0;
    reg  [5:0]  reg_addr = 6'd0;
    reg  [31:0] reg_wdata = 32'd0;
    wire [31:0] reg_rdata;

    rx_line #(
        .DEFAULT_DST_MAC(LINE_MAC), .DEFAULT_DST_IP(LINE_IP), .DEFAULT_DST_PORT(LINE_PORT)
    ) dut (
        .rx_clk(rx_clk), .rx_rst(rx_rst),
        .rgmii_rxd(rgmii_rxd), .rgmii_rx_ctl(rgmii_rx_ctl), .time_gray(time_gray),
        .clk_core(clk_core), .core_rst(core_rst),
        .msg_valid(msg_valid), .msg_ready(msg_ready), .msg_data(msg_data), .msg_time(msg_time),
        .line_up(line_up),
        .reg_req(reg_req), .reg_we(reg_we), .reg_addr(reg_addr),
        .reg_wdata(reg_wdata), .reg_rdata(reg_rdata)
    );

    integer errors = 0;

    // reference crc-32 of zlib, bit by bit
    function [31:0] crc_update(input [31:0] crc, input [7:0] data);
        integer k;
        reg [31:0] c;
        begin
            c = crc ^ {24'd0, data};
            for (k = 0; k < 8; k = k + 1)
                c = c[0] ? (c >> 1) ^ 32'hEDB88320 : c >> 1;
            crc_update = c;
        end
    endfunction

    // frame under construction
    reg [7:0] frame [0:2047];
    integer   frame_len;
    integer   frame_messages;
    reg [255:0] frame_message [0:63];
    integer   seq_next = 1;
    integer   seed = 11;

    task put16(input integer at, input [15:0] value);
        begin
            frame[at] = value[15:8];
            frame[at + 1] = value[7:0];
        end
    endtask

    task put32(input integer at, input [31:0] value);
        begin
            put16(at, value[31:16]);
            put16(at + 2, value[15:0]);
        end
    endtask

    task fix_ip_checksum;
        integer k;
        reg [31:0] sum;
        begin
            put16(24, 16'h0000);
            sum = 0;
            for (k = 14; k < 34; k = k + 2)
                sum = sum + {frame[k], frame[k + 1]};
            sum = (sum & 32'hFFFF) + (sum >> 16);
            sum = (sum & 32'hFFFF) + (sum >> 16);
            put16(24, ~sum[15:0]);
        end
    endtask

    // frame check sequence over everything before it, least significant byte first
    task fix_fcs;
        integer k;
        reg [31:0] crc;
        begin
            crc = 32'hFFFFFFFF;
            for (k = 0; k < frame_len - 4; k = k + 1)
                crc = crc_update(crc, frame[k]);
            crc = ~crc;
            frame[frame_len - 4] = crc[7:0];
            frame[frame_len - 3] = crc[15:8];
            frame[frame_len - 2] = crc[23:16];
            frame[frame_len - 1] = crc[31:24];
        end
    endtask

    task set_message_crc(input integer at);
        integer k;
        reg [31:0] crc;
        begin
            crc = 32'hFFFFFFFF;
            for (k = 0; k < 28; k = k + 1)
                crc = crc_update(crc, frame[at + k]);
            put32(at + 28, ~crc);
        end
    endtask

    task capture_messages;
        integer m;
        integer k;
        begin
            for (m = 0; m < frame_messages; m = m + 1)
                for (k = 0; k < 32; k = k + 1)
                    frame_message[m][255 - 8 * k -: 8] = frame[42 + 32 * m + k];
        end
    endtask

    // a correct frame of n messages to the given addresses
    task build_frame_to(input integer n, input [47:0] mac, input [31:0] ip, input [15:0] port);
        integer m;
        integer k;
        integer at;
        begin
            frame_messages = n;
            frame_len = 42 + 32 * n + 4;
            put16(0, mac[47:32]);
            put32(2, mac[31:0]);
            put16(6, 16'h024B);
            put32(8, 32'h4F4299AA);
            put16(12, 16'h0800);
            frame[14] = 8'h45;
            frame[15] = 8'h00;
            put16(16, 28 + 32 * n);
            put16(18, seq_next[15:0]);
            put16(20, 16'h0000);
            frame[22] = 8'd64;
            frame[23] = 8'd17;
            put32(26, 32'h0A000A01);
            put32(30, ip);
            put16(34, 16'd40000);
            put16(36, port);
            put16(38, 8 + 32 * n);
            put16(40, 16'h0000);
            for (m = 0; m < n; m = m + 1) begin
                at = 42 + 32 * m;
                put32(at, seq_next);
                for (k = 4; k < 28; k = k + 1)
                    frame[at + k] = $random(seed);
                set_message_crc(at);
                seq_next = seq_next + 1;
            end
            fix_ip_checksum;
            fix_fcs;
            capture_messages;
        end
    endtask

    task build_frame(input integer n);
        build_frame_to(n, LINE_MAC, LINE_IP, LINE_PORT);
    endtask

    // rgmii: the pins change a quarter period before each edge, so the data
    // is centred on the clock as the phy's own delay would leave it
    task send_symbol(input dv, input er, input [7:0] data);
        begin
            @(negedge rx_clk);
            #2000;
            rgmii_rxd = data[3:0];
            rgmii_rx_ctl = dv;
            @(posedge rx_clk);
            #2000;
            rgmii_rxd = data[7:4];
            rgmii_rx_ctl = dv ^ er;
        end
    endtask

    task idle(input integer cycles);
        integer k;
        for (k = 0; k < cycles; k = k + 1)
            send_symbol(1'b0, 1'b0, 8'h00);
    endtask

    // sfd arrival against the time base, one entry per frame sent
    integer frame_id = 0;
    reg [31:0] sfd_time [0:4095];

    // a reset can be set off at a given byte of the next frame
    integer rx_reset_at = -1;
    integer core_reset_at = -1;
    reg     core_reset_request = 1'b0;

    // send bytes 0 to stop - 1 with the given preamble, receive error at byte
    // error_at (none when negative), then an inter-frame gap
    task send_frame_part(input integer preamble, input integer stop, input integer error_at);
        integer k;
        begin
            for (k = 0; k < preamble; k = k + 1)
                send_symbol(1'b1, 1'b0, 8'h55);
            send_symbol(1'b1, 1'b0, 8'hD5);
            sfd_time[frame_id] = time_count;
            for (k = 0; k < stop; k = k + 1) begin
                if (k == rx_reset_at)
                    rx_rst = 1'b1;
                if (k == core_reset_at)
                    core_reset_request = 1'b1;
                send_symbol(1'b1, k == error_at, frame[k]);
            end
            idle(12);
            frame_id = frame_id + 1;
            rx_reset_at = -1;
            core_reset_at = -1;
        end
    endtask

    // core reset of four cycles, then a read of CONTROL in the first cycle after it
    integer core_reset_cycles = 0;
    reg     first_read = 1'b0;

    always @(negedge clk_core) begin
        if (first_read) begin
            first_read = 1'b0;
            reg_req = 1'b0;
            if (reg_rdata !== 32'd1) begin
                $display("ERROR: CONTROL reads %h in the first cycle after core reset", reg_rdata);
                errors = errors + 1;
            end
        end
        if (core_reset_request) begin
            core_reset_request = 1'b0;
            core_rst = 1'b1;
            core_reset_cycles = 4;
        end else if (core_reset_cycles != 0) begin
            core_reset_cycles = core_reset_cycles - 1;
            if (core_reset_cycles == 0) begin
                core_rst = 1'b0;
                reg_req = 1'b1;
                reg_we = 1'b0;
                reg_addr = 6'h00;
                first_read = 1'b1;
            end
        end
    end

    task send_frame;
        send_frame_part(7, frame_len, -1);
    endtask

    // expected messages, in order; optional ones may be lost to a reset
    reg [255:0] exp_data [0:4095];
    integer     exp_frame [0:4095];
    reg         exp_optional [0:4095];
    integer     exp_head = 0;
    integer     exp_tail = 0;
    integer     received = 0;
    integer     time_low = 1000;
    integer     time_high = -1000;

    task expect_message(input integer m, input optional);
        begin
            exp_data[exp_tail] = frame_message[m];
            exp_frame[exp_tail] = frame_id;
            exp_optional[exp_tail] = optional;
            exp_tail = exp_tail + 1;
        end
    endtask

    task expect_frame;
        integer m;
        for (m = 0; m < frame_messages; m = m + 1)
            expect_message(m, 1'b0);
    endtask

    // the receive reset reaches the core side, which the arbiter and the counters
    // read outside that reset, only at a core edge
    time core_edge = 0;
    always @(posedge clk_core)
        core_edge = $time;

    always @(dut.rx_in_reset or dut.line_fifo.side_reset[1].split.other_sync.last)
        if ($time != core_edge) begin
            $display("ERROR: receive reset seen on the core side between core edges at %0t", $time);
            errors = errors + 1;
        end

    integer offset;
    always @(posedge clk_core) begin
        if (core_rst && msg_valid) begin
            $display("ERROR: msg_valid during core reset");
            errors = errors + 1;
        end
        if (msg_valid && msg_ready) begin
            while (exp_head < exp_tail && exp_optional[exp_head] && exp_data[exp_head] != msg_data)
                exp_head = exp_head + 1;
            if (exp_head >= exp_tail) begin
                $display("ERROR: unexpected message %h", msg_data);
                errors = errors + 1;
            end else if (msg_data != exp_data[exp_head]) begin
                $display("ERROR: message %h, expected %h", msg_data, exp_data[exp_head]);
                errors = errors + 1;
                exp_head = exp_head + 1;
            end else begin
                offset = sfd_time[exp_frame[exp_head]] - msg_time;
                if (offset < time_low)
                    time_low = offset;
                if (offset > time_high)
                    time_high = offset;
                if (offset < -1 || offset > 3) begin
                    $display("ERROR: arrival time %0d for an sfd at %0d", msg_time,
                             sfd_time[exp_frame[exp_head]]);
                    errors = errors + 1;
                end
                exp_head = exp_head + 1;
            end
            received = received + 1;
        end
    end

    // register bus
    task reg_write(input [5:0] addr, input [31:0] data);
        begin
            @(negedge clk_core);
            reg_req = 1'b1;
            reg_we = 1'b1;
            reg_addr = addr;
            reg_wdata = data;
            @(negedge clk_core);
            reg_req = 1'b0;
            reg_we = 1'b0;
        end
    endtask

    task reg_read(input [5:0] addr, output [31:0] data);
        begin
            @(negedge clk_core);
            reg_req = 1'b1;
            reg_addr = addr;
            @(negedge clk_core);
            reg_req = 1'b0;
            data = reg_rdata;
        end
    endtask

    task check_reg(input [5:0] addr, input [31:0] want, input [8*20-1:0] name);
        reg [31:0] value;
        begin
            reg_read(addr, value);
            if (value !== want) begin
                $display("ERROR: %0s reads %0d (%h), expected %0d", name, value, value, want);
                errors = errors + 1;
            end
        end
    endtask

    integer count_ok = 0;
    integer count_fcs = 0;
    integer count_filtered = 0;
    integer count_truncated = 0;
    integer count_messages = 0;
    integer count_crc = 0;
    integer count_overflow = 0;

    task check_counters;
        begin
            check_reg(6'h08, count_ok, "FRAMES_OK");
            check_reg(6'h09, count_fcs, "FRAMES_FCS_ERROR");
            check_reg(6'h0A, count_filtered, "FRAMES_FILTERED");
            check_reg(6'h0B, count_truncated, "FRAMES_TRUNCATED");
            check_reg(6'h0C, count_messages, "MESSAGES");
            check_reg(6'h0D, count_crc, "MESSAGE_CRC_ERROR");
            check_reg(6'h0E, count_overflow, "FIFO_OVERFLOW");
        end
    endtask

    // wait for the expected messages, then for any extra ones, then compare
    task settle;
        integer waited;
        begin
            waited = 0;
            while (exp_head != exp_tail && waited < 4000) begin
                @(posedge clk_core);
                waited = waited + 1;
            end
            repeat (60) @(posedge clk_core);
            while (exp_head != exp_tail && exp_optional[exp_head])
                exp_head = exp_head + 1;
            if (exp_head != exp_tail) begin
                $display("ERROR: %0d expected messages not received", exp_tail - exp_head);
                errors = errors + 1;
                exp_head = exp_tail;
            end
            check_counters;
        end
    endtask

    task filtered_frame;
        begin
            send_frame;
            count_filtered = count_filtered + 1;
        end
    endtask

    integer k;
    integer n;
    integer m;
    integer stop_cycle;
    integer cycles;
    real measured_ppm;

    initial begin
        if (crc_update(crc_update(crc_update(crc_update(crc_update(crc_update(crc_update(
                crc_update(crc_update(32'hFFFFFFFF, "1"), "2"), "3"), "4"), "5"), "6"), "7"),
                "8"), "9") != ~32'hCBF43926) begin
            $display("FAIL tb_rx_line: reference crc is wrong");
            $finish;
        end
        $display("receive clock offset %0d ppm", ppm);

        repeat (4) @(posedge rx_clk);
        rx_rst = 1'b0;
        repeat (4) @(negedge clk_core);
        core_rst = 1'b0;
        idle(40);
        if (!line_up) begin
            $display("ERROR: line not up after reset");
            errors = errors + 1;
        end
        check_reg(6'h05, 32'd3, "STATUS");
        check_reg(6'h00, 32'd1, "CONTROL");
        check_reg(6'h01, {16'd0, LINE_MAC[47:32]}, "DST_MAC_HI");
        check_reg(6'h02, LINE_MAC[31:0], "DST_MAC_LO");
        check_reg(6'h03, LINE_IP, "DST_IP");
        check_reg(6'h04, {16'd0, LINE_PORT}, "DST_PORT");

        $display("case: good frames");
        build_frame(1);
        expect_frame;
        send_frame;
        build_frame(46);
        expect_frame;
        send_frame;
        build_frame(3);
        expect_frame;
        send_frame_part(1, frame_len, -1);
        build_frame(2);
        expect_frame;
        send_frame_part(0, frame_len, -1);
        build_frame(2);
        put16(20, 16'h4000);
        fix_ip_checksum;
        fix_fcs;
        expect_frame;
        send_frame;
        count_ok = count_ok + 5;
        count_messages = count_messages + 54;
        settle;

        $display("case: filter");
        build_frame(2); frame[5] = frame[5] ^ 8'h01; fix_fcs; filtered_frame;
        build_frame(2); frame[0] = 8'h03; fix_fcs; filtered_frame;
        build_frame(2); put16(12, 16'h86DD); fix_fcs; filtered_frame;
        build_frame(2); frame[14] = 8'h65; fix_ip_checksum; fix_fcs; filtered_frame;
        build_frame(2); frame[14] = 8'h46; fix_ip_checksum; fix_fcs; filtered_frame;
        build_frame(2); put16(20, 16'h2000); fix_ip_checksum; fix_fcs; filtered_frame;
        build_frame(2); put16(20, 16'h0001); fix_ip_checksum; fix_fcs; filtered_frame;
        build_frame(2); frame[23] = 8'd6; fix_ip_checksum; fix_fcs; filtered_frame;
        build_frame(2); frame[25] = frame[25] ^ 8'h10; fix_fcs; filtered_frame;
        build_frame(2); frame[33] = frame[33] ^ 8'h01; fix_ip_checksum; fix_fcs; filtered_frame;
        build_frame(2); put16(16, 28 + 64 + 1); put16(38, 8 + 64 + 1); fix_ip_checksum; fix_fcs; filtered_frame;
        build_frame(2); put16(16, 28); put16(38, 8); fix_ip_checksum; fix_fcs; filtered_frame;
        build_frame(47); fix_fcs; filtered_frame;
        build_frame(2); put16(38, 8 + 96); fix_fcs; filtered_frame;
        build_frame(2); put16(36, LINE_PORT + 1); fix_fcs; filtered_frame;
        build_frame(2); send_frame_part(7, 30, -1); count_filtered = count_filtered + 1;
        // a fragment of fewer than 6 bytes is not counted at all
        build_frame(2); send_frame_part(7, 4, -1);
        build_frame(1);
        expect_frame;
        send_frame;
        count_ok = count_ok + 1;
        count_messages = count_messages + 1;
        settle;

        $display("case: bad frame check sequence");
        build_frame(3);
        frame[frame_len - 1] = frame[frame_len - 1] ^ 8'h80;
        expect_frame;
        send_frame;
        count_fcs = count_fcs + 1;
        count_messages = count_messages + 3;
        settle;

        $display("case: bad message crc");
        build_frame(3);
        frame[42 + 32 + 10] = frame[42 + 32 + 10] ^ 8'h04;
        fix_fcs;
        capture_messages;
        expect_message(0, 1'b0);
        expect_message(2, 1'b0);
        send_frame;
        build_frame(2);
        frame[42 + 31] = frame[42 + 31] ^ 8'h01;
        fix_fcs;
        capture_messages;
        expect_message(1, 1'b0);
        send_frame;
        count_ok = count_ok + 2;
        count_crc = count_crc + 2;
        count_messages = count_messages + 3;
        settle;

        $display("case: truncation");
        build_frame(4);
        expect_message(0, 1'b0);
        expect_message(1, 1'b0);
        send_frame_part(7, 42 + 64 + 10, -1);
        build_frame(4);
        expect_message(0, 1'b0);
        expect_message(1, 1'b0);
        send_frame_part(7, 42 + 64, -1);
        count_truncated = count_truncated + 2;
        build_frame(2);
        expect_frame;
        send_frame_part(7, frame_len - 2, -1);
        count_fcs = count_fcs + 1;
        count_messages = count_messages + 6;
        settle;

        $display("case: receive error");
        build_frame(4);
        expect_message(0, 1'b0);
        expect_message(1, 1'b0);
        send_frame_part(7, frame_len, 42 + 64 + 5);
        build_frame(4);
        expect_frame;
        send_frame_part(7, frame_len, frame_len - 3);
        build_frame(2);
        send_frame_part(7, frame_len, 20);
        count_fcs = count_fcs + 3;
        count_messages = count_messages + 6;
        settle;

        $display("case: line fifo overflow");
        msg_ready = 1'b0;
        n = 0;
        for (k = 0; k < 4; k = k + 1) begin
            build_frame(46);
            for (m = 0; m < 46; m = m + 1) begin
                if (n < HELD_MESSAGES)
                    expect_message(m, 1'b0);
                n = n + 1;
            end
            send_frame;
        end
        count_ok = count_ok + 4;
        count_messages = count_messages + HELD_MESSAGES;
        count_overflow = count_overflow + 4 * 46 - HELD_MESSAGES;
        repeat (100) @(posedge clk_core);
        check_counters;
        msg_ready = 1'b1;
        settle;
        build_frame(5);
        expect_frame;
        send_frame;
        count_ok = count_ok + 1;
        count_messages = count_messages + 5;
        settle;

        $display("case: receive reset with the line backed up");
        msg_ready = 1'b0;
        build_frame(10);
        send_frame;
        count_ok = count_ok + 1;
        count_messages = count_messages + 10;
        repeat (40) @(negedge clk_core);
        if (!msg_valid) begin
            $display("ERROR: no message waiting before the receive reset");
            errors = errors + 1;
        end
        @(negedge rx_clk);
        rx_rst = 1'b1;
        repeat (6) @(negedge clk_core);
        if (msg_valid) begin
            $display("ERROR: message still offered during the receive reset");
            errors = errors + 1;
        end
        @(negedge rx_clk);
        rx_rst = 1'b0;
        msg_ready = 1'b1;
        idle(20);
        build_frame(4);
        expect_frame;
        send_frame;
        count_ok = count_ok + 1;
        count_messages = count_messages + 4;
        settle;

        $display("case: receive reset in mid-frame");
        build_frame(6);
        expect_message(0, 1'b0);
        expect_message(1, 1'b0);
        expect_message(2, 1'b0);
        count_messages = count_messages + 3;
        // well inside message 3, after message 2 has reached the core
        rx_reset_at = 42 + 96 + 28;
        send_frame;
        repeat (4) @(negedge clk_core);
        if (line_up) begin
            $display("ERROR: line up during receive reset");
            errors = errors + 1;
        end
        check_reg(6'h05, 32'd6, "STATUS");
        @(negedge rx_clk);
        rx_rst = 1'b0;
        settle;
        idle(20);
        if (!line_up) begin
            $display("ERROR: line not up after receive reset");
            errors = errors + 1;
        end
        // a frame whose sfd is the first byte after the reset
        build_frame(3);
        expect_frame;
        @(negedge rx_clk);
        rx_rst = 1'b1;
        repeat (5) @(posedge rx_clk);
        #1000;
        rx_rst = 1'b0;
        send_frame_part(0, frame_len, -1);
        count_ok = count_ok + 1;
        count_messages = count_messages + 3;
        settle;

        $display("case: core reset in mid-frame");
        build_frame(8);
        expect_message(0, 1'b0);
        expect_message(1, 1'b0);
        expect_message(2, 1'b1);
        for (k = 3; k < 8; k = k + 1)
            expect_message(k, 1'b0);
        core_reset_at = 42 + 96 + 12;
        send_frame;
        if (core_reset_cycles != 0 || first_read) begin
            $display("ERROR: core reset did not complete");
            errors = errors + 1;
        end
        count_ok = 1;
        count_fcs = 0;
        count_filtered = 0;
        count_truncated = 0;
        count_messages = 5;
        count_crc = 0;
        count_overflow = 0;
        settle;
        build_frame(2);
        expect_frame;
        send_frame;
        count_ok = count_ok + 1;
        count_messages = count_messages + 2;
        settle;

        $display("case: disable and new filter settings");
        reg_write(6'h00, 32'd0);
        repeat (4) @(negedge clk_core);
        if (line_up) begin
            $display("ERROR: line up while disabled");
            errors = errors + 1;
        end
        build_frame(2);
        send_frame;
        reg_write(6'h01, 32'h0000024B);
        reg_write(6'h02, 32'h4F420007);
        reg_write(6'h03, 32'h0A000009);
        reg_write(6'h04, 32'd31234);
        check_reg(6'h01, 32'h0000024B, "DST_MAC_HI");
        check_reg(6'h02, 32'h4F420007, "DST_MAC_LO");
        check_reg(6'h03, 32'h0A000009, "DST_IP");
        check_reg(6'h04, 32'd31234, "DST_PORT");
        reg_write(6'h00, 32'd1);
        idle(10);
        build_frame(2);
        send_frame;
        count_filtered = count_filtered + 1;
        build_frame_to(3, 48'h024B4F420007, 32'h0A000009, 16'd31234);
        expect_frame;
        send_frame;
        count_ok = count_ok + 1;
        count_messages = count_messages + 3;
        settle;

        $display("case: receive clock stop");
        idle(4);
        @(posedge rx_clk);
        rx_run = 1'b0;
        stop_cycle = 0;
        while (line_up && stop_cycle < 200) begin
            @(posedge clk_core);
            stop_cycle = stop_cycle + 1;
        end
        $display("  line down %0d core cycles after the receive clock stopped", stop_cycle);
        if (stop_cycle < 60 || stop_cycle > 72) begin
            $display("ERROR: line down after %0d core cycles", stop_cycle);
            errors = errors + 1;
        end
        check_reg(6'h05, 32'd0, "STATUS");
        repeat (200) @(posedge clk_core);
        rx_run = 1'b1;
        cycles = 0;
        while (!line_up && cycles < 200) begin
            @(posedge clk_core);
            cycles = cycles + 1;
        end
        if (!line_up) begin
            $display("ERROR: line not up after the receive clock restarted");
            errors = errors + 1;
        end
        build_frame_to(2, 48'h024B4F420007, 32'h0A000009, 16'd31234);
        expect_frame;
        send_frame;
        count_ok = count_ok + 1;
        count_messages = count_messages + 2;
        settle;

        $display("  %0d messages received, arrival time offsets %0d to %0d ticks",
                 received, time_low, time_high);
        measured_ppm = ((rx_mark1 - rx_mark0) / 10000.0 / 8000.0 - 1.0) * 1.0e6;
        $display("  receive clock measured at %0.1f ppm", measured_ppm);
        if (rx_mark1 == 0.0 || measured_ppm < ppm - 2 || measured_ppm > ppm + 2) begin
            $display("ERROR: receive clock is not offset as asked");
            errors = errors + 1;
        end
        if (errors == 0)
            $display("PASS tb_rx_line");
        else
            $display("FAIL tb_rx_line: %0d errors", errors);
        $finish;
    end

    initial begin
        #200000000;
        $display("FAIL tb_rx_line: timeout");
        $finish;
    end

endmodule
