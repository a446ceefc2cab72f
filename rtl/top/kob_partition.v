`include "kob_defs.vh"

module kob_partition #(
    parameter PARTITION = 0
) (
    input  wire        clk_core,
    input  wire        core_rst_in,
    input  wire        clk_tx,
    input  wire        tx_rst_in,
    input  wire        clk_sram,
    input  wire        clk_sram_rd,
    input  wire        sram_rst_in,
    input  wire [31:0] time_now,
    input  wire [31:0] time_gray,

    // feed lines A and B
    input  wire [1:0]  rx_clk,
    input  wire [1:0]  rx_rst,
    input  wire [7:0]  rgmii_rxd,
    input  wire [1:0]  rgmii_rx_ctl,
    output wire [1:0]  line_up,

    // consumer port
    output wire        rgmii_txc,
    output wire [3:0]  rgmii_txd,
    output wire        rgmii_tx_ctl,

    // sram
    output wire        sram_clk,
    output wire [19:0] sram_a,
    output wire [35:0] sram_dq_o,
    output wire [35:0] sram_dq_oe,
    input  wire [35:0] sram_dq_i,
    output wire [3:0]  sram_bw_n,
    output wire        sram_we_n,
    output wire        sram_ce_n,
    output wire        sram_oe_n,
    output wire        sram_adv_ld_n,
    output wire        sram_cke_n,
    output wire        sram_zz,

    // register bus, word offset inside the partition
    input  wire        bus_req,
    input  wire        bus_we,
    input  wire [11:0] bus_addr,
    input  wire [31:0] bus_wdata,
    output reg         bus_ack,
    output reg  [31:0] bus_rdata
);

    // domain resets
    // every unit takes its own registered copy, two stages from the domain's synchronizer; the SRAM
    // controller and the transmit port make their own
    wire core_rst, rst_line_a, rst_line_b, rst_arbiter, rst_decoder, rst_cache, rst_spill, rst_tx_core;

    reset_copy core_copy     (.clk(clk_core), .rst_in(core_rst_in), .rst(core_rst));
    reset_copy line_a_copy   (.clk(clk_core), .rst_in(core_rst_in), .rst(rst_line_a));
    reset_copy line_b_copy   (.clk(clk_core), .rst_in(core_rst_in), .rst(rst_line_b));
    reset_copy arbiter_copy  (.clk(clk_core), .rst_in(core_rst_in), .rst(rst_arbiter));
    reset_copy decoder_copy  (.clk(clk_core), .rst_in(core_rst_in), .rst(rst_decoder));
    reset_copy cache_copy    (.clk(clk_core), .rst_in(core_rst_in), .rst(rst_cache));
    reset_copy spill_copy    (.clk(clk_core), .rst_in(core_rst_in), .rst(rst_spill));
    reset_copy tx_core_copy  (.clk(clk_core), .rst_in(core_rst_in), .rst(rst_tx_core));

    // register decode
    // each unit gets its own copy of the request, loaded only when the unit is addressed, so the
    // copies cannot merge, and each copy is placed with its unit by its block name (port[n])
    reg        reg_req_q;
    reg        reg_valid_q;
    reg [2:0]  reg_block_q;
    reg        reg_pending;
    reg        reg_valid_pending;
    reg [2:0]  reg_block_pending;
    wire [7:0]  unit_req;
    wire [7:0]  unit_we;
    wire [47:0] unit_offset;
    // the book block takes only the low half of its write data
    /* verilator lint_off UNUSEDSIGNAL */
    wire [255:0] unit_wdata;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk_core) begin
        reg_req_q <= bus_req && !core_rst;
        if (bus_req) begin
            reg_block_q <= bus_addr[8:6];
            reg_valid_q <= (bus_addr[11:9] == 3'd0);
        end
    end

    genvar block;
    generate
        for (block = 0; block < 8; block = block + 1) begin : port
            reg        req;
            reg        we;
            reg [5:0]  offset;
            reg [31:0] wdata;

            always @(posedge clk_core) begin
                req <= bus_req && !core_rst && bus_addr[11:9] == 3'd0 && bus_addr[8:6] == block;
                if (bus_req && bus_addr[8:6] == block) begin
                    we <= bus_we;
                    offset <= bus_addr[5:0];
                    wdata <= bus_wdata;
                end
            end

            assign unit_req[block] = req;
            assign unit_we[block] = we;
            assign unit_offset[6*block +: 6] = offset;
            assign unit_wdata[32*block +: 32] = wdata;
        end
    endgenerate

    wire [31:0] rdata_rx_a, rdata_rx_b, rdata_arbiter, rdata_decoder;
    wire [31:0] rdata_cache, rdata_spill, rdata_tx;
    reg  [31:0] rdata_book;

    // The book block answers a cycle later than the other blocks, because its
    // read selects one of 20 words in two registered steps.
    wire reg_book = reg_valid_pending && reg_block_pending == 3'd7;
    reg  book_pending;

    always @(posedge clk_core) begin
        if (core_rst) begin
            reg_pending <= 1'b0;
            book_pending <= 1'b0;
            bus_ack <= 1'b0;
        end else begin
            reg_pending <= reg_req_q;
            book_pending <= reg_pending && reg_book;
            bus_ack <= (reg_pending && !reg_book) || book_pending;
        end
        if (reg_req_q) begin
            reg_valid_pending <= reg_valid_q;
            reg_block_pending <= reg_block_q;
        end

        // an offset above the eight blocks raises no unit request and reads as zero,
        // which is loaded through the register's synchronous reset to stay off the mux
        if (book_pending)
            bus_rdata <= rdata_book;
        else if (reg_pending && !reg_book)
            if (!reg_valid_pending)
                bus_rdata <= 32'd0;
            else
                case (reg_block_pending)
                    3'd0: bus_rdata <= rdata_rx_a;
                    3'd1: bus_rdata <= rdata_rx_b;
                    3'd2: bus_rdata <= rdata_arbiter;
                    3'd3: bus_rdata <= rdata_decoder;
                    3'd4: bus_rdata <= rdata_cache;
                    3'd5: bus_rdata <= rdata_spill;
                    default: bus_rdata <= rdata_tx;
                endcase
    end

    // receive lines
    wire         a_valid, a_ready, b_valid, b_ready;
    wire [255:0] a_data, b_data;
    wire [31:0]  a_time, b_time;

    rx_line #(
        .DEFAULT_DST_MAC(48'h02_4B_4F_42_00_00 | (PARTITION << 8)),
        .DEFAULT_DST_IP(32'h0A_00_00_01 | (PARTITION << 8)),
        .DEFAULT_DST_PORT(PARTITION ? 16'd30002 : 16'd30000)
    ) line_a (
        .rx_clk(rx_clk[0]),
        .rx_rst(rx_rst[0]),
        .rgmii_rxd(rgmii_rxd[3:0]),
        .rgmii_rx_ctl(rgmii_rx_ctl[0]),
        .time_gray(time_gray),
        .clk_core(clk_core),
        .core_rst(rst_line_a),
        .msg_valid(a_valid),
        .msg_ready(a_ready),
        .msg_data(a_data),
        .msg_time(a_time),
        .line_up(line_up[0]),
        .reg_req(unit_req[0]),
        .reg_we(unit_we[0]),
        .reg_addr(unit_offset[0 +: 6]),
        .reg_wdata(unit_wdata[0 +: 32]),
        .reg_rdata(rdata_rx_a)
    );

    rx_line #(
        .DEFAULT_DST_MAC(48'h02_4B_4F_42_00_01 | (PARTITION << 8)),
        .DEFAULT_DST_IP(32'h0A_00_00_02 | (PARTITION << 8)),
        .DEFAULT_DST_PORT(PARTITION ? 16'd30003 : 16'd30001)
    ) line_b (
        .rx_clk(rx_clk[1]),
        .rx_rst(rx_rst[1]),
        .rgmii_rxd(rgmii_rxd[7:4]),
        .rgmii_rx_ctl(rgmii_rx_ctl[1]),
        .time_gray(time_gray),
        .clk_core(clk_core),
        .core_rst(rst_line_b),
        .msg_valid(b_valid),
        .msg_ready(b_ready),
        .msg_data(b_data),
        .msg_time(b_time),
        .line_up(line_up[1]),
        .reg_req(unit_req[1]),
        .reg_we(unit_we[1]),
        .reg_addr(unit_offset[6 +: 6]),
        .reg_wdata(unit_wdata[32 +: 32]),
        .reg_rdata(rdata_rx_b)
    );

    // arbitration and decode
    wire         fwd_valid, fwd_ready;
    wire [255:0] fwd_data;
    wire [31:0]  fwd_time;
    wire [15:0]  fwd_epoch;
    wire [15:0]  epoch;

    arbiter arbiter (
        .clk_core(clk_core),
        .core_rst(rst_arbiter),
        .a_valid(a_valid),
        .a_ready(a_ready),
        .a_data(a_data),
        .a_time(a_time),
        .a_up_line(line_up[0]),
        .b_valid(b_valid),
        .b_ready(b_ready),
        .b_data(b_data),
        .b_time(b_time),
        .b_up_line(line_up[1]),
        .fwd_valid(fwd_valid),
        .fwd_ready(fwd_ready),
        .fwd_data(fwd_data),
        .fwd_time(fwd_time),
        .fwd_epoch(fwd_epoch),
        .epoch(epoch),
        .reg_req(unit_req[2]),
        .reg_we(unit_we[2]),
        .reg_addr(unit_offset[12 +: 6]),
        .reg_wdata(unit_wdata[64 +: 32]),
        .reg_rdata(rdata_arbiter)
    );

    wire             op_valid, op_ready;
    wire [`OP_W-1:0] op_data;

    decoder decoder (
        .clk_core(clk_core),
        .core_rst(rst_decoder),
        .fwd_valid(fwd_valid),
        .fwd_ready(fwd_ready),
        .fwd_data(fwd_data),
        .fwd_time(fwd_time),
        .fwd_epoch(fwd_epoch),
        .op_valid(op_valid),
        .op_ready(op_ready),
        .op_data(op_data),
        .reg_req(unit_req[3]),
        .reg_we(unit_we[3]),
        .reg_addr(unit_offset[18 +: 6]),
        .reg_wdata(unit_wdata[96 +: 32]),
        .reg_rdata(rdata_decoder)
    );

    // book buffer registers
    wire         book_busy, book_done, book_stale;
    wire [575:0] book_record;
    wire [29:0]  book_clock;
    reg          book_req;
    reg  [15:0]  book_series;
    reg          book_ready;

    always @(posedge clk_core) begin
        if (core_rst) begin
            book_req <= 1'b0;
            book_ready <= 1'b0;
            book_series <= 16'd0;
        end else begin
            book_req <= 1'b0;
            if (unit_req[7] && unit_we[7] && unit_offset[47:42] == 6'h00 && !book_busy && !book_req) begin
                book_req <= 1'b1;
                book_series <= unit_wdata[224 +: 16];
                book_ready <= 1'b0;
            end
            if (book_done)
                book_ready <= 1'b1;
        end
    end

    wire [63:0] book_spare;
    genvar word;
    generate
        for (word = 0; word < 16; word = word + 1) begin : g_spare
            assign book_spare[4*word +: 4] = book_record[36*word + 32 +: 4];
        end
    endgenerate

    // book read, four candidate words by the offset's low bits, then the answer
    reg  [31:0] book_other;
    reg         book_word;
    reg         book_listed;
    reg  [1:0]  book_word_high;
    reg         book_step;

    genvar quarter;
    generate
        for (quarter = 0; quarter < 4; quarter = quarter + 1) begin : g_book_quarter
            reg [31:0] candidate;

            always @(posedge clk_core)
                if (unit_req[7])
                    case (unit_offset[43:42])
                        2'd0: candidate <= book_record[36*(4*quarter) +: 32];
                        2'd1: candidate <= book_record[36*(4*quarter + 1) +: 32];
                        2'd2: candidate <= book_record[36*(4*quarter + 2) +: 32];
                        default: candidate <= book_record[36*(4*quarter + 3) +: 32];
                    endcase
        end
    endgenerate

    always @(posedge clk_core) begin
        book_step <= unit_req[7];
        if (unit_req[7]) begin
            case (unit_offset[44:42])
                3'd0: book_other <= {16'd0, book_series};
                3'd1: book_other <= {29'd0, book_stale && book_ready, book_ready, book_busy || book_req};
                3'd2: book_other <= book_spare[31:0];
                3'd3: book_other <= book_spare[63:32];
                3'd4: book_other <= {2'd0, book_clock};
                default: book_other <= 32'd0;
            endcase
            book_word <= unit_offset[47:46] == 2'b01;
            book_listed <= unit_offset[47:45] == 3'd0;
            book_word_high <= unit_offset[45:44];
        end

        if (book_step)
            if (book_word)
                case (book_word_high)
                    2'd0: rdata_book <= g_book_quarter[0].candidate;
                    2'd1: rdata_book <= g_book_quarter[1].candidate;
                    2'd2: rdata_book <= g_book_quarter[2].candidate;
                    default: rdata_book <= g_book_quarter[3].candidate;
                endcase
            else
                rdata_book <= book_listed ? book_other : 32'd0;
    end

    // directory, cache and spill
    wire         miss_valid, miss_ready, miss_victim_dirty;
    wire [2:0]   miss_mshr;
    wire [15:0]  miss_series, miss_victim_series;
    wire [575:0] miss_victim_record;
    wire [1:0]   miss_victim_note;
    wire         fill_valid, fill_ready, fill_current;
    wire [2:0]   fill_mshr;
    wire [575:0] fill_record;
    wire [1:0]   era;
    wire             delta_valid, delta_ready;
    wire [`DL_W-1:0] delta_data;

    cache_unit cache (
        .clk(clk_core),
        .rst(rst_cache),
        .time_bit12(time_now[12]),
        .era(era),
        .op_valid(op_valid),
        .op_ready(op_ready),
        .op_data(op_data),
        .book_req(book_req),
        .book_series(book_series),
        .epoch(epoch),
        .book_busy(book_busy),
        .book_done(book_done),
        .book_record(book_record),
        .book_stale(book_stale),
        .book_clock(book_clock),
        .miss_valid(miss_valid),
        .miss_ready(miss_ready),
        .miss_mshr(miss_mshr),
        .miss_series(miss_series),
        .miss_victim_dirty(miss_victim_dirty),
        .miss_victim_series(miss_victim_series),
        .miss_victim_record(miss_victim_record),
        .miss_victim_note(miss_victim_note),
        .fill_valid(fill_valid),
        .fill_ready(fill_ready),
        .fill_mshr(fill_mshr),
        .fill_record(fill_record),
        .fill_current(fill_current),
        .delta_valid(delta_valid),
        .delta_ready(delta_ready),
        .delta_data(delta_data),
        .reg_req(unit_req[4]),
        .reg_we(unit_we[4]),
        .reg_addr(unit_offset[24 +: 6]),
        .reg_wdata(unit_wdata[128 +: 32]),
        .reg_rdata(rdata_cache)
    );

    spill_unit spill (
        .clk_core(clk_core),
        .core_rst(rst_spill),
        .clk_sram(clk_sram),
        .sram_rst(sram_rst_in),
        .clk_sram_rd(clk_sram_rd),
        .era(era),
        .miss_valid(miss_valid),
        .miss_ready(miss_ready),
        .miss_mshr(miss_mshr),
        .miss_series(miss_series),
        .miss_victim_dirty(miss_victim_dirty),
        .miss_victim_series(miss_victim_series),
        .miss_victim_record(miss_victim_record),
        .miss_victim_note(miss_victim_note),
        .fill_valid(fill_valid),
        .fill_ready(fill_ready),
        .fill_mshr(fill_mshr),
        .fill_record(fill_record),
        .fill_current(fill_current),
        .sram_clk(sram_clk),
        .sram_a(sram_a),
        .sram_dq_o(sram_dq_o),
        .sram_dq_oe(sram_dq_oe),
        .sram_dq_i(sram_dq_i),
        .sram_bw_n(sram_bw_n),
        .sram_we_n(sram_we_n),
        .sram_ce_n(sram_ce_n),
        .sram_oe_n(sram_oe_n),
        .sram_adv_ld_n(sram_adv_ld_n),
        .sram_cke_n(sram_cke_n),
        .sram_zz(sram_zz),
        .reg_req(unit_req[5]),
        .reg_we(unit_we[5]),
        .reg_addr(unit_offset[30 +: 6]),
        .reg_wdata(unit_wdata[160 +: 32]),
        .reg_rdata(rdata_spill)
    );

    // consumer port
    tx_port #(.PARTITION(PARTITION)) tx (
        .clk_core(clk_core),
        .core_rst(rst_tx_core),
        .delta_valid(delta_valid),
        .delta_ready(delta_ready),
        .delta_data(delta_data),
        .epoch(epoch),
        .clk_tx(clk_tx),
        .tx_rst(tx_rst_in),
        .time_now(time_now),
        .rgmii_txc(rgmii_txc),
        .rgmii_txd(rgmii_txd),
        .rgmii_tx_ctl(rgmii_tx_ctl),
        .reg_req(unit_req[6]),
        .reg_we(unit_we[6]),
        .reg_addr(unit_offset[36 +: 6]),
        .reg_wdata(unit_wdata[192 +: 32]),
        .reg_rdata(rdata_tx)
    );

endmodule
