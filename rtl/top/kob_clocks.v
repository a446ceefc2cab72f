module kob_clocks (
    input  wire osc_25m,
    output wire clk_tx,
    output wire clk_sram,
    output wire clk_sram_rd,
    output wire clk_core,
    output wire pll_a_lock,
    output wire pll_b_lock
);

    // pll a: 25 MHz in, PFD 25 MHz, VCO 750 MHz
    wire       lock_a;
    wire [3:0] unused_a;

    (* FREQUENCY_PIN_CLKI = "25" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA("DISABLED"),
        .INTFB_WAKE("DISABLED"),
        .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"),
        .OUTDIVIDER_MUXA("DIVA"),
        .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"),
        .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(1),
        .CLKFB_DIV(5),
        .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(6),
        .CLKOP_CPHASE(5),
        .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"),
        .CLKOS_DIV(5),
        .CLKOS_CPHASE(4),
        .CLKOS_FPHASE(0),
        // 225 degrees (4.17 ns after clk_sram): clocks the forwarded SRAM clock so that
        // read data arrive centred on the clk_sram capture edge
        .CLKOS2_ENABLE("ENABLED"),
        .CLKOS2_DIV(5),
        .CLKOS2_CPHASE(7),
        .CLKOS2_FPHASE(1),
        .CLKOS3_ENABLE("DISABLED"),
        .CLKOS3_DIV(1),
        .CLKOS3_CPHASE(0),
        .CLKOS3_FPHASE(0)
    ) pll_a (
        .CLKI(osc_25m),
        .CLKFB(clk_tx),
        .CLKOP(clk_tx),
        .CLKOS(clk_sram),
        .CLKOS2(clk_sram_rd),
        .CLKOS3(unused_a[0]),
        .LOCK(lock_a),
        .INTLOCK(unused_a[1]),
        .REFCLK(unused_a[2]),
        .CLKINTFB(unused_a[3]),
        .RST(1'b0),
        .STDBY(1'b0),
        .PHASESEL0(1'b0),
        .PHASESEL1(1'b0),
        .PHASEDIR(1'b1),
        .PHASESTEP(1'b1),
        .PHASELOADREG(1'b1),
        .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b0),
        .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0),
        .ENCLKOS3(1'b0)
    );

    // pll b: clk_tx in, PFD 12.5 MHz, VCO 700 MHz
    // Held in reset while pll a is unlocked, so it relocks on a clean reference.
    wire       lock_b;
    wire [5:0] unused_b;

    (* FREQUENCY_PIN_CLKI = "125" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA("ENABLED"),
        .INTFB_WAKE("DISABLED"),
        .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"),
        .OUTDIVIDER_MUXA("DIVA"),
        .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"),
        .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(10),
        .CLKFB_DIV(7),
        .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(8),
        .CLKOP_CPHASE(7),
        .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("DISABLED"),
        .CLKOS2_ENABLE("DISABLED"),
        .CLKOS3_ENABLE("DISABLED")
    ) pll_b (
        .CLKI(clk_tx),
        .CLKFB(clk_core),
        .CLKOP(clk_core),
        .CLKOS(unused_b[0]),
        .CLKOS2(unused_b[1]),
        .CLKOS3(unused_b[2]),
        .LOCK(lock_b),
        .INTLOCK(unused_b[3]),
        .REFCLK(unused_b[4]),
        .CLKINTFB(unused_b[5]),
        .RST(!lock_a),
        .STDBY(1'b0),
        .PHASESEL0(1'b0),
        .PHASESEL1(1'b0),
        .PHASEDIR(1'b1),
        .PHASESTEP(1'b1),
        .PHASELOADREG(1'b1),
        .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b0),
        .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0),
        .ENCLKOS3(1'b0)
    );

    assign pll_a_lock = lock_a;
    assign pll_b_lock = lock_a & lock_b;

endmodule
