module spill_valid_map (
    input  wire        clk,
    input  wire        rst,

    output reg         clearing = 1'b1,
    output wire        clear_ending,

    input  wire        request_valid,
    output wire        request_ready,
    input  wire        request_set,
    input  wire [15:0] request_series,

    output reg         lookup_done = 1'b0,
    output reg         lookup_written = 1'b0
);

    // 65,536 bits as 512 words of 128, so a reset clears the map in 512 cycles
    reg [127:0] map [0:511];

    reg [8:0]   clear_address = 9'd0;
    reg [127:0] read_word;
    reg [8:0]   held_address = 9'd0;
    reg [6:0]   held_bit = 7'd0;
    reg         held_lookup = 1'b0;
    reg         held_set = 1'b0;
    reg [31:0]  lookup_group = 32'd0;
    reg [4:0]   lookup_bit = 5'd0;
    reg         lookup_pending = 1'b0;

    // a set writes in the cycle after its read, and nothing is accepted meanwhile
    assign request_ready = !rst && !clearing && !held_set;
    wire accept = request_valid && request_ready;
    assign clear_ending = clearing && clear_address == 9'd511;

    // read in every cycle, so only the cycle after an accepted request is used
    always @(posedge clk)
        read_word <= map[request_series[15:7]];

    wire         clear_write = clearing;
    wire         set_write = held_set;
    wire [8:0]   write_address = clearing ? clear_address : held_address;
    wire [127:0] write_word = clearing ? 128'd0 : read_word | ({127'd0, 1'b1} << held_bit);

    always @(posedge clk)
        if (clear_write || set_write)
            map[write_address] <= write_word;

    always @(posedge clk) begin
        if (rst) begin
            clearing <= 1'b1;
            clear_address <= 9'd0;
            held_lookup <= 1'b0;
            held_set <= 1'b0;
            lookup_done <= 1'b0;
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
        end
        if (accept) begin
            held_address <= request_series[15:7];
            held_bit <= request_series[6:0];
        end

        // the block RAM output is slow, so the bit is picked in two steps
        lookup_group <= read_word[32*held_bit[6:5] +: 32];
        lookup_bit <= held_bit[4:0];
        lookup_written <= lookup_group[lookup_bit];
    end

endmodule
