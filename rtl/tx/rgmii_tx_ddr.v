module rgmii_tx_ddr (
    input  wire       clk_tx,
    input  wire [7:0] tx_byte,
    input  wire       tx_en,
    output wire       rgmii_txc,
    output wire [3:0] rgmii_txd,
    output wire       rgmii_tx_ctl
);

    // the phy adds the clock delay, so txc leaves in phase with the data
    ODDRX1F txc_out (.SCLK(clk_tx), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc));

    // TX_ER is never driven, so both halves of TX_CTL carry TX_EN
    ODDRX1F ctl_out (.SCLK(clk_tx), .RST(1'b0), .D0(tx_en), .D1(tx_en), .Q(rgmii_tx_ctl));

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_txd
            ODDRX1F txd_out (.SCLK(clk_tx), .RST(1'b0), .D0(tx_byte[i]), .D1(tx_byte[i + 4]), .Q(rgmii_txd[i]));
        end
    endgenerate

endmodule
