module cdc_fifo #(
    parameter WIDTH = 32,
    parameter ADDR_W = 4,
    parameter WR_SYNC_CLEAR = 0,
    parameter RD_SYNC_CLEAR = 0
) (
    input  wire             wr_clk,
    input  wire             wr_rst,
    input  wire             wr_valid,
    output wire             wr_ready,
    input  wire [WIDTH-1:0] wr_data,
    output wire [ADDR_W:0]  wr_level,

    input  wire             rd_clk,
    input  wire             rd_rst,
    output wire             rd_valid,
    input  wire             rd_ready,
    output wire [WIDTH-1:0] rd_data
);

    localparam DEPTH = 1 << ADDR_W;

    // either side's reset clears both sides: asserted at once, released per clock
    // A side whose users are not reset with the other side (*_SYNC_CLEAR) takes that side's
    // reset at the next edge of its own clock and clears synchronously, so they see its flags
    // change at one edge. The other side's pointer is cleared at once and passes two
    // synchronizer stages, so a value torn by that clear could act at the third edge at the
    // earliest, when this side is already held.
    wire rst_any = wr_rst | rd_rst;

    // side 0 writes, side 1 reads
    localparam [1:0] SYNC_CLEAR = {RD_SYNC_CLEAR != 0, WR_SYNC_CLEAR != 0};
    wire [1:0] side_clk = {rd_clk, wr_clk};
    wire [1:0] side_rst = {rd_rst, wr_rst};
    wire [1:0] side_clear;

    genvar side;
    generate
        for (side = 0; side < 2; side = side + 1) begin : side_reset
            if (SYNC_CLEAR[side]) begin : split
                wire own, other;
                reset_sync own_sync (.clk(side_clk[side]), .rst_async(side_rst[side]), .rst(own));
                reset_sync #(.SYNC_ASSERT(1)) other_sync (
                    .clk(side_clk[side]), .rst_async(side_rst[1 - side]), .rst(other)
                );
                assign side_clear[side] = own | other;
            end else begin : joint
                reset_sync any_sync (.clk(side_clk[side]), .rst_async(rst_any), .rst(side_clear[side]));
            end
        end
    endgenerate

    wire wr_clear = side_clear[0];
    wire rd_clear = side_clear[1];

    reg [WIDTH-1:0] mem [0:DEPTH-1];
    reg [ADDR_W:0] rd_gray = 0;

    // write side
    reg [ADDR_W:0] wr_bin = 0;
    reg [ADDR_W:0] wr_gray = 0;
    (* keep *) reg [ADDR_W:0] rd_gray_w1 = 0;
    (* keep *) reg [ADDR_W:0] rd_gray_w2 = 0;

    function [ADDR_W:0] gray2bin(input [ADDR_W:0] g);
        integer i;
        begin
            gray2bin[ADDR_W] = g[ADDR_W];
            for (i = ADDR_W - 1; i >= 0; i = i - 1)
                gray2bin[i] = gray2bin[i+1] ^ g[i];
        end
    endfunction

    // the decoded read pointer is registered, so the level lags by a cycle and errs on the full side
    reg [ADDR_W:0] rd_bin_w = 0;
    assign wr_level = wr_bin - rd_bin_w;

    // The clear sets wr_full and resets out_valid through the flip-flops' own set and reset,
    // so neither port flag takes the clear as a term of its own. That keeps the shared clear
    // net off both data paths.
    reg wr_full = 1'b1;
    assign wr_ready = !wr_full;
    wire wr_fire = wr_valid && wr_ready;
    wire [ADDR_W:0] wr_bin_next = wr_bin + 1'b1;

    always @(posedge wr_clk)
        if (wr_fire)
            mem[wr_bin[ADDR_W-1:0]] <= wr_data;

    task clear_write;
        begin
            wr_bin <= 0;
            wr_gray <= 0;
            rd_gray_w1 <= 0;
            rd_gray_w2 <= 0;
            rd_bin_w <= 0;
            wr_full <= 1'b1;
        end
    endtask

    task step_write;
        begin
            wr_full <= wr_fire ? (wr_level == DEPTH - 1) : (wr_level == DEPTH);
            rd_gray_w1 <= rd_gray;
            rd_gray_w2 <= rd_gray_w1;
            rd_bin_w <= gray2bin(rd_gray_w2);
            if (wr_fire) begin
                wr_bin <= wr_bin_next;
                wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
            end
        end
    endtask

    generate
        if (WR_SYNC_CLEAR) begin : write_sync
            always @(posedge wr_clk)
                if (wr_clear)
                    clear_write;
                else
                    step_write;
        end else begin : write_async
            always @(posedge wr_clk or posedge wr_clear)
                if (wr_clear)
                    clear_write;
                else
                    step_write;
        end
    endgenerate

    // read side, registered output stage
    reg [ADDR_W:0] rd_bin = 0;
    (* keep *) reg [ADDR_W:0] wr_gray_r1 = 0;
    (* keep *) reg [ADDR_W:0] wr_gray_r2 = 0;
    reg             out_valid = 1'b0;
    reg [WIDTH-1:0] out_data;

    wire have_data = (rd_gray != wr_gray_r2);
    wire out_take = !out_valid || rd_ready;
    wire rd_fire = have_data && out_take;
    wire [ADDR_W:0] rd_bin_next = rd_bin + 1'b1;

    always @(posedge rd_clk)
        if (rd_fire)
            out_data <= mem[rd_bin[ADDR_W-1:0]];

    task clear_read;
        begin
            rd_bin <= 0;
            rd_gray <= 0;
            wr_gray_r1 <= 0;
            wr_gray_r2 <= 0;
            out_valid <= 1'b0;
        end
    endtask

    task step_read;
        begin
            wr_gray_r1 <= wr_gray;
            wr_gray_r2 <= wr_gray_r1;
            if (rd_fire) begin
                rd_bin <= rd_bin_next;
                rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
            end
            if (out_take)
                out_valid <= have_data;
        end
    endtask

    generate
        if (RD_SYNC_CLEAR) begin : read_sync
            always @(posedge rd_clk)
                if (rd_clear)
                    clear_read;
                else
                    step_read;
        end else begin : read_async
            always @(posedge rd_clk or posedge rd_clear)
                if (rd_clear)
                    clear_read;
                else
                    step_read;
        end
    endgenerate

    assign rd_valid = out_valid;
    assign rd_data = out_data;

endmodule
