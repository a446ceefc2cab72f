module host_pads (
    input  wire       clk,

    input  wire [7:0] usb_d_i,
    input  wire       usb_rxf_n,
    input  wire       usb_txe_n,
    output wire [7:0] data_in,
    output wire       rxf_n_in,
    output wire       txe_n_in,

    input  wire [7:0] data_out,
    input  wire       rd_n_out,
    input  wire       wr_n_out,
    input  wire       oe_n_out,
    output wire [7:0] usb_d_o,
    output wire       usb_rd_n,
    output wire       usb_wr_n,
    output wire       usb_oe_n
);

    // input registers behind zero-hold delays
    wire [9:0] pad_in = {usb_txe_n, usb_rxf_n, usb_d_i};
    wire [9:0] captured;

    genvar i;
    generate
        for (i = 0; i < 10; i = i + 1) begin : g_input
            wire delayed;
            DELAYG #(.DEL_MODE("SCLK_ZEROHOLD")) delay (.A(pad_in[i]), .Z(delayed));
            IFS1P3DX capture (.CD(1'b0), .D(delayed), .SP(1'b1), .SCLK(clk), .Q(captured[i]));
        end

        for (i = 0; i < 8; i = i + 1) begin : g_data_out
            OFS1P3DX launch (.CD(1'b0), .D(data_out[i]), .SP(1'b1), .SCLK(clk), .Q(usb_d_o[i]));
        end
    endgenerate

    assign data_in = captured[7:0];
    assign rxf_n_in = captured[8];
    assign txe_n_in = captured[9];

    // strobe output registers
    // the preset register type leaves configuration high, before the first usb_clk edge
    OFS1P3BX rd_launch (.PD(1'b0), .D(rd_n_out), .SP(1'b1), .SCLK(clk), .Q(usb_rd_n));
    OFS1P3BX wr_launch (.PD(1'b0), .D(wr_n_out), .SP(1'b1), .SCLK(clk), .Q(usb_wr_n));
    OFS1P3BX oe_launch (.PD(1'b0), .D(oe_n_out), .SP(1'b1), .SCLK(clk), .Q(usb_oe_n));

endmodule
