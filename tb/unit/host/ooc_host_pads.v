// fabric stand-in for the out-of-context run, because nextpnr cannot place the I/O registers
// without pads. It keeps one register each way, as the IOLOGIC does.
module host_pads (
    input  wire       clk,

    input  wire [7:0] usb_d_i,
    input  wire       usb_rxf_n,
    input  wire       usb_txe_n,
    output reg  [7:0] data_in = 8'd0,
    output reg        rxf_n_in = 1'b1,
    output reg        txe_n_in = 1'b1,

    input  wire [7:0] data_out,
    input  wire       rd_n_out,
    input  wire       wr_n_out,
    input  wire       oe_n_out,
    output reg  [7:0] usb_d_o = 8'd0,
    output reg        usb_rd_n = 1'b1,
    output reg        usb_wr_n = 1'b1,
    output reg        usb_oe_n = 1'b1
);

    always @(posedge clk) begin
        data_in <= usb_d_i;
        rxf_n_in <= usb_rxf_n;
        txe_n_in <= usb_txe_n;
        usb_d_o <= data_out;
        usb_rd_n <= rd_n_out;
        usb_wr_n <= wr_n_out;
        usb_oe_n <= oe_n_out;
    end

endmodule
