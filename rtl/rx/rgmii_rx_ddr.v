module rgmii_rx_ddr (
    input  wire       rx_clk,
    input  wire [3:0] rgmii_rxd,
    input  wire       rgmii_rx_ctl,
    output wire [7:0] rx_byte,
    output wire       rx_dv,
    output wire       rx_err
);

    wire [4:0] rise;
    wire [4:0] fall;
    wire [4:0] pad = {rgmii_rx_ctl, rgmii_rxd};

    genvar i;
    generate
        for (i = 0; i < 5; i = i + 1) begin : capture
            wire delayed;
            DELAYG #(.DEL_MODE("SCLK_CENTERED")) delay (.A(pad[i]), .Z(delayed));
            IDDRX1F ddr (.D(delayed), .SCLK(rx_clk), .RST(1'b0), .Q0(rise[i]), .Q1(fall[i]));
        end
    endgenerate

    // the falling edge of RX_CTL carries RX_DV xor RX_ER
    assign rx_byte = {fall[3:0], rise[3:0]};
    assign rx_dv = rise[4];
    assign rx_err = rise[4] ^ fall[4];

endmodule
