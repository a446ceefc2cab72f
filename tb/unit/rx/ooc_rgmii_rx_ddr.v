// fabric stand-in for the out-of-context run, where nextpnr cannot place
// IDDRX1F without a pad; it registers both edges like the IOLOGIC does
module rgmii_rx_ddr (
    input  wire       rx_clk,
    input  wire [3:0] rgmii_rxd,
    input  wire       rgmii_rx_ctl,
    output wire [7:0] rx_byte,
    output wire       rx_dv,
    output wire       rx_err
);

    wire [4:0] pad = {rgmii_rx_ctl, rgmii_rxd};
    reg  [4:0] rise_sample = 5'd0;
    reg  [4:0] fall_sample = 5'd0;
    reg  [4:0] rise = 5'd0;
    reg  [4:0] fall = 5'd0;

    always @(posedge rx_clk)
        rise_sample <= pad;

    always @(negedge rx_clk)
        fall_sample <= pad;

    always @(posedge rx_clk) begin
        rise <= rise_sample;
        fall <= fall_sample;
    end

    assign rx_byte = {fall[3:0], rise[3:0]};
    assign rx_dv = rise[4];
    assign rx_err = rise[4] ^ fall[4];

endmodule
