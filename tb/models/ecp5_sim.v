`timescale 1ps/1ps

// behavioural models keep the primitives' full parameter and port lists
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNDRIVEN */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off ZERODLY */
/* verilator lint_off BLKSEQ */

module IDDRX1F (
    input  wire D,
    input  wire SCLK,
    input  wire RST,
    output reg  Q0,
    output reg  Q1
);

    reg rise_d;
    reg fall_d;

    always @(posedge SCLK) rise_d <= D;
    always @(negedge SCLK) fall_d <= D;

    always @(posedge SCLK or posedge RST)
        if (RST) begin
            Q0 <= 1'b0;
            Q1 <= 1'b0;
        end else begin
            Q0 <= rise_d;
            Q1 <= fall_d;
        end

endmodule

module ODDRX1F (
    input  wire SCLK,
    input  wire RST,
    input  wire D0,
    input  wire D1,
    output wire Q
);

    reg d0_r = 1'b0;
    reg d1_r = 1'b0;

    always @(posedge SCLK or posedge RST)
        if (RST) begin
            d0_r <= 1'b0;
            d1_r <= 1'b0;
        end else begin
            d0_r <= D0;
            d1_r <= D1;
        end

    assign Q = SCLK ? d0_r : d1_r;

endmodule

// behavioural PLL: measures CLKI and derives each output from the dividers
module EHXPLLL #(
    parameter CLKI_DIV = 1,
    parameter CLKFB_DIV = 1,
    parameter CLKOP_DIV = 8,
    parameter CLKOS_DIV = 8,
    parameter CLKOS2_DIV = 8,
    parameter CLKOS3_DIV = 8,
    parameter CLKOP_ENABLE = "ENABLED",
    parameter CLKOS_ENABLE = "DISABLED",
    parameter CLKOS2_ENABLE = "DISABLED",
    parameter CLKOS3_ENABLE = "DISABLED",
    parameter CLKOP_CPHASE = 0,
    parameter CLKOS_CPHASE = 0,
    parameter CLKOS2_CPHASE = 0,
    parameter CLKOS3_CPHASE = 0,
    parameter CLKOP_FPHASE = 0,
    parameter CLKOS_FPHASE = 0,
    parameter CLKOS2_FPHASE = 0,
    parameter CLKOS3_FPHASE = 0,
    parameter FEEDBK_PATH = "CLKOP",
    parameter CLKOP_TRIM_POL = "RISING",
    parameter CLKOP_TRIM_DELAY = 0,
    parameter CLKOS_TRIM_POL = "RISING",
    parameter CLKOS_TRIM_DELAY = 0,
    parameter OUTDIVIDER_MUXA = "DIVA",
    parameter OUTDIVIDER_MUXB = "DIVB",
    parameter OUTDIVIDER_MUXC = "DIVC",
    parameter OUTDIVIDER_MUXD = "DIVD",
    parameter PLL_LOCK_MODE = 0,
    parameter PLL_LOCK_DELAY = 200,
    parameter STDBY_ENABLE = "DISABLED",
    parameter REFIN_RESET = "DISABLED",
    parameter SYNC_ENABLE = "DISABLED",
    parameter INT_LOCK_STICKY = "ENABLED",
    parameter DPHASE_SOURCE = "DISABLED",
    parameter PLLRST_ENA = "DISABLED",
    parameter INTFB_WAKE = "DISABLED"
) (
    input  wire CLKI,
    input  wire CLKFB,
    input  wire PHASESEL1,
    input  wire PHASESEL0,
    input  wire PHASEDIR,
    input  wire PHASESTEP,
    input  wire PHASELOADREG,
    input  wire STDBY,
    input  wire PLLWAKESYNC,
    input  wire RST,
    input  wire ENCLKOP,
    input  wire ENCLKOS,
    input  wire ENCLKOS2,
    input  wire ENCLKOS3,
    output reg  CLKOP,
    output reg  CLKOS,
    output reg  CLKOS2,
    output reg  CLKOS3,
    output reg  LOCK,
    output wire INTLOCK,
    output wire REFCLK,
    output wire CLKINTFB
);

    localparam FB_DIV = (FEEDBK_PATH == "CLKOS") ? CLKOS_DIV :
                        (FEEDBK_PATH == "CLKOS2") ? CLKOS2_DIV :
                        (FEEDBK_PATH == "CLKOS3") ? CLKOS3_DIV : CLKOP_DIV;

    assign INTLOCK = LOCK;
    assign REFCLK = CLKI;
    assign CLKINTFB = 1'b0;

    realtime last_edge = 0;
    realtime in_period = 0;
    integer  edges = 0;
    real     vco_period = 0.0;

    initial begin
        CLKOP = 1'b0;
        CLKOS = 1'b0;
        CLKOS2 = 1'b0;
        CLKOS3 = 1'b0;
        LOCK = 1'b0;
    end

    // set by a testbench to take the lock away, after which the PLL relocks on 16 input edges
    reg lock_lost = 1'b0;

    always @(posedge CLKI or posedge RST) begin
        if (RST || lock_lost) begin
            edges = 0;
        end else begin
            if (last_edge > 0) begin
                in_period = $realtime - last_edge;
                vco_period = in_period * CLKI_DIV / (CLKFB_DIV * FB_DIV);
            end
            last_edge = $realtime;
            if (edges < 16)
                edges = edges + 1;
        end
        LOCK <= !RST && !lock_lost && edges >= 16;
    end

    function automatic real phase_delay(input integer div, input integer cphase, input integer fphase);
        phase_delay = vco_period * ((cphase - (div - 1)) + fphase / 8.0);
    endfunction

    task automatic run_clock(input integer div, input integer cphase, input integer fphase, input integer which);
        real half;
        begin
            wait (vco_period > 0.0);
            #(phase_delay(div, cphase, fphase));
            forever begin
                half = vco_period * div / 2.0;
                case (which)
                    0: CLKOP = ~CLKOP;
                    1: CLKOS = ~CLKOS;
                    2: CLKOS2 = ~CLKOS2;
                    default: CLKOS3 = ~CLKOS3;
                endcase
                #(half);
            end
        end
    endtask

    initial run_clock(CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE, 0);
    initial if (CLKOS_ENABLE == "ENABLED") run_clock(CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE, 1);
    initial if (CLKOS2_ENABLE == "ENABLED") run_clock(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE, 2);
    initial if (CLKOS3_ENABLE == "ENABLED") run_clock(CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE, 3);

endmodule

// fixed input delay, modelled as a plain wire because the testbench pins carry the board timing
module DELAYG #(
    parameter DEL_MODE = "USER_DEFINED",
    parameter DEL_VALUE = 0
) (
    input  wire A,
    output wire Z
);

    assign Z = A;

endmodule

module IFS1P3DX #(
    parameter GSR = "ENABLED"
) (
    input  wire CD,
    input  wire D,
    input  wire SP,
    input  wire SCLK,
    output reg  Q
);

    initial Q = 1'b0;

    always @(posedge SCLK or posedge CD)
        if (CD)
            Q <= 1'b0;
        else if (SP)
            Q <= D;

endmodule

module OFS1P3DX #(
    parameter GSR = "ENABLED"
) (
    input  wire CD,
    input  wire D,
    input  wire SP,
    input  wire SCLK,
    output reg  Q
);

    initial Q = 1'b0;

    always @(posedge SCLK or posedge CD)
        if (CD)
            Q <= 1'b0;
        else if (SP)
            Q <= D;

endmodule

module OFS1P3BX #(
    parameter GSR = "ENABLED"
) (
    input  wire PD,
    input  wire D,
    input  wire SP,
    input  wire SCLK,
    output reg  Q
);

    initial Q = 1'b1;

    always @(posedge SCLK or posedge PD)
        if (PD)
            Q <= 1'b1;
        else if (SP)
            Q <= D;

endmodule

/* verilator lint_on BLKSEQ */
/* verilator lint_on ZERODLY */
/* verilator lint_on WIDTHEXPAND */
/* verilator lint_on UNDRIVEN */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
