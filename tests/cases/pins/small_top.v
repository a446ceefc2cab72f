module kob_top (
    input  wire       osc_25m,
    input  wire [1:0] feed_rxc,
    input  wire [7:0] feed_rxd,
    input  wire [1:0] feed_rx_ctl,
    input  wire       usb_clk,
    output wire [1:0] led,
    output wire       sram0_clk,
    inout  wire [1:0] sram0_dq
);
endmodule
