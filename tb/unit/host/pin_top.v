// host_unit alone on its pins of the pin plan, so that nextpnr must pack the bridge registers into
// the IOLOGIC. The core side runs on feed_rxc[0] against a loop-back responder.
module pin_top (
    input  wire       btn_rst_n,
    output wire [3:0] led,
    input  wire [1:0] feed_rxc,

    output wire [1:0] mdc,
    inout  wire [1:0] mdio,

    input  wire       usb_clk,
    inout  wire [7:0] usb_d,
    input  wire       usb_rxf_n,
    input  wire       usb_txe_n,
    output wire       usb_rd_n,
    output wire       usb_wr_n,
    output wire       usb_oe_n,
    output wire       usb_siwu_n
);

    wire clk_core = feed_rxc[0];
    wire host_rst, core_rst;

    reset_sync host_reset (.clk(usb_clk), .rst_async(!btn_rst_n), .rst(host_rst));
    reset_sync core_reset (.clk(clk_core), .rst_async(!btn_rst_n), .rst(core_rst));

    // time base and responder
    reg  [31:0] count = 32'd0;
    reg  [31:0] count_gray = 32'd0;
    reg         bus_ack = 1'b0;
    reg  [31:0] bus_rdata = 32'd0;
    wire        bus_req, bus_we;
    wire [15:0] bus_addr;
    wire [31:0] bus_wdata;

    always @(posedge clk_core) begin
        count <= count + 32'd1;
        count_gray <= count ^ (count >> 1);
        bus_ack <= bus_req;
        bus_rdata <= bus_we ? bus_wdata : {bus_addr, count[15:0]};
    end

    wire [7:0] usb_d_o, usb_d_oe;
    wire [1:0] mdio_o, mdio_oe;
    wire [3:0] req_rx;
    wire       req_core, req_sram, req_tx, req_host;

    host_unit host (
        .clk_host(usb_clk),
        .host_rst(host_rst),
        .usb_d_i(usb_d),
        .usb_d_o(usb_d_o),
        .usb_d_oe(usb_d_oe),
        .usb_rxf_n(usb_rxf_n),
        .usb_txe_n(usb_txe_n),
        .usb_rd_n(usb_rd_n),
        .usb_wr_n(usb_wr_n),
        .usb_oe_n(usb_oe_n),
        .usb_siwu_n(usb_siwu_n),
        .mdc(mdc),
        .mdio_o(mdio_o),
        .mdio_oe(mdio_oe),
        .mdio_i(mdio),
        .req_rx(req_rx),
        .req_core(req_core),
        .req_sram(req_sram),
        .req_tx(req_tx),
        .req_host(req_host),
        .pll_a_lock(count[20]),
        .pll_b_lock(count[21]),
        .reset_status(count[29:22]),
        .time_gray(count_gray),
        .clk_core(clk_core),
        .core_rst(core_rst),
        .bus_req(bus_req),
        .bus_we(bus_we),
        .bus_addr(bus_addr),
        .bus_wdata(bus_wdata),
        .bus_ack(bus_ack),
        .bus_rdata(bus_rdata)
    );

    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : g_usb_pad
            assign usb_d[i] = usb_d_oe[i] ? usb_d_o[i] : 1'bz;
        end
        for (i = 0; i < 2; i = i + 1) begin : g_mdio_pad
            assign mdio[i] = mdio_oe[i] ? mdio_o[i] : 1'bz;
        end
    endgenerate

    assign led = req_rx ^ {req_core, req_sram, req_tx, req_host};

endmodule
