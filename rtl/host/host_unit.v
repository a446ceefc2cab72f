module host_unit (
    input  wire        clk_host,
    input  wire        host_rst,

    input  wire [7:0]  usb_d_i,
    output wire [7:0]  usb_d_o,
    output reg  [7:0]  usb_d_oe = 8'd0,
    input  wire        usb_rxf_n,
    input  wire        usb_txe_n,
    output wire        usb_rd_n,
    output wire        usb_wr_n,
    output wire        usb_oe_n,
    output wire        usb_siwu_n,

    output wire [1:0]  mdc,
    output wire [1:0]  mdio_o,
    output wire [1:0]  mdio_oe,
    input  wire [1:0]  mdio_i,

    output wire [3:0]  req_rx,
    output wire        req_core,
    output wire        req_sram,
    output wire        req_tx,
    output reg         req_host = 1'b0,
    input  wire        pll_a_lock,
    input  wire        pll_b_lock,
    input  wire [7:0]  reset_status,
    input  wire [31:0] time_gray,

    input  wire        clk_core,
    input  wire        core_rst,
    output reg         bus_req = 1'b0,
    output reg         bus_we = 1'b0,
    output reg  [15:0] bus_addr = 16'd0,
    output reg  [31:0] bus_wdata = 32'd0,
    input  wire        bus_ack,
    input  wire [31:0] bus_rdata
);

    localparam [31:0] ID = 32'h4B4F4231;
    localparam [31:0] VERSION = 32'h00020000;
    localparam [5:0]  TIMEOUT = 6'd63;
    localparam [7:0]  READ_COMMAND = 8'h52;
    localparam [7:0]  WRITE_COMMAND = 8'h57;

    assign usb_siwu_n = 1'b1;

    // asynchronous inputs
    wire [9:0] status_sync;
    wire [9:0] status_raw = {reset_status, pll_b_lock, pll_a_lock};

    genvar i;
    generate
        for (i = 0; i < 10; i = i + 1) begin : g_status
            sync_bit sync (.clk(clk_host), .rst(1'b0), .d(status_raw[i]), .q(status_sync[i]));
        end
    endgenerate

    wire [31:0] time_host;
    gray_sync #(.WIDTH(32)) time_sync (.dst_clk(clk_host), .src_gray(time_gray), .dst_bin(time_host));

    // handshake signals between the domains
    reg         host_req = 1'b0;
    reg         host_we = 1'b0;
    reg  [15:0] host_addr = 16'd0;
    reg  [31:0] host_wdata = 32'd0;
    reg  [3:0]  host_tag = 4'd0;
    reg         core_ack = 1'b0;
    reg  [3:0]  core_tag = 4'd0;
    reg  [31:0] core_rdata = 32'd0;

    wire core_ack_host, core_in_reset, host_req_core;
    sync_bit #(.INIT(1'b1)) ack_sync (.clk(clk_host), .rst(host_rst), .d(core_ack), .q(core_ack_host));
    sync_bit #(.INIT(1'b1)) core_reset_sync (.clk(clk_host), .rst(host_rst), .d(core_rst), .q(core_in_reset));
    sync_bit #(.INIT(1'b1)) req_sync (.clk(clk_core), .rst(core_rst), .d(host_req), .q(host_req_core));

    // host registers
    reg [6:0]  reset_control = 7'd0;
    reg [31:0] scratch = 32'd0;
    reg [27:0] mdio_command = 28'd0;
    reg        mdio_start = 1'b0;

    assign req_rx = reset_control[3:0];
    assign req_core = reset_control[4];
    assign req_sram = reset_control[5];
    assign req_tx = reset_control[6];

    // phy management
    wire        mdio_busy, mdio_done, mdio_no_response;
    wire [15:0] mdio_read_data;

    mdio_master mdio (
        .clk(clk_host),
        .rst(host_rst),
        .start(mdio_start),
        .bus(mdio_command[27]),
        .read(mdio_command[26]),
        .phy_address(mdio_command[25:21]),
        .register_address(mdio_command[20:16]),
        .write_data(mdio_command[15:0]),
        .busy(mdio_busy),
        .done(mdio_done),
        .no_response(mdio_no_response),
        .read_data(mdio_read_data),
        .mdc(mdc),
        .mdio_o(mdio_o),
        .mdio_oe(mdio_oe),
        .mdio_i(mdio_i)
    );

    // bridge pads
    // A strobe decided in one cycle is at the pin in the next, and the bridge's answer comes back one
    // cycle after the edge at which it sampled the strobe. The *_pin copies follow the pins and the
    // *_sampled copies hold what the bridge saw at the last edge.
    wire [7:0] data_in;
    wire       rxf_n_in, txe_n_in;
    reg  [7:0] data_out;
    reg        rd_issue, wr_issue, oe_issue;
    reg        rd_pin = 1'b0, rd_sampled = 1'b0;
    reg        wr_pin = 1'b0, wr_sampled = 1'b0;
    reg        oe_pin = 1'b0;

    host_pads pads (
        .clk(clk_host),
        .usb_d_i(usb_d_i),
        .usb_rxf_n(usb_rxf_n),
        .usb_txe_n(usb_txe_n),
        .data_in(data_in),
        .rxf_n_in(rxf_n_in),
        .txe_n_in(txe_n_in),
        .data_out(data_out),
        .rd_n_out(!rd_issue),
        .wr_n_out(!wr_issue),
        .oe_n_out(!oe_issue),
        .usb_d_o(usb_d_o),
        .usb_rd_n(usb_rd_n),
        .usb_wr_n(usb_wr_n),
        .usb_oe_n(usb_oe_n)
    );

    always @(posedge clk_host) begin
        rd_pin <= rd_issue;
        rd_sampled <= rd_pin;
        wr_pin <= wr_issue;
        wr_sampled <= wr_pin;
        oe_pin <= oe_issue;
    end

    wire took = rd_sampled && !rxf_n_in;
    wire sent = wr_sampled && !txe_n_in;

    // command parser
    localparam RECEIVE = 3'd0, EXEC = 3'd1, ISSUE = 3'd2, WAIT = 3'd3, REPLY = 3'd4;

    reg [2:0]  state = RECEIVE;
    reg        have_command = 1'b0;
    reg [2:0]  wanted = 3'd1;
    reg [7:0]  command = 8'd0;
    reg [47:0] args = 48'd0;
    reg [39:0] reply = 40'd0;
    reg [2:0]  reply_left = 3'd0;
    reg [5:0]  timer = 6'd0;
    reg        reset_after_reply = 1'b0;

    wire        is_read = command == READ_COMMAND;
    wire        is_write = command == WRITE_COMMAND;
    wire [15:0] addr = is_write ? args[47:32] : args[15:0];
    wire [31:0] wdata = args[31:0];
    wire        host_block = addr[15:8] == 8'h00;
    wire        core_block = addr[15:12] == 4'h1 || addr[15:12] == 4'h2;

    reg [31:0] host_rdata;
    always @*
        case (addr[7:0])
            8'h00: host_rdata = ID;
            8'h01: host_rdata = VERSION;
            8'h02: host_rdata = {25'd0, reset_control};
            8'h03: host_rdata = scratch;
            8'h04: host_rdata = {22'd0, status_sync};
            8'h05: host_rdata = time_host;
            8'h06: host_rdata = {4'd0, mdio_command};
            8'h07: host_rdata = {13'd0, mdio_no_response, mdio_done, mdio_busy, mdio_read_data};
            default: host_rdata = 32'd0;
        endcase

    // strobes for the next cycle
    // Reads in flight never exceed the bytes still wanted, so no byte of the next command is taken.
    // A write waits for the outcome of the previous one, because a byte refused at one edge and its
    // successor taken at the next could not be put back in order.
    reg [2:0] wanted_after;
    reg [2:0] reply_left_after;

    always @* begin
        wanted_after = wanted;
        if (took)
            wanted_after = !have_command ? (data_in == READ_COMMAND ? 3'd2 : data_in == WRITE_COMMAND ? 3'd6 : 3'd0)
                                         : wanted - 3'd1;
        reply_left_after = reply_left - {2'd0, sent};

        oe_issue = !host_rst && state == RECEIVE;
        rd_issue = !host_rst && state == RECEIVE && oe_pin && wanted_after > {2'd0, rd_pin};
        wr_issue = !host_rst && state == REPLY && usb_d_oe[0] && !wr_pin && reply_left_after != 3'd0;
        data_out = sent ? reply[31:24] : reply[39:32];
    end

    always @(posedge clk_host)
        if (host_rst) begin
            state <= RECEIVE;
            have_command <= 1'b0;
            wanted <= 3'd1;
            usb_d_oe <= 8'd0;
            host_req <= 1'b0;
            req_host <= 1'b0;
            reset_after_reply <= 1'b0;
            reset_control <= 7'd0;
            scratch <= 32'd0;
            mdio_command <= 28'd0;
            mdio_start <= 1'b0;
        end else begin
            req_host <= 1'b0;
            mdio_start <= 1'b0;

            case (state)
                // command, address and data bytes
                RECEIVE: begin
                    wanted <= wanted_after;
                    if (took) begin
                        if (!have_command)
                            command <= data_in;
                        else
                            args <= {args[39:0], data_in};
                        have_command <= wanted_after != 3'd0;
                        if (wanted_after == 3'd0) begin
                            wanted <= 3'd1;
                            state <= EXEC;
                        end
                    end
                end

                EXEC: begin
                    timer <= 6'd0;
                    if (!is_read && !is_write) begin
                        reply <= {8'd2, 32'd0};
                        reply_left <= 3'd1;
                        state <= REPLY;
                    end else if (core_block) begin
                        state <= ISSUE;
                    end else begin
                        reply <= {8'd0, is_read && host_block ? host_rdata : 32'd0};
                        reply_left <= is_read ? 3'd5 : 3'd1;
                        state <= REPLY;
                        if (is_write && host_block && addr[7:0] == 8'h02) begin
                            reset_control <= wdata[6:0];
                            reset_after_reply <= wdata[7];
                        end
                        if (is_write && host_block && addr[7:0] == 8'h03)
                            scratch <= wdata;
                        if (is_write && host_block && addr[7:0] == 8'h06 && !mdio_busy) begin
                            mdio_command <= wdata[27:0];
                            mdio_start <= 1'b1;
                        end
                    end
                end

                // raise the request once the previous handshake has closed
                ISSUE: begin
                    timer <= timer + 6'd1;
                    if (core_in_reset || timer == TIMEOUT) begin
                        reply <= {8'd1, 32'd0};
                        reply_left <= is_read ? 3'd5 : 3'd1;
                        state <= REPLY;
                    end else if (!core_ack_host) begin
                        host_req <= 1'b1;
                        host_we <= is_write;
                        host_addr <= addr;
                        host_wdata <= wdata;
                        host_tag <= host_tag + 4'd1;
                        state <= WAIT;
                    end
                end

                // core_tag and core_rdata are stable while core_ack is high
                WAIT: begin
                    timer <= timer + 6'd1;
                    if (core_ack_host && core_tag == host_tag) begin
                        host_req <= 1'b0;
                        reply <= {8'd0, is_read ? core_rdata : 32'd0};
                        reply_left <= is_read ? 3'd5 : 3'd1;
                        state <= REPLY;
                    end else if (core_in_reset || timer == TIMEOUT) begin
                        host_req <= 1'b0;
                        reply <= {8'd1, 32'd0};
                        reply_left <= is_read ? 3'd5 : 3'd1;
                        state <= REPLY;
                    end
                end

                // status and data bytes
                // OE# has been high at the pin since this state began, so the bus is driven from the
                // next cycle, one cycle ahead of the first WR#, and released a cycle before OE# falls
                // again. The enable is a fabric register and gets that cycle as its margin.
                default: begin
                    usb_d_oe <= 8'hFF;
                    if (sent) begin
                        reply <= {reply[31:0], 8'd0};
                        reply_left <= reply_left_after;
                        if (reply_left_after == 3'd0) begin
                            usb_d_oe <= 8'd0;
                            state <= RECEIVE;
                            req_host <= reset_after_reply;
                            reset_after_reply <= 1'b0;
                        end
                    end
                end
            endcase
        end

    // core side of the handshake
    // after a core reset the request must be seen low before one is served,
    // so a request left standing from before the reset is never replayed. A
    // request that drops while the core is busy was abandoned by a timeout or
    // a host reset, so its late answer is dropped here and never acknowledged.
    localparam C_WAIT_LOW = 2'd0, C_IDLE = 2'd1, C_BUSY = 2'd2, C_ACKED = 2'd3;

    reg [1:0] core_state = C_WAIT_LOW;
    reg       abandoned = 1'b0;

    always @(posedge clk_core)
        if (core_rst) begin
            core_state <= C_WAIT_LOW;
            core_ack <= 1'b0;
            bus_req <= 1'b0;
        end else begin
            bus_req <= 1'b0;
            case (core_state)
                C_WAIT_LOW:
                    if (!host_req_core)
                        core_state <= C_IDLE;

                C_IDLE:
                    if (host_req_core) begin
                        bus_req <= 1'b1;
                        bus_we <= host_we;
                        bus_addr <= host_addr;
                        bus_wdata <= host_wdata;
                        core_tag <= host_tag;
                        abandoned <= 1'b0;
                        core_state <= C_BUSY;
                    end

                C_BUSY:
                    if (bus_ack) begin
                        core_rdata <= bus_rdata;
                        if (host_req_core && !abandoned) begin
                            core_ack <= 1'b1;
                            core_state <= C_ACKED;
                        end else begin
                            core_state <= C_IDLE;
                        end
                    end else if (!host_req_core) begin
                        abandoned <= 1'b1;
                    end

                default:
                    if (!host_req_core) begin
                        core_ack <= 1'b0;
                        core_state <= C_IDLE;
                    end
            endcase
        end

endmodule
