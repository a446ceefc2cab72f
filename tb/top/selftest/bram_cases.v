module bram_w36 (input wire clk, input wire we, input wire [8:0] wa, input wire [35:0] wd,
                 input wire re, input wire [8:0] ra, output reg [35:0] rd);
    reg [35:0] mem [0:511];
    always @(posedge clk) begin
        if (we)
            mem[wa] <= wd;
        if (re)
            rd <= mem[ra];
    end
endmodule

module bram_w18 (input wire clk, input wire we, input wire [9:0] wa, input wire [17:0] wd,
                 input wire re, input wire [9:0] ra, output reg [17:0] rd);
    reg [17:0] mem [0:1023];
    always @(posedge clk) begin
        if (we)
            mem[wa] <= wd;
        if (re)
            rd <= mem[ra];
    end
endmodule

module bram_bytes (input wire clk, input wire [1:0] we, input wire [9:0] wa, input wire [17:0] wd,
                   input wire re, input wire [9:0] ra, output reg [17:0] rd);
    reg [17:0] mem [0:1023];
    always @(posedge clk) begin
        if (we[0])
            mem[wa][8:0] <= wd[8:0];
        if (we[1])
            mem[wa][17:9] <= wd[17:9];
        if (re)
            rd <= mem[ra];
    end
endmodule

module bram_w9 (input wire clk, input wire we, input wire [10:0] wa, input wire [8:0] wd,
                input wire re, input wire [10:0] ra, output reg [8:0] rd);
    reg [8:0] mem [0:2047];
    always @(posedge clk) begin
        if (we)
            mem[wa] <= wd;
        if (re)
            rd <= mem[ra];
    end
endmodule

module bram_w4 (input wire clk, input wire we, input wire [11:0] wa, input wire [3:0] wd,
                input wire re, input wire [11:0] ra, output reg [3:0] rd);
    reg [3:0] mem [0:4095];
    always @(posedge clk) begin
        if (we)
            mem[wa] <= wd;
        if (re)
            rd <= mem[ra];
    end
endmodule

module bram_w1 (input wire clk, input wire we, input wire [13:0] wa, input wire wd,
                input wire re, input wire [13:0] ra, output reg rd);
    reg mem [0:16383];
    always @(posedge clk) begin
        if (we)
            mem[wa] <= wd;
        if (re)
            rd <= mem[ra];
    end
endmodule

module bram_deep (input wire clk, input wire we, input wire [10:0] wa, input wire [35:0] wd,
                  input wire re, input wire [10:0] ra, output reg [35:0] rd);
    reg [35:0] mem [0:2047];
    always @(posedge clk) begin
        if (we)
            mem[wa] <= wd;
        if (re)
            rd <= mem[ra];
    end
endmodule

module bram_old (input wire clk, input wire we, input wire [9:0] a, input wire [17:0] wd, output reg [17:0] rd);
    reg [17:0] mem [0:1023];
    always @(posedge clk) begin
        if (we)
            mem[a] <= wd;
        rd <= mem[a];
    end
endmodule

module bram_new (input wire clk, input wire we, input wire [9:0] a, input wire [17:0] wd, output reg [17:0] rd);
    reg [17:0] mem [0:1023];
    always @(posedge clk)
        if (we) begin
            mem[a] <= wd;
            rd <= wd;
        end else begin
            rd <= mem[a];
        end
endmodule
