// fabric stand-in for the out-of-context run, where nextpnr cannot place
// ODDRX1F without a pad, registering what the IOLOGIC would take
module rgmii_tx_ddr (
    input  wire       clk_tx,
    input  wire [7:0] tx_byte,
    input  wire       tx_en,
    output wire       rgmii_txc,
    output wire [3:0] rgmii_txd,
    output wire       rgmii_tx_ctl
);

    reg [7:0] byte_q = 8'd0;
    reg       en_q = 1'b0;
    reg       txc_q = 1'b0;

    always @(posedge clk_tx) begin
        byte_q <= tx_byte;
        en_q <= tx_en;
        txc_q <= !txc_q;
    end

    assign rgmii_txc = txc_q;
    assign rgmii_txd = byte_q[3:0] ^ byte_q[7:4];
    assign rgmii_tx_ctl = en_q;

endmodule
