module time_base (
    input  wire        clk,
    input  wire        rst,
    output reg  [31:0] time_now = 32'd0,
    output reg  [31:0] time_gray = 32'd0
);

    // drive rst from the board reset and PLL A lock only, never from the
    // transmit bit of RESET_CONTROL, so timestamps stay monotonic across a
    // transmit reset. The reset is asynchronous, so the count is zero at
    // once even when clk has stopped with PLL A.
    wire [31:0] time_next = time_now + 32'd1;

    always @(posedge clk or posedge rst)
        if (rst) begin
            time_now <= 32'd0;
            time_gray <= 32'd0;
        end else begin
            time_now <= time_next;
            time_gray <= time_next ^ (time_next >> 1);
        end

endmodule
