`include "kob_defs.vh"

module cache_unit (
    input  wire               clk,
    input  wire               rst,
    input  wire               time_bit12,
    output reg  [1:0]         era,

    input  wire               op_valid,
    output wire               op_ready,
    input  wire [`OP_W-1:0]   op_data,

    input  wire               book_req,
    input  wire [15:0]        book_series,
    input  wire [15:0]        epoch,
    output wire               book_busy,
    output reg                book_done,
    output reg  [575:0]       book_record,
    output reg                book_stale,
    output reg  [29:0]        book_clock,

    output reg                miss_valid,
    input  wire               miss_ready,
    output reg  [2:0]         miss_mshr,
    output reg  [15:0]        miss_series,
    output reg                miss_victim_dirty,
    output reg  [15:0]        miss_victim_series,
    output reg  [575:0]       miss_victim_record,
    output reg  [1:0]         miss_victim_note,

    input  wire               fill_valid,
    output reg                fill_ready,
    input  wire [2:0]         fill_mshr,
    input  wire [575:0]       fill_record,
    input  wire               fill_current,

    output wire               delta_valid,
    input  wire               delta_ready,
    output wire [`DL_W-1:0]   delta_data,

    input  wire               reg_req,
    input  wire               reg_we,
    input  wire [5:0]         reg_addr,
    // the block has no writable register
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]        reg_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg  [31:0]        reg_rdata
);

    localparam SETTLE = 3'd0, PICK = 3'd1, LOOKUP = 3'd2, READ = 3'd3, COMPARE = 3'd4, DECIDE = 3'd5;
    localparam DO_HIT = 2'd0, DO_MISS = 2'd1, DO_REPLAY = 2'd2, DO_SWEEP = 2'd3;

    wire clearing;
    wire running = ~clearing;

    // update clock U, one count per change of time base bit 12
    // The synchronizer and the change detect are kept out of the core reset,
    // so the end of a reset is never taken for a change of the bit.
    localparam [29:0] CLOCK_LAST = 30'h3FFF_FFFF;

    wire        time_bit_sync;
    reg         time_bit_seen;
    reg  [29:0] update_clock;

    sync_bit time_bit_synchronizer (.clk(clk), .rst(1'b0), .d(time_bit12), .q(time_bit_sync));

    always @(posedge clk)
        time_bit_seen <= time_bit_sync;

    wire clock_step = time_bit_sync != time_bit_seen;

    // U skips zero, which updated keeps for a series without a delta
    always @(posedge clk)
        if (rst)
            update_clock <= 30'd1;
        else if (clock_step)
            update_clock <= update_clock == CLOCK_LAST ? 30'd1 : update_clock + 30'd1;

    // era R
    reg [2:0] era_bits_seen;

    always @(posedge clk)
        if (rst) begin
            era_bits_seen <= 3'd0;
            era           <= 2'd0;
        end else if (update_clock[29:27] != era_bits_seen) begin
            era_bits_seen <= update_clock[29:27];
            era           <= era == 2'd2 ? 2'd0 : era + 2'd1;
        end

    // head of the operation stream
    reg              head_valid;
    reg [`OP_W-1:0]  head_op;
    reg              book_active;
    reg              book_waiting;
    reg              book_behind;
    reg [15:0]       book_target;
    wire             head_take;

    // an operation already offered when a book read arrives goes ahead of
    // the read, because it was forwarded before the request
    assign op_ready  = running & ~head_valid & (~book_waiting | book_behind);
    assign book_busy = book_active;

    always @(posedge clk)
        if (rst) begin
            head_valid   <= 1'b0;
            book_active  <= 1'b0;
            book_waiting <= 1'b0;
            book_behind  <= 1'b0;
        end else begin
            if (book_req && !book_active) begin
                book_active  <= 1'b1;
                book_waiting <= 1'b1;
                book_behind  <= op_valid & ~op_ready;
                book_target  <= book_series;
            end

            if (op_valid && op_ready)
                book_behind <= 1'b0;

            if (running && !head_valid && book_waiting && !book_behind) begin
                head_valid <= 1'b1;
                head_op <= {`OP_W{1'b0}};
                head_op[`OP_SERIES] <= book_target;
                head_op[`OP_KIND] <= `KIND_READ;
                head_op[`OP_EPOCH] <= epoch;
                book_waiting <= 1'b0;
            end else if (op_valid && op_ready) begin
                head_valid <= 1'b1;
                head_op <= op_data;
            end else if (head_take)
                head_valid <= 1'b0;

            if (book_done)
                book_active <= 1'b0;
        end

    // miss entries
    reg  [7:0]  entry_live, entry_filled;
    reg  [15:0] entry_series [0:7];
    reg  [1:0]  entry_way [0:7];
    reg  [2:0]  entry_count [0:7];
    reg  [1:0]  entry_first [0:7];

    // the replay choice is registered, so the pick waits one cycle after a
    // decision for it to settle
    wire [7:0] replay_ready = entry_live & entry_filled;
    reg  [2:0] replay_pick;
    reg        pick_any;
    reg  [2:0] pick_entry;
    reg  [4:0] pick_slot;
    integer e;

    always @(*) begin
        replay_pick = 3'd0;
        for (e = 7; e >= 0; e = e - 1)
            if (replay_ready[e])
                replay_pick = e[2:0];
    end

    always @(posedge clk) begin
        pick_any   <= |replay_ready;
        pick_entry <= replay_pick;
        pick_slot  <= {replay_pick, entry_first[replay_pick]};
    end

    // slot sequencer: settle, pick, lookup, read, compare, decide
    reg  [2:0]       stage;
    reg  [`OP_W-1:0] slot_op;
    reg              slot_replay;
    reg              slot_sweep;
    reg              slot_head;
    reg  [2:0]       slot_entry;
    wire [15:0]      slot_series = slot_op[`OP_SERIES];
    wire [7:0]       slot_set = slot_series[7:0];

    // age sweep and void pass
    reg        head_stalled;
    reg  [9:0] sweep_cursor;
    reg        sweep_due;
    reg        swept_last;
    reg        void_pass;
    reg        void_restart;
    reg [10:0] void_way;

    always @(posedge clk)
        sweep_due <= sweep_cursor != update_clock[26:17];

    wire [9:0] sweep_way   = void_pass ? void_way[9:0] : sweep_cursor;
    wire       sweep_turn  = sweep_due && !(swept_last && head_valid && !head_stalled);
    wire       take_replay = !void_pass && pick_any;
    wire       take_sweep  = void_pass ? !void_way[10] : !pick_any && sweep_turn;
    wire       take_head   = !void_pass && !pick_any && !sweep_turn && head_valid;
    wire       pick_take   = stage == PICK && running && !void_restart && (take_replay || take_sweep || take_head);

    reg [`OP_W-1:0] sweep_op;

    always @(*) begin
        sweep_op = {`OP_W{1'b0}};
        sweep_op[`OP_KIND] = `KIND_SWEEP;
        sweep_op[`OP_SERIES] = {8'd0, sweep_way[9:2]};
        sweep_op[`OP_LEVEL] = sweep_way[1:0];
    end

    // park queues, 4 operations per entry
    reg  [`OP_W-1:0] park [0:31];
    reg              park_write;
    reg  [4:0]       park_slot;

    always @(posedge clk)
        if (park_write)
            park[park_slot] <= slot_op;

    reg  [7:0] refill_match, free_select, slot_select;
    reg        match_any, match_full, free_any, slot_last;
    reg  [2:0] free_entry;
    reg  [4:0] park_tail, free_slot;
    reg        decide_park, decide_stall;
    reg  [1:0] decide_kind;

    wire level_idle;
    wire fill_take = fill_valid & fill_ready;

    reg  [7:0] series_equal, free_first;
    reg  [2:0] free_index;
    reg        match_at_full;
    reg  [4:0] match_tail;
    integer i;

    always @(*) begin
        free_index    = 3'd0;
        match_at_full = 1'b0;
        match_tail    = 5'd0;
        free_first    = 8'd0;
        for (i = 0; i < 8; i = i + 1)
            series_equal[i] = entry_live[i] && entry_series[i] == slot_series;
        for (i = 7; i >= 0; i = i - 1) begin
            if (refill_match[i]) begin
                match_at_full = entry_count[i][2];
                match_tail    = {i[2:0], entry_first[i] + entry_count[i][1:0]};
            end
            if (!entry_live[i]) begin
                free_index = i[2:0];
                free_first = 8'd1 << i;
            end
        end
    end

    // pending-refill lookup over two cycles
    // A sweep is kept from matching an entry and from seeing a free one, so
    // that the head's terms drop it at the decision when its way is not ready.
    always @(posedge clk) begin
        refill_match <= series_equal & {8{~slot_sweep}};
        match_any    <= |refill_match;
        match_full   <= match_at_full;
        park_tail    <= match_tail;
        free_any     <= ~&entry_live & ~slot_sweep;
        free_entry   <= free_index;
        free_select  <= free_first;
        free_slot    <= {free_index, entry_first[free_index]};
        slot_select  <= 8'd1 << slot_entry;
        slot_last    <= entry_count[slot_entry] == 3'd1;
    end

    wire       dir_hit, dir_victim_valid, dir_victim_dirty, dir_all_pending;
    wire [1:0] dir_way, dir_victim_way;
    wire [7:0] dir_victim_tag;

    always @(*) begin
        decide_park  = 1'b0;
        decide_stall = 1'b0;
        decide_kind  = DO_HIT;
        if (slot_replay)
            decide_kind = DO_REPLAY;
        else if (slot_sweep)
            decide_kind = DO_SWEEP;
        else if (match_any) begin
            decide_park  = ~match_full;
            decide_stall = match_full;
        end else if (!dir_hit) begin
            decide_kind  = DO_MISS;
            decide_stall = ~free_any | dir_all_pending;
        end
    end

    // a decision waits until the previous slot has written its record and no
    // refill is waiting
    // A miss waits in its decision while the miss request register is full,
    // because its lookup stays valid and a dirty victim is staged within 16
    // cycles. Only after 16 cycles does it give way to a replay, so it never
    // holds the port for long.
    reg       replay_waiting;
    reg       deciding;
    reg [4:0] wait_cycles;

    always @(posedge clk)
        replay_waiting <= |replay_ready;

    wire decide_clear = deciding && level_idle && !fill_valid;
    wire miss_wait    = slot_head && !match_any && !dir_hit && miss_valid;
    wire decide_now   = decide_clear && !miss_wait;
    wire give_way     = decide_clear && miss_wait && (replay_waiting || sweep_due) && wait_cycles[4];
    assign head_take  = decide_now && slot_head && !decide_stall;

    // proceed written out on the head's terms, which a sweep passes only when
    // the directory finds its way valid and not pending, or in a void pass
    wire proceed = decide_clear && (slot_replay || (!match_any && (dir_hit || (!miss_valid && free_any && !dir_all_pending))));

    always @(posedge clk)
        if (!deciding || !miss_wait)
            wait_cycles <= 5'd0;
        else if (!wait_cycles[4])
            wait_cycles <= wait_cycles + 5'd1;

    // deciding is stage == DECIDE, kept as a flip-flop of its own for the decision logic
    always @(posedge clk)
        if (rst || void_restart)
            deciding <= 1'b0;
        else
            deciding <= stage == COMPARE || (deciding && !decide_now && !give_way);

    // a void pass sends the slot in flight back, to be picked again after it
    always @(posedge clk)
        if (rst) begin
            stage       <= SETTLE;
            slot_replay <= 1'b0;
            slot_sweep  <= 1'b0;
            slot_head   <= 1'b0;
        end else if (void_restart)
            stage <= SETTLE;
        else
            case (stage)
                SETTLE:  stage <= PICK;
                PICK:
                    if (pick_take) begin
                        stage       <= LOOKUP;
                        slot_replay <= take_replay;
                        slot_sweep  <= take_sweep;
                        slot_head   <= take_head;
                        slot_entry  <= pick_entry;
                        slot_op     <= take_replay ? park[pick_slot] : take_sweep ? sweep_op : head_op;
                    end
                LOOKUP:  stage <= READ;
                READ:    stage <= COMPARE;
                COMPARE: stage <= DECIDE;
                DECIDE:  if (decide_now || give_way) stage <= SETTLE;
                default: stage <= SETTLE;
            endcase

    // The way is chosen from registers only, the hit or victim way by the
    // directory and a replay's way here, because it drives the read address
    // of all 32 block RAMs. An entry's way never changes while it replays.
    reg [1:0] replay_way;

    always @(posedge clk)
        replay_way <= entry_way[slot_entry];

    // directory
    wire [1:0] read_way = slot_replay ? replay_way : dir_way;
    wire       retire   = decide_kind == DO_REPLAY && slot_last;
    wire       is_read  = slot_op[`OP_KIND] == `KIND_READ;

    directory tags (
        .clk          (clk),
        .rst          (rst),
        .clearing     (clearing),
        .read_set     (slot_set),
        .tag          (slot_series[15:8]),
        .forced       (slot_sweep),
        .forced_way   (slot_op[`OP_LEVEL]),
        .forced_any   (void_pass),
        .hit          (dir_hit),
        .victim_way   (dir_victim_way),
        .read_way     (dir_way),
        .victim_valid (dir_victim_valid),
        .victim_dirty (dir_victim_dirty),
        .victim_tag   (dir_victim_tag),
        .all_pending  (dir_all_pending),
        .write        (proceed && !slot_sweep),
        .write_set    (slot_set),
        .write_way    (read_way),
        .touch        (decide_kind != DO_REPLAY),
        .allocate     (decide_kind == DO_MISS),
        .retire       (retire),
        .mark_dirty   (decide_kind != DO_MISS && !is_read)
    );

    // miss entries and park queues change at the decision, each entry by its
    // own one-hot select
    wire park_now   = decide_now && decide_park;
    wire alloc_now  = proceed && decide_kind == DO_MISS;
    wire replay_now = proceed && decide_kind == DO_REPLAY;
    integer r;

    always @(posedge clk)
        if (rst)
            park_write <= 1'b0;
        else
            park_write <= park_now | alloc_now;

    always @(posedge clk)
        park_slot <= park_now ? park_tail : free_slot;

    always @(posedge clk)
        if (rst) begin
            entry_live   <= 8'd0;
            entry_filled <= 8'd0;
            for (r = 0; r < 8; r = r + 1) begin
                entry_first[r] <= 2'd0;
                entry_count[r] <= 3'd0;
            end
        end else
            for (r = 0; r < 8; r = r + 1) begin
                if (park_now && refill_match[r])
                    entry_count[r] <= entry_count[r] + 3'd1;

                if (alloc_now && free_select[r]) begin
                    entry_live[r]   <= 1'b1;
                    entry_filled[r] <= 1'b0;
                    entry_series[r] <= slot_series;
                    entry_way[r]    <= dir_victim_way;
                    entry_count[r]  <= 3'd1;
                end

                if (replay_now && slot_select[r]) begin
                    entry_first[r] <= entry_first[r] + 2'd1;
                    entry_count[r] <= entry_count[r] - 3'd1;
                    if (slot_last) begin
                        entry_live[r]   <= 1'b0;
                        entry_filled[r] <= 1'b0;
                    end
                end

                if (fill_take && fill_mshr == r[2:0])
                    entry_filled[r] <= 1'b1;
            end

`ifndef SYNTHESIS
    always @(posedge clk)
        if (!rst && fill_take && (!entry_live[fill_mshr] || entry_filled[fill_mshr])) begin
            $display("%m: refill for entry %0d, which does not wait for one", fill_mshr);
            $stop;
        end

    always @(posedge clk)
        if (!rst && deciding != (stage == DECIDE)) begin
            $display("%m: decision flag differs from the slot stage");
            $stop;
        end

    always @(posedge clk)
        if (!rst && stage == DECIDE && slot_replay && replay_way != entry_way[slot_entry]) begin
            $display("%m: replay of entry %0d reads way %0d, its way is %0d", slot_entry, replay_way,
                     entry_way[slot_entry]);
            $stop;
        end

    always @(posedge clk)
        if (!rst && proceed != (decide_now && !decide_park && !decide_stall && (!slot_sweep || dir_hit))) begin
            $display("%m: proceed differs from the decision");
            $stop;
        end

    always @(posedge clk)
        if (!rst && void_restart && deciding && decide_now) begin
            $display("%m: decision in the cycle that starts a void pass");
            $stop;
        end
`endif

    // level cache
    reg  [1:0]  level_kind;
    reg  [2:0]  level_entry;
    reg         level_victim_valid;
    reg         level_victim_dirty;
    reg  [15:0] level_victim;
    wire        level_commit, level_held, level_swept, level_stale, level_mismatch, level_has_delta;
    wire [575:0] level_record;
    wire [29:0]  level_clock;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [`OP_W-1:0] level_op;
    /* verilator lint_on UNUSEDSIGNAL */

    reg  [`OP_W-1:0] start_op;

    always @(*) begin
        start_op = slot_op;
        if (decide_kind == DO_MISS)
            start_op[`OP_KIND] = `KIND_READ;
    end

    always @(posedge clk)
        if (proceed) begin
            level_kind         <= decide_kind;
            level_entry        <= decide_kind == DO_MISS ? free_entry : slot_entry;
            level_victim_valid <= dir_victim_valid;
            level_victim_dirty <= dir_victim_dirty;
            level_victim       <= {dir_victim_tag, slot_set};
        end

    // refill check, registered in every cycle from the refill on offer,
    // which holds its record from the first cycle of fill_valid, and a void
    // pass clears every refill that it takes
    reg  [29:0] fill_updated;
    reg         fill_clear;
    wire [30:0] fill_span = {1'b0, update_clock} - {1'b0, fill_updated};
    integer     f;

    always @(*)
        for (f = 0; f < 30; f = f + 1)
            fill_updated[f] = fill_record[36 * ((34 + f) / 4) + 32 + (34 + f) % 4];

    always @(posedge clk)
        fill_clear <= fill_updated != 30'd0 &&
                      (void_pass || !fill_current || |fill_span[29:16] || (!fill_span[30] && &fill_span[15:0]));

    // refills land with their series' tag in S[7:0]
    reg  [575:0] fill_tagged;
    reg  [15:0]  fill_series;
    integer      t;

    always @(*) begin
        fill_series = entry_series[fill_mshr];
        fill_tagged = fill_record;
        fill_tagged[32 +: 4] = fill_series[11:8];
        fill_tagged[68 +: 4] = fill_series[15:12];
        for (t = 0; t < 30; t = t + 1)
            if (fill_clear)
                fill_tagged[36 * ((34 + t) / 4) + 32 + (34 + t) % 4] = 1'b0;
    end

    // refills are taken one cycle after they are seen, while the level cache
    // is idle, and no decision starts the level in between because it gives
    // way to a waiting refill
    always @(posedge clk)
        if (rst)
            fill_ready <= 1'b0;
        else
            fill_ready <= running & level_idle & fill_valid & ~fill_ready;

    cache_level level (
        .clk            (clk),
        .rst            (rst),
        .start          (proceed),
        .start_line     ({slot_set, read_way}),
        .start_op       (start_op),
        .start_void     (void_pass),
        .update_clock   (update_clock),
        .idle           (level_idle),
        .commit         (level_commit),
        .held           (level_held),
        .op             (level_op),
        .record         (level_record),
        .stale          (level_stale),
        .level_mismatch (level_mismatch),
        .has_delta      (level_has_delta),
        .slot_clock     (level_clock),
        .swept          (level_swept),
        .fill_load      (fill_take),
        .fill_line      ({fill_series[7:0], entry_way[fill_mshr]}),
        .fill_record    (fill_tagged),
        .delta_valid    (delta_valid),
        .delta_ready    (delta_ready),
        .delta_data     (delta_data)
    );

    wire level_read = level_op[`OP_KIND] == `KIND_READ;

    // void pass, after a commit held for 2^17 advances of U
    reg [17:0] held_units;
    wire       void_begin = level_commit && held_units[17];
    wire       void_end   = decide_now && slot_sweep && void_pass && void_way[10];

    always @(posedge clk)
        if (rst || level_commit)
            held_units <= 18'd0;
        else if (level_held && clock_step && !held_units[17])
            held_units <= held_units + 18'd1;

    always @(posedge clk)
        if (rst) begin
            void_restart <= 1'b0;
            void_pass    <= 1'b0;
            void_way     <= 11'd0;
            sweep_cursor <= 10'd0;
            swept_last   <= 1'b0;
        end else begin
            void_restart <= void_begin;
            if (void_restart) begin
                void_pass <= 1'b1;
                void_way  <= 11'd0;
            end else if (void_end)
                void_pass <= 1'b0;

            if (pick_take)
                swept_last <= take_sweep;
            if (pick_take && take_sweep && void_pass)
                void_way <= void_way + 11'd1;
            if (void_end)
                sweep_cursor <= update_clock[26:17];
            else if (pick_take && take_sweep && !void_pass)
                sweep_cursor <= sweep_cursor + 10'd1;
        end

    // miss request with its victim
    always @(posedge clk)
        if (rst)
            miss_valid <= 1'b0;
        else if (level_commit && level_kind == DO_MISS)
            miss_valid <= 1'b1;
        else if (miss_ready)
            miss_valid <= 1'b0;

    always @(posedge clk)
        if (level_commit && level_kind == DO_MISS) begin
            miss_mshr          <= level_entry;
            miss_series        <= level_op[`OP_SERIES];
            miss_victim_dirty  <= level_victim_dirty;
            miss_victim_series <= level_victim;
            miss_victim_record <= level_record;
        end

    // The victim's era note is that of its eviction, and it expires while the request waits, so a
    // victim held here through a long SRAM reset is not judged by the era of its take.
    wire [1:0] era_prior = era == 2'd0 ? 2'd2 : era - 2'd1;

    always @(posedge clk)
        if (level_commit && level_kind == DO_MISS)
            miss_victim_note <= era;
        else if (!rst && update_clock[29:27] != era_bits_seen && miss_victim_note == era_prior)
            miss_victim_note <= 2'd3;

    // host book buffer
    always @(posedge clk)
        if (rst)
            book_done <= 1'b0;
        else
            book_done <= level_commit && level_kind != DO_MISS && level_read;

    always @(posedge clk)
        if (level_commit && level_kind != DO_MISS && level_read) begin
            book_record <= level_record;
            book_stale  <= level_stale;
            book_clock  <= level_clock;
        end

    // counters
    reg [31:0] hits, misses, parked, replayed, stall_cycles, deltas, no_change,
               mismatches, dirty_evictions, clean_evictions, book_reads,
               sweeps, sweep_cleared, refill_cleared;

    wire done_op = level_commit && (level_kind == DO_HIT || level_kind == DO_REPLAY);

    always @(posedge clk)
        if (rst) begin
            head_stalled    <= 1'b0;
            hits            <= 32'd0;
            misses          <= 32'd0;
            parked          <= 32'd0;
            replayed        <= 32'd0;
            stall_cycles    <= 32'd0;
            deltas          <= 32'd0;
            no_change       <= 32'd0;
            mismatches      <= 32'd0;
            dirty_evictions <= 32'd0;
            clean_evictions <= 32'd0;
            book_reads      <= 32'd0;
            sweeps          <= 32'd0;
            sweep_cleared   <= 32'd0;
            refill_cleared  <= 32'd0;
        end else begin
            if (decide_now && slot_head)
                head_stalled <= decide_stall;
            else if (deciding && miss_wait)
                head_stalled <= 1'b1;
            if (head_stalled)
                stall_cycles <= stall_cycles + 32'd1;
            if (proceed && decide_kind == DO_HIT)
                hits <= hits + 32'd1;
            if (proceed && decide_kind == DO_MISS)
                misses <= misses + 32'd1;
            if ((proceed && decide_kind == DO_MISS) || (decide_now && decide_park))
                parked <= parked + 32'd1;
            if (proceed && decide_kind == DO_REPLAY)
                replayed <= replayed + 32'd1;
            if (done_op && level_has_delta)
                deltas <= deltas + 32'd1;
            if (done_op && !level_has_delta && !level_read)
                no_change <= no_change + 32'd1;
            if (done_op && level_mismatch)
                mismatches <= mismatches + 32'd1;
            if (level_commit && level_kind == DO_MISS && level_victim_dirty)
                dirty_evictions <= dirty_evictions + 32'd1;
            if (level_commit && level_kind == DO_MISS && level_victim_valid && !level_victim_dirty)
                clean_evictions <= clean_evictions + 32'd1;
            if (done_op && level_read)
                book_reads <= book_reads + 32'd1;
            if (decide_now && slot_sweep)
                sweeps <= sweeps + 32'd1;
            if (level_commit && level_kind == DO_SWEEP && level_swept)
                sweep_cleared <= sweep_cleared + 32'd1;
            if (fill_take && fill_clear)
                refill_cleared <= refill_cleared + 32'd1;
        end

    // register slave
    always @(posedge clk)
        if (reg_req && !reg_we)
            case (reg_addr)
                6'h00:   reg_rdata <= {23'd0, clearing, entry_live};
                6'h01:   reg_rdata <= {2'd0, update_clock};
                6'h02:   reg_rdata <= {11'd0, void_pass, 2'd0, era, 6'd0, sweep_cursor};
                6'h08:   reg_rdata <= hits;
                6'h09:   reg_rdata <= misses;
                6'h0A:   reg_rdata <= parked;
                6'h0B:   reg_rdata <= replayed;
                6'h0C:   reg_rdata <= stall_cycles;
                6'h0D:   reg_rdata <= deltas;
                6'h0E:   reg_rdata <= no_change;
                6'h0F:   reg_rdata <= mismatches;
                6'h10:   reg_rdata <= dirty_evictions;
                6'h11:   reg_rdata <= clean_evictions;
                6'h12:   reg_rdata <= book_reads;
                6'h13:   reg_rdata <= sweeps;
                6'h14:   reg_rdata <= sweep_cleared;
                6'h15:   reg_rdata <= refill_cleared;
                default: reg_rdata <= 32'd0;
            endcase
        else if (reg_req)
            reg_rdata <= 32'd0;

endmodule
