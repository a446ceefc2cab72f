module whole_words (input wire clk, input wire we, input wire [8:0] wa, input wire [35:0] wd,
                    input wire [8:0] ra, output reg [35:0] rd);
    reg [35:0] mem [0:511];
    always @(posedge clk) begin
        if (we)
            mem[wa] <= wd;
        rd <= mem[ra];
    end
endmodule

module byte_lanes (input wire clk, input wire [3:0] we, input wire [8:0] wa, input wire [35:0] wd,
                   input wire [8:0] ra, output reg [35:0] rd);
    reg [35:0] mem [0:511];
    integer lane;
    always @(posedge clk) begin
        for (lane = 0; lane < 4; lane = lane + 1)
            if (we[lane])
                mem[wa][9 * lane +: 9] <= wd[9 * lane +: 9];
        rd <= mem[ra];
    end
endmodule

module initialized (input wire clk, input wire we, input wire [8:0] wa, input wire [35:0] wd,
                    input wire [8:0] ra, output reg [35:0] rd);
    reg [35:0] mem [0:511];
    integer word;
    initial
        for (word = 0; word < 512; word = word + 1)
            mem[word] = 36'h000000001 * word;
    always @(posedge clk) begin
        if (we)
            mem[wa] <= wd;
        rd <= mem[ra];
    end
endmodule

module narrow_read (input wire clk, input wire we, input wire [8:0] wa, input wire [35:0] wd,
                    input wire [9:0] ra, output reg [17:0] rd);
    reg [17:0] mem [0:1023];
    always @(posedge clk) begin
        if (we) begin
            mem[{wa, 1'b0}] <= wd[17:0];
            mem[{wa, 1'b1}] <= wd[35:18];
        end
        rd <= mem[ra];
    end
endmodule
