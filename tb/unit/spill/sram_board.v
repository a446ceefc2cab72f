`timescale 1ps/1ps

// traces between the FPGA pads and the SRAM, with the pad tristate
module sram_board (
    input  wire        sram_clk,
    input  wire [19:0] sram_a,
    input  wire [35:0] sram_dq_o,
    input  wire [35:0] sram_dq_oe,
    output wire [35:0] sram_dq_i,
    input  wire [3:0]  sram_bw_n,
    input  wire        sram_we_n,
    input  wire        sram_ce_n,
    input  wire        sram_oe_n,
    input  wire        sram_adv_ld_n,
    input  wire        sram_cke_n,
    input  wire        sram_zz
);

    // FPGA pad delay plus flight out, and flight back
    integer out_delay = 2850;
    integer in_delay = 350;
    initial begin
        if ($value$plusargs("out_delay=%d", out_delay)) ;
        if ($value$plusargs("in_delay=%d", in_delay)) ;
    end
    wire [31:0] out_delay_ps = out_delay;
    wire [31:0] in_delay_ps = in_delay;

    wire        clk_far;
    wire [19:0] a_far;
    wire [3:0]  bw_n_far;
    wire        we_n_far, ce_n_far, oe_n_far, adv_ld_n_far, cke_n_far, zz_far;
    wire [35:0] dq_far, dq_en_far;

    delay_line #(1)  clock_trace (.in(sram_clk), .delay(out_delay_ps), .out(clk_far));
    delay_line #(30) command_trace (.in({sram_a, sram_bw_n, sram_we_n, sram_ce_n, sram_oe_n, sram_adv_ld_n, sram_cke_n, sram_zz}),
        .delay(out_delay_ps), .out({a_far, bw_n_far, we_n_far, ce_n_far, oe_n_far, adv_ld_n_far, cke_n_far, zz_far}));
    delay_line #(72) data_trace (.in({sram_dq_o, sram_dq_oe}), .delay(out_delay_ps), .out({dq_far, dq_en_far}));

    wire [35:0] memory_dq;
    wire        memory_dq_en;

    sram_model memory (
        .clk(clk_far), .cke_n(cke_n_far), .zz(zz_far), .ce_n(ce_n_far), .adv_ld_n(adv_ld_n_far),
        .we_n(we_n_far), .oe_n(oe_n_far), .bw_n(bw_n_far), .a(a_far),
        .dq_in(dq_far), .dq_in_en(dq_en_far), .dq_out(memory_dq), .dq_out_en(memory_dq_en)
    );

    // SRAM to FPGA, with junk on an undriven bus
    wire [35:0] dq_near;
    wire        dq_en_near;
    delay_line #(37) return_trace (.in({memory_dq, memory_dq_en}), .delay(in_delay_ps), .out({dq_near, dq_en_near}));

    // the model checks the far end, and the overlap at the FPGA pads is measured here
    time overlap_start = 0;
    time overlap_max = 0;
    reg  overlapping = 1'b0;
    always @(dq_en_near or sram_dq_oe) begin
        if (dq_en_near && |sram_dq_oe && !overlapping) begin
            overlapping = 1'b1;
            overlap_start = $time;
        end else if (!(dq_en_near && |sram_dq_oe) && overlapping) begin
            overlapping = 1'b0;
            if ($time - overlap_start > overlap_max)
                overlap_max = $time - overlap_start;
        end
    end

    genvar i;
    generate
        for (i = 0; i < 36; i = i + 1) begin : pad
            assign sram_dq_i[i] = dq_en_near ? dq_near[i] : sram_dq_oe[i] ? sram_dq_o[i] : memory.poison[i];
        end
    endgenerate

endmodule
