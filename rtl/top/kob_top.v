module kob_top (
    input  wire        osc_25m,
    input  wire        btn_rst_n,
    output wire [3:0]  led,

    input  wire [3:0]  feed_rxc,
    input  wire [15:0] feed_rxd,
    input  wire [3:0]  feed_rx_ctl,
    output wire [3:0]  feed_txc,
    output wire [15:0] feed_txd,
    output wire [3:0]  feed_tx_ctl,

    output wire [1:0]  cons_txc,
    output wire [7:0]  cons_txd,
    output wire [1:0]  cons_tx_ctl,

    output wire [1:0]  mdc,
    inout  wire [1:0]  mdio,
    output wire [5:0]  phy_rst_n,

    output wire        sram0_clk,
    output wire [19:0] sram0_a,
    inout  wire [35:0] sram0_dq,
    output wire [3:0]  sram0_bw_n,
    output wire        sram0_we_n,
    output wire        sram0_ce_n,
    output wire        sram0_oe_n,
    output wire        sram0_adv_ld_n,
    output wire        sram0_cke_n,
    output wire        sram0_zz,

    output wire        sram1_clk,
    output wire [19:0] sram1_a,
    inout  wire [35:0] sram1_dq,
    output wire [3:0]  sram1_bw_n,
    output wire        sram1_we_n,
    output wire        sram1_ce_n,
    output wire        sram1_oe_n,
    output wire        sram1_adv_ld_n,
    output wire        sram1_cke_n,
    output wire        sram1_zz,

    input  wire        usb_clk,
    inout  wire [7:0]  usb_d,
    input  wire        usb_rxf_n,
    input  wire        usb_txe_n,
    output wire        usb_rd_n,
    output wire        usb_wr_n,
    output wire        usb_oe_n,
    output wire        usb_siwu_n
);

    // clocks
    wire clk_tx, clk_sram, clk_sram_rd, clk_core;
    wire pll_a_lock, pll_b_lock;

    kob_clocks clocks (
        .osc_25m(osc_25m),
        .clk_tx(clk_tx),
        .clk_sram(clk_sram),
        .clk_sram_rd(clk_sram_rd),
        .clk_core(clk_core),
        .pll_a_lock(pll_a_lock),
        .pll_b_lock(pll_b_lock)
    );

    // resets
    wire [3:0] rx_rst;
    wire       core_rst_sync, core_rst, sram_rst, tx_rst, host_rst;
    wire [3:0] req_rx;
    wire       req_core, req_sram, req_tx, req_host;
    // status bits 1:0 repeat the lock signals that host_unit takes directly
    /* verilator lint_off UNUSEDSIGNAL */
    wire [9:0] reset_status;
    /* verilator lint_on UNUSEDSIGNAL */

    reset_ctrl resets (
        .btn_rst_n(btn_rst_n),
        .pll_a_lock(pll_a_lock),
        .pll_b_lock(pll_b_lock),
        .rx_clk(feed_rxc),
        .clk_core(clk_core),
        .clk_sram(clk_sram),
        .clk_tx(clk_tx),
        .clk_host(usb_clk),
        .req_rx(req_rx),
        .req_core(req_core),
        .req_sram(req_sram),
        .req_tx(req_tx),
        .req_host(req_host),
        .rx_rst(rx_rst),
        .core_rst(core_rst_sync),
        .sram_rst(sram_rst),
        .tx_rst(tx_rst),
        .host_rst(host_rst),
        .phy_rst_n(phy_rst_n),
        .status(reset_status)
    );

    // core reset of the host side and the bus stages, as deep as the partitions' copies
    reset_copy core_copy (.clk(clk_core), .rst_in(core_rst_sync), .rst(core_rst));

    // time base
    // the time base restarts only with the board reset or PLL A, never with the transmit domain
    wire [31:0] time_now, time_gray;
    wire        time_rst;

    reset_sync time_reset (.clk(clk_tx), .rst_async(!btn_rst_n || !pll_a_lock), .rst(time_rst));

    time_base timer (
        .clk(clk_tx),
        .rst(time_rst),
        .time_now(time_now),
        .time_gray(time_gray)
    );

    // host bridge
    wire [7:0]  usb_d_o, usb_d_oe;
    wire [1:0]  mdio_o, mdio_oe;
    wire        bus_req, bus_we, bus_ack;
    wire [15:0] bus_addr;
    wire [31:0] bus_wdata, bus_rdata;

    host_unit host (
        .clk_host(usb_clk),
        .host_rst(host_rst),
        .usb_d_o(usb_d_o),
        .usb_d_oe(usb_d_oe),
        .usb_d_i(usb_d),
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
        .clk_core(clk_core),
        .core_rst(core_rst),
        .bus_req(bus_req),
        .bus_we(bus_we),
        .bus_addr(bus_addr),
        .bus_wdata(bus_wdata),
        .bus_ack(bus_ack),
        .bus_rdata(bus_rdata),
        .req_rx(req_rx),
        .req_core(req_core),
        .req_sram(req_sram),
        .req_tx(req_tx),
        .req_host(req_host),
        .pll_a_lock(pll_a_lock),
        .pll_b_lock(pll_b_lock),
        .reset_status(reset_status[9:2]),
        .time_gray(time_gray)
    );

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : g_usb_pad
            assign usb_d[bit_index] = usb_d_oe[bit_index] ? usb_d_o[bit_index] : 1'bz;
        end
    endgenerate

    // register bus to the partitions
    // two register stages each way, because the partitions sit on opposite sides of the die
    reg         stage1_req, stage2_req;
    reg         stage1_we, stage2_we;
    reg  [15:0] stage1_addr, stage2_addr;
    reg  [31:0] stage1_wdata, stage2_wdata;
    wire [1:0]  part_ack;
    wire [31:0] part_rdata [0:1];
    reg  [1:0]  return1_ack, return2_ack;
    reg  [31:0] return1_rdata [0:1];
    reg  [31:0] return2_rdata [0:1];
    reg         local_ack;

    always @(posedge clk_core) begin
        if (core_rst) begin
            stage1_req <= 1'b0;
            stage2_req <= 1'b0;
            return1_ack <= 2'b00;
            return2_ack <= 2'b00;
            local_ack <= 1'b0;
        end else begin
            stage1_req <= bus_req;
            stage2_req <= stage1_req;
            return1_ack <= part_ack;
            return2_ack <= return1_ack;
            local_ack <= bus_req && bus_addr[15:12] != 4'd1 && bus_addr[15:12] != 4'd2;
        end
        stage1_we <= bus_we;
        stage1_addr <= bus_addr;
        stage1_wdata <= bus_wdata;
        stage2_we <= stage1_we;
        stage2_addr <= stage1_addr;
        stage2_wdata <= stage1_wdata;
        return1_rdata[0] <= part_rdata[0];
        return1_rdata[1] <= part_rdata[1];
        return2_rdata[0] <= return1_rdata[0];
        return2_rdata[1] <= return1_rdata[1];
    end

    assign bus_ack = return2_ack[0] || return2_ack[1] || local_ack;
    assign bus_rdata = return2_ack[0] ? return2_rdata[0] :
                       return2_ack[1] ? return2_rdata[1] : 32'd0;

    // partitions
    wire [3:0]  line_up;
    wire [35:0] sram0_dq_o, sram0_dq_oe, sram1_dq_o, sram1_dq_oe;

    kob_partition #(.PARTITION(0)) partition0 (
        .clk_core(clk_core),
        .core_rst_in(core_rst_sync),
        .clk_tx(clk_tx),
        .tx_rst_in(tx_rst),
        .clk_sram(clk_sram),
        .clk_sram_rd(clk_sram_rd),
        .sram_rst_in(sram_rst),
        .time_now(time_now),
        .time_gray(time_gray),
        .rx_clk(feed_rxc[1:0]),
        .rx_rst(rx_rst[1:0]),
        .rgmii_rxd(feed_rxd[7:0]),
        .rgmii_rx_ctl(feed_rx_ctl[1:0]),
        .line_up(line_up[1:0]),
        .rgmii_txc(cons_txc[0]),
        .rgmii_txd(cons_txd[3:0]),
        .rgmii_tx_ctl(cons_tx_ctl[0]),
        .sram_clk(sram0_clk),
        .sram_a(sram0_a),
        .sram_dq_o(sram0_dq_o),
        .sram_dq_oe(sram0_dq_oe),
        .sram_dq_i(sram0_dq),
        .sram_bw_n(sram0_bw_n),
        .sram_we_n(sram0_we_n),
        .sram_ce_n(sram0_ce_n),
        .sram_oe_n(sram0_oe_n),
        .sram_adv_ld_n(sram0_adv_ld_n),
        .sram_cke_n(sram0_cke_n),
        .sram_zz(sram0_zz),
        .bus_req(stage2_req && stage2_addr[15:12] == 4'd1),
        .bus_we(stage2_we),
        .bus_addr(stage2_addr[11:0]),
        .bus_wdata(stage2_wdata),
        .bus_ack(part_ack[0]),
        .bus_rdata(part_rdata[0])
    );

    kob_partition #(.PARTITION(1)) partition1 (
        .clk_core(clk_core),
        .core_rst_in(core_rst_sync),
        .clk_tx(clk_tx),
        .tx_rst_in(tx_rst),
        .clk_sram(clk_sram),
        .clk_sram_rd(clk_sram_rd),
        .sram_rst_in(sram_rst),
        .time_now(time_now),
        .time_gray(time_gray),
        .rx_clk(feed_rxc[3:2]),
        .rx_rst(rx_rst[3:2]),
        .rgmii_rxd(feed_rxd[15:8]),
        .rgmii_rx_ctl(feed_rx_ctl[3:2]),
        .line_up(line_up[3:2]),
        .rgmii_txc(cons_txc[1]),
        .rgmii_txd(cons_txd[7:4]),
        .rgmii_tx_ctl(cons_tx_ctl[1]),
        .sram_clk(sram1_clk),
        .sram_a(sram1_a),
        .sram_dq_o(sram1_dq_o),
        .sram_dq_oe(sram1_dq_oe),
        .sram_dq_i(sram1_dq),
        .sram_bw_n(sram1_bw_n),
        .sram_we_n(sram1_we_n),
        .sram_ce_n(sram1_ce_n),
        .sram_oe_n(sram1_oe_n),
        .sram_adv_ld_n(sram1_adv_ld_n),
        .sram_cke_n(sram1_cke_n),
        .sram_zz(sram1_zz),
        .bus_req(stage2_req && stage2_addr[15:12] == 4'd2),
        .bus_we(stage2_we),
        .bus_addr(stage2_addr[11:0]),
        .bus_wdata(stage2_wdata),
        .bus_ack(part_ack[1]),
        .bus_rdata(part_rdata[1])
    );

    generate
        for (bit_index = 0; bit_index < 36; bit_index = bit_index + 1) begin : g_sram_pad
            assign sram0_dq[bit_index] = sram0_dq_oe[bit_index] ? sram0_dq_o[bit_index] : 1'bz;
            assign sram1_dq[bit_index] = sram1_dq_oe[bit_index] ? sram1_dq_o[bit_index] : 1'bz;
        end
    endgenerate

    // feed phy transmit sides held idle, clock forwarded
    generate
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : g_feed_tx
            ODDRX1F feed_clock (.SCLK(clk_tx), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(feed_txc[bit_index]));
        end
    endgenerate

    assign feed_txd = 16'd0;
    assign feed_tx_ctl = 4'd0;

    // phy management
    generate
        for (bit_index = 0; bit_index < 2; bit_index = bit_index + 1) begin : g_mdio_pad
            assign mdio[bit_index] = mdio_oe[bit_index] ? mdio_o[bit_index] : 1'bz;
        end
    endgenerate

    // status leds
    reg [24:0] blink;
    always @(posedge clk_core)
        if (core_rst)
            blink <= 25'd0;
        else
            blink <= blink + 1'b1;

    assign led[0] = pll_a_lock && pll_b_lock;
    assign led[1] = &line_up[1:0];
    assign led[2] = &line_up[3:2];
    assign led[3] = blink[24];

endmodule
