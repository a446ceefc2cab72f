module line_assembly (
    input  wire         clk,
    input  wire         rst,

    input  wire         word_valid,
    output wire         word_ready,
    input  wire [71:0]  word,

    output reg          msg_valid,
    input  wire         msg_ready,
    output reg  [255:0] msg_data,
    output reg  [31:0]  msg_time
);

    reg [1:0]   read_word = 2'd0;
    reg [215:0] gather;

    assign word_ready = read_word != 2'd3 || !msg_valid || msg_ready;

    initial msg_valid = 1'b0;

    always @(posedge clk)
        if (rst) begin
            read_word <= 2'd0;
            msg_valid <= 1'b0;
        end else begin
            if (msg_ready)
                msg_valid <= 1'b0;
            if (word_valid && word_ready) begin
                read_word <= read_word + 2'd1;
                if (read_word == 2'd3) begin
                    msg_valid <= 1'b1;
                    msg_data <= {gather, word[71:32]};
                    msg_time <= word[31:0];
                end else begin
                    gather <= {gather[143:0], word};
                end
            end
        end

endmodule
