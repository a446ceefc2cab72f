module directory (
    input  wire        clk,
    input  wire        rst,
    output wire        clearing,

    input  wire [7:0]  read_set,
    input  wire [7:0]  tag,
    input  wire        forced,
    input  wire [1:0]  forced_way,
    input  wire        forced_any,
    output reg         hit,
    output reg  [1:0]  victim_way,
    output reg  [1:0]  read_way,
    output reg         victim_valid,
    output reg         victim_dirty,
    output reg  [7:0]  victim_tag,
    output reg         all_pending,

    input  wire        write,
    input  wire [7:0]  write_set,
    input  wire [1:0]  write_way,
    input  wire        touch,
    input  wire        allocate,
    input  wire        retire,
    input  wire        mark_dirty
);

    // set word: way w in bits 11w+10:11w as {valid, pending, dirty, tag}, LRU in 49:44
    (* no_rw_check *)
    reg  [49:0] sets [0:255];
    reg  [49:0] set_q;
    reg  [49:0] set_r;
    reg  [49:0] word;
    reg  [9:0]  clear_count;

    // every set is cleared after reset, in 512 cycles like the valid map
    assign clearing = ~clear_count[9] | rst;

    always @(posedge clk)
        if (rst)
            clear_count <= 10'd0;
        else if (!clear_count[9])
            clear_count <= clear_count + 10'd1;

    // the block RAM output is registered before the compare
    always @(posedge clk) begin
        set_q <= sets[read_set];
        set_r <= set_q;
    end

    // the update is written a cycle after the decision, still two cycles
    // ahead of the next lookup, to keep the decision logic off the RAM inputs
    reg       write_q, touch_q, allocate_q, retire_q, dirty_q;
    reg [7:0] write_set_q, tag_q;
    reg [1:0] write_way_q;

    always @(posedge clk) begin
        write_q     <= write & ~clearing;
        write_set_q <= write_set;
        write_way_q <= write_way;
        touch_q     <= touch;
        allocate_q  <= allocate;
        retire_q    <= retire;
        dirty_q     <= mark_dirty;
        tag_q       <= tag;
    end

    always @(posedge clk)
        if (clearing)
            sets[clear_count[7:0]] <= 50'd0;
        else if (write_q)
            sets[write_set_q] <= next_word(word, write_way_q, touch_q, allocate_q, retire_q, dirty_q, tag_q);

    // lookup, registered for the decision
    wire [3:0] valid   = {set_r[43], set_r[32], set_r[21], set_r[10]};
    wire [3:0] pending = {set_r[42], set_r[31], set_r[20], set_r[9]};
    wire [3:0] dirty   = {set_r[41], set_r[30], set_r[19], set_r[8]};
    wire [5:0] lru     = set_r[49:44];
    wire [3:0] match;
    wire [3:0] oldest;

    // lru bits 01, 02, 03, 12, 13, 23 are set when the lower way is newer
    function integer pair(input integer a, input integer b);
        pair = (a == 0) ? b - 1 : (a == 1) ? b + 1 : 5;
    endfunction

    function newer(input [5:0] order, input integer a, input integer b);
        newer = (a < b) ? order[pair(a, b)] : ~order[pair(b, a)];
    endfunction

    genvar w, u;
    generate
        for (w = 0; w < 4; w = w + 1) begin : way
            wire [3:0] not_newer;
            for (u = 0; u < 4; u = u + 1) begin : other
                if (u == w) begin : self
                    assign not_newer[u] = 1'b1;
                end else begin : pair_bit
                    assign not_newer[u] = pending[u] | ~newer(lru, w, u);
                end
            end
            assign match[w]  = valid[w] & ~pending[w] & (set_r[11*w +: 8] == tag);
            assign oldest[w] = ~pending[w] & (&not_newer);
        end
    endgenerate

    wire [1:0] oldest_way = {oldest[3] | oldest[2], oldest[3] | oldest[1]};

    // a forced lookup names its way, and hits when that way is valid and not
    // pending, or in any state with forced_any
    wire forced_ready = forced_any | (valid[forced_way] & ~pending[forced_way]);

    always @(posedge clk) begin
        word         <= set_r;
        hit          <= forced ? forced_ready : |match;
        victim_way   <= oldest_way;
        read_way     <= forced ? forced_way :
                        |match ? {match[3] | match[2], match[3] | match[1]} : oldest_way;
        victim_valid <= |(valid & oldest);
        victim_dirty <= |(valid & dirty & oldest);
        victim_tag   <= oldest[3] ? set_r[40:33] : oldest[2] ? set_r[29:22] :
                        oldest[1] ? set_r[18:11] : set_r[7:0];
        all_pending  <= &pending;
    end

    function [49:0] next_word(input [49:0] current, input [1:0] target, input recent,
                              input take, input done, input dirtied, input [7:0] new_tag);
        integer other, place;
        begin
            next_word = current;
            for (place = 0; place < 4; place = place + 1)
                if (place == {30'd0, target}) begin
                    if (recent)
                        for (other = 0; other < 4; other = other + 1)
                            if (other < place)
                                next_word[44 + pair(other, place)] = 1'b0;
                            else if (other > place)
                                next_word[44 + pair(place, other)] = 1'b1;
                    if (take)
                        next_word[11*place +: 11] = {3'b010, new_tag};
                    if (done)
                        next_word[11*place + 9 +: 2] = 2'b10;
                    if (dirtied)
                        next_word[11*place + 8] = 1'b1;
                end
        end
    endfunction

endmodule
