// a FIFO output flag cleared asynchronously by either side's reset, as in cdc_fifo
module fifo_flag #(
    parameter CONSUMER = 0
) (
    input  wire       clk,
    input  wire       core_request,
    input  wire       far_request,
    input  wire       have_data,
    input  wire [7:0] fifo_word,
    output reg  [7:0] total
);

    wire core_rst, engine_rst, far_rst, rd_clear;
    reset_sync core_sync (.clk(clk), .rst_async(core_request), .rst(core_rst));
    reset_copy engine_copy (.clk(clk), .rst_in(core_rst), .rst(engine_rst));
    reset_sync far_sync (.clk(clk), .rst_async(far_request), .rst(far_rst));
    reset_sync rd_reset (.clk(clk), .rst_async(far_rst | core_rst), .rst(rd_clear));

    // read side
    reg       out_valid = 1'b0;
    reg [7:0] out_data;
    always @(posedge clk or posedge rd_clear)
        if (rd_clear)
            out_valid <= 1'b0;
        else
            out_valid <= have_data;
    always @(posedge clk)
        if (have_data)
            out_data <= fifo_word;

    // consumer: 0 takes the word into a register without reset, 1 counts under the
    // core reset alone, 2 counts under the FIFO's own clear
    wire consumer_rst = CONSUMER == 2 ? rd_clear : engine_rst;
    reg [7:0] taken;
    always @(posedge clk)
        if (out_valid)
            taken <= out_data;

    always @(posedge clk)
        if (consumer_rst)
            total <= 8'd0;
        else if (CONSUMER == 0)
            total <= total + taken;
        else if (out_valid)
            total <= total + out_data;

endmodule
