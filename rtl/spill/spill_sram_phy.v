module spill_sram_phy (
    input  wire        clk_sram,
    input  wire        rst,
    input  wire        clk_sram_rd,

    input  wire        access_valid,
    input  wire        access_write,
    input  wire        access_last,
    input  wire [5:0]  access_tag,
    input  wire [19:0] access_address,
    input  wire [35:0] access_data,

    output reg         read_valid = 1'b0,
    output reg  [5:0]  read_tag = 6'd0,
    output reg  [35:0] read_word = 36'd0,
    output reg         write_done = 1'b0,
    output reg  [5:0]  write_done_tag = 6'd0,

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

    // the access registered here at edge 0 leaves the pads at edge 1 and reaches the SRAM at
    // its clock edge n, about 225 degrees later. Write data goes out at edge 3 for edge n + 2.
    // Read data, driven after edge n + 2, is captured at edge 5, presented by IDDRX1F at 6
    // and registered here at 7.
    localparam CAPTURE_DELAY = 7;

    // command registers ahead of the pads
    reg        ce_n_q = 1'b1;
    reg        we_n_q = 1'b1;
    reg [3:0]  bw_n_q = 4'hF;
    reg [19:0] address_q = 20'd0;

    always @(posedge clk_sram) begin
        ce_n_q <= !access_valid;
        we_n_q <= !(access_valid && access_write);
        bw_n_q <= (access_valid && access_write) ? 4'h0 : 4'hF;
        address_q <= access_address;
    end

    // write data, its drive enable and the completion
    reg [35:0] data_stage1 = 36'd0;
    reg [35:0] data_stage2 = 36'd0;
    reg [35:0] data_q = 36'd0;
    reg [2:0]  write_delay = 3'd0;
    reg [3:0]  write_last_delay = 4'd0;
    reg [23:0] write_tag_delay = 24'd0;
    (* keep *) reg [35:0] drive_q = 36'd0;

    always @(posedge clk_sram) begin
        data_stage1 <= access_data;
        data_stage2 <= data_stage1;
        data_q <= data_stage2;
        write_delay <= {write_delay[1:0], access_valid && access_write};
        write_last_delay <= {write_last_delay[2:0], access_valid && access_write && access_last};
        write_tag_delay <= {write_tag_delay[17:0], access_tag};
        drive_q <= {36{write_delay[2]}};
    end

    // nothing here is reset, so every access that has left the pads finishes and no write
    // leaves junk behind. Completions are dropped in a reset because the FIFO is cleared.
    assign sram_dq_oe = drive_q;

    always @(posedge clk_sram) begin
        write_done <= write_last_delay[3] && !rst;
        write_done_tag <= write_tag_delay[23:18];
    end

    assign sram_oe_n = 1'b0;
    assign sram_adv_ld_n = 1'b0;
    assign sram_cke_n = 1'b0;
    assign sram_zz = 1'b0;

    // pad registers
    wire [35:0] capture;

`ifdef SPILL_FABRIC_IO
    // for out-of-context timing runs only, because nextpnr places no I/O logic without pads
    reg        clk_q = 1'b0;
    reg [25:0] command_q = 26'h3FFFFFF;
    reg [35:0] dq_q = 36'd0;
    reg [35:0] capture_in = 36'd0;
    reg [35:0] capture_q = 36'd0;
    always @(posedge clk_sram_rd)
        clk_q <= !clk_q;
    always @(posedge clk_sram) begin
        command_q <= {ce_n_q, we_n_q, bw_n_q, address_q};
        dq_q <= data_q;
        capture_in <= sram_dq_i;
        capture_q <= capture_in;
    end
    assign sram_clk = clk_q;
    assign {sram_ce_n, sram_we_n, sram_bw_n, sram_a} = command_q;
    assign sram_dq_o = dq_q;
    assign capture = capture_q;
`else
    // the forwarded clock is the only pad on clk_sram_rd
    ODDRX1F clock_out (.SCLK(clk_sram_rd), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sram_clk));

    ODDRX1F ce_out (.SCLK(clk_sram), .RST(1'b0), .D0(ce_n_q), .D1(ce_n_q), .Q(sram_ce_n));
    ODDRX1F we_out (.SCLK(clk_sram), .RST(1'b0), .D0(we_n_q), .D1(we_n_q), .Q(sram_we_n));

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : bw_pads
            ODDRX1F bw_out (.SCLK(clk_sram), .RST(1'b0), .D0(bw_n_q[i]), .D1(bw_n_q[i]), .Q(sram_bw_n[i]));
        end
        for (i = 0; i < 20; i = i + 1) begin : address_pads
            ODDRX1F a_out (.SCLK(clk_sram), .RST(1'b0), .D0(address_q[i]), .D1(address_q[i]), .Q(sram_a[i]));
        end
        for (i = 0; i < 36; i = i + 1) begin : data_pads
            wire unused_fall;
            ODDRX1F dq_out (.SCLK(clk_sram), .RST(1'b0), .D0(data_q[i]), .D1(data_q[i]), .Q(sram_dq_o[i]));
            IDDRX1F dq_in (.D(sram_dq_i[i]), .SCLK(clk_sram), .RST(1'b0), .Q0(capture[i]), .Q1(unused_fall));
        end
    endgenerate
`endif

    // read tags wait for their data
    reg [CAPTURE_DELAY-1:0] read_delay = 0;
    reg [6*CAPTURE_DELAY-1:0] read_tag_delay = 0;

    always @(posedge clk_sram) begin
        if (rst) begin
            read_delay <= 0;
            read_valid <= 1'b0;
        end else begin
            read_delay <= {read_delay[CAPTURE_DELAY-2:0], access_valid && !access_write};
            read_valid <= read_delay[CAPTURE_DELAY-1];
        end
        read_tag_delay <= {read_tag_delay[6*CAPTURE_DELAY-7:0], access_tag};
        read_tag <= read_tag_delay[6*CAPTURE_DELAY-1 -: 6];
        read_word <= capture;
    end

endmodule
