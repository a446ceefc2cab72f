module tx_queue_ram #(
    parameter WIDTH = 185,
    parameter ADDR_W = 8
) (
    input  wire              write_clk,
    input  wire              write_en,
    input  wire [ADDR_W-1:0] write_addr,
    input  wire [WIDTH-1:0]  write_data,

    input  wire              read_clk,
    input  wire [ADDR_W-1:0] read_addr,
    output reg  [WIDTH-1:0]  read_data
);

    // The read data is registered three times: in the block RAM, in its output
    // register and in the fabric. Without the output register the block RAM's
    // clock-to-out alone takes 4.26 ns, most of a clk_tx period at the margin
    // of the specification. The MAC reads a queue entry no sooner than 30
    // cycles after its address or contents last changed, so the latency is free.
    wire [WIDTH-1:0] read_out;

    always @(posedge read_clk)
        read_data <= read_out;

`ifdef SYNTHESIS
    // Yosys never maps the output register, so the blocks are placed by hand
    localparam BLOCKS = (WIDTH + 35) / 36;

    wire [36*BLOCKS-1:0] write_wide = {{(36 * BLOCKS - WIDTH){1'b0}}, write_data};
    /* verilator lint_off UNUSEDSIGNAL */
    wire [36*BLOCKS-1:0] read_wide;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [8:0]           write_word = {{(9 - ADDR_W){1'b0}}, write_addr};
    wire [8:0]           read_word = {{(9 - ADDR_W){1'b0}}, read_addr};

    genvar block;
    generate
        for (block = 0; block < BLOCKS; block = block + 1) begin : blocks
            tx_queue_block ram (
                .write_clk(write_clk), .write_en(write_en), .write_word(write_word),
                .write_data(write_wide[36*block +: 36]),
                .read_clk(read_clk), .read_word(read_word), .read_data(read_wide[36*block +: 36])
            );
        end
    endgenerate

    assign read_out = read_wide[WIDTH-1:0];
`else
    reg [WIDTH-1:0] mem [0:(1 << ADDR_W) - 1];
    reg [WIDTH-1:0] read_raw;
    reg [WIDTH-1:0] read_held;

    always @(posedge write_clk)
        if (write_en)
            mem[write_addr] <= write_data;

    always @(posedge read_clk) begin
        read_raw <= mem[read_addr];
        read_held <= read_raw;
    end

    assign read_out = read_held;
`endif

endmodule

`ifdef SYNTHESIS
// one 512x36 block RAM, written on port A and read on port B through the
// output register
module tx_queue_block (
    input  wire        write_clk,
    input  wire        write_en,
    input  wire [8:0]  write_word,
    input  wire [35:0] write_data,
    input  wire        read_clk,
    input  wire [8:0]  read_word,
    output wire [35:0] read_data
);

    // In the 36-bit mode ADA3 to ADA0 are the byte enables, port B reads all 36 bits, and the
    // output register must be set on both ports, as nextpnr does for PDPW16KD. The halves
    // follow Yosys's own mapping of 36-bit memories, or scripts/bram_map.v when the flow
    // sets BRAM_READ_EXCHANGED.
`ifdef BRAM_READ_EXCHANGED
    localparam DOA_BIT = 18;
    localparam DOB_BIT = 0;
`else
    localparam DOA_BIT = 0;
    localparam DOB_BIT = 18;
`endif

    DP16KD #(
        .DATA_WIDTH_A(36), .DATA_WIDTH_B(36),
        .REGMODE_A("OUTREG"), .REGMODE_B("OUTREG"),
        .RESETMODE("ASYNC"), .ASYNC_RESET_RELEASE("ASYNC"),
        .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
        .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"),
        .GSR("DISABLED")
    ) ram (
        .CLKA(write_clk), .CEA(1'b1), .OCEA(1'b1), .WEA(1'b1), .RSTA(1'b0),
        .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
        .ADA0(write_en), .ADA1(write_en), .ADA2(write_en), .ADA3(write_en), .ADA4(1'b0),
        .ADA5(write_word[0]), .ADA6(write_word[1]), .ADA7(write_word[2]), .ADA8(write_word[3]),
        .ADA9(write_word[4]), .ADA10(write_word[5]), .ADA11(write_word[6]), .ADA12(write_word[7]),
        .ADA13(write_word[8]),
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

        .CLKB(read_clk), .CEB(1'b1), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
        .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
        .ADB0(1'b0), .ADB1(1'b0), .ADB2(1'b0), .ADB3(1'b0), .ADB4(1'b0),
        .ADB5(read_word[0]), .ADB6(read_word[1]), .ADB7(read_word[2]), .ADB8(read_word[3]),
        .ADB9(read_word[4]), .ADB10(read_word[5]), .ADB11(read_word[6]), .ADB12(read_word[7]),
        .ADB13(read_word[8]),
        .DOA0(read_data[DOA_BIT + 0]), .DOA1(read_data[DOA_BIT + 1]), .DOA2(read_data[DOA_BIT + 2]),
        .DOA3(read_data[DOA_BIT + 3]), .DOA4(read_data[DOA_BIT + 4]), .DOA5(read_data[DOA_BIT + 5]),
        .DOA6(read_data[DOA_BIT + 6]), .DOA7(read_data[DOA_BIT + 7]), .DOA8(read_data[DOA_BIT + 8]),
        .DOA9(read_data[DOA_BIT + 9]), .DOA10(read_data[DOA_BIT + 10]), .DOA11(read_data[DOA_BIT + 11]),
        .DOA12(read_data[DOA_BIT + 12]), .DOA13(read_data[DOA_BIT + 13]), .DOA14(read_data[DOA_BIT + 14]),
        .DOA15(read_data[DOA_BIT + 15]), .DOA16(read_data[DOA_BIT + 16]), .DOA17(read_data[DOA_BIT + 17]),
        .DOB0(read_data[DOB_BIT + 0]), .DOB1(read_data[DOB_BIT + 1]), .DOB2(read_data[DOB_BIT + 2]),
        .DOB3(read_data[DOB_BIT + 3]), .DOB4(read_data[DOB_BIT + 4]), .DOB5(read_data[DOB_BIT + 5]),
        .DOB6(read_data[DOB_BIT + 6]), .DOB7(read_data[DOB_BIT + 7]), .DOB8(read_data[DOB_BIT + 8]),
        .DOB9(read_data[DOB_BIT + 9]), .DOB10(read_data[DOB_BIT + 10]), .DOB11(read_data[DOB_BIT + 11]),
        .DOB12(read_data[DOB_BIT + 12]), .DOB13(read_data[DOB_BIT + 13]), .DOB14(read_data[DOB_BIT + 14]),
        .DOB15(read_data[DOB_BIT + 15]), .DOB16(read_data[DOB_BIT + 16]), .DOB17(read_data[DOB_BIT + 17])
    );

endmodule
`endif
