module rx_frame (
    input  wire         clk,
    input  wire         rst,
    input  wire         enable,
    input  wire [47:0]  dst_mac,
    input  wire [31:0]  dst_ip,
    input  wire [15:0]  dst_port,
    input  wire [31:0]  time_now,
    input  wire [7:0]   rx_byte,
    input  wire         rx_dv,
    input  wire         rx_err,
    output reg          msg_strobe,
    output reg  [255:0] msg_data,
    output reg  [31:0]  msg_time,
    output reg          crc_error,
    output reg          frame_ok,
    output reg          frame_fcs_error,
    output reg          frame_filtered,
    output reg          frame_truncated
);

    localparam HUNT    = 2'd0;
    localparam FRAME   = 2'd1;
    localparam DISCARD = 2'd2;

    localparam [31:0] CRC_RESIDUE = 32'hDEBB20E3;

    // ethernet crc-32, reflected, one byte
    function [31:0] crc_step(input [31:0] crc, input [7:0] data);
        integer i;
        reg [31:0] next;
        begin
            next = crc;
            for (i = 0; i < 8; i = i + 1)
                next = (next >> 1) ^ ((next[0] ^ data[i]) ? 32'hEDB88320 : 32'h0);
            crc_step = next;
        end
    endfunction

    // input register, with the preamble and sfd compares done on the way in
    reg [7:0] in_byte = 8'h00;
    reg       in_dv = 1'b0;
    reg       in_err = 1'b0;
    reg       in_preamble = 1'b0;
    reg       in_sfd = 1'b0;

    always @(posedge clk) begin
        in_byte <= rx_byte;
        in_dv <= rx_dv;
        in_err <= rx_err;
        in_preamble <= rx_byte == 8'h55;
        in_sfd <= rx_byte == 8'hD5;
    end

    // control stage
    reg [1:0]  state = DISCARD;
    reg [10:0] count = 11'd0;
    reg [7:0]  last_byte = 8'h00;
    reg        header_done = 1'b0;
    reg        rejected = 1'b0;
    reg        error_seen = 1'b0;
    reg [31:0] frame_time = 32'd0;

    wire [15:0] pair = {last_byte, in_byte};
    wire        start = state == HUNT && in_dv && !in_err && in_sfd;
    wire        frame_byte = state == FRAME && enable && in_dv;
    wire        frame_end = state == FRAME && enable && !in_dv;

    reg [15:0] total_length = 16'd0;
    reg        length_ok = 1'b0;
    reg        checksum_due = 1'b0;
    reg [19:0] checksum = 20'd0;
    reg [16:0] checksum_fold = 17'd0;
    reg        checksum_ok = 1'b0;

    wire [15:0] checksum_sum = checksum_fold[15:0] + {15'd0, checksum_fold[16]};

    always @(posedge clk) begin
        length_ok <= total_length[4:0] == 5'd28 && total_length[15:11] == 5'd0 &&
                     total_length[10:5] != 6'd0 && total_length[10:5] <= 6'd46;
        checksum_fold <= {1'b0, checksum[15:0]} + {13'd0, checksum[19:16]};
        checksum_ok <= checksum_sum == 16'hFFFF;
    end

    // each check compares the byte pair ending at its byte and is judged
    // one cycle later, so the compare and the verdict are separate stages
    localparam CHECKS = 13;
    reg [CHECKS-1:0] check_due = {CHECKS{1'b0}};
    reg [CHECKS-1:0] check_pass = {CHECKS{1'b0}};

    always @(posedge clk) begin
        check_due <= {CHECKS{1'b0}};
        if (frame_byte)
            case (count)
                11'd1:  check_due[0] <= 1'b1;
                11'd3:  check_due[1] <= 1'b1;
                11'd5:  check_due[2] <= 1'b1;
                11'd13: check_due[3] <= 1'b1;
                11'd15: check_due[4] <= 1'b1;
                11'd21: check_due[5] <= 1'b1;
                11'd23: check_due[6] <= 1'b1;
                11'd25: check_due[7] <= 1'b1;
                11'd31: check_due[8] <= 1'b1;
                11'd33: check_due[9] <= 1'b1;
                11'd37: check_due[10] <= 1'b1;
                11'd38: check_due[11] <= 1'b1;
                11'd39: check_due[12] <= 1'b1;
                default: ;
            endcase

        check_pass[0] <= pair == dst_mac[47:32];
        check_pass[1] <= pair == dst_mac[31:16];
        check_pass[2] <= pair == dst_mac[15:0];
        check_pass[3] <= pair == 16'h0800;
        check_pass[4] <= pair[15:8] == 8'h45;
        check_pass[5] <= pair[13:0] == 14'd0;
        check_pass[6] <= pair[7:0] == 8'd17;
        check_pass[7] <= length_ok;
        check_pass[8] <= pair == dst_ip[31:16];
        check_pass[9] <= pair == dst_ip[15:0];
        check_pass[10] <= pair == dst_port;
        check_pass[11] <= checksum_ok;
        check_pass[12] <= pair[4:0] == 5'd8 && pair[15:5] == total_length[15:5];

        if (start)
            rejected <= 1'b0;
        else if (|(check_due & ~check_pass))
            rejected <= 1'b1;
    end

    reg [5:0] messages_left = 6'd0;
    reg       payload = 1'b0;
    reg [4:0] message_byte = 5'd0;

    wire payload_byte = frame_byte && payload;

    // per-byte controls for the data stage
    reg [7:0] data_byte = 8'h00;
    reg       data_start = 1'b0;
    reg       data_first = 1'b0;
    reg       data_crc_done = 1'b0;
    reg       data_crc_byte = 1'b0;
    reg       data_last = 1'b0;
    reg       data_allowed = 1'b0;
    reg       data_end = 1'b0;
    reg       end_filtered = 1'b0;
    reg       end_truncated = 1'b0;
    reg       end_error = 1'b0;

    always @(posedge clk) begin
        data_byte <= in_byte;
        data_start <= 1'b0;
        data_first <= 1'b0;
        data_crc_done <= 1'b0;
        data_crc_byte <= 1'b0;
        data_last <= 1'b0;
        data_end <= 1'b0;
        data_allowed <= !rejected && !error_seen && !in_err;
        end_filtered <= rejected || !header_done;
        end_truncated <= messages_left != 6'd0;
        end_error <= error_seen;

        // the preamble is followed through a reset, so a frame that starts
        // as the reset is released is still received
        if (rst) begin
            if (!in_dv)
                state <= HUNT;
            else if (state != HUNT || in_err || !in_preamble)
                state <= DISCARD;
        end else begin
            case (state)
                HUNT:
                    if (start)
                        state <= enable ? FRAME : DISCARD;
                    else if (in_dv && (in_err || !in_preamble))
                        state <= DISCARD;

                FRAME:
                    if (!enable)
                        state <= DISCARD;
                    else if (!in_dv)
                        state <= HUNT;

                default:
                    if (!in_dv)
                        state <= HUNT;
            endcase

            if (start) begin
                data_start <= 1'b1;
                count <= 11'd0;
                header_done <= 1'b0;
                payload <= 1'b0;
                error_seen <= 1'b0;
                checksum <= 20'd0;
                message_byte <= 5'd0;
                frame_time <= time_now;
            end

            // header
            checksum_due <= frame_byte && !count[0] && count >= 11'd14 && count <= 11'd32;
            if (checksum_due)
                checksum <= checksum + {4'd0, pair};

            if (frame_byte) begin
                if (count != 11'h7FF)
                    count <= count + 11'd1;
                last_byte <= in_byte;
                if (in_err)
                    error_seen <= 1'b1;
                if (count == 11'd17)
                    total_length <= pair;
                if (count == 11'd41) begin
                    header_done <= 1'b1;
                    payload <= total_length[10:5] != 6'd0;
                    messages_left <= total_length[10:5];
                end
            end

            // messages
            if (payload_byte) begin
                message_byte <= message_byte + 5'd1;
                data_first <= message_byte == 5'd0;
                data_crc_done <= message_byte == 5'd27;
                data_crc_byte <= message_byte[4:2] == 3'd7 && message_byte != 5'd31;
                data_last <= message_byte == 5'd31;
                if (message_byte == 5'd31) begin
                    messages_left <= messages_left - 6'd1;
                    payload <= messages_left != 6'd1;
                end
            end

            // frames of fewer than 6 bytes are not counted, which keeps
            // frame events at least 8 cycles apart for the pulse synchronizers
            data_end <= frame_end && count >= 11'd6;
        end
    end

    // data stage
    reg [247:0] message_shift = 248'd0;
    reg [31:0]  crc_message = 32'hFFFFFFFF;
    reg [31:0]  crc_expect = 32'd0;
    reg         crc_mismatch = 1'b0;
    reg [31:0]  crc_frame = 32'hFFFFFFFF;

    // receive data valid never drops inside a frame, so the shift register
    // and both crc registers run every cycle and are read only at known bytes
    wire [31:0] crc_message_next = crc_step(data_first ? 32'hFFFFFFFF : crc_message, data_byte);
    wire        crc_good = !crc_mismatch && data_byte == crc_expect[31:24];

    always @(posedge clk) begin
        message_shift <= {message_shift[239:0], data_byte};
        crc_message <= crc_message_next;
        crc_expect <= data_crc_done ? ~crc_message_next : {crc_expect[23:0], 8'h00};
        crc_frame <= data_start ? 32'hFFFFFFFF : crc_step(crc_frame, data_byte);

        if (data_first)
            crc_mismatch <= 1'b0;
        else if (data_crc_byte && data_byte != crc_expect[31:24])
            crc_mismatch <= 1'b1;

        if (data_last) begin
            msg_data <= {message_shift, data_byte};
            msg_time <= frame_time;
        end
    end

    always @(posedge clk) begin
        msg_strobe <= 1'b0;
        crc_error <= 1'b0;
        frame_ok <= 1'b0;
        frame_fcs_error <= 1'b0;
        frame_filtered <= 1'b0;
        frame_truncated <= 1'b0;

        if (!rst) begin
            if (data_last && data_allowed) begin
                if (crc_good)
                    msg_strobe <= 1'b1;
                else
                    crc_error <= 1'b1;
            end

            if (data_end) begin
                if (end_filtered)
                    frame_filtered <= 1'b1;
                else if (end_truncated)
                    frame_truncated <= 1'b1;
                else if (end_error || crc_frame != CRC_RESIDUE)
                    frame_fcs_error <= 1'b1;
                else
                    frame_ok <= 1'b1;
            end
        end
    end

endmodule
