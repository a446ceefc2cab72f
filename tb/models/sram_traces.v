`timescale 1ps/1ps

module sram_traces #(
    parameter integer PARTITION = 0
) (
    input  wire [31:0] out_delay_ps,
    input  wire [31:0] in_delay_ps,

    input  wire        clk_pin,
    input  wire        cke_n_pin,
    input  wire        zz_pin,
    input  wire        ce_n_pin,
    input  wire        adv_ld_n_pin,
    input  wire        we_n_pin,
    input  wire        oe_n_pin,
    input  wire [3:0]  bw_n_pin,
    input  wire [19:0] a_pin,
    inout  wire [35:0] dq_pin,
    input  wire [35:0] fpga_out,
    input  wire [35:0] fpga_drive,

    output wire        clk,
    output wire        cke_n,
    output wire        zz,
    output wire        ce_n,
    output wire        adv_ld_n,
    output wire        we_n,
    output wire        oe_n,
    output wire [3:0]  bw_n,
    output wire [19:0] a,
    output wire [35:0] dq_in,
    output wire [35:0] dq_in_drive,
    input  wire [35:0] dq_out,
    input  wire        dq_out_enable
);

    integer errors = 0;

    // FPGA to SRAM
    wire [30:0] controls_far;

    trace_delay #(.WIDTH(31)) controls (
        .in({clk_pin, cke_n_pin, zz_pin, ce_n_pin, adv_ld_n_pin, we_n_pin, oe_n_pin, bw_n_pin, a_pin}),
        .delay_ps(out_delay_ps),
        .out(controls_far)
    );

    assign {clk, cke_n, zz, ce_n, adv_ld_n, we_n, oe_n, bw_n, a} = controls_far;

    wire [35:0] data_near;

    genvar i;
    generate
        for (i = 0; i < 36; i = i + 1) begin : g_near
            assign data_near[i] = fpga_drive[i] === 1'b1 ? fpga_out[i] : 1'bz;
        end
    endgenerate

    trace_delay #(.WIDTH(72)) data_out (
        .in({fpga_drive, data_near}),
        .delay_ps(out_delay_ps),
        .out({dq_in_drive, dq_in})
    );

    // SRAM to FPGA
    wire        return_drive;
    wire [35:0] return_data;

    trace_delay #(.WIDTH(37)) data_back (
        .in({dq_out_enable, dq_out}),
        .delay_ps(in_delay_ps),
        .out({return_drive, return_data})
    );

    assign dq_pin = return_drive === 1'b1 ? return_data : {36{1'bz}};

    // Where the FPGA's pad enables cannot be seen, an FPGA drive that overlaps the
    // returning read data shows at the pins as a value other than the one sent.
    reg contention = 1'b0;

    always @(dq_pin or return_drive or return_data) begin
        #1;
        if (return_drive === 1'b1 && dq_pin !== return_data) begin
            if (!contention) begin
                errors = errors + 1;
                if (errors <= 20)
                    $display("%0t sram_traces %0d: bus contention at the FPGA pins", $time, PARTITION);
            end
            contention = 1'b1;
        end else begin
            contention = 1'b0;
        end
    end

endmodule
