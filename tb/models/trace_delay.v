`timescale 1ps/1ps

module trace_delay #(
    parameter integer WIDTH = 1,
    parameter integer DEPTH = 16
) (
    input  wire [WIDTH-1:0] in,
    input  wire [31:0]      delay_ps,
    output reg  [WIDTH-1:0] out
);

    reg [WIDTH-1:0] value [0:DEPTH-1];
    real            due [0:DEPTH-1];
    integer         head = 0;
    integer         tail = 0;
    integer         overflows = 0;

    // Every change is queued and replayed, so a pulse shorter than the delay still gets through.
    always @(in) begin
        if ((tail + 1) % DEPTH == head) begin
            overflows = overflows + 1;
        end else begin
            value[tail] = in;
            due[tail] = $realtime + delay_ps;
            tail = (tail + 1) % DEPTH;
        end
    end

    initial
        forever begin
            wait (head != tail);
            if (due[head] > $realtime)
                #(due[head] - $realtime);
            out = value[head];
            head = (head + 1) % DEPTH;
        end

endmodule
