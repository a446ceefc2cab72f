// a cell the check does not know, between a reset and the logic that samples it
(* blackbox *)
module mystery_buffer (input wire a, output wire z);
endmodule

module unknown_cell (
    input  wire clk,
    input  wire core_request,
    input  wire sram_request,
    output reg  seen
);

    wire core_rst, sram_down, buffered;
    reset_sync core_sync (.clk(clk), .rst_async(core_request), .rst(core_rst));
    reset_sync down_sync (.clk(clk), .rst_async(sram_request), .rst(sram_down));
    mystery_buffer buffer (.a(sram_down), .z(buffered));

    always @(posedge clk)
        if (core_rst)
            seen <= 1'b0;
        else
            seen <= seen | buffered;

endmodule
