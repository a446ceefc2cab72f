`timescale 1ps/1ps

module tb_host_unit;

    // clocks, 60 MHz bridge, 87.5 MHz core, 125 MHz time base
    reg clk_host = 1'b0;
    reg clk_core = 1'b0;
    reg clk_tx = 1'b0;
    always #8333 clk_host = !clk_host;
    always #5714 clk_core = !clk_core;
    always #4000 clk_tx = !clk_tx;

    integer passed = 0;
    integer failed = 0;

    task check(input condition, input [8*72-1:0] message);
        if (condition) begin
            passed = passed + 1;
        end else begin
            failed = failed + 1;
            $display("FAIL %0t %0s", $time, message);
        end
    endtask

    // resets, with the controller stretching req_host to 16 host cycles
    reg        host_reset_req = 1'b1;
    reg        core_reset_req = 1'b1;
    reg [4:0]  host_hold = 5'd0;
    wire       host_rst, core_rst;
    wire       req_host;

    always @(posedge clk_host)
        if (req_host)
            host_hold <= 5'd16;
        else if (host_hold != 5'd0)
            host_hold <= host_hold - 5'd1;

    reset_sync host_sync (.clk(clk_host), .rst_async(host_reset_req || host_hold != 5'd0), .rst(host_rst));
    reset_sync core_sync (.clk(clk_core), .rst_async(core_reset_req), .rst(core_rst));

    wire [31:0] time_now, time_gray;
    time_base timer (.clk(clk_tx), .rst(1'b0), .time_now(time_now), .time_gray(time_gray));

    // unit
    reg  [7:0]  usb_d_i = 8'hEE;
    wire [7:0]  usb_d_o, usb_d_oe;
    reg         usb_rxf_n = 1'b1;
    reg         usb_txe_n = 1'b1;
    wire        usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;
    wire [1:0]  mdc, mdio_o, mdio_oe, mdio_line;
    wire [3:0]  req_rx;
    wire        req_core, req_sram, req_tx;
    reg         pll_a_lock = 1'b1;
    reg         pll_b_lock = 1'b1;
    reg  [7:0]  reset_status = 8'd0;
    wire        bus_req, bus_we;
    wire [15:0] bus_addr;
    wire [31:0] bus_wdata;
    reg         bus_ack = 1'b0;
    reg  [31:0] bus_rdata = 32'd0;

    host_unit dut (
        .clk_host(clk_host),
        .host_rst(host_rst),
        .usb_d_i(usb_d_i),
        .usb_d_o(usb_d_o),
        .usb_d_oe(usb_d_oe),
        .usb_rxf_n(usb_rxf_n),
        .usb_txe_n(usb_txe_n),
        .usb_rd_n(usb_rd_n),
        .usb_wr_n(usb_wr_n),
        .usb_oe_n(usb_oe_n),
        .usb_siwu_n(usb_siwu_n),
        .mdc(mdc),
        .mdio_o(mdio_o),
        .mdio_oe(mdio_oe),
        .mdio_i(mdio_line),
        .req_rx(req_rx),
        .req_core(req_core),
        .req_sram(req_sram),
        .req_tx(req_tx),
        .req_host(req_host),
        .pll_a_lock(pll_a_lock),
        .pll_b_lock(pll_b_lock),
        .reset_status(reset_status),
        .time_gray(time_gray),
        .clk_core(clk_core),
        .core_rst(core_rst),
        .bus_req(bus_req),
        .bus_we(bus_we),
        .bus_addr(bus_addr),
        .bus_wdata(bus_wdata),
        .bus_ack(bus_ack),
        .bus_rdata(bus_rdata)
    );

    // phys, one per management bus, both at address 1 with different contents
    wire [1:0] phy_drive, phy_value;

    mdio_phy #(.ADDRESS(5'd1), .FILL(16'h1000), .OUTPUT_DELAY(290000)) phy0 (
        .mdc(mdc[0]), .line(mdio_line[0]), .master_o(mdio_o[0]), .master_oe(mdio_oe[0]),
        .drive(phy_drive[0]), .value(phy_value[0])
    );

    mdio_phy #(.ADDRESS(5'd1), .FILL(16'h2000), .OUTPUT_DELAY(1000)) phy1 (
        .mdc(mdc[1]), .line(mdio_line[1]), .master_o(mdio_o[1]), .master_oe(mdio_oe[1]),
        .drive(phy_drive[1]), .value(phy_value[1])
    );

    // open bus reads high through the board pull-up
    genvar b;
    generate
        for (b = 0; b < 2; b = b + 1) begin : g_mdio
            assign mdio_line[b] = mdio_oe[b] ? mdio_o[b] : phy_drive[b] ? phy_value[b] : 1'b1;
        end
    endgenerate

    // xorshift, so both simulators draw the same numbers
    reg [31:0] rng = 32'h1F2E3D4C;
    task draw(output [31:0] value);
        begin
            rng = rng ^ (rng << 13);
            rng = rng ^ (rng >> 17);
            rng = rng ^ (rng << 5);
            value = rng;
        end
    endtask

    // bridge model, synchronous 245 fifo
    // Each cycle draws a stall for either flag, and a one-cycle hole can be placed a chosen number
    // of cycles after the first RD# or WR# of a command.
    reg [7:0] to_unit [0:1023];
    reg [7:0] from_unit [0:1023];
    integer   to_head = 0, to_tail = 0;
    integer   from_head = 0, from_tail = 0;
    integer   rx_stall_percent = 0;
    integer   tx_stall_percent = 0;
    integer   host_cycle = 0;
    integer   last_read_cycle = 0;
    integer   first_write_cycle = -1;
    reg       oe_n_last = 1'b1;
    reg [7:0] d_oe_last = 8'd0;
    reg       host_rst_last = 1'b1;
    reg       rxf_n_last = 1'b1;
    reg       txe_n_last = 1'b1;
    reg [31:0] stall_draw;
    integer   protocol_errors = 0;
    reg       rx_arm = 1'b0;
    reg       tx_arm = 1'b0;
    integer   rx_hole_offset = 0;
    integer   tx_hole_offset = 0;
    integer   rx_hole_cycle = -1;
    integer   tx_hole_cycle = -1;
    integer   rd_refused = 0;
    integer   wr_refused = 0;
    integer   rxf_rose_under_rd = 0;
    integer   txe_rose_under_wr = 0;

    always @(posedge clk_host) begin
        host_cycle = host_cycle + 1;

        // transfers at this edge
        if (!usb_rd_n && !usb_rxf_n) begin
            if (usb_oe_n || oe_n_last) begin
                $display("FAIL %0t read without oe_n low a cycle ahead", $time);
                protocol_errors = protocol_errors + 1;
            end
            to_head = to_head + 1;
            last_read_cycle = host_cycle;
        end
        if (!usb_wr_n && !usb_txe_n) begin
            from_unit[from_tail % 1024] = usb_d_o;
            from_tail = from_tail + 1;
            if (first_write_cycle < 0)
                first_write_cycle = host_cycle;
        end
        if (!usb_wr_n && (usb_d_oe != 8'hFF || !usb_oe_n)) begin
            $display("FAIL %0t wr_n low without the bus", $time);
            protocol_errors = protocol_errors + 1;
        end
        if (!usb_rd_n && usb_oe_n) begin
            $display("FAIL %0t rd_n low with oe_n high", $time);
            protocol_errors = protocol_errors + 1;
        end

        // strobes that met a deasserted flag
        if (!usb_rd_n && usb_rxf_n) begin
            rd_refused = rd_refused + 1;
            if (!rxf_n_last)
                rxf_rose_under_rd = rxf_rose_under_rd + 1;
        end
        if (!usb_wr_n && usb_txe_n) begin
            wr_refused = wr_refused + 1;
            if (!txe_n_last)
                txe_rose_under_wr = txe_rose_under_wr + 1;
        end

        // bus turnaround and idle outputs
        if (usb_d_oe != 8'd0 && (!usb_oe_n || !oe_n_last)) begin
            $display("FAIL %0t unit drives the bus while the bridge may", $time);
            protocol_errors = protocol_errors + 1;
        end
        if (!usb_oe_n && d_oe_last != 8'd0) begin
            $display("FAIL %0t bridge drives right after the unit", $time);
            protocol_errors = protocol_errors + 1;
        end
        if (host_rst_last && (!usb_rd_n || !usb_wr_n || !usb_oe_n || usb_d_oe != 8'd0)) begin
            $display("FAIL %0t bridge port active during the host reset", $time);
            protocol_errors = protocol_errors + 1;
        end
        if (!usb_siwu_n) begin
            $display("FAIL %0t siwu_n low", $time);
            protocol_errors = protocol_errors + 1;
        end
        oe_n_last = usb_oe_n;
        d_oe_last = usb_d_oe;
        host_rst_last = host_rst;
        rxf_n_last = usb_rxf_n;
        txe_n_last = usb_txe_n;

        // holes placed after the first strobe of a command
        if (rx_arm && !usb_rd_n) begin
            rx_arm = 1'b0;
            rx_hole_cycle = host_cycle + rx_hole_offset;
        end
        if (tx_arm && !usb_wr_n) begin
            tx_arm = 1'b0;
            tx_hole_cycle = host_cycle + tx_hole_offset;
        end

        // flags and data for the next edge
        draw(stall_draw);
        usb_rxf_n <= !(to_head != to_tail && (stall_draw % 100) >= rx_stall_percent &&
                       host_cycle + 1 != rx_hole_cycle);
        usb_txe_n <= !((stall_draw[15:8] % 100) >= tx_stall_percent && host_cycle + 1 != tx_hole_cycle);
        usb_d_i <= usb_oe_n ? 8'hEE : to_unit[to_head % 1024];
    end

    // core register responder
    reg [31:0] core_regs [0:15];
    integer    answer_delay = 2;
    reg        answer_never = 1'b0;
    integer    answer_count = -1;
    integer    bus_requests = 0;
    reg        pending_we = 1'b0;
    reg [15:0] pending_addr = 16'd0;
    reg [31:0] pending_wdata = 32'd0;
    reg [15:0] seen_addr = 16'd0;
    reg        seen_we = 1'b0;
    reg [31:0] seen_wdata = 32'd0;
    reg        bus_req_last = 1'b0;
    integer    k;

    initial
        for (k = 0; k < 16; k = k + 1)
            core_regs[k] = 32'hC0DE0000 + k * 32'h01010101;

    always @(posedge clk_core) begin
        bus_ack <= 1'b0;
        if (bus_req) begin
            bus_requests = bus_requests + 1;
            if (core_rst || bus_req_last || answer_count >= 0) begin
                $display("FAIL %0t bus_req in reset, held, or while a request is open", $time);
                protocol_errors = protocol_errors + 1;
            end
            pending_we = bus_we;
            pending_addr = bus_addr;
            pending_wdata = bus_wdata;
            seen_we = bus_we;
            seen_addr = bus_addr;
            seen_wdata = bus_wdata;
            answer_count = answer_never ? -1 : answer_delay;
        end else if (answer_count > 0) begin
            answer_count = answer_count - 1;
        end else if (answer_count == 0) begin
            answer_count = -1;
            bus_ack <= 1'b1;
            bus_rdata <= pending_we ? 32'd0 : core_regs[pending_addr[3:0]] ^ {16'd0, pending_addr};
            if (pending_we)
                core_regs[pending_addr[3:0]] = pending_wdata ^ {16'd0, pending_addr};
        end
        if (core_rst)
            answer_count = -1;
        bus_req_last = bus_req;
    end

    // host side tasks
    task send(input [7:0] value);
        begin
            to_unit[to_tail % 1024] = value;
            to_tail = to_tail + 1;
        end
    endtask

    task send_read(input [15:0] addr);
        begin
            send(8'h52);
            send(addr[15:8]);
            send(addr[7:0]);
        end
    endtask

    task send_write(input [15:0] addr, input [31:0] data);
        begin
            send(8'h57);
            send(addr[15:8]);
            send(addr[7:0]);
            send(data[31:24]);
            send(data[23:16]);
            send(data[15:8]);
            send(data[7:0]);
        end
    endtask

    reg [7:0]  reply_status;
    reg [31:0] reply_data;
    reg        reply_ok;

    task receive(input integer count, input integer limit_cycles);
        integer waited;
        begin
            waited = 0;
            while (from_tail - from_head < count && waited < limit_cycles) begin
                @(posedge clk_host);
                waited = waited + 1;
            end
            reply_ok = from_tail - from_head >= count;
            reply_status = from_unit[from_head % 1024];
            reply_data = 32'd0;
            if (count == 5)
                reply_data = {from_unit[(from_head + 1) % 1024], from_unit[(from_head + 2) % 1024],
                              from_unit[(from_head + 3) % 1024], from_unit[(from_head + 4) % 1024]};
            if (reply_ok)
                from_head = from_head + count;
        end
    endtask

    task do_read(input [15:0] addr, input [7:0] status, input [31:0] data);
        begin
            @(negedge clk_host);
            send_read(addr);
            receive(5, 400);
            check(reply_ok, "read answered");
            check(reply_status == status, "read status");
            check(reply_data == data, "read data");
            if (reply_status != status || reply_data != data)
                $display("      read %h: status %0d data %h, expected %0d %h", addr, reply_status, reply_data,
                         status, data);
        end
    endtask

    task do_write(input [15:0] addr, input [31:0] data, input [7:0] status);
        begin
            @(negedge clk_host);
            send_write(addr, data);
            receive(1, 400);
            check(reply_ok, "write answered");
            check(reply_status == status, "write status");
            if (reply_status != status)
                $display("      write %h: status %0d, expected %0d", addr, reply_status, status);
        end
    endtask

    function [31:0] core_value(input [15:0] addr);
        core_value = core_regs[addr[3:0]] ^ {16'd0, addr};
    endfunction

    // management bus through the host registers
    localparam [15:0] MDIO_COMMAND = 16'h0006;
    localparam [15:0] MDIO_STATUS = 16'h0007;

    function [31:0] mdio_word(input bus, input read, input [4:0] phy, input [4:0] register, input [15:0] data);
        mdio_word = {4'd0, bus, read, phy, register, data};
    endfunction

    reg [31:0] mdio_status;
    integer    polls;

    task mdio_wait;
        begin
            polls = 0;
            mdio_status = 32'h0001_0000;
            while (mdio_status[16] && polls < 40) begin
                #10000000;
                @(negedge clk_host);
                send_read(MDIO_STATUS);
                receive(5, 400);
                mdio_status = reply_data;
                polls = polls + 1;
            end
            check(!mdio_status[16] && mdio_status[17], "management transaction done");
        end
    endtask

    task mdio_read(input bus, input [4:0] phy, input [4:0] register, input [15:0] data, input absent);
        begin
            do_write(MDIO_COMMAND, mdio_word(bus, 1'b1, phy, register, 16'h0000), 8'd0);
            mdio_wait;
            check(mdio_status[15:0] == data, "management read data");
            check(mdio_status[18] == absent, "management response flag");
            if (mdio_status[15:0] != data || mdio_status[18] != absent)
                $display("      mdio read bus %0d phy %0d reg %0d: %h flag %0d, expected %h %0d", bus, phy, register,
                         mdio_status[15:0], mdio_status[18], data, absent);
        end
    endtask

    task mdio_write(input bus, input [4:0] phy, input [4:0] register, input [15:0] data);
        begin
            do_write(MDIO_COMMAND, mdio_word(bus, 1'b0, phy, register, data), 8'd0);
            mdio_wait;
        end
    endtask

    // command soak with the expected replies queued alongside
    reg [31:0] scratch_model;
    reg [31:0] core_model [0:15];
    reg [2:0]  expect_length [0:255];
    reg [7:0]  expect_status [0:255];
    reg [31:0] expect_data [0:255];
    integer    expect_count, mismatches;

    task queue_command(input [31:0] choice, input [31:0] value);
        reg [15:0] addr;
        begin
            addr = {4'h1 + {3'd0, choice[8]}, 8'h00, choice[15:12]};
            case (choice[3:0] % 7)
                0: begin
                    send_read(16'h0000);
                    expect_length[expect_count] = 5;
                    expect_status[expect_count] = 0;
                    expect_data[expect_count] = 32'h4B4F4231;
                end
                1: begin
                    send_write(16'h0003, value);
                    scratch_model = value;
                    expect_length[expect_count] = 1;
                    expect_status[expect_count] = 0;
                end
                2: begin
                    send_read(16'h0003);
                    expect_length[expect_count] = 5;
                    expect_status[expect_count] = 0;
                    expect_data[expect_count] = scratch_model;
                end
                3: begin
                    send_write(addr, value);
                    core_model[addr[3:0]] = value ^ {16'd0, addr};
                    expect_length[expect_count] = 1;
                    expect_status[expect_count] = 0;
                end
                4, 5: begin
                    send_read(addr);
                    expect_length[expect_count] = 5;
                    expect_status[expect_count] = 0;
                    expect_data[expect_count] = core_model[addr[3:0]] ^ {16'd0, addr};
                end
                default: begin
                    send({1'b1, value[6:0]});
                    expect_length[expect_count] = 1;
                    expect_status[expect_count] = 2;
                end
            endcase
            expect_count = expect_count + 1;
        end
    endtask

    task soak(input integer commands, input integer rx_percent, input integer tx_percent, input integer delay);
        integer n;
        reg [31:0] choice, value;
        begin
            rx_stall_percent = rx_percent;
            tx_stall_percent = tx_percent;
            answer_delay = delay;
            expect_count = 0;
            mismatches = 0;
            for (n = 0; n < 16; n = n + 1)
                core_model[n] = core_regs[n];
            draw(value);
            do_write(16'h0003, value, 8'd0);
            scratch_model = value;
            @(negedge clk_host);
            for (n = 0; n < commands; n = n + 1) begin
                draw(choice);
                draw(value);
                queue_command(choice, value);
            end
            for (n = 0; n < commands; n = n + 1) begin
                receive(expect_length[n], 4000);
                if (!reply_ok || reply_status != expect_status[n] ||
                    expect_length[n] == 5 && reply_data != expect_data[n]) begin
                    mismatches = mismatches + 1;
                    if (mismatches < 5)
                        $display("      soak reply %0d: status %0d data %h, expected %0d %h", n, reply_status,
                                 reply_data, expect_status[n], expect_data[n]);
                end
            end
            repeat (20) @(posedge clk_host);
            check(mismatches == 0, "soak replies as expected");
            check(to_head == to_tail, "soak command bytes each taken once");
            check(from_tail == from_head, "soak sent no extra reply byte");
            $display("soak %0d commands, stalls %0d%% and %0d%%: %0d replies wrong", commands, rx_percent,
                     tx_percent, mismatches);
            rx_stall_percent = 0;
            tx_stall_percent = 0;
            answer_delay = 2;
        end
    endtask

    reg [31:0] time_before, time_after, value;
    integer    requests_before, issue_cycle, round, offset, status_one, status_zero;
    integer    pulses, frames_before;

    always @(posedge clk_host)
        if (req_host)
            pulses = pulses + 1;

    initial begin
        pulses = 0;
        #200000;
        core_reset_req = 1'b0;
        host_reset_req = 1'b0;
        #200000;

        // host block
        do_read(16'h0000, 8'd0, 32'h4B4F4231);
        do_read(16'h0001, 8'd0, 32'h00020000);
        do_write(16'h0003, 32'hDEADBEEF, 8'd0);
        do_read(16'h0003, 8'd0, 32'hDEADBEEF);
        do_write(16'h0000, 32'h12345678, 8'd0);
        do_read(16'h0000, 8'd0, 32'h4B4F4231);
        do_write(16'h0002, 32'h0000007F, 8'd0);
        check(req_rx == 4'hF && req_core && req_sram && req_tx, "reset requests all set");
        do_read(16'h0002, 8'd0, 32'h0000007F);
        do_write(16'h0002, 32'h00000025, 8'd0);
        check(req_rx == 4'h5 && !req_core && req_sram && !req_tx, "reset requests 0x25");
        do_write(16'h0002, 32'h00000000, 8'd0);
        check(req_rx == 4'h0 && !req_core && !req_sram && !req_tx, "reset requests clear");
        pll_b_lock = 1'b0;
        reset_status = 8'hA5;
        #100000;
        do_read(16'h0004, 8'd0, 32'h00000295);
        pll_a_lock = 1'b0;
        pll_b_lock = 1'b1;
        reset_status = 8'h5A;
        #100000;
        do_read(16'h0004, 8'd0, 32'h0000016A);
        pll_a_lock = 1'b1;
        reset_status = 8'h00;
        do_read(MDIO_COMMAND, 8'd0, 32'd0);
        do_read(MDIO_STATUS, 8'd0, 32'd0);

        // time as seen in the host domain
        @(negedge clk_host);
        time_before = time_now;
        send_read(16'h0005);
        receive(5, 400);
        time_after = time_now;
        check(reply_ok && reply_status == 8'd0, "time read");
        check(reply_data > time_before && reply_data < time_after, "time within the read");
        value = reply_data;
        @(negedge clk_host);
        send_read(16'h0005);
        receive(5, 400);
        check(reply_data > value, "time advances");

        // unlisted addresses are zero and never reach the core
        requests_before = bus_requests;
        do_read(16'h0042, 8'd0, 32'd0);
        do_write(16'h0042, 32'hFFFFFFFF, 8'd0);
        do_read(16'h0042, 8'd0, 32'd0);
        do_read(16'h0008, 8'd0, 32'd0);
        do_read(16'h0100, 8'd0, 32'd0);
        do_read(16'h0FFF, 8'd0, 32'd0);
        do_read(16'h3000, 8'd0, 32'd0);
        do_write(16'hFFFF, 32'h1, 8'd0);
        check(bus_requests == requests_before, "no core request for unlisted addresses");

        // core reads and writes
        answer_delay = 1;
        do_read(16'h1003, 8'd0, core_value(16'h1003));
        check(seen_addr == 16'h1003 && !seen_we, "core read address");
        do_write(16'h1187, 32'hA5A5_0F0F, 8'd0);
        check(seen_addr == 16'h1187 && seen_we && seen_wdata == 32'hA5A5_0F0F, "core write fields");
        do_read(16'h1187, 8'd0, 32'hA5A5_0F0F);
        answer_delay = 30;
        do_write(16'h2ABC, 32'h0BAD_F00D, 8'd0);
        do_read(16'h2ABC, 8'd0, 32'h0BAD_F00D);
        answer_delay = 5;
        do_read(16'h2FFF, 8'd0, core_value(16'h2FFF));

        // back-to-back commands with stalls on both sides
        rx_stall_percent = 40;
        tx_stall_percent = 40;
        @(negedge clk_host);
        send_read(16'h0000);
        send_write(16'h1001, 32'h11112222);
        send_read(16'h1001);
        send(8'h41);
        send_read(16'h0003);
        receive(5, 2000);
        check(reply_ok && reply_data == 32'h4B4F4231, "queued read 1");
        receive(1, 2000);
        check(reply_ok && reply_status == 8'd0, "queued write");
        receive(5, 2000);
        check(reply_ok && reply_data == 32'h11112222, "queued read 2");
        receive(1, 2000);
        check(reply_ok && reply_status == 8'd2, "unknown command");
        receive(5, 2000);
        check(reply_ok && reply_data == 32'hDEADBEEF, "queued read 3");
        rx_stall_percent = 0;
        tx_stall_percent = 0;
        check(from_tail == from_head, "no extra reply bytes");

        // one-cycle flag holes at every position of a command and of its reply
        // A read is queued behind the write, so a strobe issued past the write would take its bytes.
        for (offset = 0; offset < 16; offset = offset + 1) begin
            @(negedge clk_host);
            rx_hole_offset = offset;
            rx_arm = 1'b1;
            send_write(16'h0003, 32'h0101_0000 + offset);
            send_read(16'h0003);
            receive(1, 400);
            check(reply_ok && reply_status == 8'd0, "write with an RXF# hole");
            receive(5, 400);
            check(reply_ok && reply_status == 8'd0 && reply_data == 32'h0101_0000 + offset, "read after an RXF# hole");
        end
        for (offset = 0; offset < 14; offset = offset + 1) begin
            @(negedge clk_host);
            tx_hole_offset = offset;
            tx_arm = 1'b1;
            send_read(16'h0000);
            receive(5, 400);
            check(reply_ok && reply_status == 8'd0 && reply_data == 32'h4B4F4231, "reply with a TXE# hole");
        end
        rx_hole_cycle = -1;
        tx_hole_cycle = -1;
        check(from_tail == from_head && to_head == to_tail, "holes lost or added no byte");

        // soaks with random flags
        soak(120, 30, 30, 2);
        soak(120, 60, 20, 9);
        soak(120, 20, 60, 1);
        soak(120, 85, 85, 4);
        $display("strobes refused: %0d RD# and %0d WR#, flag rising under the strobe %0d and %0d times",
                 rd_refused, wr_refused, rxf_rose_under_rd, txe_rose_under_wr);
        check(rxf_rose_under_rd > 20 && txe_rose_under_wr > 20, "flags rose under both strobes");
        do_write(16'h0003, 32'hDEADBEEF, 8'd0);

        // unknown command bytes
        @(negedge clk_host);
        send(8'h00);
        receive(1, 400);
        check(reply_ok && reply_status == 8'd2, "command 0x00");
        do_read(16'h0000, 8'd0, 32'h4B4F4231);

        // reply timing with no stalls
        @(negedge clk_host);
        send_read(16'h0001);
        while (to_head != to_tail)
            @(posedge clk_host);
        issue_cycle = last_read_cycle;
        first_write_cycle = -1;
        receive(5, 400);
        check(reply_ok && reply_data == 32'h00020000, "host register read");
        $display("host register: reply starts %0d host cycles after the last command byte",
                 first_write_cycle - issue_cycle);
        check(first_write_cycle - issue_cycle == 5, "host register reply latency");

        // timeout of the core handshake
        answer_never = 1'b1;
        @(negedge clk_host);
        send_read(16'h1010);
        while (to_head != to_tail)
            @(posedge clk_host);
        issue_cycle = last_read_cycle;
        first_write_cycle = -1;
        receive(5, 400);
        check(reply_ok && reply_status == 8'd1 && reply_data == 32'd0, "timeout reply");
        check(first_write_cycle - issue_cycle == 69, "timeout length");
        $display("timeout: reply starts %0d host cycles after the last command byte",
                 first_write_cycle - issue_cycle);
        @(negedge clk_host);
        send_read(16'h1011);
        receive(5, 400);
        check(reply_ok && reply_status == 8'd1, "core still silent");
        answer_never = 1'b0;
        core_reset_req = 1'b1;
        #100000;
        core_reset_req = 1'b0;
        #100000;
        answer_delay = 2;
        do_read(16'h1004, 8'd0, core_value(16'h1004));

        // late acknowledge after a timeout, then at once another request
        answer_delay = 150;
        do_read(16'h1005, 8'd1, 32'd0);
        answer_delay = 2;
        do_read(16'h1006, 8'd0, core_value(16'h1006));
        answer_delay = 150;
        do_write(16'h1007, 32'h77777777, 8'd1);
        repeat (200) @(posedge clk_core);
        answer_delay = 2;
        do_read(16'h1007, 8'd0, 32'h77777777);

        // core in reset
        core_reset_req = 1'b1;
        #100000;
        requests_before = bus_requests;
        @(negedge clk_host);
        send_read(16'h1008);
        while (to_head != to_tail)
            @(posedge clk_host);
        issue_cycle = last_read_cycle;
        first_write_cycle = -1;
        receive(5, 400);
        check(reply_ok && reply_status == 8'd1, "core in reset");
        check(first_write_cycle - issue_cycle == 6, "core in reset answered at once");
        $display("core in reset: reply starts %0d host cycles after the last command byte",
                 first_write_cycle - issue_cycle);
        do_write(16'h2008, 32'h1, 8'd1);
        check(bus_requests == requests_before, "no request into a core in reset");
        core_reset_req = 1'b0;
        #100000;
        do_read(16'h1008, 8'd0, core_value(16'h1008));

        // commands arriving around the end of a core reset
        status_one = 0;
        status_zero = 0;
        for (round = 0; round < 26; round = round + 1) begin
            core_reset_req = 1'b1;
            #200000;
            rx_stall_percent = 100;
            @(negedge clk_host);
            send_read(16'h1009);
            repeat (4) @(posedge clk_host);
            offset = 150000 - round * 10000;
            if (offset >= 0) begin
                rx_stall_percent = 0;
                #(offset + 1);
                core_reset_req = 1'b0;
            end else begin
                core_reset_req = 1'b0;
                #(1 - offset);
                rx_stall_percent = 0;
            end
            receive(5, 400);
            check(reply_ok && (reply_status == 8'd1 && reply_data == 32'd0 ||
                  reply_status == 8'd0 && reply_data == core_value(16'h1009)), "read at the end of a core reset");
            if (reply_status == 8'd1)
                status_one = status_one + 1;
            else
                status_zero = status_zero + 1;
            do_read(16'h100A, 8'd0, core_value(16'h100A));
        end
        $display("core reset sweep: %0d answered busy, %0d served", status_one, status_zero);
        check(status_one > 0 && status_zero > 0, "core reset sweep covers both outcomes");

        // a late acknowledge for a request whose drop the core missed
        // the forced level stands in for a synchronizer that never saw the
        // request fall, so only the tag keeps the answer from the next read.
        answer_delay = 150;
        requests_before = bus_requests;
        @(negedge clk_host);
        send_read(16'h100D);
        while (bus_requests == requests_before)
            @(posedge clk_core);
        force dut.host_req_core = 1'b1;
        receive(5, 400);
        check(reply_ok && reply_status == 8'd1, "late read times out");
        @(negedge clk_host);
        send_read(16'h100E);
        while (!dut.core_ack)
            @(posedge clk_core);
        release dut.host_req_core;
        answer_delay = 2;
        receive(5, 400);
        check(reply_ok && reply_status == 8'd1 && reply_data == 32'd0, "stale acknowledge ignored");
        do_read(16'h100F, 8'd0, core_value(16'h100F));

        // a request standing across a short core reset is not replayed
        answer_delay = 20;
        requests_before = bus_requests;
        @(negedge clk_host);
        send_write(16'h1012, 32'h5555AAAA);
        while (bus_requests == requests_before)
            @(posedge clk_core);
        core_reset_req = 1'b1;
        #1000;
        core_reset_req = 1'b0;
        receive(1, 400);
        check(reply_ok && reply_status == 8'd1, "write cut by a core reset");
        repeat (100) @(posedge clk_core);
        check(bus_requests == requests_before + 1, "no replay after the core reset");
        answer_delay = 2;
        do_read(16'h1012, 8'd0, core_value(16'h1012));
        check(core_value(16'h1012) != 32'h5555AAAA, "cut write left no trace");

        // a request standing across a core reset that the host side missed
        // the forced level stands in for a synchronizer that resolved the
        // short reset pulse as low, so the host keeps its request raised.
        answer_delay = 20;
        requests_before = bus_requests;
        @(negedge clk_host);
        send_write(16'h1013, 32'h6666BBBB);
        while (bus_requests == requests_before)
            @(posedge clk_core);
        force dut.core_in_reset = 1'b0;
        core_reset_req = 1'b1;
        #1000;
        core_reset_req = 1'b0;
        receive(1, 400);
        release dut.core_in_reset;
        check(reply_ok && reply_status == 8'd1, "write across an unseen core reset times out");
        repeat (100) @(posedge clk_core);
        check(bus_requests == requests_before + 1, "no replay after the unseen core reset");
        answer_delay = 2;
        check(core_value(16'h1013) != 32'h6666BBBB, "unseen cut write left no trace");
        do_read(16'h1013, 8'd0, core_value(16'h1013));

        // phy management, first transaction after reset
        frames_before = phy0.frames + phy1.frames;
        mdio_read(1'b0, 5'd1, 5'd2, phy0.registers[2], 1'b0);
        check(phy0.frames + phy1.frames == frames_before + 1, "one frame per transaction");
        check(phy0.last_preamble >= 64, "bus flushed ahead of the first frame");
        mdio_read(1'b1, 5'd1, 5'd2, phy1.registers[2], 1'b0);
        check(phy1.last_preamble >= 64, "second bus flushed ahead of its first frame");
        mdio_read(1'b0, 5'd1, 5'd0, phy0.registers[0], 1'b0);
        check(phy0.last_preamble == 32, "preamble of 32 ones");

        // writes, each reaching only its own bus
        mdio_write(1'b1, 5'd1, 5'd9, 16'hBEEF);
        check(phy1.registers[9] == 16'hBEEF && phy0.registers[9] != 16'hBEEF, "write on bus 1 only");
        check(phy1.last_preamble == 32, "write preamble of 32 ones");
        mdio_read(1'b1, 5'd1, 5'd9, 16'hBEEF, 1'b0);
        mdio_write(1'b0, 5'd1, 5'd31, 16'h0000);
        check(phy0.registers[31] == 16'h0000, "write of zero");
        mdio_read(1'b0, 5'd1, 5'd31, 16'h0000, 1'b0);
        mdio_write(1'b0, 5'd1, 5'd17, 16'hFFFF);
        mdio_read(1'b0, 5'd1, 5'd17, 16'hFFFF, 1'b0);
        mdio_write(1'b0, 5'd2, 5'd18, 16'h1234);
        check(phy0.registers[18] != 16'h1234, "write to another address ignored");
        do_read(MDIO_COMMAND, 8'd0, mdio_word(1'b0, 1'b0, 5'd2, 5'd18, 16'h1234));

        // no phy at the address
        mdio_read(1'b0, 5'd6, 5'd1, 16'hFFFF, 1'b1);
        mdio_read(1'b1, 5'd1, 5'd3, phy1.registers[3], 1'b0);

        // a command while busy is ignored
        frames_before = phy0.frames;
        do_write(MDIO_COMMAND, mdio_word(1'b0, 1'b1, 5'd1, 5'd4, 16'h0000), 8'd0);
        do_read(MDIO_STATUS, 8'd0, {13'd0, 3'b001, mdio_status[15:0]});
        do_write(MDIO_COMMAND, mdio_word(1'b0, 1'b0, 5'd1, 5'd4, 16'h5A5A), 8'd0);
        do_read(MDIO_COMMAND, 8'd0, mdio_word(1'b0, 1'b1, 5'd1, 5'd4, 16'h0000));
        mdio_wait;
        check(mdio_status[15:0] == phy0.registers[4] && phy0.registers[4] != 16'h5A5A, "busy command ignored");
        #40000000;
        check(phy0.frames == frames_before + 1, "one frame for the two commands");

        // clock shape
        $display("mdc: shortest period %0.0f ps, high %0.0f ps, low %0.0f ps", phy0.shortest_period,
                 phy0.shortest_high, phy0.shortest_low);
        check(phy0.shortest_period >= 400000 && phy1.shortest_period >= 400000, "mdc at most 2.5 MHz");
        check(phy0.shortest_high >= 160000 && phy0.shortest_low >= 160000, "mdc high and low times");
        check(mdc == 2'b00 && mdio_oe == 2'b00, "management bus idle");

        // host reset in the data phase of a read, then the next read
        do_write(MDIO_COMMAND, mdio_word(1'b0, 1'b1, 5'd1, 5'd5, 16'h0000), 8'd0);
        wait (phy0.state == 3'd4 && phy0.position == 5);
        check(phy_drive[0], "phy drives read data");
        host_reset_req = 1'b1;
        repeat (5) @(posedge clk_host);
        host_reset_req = 1'b0;
        @(negedge host_rst);
        check(mdc == 2'b00 && mdio_oe == 2'b00, "management bus idle after the host reset");
        do_read(MDIO_STATUS, 8'd0, 32'd0);
        do_read(MDIO_COMMAND, 8'd0, 32'd0);
        mdio_read(1'b0, 5'd1, 5'd6, phy0.registers[6], 1'b0);
        check(phy0.last_preamble >= 32, "phy resynchronized after the cut frame");
        check(phy0.errors == 0 && phy1.errors == 0, "phy models saw no fault");

        // host reset in mid-transaction, and a command ready as it ends
        answer_delay = 40;
        requests_before = bus_requests;
        @(negedge clk_host);
        send_read(16'h100B);
        while (bus_requests == requests_before)
            @(posedge clk_core);
        host_reset_req = 1'b1;
        @(negedge clk_host);
        send_read(16'h0003);
        repeat (5) @(posedge clk_host);
        host_reset_req = 1'b0;
        @(negedge host_rst);
        @(posedge clk_host);
        #1;
        check(!usb_oe_n, "oe_n asserted in the first cycle after the host reset");
        answer_delay = 2;
        receive(5, 400);
        check(reply_ok && reply_status == 8'd0 && reply_data == 32'd0, "first command after the host reset");
        do_read(16'h100C, 8'd0, core_value(16'h100C));
        check(from_tail == from_head, "aborted read sent no reply");

        // host reset through RESET_CONTROL bit 7
        do_write(16'h0003, 32'h13572468, 8'd0);
        pulses = 0;
        do_write(16'h0002, 32'h00000090, 8'd0);
        repeat (40) @(posedge clk_host);
        check(pulses == 1, "one req_host pulse");
        check(!req_core, "reset requests cleared by the host reset");
        do_read(16'h0002, 8'd0, 32'd0);
        do_read(16'h0003, 8'd0, 32'd0);
        do_read(16'h1004, 8'd0, core_value(16'h1004));

        check(protocol_errors == 0, "bridge and bus protocol");
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #20000000000;
        $display("FAIL simulation ran past its time limit");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
