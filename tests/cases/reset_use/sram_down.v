// a reset of another domain, taken as an edge by logic of the core reset
module sram_down #(
    parameter MENDED = 0
) (
    input  wire       clk,
    input  wire       core_request,
    input  wire       sram_request,
    input  wire       issue,
    output reg        generation,
    output reg  [3:0] issued
);

    wire core_rst, engine_rst, sram_down;
    reset_sync core_sync (.clk(clk), .rst_async(core_request), .rst(core_rst));
    reset_copy engine_copy (.clk(clk), .rst_in(core_rst), .rst(engine_rst));
    reset_sync #(.STAGES(5)) down_sync (.clk(clk), .rst_async(sram_request), .rst(sram_down));

    // the mend registers the reset once on the consuming clock
    wire down;
    generate
        if (MENDED)
            sync_bit #(.INIT(1'b1)) down_core (.clk(clk), .rst(1'b0), .d(sram_down), .q(down));
        else
            assign down = sram_down;
    endgenerate

    reg down_seen;
    wire down_start = down && !down_seen;

    always @(posedge clk)
        if (engine_rst) begin
            down_seen <= 1'b0;
            generation <= 1'b0;
            issued <= 4'd0;
        end else begin
            down_seen <= down;
            if (down_start) begin
                generation <= !generation;
                issued <= 4'd0;
            end else if (issue && !down) begin
                issued <= issued + 4'd1;
            end
        end

endmodule
