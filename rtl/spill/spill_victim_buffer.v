module spill_victim_buffer (
    input  wire         clk,
    input  wire         rst,

    input  wire         load,
    input  wire [4:0]   load_entry,
    input  wire [575:0] load_record,
    output reg          staging_busy = 1'b0,
    output reg          staging_last = 1'b0,
    output wire         staging_ending,
    output reg  [4:0]   staging_entry = 5'd0,

    input  wire         read_enable,
    input  wire [4:0]   read_entry,
    input  wire [3:0]   read_word_index,
    output reg  [35:0]  read_word
);

    // 32 records of 16 words in one 512x36 block RAM, word w of entry e at {e, w}
    reg [35:0] ram [0:511];

    reg [575:0] staging;
    reg [3:0]   staging_word = 4'd0;

    // the register is open again from the next cycle
    assign staging_ending = staging_busy && staging_word[3:1] == 3'b111;

    // A record may be loaded in the cycle that writes the last word of the one before, because
    // that write still takes the old register contents, so dirty victims can come every 16 cycles.
    always @(posedge clk) begin
        if (rst) begin
            staging_busy <= 1'b0;
            staging_last <= 1'b0;
        end else if (load) begin
            staging_busy <= 1'b1;
            staging_last <= 1'b0;
            staging_word <= 4'd0;
        end else if (staging_busy) begin
            staging_word <= staging_word + 4'd1;
            staging_last <= staging_word == 4'd14;
            if (staging_word == 4'd15)
                staging_busy <= 1'b0;
        end
        if (!staging_busy || staging_last)
            staging <= load_record;
        if (load)
            staging_entry <= load_entry;
    end

    always @(posedge clk)
        if (staging_busy)
            ram[{staging_entry, staging_word}] <= staging[36*staging_word +: 36];

    always @(posedge clk)
        if (read_enable)
            read_word <= ram[{read_entry, read_word_index}];

endmodule
