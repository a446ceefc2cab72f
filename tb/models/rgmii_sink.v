`timescale 1ps/1ps

module rgmii_sink #(
    parameter integer PARTITION = 0,
    parameter real    SAMPLE_DELAY = 2000.0,
    parameter integer MAX_BYTES = 4096
) (
    input wire        txc,
    input wire [3:0]  txd,
    input wire        tx_ctl,
    input wire        armed,
    input wire        cut_allowed,
    input wire [31:0] observed_fd
);

    integer errors = 0;
    integer frames = 0;
    integer cut_frames = 0;
    integer error_frames = 0;
    real    last_active = 0.0;

    task fail(input [8*64-1:0] text);
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("%0t rgmii_sink %0d: %0s", $time, PARTITION, text);
        end
    endtask

    // Both halves are sampled a quarter period after their TXC edge, where the PHY's
    // own clock delay would place its capture.
    real      rise_time = 0.0;
    reg [3:0] rise_data = 4'd0;
    reg       rise_ctl = 1'b0;
    reg [3:0] fall_data;
    reg       fall_ctl;

    always @(posedge txc) begin
        rise_time = $realtime;
        #(SAMPLE_DELAY);
        rise_data = txd;
        rise_ctl = tx_ctl;
        if (armed && (^txd === 1'bx || ^tx_ctl === 1'bx))
            fail("unknown TXD or TX_CTL at a rising edge");
    end

    always @(negedge txc) begin
        #(SAMPLE_DELAY);
        fall_data = txd;
        fall_ctl = tx_ctl;
        if (armed && (^txd === 1'bx || ^tx_ctl === 1'bx))
            fail("unknown TXD or TX_CTL at a falling edge");
        take_byte;
    end

    // frame assembly
    reg       in_frame = 1'b0;
    reg       frame_error = 1'b0;
    integer   length = 0;
    real      frame_start = 0.0;
    reg [7:0] frame_bytes [0:MAX_BYTES-1];

    task take_byte;
        begin
            if (rise_ctl === 1'b1) begin
                if (!in_frame) begin
                    in_frame = 1'b1;
                    frame_error = 1'b0;
                    length = 0;
                    frame_start = rise_time;
                end
                last_active = $realtime;
                if (fall_ctl !== 1'b1)
                    frame_error = 1'b1;
                else if (!frame_error && length < MAX_BYTES)
                    frame_bytes[length] = {fall_data, rise_data};
                if (!frame_error)
                    length = length + 1;
            end else begin
                if (fall_ctl === 1'b1 && !cut_allowed)
                    fail("TX_ER without TX_EN");
                if (in_frame)
                    end_frame;
            end
        end
    endtask

    integer index;
    reg     prefix_ok;

    task end_frame;
        begin
            in_frame = 1'b0;
            prefix_ok = 1'b1;
            for (index = 0; index < 8 && index < length; index = index + 1)
                if (frame_bytes[index] !== (index == 7 ? 8'hD5 : 8'h55))
                    prefix_ok = 1'b0;
            if (length > MAX_BYTES) begin
                fail("frame longer than the sink buffer");
            end else if (!prefix_ok) begin
                fail("frame with a wrong preamble or SFD");
            end else if (length <= 8) begin
                if (cut_allowed)
                    cut_frames = cut_frames + 1;
                else
                    fail("frame ends before any byte after its SFD");
            end else begin
                if (frame_error) begin
                    error_frames = error_frames + 1;
                    if (!cut_allowed)
                        fail("TX_CTL low or TX_ER inside a frame outside a reset window");
                end
                frames = frames + 1;
                $fwrite(observed_fd, "frame %0d %0.3f ", PARTITION, frame_start / 1000.0);
                for (index = 8; index < length; index = index + 1)
                    $fwrite(observed_fd, "%02x", frame_bytes[index]);
                $fwrite(observed_fd, "\n");
            end
        end
    endtask

endmodule
