`timescale 1ps/1ps

// transport delay of a trace, which passes every change on in order
module delay_line #(
    parameter WIDTH = 1
) (
    input  wire [WIDTH-1:0] in,
    input  wire [31:0]      delay,
    output reg  [WIDTH-1:0] out
);

    reg [WIDTH-1:0] value [0:63];
    time            due [0:63];
    integer         head = 0;
    integer         tail = 0;

    initial out = {WIDTH{1'b0}};

    always @(in) begin
        value[tail % 64] = in;
        due[tail % 64] = $time + delay;
        tail = tail + 1;
    end

    always begin
        wait (head != tail);
        if (due[head % 64] > $time)
            #(due[head % 64] - $time);
        out = value[head % 64];
        head = head + 1;
    end

endmodule
