module spill_engine #(
    parameter READ_CREDITS = 32
) (
    input  wire         clk,
    input  wire         rst,
    input  wire [1:0]   era,

    input  wire         miss_valid,
    output wire         miss_ready,
    input  wire [2:0]   miss_mshr,
    input  wire [15:0]  miss_series,
    input  wire         miss_victim_dirty,
    input  wire [15:0]  miss_victim_series,
    input  wire [575:0] miss_victim_record,
    input  wire [1:0]   miss_victim_note,

    output reg          fill_valid = 1'b0,
    input  wire         fill_ready,
    output reg  [2:0]   fill_mshr = 3'd0,
    output wire [575:0] fill_record,
    output wire         fill_current,

    input  wire         sram_down,
    output reg          read_cmd_valid = 1'b0,
    input  wire         read_cmd_ready,
    output reg  [21:0]  read_cmd = 22'd0,
    output reg          write_cmd_valid = 1'b0,
    input  wire         write_cmd_ready,
    output reg  [21:0]  write_cmd = 22'd0,
    output reg          write_data_valid = 1'b0,
    input  wire         write_data_ready,
    output wire [35:0]  write_data,
    input  wire         read_data_valid,
    output wire         read_data_ready,
    input  wire [77:0]  read_data,
    input  wire         write_done_valid,
    output wire         write_done_ready,
    input  wire [5:0]   write_done_tag,

    input  wire         reg_req,
    input  wire         reg_we,
    input  wire [5:0]   reg_addr,
    input  wire [31:0]  reg_wdata,
    output reg  [31:0]  reg_rdata = 32'd0
);

    reg generation = 1'b0;
    reg down_seen = 1'b0;
    wire down_start = sram_down && !down_seen;

    // era notes, current when R or R - 1 and expired at 3
    reg  [1:0] era_seen = 2'd0;
    reg  [1:0] fill_note = 2'd0;
    wire       era_step = era != era_seen;
    wire [1:0] era_last = era == 2'd2 ? 2'd0 : era + 2'd1;
    wire [1:0] era_before = era == 2'd0 ? 2'd2 : era - 2'd1;

    // Both functions take the era terms as arguments, because a simulator evaluates a continuous
    // assignment again only when one of its arguments changes.
    function current;
        input [1:0] note;
        input [1:0] present;
        input [1:0] prior;
        current = note == present || note == prior;
    endfunction

    function [1:0] expired;
        input [1:0] note;
        input       advance;
        input [1:0] oldest;
        expired = advance && note == oldest ? 2'd3 : note;
    endfunction

    assign fill_current = current(fill_note, era, era_before);

    // victim buffer ring, taken at the tail, pushed from issue, sent from sent, freed at the head
    reg [15:0] vb_series [0:31];
    reg [1:0]  vb_note [0:31];
    reg [31:0] vb_used = 32'd0;
    reg [5:0]  vb_head = 6'd0;
    reg [5:0]  vb_sent = 6'd0;
    reg [5:0]  vb_issue = 6'd0;
    reg [5:0]  vb_tail = 6'd0;
    wire [5:0] vb_count = vb_tail - vb_head;
    wire       vb_full = vb_tail[5] != vb_head[5] && vb_tail[4:0] == vb_head[4:0];

    // refills waiting for or reading the SRAM, oldest at head
    reg [2:0]  read_mshr [0:7];
    reg [15:0] read_series [0:7];
    reg [1:0]  read_note [0:7];
    reg [3:0]  read_head = 4'd0;
    reg [3:0]  read_issue = 4'd0;
    reg [3:0]  read_tail = 4'd0;
    reg [5:0]  credits = READ_CREDITS;
    wire       read_full = read_tail[3] != read_head[3] && read_tail[2:0] == read_head[2:0];

    wire valid_map_ready, valid_map_clearing, clear_ending, lookup_done, lookup_written;
    wire pass_busy, pass_next;
    wire [1:0] lookup_note;
    wire staging_busy, staging_last, staging_ending;
    wire [4:0] staging_entry;
    wire [35:0] buffer_word;

    // miss in the decision stage
    reg         decide_valid = 1'b0;
    reg         decide_done = 1'b0;
    reg [2:0]   decide_mshr = 3'd0;
    reg [15:0]  decide_series = 16'd0;
    reg [31:0]  decide_match = 32'd0;
    reg [31:0]  decide_match_low = 32'd0;
    reg [31:0]  decide_pick = 32'd0;
    reg         decide_hit = 1'b0;
    reg [4:0]   decide_entry = 5'd0;
    reg [1:0]   decide_source = 2'd0;

    localparam SOURCE_SRAM = 2'd0;
    localparam SOURCE_VICTIM = 2'd1;
    localparam SOURCE_EMPTY = 2'd2;

    // local refill, handed over by the decision stage so that the next miss can be decided
    reg         local_valid = 1'b0;
    reg         local_empty = 1'b0;
    reg [2:0]   local_mshr = 3'd0;
    reg [4:0]   local_entry = 5'd0;
    reg [7:0]   local_tag = 8'd0;

    // write-back words of the entry at wb_entry, then its command
    reg        wb_active = 1'b0;
    reg [4:0]  wb_entry = 5'd0;
    reg [4:0]  wb_word = 5'd0;
    reg        wb_set_pending = 1'b0;
    reg [15:0] wb_series = 16'd0;
    reg [1:0]  wb_note = 2'd0;
    reg        wb_tail_out = 1'b0;
    reg        cmd_wait = 1'b0;
    reg [15:0] cmd_series = 16'd0;

    // refill assembly, eight pairs of words shifted in from the top
    localparam FILL_IDLE = 2'd0;
    localparam FILL_SRAM = 2'd1;
    localparam FILL_LOCAL = 2'd2;
    reg [1:0]  fill_state = FILL_IDLE;
    reg        fill_last = 1'b0;
    reg [3:0]  fill_pairs = 4'd0;
    reg [4:0]  copy_word = 5'd0;
    reg        copy_read = 1'b0;
    reg [35:0] copy_low = 36'd0;

    // miss acceptance
    // the registers that take a miss sample their inputs in every cycle in which they are
    // free, so the handshake itself drives only a few flip-flops
    // A dirty victim is never written into an entry that a refill is being copied from. The entry
    // may have been freed meanwhile, because its record is then in the SRAM, but its words stay.
    wire miss_take = miss_valid && miss_ready;
    wire staging_open = !staging_busy || staging_last;
    wire copying = local_valid && !local_empty;
    wire tail_copied = copying && local_entry == vb_tail[4:0];

    // ready flags, one for a clean or no victim and one for a dirty victim
    // Each flag is the condition below as its terms will stand in the next cycle, so
    // miss_ready is one LUT after flip-flops. A taken miss holds the decision stage, and with
    // it both flags, until its source is chosen at least three cycles later, so the victim
    // terms need only the changes that come without a take. The read list term is a cycle
    // late when a read leaves the list, which costs nothing because the list is full only
    // when all 8 miss entries wait on SRAM reads, and no miss can then be offered.
    reg ready_clean = 1'b0;
    reg ready_dirty = 1'b0;

    assign miss_ready = !rst && (miss_victim_dirty ? ready_dirty : ready_clean);

    // The same flags without the era pass of the valid map. A miss that they
    // would take holds the pass back, so the pass uses only the cycles that
    // misses and sets leave free and delays a miss by two cycles at most.
    reg open_clean = 1'b0;
    reg open_dirty = 1'b0;

    // the youngest entry of the series is the highest match below the tail when there is
    // one, because the ring has wrapped, and otherwise the highest match
    integer i;
    reg [31:0] match_now;
    reg [31:0] below_tail;
    always @* begin
        for (i = 0; i < 32; i = i + 1) begin
            match_now[i] = vb_used[i] && vb_series[i] == miss_series;
            below_tail[i] = i < vb_tail[4:0];
        end
    end

    function [4:0] highest;
        input [31:0] bits;
        reg [15:0] half;
        reg [7:0]  quarter;
        reg [3:0]  eighth;
        reg        unused_lowest;
        begin
            highest[4] = |bits[31:16];
            half = highest[4] ? bits[31:16] : bits[15:0];
            highest[3] = |half[15:8];
            quarter = highest[3] ? half[15:8] : half[7:0];
            highest[2] = |quarter[7:4];
            eighth = highest[2] ? quarter[7:4] : quarter[3:0];
            highest[1] = |eighth[3:2];
            highest[0] = highest[1] ? eighth[3] : eighth[1];
            unused_lowest = eighth[0];
        end
    endfunction

    // the choice is registered before the encoder, because the entry is needed only at the
    // hand-over, a cycle after the valid map answers
    wire [4:0] youngest = highest(decide_pick);

    // valid map, shared by lookups, the set at the start of each write-back and the era pass
    wire map_set = wb_set_pending && valid_map_ready;

    spill_valid_map valid_map (
        .clk(clk), .rst(rst), .era(era), .clearing(valid_map_clearing), .clear_ending(clear_ending),
        .pass_busy(pass_busy), .pass_next(pass_next),
        .request_waiting(wb_set_pending || (miss_valid && (miss_victim_dirty ? open_dirty : open_clean))),
        .request_valid(miss_take || map_set), .request_ready(valid_map_ready),
        .request_set(wb_set_pending), .request_series(wb_set_pending ? wb_series : miss_series),
        .request_note(wb_note),
        .lookup_done(lookup_done), .lookup_written(lookup_written), .lookup_note(lookup_note)
    );

    // a refill copy borrows the buffer's read port between write-back words
    // the last word of a record waits for the command stage and for the valid map set
    wire wb_port_free = !write_data_valid || write_data_ready;
    wire copy_wants = fill_state == FILL_LOCAL && copy_word != 5'd16;
    wire copy_step = copy_wants && wb_port_free;
    wire wb_step = wb_active && wb_port_free && !copy_wants && !sram_down
                   && (wb_word != 5'd15 || (!wb_set_pending && !cmd_wait));
    wire wb_last = wb_step && wb_word == 5'd15;
    wire wb_start = (!wb_active || wb_last) && vb_issue != vb_tail && !sram_down && !wb_set_pending
                    && !(staging_busy && !staging_last && staging_entry == vb_issue[4:0]);

    spill_victim_buffer buffer (
        .clk(clk), .rst(rst),
        .load(miss_take && miss_victim_dirty), .load_entry(vb_tail[4:0]), .load_record(miss_victim_record),
        .staging_busy(staging_busy), .staging_last(staging_last), .staging_ending(staging_ending),
        .staging_entry(staging_entry),
        .read_enable(copy_step || wb_step),
        .read_entry(copy_step ? local_entry : wb_entry),
        .read_word_index(copy_step ? copy_word[3:0] : wb_word[3:0]),
        .read_word(buffer_word)
    );

    assign write_data = buffer_word;

    // completions
    wire data_stale = read_data[77] != generation;
    wire fill_free = fill_state == FILL_IDLE && !fill_last && !fill_valid;
    wire sram_take = read_data_valid && !data_stale && !sram_down
                     && (fill_state == FILL_SRAM || (fill_free && !local_valid));
    assign read_data_ready = !rst && (sram_take || (read_data_valid && data_stale));
    wire empty_load = fill_free && local_valid && local_empty;
    wire local_shift = fill_state == FILL_LOCAL && copy_read && copy_word[0] == 1'b0;

    assign write_done_ready = !rst;
    wire done_take = write_done_valid && write_done_ready && write_done_tag[5] == generation && !sram_down;

    // next values of the ready terms
    wire handover = decide_valid && decide_done && decide_source != SOURCE_SRAM && !local_valid;
    wire sram_chosen = decide_valid && !decide_done && lookup_done && !decide_hit && lookup_written;
    wire local_last = local_shift && fill_pairs == 4'd7;
    wire [3:0] read_count = read_tail - read_head;

    wire decide_next = miss_take || (decide_valid && !handover && !sram_chosen);
    wire clearing_next = valid_map_clearing && !clear_ending;
    wire read_full_next = read_full || (read_count == 4'd7 && sram_chosen);
    wire vb_full_next = vb_full && !done_take;
    wire staging_open_next = !staging_busy || staging_ending;
    wire copying_next = (handover && decide_source == SOURCE_VICTIM) || (copying && !local_last);
    wire [4:0] local_entry_next = handover ? decide_entry : local_entry;
    wire tail_copied_next = copying_next && local_entry_next == vb_tail[4:0];

    wire ready_clean_next = !clearing_next && !decide_next && !wb_start && !wb_set_pending && !read_full_next;
    wire ready_dirty_next = ready_clean_next && !vb_full_next && staging_open_next && !tail_copied_next;

    // the pass closes the flags through their synchronous reset, which keeps
    // it off the data input at the end of the long wb_start path
    always @(posedge clk)
        if (rst || pass_next) begin
            ready_clean <= 1'b0;
            ready_dirty <= 1'b0;
        end else begin
            ready_clean <= ready_clean_next;
            ready_dirty <= ready_dirty_next;
        end

    always @(posedge clk)
        if (rst) begin
            open_clean <= 1'b0;
            open_dirty <= 1'b0;
        end else begin
            open_clean <= ready_clean_next;
            open_dirty <= ready_dirty_next;
        end

    // counters
    reg [31:0] refill_sram_count = 32'd0;
    reg [31:0] refill_victim_count = 32'd0;
    reg [31:0] refill_empty_count = 32'd0;
    reg [31:0] writeback_count = 32'd0;
    reg [31:0] high_water = 32'd0;
    reg [31:0] reissue_count = 32'd0;
    reg [31:0] expired_count = 32'd0;

    integer n;

    wire [3:0] reads_sent = read_issue - read_head;
    wire [5:0] writes_sent = vb_sent - vb_head;

    always @(posedge clk) begin
        if (rst) begin
            generation <= 1'b0;
            // an SRAM reset already under way when the core leaves reset has nothing to reissue
            down_seen <= 1'b1;
            vb_used <= 32'd0;
            vb_head <= 6'd0;
            vb_sent <= 6'd0;
            vb_issue <= 6'd0;
            vb_tail <= 6'd0;
            read_head <= 4'd0;
            read_issue <= 4'd0;
            read_tail <= 4'd0;
            credits <= READ_CREDITS;
            decide_valid <= 1'b0;
            decide_done <= 1'b0;
            local_valid <= 1'b0;
            wb_active <= 1'b0;
            wb_set_pending <= 1'b0;
            wb_tail_out <= 1'b0;
            cmd_wait <= 1'b0;
            fill_state <= FILL_IDLE;
            fill_last <= 1'b0;
            fill_valid <= 1'b0;
            read_cmd_valid <= 1'b0;
            write_cmd_valid <= 1'b0;
            write_data_valid <= 1'b0;
            refill_sram_count <= 32'd0;
            refill_victim_count <= 32'd0;
            refill_empty_count <= 32'd0;
            writeback_count <= 32'd0;
            high_water <= 32'd0;
            reissue_count <= 32'd0;
            expired_count <= 32'd0;
            era_seen <= 2'd0;
        end else begin
            down_seen <= sram_down;

            // every note of the era before last expires in the cycle of the advance
            era_seen <= era;
            for (n = 0; n < 32; n = n + 1)
                vb_note[n] <= expired(vb_note[n], era_step, era_last);
            for (n = 0; n < 8; n = n + 1)
                read_note[n] <= expired(read_note[n], era_step, era_last);
            fill_note <= expired(fill_note, era_step, era_last);
            wb_note <= expired(wb_note, era_step, era_last);

            // take a miss and its dirty victim
            if (!decide_valid) begin
                decide_mshr <= miss_mshr;
                decide_series <= miss_series;
                decide_match <= match_now;
                decide_match_low <= match_now & below_tail;
            end
            if (!vb_full)
                vb_series[vb_tail[4:0]] <= miss_victim_series;
            if (miss_take) begin
                decide_valid <= 1'b1;
                decide_done <= 1'b0;
                if (miss_victim_dirty) begin
                    vb_used[vb_tail[4:0]] <= 1'b1;
                    vb_note[vb_tail[4:0]] <= expired(miss_victim_note, era_step, era_last);
                    vb_tail <= vb_tail + 6'd1;
                end
            end

            if ({26'd0, vb_count} > high_water)
                high_water <= {26'd0, vb_count};

            decide_hit <= |decide_match;
            decide_pick <= |decide_match_low ? decide_match_low : decide_match;
            decide_entry <= youngest;

            // choose the source once the valid map answers, and hand a local refill over
            if (handover) begin
                decide_valid <= 1'b0;
                local_valid <= 1'b1;
                local_empty <= decide_source == SOURCE_EMPTY;
                local_mshr <= decide_mshr;
                local_entry <= decide_entry;
                local_tag <= decide_series[15:8];
            end

            if (decide_valid && !decide_done && lookup_done) begin
                decide_done <= 1'b1;
                if (decide_hit) begin
                    decide_source <= SOURCE_VICTIM;
                    refill_victim_count <= refill_victim_count + 32'd1;
                end else if (!lookup_written) begin
                    decide_source <= SOURCE_EMPTY;
                    refill_empty_count <= refill_empty_count + 32'd1;
                end else begin
                    decide_source <= SOURCE_SRAM;
                    refill_sram_count <= refill_sram_count + 32'd1;
                    if (!current(lookup_note, era, era_before))
                        expired_count <= expired_count + 32'd1;
                    read_mshr[read_tail[2:0]] <= decide_mshr;
                    read_series[read_tail[2:0]] <= decide_series;
                    read_note[read_tail[2:0]] <= current(lookup_note, era, era_before) ? lookup_note : 2'd3;
                    read_tail <= read_tail + 4'd1;
                    decide_valid <= 1'b0;
                end
            end

            // refill reads, each only when the read data FIFO has room for its 16 words
            if (read_cmd_valid && read_cmd_ready) begin
                read_cmd_valid <= 1'b0;
                read_issue <= read_issue + 4'd1;
            end else if (!read_cmd_valid && read_issue != read_tail && credits >= 6'd16 && !sram_down) begin
                read_cmd_valid <= 1'b1;
                read_cmd <= {generation, 2'd0, read_mshr[read_issue[2:0]], read_series[read_issue[2:0]]};
            end

            if (read_cmd_valid && read_cmd_ready)
                credits <= credits - 6'd16 + (sram_take ? 6'd2 : 6'd0);
            else if (sram_take)
                credits <= credits + 6'd2;

            // write-backs in order, each once its record is in the buffer
            // the valid map bit is set as each one starts, and refill reads still go first
            // in the SRAM controller
            // the next record starts in the cycle of the last word of the one before, and its
            // command follows once that word has entered the write data FIFO
            if (wb_start) begin
                wb_active <= 1'b1;
                wb_entry <= vb_issue[4:0];
                wb_word <= 5'd0;
                wb_set_pending <= 1'b1;
                wb_series <= vb_series[vb_issue[4:0]];
                wb_note <= expired(vb_note[vb_issue[4:0]], era_step, era_last);
                vb_issue <= vb_issue + 6'd1;
            end else if (wb_last) begin
                wb_active <= 1'b0;
            end
            if (map_set)
                wb_set_pending <= 1'b0;

            if (wb_step && !wb_start)
                wb_word <= wb_word + 5'd1;

            if (wb_step) begin
                write_data_valid <= 1'b1;
            end else if (write_data_ready || copy_step) begin
                write_data_valid <= 1'b0;
            end

            if (wb_step)
                wb_tail_out <= wb_last;
            else if (write_data_ready)
                wb_tail_out <= 1'b0;

            if (wb_last) begin
                cmd_wait <= 1'b1;
                cmd_series <= wb_series;
            end
            if (cmd_wait && !wb_tail_out && !write_cmd_valid && !sram_down) begin
                cmd_wait <= 1'b0;
                write_cmd_valid <= 1'b1;
                write_cmd <= {generation, vb_sent[4:0], cmd_series};
            end
            if (write_cmd_valid && write_cmd_ready) begin
                write_cmd_valid <= 1'b0;
                vb_sent <= vb_sent + 6'd1;
            end

            // write-back completions free the oldest entry
            if (done_take) begin
                vb_used[vb_head[4:0]] <= 1'b0;
                vb_head <= vb_head + 6'd1;
                writeback_count <= writeback_count + 32'd1;
            end

            // refill assembly, an empty record in one cycle
            // fill_valid follows a cycle after the last pair or the clear, once the refill
            // register has taken it from the pair stage
            fill_last <= 1'b0;
            if (fill_last)
                fill_valid <= 1'b1;

            case (fill_state)
                FILL_IDLE: begin
                    fill_pairs <= 4'd0;
                    if (fill_free && sram_take) begin
                        fill_state <= FILL_SRAM;
                    end else if (empty_load) begin
                        fill_last <= 1'b1;
                        fill_mshr <= local_mshr;
                        fill_note <= era;
                        local_valid <= 1'b0;
                    end else if (fill_free && local_valid) begin
                        fill_state <= FILL_LOCAL;
                        copy_word <= 5'd0;
                    end
                end
                FILL_SRAM: begin
                    if (sram_take && fill_pairs == 4'd7) begin
                        fill_state <= FILL_IDLE;
                        fill_last <= 1'b1;
                        fill_mshr <= read_mshr[read_head[2:0]];
                        fill_note <= expired(read_note[read_head[2:0]], era_step, era_last);
                        read_head <= read_head + 4'd1;
                    end
                end
                default: begin
                    if (local_last) begin
                        fill_state <= FILL_IDLE;
                        fill_last <= 1'b1;
                        fill_mshr <= local_mshr;
                        fill_note <= expired(vb_note[local_entry], era_step, era_last);
                        local_valid <= 1'b0;
                    end
                end
            endcase

            if (sram_take || local_shift)
                fill_pairs <= fill_pairs + 4'd1;

            if (copy_step)
                copy_word <= copy_word + 5'd1;
            copy_read <= copy_step;
            if (copy_read)
                copy_low <= buffer_word;

            if (fill_valid && fill_ready)
                fill_valid <= 1'b0;

            // an SRAM reset loses the FIFOs and whatever was in flight, so everything
            // outstanding is sent again, oldest first, under the next generation
            if (down_start) begin
                generation <= !generation;
                read_issue <= read_head;
                vb_issue <= vb_head;
                credits <= READ_CREDITS;
                read_cmd_valid <= 1'b0;
                write_cmd_valid <= 1'b0;
                write_data_valid <= 1'b0;
                wb_active <= 1'b0;
                wb_set_pending <= 1'b0;
                wb_tail_out <= 1'b0;
                cmd_wait <= 1'b0;
                vb_sent <= vb_head;
                if (fill_state == FILL_SRAM)
                    fill_state <= FILL_IDLE;
                reissue_count <= reissue_count + {28'd0, reads_sent + (read_cmd_valid && read_cmd_ready ? 4'd1 : 4'd0)}
                                 + {26'd0, writes_sent + (write_cmd_valid && write_cmd_ready ? 6'd1 : 6'd0)};
            end
        end
    end

`ifndef SYNTHESIS
    // the registered ready against the condition it stands for
    wire ready_now = !valid_map_clearing && !decide_valid && valid_map_ready && !wb_set_pending && !read_full
                     && (!miss_victim_dirty || (!vb_full && staging_open && !tail_copied));

    always @(posedge clk)
        if (!rst && miss_take && !ready_now) begin
            $display("%t %m: miss taken while the engine cannot take it", $time);
            $finish;
        end

    // a completion that is not the oldest outstanding request of its kind is a protocol error
    always @(posedge clk)
        if (!rst) begin
            if (sram_take && (read_head == read_issue || read_data[76:72] != {2'd0, read_mshr[read_head[2:0]]})) begin
                $display("%t %m: read data does not belong to the oldest refill read", $time);
                $finish;
            end
            if (done_take && (vb_head == vb_sent || write_done_tag[4:0] != vb_head[4:0])) begin
                $display("%t %m: completion does not belong to the oldest write-back", $time);
                $finish;
            end
        end
`endif

    // refill shift register
    // Each pair passes a register stage first, and every 72-bit pair of the register has its
    // own copy of the shift and clear enables, so the FIFO take drives a few flip-flops and
    // not 576. Keep on the copies stops synthesis from merging them back into one.
    reg [71:0] pair_word = 72'd0;
    reg [7:0]  clear_tag = 8'd0;

    always @(posedge clk) begin
        pair_word <= fill_state == FILL_LOCAL ? {buffer_word, copy_low} : read_data[71:0];
        clear_tag <= local_tag;
    end

    wire [575:0] shifted = {pair_word, fill_record[575:72]};

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : pair
            reg        shift = 1'b0;
            reg        clear = 1'b0;
            reg [71:0] value = 72'd0;

            (* keep *)
            always @(posedge clk) begin
                shift <= sram_take || local_shift;
                clear <= empty_load;
            end

            // an empty record is a clear, the flip-flops' own synchronous reset, apart from its tag
            always @(posedge clk)
                if (clear)
                    value <= k == 0 ? {clear_tag[7:4], 32'd0, clear_tag[3:0], 32'd0} : 72'd0;
                else if (shift)
                    value <= shifted[72*k +: 72];

            assign fill_record[72*k +: 72] = value;
        end
    endgenerate

    // register slave
    always @(posedge clk) begin
        reg_rdata <= 32'd0;
        if (reg_req && !reg_we)
            case (reg_addr)
                6'h00: reg_rdata <= {20'd0, pass_busy, valid_map_clearing, sram_down, generation, 2'd0, vb_count};
                6'h08: reg_rdata <= refill_sram_count;
                6'h09: reg_rdata <= refill_victim_count;
                6'h0A: reg_rdata <= refill_empty_count;
                6'h0B: reg_rdata <= writeback_count;
                6'h0C: reg_rdata <= high_water;
                6'h0D: reg_rdata <= reissue_count;
                6'h0E: reg_rdata <= expired_count;
                default: reg_rdata <= 32'd0;
            endcase
    end

    wire [31:0] unused_wdata = reg_wdata;

endmodule
