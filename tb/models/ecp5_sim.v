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

// behavioural PLL: measures CLKI and derives every output from one VCO phase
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
    localparam integer LOCK_EDGES = 16;
    localparam real REFERENCE_TOLERANCE = 0.01;

    assign INTLOCK = LOCK;
    assign REFCLK = CLKI;
    assign CLKINTFB = 1'b0;

    initial begin
        CLKOP = 1'b0;
        CLKOS = 1'b0;
        CLKOS2 = 1'b0;
        CLKOS3 = 1'b0;
        LOCK = 1'b0;
    end

    // Set by a testbench. lock_lost takes the lock away, and the PLL relocks on 16 reference edges
    // after it clears. While the PLL is out of lock, output_mode 1 holds every output at its level
    // and 2 runs the VCO drift_percent off its frequency, after a jump of jump_degrees of CLKOP.
    // Mode 0, and any mode once the PLL has locked, gives the outputs of the measured reference.
    reg     lock_lost = 1'b0;
    integer output_mode = 0;
    real    drift_percent = 0.0;
    real    jump_degrees = 0.0;

    // reference
    realtime first_edge = 0;
    realtime last_edge = 0;
    integer  edges = 0;
    integer  lock_edges = 0;
    integer  reference_edges = 0;
    real     reference_period = 0.0;
    real     measured = 0.0;
    reg      in_lock = 1'b0;
    reg      ever_locked = 1'b0;
    reg      reference_quiet = 1'b0;
    real     vco_period = 0.0;

    // An edge off the period measured since the count began starts the count again, so a PLL whose
    // reference stops or drifts loses its lock as a real one would.
    always @(posedge CLKI or posedge RST or posedge lock_lost or posedge reference_quiet) begin
        if (RST || lock_lost || reference_quiet) begin
            edges = 0;
            in_lock = 1'b0;
        end else begin
            if (edges >= 2) begin
                measured = $realtime - last_edge;
                if (measured > reference_period * (1.0 + REFERENCE_TOLERANCE)
                        || measured < reference_period * (1.0 - REFERENCE_TOLERANCE)) begin
                    edges = 0;
                    in_lock = 1'b0;
                end
            end
            if (edges == 0)
                first_edge = $realtime;
            last_edge = $realtime;
            edges = edges + 1;

            // the period is averaged from the first edge of the count, and taken at powers of two
            if (edges >= 2 && (edges & (edges - 1)) == 0) begin
                reference_period = ($realtime - first_edge) / (edges - 1);
                if (!ever_locked || in_lock || edges == LOCK_EDGES)
                    vco_period = reference_period * CLKI_DIV / (CLKFB_DIV * FB_DIV);
            end
            if (edges == LOCK_EDGES) begin
                in_lock = 1'b1;
                ever_locked = 1'b1;
                lock_edges = 0;
            end else if (in_lock) begin
                lock_edges = lock_edges + 1;
            end
        end
        LOCK <= in_lock;
        reference_edges = reference_edges + 1;
    end

    // a stopped reference gives no edge to count, so look for it
    always begin
        #(reference_period > 0.0 ? 4.0 * reference_period : 100000.0);
        if (edges > 0 && reference_period > 0.0 && $realtime - last_edge > 2.5 * reference_period) begin
            reference_quiet = 1'b1;
            #1;
            reference_quiet = 1'b0;
        end
    end

    // VCO phase in VCO cycles, phase_at(t) = anchor_phase + (t - anchor_time) * rate
    localparam real CYCLES_PER_REFERENCE = 1.0 * CLKFB_DIV * FB_DIV / CLKI_DIV;

    real     anchor_phase = 0.0;
    realtime anchor_time = 0;
    real     rate = 0.0;
    integer  retimes = 0;
    integer  applied_mode = 0;
    integer  tracked_edges = 0;
    integer  mode;
    real     start_phase;
    real     lock_phase = 0.0;

    function automatic real phase_now(input integer unused);
        phase_now = anchor_phase + ($realtime - anchor_time) * rate;
    endfunction

    // In lock the rate is set at every reference edge so that the phase reaches its ideal value for
    // the next edge, which keeps the outputs on the reference's frequency over any run length.
    always @(output_mode or reference_edges) begin
        mode = (in_lock || !ever_locked) ? 0 : output_mode;
        if (vco_period > 0.0 && !(in_lock && reference_edges == tracked_edges)) begin
            start_phase = phase_now(0);
            if (mode == 2 && applied_mode != 2)
                start_phase = start_phase + jump_degrees / 360.0 * CLKOP_DIV;
            anchor_phase = start_phase;
            anchor_time = $realtime;
            if (in_lock) begin
                if (lock_edges == 0)
                    lock_phase = start_phase;
                rate = (lock_phase + (lock_edges + 1) * CYCLES_PER_REFERENCE - start_phase) / reference_period;
            end else begin
                rate = mode == 1 ? 0.0 : mode == 2 ? (1.0 + drift_percent / 100.0) / vco_period : 1.0 / vco_period;
            end
            retimes = retimes + 1;
            applied_mode = mode;
        end
        tracked_edges = reference_edges;
    end

    // Each output toggles where the phase crosses a multiple of half its divider, counted from its
    // phase offset. The level is set once per time step, so a phase jump gives no zero-width pulse.
    task automatic run_clock(input integer div, input integer cphase, input integer fphase, input integer which);
        real    offset;
        real    target;
        real    phase;
        integer crossed;
        integer seen;
        begin
            offset = (cphase - (div - 1)) + fphase / 8.0;
            crossed = 0;
            wait (rate > 0.0);
            forever begin
                phase = phase_now(0);
                target = offset + crossed * div / 2.0;
                if (rate > 0.0 && target - phase < rate) begin
                    while (target - phase < rate) begin
                        crossed = crossed + 1;
                        target = offset + crossed * div / 2.0;
                    end
                    case (which)
                        0: CLKOP = crossed[0];
                        1: CLKOS = crossed[0];
                        2: CLKOS2 = crossed[0];
                        default: CLKOS3 = crossed[0];
                    endcase
                end else if (rate > 0.0) begin
                    #((target - phase) / rate);
                end else begin
                    seen = retimes;
                    wait (retimes != seen);
                end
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
