`include "kob_defs.vh"

module arbiter (
    input  wire         clk_core,
    input  wire         core_rst,

    input  wire         a_valid,
    output wire         a_ready,
    input  wire [255:0] a_data,
    input  wire [31:0]  a_time,
    input  wire         a_up_line,

    input  wire         b_valid,
    output wire         b_ready,
    input  wire [255:0] b_data,
    input  wire [31:0]  b_time,
    input  wire         b_up_line,

    output reg          fwd_valid,
    input  wire         fwd_ready,
    output reg  [255:0] fwd_data,
    output reg  [31:0]  fwd_time,
    output reg  [15:0]  fwd_epoch,

    output reg  [15:0]  epoch,

    input  wire         reg_req,
    input  wire         reg_we,
    input  wire [5:0]   reg_addr,
    input  wire [31:0]  reg_wdata,
    output reg  [31:0]  reg_rdata
);

    // line status, registered beside the arbiter
    reg a_up = 1'b0;
    reg b_up = 1'b0;

    always @(posedge clk_core) begin
        a_up <= a_up_line;
        b_up <= b_up_line;
    end

    localparam [31:0] DEFAULT_HOLD_CYCLES = 32'd350;

    // Each line's head is copied, with its comparison against the expected
    // number, into registers of its own and judged in the next cycle, then
    // taken in the cycle after, so the route from the line and the compare
    // never share a cycle with a decision. A line's head changes only when it
    // is taken or the line is reset. The comparison is stale for one cycle
    // after expected moves, and no head is judged in that cycle.
    reg take_a = 1'b0;
    reg take_b = 1'b0;
    assign a_ready = take_a;
    assign b_ready = take_b;

    reg        have_expected = 1'b0;
    reg [31:0] expected = 32'd0;
    reg        seen_a = 1'b0;
    reg        seen_b = 1'b0;
    reg [31:0] next_a = 32'd0;
    reg [31:0] next_b = 32'd0;
    reg [31:0] hold_timer = 32'd0;
    reg [31:0] hold_cycles = DEFAULT_HOLD_CYCLES;

    initial begin
        fwd_valid = 1'b0;
        epoch = 16'd0;
    end

    // heads against the expected number
    // only the sign of each difference is used
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0] diff_a = a_data[255:224] - expected;
    wire [31:0] diff_b = b_data[255:224] - expected;
    /* verilator lint_on UNUSEDSIGNAL */

    reg        head_a = 1'b0;
    reg        head_b = 1'b0;
    reg [31:0] seq_a = 32'd0;
    reg [31:0] seq_b = 32'd0;
    reg        beat_a = 1'b0;
    reg        beat_b = 1'b0;
    reg        equal_a = 1'b0;
    reg        equal_b = 1'b0;
    reg        old_a = 1'b0;
    reg        old_b = 1'b0;
    reg        compare_fresh = 1'b0;

    always @(posedge clk_core) begin
        head_a <= !core_rst && a_valid && !take_a;
        head_b <= !core_rst && b_valid && !take_b;
        seq_a <= a_data[255:224];
        seq_b <= b_data[255:224];
        beat_a <= a_data[207:200] == `MSG_HEARTBEAT;
        beat_b <= b_data[207:200] == `MSG_HEARTBEAT;
        equal_a <= a_data[255:224] == expected;
        equal_b <= b_data[255:224] == expected;
        old_a <= diff_a[31];
        old_b <= diff_b[31];
    end

    wire ahead_a = !old_a && !equal_a;
    wire ahead_b = !old_b && !equal_b;

    wire look_a = head_a && !take_a && compare_fresh;
    wire look_b = head_b && !take_b && compare_fresh;
    wire live_a = look_a && a_up;
    wire live_b = look_b && b_up;
    wire message_a = live_a && !beat_a;
    wire message_b = live_b && !beat_b;

    // first number after reset
    wire init_a = !have_expected && live_a;
    wire init_b = !have_expected && live_b && !live_a;

    // per-head decisions
    wire pick_a = message_a && equal_a;
    wire out_free = !fwd_valid || fwd_ready;
    wire discard_a = look_a && !a_up;
    wire discard_b = look_b && !b_up;
    wire beat_take_a = live_a && beat_a && (have_expected || init_a);
    wire beat_take_b = live_b && beat_b && (have_expected || init_b);
    wire send_a = have_expected && pick_a && out_free;
    wire send_b = have_expected && message_b && equal_b && out_free && !pick_a;
    wire dup_a = have_expected && message_a && old_a;
    wire dup_b = have_expected && message_b && (old_b || (equal_b && send_a));
    wire mark_a = have_expected && live_a && ahead_a;
    wire mark_b = have_expected && live_b && ahead_b;

    // hole and confirmation, judged on a registered view of the state that
    // lags by one cycle, so a gap is confirmed only when nothing changed in
    // the cycle before
    wire [31:0] dist_a = next_a - expected;
    wire [31:0] dist_b = next_b - expected;
    wire passed_a = seen_a && !dist_a[31] && dist_a != 32'd0;
    wire passed_b = seen_b && !dist_b[31] && dist_b != 32'd0;

    // both distances lie below 2^31 when both lines have passed, so the
    // sign of next_b - next_a orders them without waiting for either
    wire a_first = next_b - next_a < 32'h80000000;

    reg        view_passed_a = 1'b0;
    reg        view_passed_b = 1'b0;
    reg        view_pick_a = 1'b0;
    reg [31:0] view_dist_a = 32'd0;
    reg [31:0] view_dist_b = 32'd0;
    reg        view_fresh = 1'b0;
    reg        timer_expired = 1'b0;

    wire hole = have_expected && (view_passed_a || view_passed_b);
    wire head_equal = have_expected && (pick_a || (message_b && equal_b));
    wire by_lines = (view_passed_a && view_passed_b) || (view_passed_a && !b_up) ||
                    (view_passed_b && !a_up);

    // view_fresh implies compare_fresh, because every change of expected is
    // a change of the view
    wire confirm = view_fresh && hole && !head_equal && (by_lines || timer_expired);
    wire [31:0] view_jump = view_pick_a ? view_dist_a : view_dist_b;

    wire new_mark_a = mark_a && (!seen_a || seq_a != next_a);
    wire new_mark_b = mark_b && (!seen_b || seq_b != next_b);
    wire changed = init_a || init_b || send_a || send_b || confirm || new_mark_a || new_mark_b ||
                   (seen_a && !a_up) || (seen_b && !b_up);

    always @(posedge clk_core) begin
        view_passed_a <= passed_a;
        view_passed_b <= passed_b;
        view_pick_a <= passed_a && (!passed_b || a_first);
        view_dist_a <= dist_a;
        view_dist_b <= dist_b;
        view_fresh <= !core_rst && !changed;
        compare_fresh <= !core_rst && !(init_a || init_b || send_a || send_b || confirm);
    end

    always @(posedge clk_core)
        if (core_rst) begin
            take_a <= 1'b0;
            take_b <= 1'b0;
            have_expected <= 1'b0;
            expected <= 32'd0;
            seen_a <= 1'b0;
            seen_b <= 1'b0;
            hold_timer <= 32'd0;
            timer_expired <= 1'b0;
            epoch <= 16'd0;
            fwd_valid <= 1'b0;
        end else begin
            take_a <= discard_a || beat_take_a || send_a || dup_a;
            take_b <= discard_b || beat_take_b || send_b || dup_b;

            if (init_a) begin
                have_expected <= 1'b1;
                expected <= seq_a;
            end else if (init_b) begin
                have_expected <= 1'b1;
                expected <= seq_b;
            end else if (send_a || send_b) begin
                expected <= expected + 32'd1;
            end else if (confirm) begin
                expected <= expected + view_jump;
                epoch <= epoch + 16'd1;
            end

            if (mark_a) begin
                seen_a <= 1'b1;
                next_a <= seq_a;
            end else if (!a_up || (view_fresh && !view_passed_a)) begin
                seen_a <= 1'b0;
            end

            if (mark_b) begin
                seen_b <= 1'b1;
                next_b <= seq_b;
            end else if (!b_up || (view_fresh && !view_passed_b)) begin
                seen_b <= 1'b0;
            end

            // the timer runs from the moment a hole is first seen
            if (!hole || confirm) begin
                hold_timer <= 32'd0;
                timer_expired <= 1'b0;
            end else begin
                if (hold_timer != 32'hFFFFFFFF)
                    hold_timer <= hold_timer + 32'd1;
                if (hold_timer + 32'd1 >= hold_cycles)
                    timer_expired <= 1'b1;
            end

            if (send_a || send_b)
                fwd_valid <= 1'b1;
            else if (fwd_ready)
                fwd_valid <= 1'b0;
        end

    // The output register loads whenever it is free, choosing the head that
    // equals the expected number, so the 300-bit load needs neither the send
    // decision nor its fan-out. Without a send, fwd_valid is low next cycle.
    always @(posedge clk_core)
        if (out_free) begin
            fwd_data <= pick_a ? a_data : b_data;
            fwd_time <= pick_a ? a_time : b_time;
            fwd_epoch <= epoch;
        end

    // counters, one cycle behind the decisions
    reg        count_forward = 1'b0;
    reg [1:0]  count_duplicates = 2'd0;
    reg [1:0]  count_heartbeats = 2'd0;
    reg [1:0]  count_discarded = 2'd0;
    reg        count_gap = 1'b0;
    reg        count_expiry = 1'b0;
    reg [31:0] count_lost = 32'd0;

    reg [31:0] forwarded = 32'd0;
    reg [31:0] duplicates = 32'd0;
    reg [31:0] gaps = 32'd0;
    reg [31:0] lost = 32'd0;
    reg [31:0] heartbeats = 32'd0;
    reg [31:0] hold_expiries = 32'd0;
    reg [31:0] discarded = 32'd0;

    always @(posedge clk_core) begin
        count_forward <= send_a || send_b;
        count_duplicates <= {dup_a && dup_b, dup_a ^ dup_b};
        count_heartbeats <= {beat_take_a && beat_take_b, beat_take_a ^ beat_take_b};
        // a head that the line FIFO no longer holds was cleared by a receive reset, not discarded
        count_discarded <= {discard_a && a_valid && discard_b && b_valid, (discard_a && a_valid) ^ (discard_b && b_valid)};
        count_gap <= confirm;
        count_expiry <= confirm && !by_lines;
        count_lost <= confirm ? view_jump : 32'd0;

        if (core_rst) begin
            forwarded <= 32'd0;
            duplicates <= 32'd0;
            gaps <= 32'd0;
            lost <= 32'd0;
            heartbeats <= 32'd0;
            hold_expiries <= 32'd0;
            discarded <= 32'd0;
        end else begin
            forwarded <= forwarded + {31'd0, count_forward};
            duplicates <= duplicates + {30'd0, count_duplicates};
            heartbeats <= heartbeats + {30'd0, count_heartbeats};
            discarded <= discarded + {30'd0, count_discarded};
            gaps <= gaps + {31'd0, count_gap};
            hold_expiries <= hold_expiries + {31'd0, count_expiry};
            lost <= lost + count_lost;
        end
    end

    // registers
    always @(posedge clk_core)
        if (core_rst)
            hold_cycles <= DEFAULT_HOLD_CYCLES;
        else if (reg_req && reg_we && reg_addr == 6'h00)
            hold_cycles <= reg_wdata;

    always @(posedge clk_core)
        if (core_rst)
            reg_rdata <= 32'd0;
        else if (reg_req)
            case (reg_addr)
                6'h00: reg_rdata <= hold_cycles;
                6'h01: reg_rdata <= expected;
                6'h02: reg_rdata <= {16'd0, epoch};
                6'h03: reg_rdata <= {28'd0, b_up, a_up, hole, have_expected};
                6'h08: reg_rdata <= forwarded;
                6'h09: reg_rdata <= duplicates;
                6'h0A: reg_rdata <= gaps;
                6'h0B: reg_rdata <= lost;
                6'h0C: reg_rdata <= heartbeats;
                6'h0D: reg_rdata <= hold_expiries;
                6'h0E: reg_rdata <= discarded;
                default: reg_rdata <= 32'd0;
            endcase

endmodule
