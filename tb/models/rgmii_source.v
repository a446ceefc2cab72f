`timescale 1ps/1ps

module rgmii_source #(
    parameter [8*3-1:0] LINE = "p0a",
    parameter integer   MAX_STOPS = 16,
    parameter integer   MAX_BYTES = 4096
) (
    output reg       rxc = 1'b0,
    output reg [3:0] rxd = 4'd0,
    output reg       rx_ctl = 1'b0
);

    `include "text_scan.vh"

    integer errors = 0;
    integer frames_sent = 0;
    integer late_frames = 0;

    real    ppm = 0.0;
    real    phase = 0.0;
    integer stop_count = 0;
    real    stop_start [0:MAX_STOPS-1];
    real    stop_end [0:MAX_STOPS-1];

    task fail(input [8*64-1:0] text);
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("%0t rgmii_source %0s: %0s", $time, LINE, text);
        end
    endtask

    // line settings
    string  settings_path;
    string  case_dir;
    integer settings_fd;
    integer found;
    integer ok;
    integer ok_more;
    reg [8*16-1:0] key;
    reg [8*16-1:0] name;
    reg signed [63:0] number;
    real    first;
    real    second;

    task read_settings;
        begin
            if (!$value$plusargs("settings=%s", settings_path))
                fail("no +settings file");
            settings_fd = $fopen(settings_path, "r");
            if (settings_fd == 0) begin
                fail("cannot open the settings file");
            end else begin
                line_number = 0;
                read_line(settings_fd, found);
                while (found != 0) begin
                    scan_word(key);
                    scan_word(name);
                    if (name == LINE && key == "line") begin
                        scan_real(first, ok);
                        scan_real(second, ok_more);
                        if (ok == 0 || ok_more == 0)
                            fail("bad line entry in the settings file");
                        ppm = first;
                        phase = second;
                    end else if (name == LINE && key == "stop") begin
                        scan_real(first, ok);
                        scan_real(second, ok_more);
                        if (ok == 0 || ok_more == 0 || stop_count >= MAX_STOPS) begin
                            fail("bad stop entry in the settings file");
                        end else begin
                            stop_start[stop_count] = first * 1000.0;
                            stop_end[stop_count] = second * 1000.0;
                            stop_count = stop_count + 1;
                        end
                    end
                    read_line(settings_fd, found);
                end
                $fclose(settings_fd);
            end
        end
    endtask

    function automatic stopped(input real at);
        integer i;
        begin
            stopped = 1'b0;
            for (i = 0; i < stop_count; i = i + 1)
                if (at >= stop_start[i] && at < stop_end[i])
                    stopped = 1'b1;
        end
    endfunction

    // frames file
    integer frames_fd = 0;
    reg     have_frame = 1'b0;
    real    frame_time = 0.0;
    integer frame_length = 0;
    integer frame_rxer = -1;
    reg [7:0] frame_bytes [0:MAX_BYTES-1];

    task load_frame;
        integer high;
        integer low;
        reg [8*16-1:0] option;
        begin
            have_frame = 1'b0;
            if (frames_fd != 0) begin
                read_line(frames_fd, found);
                if (found != 0) begin
                    scan_decimal(number, ok);
                    if (ok == 0 || line_overflow)
                        fail("unreadable line in the frames file");
                    frame_time = number * 1000.0;
                    frame_length = 0;
                    frame_rxer = -1;
                    skip_blanks;
                    while (line_pos + 1 < line_length && !is_blank(line_text[line_pos])) begin
                        high = hex_value(line_text[line_pos]);
                        low = hex_value(line_text[line_pos + 1]);
                        if (high < 0 || low < 0 || frame_length >= MAX_BYTES)
                            fail("bad frame bytes in the frames file");
                        else
                            frame_bytes[frame_length] = {high[3:0], low[3:0]};
                        frame_length = frame_length + 1;
                        line_pos = line_pos + 2;
                    end
                    if (line_pos < line_length && !is_blank(line_text[line_pos]))
                        fail("odd number of hex digits in the frames file");
                    scan_word(option);
                    if (option == "rxer" && line_pos < line_length && line_text[line_pos] == "=") begin
                        line_pos = line_pos + 1;
                        scan_decimal(number, ok);
                        if (ok == 0)
                            fail("bad rxer option in the frames file");
                        frame_rxer = number;
                    end else if (option != 0) begin
                        fail("unknown option in the frames file");
                    end
                    if (!rest_blank(line_pos))
                        fail("trailing text in the frames file");
                    have_frame = frame_length > 0;
                end
            end
        end
    endtask

    // Quarter-period steps: data at step 0 and 2, RXC edges at steps 1 and 3, so the
    // data changes halfway between clock edges as a PHY with its clock delay on sends it.
    real    quarter;
    real    step_time;
    integer step = 0;
    reg     sending = 1'b0;
    integer stream_index = 0;
    integer stream_length = 0;
    real    start_at = 0.0;
    real    line_free = 0.0;
    reg [7:0] current;
    reg       error_now;

    function automatic [7:0] stream_byte(input integer index);
        begin
            if (index < 7)
                stream_byte = 8'h55;
            else if (index == 7)
                stream_byte = 8'hD5;
            else
                stream_byte = frame_bytes[index - 8];
        end
    endfunction

    initial begin
        read_settings;
        if (!$value$plusargs("case=%s", case_dir))
            fail("no +case folder");
        frames_fd = $fopen($sformatf("%0s/%0s.frames", case_dir, LINE), "r");
        line_number = 0;
        load_frame;

        quarter = 2000.0 / (1.0 + ppm * 1.0e-6);
        step_time = phase;

        forever begin
            #(step_time - $realtime);
            case (step)
                0: begin
                    if (!sending && have_frame) begin
                        start_at = frame_time > line_free ? frame_time : line_free;
                        if ($realtime >= start_at - 0.5 && !stopped($realtime)) begin
                            if ($realtime > frame_time + 4.0 * quarter)
                                late_frames = late_frames + 1;
                            sending = 1'b1;
                            stream_index = 0;
                            stream_length = frame_length + 8;
                        end
                    end
                    if (sending) begin
                        current = stream_byte(stream_index);
                        error_now = frame_rxer >= 0 && stream_index == frame_rxer + 8;
                        rxd = current[3:0];
                        rx_ctl = 1'b1;
                    end else begin
                        rxd = 4'd0;
                        rx_ctl = 1'b0;
                    end
                end
                1: rxc = !stopped($realtime);
                2: begin
                    if (sending) begin
                        rxd = current[7:4];
                        rx_ctl = !error_now;
                        stream_index = stream_index + 1;
                        if (stream_index == stream_length) begin
                            sending = 1'b0;
                            frames_sent = frames_sent + 1;
                            line_free = step_time + 2.0 * quarter + 12.0 * 4.0 * quarter;
                            load_frame;
                        end
                    end
                end
                default: rxc = 1'b0;
            endcase
            step = (step + 1) % 4;
            step_time = step_time + quarter;
        end
    end

endmodule
