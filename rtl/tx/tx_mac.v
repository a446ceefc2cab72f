`include "kob_defs.vh"

module tx_mac (
    input  wire             clk_tx,
    input  wire             tx_rst,
    input  wire             clear,
    input  wire [31:0]      time_now,

    input  wire [8:0]       write_ptr,
    output wire [7:0]       read_addr,
    output reg  [8:0]       freed_gray,
    input  wire [`DL_W-1:0] queue_head,

    input  wire             epoch_toggle,
    input  wire [15:0]      epoch_shadow,
    output reg              epoch_ack,

    input  wire [47:0]      src_mac,
    input  wire [47:0]      dst_mac,
    input  wire [31:0]      src_ip,
    input  wire [31:0]      dst_ip,
    input  wire [15:0]      src_port,
    input  wire [15:0]      dst_port,

    output reg              event_valid,
    output reg  [14:0]      event_data,

    output wire             rgmii_txc,
    output wire [3:0]       rgmii_txd,
    output wire             rgmii_tx_ctl
);

    // transmit reset, registered once
    // The port's reset copy rises between edges. The output register and the commit of a
    // frame take it from this one register, so a frame is committed exactly when its last
    // byte has entered the output register.
    reg reset_seen = 1'b1;

    always @(posedge clk_tx)
        reset_seen <= tx_rst;

    wire restart = reset_seen | clear;

    // epoch from the core
    wire epoch_toggle_tx;
    sync_bit epoch_sync (.clk(clk_tx), .rst(clear), .d(epoch_toggle), .q(epoch_toggle_tx));

    reg [15:0] epoch_now = 16'd0;

    wire        epoch_change = epoch_toggle_tx != epoch_ack;
    wire [15:0] epoch_next = epoch_change ? epoch_shadow : epoch_now;

    always @(posedge clk_tx)
        if (clear) begin
            epoch_now <= 16'd0;
            epoch_ack <= 1'b0;
        end else if (epoch_change) begin
            epoch_now <= epoch_shadow;
            epoch_ack <= epoch_toggle_tx;
        end

    // header registers, quasi-static
    reg [47:0] hdr_src_mac, hdr_dst_mac;
    reg [31:0] hdr_src_ip, hdr_dst_ip;
    reg [15:0] hdr_src_port, hdr_dst_port;
    reg [16:0] src_ip_sum, dst_ip_sum;
    reg [18:0] fixed_sum;

    always @(posedge clk_tx) begin
        hdr_src_mac <= src_mac;
        hdr_dst_mac <= dst_mac;
        hdr_src_ip <= src_ip;
        hdr_dst_ip <= dst_ip;
        hdr_src_port <= src_port;
        hdr_dst_port <= dst_port;
        src_ip_sum <= {1'b0, hdr_src_ip[31:16]} + {1'b0, hdr_src_ip[15:0]};
        dst_ip_sum <= {1'b0, hdr_dst_ip[31:16]} + {1'b0, hdr_dst_ip[15:0]};
        fixed_sum <= 19'h0C511 + {2'd0, src_ip_sum} + {2'd0, dst_ip_sum};
    end

    // state kept through a transmit reset
    reg [8:0]  freed_ptr = 9'd0;
    reg [31:0] dseq_done = 32'd0;
    reg [15:0] status_epoch_done = 16'd0;
    reg        reset_pending = 1'b1;
    reg [15:0] ident = 16'd0;

    // frame state
    localparam GAP = 3'd0, PRE = 3'd1, HDR = 3'd2, SLOT = 3'd3, FCS = 3'd4;

    reg [2:0]   state = GAP;
    reg [8:0]   read_ptr = 9'd0;
    reg [3:0]   gap_count = 4'd0;
    reg [5:0]   byte_count = 6'd0;
    reg [6:0]   slot_total = 7'd1;
    reg [6:0]   slots_left = 7'd0;
    reg [6:0]   status_count = 7'd0;
    reg [31:0]  dseq_next = 32'd0;
    reg         frame_active = 1'b0;
    reg         frame_status_sent = 1'b0;
    reg         frame_reset_sent = 1'b0;
    reg [15:0]  frame_status_epoch = 16'd0;
    reg [335:0] header;
    reg [255:0] slot;

    assign read_addr = read_ptr[7:0];

    // output register, which the ODDRX1F takes at the next edge
    reg        out_en = 1'b0;
    reg        out_crc = 1'b0;
    reg [7:0]  out_data = 8'd0;
    reg [31:0] crc = 32'hFFFFFFFF;

    // slot decisions
    // the due flag and the stale test are registered from the value that
    // epoch_now takes at the same edge, so they never lag it, and a delta is
    // never judged against an epoch that no status delta has announced.
    reg        queued_any = 1'b0;
    reg [6:0]  frame_slots = 7'd1;
    reg        status_due = 1'b0;
    reg        status_reason = 1'b0;
    reg        head_stale = 1'b0;

    // epoch of the last status delta sent, in this frame or else in the last completed one
    reg  [15:0] reference_epoch = 16'd0;
    wire        reset_due = reset_pending && !frame_reset_sent;

    // slots of a frame that starts now, at most 64, and 1 for a status delta alone
    wire [8:0] queued = write_ptr - freed_ptr;

    always @(posedge clk_tx) begin
        queued_any <= write_ptr != freed_ptr;
        frame_slots <= queued == 9'd0 ? 7'd1 : queued >= 9'd64 ? 7'd64 : queued[6:0];
        status_reason <= reset_due;
        status_due <= reset_due || epoch_next != reference_epoch;
        head_stale <= queue_head[`DL_STALE] || queue_head[`DL_EPOCH] != epoch_next;
    end

    // slot contents
    wire [7:0] status_flags = {4'b0000, 1'b1, 1'b0, status_reason, 1'b0};
    wire [7:0] delta_flags = {2'b00, queue_head[`DL_LOCKED], queue_head[`DL_CROSSED], head_stale,
                              queue_head[`DL_LEVEL], queue_head[`DL_SIDE]};

    wire [255:0] status_slot = {16'hFFFF, 32'd0, 8'd7, status_flags, 96'd0,
                                32'd0, dseq_next, 16'd0, epoch_now};
    wire [255:0] delta_slot = {queue_head[`DL_SERIES], queue_head[`DL_SEQ], 5'd0, queue_head[`DL_OP],
                               delta_flags, queue_head[`DL_PRICE], queue_head[`DL_QTY],
                               queue_head[`DL_ARRIVAL], 32'd0, dseq_next, queue_head[`DL_AGE],
                               queue_head[`DL_EPOCH]};

    // the departure field is written three bytes into the slot, when byte 0
    // is on the pins, since the output register and the ODDRX1F lie between.
    reg         depart = 1'b0;
    reg [255:0] slot_shifted;
    always @* begin
        slot_shifted = {slot[247:0], 8'h00};
        if (depart)
            slot_shifted[119:88] = time_now;
    end

    // header checksum, ready before the preamble ends
    wire [15:0] payload_len = {4'd0, slot_total, 5'd0};
    wire [15:0] ip_len = 16'd28 + payload_len;
    wire [15:0] udp_len = 16'd8 + payload_len;

    reg [19:0] sum_wide;
    reg [16:0] sum_folded;
    reg [15:0] sum_final;

    always @(posedge clk_tx) begin
        sum_wide <= {1'b0, fixed_sum} + {4'd0, ip_len} + {4'd0, ident};
        sum_folded <= {1'b0, sum_wide[15:0]} + {13'd0, sum_wide[19:16]};
        sum_final <= sum_folded[15:0] + {15'd0, sum_folded[16]};
    end

    wire [335:0] header_next = {hdr_dst_mac, hdr_src_mac, 16'h0800,
                                8'h45, 8'h00, ip_len, ident, 16'h4000, 8'h40, 8'h11, ~sum_final,
                                hdr_src_ip, hdr_dst_ip,
                                hdr_src_port, hdr_dst_port, udp_len, 16'h0000};

    // Byte positions are decoded a cycle ahead into flags, because they steer
    // the sequencer and the commit registers and the loads fan out to a few
    // hundred flops. Each flag equals the decode of the current state.
    reg header_load = 1'b0;
    reg header_end = 1'b0;
    reg slot_end = 1'b0;
    reg slot_load = 1'b0;
    reg last_slot = 1'b0;
    reg frame_end = 1'b0;
    reg gap_done = 1'b0;

    always @(posedge clk_tx) begin
        header_load <= !restart && state == PRE && byte_count == 6'd6;
        header_end <= !restart && state == HDR && byte_count == 6'd40;
        slot_end <= !restart && state == SLOT && byte_count == 6'd30;
        slot_load <= !restart && (state == HDR && byte_count == 6'd40 ||
                                  state == SLOT && byte_count == 6'd30 && !last_slot);
        depart <= !restart && state == SLOT && byte_count == 6'd1;
        frame_end <= !restart && state == FCS && byte_count == 6'd2;
        gap_done <= !restart && !frame_end && (gap_count == 4'd12 || state == GAP && gap_count == 4'd11);
    end

    always @(posedge clk_tx)
        header <= header_load ? header_next : {header[327:0], 8'h00};

    // frame check sequence, folding in the byte held in the output register
    function [31:0] crc_byte(input [31:0] value, input [7:0] data);
        integer i;
        begin
            crc_byte = value;
            for (i = 0; i < 8; i = i + 1)
                crc_byte = (crc_byte[0] ^ data[i]) ? (crc_byte >> 1) ^ 32'hEDB88320 : crc_byte >> 1;
        end
    endfunction

    wire [31:0] crc_all = out_crc ? crc_byte(crc, out_data) : crc;

    // frame sequencer
    always @(posedge clk_tx)
        if (restart) begin
            state <= GAP;
            gap_count <= 4'd0;
            byte_count <= 6'd0;
            out_en <= 1'b0;
            out_crc <= 1'b0;
            crc <= 32'hFFFFFFFF;
            frame_active <= 1'b0;
            frame_status_sent <= 1'b0;
            frame_reset_sent <= 1'b0;
            status_count <= 7'd0;
            read_ptr <= clear ? 9'd0 : freed_ptr;
            dseq_next <= clear ? 32'd0 : dseq_done;
        end else begin
            out_crc <= 1'b0;
            crc <= crc_all;

            case (state)
                GAP: begin
                    out_en <= 1'b0;
                    crc <= 32'hFFFFFFFF;
                    if (!gap_done) begin
                        gap_count <= gap_count + 4'd1;
                    end else if (queued_any || status_due) begin
                        state <= PRE;
                        byte_count <= 6'd1;
                        out_en <= 1'b1;
                        out_data <= 8'h55;
                        frame_active <= 1'b1;
                        slot_total <= frame_slots;
                    end
                end

                PRE: begin
                    out_data <= header_load ? 8'hD5 : 8'h55;
                    byte_count <= byte_count + 6'd1;
                    if (header_load) begin
                        state <= HDR;
                        byte_count <= 6'd0;
                    end
                end

                HDR: begin
                    out_data <= header[335:328];
                    out_crc <= 1'b1;
                    byte_count <= byte_count + 6'd1;
                    if (header_end) begin
                        state <= SLOT;
                        byte_count <= 6'd0;
                        slots_left <= slot_total;
                        last_slot <= slot_total == 7'd1;
                    end
                end

                SLOT: begin
                    out_data <= slot[255:248];
                    out_crc <= 1'b1;
                    byte_count <= byte_count + 6'd1;
                    if (slot_end) begin
                        byte_count <= 6'd0;
                        slots_left <= slots_left - 7'd1;
                        last_slot <= slots_left == 7'd2;
                        if (last_slot)
                            state <= FCS;
                    end
                end

                default: begin
                    out_data <= ~crc_all[7:0];
                    crc <= {8'hFF, crc_all[31:8]};
                    byte_count <= byte_count + 6'd1;
                    if (frame_end) begin
                        state <= GAP;
                        gap_count <= 4'd0;
                        byte_count <= 6'd0;
                        frame_active <= 1'b0;
                        frame_status_sent <= 1'b0;
                        frame_reset_sent <= 1'b0;
                        status_count <= 7'd0;
                    end
                end
            endcase

            // fill the slot as it starts
            if (slot_load) begin
                dseq_next <= dseq_next + 32'd1;
                if (status_due) begin
                    frame_status_sent <= 1'b1;
                    if (status_reason)
                        frame_reset_sent <= 1'b1;
                    status_count <= status_count + 7'd1;
                end else begin
                    read_ptr <= read_ptr + 9'd1;
                end
            end
        end

    // outside the restart branch, because it is read only while
    // frame_status_sent is set and restart clears that
    always @(posedge clk_tx)
        if (slot_load && status_due)
            frame_status_epoch <= epoch_now;

    // A commit moves the frame's status epoch into status_epoch_done, so only a status
    // slot and the resets change the reference epoch.
    always @(posedge clk_tx)
        if (clear)
            reference_epoch <= 16'd0;
        else if (reset_seen)
            reference_epoch <= status_epoch_done;
        else if (slot_load && status_due)
            reference_epoch <= epoch_now;

    always @(posedge clk_tx)
        if (slot_load)
            slot <= status_due ? status_slot : delta_slot;
        else
            slot <= slot_shifted;

    // commit as the last byte enters the output register
    always @(posedge clk_tx)
        if (clear) begin
            freed_ptr <= 9'd0;
            dseq_done <= 32'd0;
            status_epoch_done <= 16'd0;
            reset_pending <= 1'b1;
            ident <= 16'd0;
            event_valid <= 1'b0;
            event_data <= 15'd0;
        end else begin
            event_valid <= 1'b0;
            if (frame_end && !reset_seen) begin
                freed_ptr <= read_ptr;
                dseq_done <= dseq_next;
                if (frame_status_sent)
                    status_epoch_done <= frame_status_epoch;
                if (frame_reset_sent)
                    reset_pending <= 1'b0;
                ident <= ident + 16'd1;
                event_valid <= 1'b1;
                event_data <= {1'b0, slot_total, status_count};
            end else if (reset_seen && frame_active) begin
                event_valid <= 1'b1;
                event_data <= {1'b1, 14'd0};
            end
        end

    // freed pointer towards the core
    // A frame frees up to 64 entries at once, and a Gray code read across clocks is exact
    // only for steps of one, so the crossing copy follows freed_ptr one entry per cycle.
    // The jump to 0 at a clear falls inside the core reset, which holds the queue's write
    // side until this side has left the clear.
    reg  [8:0] freed_step = 9'd0;
    wire [8:0] freed_step_next = freed_step + 9'd1;

    always @(posedge clk_tx)
        if (clear) begin
            freed_step <= 9'd0;
            freed_gray <= 9'd0;
        end else if (freed_step != freed_ptr) begin
            freed_step <= freed_step_next;
            freed_gray <= freed_step_next ^ (freed_step_next >> 1);
        end

`ifndef SYNTHESIS
    // each registered decision against its expression
    reg [8:0] queued_seen = 9'd0;
    always @(posedge clk_tx)
        queued_seen <= queued;

    always @(posedge clk_tx)
        if (header_load != (state == PRE && byte_count == 6'd7) ||
            header_end != (state == HDR && byte_count == 6'd41) ||
            slot_end != (state == SLOT && byte_count == 6'd31) ||
            depart != (state == SLOT && byte_count == 6'd2) ||
            frame_end != (state == FCS && byte_count == 6'd3) ||
            last_slot != (slots_left == 7'd1) ||
            reference_epoch != (frame_status_sent ? frame_status_epoch : status_epoch_done) ||
            slot_load != (header_end || slot_end && !last_slot) ||
            gap_done != (gap_count == 4'd12) ||
            queued_any != (queued_seen != 9'd0) ||
            frame_slots != (queued_seen == 9'd0 ? 7'd1 : queued_seen >= 9'd64 ? 7'd64 : queued_seen[6:0])) begin
            $display("%t %m: registered decision differs from its expression", $time);
            $finish;
        end
`endif

    rgmii_tx_ddr pins (
        .clk_tx(clk_tx),
        .tx_byte(out_data),
        .tx_en(out_en),
        .rgmii_txc(rgmii_txc),
        .rgmii_txd(rgmii_txd),
        .rgmii_tx_ctl(rgmii_tx_ctl)
    );

endmodule
