`timescale 1ps/1ps

module tb_traces;

    localparam real PERIOD = 6667.0;
    localparam integer OUT_PS = 2850;
    localparam integer IN_PS = 350;

    reg        clk = 1'b0;
    reg        ce_n = 1'b1;
    reg        we_n = 1'b1;
    reg [19:0] a = 20'd0;
    reg        fpga_drive = 1'b0;
    reg [35:0] fpga_out = 36'd0;
    wire [35:0] dq;

    assign dq = fpga_drive ? fpga_out : {36{1'bz}};

    always #(PERIOD / 2.0) clk = !clk;

    wire        far_clk, far_cke_n, far_zz, far_ce_n, far_adv_ld_n, far_we_n, far_oe_n, far_out_enable;
    wire [3:0]  far_bw_n;
    wire [19:0] far_a;
    wire [35:0] far_in, far_in_drive, far_out;

    sram_traces board (
        .out_delay_ps(OUT_PS), .in_delay_ps(IN_PS),
        .clk_pin(clk), .cke_n_pin(1'b0), .zz_pin(1'b0), .ce_n_pin(ce_n), .adv_ld_n_pin(1'b0), .we_n_pin(we_n),
        .oe_n_pin(1'b0), .bw_n_pin(4'h0), .a_pin(a), .dq_pin(dq), .fpga_out(fpga_out),
        .fpga_drive({36{fpga_drive}}),
        .clk(far_clk), .cke_n(far_cke_n), .zz(far_zz), .ce_n(far_ce_n), .adv_ld_n(far_adv_ld_n), .we_n(far_we_n),
        .oe_n(far_oe_n), .bw_n(far_bw_n), .a(far_a), .dq_in(far_in), .dq_in_drive(far_in_drive),
        .dq_out(far_out), .dq_out_enable(far_out_enable)
    );

    nbt_sram sram (
        .clk(far_clk), .cke_n(far_cke_n), .zz(far_zz), .ce_n(far_ce_n), .adv_ld_n(far_adv_ld_n), .we_n(far_we_n),
        .oe_n(far_oe_n), .bw_n(far_bw_n), .a(far_a), .dq_in(far_in), .dq_in_drive(far_in_drive),
        .dq_out(far_out), .dq_out_enable(far_out_enable), .armed(1'b1)
    );

    integer failures = 0;
    real    read_edge;

    task check(input condition, input [8*64-1:0] text);
        begin
            if (!condition) begin
                failures = failures + 1;
                $display("%0t tb_traces: %0s", $time, text);
            end
        end
    endtask

    // write one word, read it back, then drive the pins while the read data returns
    initial begin
        #(PERIOD * 4.25);
        @(negedge clk) begin
            ce_n = 1'b0;
            we_n = 1'b0;
            a = 20'h12345;
        end
        @(negedge clk) ce_n = 1'b1;
        @(negedge clk) begin
            fpga_drive = 1'b1;
            fpga_out = 36'h9_8765_4321;
        end
        @(negedge clk) fpga_drive = 1'b0;
        @(negedge clk) begin
            ce_n = 1'b0;
            we_n = 1'b1;
        end
        @(posedge clk) read_edge = $realtime;
        #(PERIOD / 2.0) ce_n = 1'b1;

        // valid at the pins from 2T + T_CO + both delays to 3T + T_OH + both delays after the edge
        #(read_edge + 2.0 * PERIOD + 3200.0 + OUT_PS + IN_PS + 200.0 - $realtime);
        check(dq === 36'h9_8765_4321, "read data not valid at the start of its window");
        #(read_edge + 3.0 * PERIOD + 1000.0 + OUT_PS + IN_PS - 200.0 - $realtime);
        check(dq === 36'h9_8765_4321, "read data not valid at the end of its window");
`ifndef VERILATOR
        #(400.0);
        check(dq === {36{1'bx}}, "read data valid past its window");
`endif
        check(sram.errors == 0 && board.errors == 0, "errors on clean traffic");

        // a second read, with the FPGA driving into the returning data
        @(negedge clk) ce_n = 1'b0;
        @(negedge clk) ce_n = 1'b1;
        repeat (2) @(posedge clk);
        #(5000.0) begin
            fpga_drive = 1'b1;
            fpga_out = 36'h0_0000_0000;
        end
        #(2000.0) fpga_drive = 1'b0;
        repeat (3) @(posedge clk);
        check(sram.errors > 0, "contention at the SRAM pins not flagged");
`ifndef VERILATOR
        check(board.errors > 0, "contention at the FPGA pins not flagged");
`endif

        if (failures == 0)
            $display("tb_traces: PASS");
        else
            $display("tb_traces: FAIL, %0d failures", failures);
        $finish;
    end

endmodule
