module pulse_sync (
    input  wire src_clk,
    input  wire src_rst,
    input  wire src_pulse,
    input  wire dst_clk,
    input  wire dst_rst,
    output wire dst_pulse
);

    reg toggle = 1'b0;
    always @(posedge src_clk)
        if (src_rst)
            toggle <= 1'b0;
        else if (src_pulse)
            toggle <= ~toggle;

    wire toggle_dst;
    sync_bit sync (.clk(dst_clk), .rst(dst_rst), .d(toggle), .q(toggle_dst));

    reg toggle_last = 1'b0;
    always @(posedge dst_clk)
        if (dst_rst)
            toggle_last <= 1'b0;
        else
            toggle_last <= toggle_dst;

    assign dst_pulse = toggle_dst ^ toggle_last;

endmodule
