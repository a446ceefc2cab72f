// stand-in with the ports of kob_top: every pin is driven or loaded in its clock domain through
// the I/O primitives that io_timing.rst requires, so the pin file and both PLLs see a full run
module pin_top (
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

    // host side stand-in: bridge inputs through zero-hold delays into I/O registers
    wire [7:0] usb_rx;
    wire [1:0] usb_flags;
    reg  [7:0] usb_tx = 8'd0;
    reg        usb_drive = 1'b0;
    reg  [4:0] host_req = 5'd0;
    reg        host_pulse = 1'b0;

    genvar i, b;
    generate
        for (b = 0; b < 10; b = b + 1) begin : usb_in
            wire delayed;
            DELAYG #(.DEL_MODE("SCLK_ZEROHOLD")) delay (
                .A(b < 8 ? usb_d[b] : b == 8 ? usb_rxf_n : usb_txe_n),
                .Z(delayed)
            );
            if (b < 8) begin : data
                IFS1P3DX capture (.D(delayed), .SP(1'b1), .SCLK(usb_clk), .CD(1'b0), .Q(usb_rx[b]));
            end else begin : flag
                IFS1P3DX capture (.D(delayed), .SP(1'b1), .SCLK(usb_clk), .CD(1'b0), .Q(usb_flags[b - 8]));
            end
        end
    endgenerate

    always @(posedge usb_clk) begin
        usb_drive <= !usb_flags[1];
        usb_tx <= usb_tx + {7'd0, !usb_flags[0]};
        host_req <= usb_rx[4:0];
        host_pulse <= usb_rx[7];
    end

    wire usb_rd, usb_wr, usb_oe;
    OFS1P3DX rd_out (.D(usb_flags[0]), .SP(1'b1), .SCLK(usb_clk), .CD(1'b0), .Q(usb_rd));
    OFS1P3DX wr_out (.D(usb_flags[1] | !usb_drive), .SP(1'b1), .SCLK(usb_clk), .CD(1'b0), .Q(usb_wr));
    OFS1P3DX oe_out (.D(usb_drive), .SP(1'b1), .SCLK(usb_clk), .CD(1'b0), .Q(usb_oe));

    assign usb_d = usb_drive ? usb_tx : 8'hzz;
    assign usb_rd_n = usb_rd;
    assign usb_wr_n = usb_wr;
    assign usb_oe_n = usb_oe;
    assign usb_siwu_n = 1'b1;

    // reset tree
    wire [3:0] rx_rst;
    wire       core_rst, sram_rst, tx_rst, host_rst;
    wire [9:0] reset_status;

    reset_ctrl resets (
        .btn_rst_n(btn_rst_n),
        .pll_a_lock(pll_a_lock),
        .pll_b_lock(pll_b_lock),
        .rx_clk(feed_rxc),
        .clk_core(clk_core),
        .clk_sram(clk_sram),
        .clk_tx(clk_tx),
        .clk_host(usb_clk),
        .req_rx(host_req[3:0]),
        .req_core(host_req[4]),
        .req_sram(host_req[4]),
        .req_tx(host_req[4]),
        .req_host(host_pulse),
        .rx_rst(rx_rst),
        .core_rst(core_rst),
        .sram_rst(sram_rst),
        .tx_rst(tx_rst),
        .host_rst(host_rst),
        .phy_rst_n(phy_rst_n),
        .status(reset_status)
    );

    // receive lines: centring delay and DDR capture, folded onto the idle transmit pins
    generate
        for (i = 0; i < 4; i = i + 1) begin : line
            wire [4:0] rise, fall;
            for (b = 0; b < 5; b = b + 1) begin : bit
                wire delayed;
                DELAYG #(.DEL_MODE("SCLK_CENTERED")) delay (
                    .A(b < 4 ? feed_rxd[4*i+b] : feed_rx_ctl[i]),
                    .Z(delayed)
                );
                IDDRX1F capture (
                    .D(delayed),
                    .SCLK(feed_rxc[i]),
                    .RST(rx_rst[i]),
                    .Q0(rise[b]),
                    .Q1(fall[b])
                );
            end
            reg [5:0] fold = 6'd0;
            always @(posedge feed_rxc[i])
                fold <= {^fall, rise ^ fall};
            assign feed_txd[4*i +: 4] = fold[3:0];
            assign feed_tx_ctl[i] = fold[4];
            assign feed_txc[i] = fold[5];
        end
    endgenerate

    // consumer ports: forwarded clock and DDR data
    reg [9:0] tx_count = 10'd0;
    always @(posedge clk_tx)
        if (tx_rst)
            tx_count <= 10'd0;
        else
            tx_count <= tx_count + 10'd1;

    generate
        for (i = 0; i < 2; i = i + 1) begin : port
            ODDRX1F clock_out (.SCLK(clk_tx), .RST(tx_rst), .D0(1'b1), .D1(1'b0), .Q(cons_txc[i]));
            for (b = 0; b < 5; b = b + 1) begin : bit
                ODDRX1F data_out (
                    .SCLK(clk_tx),
                    .RST(tx_rst),
                    .D0(tx_count[b + i]),
                    .D1(tx_count[b + i + 1]),
                    .Q(b < 4 ? cons_txd[4*i+b] : cons_tx_ctl[i])
                );
            end
        end
    endgenerate

    // sram ports: every pad register on clk_sram, the forwarded clock from clk_sram_rd
    wire [35:0] sram_dq_i [0:1];
    wire [35:0] sram_dq_o [0:1];
    wire        sram_drive [0:1];
    wire [19:0] sram_a [0:1];
    wire [3:0]  sram_bw_n [0:1];
    wire [1:0]  sram_we_n, sram_ce_n, sram_clk;

    generate
        for (i = 0; i < 2; i = i + 1) begin : sram
            reg  [19:0] address = 20'd0;
            reg         write = 1'b0;
            reg  [35:0] data = 36'd0;
            wire [35:0] in, unused_fall;

            always @(posedge clk_sram)
                if (sram_rst) begin
                    address <= 20'd0;
                    write <= 1'b0;
                end else begin
                    address <= address + 20'd1;
                    write <= !write;
                    data <= in ^ {16'd0, address};
                end

            ODDRX1F clock_out (.SCLK(clk_sram_rd), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sram_clk[i]));
            ODDRX1F we_out (.SCLK(clk_sram), .RST(1'b0), .D0(!write), .D1(!write), .Q(sram_we_n[i]));
            ODDRX1F ce_out (.SCLK(clk_sram), .RST(1'b0), .D0(sram_rst), .D1(sram_rst), .Q(sram_ce_n[i]));
            for (b = 0; b < 20; b = b + 1) begin : address_pad
                ODDRX1F pad (.SCLK(clk_sram), .RST(1'b0), .D0(address[b]), .D1(address[b]), .Q(sram_a[i][b]));
            end
            for (b = 0; b < 4; b = b + 1) begin : byte_write_pad
                ODDRX1F pad (.SCLK(clk_sram), .RST(1'b0), .D0(!write), .D1(!write), .Q(sram_bw_n[i][b]));
            end
            for (b = 0; b < 36; b = b + 1) begin : data_pad
                ODDRX1F pad (.SCLK(clk_sram), .RST(1'b0), .D0(data[b]), .D1(data[b]), .Q(sram_dq_o[i][b]));
                IDDRX1F capture (.D(sram_dq_i[i][b]), .SCLK(clk_sram), .RST(1'b0), .Q0(in[b]), .Q1(unused_fall[b]));
            end
            assign sram_drive[i] = write;
        end
    endgenerate

    assign sram_dq_i[0] = sram0_dq;
    assign sram_dq_i[1] = sram1_dq;
    assign sram0_dq = sram_drive[0] ? sram_dq_o[0] : 36'hz_zzzz_zzzz;
    assign sram1_dq = sram_drive[1] ? sram_dq_o[1] : 36'hz_zzzz_zzzz;
    assign {sram1_clk, sram0_clk} = sram_clk;
    assign {sram1_we_n, sram0_we_n} = sram_we_n;
    assign {sram1_ce_n, sram0_ce_n} = sram_ce_n;
    assign sram0_a = sram_a[0];
    assign sram1_a = sram_a[1];
    assign sram0_bw_n = sram_bw_n[0];
    assign sram1_bw_n = sram_bw_n[1];
    assign {sram0_oe_n, sram1_oe_n} = 2'b00;
    assign {sram0_adv_ld_n, sram1_adv_ld_n} = 2'b00;
    assign {sram0_cke_n, sram1_cke_n} = 2'b00;
    assign {sram0_zz, sram1_zz} = 2'b00;

    // management and leds on the core clock
    reg [23:0] core_count = 24'd0;
    reg [1:0]  mdio_in = 2'd0;
    always @(posedge clk_core)
        if (core_rst)
            core_count <= 24'd0;
        else
            core_count <= core_count + 24'd1 + {23'd0, ^mdio_in};

    always @(posedge clk_core)
        mdio_in <= mdio;

    assign mdc = {2{core_count[5]}};
    assign mdio[0] = core_count[6] ? core_count[7] : 1'bz;
    assign mdio[1] = core_count[6] ? core_count[8] : 1'bz;
    assign led = {core_count[23], ^reset_status, host_rst, pll_b_lock};

endmodule
