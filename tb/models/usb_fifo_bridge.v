`timescale 1ps/1ps

module usb_fifo_bridge #(
    parameter real    T_CO = 7000.0,
    parameter real    TIMEOUT = 20000000.0,
    parameter integer MAX_COMMANDS = 8192,
    parameter integer PROBE = 1
) (
    input  wire        clk,
    inout  wire [7:0]  d,
    output reg         rxf_n = 1'b1,
    output reg         txe_n = 1'b1,
    input  wire        rd_n,
    input  wire        wr_n,
    input  wire        oe_n,
    input  wire        siwu_n,
    input  wire        armed,
    input  wire        board_reset,
    input  wire        fpga_drive,
    input  wire [31:0] observed_fd
);

    `include "text_scan.vh"

    integer errors = 0;
    integer command_count = 0;
    integer next_command = 0;
    integer answered = 0;
    integer unanswered = 0;
    integer stall_cycles = 0;
    integer rapid_starts = 0;
    integer rapid_immediate = 0;
    real    last_finish = 0.0;

    task fail(input [8*64-1:0] text);
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("%0t usb_fifo_bridge: %0s", $time, text);
        end
    endtask

    // command list
    real       command_time [0:MAX_COMMANDS-1];
    reg        command_write [0:MAX_COMMANDS-1];
    reg [15:0] command_address [0:MAX_COMMANDS-1];
    reg [31:0] command_data [0:MAX_COMMANDS-1];

    string  case_dir;
    string  settings_path;
    integer fd;
    integer found;
    integer ok;
    integer ok_more;
    integer seed = 1;
    reg [8*16-1:0] word;
    reg signed [63:0] number;
    reg [63:0] value;
    reg [63:0] data_value;

    initial begin
        if ($value$plusargs("settings=%s", settings_path)) begin
            fd = $fopen(settings_path, "r");
            if (fd != 0) begin
                line_number = 0;
                read_line(fd, found);
                while (found != 0) begin
                    scan_word(word);
                    if (word == "seed") begin
                        scan_decimal(number, ok);
                        seed = number;
                    end
                    read_line(fd, found);
                end
                $fclose(fd);
            end
        end

        if (!$value$plusargs("case=%s", case_dir))
            fail("no +case folder");
        fd = $fopen({case_dir, "/host.cmds"}, "r");
        if (fd != 0) begin
            line_number = 0;
            read_line(fd, found);
            while (found != 0) begin
                scan_decimal(number, ok);
                scan_word(word);
                scan_hex(value, ok_more);
                if (ok == 0 || ok_more == 0 || command_count >= MAX_COMMANDS) begin
                    fail("unreadable line in host.cmds");
                end else if (word == "read" && rest_blank(line_pos)) begin
                    command_time[command_count] = number * 1000.0;
                    command_write[command_count] = 1'b0;
                    command_address[command_count] = value[15:0];
                    command_data[command_count] = 32'd0;
                    command_count = command_count + 1;
                end else if (word == "write") begin
                    scan_hex(data_value, ok);
                    if (ok == 0 || !rest_blank(line_pos))
                        fail("unreadable write in host.cmds");
                    command_time[command_count] = number * 1000.0;
                    command_write[command_count] = 1'b1;
                    command_address[command_count] = value[15:0];
                    command_data[command_count] = data_value[31:0];
                    command_count = command_count + 1;
                end else begin
                    fail("unknown command in host.cmds");
                end
                read_line(fd, found);
            end
            $fclose(fd);
        end
    end

    // bus drive whenever OE# is low
    reg [7:0] data_out = 8'd0;
    wire      driving = oe_n === 1'b0;

    assign d = driving ? data_out : 8'bz;

    reg contention = 1'b0;

    // evaluated a picosecond late so that usb_d has settled after OE# moves
    always @(driving or fpga_drive or d) begin
        #1;
        if (driving && (PROBE != 0 && fpga_drive === 1'b1 || d !== data_out)) begin
            if (!contention)
                fail("bus contention: usb_d driven by both sides");
            contention = 1'b1;
        end else begin
            contention = 1'b0;
        end
    end

    // transaction state
    reg        busy = 1'b0;
    reg        rapid = 1'b0;
    reg        release_pending = 1'b0;
    real       start_time = 0.0;
    reg [7:0]  out_bytes [0:6];
    integer    out_count = 0;
    integer    out_index = 0;
    reg [7:0]  reply [0:4];
    integer    reply_count = 0;
    integer    reply_need = 0;
    reg        current_write = 1'b0;
    reg [15:0] current_address = 16'd0;
    reg [31:0] current_data = 32'd0;
    reg [6:0]  reset_control = 7'd0;
    reg        oe_was_low = 1'b0;
    integer    receive_gap = 0;
    integer    send_stall = 0;

    // core and transmit resets held by the host, either of which may cut a consumer frame
    reg        cut_held = 1'b0;
    real       cut_release_time = -1.0e12;

    reg        sampled_rd;
    reg        sampled_wr;
    reg        sampled_oe;
    reg [7:0]  sampled_d;
    reg        next_rxf_n;
    reg        next_txe_n;
    reg [7:0]  next_data;
    reg        released;

    task record(input answered_now);
        begin
            if (current_write) begin
                if (answered_now)
                    $fwrite(observed_fd, "write %04x %0x %0.1f\n", current_address, reply[0], start_time / 1000.0);
                else
                    $fwrite(observed_fd, "write %04x none %0.1f\n", current_address, start_time / 1000.0);
            end else begin
                if (answered_now)
                    $fwrite(observed_fd, "read %04x %0x %02x%02x%02x%02x %0.1f\n", current_address, reply[0],
                            reply[1], reply[2], reply[3], reply[4], start_time / 1000.0);
                else
                    $fwrite(observed_fd, "read %04x none - %0.1f\n", current_address, start_time / 1000.0);
            end
        end
    endtask

    task finish_command;
        begin
            busy = 1'b0;
            answered = answered + 1;
            last_finish = $realtime;
            record(1'b1);
            if (current_write && current_address == 16'h0002 && reply[0] == 8'd0) begin
                released = (reset_control & ~current_data[6:0]) != 7'd0 || current_data[7];
                release_pending = released;
                reset_control = current_data[7] ? 7'd0 : current_data[6:0];
                if (cut_held && !reset_control[6] && !reset_control[4])
                    cut_release_time = $realtime;
                cut_held = reset_control[6] || reset_control[4];
            end else if (current_write && current_address == 16'h0002) begin
                cut_held = reset_control[6] || reset_control[4];
            end
        end
    endtask

    task start_command;
        begin
            busy = 1'b1;
            rapid = release_pending;
            release_pending = 1'b0;
            if (rapid) begin
                rapid_starts = rapid_starts + 1;
                if ($realtime == last_finish)
                    rapid_immediate = rapid_immediate + 1;
                receive_gap = 0;
                send_stall = 0;
            end
            // the command starts when it is due or when the one before it has finished, and its
            // bytes reach RXF# at the next edge
            start_time = command_time[next_command] > last_finish ? command_time[next_command] : last_finish;
            current_write = command_write[next_command];
            current_address = command_address[next_command];
            current_data = command_data[next_command];
            next_command = next_command + 1;
            out_bytes[0] = current_write ? 8'h57 : 8'h52;
            out_bytes[1] = current_address[15:8];
            out_bytes[2] = current_address[7:0];
            out_bytes[3] = current_data[31:24];
            out_bytes[4] = current_data[23:16];
            out_bytes[5] = current_data[15:8];
            out_bytes[6] = current_data[7:0];
            out_count = current_write ? 7 : 3;
            out_index = 0;
            reply_count = 0;
            reply_need = current_write ? 1 : 5;
            if (current_write && current_address == 16'h0002 && (current_data[6] || current_data[4]))
                cut_held = 1'b1;
        end
    endtask

    always @(posedge clk) begin
        sampled_rd = rd_n;
        sampled_wr = wr_n;
        sampled_oe = oe_n;
        sampled_d = d;

        if (armed && ^{rd_n, wr_n, oe_n, siwu_n} === 1'bx)
            fail("unknown usb_rd_n, usb_wr_n, usb_oe_n or usb_siwu_n");

        // byte to the FPGA
        if (sampled_rd === 1'b0 && rxf_n === 1'b0) begin
            if (sampled_oe !== 1'b0)
                fail("usb_rd_n low while usb_oe_n is high");
            else if (!oe_was_low)
                fail("usb_rd_n low without usb_oe_n low a cycle before");
            if (busy && out_index < out_count)
                out_index = out_index + 1;
            else
                fail("byte read while none was offered");
        end

        // byte from the FPGA
        if (sampled_wr === 1'b0 && txe_n === 1'b0) begin
            if (^sampled_d === 1'bx)
                fail("unknown byte written by the FPGA");
            if (busy && out_index == out_count && reply_count < reply_need) begin
                reply[reply_count] = sampled_d;
                reply_count = reply_count + 1;
                if (reply_count == reply_need)
                    finish_command;
            end else begin
                fail("byte from the FPGA with no command waiting for it");
            end
        end
        oe_was_low = sampled_oe === 1'b0;

        // A board reset abandons the command in flight. No answer is then due.
        if (board_reset && busy) begin
            busy = 1'b0;
            unanswered = unanswered + 1;
            record(1'b0);
        end

        if (busy && $realtime - start_time > TIMEOUT) begin
            fail("command never answered");
            busy = 1'b0;
            unanswered = unanswered + 1;
            record(1'b0);
        end

        if (!busy && !board_reset && next_command < command_count && $realtime >= command_time[next_command])
            start_command;

        // flow control, with short stalls except right after a reset release
        next_rxf_n = 1'b1;
        if (busy && out_index < out_count) begin
            if (receive_gap == 0 && !rapid && out_index > 0 && $random(seed) % 16 == 0)
                receive_gap = 1 + {$random(seed)} % 2;
            if (receive_gap > 0) begin
                receive_gap = receive_gap - 1;
                stall_cycles = stall_cycles + 1;
            end else begin
                next_rxf_n = 1'b0;
            end
        end
        next_txe_n = 1'b0;
        if (send_stall == 0 && !rapid && $random(seed) % 16 == 0)
            send_stall = 1 + {$random(seed)} % 3;
        if (send_stall > 0) begin
            send_stall = send_stall - 1;
            next_txe_n = 1'b1;
        end
        next_data = busy && out_index < out_count ? out_bytes[out_index] : $random(seed);
    end

    // Outputs move in their own process, because one that waits inside would be resumed
    // after the FPGA's outputs have already changed at this edge.
    always @(posedge clk) begin
        #(T_CO);
        rxf_n = next_rxf_n;
        txe_n = next_txe_n;
        data_out = next_data;
    end

endmodule
