`timescale 1ps/1ps

module DP16KD #(
    parameter DATA_WIDTH_A = 18,
    parameter DATA_WIDTH_B = 18,
    parameter REGMODE_A = "NOREG",
    parameter REGMODE_B = "NOREG",
    parameter RESETMODE = "SYNC",
    parameter ASYNC_RESET_RELEASE = "SYNC",
    parameter CSDECODE_A = "0b000",
    parameter CSDECODE_B = "0b000",
    parameter WRITEMODE_A = "NORMAL",
    parameter WRITEMODE_B = "NORMAL",
    parameter CLKAMUX = "CLKA",
    parameter CLKBMUX = "CLKB",
    parameter GSR = "ENABLED",
    parameter INIT_DATA = "STATIC",
    parameter INITVAL_00 = 320'h0,
    parameter INITVAL_01 = 320'h0,
    parameter INITVAL_02 = 320'h0,
    parameter INITVAL_03 = 320'h0,
    parameter INITVAL_04 = 320'h0,
    parameter INITVAL_05 = 320'h0,
    parameter INITVAL_06 = 320'h0,
    parameter INITVAL_07 = 320'h0,
    parameter INITVAL_08 = 320'h0,
    parameter INITVAL_09 = 320'h0,
    parameter INITVAL_0A = 320'h0,
    parameter INITVAL_0B = 320'h0,
    parameter INITVAL_0C = 320'h0,
    parameter INITVAL_0D = 320'h0,
    parameter INITVAL_0E = 320'h0,
    parameter INITVAL_0F = 320'h0,
    parameter INITVAL_10 = 320'h0,
    parameter INITVAL_11 = 320'h0,
    parameter INITVAL_12 = 320'h0,
    parameter INITVAL_13 = 320'h0,
    parameter INITVAL_14 = 320'h0,
    parameter INITVAL_15 = 320'h0,
    parameter INITVAL_16 = 320'h0,
    parameter INITVAL_17 = 320'h0,
    parameter INITVAL_18 = 320'h0,
    parameter INITVAL_19 = 320'h0,
    parameter INITVAL_1A = 320'h0,
    parameter INITVAL_1B = 320'h0,
    parameter INITVAL_1C = 320'h0,
    parameter INITVAL_1D = 320'h0,
    parameter INITVAL_1E = 320'h0,
    parameter INITVAL_1F = 320'h0,
    parameter INITVAL_20 = 320'h0,
    parameter INITVAL_21 = 320'h0,
    parameter INITVAL_22 = 320'h0,
    parameter INITVAL_23 = 320'h0,
    parameter INITVAL_24 = 320'h0,
    parameter INITVAL_25 = 320'h0,
    parameter INITVAL_26 = 320'h0,
    parameter INITVAL_27 = 320'h0,
    parameter INITVAL_28 = 320'h0,
    parameter INITVAL_29 = 320'h0,
    parameter INITVAL_2A = 320'h0,
    parameter INITVAL_2B = 320'h0,
    parameter INITVAL_2C = 320'h0,
    parameter INITVAL_2D = 320'h0,
    parameter INITVAL_2E = 320'h0,
    parameter INITVAL_2F = 320'h0,
    parameter INITVAL_30 = 320'h0,
    parameter INITVAL_31 = 320'h0,
    parameter INITVAL_32 = 320'h0,
    parameter INITVAL_33 = 320'h0,
    parameter INITVAL_34 = 320'h0,
    parameter INITVAL_35 = 320'h0,
    parameter INITVAL_36 = 320'h0,
    parameter INITVAL_37 = 320'h0,
    parameter INITVAL_38 = 320'h0,
    parameter INITVAL_39 = 320'h0,
    parameter INITVAL_3A = 320'h0,
    parameter INITVAL_3B = 320'h0,
    parameter INITVAL_3C = 320'h0,
    parameter INITVAL_3D = 320'h0,
    parameter INITVAL_3E = 320'h0,
    parameter INITVAL_3F = 320'h0,
    parameter UNUSED = 0
) (
    input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
    input  wire DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  wire CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
    output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
    output wire DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
    input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
    input  wire DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  wire CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
    output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
    output wire DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

    reg [17:0] words [0:1023];

    integer i;

    task load_init(input integer slice, input [319:0] value);
        integer j;
        begin
            for (j = 0; j < 16; j = j + 1)
                words[slice * 16 + j] = value[j * 20 +: 18];
        end
    endtask

    initial begin
        load_init(0, INITVAL_00);
        load_init(1, INITVAL_01);
        load_init(2, INITVAL_02);
        load_init(3, INITVAL_03);
        load_init(4, INITVAL_04);
        load_init(5, INITVAL_05);
        load_init(6, INITVAL_06);
        load_init(7, INITVAL_07);
        load_init(8, INITVAL_08);
        load_init(9, INITVAL_09);
        load_init(10, INITVAL_0A);
        load_init(11, INITVAL_0B);
        load_init(12, INITVAL_0C);
        load_init(13, INITVAL_0D);
        load_init(14, INITVAL_0E);
        load_init(15, INITVAL_0F);
        load_init(16, INITVAL_10);
        load_init(17, INITVAL_11);
        load_init(18, INITVAL_12);
        load_init(19, INITVAL_13);
        load_init(20, INITVAL_14);
        load_init(21, INITVAL_15);
        load_init(22, INITVAL_16);
        load_init(23, INITVAL_17);
        load_init(24, INITVAL_18);
        load_init(25, INITVAL_19);
        load_init(26, INITVAL_1A);
        load_init(27, INITVAL_1B);
        load_init(28, INITVAL_1C);
        load_init(29, INITVAL_1D);
        load_init(30, INITVAL_1E);
        load_init(31, INITVAL_1F);
        load_init(32, INITVAL_20);
        load_init(33, INITVAL_21);
        load_init(34, INITVAL_22);
        load_init(35, INITVAL_23);
        load_init(36, INITVAL_24);
        load_init(37, INITVAL_25);
        load_init(38, INITVAL_26);
        load_init(39, INITVAL_27);
        load_init(40, INITVAL_28);
        load_init(41, INITVAL_29);
        load_init(42, INITVAL_2A);
        load_init(43, INITVAL_2B);
        load_init(44, INITVAL_2C);
        load_init(45, INITVAL_2D);
        load_init(46, INITVAL_2E);
        load_init(47, INITVAL_2F);
        load_init(48, INITVAL_30);
        load_init(49, INITVAL_31);
        load_init(50, INITVAL_32);
        load_init(51, INITVAL_33);
        load_init(52, INITVAL_34);
        load_init(53, INITVAL_35);
        load_init(54, INITVAL_36);
        load_init(55, INITVAL_37);
        load_init(56, INITVAL_38);
        load_init(57, INITVAL_39);
        load_init(58, INITVAL_3A);
        load_init(59, INITVAL_3B);
        load_init(60, INITVAL_3C);
        load_init(61, INITVAL_3D);
        load_init(62, INITVAL_3E);
        load_init(63, INITVAL_3F);
    end

    // An 18-bit word holds two 9-bit bytes, and each byte holds two nibbles, four pairs or
    // eight single bits below its ninth bit.
    function [35:0] read_unit(input integer width, input [13:0] ad);
        reg [17:0] word;
        reg [3:0]  unit;
        begin
            word = words[ad[13:4]];
            unit = ad[3:0];
            case (width)
                36: read_unit = {words[{ad[13:5], 1'b1}], words[{ad[13:5], 1'b0}]};
                18: read_unit = {18'd0, word};
                9: read_unit = {27'd0, ad[3] ? word[17:9] : word[8:0]};
                4: read_unit = {32'd0, word[unit[3] * 9 + unit[2] * 4 +: 4]};
                2: read_unit = {34'd0, word[unit[3] * 9 + unit[2:1] * 2 +: 2]};
                default: read_unit = {35'd0, word[unit[3] * 9 + unit[2:0]]};
            endcase
        end
    endfunction

    task write_unit(input integer width, input [13:0] ad, input [35:0] data);
        reg [17:0] word;
        reg [3:0]  unit;
        integer    k;
        begin
            word = words[ad[13:4]];
            unit = ad[3:0];
            case (width)
                36: begin
                    for (k = 0; k < 4; k = k + 1)
                        if (ad[k]) begin
                            word = words[{ad[13:5], k[1]}];
                            word[k[0] * 9 +: 9] = data[k * 9 +: 9];
                            words[{ad[13:5], k[1]}] = word;
                        end
                end
                18: begin
                    if (ad[0])
                        word[8:0] = data[8:0];
                    if (ad[1])
                        word[17:9] = data[17:9];
                    words[ad[13:4]] = word;
                end
                9: begin
                    if (ad[3])
                        word[17:9] = data[8:0];
                    else
                        word[8:0] = data[8:0];
                    words[ad[13:4]] = word;
                end
                4: begin
                    word[unit[3] * 9 + unit[2] * 4 +: 4] = data[3:0];
                    words[ad[13:4]] = word;
                end
                2: begin
                    word[unit[3] * 9 + unit[2:1] * 2 +: 2] = data[1:0];
                    words[ad[13:4]] = word;
                end
                default: begin
                    word[unit[3] * 9 + unit[2:0]] = data[0];
                    words[ad[13:4]] = word;
                end
            endcase
        end
    endtask

    function [2:0] decode(input [39:0] text);
        decode = {text[23:16] == "1", text[15:8] == "1", text[7:0] == "1"};
    endfunction

    wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                       DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                       DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
    wire        clock_a = CLKAMUX == "INV" ? !CLKA : CLKA;
    wire        clock_b = CLKBMUX == "INV" ? !CLKB : CLKB;
    wire        select_a = {CSA2, CSA1, CSA0} == decode(CSDECODE_A);
    wire        select_b = {CSB2, CSB1, CSB0} == decode(CSDECODE_B);
    wire        async_reset = RESETMODE == "ASYNC";

    // in the 36-bit modes port A only writes and port B only reads
    wire [35:0] data_a = DATA_WIDTH_A == 36 ? {dib, dia} : {18'd0, dia};

    reg [35:0] latch_a = 36'd0;
    reg [35:0] latch_b = 36'd0;
    reg [35:0] out_a = 36'd0;
    reg [35:0] out_b = 36'd0;

    always @(posedge clock_a or posedge RSTA)
        if (RSTA && async_reset) begin
            latch_a <= 36'd0;
            out_a <= 36'd0;
        end else if (clock_a) begin
            if (RSTA) begin
                latch_a <= 36'd0;
            end else if (CEA && select_a) begin
                if (WEA) begin
                    if (WRITEMODE_A == "READBEFOREWRITE")
                        latch_a <= read_unit(DATA_WIDTH_A, ada);
                    write_unit(DATA_WIDTH_A, ada, data_a);
                    if (WRITEMODE_A == "WRITETHROUGH")
                        latch_a <= read_unit(DATA_WIDTH_A, ada);
                end else if (DATA_WIDTH_A != 36) begin
                    latch_a <= read_unit(DATA_WIDTH_A, ada);
                end
            end
            if (RSTA)
                out_a <= 36'd0;
            else if (OCEA)
                out_a <= latch_a;
        end

    always @(posedge clock_b or posedge RSTB)
        if (RSTB && async_reset) begin
            latch_b <= 36'd0;
            out_b <= 36'd0;
        end else if (clock_b) begin
            if (RSTB) begin
                latch_b <= 36'd0;
            end else if (CEB && select_b) begin
                if (WEB && DATA_WIDTH_B != 36) begin
                    if (WRITEMODE_B == "READBEFOREWRITE")
                        latch_b <= read_unit(DATA_WIDTH_B, adb);
                    write_unit(DATA_WIDTH_B, adb, {18'd0, dib});
                    if (WRITEMODE_B == "WRITETHROUGH")
                        latch_b <= read_unit(DATA_WIDTH_B, adb);
                end else begin
                    latch_b <= read_unit(DATA_WIDTH_B, adb);
                end
            end
            if (RSTB)
                out_b <= 36'd0;
            else if (OCEB)
                out_b <= latch_b;
        end

    wire [35:0] read_a = REGMODE_A == "OUTREG" ? out_a : latch_a;
    wire [35:0] read_b = REGMODE_B == "OUTREG" ? out_b : latch_b;
    // A 36-bit read gives bits 17:0 on DOA as Yosys maps it. BRAM_READ_EXCHANGED gives them on DOB
    // instead, so a netlist run can stand for silicon in either order, whichever order the netlist
    // was built for.
`ifdef BRAM_READ_EXCHANGED
    wire [35:0] read_wide = {read_b[17:0], read_b[35:18]};
`else
    wire [35:0] read_wide = read_b;
`endif
    wire [17:0] doa = DATA_WIDTH_B == 36 ? read_wide[17:0] : read_a[17:0];
    wire [17:0] dob = DATA_WIDTH_B == 36 ? read_wide[35:18] : read_b[17:0];

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
            DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = doa;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
            DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = dob;

endmodule
