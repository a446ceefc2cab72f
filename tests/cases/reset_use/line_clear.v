// a line clear asserted by the line's own reset, consumed by a unit of the core reset
module line_clear #(
    parameter MENDED = 0
) (
    input  wire        clk,
    input  wire        core_request,
    input  wire        line_request,
    input  wire        word_valid,
    input  wire [15:0] word,
    output reg  [15:0] last,
    output reg  [7:0]  count
);

    wire core_rst, arbiter_rst, line_rst, clear;
    reset_sync core_sync (.clk(clk), .rst_async(core_request), .rst(core_rst));
    reset_copy arbiter_copy (.clk(clk), .rst_in(core_rst), .rst(arbiter_rst));
    reset_sync line_sync (.clk(clk), .rst_async(line_request), .rst(line_rst));
    reset_sync clear_sync (.clk(clk), .rst_async(line_rst | core_rst), .rst(clear));

    wire clear_used;
    generate
        if (MENDED) begin : registered
            reg clear_core = 1'b1;
            always @(posedge clk)
                clear_core <= clear;
            assign clear_used = clear_core;
        end else begin : direct
            assign clear_used = clear;
        end
    endgenerate

    // assembly
    reg        msg_valid;
    reg [15:0] msg_data;
    always @(posedge clk)
        if (clear_used) begin
            msg_valid <= 1'b0;
        end else begin
            msg_valid <= word_valid;
            if (word_valid)
                msg_data <= word;
        end

    // arbiter
    always @(posedge clk)
        if (arbiter_rst) begin
            last <= 16'd0;
            count <= 8'd0;
        end else if (msg_valid) begin
            last <= msg_data;
            count <= count + 8'd1;
        end

endmodule
