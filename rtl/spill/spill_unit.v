module spill_unit (
    input  wire         clk_core,
    input  wire         core_rst,
    input  wire         clk_sram,
    input  wire         sram_rst,
    input  wire         clk_sram_rd,
    input  wire [1:0]   era,

    input  wire         miss_valid,
    output wire         miss_ready,
    input  wire [2:0]   miss_mshr,
    input  wire [15:0]  miss_series,
    input  wire         miss_victim_dirty,
    input  wire [15:0]  miss_victim_series,
    input  wire [575:0] miss_victim_record,
    input  wire [1:0]   miss_victim_note,

    output wire         fill_valid,
    input  wire         fill_ready,
    output wire [2:0]   fill_mshr,
    output wire [575:0] fill_record,
    output wire         fill_current,

    output wire         sram_clk,
    output wire [19:0]  sram_a,
    output wire [35:0]  sram_dq_o,
    output wire [35:0]  sram_dq_oe,
    input  wire [35:0]  sram_dq_i,
    output wire [3:0]   sram_bw_n,
    output wire         sram_we_n,
    output wire         sram_ce_n,
    output wire         sram_oe_n,
    output wire         sram_adv_ld_n,
    output wire         sram_cke_n,
    output wire         sram_zz,

    input  wire         reg_req,
    input  wire         reg_we,
    input  wire [5:0]   reg_addr,
    input  wire [31:0]  reg_wdata,
    output wire [31:0]  reg_rdata
);

    wire        sram_down;
    wire        read_cmd_valid, read_cmd_ready;
    wire [21:0] read_cmd;
    wire        write_cmd_valid, write_cmd_ready;
    wire [21:0] write_cmd;
    wire        write_data_valid, write_data_ready;
    wire [35:0] write_data;
    wire        read_data_valid, read_data_ready;
    wire [77:0] read_data;
    wire        write_done_valid, write_done_ready;
    wire [5:0]  write_done_tag;

    spill_engine engine (
        .clk(clk_core), .rst(core_rst), .era(era),
        .miss_valid(miss_valid), .miss_ready(miss_ready), .miss_mshr(miss_mshr), .miss_series(miss_series),
        .miss_victim_dirty(miss_victim_dirty), .miss_victim_series(miss_victim_series),
        .miss_victim_record(miss_victim_record), .miss_victim_note(miss_victim_note),
        .fill_valid(fill_valid), .fill_ready(fill_ready), .fill_mshr(fill_mshr), .fill_record(fill_record),
        .fill_current(fill_current),
        .sram_down(sram_down),
        .read_cmd_valid(read_cmd_valid), .read_cmd_ready(read_cmd_ready), .read_cmd(read_cmd),
        .write_cmd_valid(write_cmd_valid), .write_cmd_ready(write_cmd_ready), .write_cmd(write_cmd),
        .write_data_valid(write_data_valid), .write_data_ready(write_data_ready), .write_data(write_data),
        .read_data_valid(read_data_valid), .read_data_ready(read_data_ready), .read_data(read_data),
        .write_done_valid(write_done_valid), .write_done_ready(write_done_ready), .write_done_tag(write_done_tag),
        .reg_req(reg_req), .reg_we(reg_we), .reg_addr(reg_addr), .reg_wdata(reg_wdata), .reg_rdata(reg_rdata)
    );

    spill_sram sram (
        .clk_core(clk_core), .core_rst(core_rst), .clk_sram(clk_sram), .sram_rst_in(sram_rst),
        .clk_sram_rd(clk_sram_rd), .sram_down(sram_down),
        .read_cmd_valid(read_cmd_valid), .read_cmd_ready(read_cmd_ready), .read_cmd(read_cmd),
        .write_cmd_valid(write_cmd_valid), .write_cmd_ready(write_cmd_ready), .write_cmd(write_cmd),
        .write_data_valid(write_data_valid), .write_data_ready(write_data_ready), .write_data(write_data),
        .read_data_valid(read_data_valid), .read_data_ready(read_data_ready), .read_data(read_data),
        .write_done_valid(write_done_valid), .write_done_ready(write_done_ready), .write_done_tag(write_done_tag),
        .sram_clk(sram_clk), .sram_a(sram_a), .sram_dq_o(sram_dq_o), .sram_dq_oe(sram_dq_oe),
        .sram_dq_i(sram_dq_i), .sram_bw_n(sram_bw_n), .sram_we_n(sram_we_n), .sram_ce_n(sram_ce_n),
        .sram_oe_n(sram_oe_n), .sram_adv_ld_n(sram_adv_ld_n), .sram_cke_n(sram_cke_n), .sram_zz(sram_zz)
    );

endmodule
