module spill_sram #(
    parameter READ_DATA_ADDR_W = 4,
    parameter WRITE_DATA_ADDR_W = 5
) (
    input  wire        clk_core,
    input  wire        core_rst,
    input  wire        clk_sram,
    input  wire        sram_rst_in,
    input  wire        clk_sram_rd,

    output wire        sram_down,

    input  wire        read_cmd_valid,
    output wire        read_cmd_ready,
    input  wire [21:0] read_cmd,
    input  wire        write_cmd_valid,
    output wire        write_cmd_ready,
    input  wire [21:0] write_cmd,
    input  wire        write_data_valid,
    output wire        write_data_ready,
    input  wire [35:0] write_data,
    output wire        read_data_valid,
    input  wire        read_data_ready,
    output wire [77:0] read_data,
    output wire        write_done_valid,
    input  wire        write_done_ready,
    output wire [5:0]  write_done_tag,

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
    output wire        sram_zz
);

    // local copy of the SRAM reset, inside the controller's own placement box
    wire sram_rst;
    reset_copy sram_copy (.clk(clk_sram), .rst_in(sram_rst_in), .rst(sram_rst));

    // reset crossings
    // sram_down is two stages longer than the clear inside cdc_fifo, so the core sees
    // the SRAM reset for at least as long as the FIFOs are held empty
    // The engine is not reset with the SRAM, so sram_down and the FIFOs' core sides take
    // the reset at a core edge, and every register of the engine sees it at the same edge.
    reset_sync #(.STAGES(5), .SYNC_ASSERT(1)) sram_reset_core (.clk(clk_core), .rst_async(sram_rst), .rst(sram_down));

    wire core_reset_sram;
    reset_sync core_reset_to_sram (.clk(clk_sram), .rst_async(core_rst), .rst(core_reset_sram));

    // a core reset abandons any burst whose data went with the cleared FIFOs
    // Registered, so that the controller's reset fans out from one flip-flop. The
    // controller enters reset a cycle after the FIFOs' read sides. It leaves a cycle
    // after them from a core reset and two cycles before them from an SRAM reset, whose
    // FIFO clear passes three more stages. Either way the FIFOs are empty and not ready.
    reg  controller_rst = 1'b1;
    wire controller_rst_next = sram_rst || core_reset_sram;

    /* verilator lint_off SYNCASYNCNET */
    always @(posedge clk_sram)
        controller_rst <= controller_rst_next;
    /* verilator lint_on SYNCASYNCNET */

    // core to SRAM
    wire [2:0]  unused_read_cmd_level, unused_write_cmd_level;
    wire [WRITE_DATA_ADDR_W:0] unused_write_data_level;
    wire        sram_read_cmd_valid, sram_read_cmd_ready;
    wire [21:0] sram_read_cmd;
    wire        sram_write_cmd_valid, sram_write_cmd_ready;
    wire [21:0] sram_write_cmd;
    wire        sram_write_data_valid, sram_write_data_ready;
    wire [35:0] sram_write_data;

    cdc_fifo #(.WIDTH(22), .ADDR_W(2), .WR_SYNC_CLEAR(1)) read_cmd_fifo (
        .wr_clk(clk_core), .wr_rst(core_rst),
        .wr_valid(read_cmd_valid), .wr_ready(read_cmd_ready), .wr_data(read_cmd), .wr_level(unused_read_cmd_level),
        .rd_clk(clk_sram), .rd_rst(sram_rst),
        .rd_valid(sram_read_cmd_valid), .rd_ready(sram_read_cmd_ready), .rd_data(sram_read_cmd)
    );

    cdc_fifo #(.WIDTH(22), .ADDR_W(2), .WR_SYNC_CLEAR(1)) write_cmd_fifo (
        .wr_clk(clk_core), .wr_rst(core_rst),
        .wr_valid(write_cmd_valid), .wr_ready(write_cmd_ready), .wr_data(write_cmd), .wr_level(unused_write_cmd_level),
        .rd_clk(clk_sram), .rd_rst(sram_rst),
        .rd_valid(sram_write_cmd_valid), .rd_ready(sram_write_cmd_ready), .rd_data(sram_write_cmd)
    );

    cdc_fifo #(.WIDTH(36), .ADDR_W(WRITE_DATA_ADDR_W), .WR_SYNC_CLEAR(1)) write_data_fifo (
        .wr_clk(clk_core), .wr_rst(core_rst),
        .wr_valid(write_data_valid), .wr_ready(write_data_ready), .wr_data(write_data), .wr_level(unused_write_data_level),
        .rd_clk(clk_sram), .rd_rst(sram_rst),
        .rd_valid(sram_write_data_valid), .rd_ready(sram_write_data_ready), .rd_data(sram_write_data)
    );

    // SRAM to core
    wire        sram_read_valid;
    wire [5:0]  sram_read_tag;
    wire [35:0] sram_read_word;
    wire        sram_write_done;
    wire [5:0]  sram_write_done_tag;
    wire [3:0]  sram_done_level;
    wire        unused_read_data_ready, unused_write_done_ready;
    wire [READ_DATA_ADDR_W:0] unused_read_data_level;

    // words go to the core in pairs, so the core keeps pace with a burst
    reg        pair_half = 1'b0;
    reg [35:0] pair_low = 36'd0;
    always @(posedge clk_sram) begin
        if (controller_rst)
            pair_half <= 1'b0;
        else if (sram_read_valid)
            pair_half <= !pair_half;
        if (sram_read_valid && !pair_half)
            pair_low <= sram_read_word;
    end

    // the core only issues a read when this FIFO has room for all of its words
    cdc_fifo #(.WIDTH(78), .ADDR_W(READ_DATA_ADDR_W), .RD_SYNC_CLEAR(1)) read_data_fifo (
        .wr_clk(clk_sram), .wr_rst(sram_rst),
        .wr_valid(sram_read_valid && pair_half), .wr_ready(unused_read_data_ready),
        .wr_data({sram_read_tag, sram_read_word, pair_low}), .wr_level(unused_read_data_level),
        .rd_clk(clk_core), .rd_rst(core_rst),
        .rd_valid(read_data_valid), .rd_ready(read_data_ready), .rd_data(read_data)
    );

    cdc_fifo #(.WIDTH(6), .ADDR_W(3), .RD_SYNC_CLEAR(1)) write_done_fifo (
        .wr_clk(clk_sram), .wr_rst(sram_rst),
        .wr_valid(sram_write_done), .wr_ready(unused_write_done_ready), .wr_data(sram_write_done_tag),
        .wr_level(sram_done_level),
        .rd_clk(clk_core), .rd_rst(core_rst),
        .rd_valid(write_done_valid), .rd_ready(write_done_ready), .rd_data(write_done_tag)
    );

    // controller and pads
    wire        access_valid, access_write, access_last;
    wire [5:0]  access_tag;
    wire [19:0] access_address;
    wire [35:0] access_data;

    spill_sram_ctrl #(.DONE_ADDR_W(3)) controller (
        .clk(clk_sram), .rst(controller_rst), .rst_next(controller_rst_next),
        .read_cmd_valid(sram_read_cmd_valid), .read_cmd_ready(sram_read_cmd_ready), .read_cmd(sram_read_cmd),
        .write_cmd_valid(sram_write_cmd_valid), .write_cmd_ready(sram_write_cmd_ready), .write_cmd(sram_write_cmd),
        .write_data_valid(sram_write_data_valid), .write_data_ready(sram_write_data_ready),
        .write_data(sram_write_data), .done_level(sram_done_level),
        .access_valid(access_valid), .access_write(access_write), .access_last(access_last),
        .access_tag(access_tag), .access_address(access_address), .access_data(access_data)
    );

    spill_sram_phy phy (
        .clk_sram(clk_sram), .rst(controller_rst), .clk_sram_rd(clk_sram_rd),
        .access_valid(access_valid), .access_write(access_write), .access_last(access_last),
        .access_tag(access_tag), .access_address(access_address), .access_data(access_data),
        .read_valid(sram_read_valid), .read_tag(sram_read_tag), .read_word(sram_read_word),
        .write_done(sram_write_done), .write_done_tag(sram_write_done_tag),
        .sram_clk(sram_clk), .sram_a(sram_a), .sram_dq_o(sram_dq_o), .sram_dq_oe(sram_dq_oe),
        .sram_dq_i(sram_dq_i), .sram_bw_n(sram_bw_n), .sram_we_n(sram_we_n), .sram_ce_n(sram_ce_n),
        .sram_oe_n(sram_oe_n), .sram_adv_ld_n(sram_adv_ld_n), .sram_cke_n(sram_cke_n), .sram_zz(sram_zz)
    );

endmodule
