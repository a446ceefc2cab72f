module spill_valid_map (
    input  wire        clk,
    input  wire        rst,
    input  wire [1:0]  era,

    output reg         clearing = 1'b1,
    output wire        clear_ending,
    output reg         pass_busy = 1'b0,
    output wire        pass_next,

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
    // A read in the cycle of a write is never used, because nothing is
    // accepted in a write cycle, so the collision bypass that yosys would
    // otherwise add behind the block RAM output is left out.
    (* no_rw_check *)
    reg [383:0] map [0:511];

    reg [8:0]   clear_address = 9'd0;
    reg [383:0] read_word;
    reg [8:0]   held_address = 9'd0;
    reg [6:0]   held_bit = 7'd0;
    reg         held_lookup = 1'b0;
    reg         held_set = 1'b0;
    reg [31:0]  lookup_group = 32'd0;
    reg [63:0]  note_group = 64'd0;
    reg [4:0]   lookup_bit = 5'd0;
    reg         lookup_pending = 1'b0;

    // era pass
    reg [1:0] era_seen = 2'd0;
    reg [2:0] expire_now = 3'd0;
    reg [9:0] pass_address = 10'd0;
    reg [8:0] pass_write_address = 9'd0;
    reg       pass_hold = 1'b0;
    reg       pass_write = 1'b0;

    // The pass reads a word, holds it for a cycle in the write registers and
    // writes it back in the next, in which it may read the next word. It
    // reads only while no request waits, and nothing is accepted while it
    // holds or writes a word.
    wire pass_read = pass_busy && !pass_address[9] && !pass_hold && !held_set && !clearing && !request_waiting;
    assign pass_next = pass_read || pass_hold;
    assign request_ready = !rst && !clearing && !held_set && !pass_hold && !pass_write;
    wire accept = request_valid && request_ready;
    assign clear_ending = clearing && clear_address == 9'd511;

    // read in every cycle, so only the cycle after an accepted request or a
    // pass read is used
    always @(posedge clk)
        read_word <= map[pass_read ? pass_address[8:0] : request_series[15:7]];

    // Every written bit is its bit as read or its bit of the write registers,
    // one LUT behind the block RAM, so the merge of a set or a pass runs in
    // the cycle before its write. A set keeps every series but its own. The
    // pass loads the word it holds with every note equal to the one-hot
    // expire_now set to 3, and the clear loads zero.
    reg  [127:0] keep = 128'd0;
    reg  [383:0] load = 384'd0;
    wire [383:0] write_word;

    genvar g;
    generate
        for (g = 0; g < 128; g = g + 1) begin : series
            wire [1:0] note = read_word[128 + 2 * g +: 2];

            always @(posedge clk)
                if (rst || clearing) begin
                    keep[g] <= 1'b0;
                    load[g] <= 1'b0;
                    load[128 + 2 * g +: 2] <= 2'd0;
                end else if (pass_hold) begin
                    keep[g] <= 1'b0;
                    load[g] <= read_word[g];
                    load[128 + 2 * g + 1] <= note[1] | (note[0] ? expire_now[1] : expire_now[0]);
                    load[128 + 2 * g]     <= note[0] | (note[1] ? expire_now[2] : expire_now[0]);
                end else begin
                    keep[g] <= request_series[6:0] != g;
                    load[g] <= 1'b1;
                    load[128 + 2 * g +: 2] <= request_note;
                end

            assign write_word[g] = keep[g] ? read_word[g] : load[g];
            assign write_word[128 + 2 * g +: 2] = keep[g] ? note : load[128 + 2 * g +: 2];
        end
    endgenerate

    wire       map_write = clearing || held_set || pass_write;
    wire [8:0] write_address = clearing ? clear_address : held_set ? held_address : pass_write_address;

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
            pass_hold <= 1'b0;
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

            // every note of the era before last expires, and an advance
            // during a pass waits for its end
            pass_hold <= pass_read;
            pass_write <= pass_hold;
            if (pass_read) begin
                pass_write_address <= pass_address[8:0];
                pass_address <= pass_address + 10'd1;
            end
            if (!pass_busy && era != era_seen) begin
                era_seen <= era;
                pass_busy <= 1'b1;
                pass_address <= 10'd0;
                expire_now <= era == 2'd2 ? 3'b001 : era == 2'd0 ? 3'b010 : 3'b100;
            end else if (pass_write && pass_address[9])
                pass_busy <= 1'b0;
        end
        if (accept) begin
            held_address <= request_series[15:7];
            held_bit <= request_series[6:0];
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
