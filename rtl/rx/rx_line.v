module rx_line #(
    parameter [47:0] DEFAULT_DST_MAC = 48'h024B4F420000,
    parameter [31:0] DEFAULT_DST_IP = 32'h0A000001,
    parameter [15:0] DEFAULT_DST_PORT = 16'd30000
) (
    input  wire         rx_clk,
    input  wire         rx_rst,
    input  wire [3:0]   rgmii_rxd,
    input  wire         rgmii_rx_ctl,
    input  wire [31:0]  time_gray,

    input  wire         clk_core,
    input  wire         core_rst,
    output wire         msg_valid,
    input  wire         msg_ready,
    output wire [255:0] msg_data,
    output wire [31:0]  msg_time,
    output reg          line_up,

    input  wire         reg_req,
    input  wire         reg_we,
    input  wire [5:0]   reg_addr,
    input  wire [31:0]  reg_wdata,
    output reg  [31:0]  reg_rdata
);

    // a message travels as four 72-bit words. The crossing fifo stays small
    // because its write-side level logic misses 167 MHz when deep, so the
    // depth sits in a core-side buffer of two block rams.
    localparam FIFO_ADDR_W = 3;
    localparam [FIFO_ADDR_W:0] FIFO_ROOM_LIMIT = (1 << FIFO_ADDR_W) - 4;
    localparam BUFFER_ADDR_W = 9;

    // core-side settings
    reg        enable = 1'b1;
    reg [47:0] dst_mac = DEFAULT_DST_MAC;
    reg [31:0] dst_ip = DEFAULT_DST_IP;
    reg [15:0] dst_port = DEFAULT_DST_PORT;

    // local copies of the line fifo's own clears, from the same sources, so
    // the word framing on each side restarts together with the pointers
    // The arbiter and the counters are not reset with the line, so the core
    // side takes the receive reset at a core edge, and a message at msg_valid
    // is cleared or left whole, never loaded in part.
    wire rx_clear;
    wire core_clear;
    wire core_in_reset;
    wire rx_in_reset;
    wire mac_rst;
    reset_sync mac_reset_sync (.clk(rx_clk), .rst_async(rx_rst), .rst(mac_rst));
    reset_sync rx_clear_sync (.clk(rx_clk), .rst_async(rx_rst | core_rst), .rst(rx_clear));
    reset_sync core_reset_sync (.clk(clk_core), .rst_async(core_rst), .rst(core_in_reset));
    reset_sync #(.SYNC_ASSERT(1)) rx_reset_sync (.clk(clk_core), .rst_async(rx_rst), .rst(rx_in_reset));
    assign core_clear = core_in_reset | rx_in_reset;

    // receive clock domain
    wire [7:0] rx_byte;
    wire       rx_dv;
    wire       rx_err;
    rgmii_rx_ddr ddr_in (
        .rx_clk(rx_clk), .rgmii_rxd(rgmii_rxd), .rgmii_rx_ctl(rgmii_rx_ctl),
        .rx_byte(rx_byte), .rx_dv(rx_dv), .rx_err(rx_err)
    );

    wire [31:0] time_now;
    gray_sync #(.WIDTH(32)) time_sync (.dst_clk(rx_clk), .src_gray(time_gray), .dst_bin(time_now));

    wire rx_enable;
    sync_bit enable_sync (.clk(rx_clk), .rst(1'b0), .d(enable), .q(rx_enable));

    wire         release_strobe;
    wire [255:0] release_data;
    wire [31:0]  release_time;
    wire         crc_error;
    wire         frame_ok;
    wire         frame_fcs_error;
    wire         frame_filtered;
    wire         frame_truncated;

    rx_frame frame (
        .clk(rx_clk), .rst(mac_rst), .enable(rx_enable),
        .dst_mac(dst_mac), .dst_ip(dst_ip), .dst_port(dst_port),
        .time_now(time_now),
        .rx_byte(rx_byte), .rx_dv(rx_dv), .rx_err(rx_err),
        .msg_strobe(release_strobe), .msg_data(release_data), .msg_time(release_time),
        .crc_error(crc_error),
        .frame_ok(frame_ok), .frame_fcs_error(frame_fcs_error),
        .frame_filtered(frame_filtered), .frame_truncated(frame_truncated)
    );

    // line fifo write, one whole message or none
    wire                 fifo_wr_ready;
    wire [FIFO_ADDR_W:0] fifo_wr_level;
    reg                  fifo_room = 1'b0;
    reg                  writing = 1'b0;
    reg [1:0]            write_word = 2'd0;
    reg [71:0]           fifo_wr_data;

    wire accept = release_strobe && fifo_room && !rx_clear;
    wire overflow = release_strobe && !accept;

    always @(*)
        case (write_word)
            2'd0: fifo_wr_data = release_data[255:184];
            2'd1: fifo_wr_data = release_data[183:112];
            2'd2: fifo_wr_data = release_data[111:40];
            default: fifo_wr_data = {release_data[39:0], release_time};
        endcase

    // messages are released at least 32 cycles apart, so the one-cycle-old
    // room flag is exact by the next release
    always @(posedge rx_clk) begin
        fifo_room <= fifo_wr_level <= FIFO_ROOM_LIMIT;
        if (rx_clear) begin
            writing <= 1'b0;
            write_word <= 2'd0;
        end else if (accept) begin
            writing <= 1'b1;
            write_word <= 2'd0;
        end else if (writing && fifo_wr_ready) begin
            write_word <= write_word + 2'd1;
            if (write_word == 2'd3)
                writing <= 1'b0;
        end
    end

    wire        fifo_rd_valid;
    wire        fifo_rd_ready;
    wire [71:0] fifo_rd_data;

    cdc_fifo #(.WIDTH(72), .ADDR_W(FIFO_ADDR_W), .RD_SYNC_CLEAR(1)) line_fifo (
        .wr_clk(rx_clk), .wr_rst(rx_rst),
        .wr_valid(writing), .wr_ready(fifo_wr_ready), .wr_data(fifo_wr_data),
        .wr_level(fifo_wr_level),
        .rd_clk(clk_core), .rd_rst(core_rst),
        .rd_valid(fifo_rd_valid), .rd_ready(fifo_rd_ready), .rd_data(fifo_rd_data)
    );

    // receive clock heartbeat
    reg [2:0] beat = 3'd0;
    always @(posedge rx_clk)
        beat <= beat + 3'd1;

    // core clock domain

    // line buffer
    wire        word_valid;
    wire        word_ready;
    wire [71:0] word;

    line_buffer #(.WIDTH(72), .ADDR_W(BUFFER_ADDR_W)) buffer (
        .clk(clk_core), .rst(core_clear),
        .in_valid(fifo_rd_valid), .in_ready(fifo_rd_ready), .in_data(fifo_rd_data),
        .out_valid(word_valid), .out_ready(word_ready), .out_data(word)
    );

    // message reassembly
    line_assembly assembly (
        .clk(clk_core), .rst(core_clear),
        .word_valid(word_valid), .word_ready(word_ready), .word(word),
        .msg_valid(msg_valid), .msg_ready(msg_ready), .msg_data(msg_data), .msg_time(msg_time)
    );

    // receive clock alive
    wire beat_core;
    reg  beat_last = 1'b0;
    reg  [6:0] quiet_cycles = 7'd64;
    sync_bit beat_sync (.clk(clk_core), .rst(core_rst), .d(beat[2]), .q(beat_core));

    wire clock_alive = !quiet_cycles[6];

    always @(posedge clk_core) begin
        beat_last <= beat_core;
        if (core_rst)
            quiet_cycles <= 7'd64;
        else if (beat_core != beat_last)
            quiet_cycles <= 7'd0;
        else if (!quiet_cycles[6])
            quiet_cycles <= quiet_cycles + 7'd1;
    end

    initial line_up = 1'b0;

    always @(posedge clk_core)
        if (core_rst)
            line_up <= 1'b0;
        else
            line_up <= enable && clock_alive && !rx_in_reset;

    // event counters
    localparam EVENTS = 7;
    wire [EVENTS-1:0] rx_events = {overflow, crc_error, accept, frame_truncated,
                                   frame_filtered, frame_fcs_error, frame_ok};
    wire [EVENTS-1:0] core_events;
    reg  [32*EVENTS-1:0] counters = {32*EVENTS{1'b0}};

    genvar e;
    generate
        for (e = 0; e < EVENTS; e = e + 1) begin : events
            pulse_sync event_sync (
                .src_clk(rx_clk), .src_rst(rx_clear), .src_pulse(rx_events[e]),
                .dst_clk(clk_core), .dst_rst(core_clear), .dst_pulse(core_events[e])
            );

            always @(posedge clk_core)
                if (core_rst)
                    counters[32*e +: 32] <= 32'd0;
                else if (core_events[e])
                    counters[32*e +: 32] <= counters[32*e +: 32] + 32'd1;
        end
    endgenerate

    // registers
    always @(posedge clk_core)
        if (core_rst) begin
            enable <= 1'b1;
            dst_mac <= DEFAULT_DST_MAC;
            dst_ip <= DEFAULT_DST_IP;
            dst_port <= DEFAULT_DST_PORT;
        end else if (reg_req && reg_we) begin
            case (reg_addr)
                6'h00: enable <= reg_wdata[0];
                6'h01: dst_mac[47:32] <= reg_wdata[15:0];
                6'h02: dst_mac[31:0] <= reg_wdata;
                6'h03: dst_ip <= reg_wdata;
                6'h04: dst_port <= reg_wdata[15:0];
                default: ;
            endcase
        end

    always @(posedge clk_core)
        if (core_rst)
            reg_rdata <= 32'd0;
        else if (reg_req)
            case (reg_addr)
                6'h00: reg_rdata <= {31'd0, enable};
                6'h01: reg_rdata <= {16'd0, dst_mac[47:32]};
                6'h02: reg_rdata <= dst_mac[31:0];
                6'h03: reg_rdata <= dst_ip;
                6'h04: reg_rdata <= {16'd0, dst_port};
                6'h05: reg_rdata <= {29'd0, rx_in_reset, clock_alive, line_up};
                6'h08: reg_rdata <= counters[31:0];
                6'h09: reg_rdata <= counters[63:32];
                6'h0A: reg_rdata <= counters[95:64];
                6'h0B: reg_rdata <= counters[127:96];
                6'h0C: reg_rdata <= counters[159:128];
                6'h0D: reg_rdata <= counters[191:160];
                6'h0E: reg_rdata <= counters[223:192];
                default: reg_rdata <= 32'd0;
            endcase

endmodule
