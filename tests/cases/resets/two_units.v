// two units with the same reset source, each through its own reset_copy
module unit (input wire clk, input wire rst_in, input wire [7:0] d, output reg [7:0] q);
    wire rst;
    reset_copy copy (.clk(clk), .rst_in(rst_in), .rst(rst));
    always @(posedge clk)
        if (rst)
            q <= 8'd0;
        else
            q <= q + d;
endmodule

module two_units (input wire clk, input wire rst, input wire [7:0] d, output wire [7:0] q0, output wire [7:0] q1);
    unit first (.clk(clk), .rst_in(rst), .d(d), .q(q0));
    unit second (.clk(clk), .rst_in(rst), .d(d), .q(q1));
endmodule
