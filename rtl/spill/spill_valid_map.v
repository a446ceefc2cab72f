module spill_valid_map (
    input  wire        clk,
    input  wire        rst,
    input  wire [1:0]  era,

    output reg         clearing = 1'b1,
    output wire        clear_ending,
    output reg         pass_busy = 1'b0,
    output wire        pass_wants,

    input  wire        request_waiting,
    input  wire        request_valid,
    output wire        request_ready,
    input  wire        request_set,
    input  wire [15:0] request_series,
    input  wire [1:0]  request_note,

    output reg         lookup_done = 1'b0,
    output reg         lookup_written = 1'b0,
    output reg  [1:0]  lookup_note = 2'd0
);

    // 128 series a word, valid bits in 127:0 and era notes in 383:128, so a
    // reset clears the map in 512 cycles
    reg [383:0] map [0:511];

    reg [8:0]   clear_address = 9'd0;
    reg [383:0] read_word;
    reg [8:0]   held_address = 9'd0;
    reg [6:0]   held_bit = 7'd0;
    reg [1:0]   held_note = 2'd0;
    reg         held_lookup = 1'b0;
    reg         held_set = 1'b0;
    reg [31:0]  lookup_group = 32'd0;
    reg [63:0]  note_group = 64'd0;
    reg [4:0]   lookup_bit = 5'd0;
    reg         lookup_pending = 1'b0;

    // era pass
    reg [1:0] era_seen = 2'd0;
    reg [1:0] expire_note = 2'd0;
    reg [8:0] pass_address = 9'd0;
    reg       pass_write = 1'b0;

    // A set writes in the cycle after its read, and so does the pass, and
    // nothing is accepted meanwhile. The pass reads only in cycles in which
    // no request is waiting.
    assign pass_wants = pass_busy && !pass_write && !held_set && !clearing;
    wire pass_read = pass_wants && !request_waiting;
    assign request_ready = !rst && !clearing && !held_set && !pass_write;
    wire accept = request_valid && request_ready;
    assign clear_ending = clearing && clear_address == 9'd511;

    // read in every cycle, so only the cycle after an accepted request or a
    // pass read is used
    always @(posedge clk)
        read_word <= map[pass_read ? pass_address : request_series[15:7]];

    // a set writes its series' valid bit and note, a pass write every expired note
    function [383:0] merged;
        input [383:0] word;
        input         set;
        input [6:0]   set_bit;
        input [1:0]   set_note;
        input [1:0]   expire;
        integer       s;
        reg [1:0]     note;
        begin
            merged = word;
            for (s = 0; s < 128; s = s + 1) begin
                note = word[128 + 2 * s +: 2];
                if (set && set_bit == s[6:0]) begin
                    merged[s] = 1'b1;
                    merged[128 + 2 * s +: 2] = set_note;
                end else if (!set && note == expire)
                    merged[128 + 2 * s +: 2] = 2'd3;
            end
        end
    endfunction

    wire         map_write = clearing || held_set || pass_write;
    wire [8:0]   write_address = clearing ? clear_address : held_set ? held_address : pass_address;
    wire [383:0] write_word = clearing ? 384'd0 : merged(read_word, held_set, held_bit, held_note, expire_note);

    always @(posedge clk)
        if (map_write)
            map[write_address] <= write_word;

    always @(posedge clk) begin
        if (rst) begin
            clearing <= 1'b1;
            clear_address <= 9'd0;
            held_lookup <= 1'b0;
            held_set <= 1'b0;
            lookup_done <= 1'b0;
            era_seen <= 2'd0;
            pass_busy <= 1'b0;
            pass_write <= 1'b0;
        end else begin
            if (clearing) begin
                clear_address <= clear_address + 9'd1;
                if (clear_ending)
                    clearing <= 1'b0;
            end
            held_lookup <= accept && !request_set;
            held_set <= accept && request_set;
            lookup_pending <= held_lookup;
            lookup_done <= lookup_pending;

            // every note of the era before last expires, one word in two
            // cycles, and an advance during a pass waits for its end
            pass_write <= pass_read;
            if (!pass_busy && era != era_seen) begin
                era_seen <= era;
                pass_busy <= 1'b1;
                pass_address <= 9'd0;
                expire_note <= era == 2'd2 ? 2'd0 : era + 2'd1;
            end else if (pass_write) begin
                pass_address <= pass_address + 9'd1;
                if (pass_address == 9'd511)
                    pass_busy <= 1'b0;
            end
        end
        if (accept) begin
            held_address <= request_series[15:7];
            held_bit <= request_series[6:0];
            held_note <= request_note;
        end

        // the block RAM output is slow, so the bit is picked in two steps
        lookup_group <= read_word[32 * held_bit[6:5] +: 32];
        note_group <= read_word[128 + 64 * held_bit[6:5] +: 64];
        lookup_bit <= held_bit[4:0];
        lookup_written <= lookup_group[lookup_bit];
        lookup_note <= note_group[2 * lookup_bit +: 2];
    end

`ifndef SYNTHESIS
    always @(posedge clk)
        if (!rst && accept && pass_read) begin
            $display("%t %m: request accepted in a cycle that the era pass reads", $time);
            $finish;
        end
`endif

endmodule
