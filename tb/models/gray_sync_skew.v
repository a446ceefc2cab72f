`timescale 1ps/1ps

// gray_sync with routing skew in front of its first stage, for unit testbenches
// that compile it in place of rtl/lib/gray_sync.v
module gray_sync #(
    parameter WIDTH = 32
) (
    input  wire             dst_clk,
    input  wire [WIDTH-1:0] src_gray,
    output reg  [WIDTH-1:0] dst_bin
);

    // Each bit reaches stage1 after a delay of its own, drawn again at every
    // change of that bit, from 0 up to the skew bound of +gray_skew_ps. A bit
    // never overtakes its own earlier change, as on a real route.
    integer skew_ps;
    integer seed;
    initial begin
        if (!$value$plusargs("gray_skew_ps=%d", skew_ps) || skew_ps < 1)
            $fatal(1, "%m: no +gray_skew_ps given");
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        seed = seed ^ WIDTH;
    end

    reg [WIDTH-1:0] arrived = {WIDTH{1'b0}};
    (* keep *) reg [WIDTH-1:0] stage1 = {WIDTH{1'b0}};
    (* keep *) reg [WIDTH-1:0] stage2 = {WIDTH{1'b0}};

    genvar b;
    generate
        for (b = 0; b < WIDTH; b = b + 1) begin : route
            time due = 0;
            always @(src_gray[b]) begin : delay
                time at;
                at = $time + {$random(seed)} % skew_ps;
                if (at < due)
                    at = due;
                due = at;
                arrived[b] <= #(at - $time) src_gray[b];
            end
        end
    endgenerate

    always @(posedge dst_clk) begin
        stage1 <= arrived;
        stage2 <= stage1;
    end

    integer i;
    always @(posedge dst_clk)
        for (i = 0; i < WIDTH; i = i + 1)
            dst_bin[i] <= ^(stage2 >> i);

endmodule
