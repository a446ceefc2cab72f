module reset_ctrl #(
    parameter PHY_RESET_CYCLES = 1250000,
    parameter HOST_RESET_CYCLES = 16
) (
    input  wire       btn_rst_n,
    input  wire       pll_a_lock,
    input  wire       pll_b_lock,

    input  wire [3:0] rx_clk,
    input  wire       clk_core,
    input  wire       clk_sram,
    input  wire       clk_tx,
    input  wire       clk_host,

    input  wire [3:0] req_rx,
    input  wire       req_core,
    input  wire       req_sram,
    input  wire       req_tx,
    input  wire       req_host,

    output wire [3:0] rx_rst,
    output wire       core_rst,
    output wire       sram_rst,
    output wire       tx_rst,
    output wire       host_rst,
    output wire [5:0] phy_rst_n,
    output wire [9:0] status
);

    wire board = !btn_rst_n;

    // host requests, registered so that every asynchronous reset source is a flop
    reg [3:0] hold_rx = 4'd0;
    reg       hold_core = 1'b0;
    reg       hold_sram = 1'b0;
    reg       hold_tx = 1'b0;

    always @(posedge clk_host or posedge board)
        if (board) begin
            hold_rx <= 4'd0;
            hold_core <= 1'b0;
            hold_sram <= 1'b0;
            hold_tx <= 1'b0;
        end else begin
            hold_rx <= req_rx;
            hold_core <= req_core;
            hold_sram <= req_sram;
            hold_tx <= req_tx;
        end

    // host reset stretch
    // Clocked by clk_host but cleared only by the board reset, because the
    // host reset it drives would otherwise cut its own count short.
    localparam HOST_W = $clog2(HOST_RESET_CYCLES + 1);

    reg [HOST_W-1:0] host_count = {HOST_W{1'b0}};
    reg              hold_host = 1'b0;

    always @(posedge clk_host or posedge board)
        if (board) begin
            host_count <= {HOST_W{1'b0}};
            hold_host <= 1'b0;
        end else if (req_host) begin
            host_count <= HOST_RESET_CYCLES[HOST_W-1:0] - 1'b1;
            hold_host <= 1'b1;
        end else if (host_count != {HOST_W{1'b0}}) begin
            host_count <= host_count - 1'b1;
        end else begin
            hold_host <= 1'b0;
        end

    // domain resets
    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : rx
            reset_sync sync (.clk(rx_clk[i]), .rst_async(board | hold_rx[i]), .rst(rx_rst[i]));
        end
    endgenerate

    reset_sync core_sync (
        .clk(clk_core),
        .rst_async(board | !pll_a_lock | !pll_b_lock | hold_core),
        .rst(core_rst)
    );

    reset_sync sram_sync (
        .clk(clk_sram),
        .rst_async(board | !pll_a_lock | hold_sram),
        .rst(sram_rst)
    );

    reset_sync tx_sync (
        .clk(clk_tx),
        .rst_async(board | !pll_a_lock | hold_tx),
        .rst(tx_rst)
    );

    reset_sync host_sync (
        .clk(clk_host),
        .rst_async(board | hold_host),
        .rst(host_rst)
    );

    // phy reset
    // Counted on clk_tx only while pll a is locked, and cleared only by the
    // board reset, so a later loss of lock never drops the feed links.
    localparam PHY_W = $clog2(PHY_RESET_CYCLES + 1);

    wire phy_clear;
    wire phy_lock;
    reset_sync phy_sync (.clk(clk_tx), .rst_async(board), .rst(phy_clear));
    sync_bit phy_lock_sync (.clk(clk_tx), .rst(1'b0), .d(pll_a_lock), .q(phy_lock));

    reg [PHY_W-1:0] phy_count = {PHY_W{1'b0}};
    reg             phy_done = 1'b0;

    always @(posedge clk_tx or posedge phy_clear)
        if (phy_clear) begin
            phy_count <= {PHY_W{1'b0}};
            phy_done <= 1'b0;
        end else if (!phy_done) begin
            if (!phy_lock) begin
                phy_count <= {PHY_W{1'b0}};
            end else begin
                phy_count <= phy_count + 1'b1;
                phy_done <= phy_count == PHY_RESET_CYCLES[PHY_W-1:0] - 1'b1;
            end
        end

    assign phy_rst_n = {6{phy_done}};

    // status for the host, bit order of the STATUS register
    wire board_host;
    reset_sync board_sync (.clk(clk_host), .rst_async(board), .rst(board_host));

    wire [8:0] status_raw = {tx_rst, sram_rst, core_rst, rx_rst, pll_b_lock, pll_a_lock};

    assign status[9] = board_host;

    generate
        for (i = 0; i < 9; i = i + 1) begin : status_bit
            sync_bit #(.INIT(i >= 2 ? 1'b1 : 1'b0)) sync (
                .clk(clk_host),
                .rst(1'b0),
                .d(status_raw[i]),
                .q(status[i])
            );
        end
    endgenerate

endmodule
