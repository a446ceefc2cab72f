module gray_sync #(
    parameter WIDTH = 32
) (
    input  wire             dst_clk,
    input  wire [WIDTH-1:0] src_gray,
    output reg  [WIDTH-1:0] dst_bin
);

    (* keep *) reg [WIDTH-1:0] stage1 = 0;
    (* keep *) reg [WIDTH-1:0] stage2 = 0;

    always @(posedge dst_clk) begin
        stage1 <= src_gray;
        stage2 <= stage1;
    end

    integer i;
    always @(posedge dst_clk)
        for (i = 0; i < WIDTH; i = i + 1)
            dst_bin[i] <= ^(stage2 >> i);

endmodule
