module \$__PDPW16KD_ (...);

parameter INIT = 0;
parameter OPTION_RESETMODE = "SYNC";

parameter PORT_R_WIDTH = 36;
parameter PORT_R_CLK_POL = 1;

input PORT_R_CLK;
input PORT_R_CLK_EN;
input PORT_R_RD_SRST;
input PORT_R_RD_ARST;
input [13:0] PORT_R_ADDR;
output [PORT_R_WIDTH-1:0] PORT_R_RD_DATA;

parameter PORT_W_WIDTH = 36;
parameter PORT_W_WR_EN_WIDTH = 4;
parameter PORT_W_CLK_POL = 1;

input PORT_W_CLK;
input PORT_W_CLK_EN;
input [13:0] PORT_W_ADDR;
input [PORT_W_WR_EN_WIDTH-1:0] PORT_W_WR_EN;
input [PORT_W_WIDTH-1:0] PORT_W_WR_DATA;

// Other widths and initialized memories fall through to Yosys's own map, which
// scripts/check_bram.py rejects.
wire _TECHMAP_FAIL_ = PORT_R_WIDTH != 36 || PORT_W_WIDTH != 36 || |INIT;

// read bits 17:0 on DOB, the exchanged order
wire [35:0] write_data = PORT_W_WR_DATA;
wire [35:0] block_out;
wire [35:0] read_data = {block_out[17:0], block_out[35:18]};

assign PORT_R_RD_DATA = read_data;

// scripts/check_bram.py finds the words of each block by these names
wire [35:0] \_TECHMAP_REPLACE_.read_data = read_data;
wire [35:0] \_TECHMAP_REPLACE_.write_data = write_data;

DP16KD #(
	.DATA_WIDTH_A(36),
	.DATA_WIDTH_B(36),
	.REGMODE_A("NOREG"),
	.REGMODE_B("NOREG"),
	.RESETMODE(OPTION_RESETMODE),
	.ASYNC_RESET_RELEASE(OPTION_RESETMODE),
	.CSDECODE_A("0b000"),
	.CSDECODE_B("0b000"),
	.CLKAMUX(PORT_W_CLK_POL ? "CLKA" : "INV"),
	.CLKBMUX(PORT_R_CLK_POL ? "CLKB" : "INV"),
	.GSR("AUTO")
) _TECHMAP_REPLACE_ (
	.CLKA(PORT_W_CLK), .CEA(PORT_W_CLK_EN), .OCEA(1'b0), .WEA(1'b1), .RSTA(1'b0),
	.CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
	.ADA0(PORT_W_WR_EN[0]), .ADA1(PORT_W_WR_EN[1]), .ADA2(PORT_W_WR_EN[2]), .ADA3(PORT_W_WR_EN[3]),
	.ADA4(PORT_W_ADDR[4]), .ADA5(PORT_W_ADDR[5]), .ADA6(PORT_W_ADDR[6]), .ADA7(PORT_W_ADDR[7]),
	.ADA8(PORT_W_ADDR[8]), .ADA9(PORT_W_ADDR[9]), .ADA10(PORT_W_ADDR[10]), .ADA11(PORT_W_ADDR[11]),
	.ADA12(PORT_W_ADDR[12]), .ADA13(PORT_W_ADDR[13]),
	.DIA0(write_data[0]), .DIA1(write_data[1]), .DIA2(write_data[2]), .DIA3(write_data[3]),
	.DIA4(write_data[4]), .DIA5(write_data[5]), .DIA6(write_data[6]), .DIA7(write_data[7]),
	.DIA8(write_data[8]), .DIA9(write_data[9]), .DIA10(write_data[10]), .DIA11(write_data[11]),
	.DIA12(write_data[12]), .DIA13(write_data[13]), .DIA14(write_data[14]), .DIA15(write_data[15]),
	.DIA16(write_data[16]), .DIA17(write_data[17]),
	.DIB0(write_data[18]), .DIB1(write_data[19]), .DIB2(write_data[20]), .DIB3(write_data[21]),
	.DIB4(write_data[22]), .DIB5(write_data[23]), .DIB6(write_data[24]), .DIB7(write_data[25]),
	.DIB8(write_data[26]), .DIB9(write_data[27]), .DIB10(write_data[28]), .DIB11(write_data[29]),
	.DIB12(write_data[30]), .DIB13(write_data[31]), .DIB14(write_data[32]), .DIB15(write_data[33]),
	.DIB16(write_data[34]), .DIB17(write_data[35]),

	.CLKB(PORT_R_CLK), .CEB(PORT_R_CLK_EN), .OCEB(1'b1), .WEB(1'b0),
	.RSTB(OPTION_RESETMODE == "SYNC" ? PORT_R_RD_SRST : PORT_R_RD_ARST),
	.CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
	.ADB0(PORT_R_ADDR[0]), .ADB1(PORT_R_ADDR[1]), .ADB2(PORT_R_ADDR[2]), .ADB3(PORT_R_ADDR[3]),
	.ADB4(PORT_R_ADDR[4]), .ADB5(PORT_R_ADDR[5]), .ADB6(PORT_R_ADDR[6]), .ADB7(PORT_R_ADDR[7]),
	.ADB8(PORT_R_ADDR[8]), .ADB9(PORT_R_ADDR[9]), .ADB10(PORT_R_ADDR[10]), .ADB11(PORT_R_ADDR[11]),
	.ADB12(PORT_R_ADDR[12]), .ADB13(PORT_R_ADDR[13]),
	.DOA0(block_out[0]), .DOA1(block_out[1]), .DOA2(block_out[2]), .DOA3(block_out[3]),
	.DOA4(block_out[4]), .DOA5(block_out[5]), .DOA6(block_out[6]), .DOA7(block_out[7]),
	.DOA8(block_out[8]), .DOA9(block_out[9]), .DOA10(block_out[10]), .DOA11(block_out[11]),
	.DOA12(block_out[12]), .DOA13(block_out[13]), .DOA14(block_out[14]), .DOA15(block_out[15]),
	.DOA16(block_out[16]), .DOA17(block_out[17]),
	.DOB0(block_out[18]), .DOB1(block_out[19]), .DOB2(block_out[20]), .DOB3(block_out[21]),
	.DOB4(block_out[22]), .DOB5(block_out[23]), .DOB6(block_out[24]), .DOB7(block_out[25]),
	.DOB8(block_out[26]), .DOB9(block_out[27]), .DOB10(block_out[28]), .DOB11(block_out[29]),
	.DOB12(block_out[30]), .DOB13(block_out[31]), .DOB14(block_out[32]), .DOB15(block_out[33]),
	.DOB16(block_out[34]), .DOB17(block_out[35])
);

endmodule
