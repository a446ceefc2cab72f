`timescale 1ns/1ps
`include "kob_defs.vh"

module tb_arbiter;

    reg clk = 1'b0;
    always #5 clk = ~clk;

    reg core_rst = 1'b1;
    reg [31:0] cycle = 0;
    always @(posedge clk)
        cycle <= cycle + 1;

    // line sources, each entry available from a given cycle
    localparam SLOTS = 4096;
    reg [31:0] a_seq [0:SLOTS-1];
    reg [7:0]  a_type [0:SLOTS-1];
    reg [31:0] a_at [0:SLOTS-1];
    reg [31:0] b_seq [0:SLOTS-1];
    reg [7:0]  b_type [0:SLOTS-1];
    reg [31:0] b_at [0:SLOTS-1];
    integer a_count = 0;
    integer b_count = 0;
    integer a_head = 0;
    integer b_head = 0;
    reg a_up = 1'b1;
    reg b_up = 1'b1;

    function [255:0] make_message(input [31:0] seq, input [7:0] msg_type);
        begin
            make_message = {seq, seq[15:0], msg_type, 8'h01, 8'h02, 24'd0,
                            seq ^ 32'h5A5A5A5A, ~seq, 64'h0123456789ABCDEF, 32'hC0FFEE00};
        end
    endfunction

    wire         a_valid = a_head < a_count && cycle >= a_at[a_head];
    wire         b_valid = b_head < b_count && cycle >= b_at[b_head];
    wire [255:0] a_data = make_message(a_seq[a_head], a_type[a_head]);
    wire [255:0] b_data = make_message(b_seq[b_head], b_type[b_head]);
    wire [31:0]  a_time = 32'hA0000000 | a_head;
    wire [31:0]  b_time = 32'hB0000000 | b_head;
    wire         a_ready;
    wire         b_ready;

    always @(posedge clk) begin
        if (a_valid && a_ready)
            a_head <= a_head + 1;
        if (b_valid && b_ready)
            b_head <= b_head + 1;
    end

    wire         fwd_valid;
    reg          fwd_ready = 1'b1;
    wire [255:0] fwd_data;
    wire [31:0]  fwd_time;
    wire [15:0]  fwd_epoch;
    wire [15:0]  epoch;
    reg          random_ready = 1'b0;

    reg         reg_req = 1'b0;
    reg         reg_we = 1'b0;
    reg [5:0]   reg_addr = 6'd0;
    reg [31:0]  reg_wdata = 32'd0;
    wire [31:0] reg_rdata;

    arbiter dut (
        .clk_core(clk), .core_rst(core_rst),
        .a_valid(a_valid), .a_ready(a_ready), .a_data(a_data), .a_time(a_time), .a_up_line(a_up),
        .b_valid(b_valid), .b_ready(b_ready), .b_data(b_data), .b_time(b_time), .b_up_line(b_up),
        .fwd_valid(fwd_valid), .fwd_ready(fwd_ready), .fwd_data(fwd_data),
        .fwd_time(fwd_time), .fwd_epoch(fwd_epoch), .epoch(epoch),
        .reg_req(reg_req), .reg_we(reg_we), .reg_addr(reg_addr),
        .reg_wdata(reg_wdata), .reg_rdata(reg_rdata)
    );

    integer seed = 1;
    always @(posedge clk)
        if (random_ready)
            fwd_ready <= ($random(seed) & 1) == 1;
        else
            fwd_ready <= 1'b1;

    // forwarded stream against the expected list
    reg [31:0] exp_seq [0:SLOTS-1];
    reg [15:0] exp_epoch [0:SLOTS-1];
    reg [1:0]  exp_line [0:SLOTS-1];
    integer exp_count = 0;
    integer got_count = 0;
    reg [31:0] got_cycle [0:SLOTS-1];
    integer errors = 0;

    // a gap is never confirmed while a head that the line has shown since the
    // cycle before, and that is not being taken, holds the expected number
    integer confirms = 0;
    reg     a_held = 1'b0;
    reg     b_held = 1'b0;
    reg [31:0] a_held_seq = 32'd0;
    reg [31:0] b_held_seq = 32'd0;
    reg [7:0]  a_held_type = 8'd0;
    reg [7:0]  b_held_type = 8'd0;

    always @(posedge clk) begin
        if (!core_rst && dut.confirm) begin
            confirms = confirms + 1;
            if ((a_held && a_up && a_held_type != `MSG_HEARTBEAT && a_held_seq == dut.expected) ||
                (b_held && b_up && b_held_type != `MSG_HEARTBEAT && b_held_seq == dut.expected)) begin
                $display("ERROR: gap confirmed at cycle %0d while a head holds the expected number", cycle);
                errors = errors + 1;
            end
        end
        a_held <= a_valid && !a_ready;
        b_held <= b_valid && !b_ready;
        a_held_seq <= a_data[255:224];
        b_held_seq <= b_data[255:224];
        a_held_type <= a_data[207:200];
        b_held_type <= b_data[207:200];
    end

    // edge at which FORWARDED counts, as cycle numbers are seen at the negedge
    integer    count_edge = 0;
    reg [31:0] forwarded_before = 32'd0;
    always @(negedge clk) begin
        if (dut.forwarded != forwarded_before && dut.forwarded != 32'd0 && count_edge == 0)
            count_edge = cycle;
        forwarded_before = dut.forwarded;
    end

    // in free mode forwards are counted by whether they carry the late number,
    // and each trial's stream is kept for a check of its whole outcome
    reg        free_mode = 1'b0;
    integer    late_forwards = 0;
    integer    free_count = 0;
    reg [31:0] free_seq [0:7];
    reg [15:0] free_epoch [0:7];

    // in running mode only the order is checked: each forward follows the last
    reg        running_mode = 1'b0;
    reg        have_last = 1'b0;
    reg [31:0] last_seq = 32'd0;

    always @(posedge clk)
        if (fwd_valid && fwd_ready && !core_rst) begin
            got_cycle[got_count] <= cycle;
            if (free_mode) begin
                if (fwd_data[255:224] == 32'd5002)
                    late_forwards = late_forwards + 1;
                if (free_count < 8) begin
                    free_seq[free_count] = fwd_data[255:224];
                    free_epoch[free_count] = fwd_epoch;
                end
                free_count = free_count + 1;
            end else if (running_mode) begin
                if (have_last && fwd_data[255:224] != last_seq + 1) begin
                    $display("ERROR: forward of seq %h follows %h", fwd_data[255:224], last_seq);
                    errors = errors + 1;
                end
                have_last = 1'b1;
                last_seq = fwd_data[255:224];
            end else if (got_count >= exp_count) begin
                $display("ERROR: unexpected forward seq %h at cycle %0d", fwd_data[255:224], cycle);
                errors = errors + 1;
            end else begin
                if (fwd_data[255:224] != exp_seq[got_count] || fwd_epoch != exp_epoch[got_count]) begin
                    $display("ERROR: forward %0d is seq %h epoch %0d, expected seq %h epoch %0d",
                             got_count, fwd_data[255:224], fwd_epoch, exp_seq[got_count], exp_epoch[got_count]);
                    errors = errors + 1;
                end
                if (fwd_data != make_message(fwd_data[255:224], fwd_data[207:200])) begin
                    $display("ERROR: forward %0d carries corrupt data", got_count);
                    errors = errors + 1;
                end
                if (exp_line[got_count] == 2'd1 && fwd_time[31:28] != 4'hA ||
                    exp_line[got_count] == 2'd2 && fwd_time[31:28] != 4'hB) begin
                    $display("ERROR: forward %0d of seq %h came from the wrong line (time %h)",
                             got_count, fwd_data[255:224], fwd_time);
                    errors = errors + 1;
                end
            end
            got_count = got_count + 1;
        end

    task push_a(input [31:0] seq, input [7:0] msg_type, input [31:0] at);
        begin
            a_seq[a_count] = seq;
            a_type[a_count] = msg_type;
            a_at[a_count] = at;
            a_count = a_count + 1;
        end
    endtask

    task push_b(input [31:0] seq, input [7:0] msg_type, input [31:0] at);
        begin
            b_seq[b_count] = seq;
            b_type[b_count] = msg_type;
            b_at[b_count] = at;
            b_count = b_count + 1;
        end
    endtask

    task expect_fwd(input [31:0] seq, input [15:0] ep, input [1:0] line);
        begin
            exp_seq[exp_count] = seq;
            exp_epoch[exp_count] = ep;
            exp_line[exp_count] = line;
            exp_count = exp_count + 1;
        end
    endtask

    task reg_write(input [5:0] addr, input [31:0] data);
        begin
            @(negedge clk);
            reg_req = 1'b1;
            reg_we = 1'b1;
            reg_addr = addr;
            reg_wdata = data;
            @(negedge clk);
            reg_req = 1'b0;
            reg_we = 1'b0;
        end
    endtask

    task reg_read(input [5:0] addr, output [31:0] data);
        begin
            @(negedge clk);
            reg_req = 1'b1;
            reg_addr = addr;
            @(negedge clk);
            reg_req = 1'b0;
            data = reg_rdata;
        end
    endtask

    task check_reg(input [5:0] addr, input [31:0] want, input [8*16-1:0] name);
        reg [31:0] value;
        begin
            reg_read(addr, value);
            if (value !== want) begin
                $display("ERROR: %0s reads %0d (%h), expected %0d", name, value, value, want);
                errors = errors + 1;
            end
        end
    endtask

    task check_counters(input [31:0] forwarded, input [31:0] duplicates, input [31:0] gaps,
                        input [31:0] lost, input [31:0] heartbeats, input [31:0] expiries,
                        input [31:0] discarded);
        begin
            check_reg(6'h08, forwarded, "FORWARDED");
            check_reg(6'h09, duplicates, "DUPLICATES");
            check_reg(6'h0A, gaps, "GAPS");
            check_reg(6'h0B, lost, "LOST");
            check_reg(6'h0C, heartbeats, "HEARTBEATS");
            check_reg(6'h0D, expiries, "HOLD_EXPIRIES");
            check_reg(6'h0E, discarded, "DISCARDED");
        end
    endtask

    // fresh start: reset the unit and empty the sources
    task start_case(input [8*40-1:0] name);
        begin
            $display("case: %0s", name);
            @(negedge clk);
            core_rst = 1'b1;
            a_count = 0;
            b_count = 0;
            a_head = 0;
            b_head = 0;
            exp_count = 0;
            got_count = 0;
            a_up = 1'b1;
            b_up = 1'b1;
            random_ready = 1'b0;
            repeat (3) @(negedge clk);
            core_rst = 1'b0;
        end
    endtask

    // run until both sources are empty and the output has been quiet
    task drain(input integer quiet);
        integer idle;
        begin
            idle = 0;
            while (idle < quiet) begin
                @(posedge clk);
                if (a_head < a_count || b_head < b_count || fwd_valid)
                    idle = 0;
                else
                    idle = idle + 1;
            end
            if (got_count != exp_count) begin
                $display("ERROR: %0d forwards, expected %0d", got_count, exp_count);
                errors = errors + 1;
            end
        end
    endtask

    integer i;
    integer t0;
    integer gap_seen;
    integer lag;
    integer lost_count;
    integer read_edge;
    integer aimed = 0;
    integer changes;
    reg [6:0] reads_seen = 7'd0;
    reg [31:0] value;
    reg [31:0] s;

    initial begin
        repeat (4) @(negedge clk);

        // access in the first cycle after reset
        core_rst = 1'b0;
        reg_read(6'h00, value);
        if (value != 32'd350) begin
            $display("ERROR: HOLD_CYCLES reads %0d after reset", value);
            errors = errors + 1;
        end
        check_reg(6'h03, 32'h0000000C, "STATUS");

        start_case("duplicates");
        t0 = cycle;
        for (i = 0; i < 20; i = i + 1) begin
            push_a(100 + i, `MSG_NEW, t0 + 10 + 4 * i);
            push_b(100 + i, `MSG_NEW, t0 + 60 + 4 * i);
            expect_fwd(100 + i, 0, 2'd1);
        end
        drain(100);
        check_counters(20, 20, 0, 0, 0, 0, 0);
        check_reg(6'h01, 120, "EXPECTED");
        check_reg(6'h02, 0, "EPOCH");

        start_case("holes filled by the other line");
        t0 = cycle;
        for (i = 0; i < 20; i = i + 1) begin
            if (i != 5 && i != 12)
                push_a(200 + i, `MSG_NEW, t0 + 10 + 4 * i);
            if (i != 8)
                push_b(200 + i, `MSG_NEW, t0 + 40 + 4 * i);
            expect_fwd(200 + i, 0, (i == 5 || i == 12) ? 2'd2 : 2'd0);
        end
        drain(100);
        check_counters(20, 17, 0, 0, 0, 0, 0);

        start_case("gap on both lines");
        t0 = cycle;
        for (i = 0; i < 11; i = i + 1) begin
            if (i != 5) begin
                push_a(300 + i, `MSG_NEW, t0 + 10 + 4 * i);
                push_b(300 + i, `MSG_NEW, t0 + 12 + 4 * i);
                expect_fwd(300 + i, i < 5 ? 0 : 1, 2'd0);
            end
        end
        drain(100);
        check_counters(10, 10, 1, 1, 0, 0, 0);
        check_reg(6'h02, 1, "EPOCH");
        // both lines had passed by cycle t0 + 32, far inside the hold time
        lag = got_cycle[5] - (t0 + 32);
        if (lag > 12) begin
            $display("ERROR: gap by both lines took %0d cycles", lag);
            errors = errors + 1;
        end

        start_case("gap by the hold timer");
        t0 = cycle;
        for (i = 0; i < 11; i = i + 1)
            if (i != 5) begin
                push_a(400 + i, `MSG_NEW, t0 + 10 + 4 * i);
                expect_fwd(400 + i, i < 5 ? 0 : 1, 2'd1);
            end
        drain(500);
        check_counters(10, 0, 1, 1, 0, 1, 0);
        // the hole is seen when 406 reaches the head
        lag = got_cycle[5] - (t0 + 34);
        $display("  hold timer gap after %0d cycles (HOLD_CYCLES 350)", lag);
        if (lag < 350 || lag > 356) begin
            $display("ERROR: hold timer confirmed after %0d cycles", lag);
            errors = errors + 1;
        end

        start_case("gap by the hold timer, HOLD_CYCLES 100");
        reg_write(6'h00, 100);
        check_reg(6'h00, 100, "HOLD_CYCLES");
        t0 = cycle;
        for (i = 0; i < 6; i = i + 1)
            if (i != 2) begin
                push_b(450 + i, `MSG_NEW, t0 + 10 + 4 * i);
                expect_fwd(450 + i, i < 2 ? 0 : 1, 2'd2);
            end
        drain(300);
        lag = got_cycle[2] - (t0 + 22);
        $display("  hold timer gap after %0d cycles (HOLD_CYCLES 100)", lag);
        if (lag < 100 || lag > 106) begin
            $display("ERROR: hold timer confirmed after %0d cycles", lag);
            errors = errors + 1;
        end
        check_counters(5, 0, 1, 1, 0, 1, 0);

        start_case("gap with the other line down");
        b_up = 1'b0;
        t0 = cycle;
        for (i = 0; i < 11; i = i + 1) begin
            if (i != 5) begin
                push_a(500 + i, `MSG_NEW, t0 + 10 + 4 * i);
                expect_fwd(500 + i, i < 5 ? 0 : 1, 2'd1);
            end
            push_b(500 + i, `MSG_NEW, t0 + 10 + 4 * i);
        end
        drain(100);
        check_counters(10, 0, 1, 1, 0, 0, 11);
        lag = got_cycle[5] - (t0 + 34);
        if (lag > 12) begin
            $display("ERROR: gap with line B down took %0d cycles", lag);
            errors = errors + 1;
        end
        check_reg(6'h03, 32'h00000005, "STATUS");

        start_case("heartbeat equal to the expected number");
        t0 = cycle;
        push_a(598, `MSG_NEW, t0 + 10);
        push_a(599, `MSG_NEW, t0 + 14);
        push_a(600, `MSG_HEARTBEAT, t0 + 18);
        push_a(600, `MSG_NEW, t0 + 40);
        push_a(601, `MSG_NEW, t0 + 44);
        push_b(598, `MSG_NEW, t0 + 12);
        push_b(599, `MSG_NEW, t0 + 16);
        push_b(600, `MSG_HEARTBEAT, t0 + 20);
        push_b(600, `MSG_NEW, t0 + 42);
        push_b(601, `MSG_NEW, t0 + 46);
        for (i = 0; i < 4; i = i + 1)
            expect_fwd(598 + i, 0, 2'd1);
        drain(100);
        check_counters(4, 4, 0, 0, 2, 0, 0);

        start_case("heartbeat ahead on one line");
        t0 = cycle;
        for (i = 0; i < 3; i = i + 1) begin
            push_a(700 + i, `MSG_NEW, t0 + 10 + 4 * i);
            push_b(700 + i, `MSG_NEW, t0 + 60 + 4 * i);
        end
        push_a(705, `MSG_HEARTBEAT, t0 + 30);
        push_a(705, `MSG_NEW, t0 + 34);
        push_b(703, `MSG_NEW, t0 + 100);
        push_b(704, `MSG_NEW, t0 + 104);
        push_b(705, `MSG_NEW, t0 + 108);
        for (i = 0; i < 6; i = i + 1)
            expect_fwd(700 + i, 0, i == 3 || i == 4 ? 2'd2 : 2'd1);
        drain(100);
        check_counters(6, 4, 0, 0, 1, 0, 0);

        start_case("heartbeat ahead on both lines");
        t0 = cycle;
        for (i = 0; i < 3; i = i + 1) begin
            push_a(800 + i, `MSG_NEW, t0 + 10 + 4 * i);
            push_b(800 + i, `MSG_NEW, t0 + 12 + 4 * i);
            expect_fwd(800 + i, 0, 2'd1);
        end
        push_a(806, `MSG_HEARTBEAT, t0 + 30);
        push_b(806, `MSG_HEARTBEAT, t0 + 36);
        push_a(806, `MSG_NEW, t0 + 80);
        push_b(806, `MSG_NEW, t0 + 82);
        expect_fwd(806, 1, 2'd1);
        drain(100);
        check_counters(4, 4, 1, 3, 2, 0, 0);

        start_case("ties go to line A");
        t0 = cycle;
        for (i = 0; i < 10; i = i + 1) begin
            push_a(900 + i, `MSG_NEW, t0 + 10 + 6 * i);
            push_b(900 + i, `MSG_NEW, t0 + 10 + 6 * i);
            expect_fwd(900 + i, 0, 2'd1);
        end
        drain(100);
        check_counters(10, 10, 0, 0, 0, 0, 0);

        start_case("start near 2^31");
        t0 = cycle;
        push_b(32'h7FFFFFFE, `MSG_NEW, t0 + 10);
        expect_fwd(32'h7FFFFFFE, 0, 2'd2);
        for (i = 1; i < 6; i = i + 1) begin
            push_a(32'h7FFFFFFE + i, `MSG_NEW, t0 + 20 + 4 * i);
            push_b(32'h7FFFFFFE + i, `MSG_NEW, t0 + 22 + 4 * i);
            expect_fwd(32'h7FFFFFFE + i, 0, 2'd1);
        end
        push_a(32'h7FFFFFFF, `MSG_NEW, t0 + 80);
        push_a(32'h80000004, `MSG_NEW, t0 + 84);
        expect_fwd(32'h80000004, 0, 2'd1);
        drain(100);
        check_counters(7, 6, 0, 0, 0, 0, 0);
        check_reg(6'h01, 32'h80000005, "EXPECTED");

        start_case("across the 2^32 wrap");
        t0 = cycle;
        for (i = 0; i < 8; i = i + 1) begin
            s = 32'hFFFFFFFC + i;
            if (s != 32'hFFFFFFFF && s != 32'h0) begin
                push_a(s, `MSG_NEW, t0 + 10 + 4 * i);
                push_b(s, `MSG_NEW, t0 + 12 + 4 * i);
                expect_fwd(s, i < 3 ? 0 : 1, 2'd1);
            end
        end
        push_b(32'hFFFFFFFE, `MSG_NEW, t0 + 100);
        drain(100);
        check_counters(6, 7, 1, 2, 0, 0, 0);
        check_reg(6'h01, 32'h00000004, "EXPECTED");

        start_case("hole filled across the wrap");
        t0 = cycle;
        for (i = 0; i < 8; i = i + 1) begin
            s = 32'hFFFFFFFC + i;
            if (s != 32'h0)
                push_a(s, `MSG_NEW, t0 + 10 + 4 * i);
            push_b(s, `MSG_NEW, t0 + 60 + 4 * i);
            expect_fwd(s, 0, s == 32'h0 ? 2'd2 : 2'd0);
        end
        drain(100);
        check_counters(8, 7, 0, 0, 0, 0, 0);

        start_case("corrupt message after a long idle");
        t0 = cycle;
        for (i = 0; i < 6; i = i + 1) begin
            push_a(1000 + i, `MSG_NEW, t0 + 10 + 4 * i);
            push_b(1000 + i, `MSG_NEW, t0 + 12 + 4 * i);
            expect_fwd(1000 + i, 0, 2'd1);
        end
        // both idle for 2000 cycles, then 1006 fails its crc on line A
        push_a(1007, `MSG_NEW, t0 + 2040);
        push_a(1008, `MSG_NEW, t0 + 2044);
        push_b(1006, `MSG_NEW, t0 + 2040 + 300);
        push_b(1007, `MSG_NEW, t0 + 2044 + 300);
        push_b(1008, `MSG_NEW, t0 + 2048 + 300);
        expect_fwd(1006, 0, 2'd2);
        expect_fwd(1007, 0, 2'd1);
        expect_fwd(1008, 0, 2'd1);
        drain(500);
        check_counters(9, 8, 0, 0, 0, 0, 0);
        check_reg(6'h02, 0, "EPOCH");

        start_case("disabled line");
        b_up = 1'b0;
        t0 = cycle;
        for (i = 0; i < 10; i = i + 1) begin
            push_a(1100 + i, `MSG_NEW, t0 + 10 + 4 * i);
            push_b(1100 + i, `MSG_NEW, t0 + 8 + 4 * i);
            expect_fwd(1100 + i, 0, 2'd1);
        end
        push_b(1200, `MSG_HEARTBEAT, t0 + 80);
        drain(100);
        check_counters(10, 0, 0, 0, 0, 0, 11);

        start_case("first number after reset is a heartbeat");
        t0 = cycle;
        push_a(1300, `MSG_HEARTBEAT, t0 + 10);
        push_b(1301, `MSG_NEW, t0 + 12);
        push_a(1300, `MSG_NEW, t0 + 30);
        push_a(1301, `MSG_NEW, t0 + 34);
        expect_fwd(1300, 0, 2'd1);
        expect_fwd(1301, 0, 2'd2);
        drain(100);
        check_counters(2, 1, 0, 0, 1, 0, 0);

        start_case("throughput");
        t0 = cycle;
        for (i = 0; i < 400; i = i + 1) begin
            push_a(2000 + i, `MSG_NEW, t0 + 10);
            push_b(2000 + i, `MSG_NEW, t0 + 10);
            expect_fwd(2000 + i, 0, 2'd1);
        end
        drain(100);
        lag = got_cycle[399] - got_cycle[0];
        $display("  400 messages forwarded in %0d cycles", lag);
        if (lag > 4 * 399) begin
            $display("ERROR: throughput below one message per 4 cycles");
            errors = errors + 1;
        end
        check_counters(400, 400, 0, 0, 0, 0, 0);

        start_case("random skew, loss on one line, stalls");
        random_ready = 1'b1;
        t0 = cycle;
        lost_count = 0;
        for (i = 0; i < 1500; i = i + 1) begin
            s = 32'hFFFFFD00 + i;
            lag = $random(seed) & 8'hFF;
            gap_seen = $random(seed) & 3;
            if (gap_seen != 1)
                push_a(s, `MSG_NEW, t0 + 10 + 8 * i);
            if (gap_seen != 2)
                push_b(s, `MSG_NEW, t0 + 10 + 8 * i + lag);
            if ((i % 97) == 50)
                push_a(s + 1, `MSG_HEARTBEAT, t0 + 10 + 8 * i + 1);
            expect_fwd(s, 0, 2'd0);
        end
        drain(600);
        check_reg(6'h0A, 0, "GAPS");
        check_reg(6'h08, 1500, "FORWARDED");

        start_case("reset in mid-traffic");
        running_mode = 1'b1;
        have_last = 1'b0;
        t0 = cycle;
        for (i = 0; i < 40; i = i + 1) begin
            push_a(3000 + i, `MSG_NEW, t0 + 10 + 4 * i);
            push_b(3000 + i, `MSG_NEW, t0 + 12 + 4 * i);
        end
        while (got_count < 10)
            @(posedge clk);
        @(negedge clk);
        core_rst = 1'b1;
        @(negedge clk);
        core_rst = 1'b0;
        have_last = 1'b0;
        // read in the first cycle after reset, before any head is taken
        reg_req = 1'b1;
        reg_addr = 6'h01;
        @(negedge clk);
        reg_req = 1'b0;
        value = reg_rdata;
        if (value != 0) begin
            $display("ERROR: EXPECTED reads %h in the first cycle after reset", value);
            errors = errors + 1;
        end
        // the arbiter takes the first number it sees after the reset, so the
        // stream resumes without a gap from wherever the lines are
        while (a_head < a_count || b_head < b_count || fwd_valid)
            @(posedge clk);
        repeat (20) @(posedge clk);
        if (got_count < 38 || last_seq != 3039) begin
            $display("ERROR: %0d forwards around the reset, last %0d", got_count, last_seq);
            errors = errors + 1;
        end
        check_reg(6'h0A, 0, "GAPS");
        check_reg(6'h01, 3040, "EXPECTED");
        running_mode = 1'b0;

        // the missing number reaches line A's head in each cycle around the
        // timer's expiry, so the head comparison and the confirmation meet
        for (i = 0; i < 15; i = i + 1) begin
            start_case("missing number as the hold timer expires");
            free_mode = 1'b1;
            reg_write(6'h00, 100);
            t0 = cycle;
            push_b(5000, `MSG_NEW, t0 + 10);
            push_b(5001, `MSG_NEW, t0 + 14);
            push_b(5003, `MSG_NEW, t0 + 22);
            push_a(5002, `MSG_NEW, t0 + 118 + i);
            free_count = 0;
            repeat (400) @(posedge clk);
            free_mode = 1'b0;

            // either the late number is forwarded and nothing is lost, or the gap
            // is confirmed before it and the stream resumes at 5003 under epoch 1
            if (!(free_count == 4 && free_seq[0] == 5000 && free_seq[1] == 5001 && free_seq[2] == 5002 &&
                  free_seq[3] == 5003 && free_epoch[0] == 0 && free_epoch[1] == 0 && free_epoch[2] == 0 &&
                  free_epoch[3] == 0) &&
                !(free_count == 3 && free_seq[0] == 5000 && free_seq[1] == 5001 && free_seq[2] == 5003 &&
                  free_epoch[0] == 0 && free_epoch[1] == 0 && free_epoch[2] == 1)) begin
                $display("ERROR: trial %0d forwards %0d messages, not one of the two outcomes", i, free_count);
                errors = errors + 1;
            end
        end
        $display("  late number forwarded in %0d of 15 trials around the expiry", late_forwards);
        if (late_forwards == 0 || late_forwards == 15) begin
            $display("ERROR: the trials do not straddle the confirmation");
            errors = errors + 1;
        end

        // a heartbeat on one line and a message of the same number on the
        // other reach their heads in the same cycle
        for (i = 0; i < 6; i = i + 1) begin
            start_case("heartbeat and message in one cycle");
            s = 6000 + 100 * i;
            t0 = cycle;
            push_a(s, `MSG_NEW, t0 + 10);
            push_b(s, `MSG_NEW, t0 + 12);
            push_a(s + 1, `MSG_NEW, t0 + 14);
            push_b(s + 1, `MSG_NEW, t0 + 16);
            expect_fwd(s, 0, 2'd1);
            expect_fwd(s + 1, 0, 2'd1);
            // meeting number: equal to E, three ahead of it, or one behind
            case (i / 2)
                0: value = s + 2;
                1: value = s + 5;
                default: value = s + 1;
            endcase
            if (i % 2 == 0) begin
                push_a(value, `MSG_HEARTBEAT, t0 + 60);
                push_b(value, `MSG_NEW, t0 + 60);
            end else begin
                push_a(value, `MSG_NEW, t0 + 60);
                push_b(value, `MSG_HEARTBEAT, t0 + 60);
            end
            if (i / 2 != 2)
                expect_fwd(value, i / 2 == 1 ? 1 : 0, i % 2 == 0 ? 2'd2 : 2'd1);
            push_a(value + 1, `MSG_NEW, t0 + 120);
            push_b(value + 1, `MSG_NEW, t0 + 122);
            expect_fwd(value + 1, i / 2 == 1 ? 1 : 0, 2'd1);
            drain(100);
            case (i / 2)
                0: check_counters(4, 3, 0, 0, 1, 0, 0);
                1: check_counters(4, 3, 1, 3, 1, 0, 0);
                default: check_counters(3, 4, 0, 0, 1, 0, 0);
            endcase
            // both lines pass the hole together, far inside the hold time
            if (i / 2 == 1 && got_cycle[2] - (t0 + 60) > 12) begin
                $display("ERROR: gap by a heartbeat and a message took %0d cycles", got_cycle[2] - (t0 + 60));
                errors = errors + 1;
            end
        end

        $display("  heartbeat and message in one cycle: 6 trials, equal, ahead and old on either line");

        // a read placed at each edge around the one that counts a forward;
        // the same stimulus after a reset counts at the same edge
        start_case("counter read in the cycle of an event");
        t0 = cycle;
        count_edge = 0;
        push_a(7000, `MSG_NEW, t0 + 10);
        expect_fwd(7000, 0, 2'd1);
        drain(50);
        lag = count_edge - t0;
        for (i = 0; i < 7; i = i + 1) begin
            start_case("counter read in the cycle of an event");
            t0 = cycle;
            count_edge = 0;
            push_a(7000, `MSG_NEW, t0 + 10);
            expect_fwd(7000, 0, 2'd1);
            while (cycle < t0 + lag + i - 4)
                @(negedge clk);
            reg_req = 1'b1;
            reg_addr = 6'h08;
            @(negedge clk);
            reg_req = 1'b0;
            read_edge = cycle;
            value = reg_rdata;
            drain(50);
            if (count_edge == 0) begin
                $display("ERROR: no forward counted");
                errors = errors + 1;
            end else if (value !== (read_edge > count_edge ? 32'd1 : 32'd0)) begin
                $display("ERROR: FORWARDED read at edge %0d from the count reads %0d",
                         read_edge - count_edge, value);
                errors = errors + 1;
            end
            if (read_edge == count_edge)
                aimed = aimed + 1;
            reads_seen = {reads_seen[5:0], value[0]};
            check_reg(6'h08, 1, "FORWARDED");
        end
        if (aimed != 1) begin
            $display("ERROR: %0d reads fell in the cycle of the count", aimed);
            errors = errors + 1;
        end
        $display("  FORWARDED read 3 cycles before to 3 after its count in 7 trials: %b", reads_seen);

        // LOST jumps by most of a lap, so a torn read would show bits of both values
        start_case("LOST read in every cycle across a jump");
        t0 = cycle;
        push_a(8000, `MSG_NEW, t0 + 10);
        push_b(8000, `MSG_NEW, t0 + 12);
        push_a(32'h5A5A9F40, `MSG_NEW, t0 + 30);
        push_b(32'h5A5A9F40, `MSG_NEW, t0 + 32);
        expect_fwd(8000, 0, 2'd1);
        expect_fwd(32'h5A5A9F40, 1, 2'd1);
        reg_addr = 6'h0B;
        @(negedge clk);
        reg_req = 1'b1;
        changes = 0;
        value = 0;
        repeat (80) begin
            @(negedge clk);
            if (reg_rdata !== value) begin
                if (reg_rdata !== 32'h5A5A9F40 - 32'd8001) begin
                    $display("ERROR: LOST reads %h, neither 0 nor %h", reg_rdata, 32'h5A5A9F40 - 32'd8001);
                    errors = errors + 1;
                end
                changes = changes + 1;
                value = reg_rdata;
            end
        end
        reg_req = 1'b0;
        drain(50);
        if (changes != 1) begin
            $display("ERROR: LOST changed %0d times in the reads", changes);
            errors = errors + 1;
        end

        // counters wrap to zero with no flag; 2^32 events cannot be run, so
        // each counter is loaded near its top
        start_case("counters wrap");
        @(negedge clk);
        dut.forwarded = 32'hFFFFFFFE;
        dut.duplicates = 32'hFFFFFFFF;
        dut.lost = 32'hFFFFFFF0;
        dut.gaps = 32'hFFFFFFFF;
        t0 = cycle;
        for (i = 0; i < 3; i = i + 1) begin
            push_a(9000 + i, `MSG_NEW, t0 + 10 + 4 * i);
            push_b(9000 + i, `MSG_NEW, t0 + 10 + 4 * i);
            expect_fwd(9000 + i, 0, 2'd1);
        end
        push_a(9020, `MSG_NEW, t0 + 40);
        push_b(9020, `MSG_NEW, t0 + 40);
        expect_fwd(9020, 1, 2'd1);
        drain(100);
        check_counters(2, 3, 0, 1, 0, 0, 0);
        check_reg(6'h03, 32'h0000000D, "STATUS");
        $display("  counters loaded near 2^32 wrap to 2, 3, 0 and 1 in 4 forwarding cycles");

        // the confirmation check above must have seen gaps to mean anything
        if (confirms == 0) begin
            $display("ERROR: no gap was confirmed");
            errors = errors + 1;
        end
        $display("  %0d gap confirmations checked against the heads in their cycles", confirms);

        if (errors == 0)
            $display("PASS tb_arbiter");
        else
            $display("FAIL tb_arbiter: %0d errors", errors);
        $finish;
    end

    initial begin
        #20000000;
        $display("FAIL tb_arbiter: timeout");
        $finish;
    end

endmodule
