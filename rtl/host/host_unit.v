module host_unit (
    input  wire        clk_host,
    input  wire        host_rst,

    input  wire [7:0]  usb_d_i,
    output reg  [7:0]  usb_d_o = 8'd0,
    output reg  [7:0]  usb_d_oe = 8'd0,
    input  wire        usb_rxf_n,
    input  wire        usb_txe_n,
    output reg         usb_rd_n = 1'b1,
    output reg         usb_wr_n = 1'b1,
    output reg         usb_oe_n = 1'b1,
    output wire        usb_siwu_n,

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
    localparam [31:0] VERSION = 32'h00010000;
    localparam [5:0]  TIMEOUT = 6'd63;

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

    assign req_rx = reset_control[3:0];
    assign req_core = reset_control[4];
    assign req_sram = reset_control[5];
    assign req_tx = reset_control[6];

    // command parser
    localparam CMD = 3'd0, ARGS = 3'd1, EXEC = 3'd2, ISSUE = 3'd3, WAIT = 3'd4, REPLY = 3'd5;

    reg [2:0]  state = CMD;
    reg [7:0]  command = 8'd0;
    reg [47:0] args = 48'd0;
    reg [2:0]  args_left = 3'd0;
    reg [39:0] reply = 40'd0;
    reg [2:0]  reply_left = 3'd0;
    reg [5:0]  timer = 6'd0;
    reg        reset_after_reply = 1'b0;

    wire        take = !usb_rd_n && !usb_rxf_n;
    wire        sent = !usb_wr_n && !usb_txe_n;
    wire        is_read = command == 8'h52;
    wire        is_write = command == 8'h57;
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
            default: host_rdata = 32'd0;
        endcase

    always @(posedge clk_host)
        if (host_rst) begin
            state <= CMD;
            usb_rd_n <= 1'b1;
            usb_wr_n <= 1'b1;
            usb_oe_n <= 1'b1;
            usb_d_oe <= 8'd0;
            host_req <= 1'b0;
            req_host <= 1'b0;
            reset_after_reply <= 1'b0;
            reset_control <= 7'd0;
            scratch <= 32'd0;
        end else begin
            req_host <= 1'b0;

            case (state)
                // command byte
                // rd_n follows oe_n by one cycle so the bridge turns the bus first
                CMD: begin
                    usb_oe_n <= 1'b0;
                    if (!usb_oe_n)
                        usb_rd_n <= 1'b0;
                    if (take) begin
                        command <= usb_d_i;
                        if (usb_d_i == 8'h52) begin
                            args_left <= 3'd2;
                            state <= ARGS;
                        end else if (usb_d_i == 8'h57) begin
                            args_left <= 3'd6;
                            state <= ARGS;
                        end else begin
                            usb_rd_n <= 1'b1;
                            usb_oe_n <= 1'b1;
                            state <= EXEC;
                        end
                    end
                end

                // address and data bytes
                ARGS: begin
                    if (take) begin
                        args <= {args[39:0], usb_d_i};
                        args_left <= args_left - 3'd1;
                        if (args_left == 3'd1) begin
                            usb_rd_n <= 1'b1;
                            usb_oe_n <= 1'b1;
                            state <= EXEC;
                        end
                    end
                end

                // the bridge released the bus at the previous edge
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
                default: begin
                    usb_d_oe <= 8'hFF;
                    usb_wr_n <= 1'b0;
                    if (usb_wr_n)
                        usb_d_o <= reply[39:32];
                    if (sent) begin
                        usb_d_o <= reply[31:24];
                        reply <= {reply[31:0], 8'd0};
                        reply_left <= reply_left - 3'd1;
                        if (reply_left == 3'd1) begin
                            usb_wr_n <= 1'b1;
                            usb_d_oe <= 8'd0;
                            state <= CMD;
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
