`timescale 1ps/1ps
`include "kob_defs.vh"

module tb_top;

`ifdef GATE_LEVEL
    localparam integer PROBE = 0;
`else
    localparam integer PROBE = 1;
`endif

    localparam real ARM_DELAY = 2000000.0;
    localparam real CUT_MARGIN = 2000000.0;
    localparam real IDLE_TIME = 20000000.0;
    localparam real DRAIN_LIMIT = 2000000000.0;
    localparam integer MAX_RESETS = 16;
    localparam integer MAX_SKIPS = 4;
    localparam integer MAX_LOSSES = 4;
    localparam integer MAX_WINDOWS = 8;
    localparam real LOSS_SETTLE = 100000.0;
    localparam real RELEASE_LIMIT = 1000000.0;
    localparam integer MAX_JUMPS = 32;
    localparam [30:0] CLOCK_WRAP = 31'h3FFF_FFFF;
    localparam integer JUMP_LIMIT = 134086656;

    `include "text_scan.vh"

    integer errors = 0;

    task fail(input string text);
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("%0t tb_top: %0s", $time, text);
        end
    endtask

    // case settings
    string  settings_path;
    string  observed_path;
    integer settings_fd;
    integer found;
    integer ok;
    integer ok_more;
    reg [8*16-1:0] key;
    real    value;
    real    value_more;
    real    duration = 0.0;
    real    osc_ppm = 0.0;
    real    usb_phase = 0.0;
    integer reset_count = 0;
    real    reset_start [0:MAX_RESETS-1];
    real    reset_length [0:MAX_RESETS-1];
    reg     settings_read = 1'b0;
    integer observed_fd = 0;
    reg signed [63:0] number;
    reg signed [63:0] number_more;
    reg     time_start_given = 1'b0;
    reg [31:0] time_start = 32'd0;
    integer skip_count = 0;
    real    skip_at [0:MAX_SKIPS-1];
    integer skip_units [0:MAX_SKIPS-1];
    reg [8*16-1:0] word;
    integer loss_count = 0;
    integer loss_pll [0:MAX_LOSSES-1];
    real    loss_start [0:MAX_LOSSES-1];
    real    loss_length [0:MAX_LOSSES-1];
    integer window_count = 0;
    integer window_pll [0:MAX_WINDOWS-1];
    integer window_mode [0:MAX_WINDOWS-1];
    real    window_from [0:MAX_WINDOWS-1];
    real    window_to [0:MAX_WINDOWS-1];
    real    window_percent [0:MAX_WINDOWS-1];
    real    window_degrees [0:MAX_WINDOWS-1];
    integer core_reset_writes_wanted = 0;
    reg     clock_start_given = 1'b0;
    reg [29:0] clock_start = 30'd1;
    integer jump_count = 0;
    real    jump_at [0:MAX_JUMPS-1];
    reg [29:0] jump_units [0:MAX_JUMPS-1];

    initial begin
        if (!$value$plusargs("settings=%s", settings_path))
            fail("no +settings file");
        if (!$value$plusargs("observed=%s", observed_path))
            fail("no +observed file");
        observed_fd = $fopen(observed_path, "w");
        if (observed_fd == 0)
            fail("cannot write the observed file");
        settings_fd = $fopen(settings_path, "r");
        if (settings_fd == 0) begin
            fail("cannot open the settings file");
        end else begin
            line_number = 0;
            read_line(settings_fd, found);
            while (found != 0) begin
                scan_word(key);
                if (key == "duration") begin
                    scan_real(duration, ok);
                    if (ok == 0)
                        fail("bad duration in the settings file");
                end else if (key == "osc") begin
                    scan_real(osc_ppm, ok);
                    if (ok == 0)
                        fail("bad osc entry in the settings file");
                end else if (key == "usb") begin
                    scan_real(usb_phase, ok);
                    if (ok == 0)
                        fail("bad usb entry in the settings file");
                end else if (key == "time_start") begin
                    scan_decimal(number, ok);
                    if (ok == 0 || number < 0 || number > 64'hFFFFFFFF) begin
                        fail("bad time_start entry in the settings file");
                    end else begin
                        time_start = number[31:0];
                        time_start_given = 1'b1;
                    end
                end else if (key == "time_skip") begin
                    scan_decimal(number, ok);
                    scan_decimal(number_more, ok_more);
                    if (ok == 0 || ok_more == 0 || number_more <= 0 || skip_count >= MAX_SKIPS) begin
                        fail("bad time_skip entry in the settings file");
                    end else begin
                        skip_at[skip_count] = number * 1000.0;
                        skip_units[skip_count] = number_more[31:0];
                        skip_count = skip_count + 1;
                    end
                end else if (key == "lock_loss") begin
                    scan_word(word);
                    scan_real(value, ok);
                    scan_real(value_more, ok_more);
                    if ((word != "a" && word != "b") || ok == 0 || ok_more == 0 || value_more <= 0.0
                            || loss_count >= MAX_LOSSES
                            || (loss_count > 0 && value * 1000.0 < loss_start[loss_count - 1]
                                                                    + loss_length[loss_count - 1])) begin
                        fail("bad lock_loss entry in the settings file");
                    end else begin
                        loss_pll[loss_count] = word == "a" ? 0 : 1;
                        loss_start[loss_count] = value * 1000.0;
                        loss_length[loss_count] = value_more * 1000.0;
                        loss_count = loss_count + 1;
                    end
                end else if (key == "pll_output") begin
                    scan_word(word);
                    scan_real(value, ok);
                    scan_real(value_more, ok_more);
                    scan_word(key);
                    if ((word != "a" && word != "b") || ok == 0 || ok_more == 0 || value_more <= value
                            || (key != "stop" && key != "drift") || window_count >= MAX_WINDOWS) begin
                        fail("bad pll_output entry in the settings file");
                    end else begin
                        window_pll[window_count] = word == "a" ? 0 : 1;
                        window_from[window_count] = value * 1000.0;
                        window_to[window_count] = value_more * 1000.0;
                        window_mode[window_count] = key == "stop" ? 1 : 2;
                        scan_real(value, ok);
                        scan_real(value_more, ok_more);
                        if (ok == 0 || ok_more == 0)
                            fail("bad pll_output entry in the settings file");
                        window_percent[window_count] = value;
                        window_degrees[window_count] = value_more;
                        window_count = window_count + 1;
                    end
                end else if (key == "clock_start") begin
                    scan_decimal(number, ok);
                    if (ok == 0 || number < 1 || number > CLOCK_WRAP) begin
                        fail("bad clock_start entry in the settings file");
                    end else begin
                        clock_start = number[29:0];
                        clock_start_given = 1'b1;
                    end
                end else if (key == "clock_jump") begin
                    scan_decimal(number, ok);
                    scan_decimal(number_more, ok_more);
                    if (ok == 0 || ok_more == 0 || number_more <= 0 || number_more >= JUMP_LIMIT
                            || jump_count >= MAX_JUMPS) begin
                        fail("bad clock_jump entry in the settings file");
                    end else begin
                        jump_at[jump_count] = number * 1000.0;
                        jump_units[jump_count] = number_more[29:0];
                        jump_count = jump_count + 1;
                    end
                end else if (key == "reset_writes") begin
                    scan_decimal(number, ok);
                    if (ok == 0 || number <= 0)
                        fail("bad reset_writes entry in the settings file");
                    else
                        core_reset_writes_wanted = number[31:0];
                end else if (key == "reset") begin
                    scan_real(value, ok);
                    scan_real(value_more, ok_more);
                    if (ok == 0 || ok_more == 0 || reset_count >= MAX_RESETS) begin
                        fail("bad reset entry in the settings file");
                    end else begin
                        reset_start[reset_count] = value * 1000.0;
                        reset_length[reset_count] = value_more * 1000.0;
                        reset_count = reset_count + 1;
                    end
                end
                read_line(settings_fd, found);
            end
            $fclose(settings_fd);
        end
        if (duration <= 0.0)
            fail("no duration in the settings file");
        settings_read = 1'b1;
    end

    // Clock edges are placed on absolute times so that a ppm offset does not round away.
    reg  osc_25m = 1'b0;
    reg  usb_clk = 1'b0;
    real osc_edge = 0.0;
    real usb_edge = 0.0;

    initial begin
        wait (settings_read);
        forever begin
            osc_edge = osc_edge + 20000.0 / (1.0 + osc_ppm * 1.0e-6);
            #(osc_edge - $realtime);
            osc_25m = !osc_25m;
        end
    end

    initial begin
        wait (settings_read);
        usb_edge = usb_phase;
        forever begin
            #(usb_edge - $realtime);
            usb_clk = !usb_clk;
            usb_edge = usb_edge + 1.0e6 / 120.0;
        end
    end

    // board resets
    reg  btn_rst_n = 1'b0;
    real reset_end = 1000000.0;
    real board_release = 0.0;
    integer index;

    initial begin
        wait (settings_read);
        for (index = 0; index < reset_count; index = index + 1) begin
            if (reset_start[index] > reset_end) begin
                #(reset_end - $realtime);
                btn_rst_n = 1'b1;
                board_release = $realtime;
                #(reset_start[index] - $realtime);
                btn_rst_n = 1'b0;
            end
            if (reset_start[index] + reset_length[index] > reset_end)
                reset_end = reset_start[index] + reset_length[index];
        end
        #(reset_end - $realtime);
        btn_rst_n = 1'b1;
        board_release = $realtime;
    end

    // design
    wire [3:0]  led;
    wire [3:0]  feed_rxc;
    wire [15:0] feed_rxd;
    wire [3:0]  feed_rx_ctl;
    wire [3:0]  feed_txc;
    wire [15:0] feed_txd;
    wire [3:0]  feed_tx_ctl;
    wire [1:0]  cons_txc;
    wire [7:0]  cons_txd;
    wire [1:0]  cons_tx_ctl;
    wire [1:0]  mdc;
    wire [1:0]  mdio;
    wire [5:0]  phy_rst_n;
    wire        sram0_clk, sram1_clk;
    wire [19:0] sram0_a, sram1_a;
    wire [35:0] sram0_dq, sram1_dq;
    wire [3:0]  sram0_bw_n, sram1_bw_n;
    wire        sram0_we_n, sram1_we_n;
    wire        sram0_ce_n, sram1_ce_n;
    wire        sram0_oe_n, sram1_oe_n;
    wire        sram0_adv_ld_n, sram1_adv_ld_n;
    wire        sram0_cke_n, sram1_cke_n;
    wire        sram0_zz, sram1_zz;
    wire [7:0]  usb_d;
    wire        usb_rxf_n;
    wire        usb_txe_n;
    wire        usb_rd_n;
    wire        usb_wr_n;
    wire        usb_oe_n;
    wire        usb_siwu_n;

    pullup (mdio[0]);
    pullup (mdio[1]);

    kob_top dut (
        .osc_25m(osc_25m), .btn_rst_n(btn_rst_n), .led(led),
        .feed_rxc(feed_rxc), .feed_rxd(feed_rxd), .feed_rx_ctl(feed_rx_ctl),
        .feed_txc(feed_txc), .feed_txd(feed_txd), .feed_tx_ctl(feed_tx_ctl),
        .cons_txc(cons_txc), .cons_txd(cons_txd), .cons_tx_ctl(cons_tx_ctl),
        .mdc(mdc), .mdio(mdio), .phy_rst_n(phy_rst_n),
        .sram0_clk(sram0_clk), .sram0_a(sram0_a), .sram0_dq(sram0_dq), .sram0_bw_n(sram0_bw_n),
        .sram0_we_n(sram0_we_n), .sram0_ce_n(sram0_ce_n), .sram0_oe_n(sram0_oe_n),
        .sram0_adv_ld_n(sram0_adv_ld_n), .sram0_cke_n(sram0_cke_n), .sram0_zz(sram0_zz),
        .sram1_clk(sram1_clk), .sram1_a(sram1_a), .sram1_dq(sram1_dq), .sram1_bw_n(sram1_bw_n),
        .sram1_we_n(sram1_we_n), .sram1_ce_n(sram1_ce_n), .sram1_oe_n(sram1_oe_n),
        .sram1_adv_ld_n(sram1_adv_ld_n), .sram1_cke_n(sram1_cke_n), .sram1_zz(sram1_zz),
        .usb_clk(usb_clk), .usb_d(usb_d), .usb_rxf_n(usb_rxf_n), .usb_txe_n(usb_txe_n),
        .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n), .usb_siwu_n(usb_siwu_n)
    );

    // pad drivers, taken from the pin where the netlist has no pad enables left
    wire [35:0] sram0_fpga_out, sram0_fpga_drive, sram1_fpga_out, sram1_fpga_drive;

`ifdef GATE_LEVEL
    wire usb_drive = 1'b0;

    genvar pin;
    generate
        for (pin = 0; pin < 36; pin = pin + 1) begin : g_pad
            assign sram0_fpga_drive[pin] = sram0_board.return_drive !== 1'b1 && sram0_dq[pin] !== 1'bz;
            assign sram1_fpga_drive[pin] = sram1_board.return_drive !== 1'b1 && sram1_dq[pin] !== 1'bz;
        end
    endgenerate

    assign sram0_fpga_out = sram0_dq;
    assign sram1_fpga_out = sram1_dq;
`else
    wire usb_drive = |dut.usb_d_oe;

    assign sram0_fpga_out = dut.sram0_dq_o;
    assign sram0_fpga_drive = dut.sram0_dq_oe;
    assign sram1_fpga_out = dut.sram1_dq_o;
    assign sram1_fpga_drive = dut.sram1_dq_oe;
`endif

    // checks are armed once the board reset has been released for ARM_DELAY
    reg armed = 1'b0;

    always begin
        #(100000.0);
        if (!armed && btn_rst_n === 1'b1 && $realtime - board_release >= ARM_DELAY) begin
            if (led[0] !== 1'b1)
                fail("PLLs not locked after the board reset");
            armed = 1'b1;
        end
    end

    always @(negedge btn_rst_n)
        armed = 1'b0;

    // losses of lock
    // Each loss clears the lock of its PLL for its length. The PLL relocks on 16 reference edges
    // after that, and PLL B 16 clk_tx edges after PLL A.
    reg  lock_held = 1'b0;
    reg  held_a = 1'b0;
    real lock_release = -1.0e12;
    integer loss;

`ifndef GATE_LEVEL
    initial begin
        wait (settings_read);
        for (loss = 0; loss < loss_count; loss = loss + 1) begin
            if (loss_start[loss] > $realtime)
                #(loss_start[loss] - $realtime);
            if (loss_pll[loss] == 0)
                dut.clocks.pll_a.lock_lost = 1'b1;
            else
                dut.clocks.pll_b.lock_lost = 1'b1;
            held_a = loss_pll[loss] == 0;
            lock_held = 1'b1;
            $display("%0t tb_top: PLL %0s lock lost", $time, held_a ? "A" : "B");
            #(loss_length[loss]);
            dut.clocks.pll_a.lock_lost = 1'b0;
            dut.clocks.pll_b.lock_lost = 1'b0;
            wait (dut.pll_a_lock === 1'b1 && dut.pll_b_lock === 1'b1);
            lock_held = 1'b0;
            lock_release = $realtime;
            $display("%0t tb_top: both PLLs locked again", $time);
        end
    end

    // PLL outputs during a loss
    // A window sets the output mode of its PLL and returns it to normal at its end. The PLL
    // itself gives normal outputs again once it has relocked.
    task automatic set_outputs(input integer pll, input integer mode, input real percent, input real degrees);
        if (pll == 0) begin
            dut.clocks.pll_a.drift_percent = percent;
            dut.clocks.pll_a.jump_degrees = degrees;
            dut.clocks.pll_a.output_mode = mode;
        end else begin
            dut.clocks.pll_b.drift_percent = percent;
            dut.clocks.pll_b.jump_degrees = degrees;
            dut.clocks.pll_b.output_mode = mode;
        end
    endtask

    genvar pll_index;
    generate
        for (pll_index = 0; pll_index < 2; pll_index = pll_index + 1) begin : g_pll_outputs
            integer window;

            initial begin
                wait (settings_read);
                for (window = 0; window < window_count; window = window + 1)
                    if (window_pll[window] == pll_index) begin
                        if (window_from[window] > $realtime)
                            #(window_from[window] - $realtime);
                        set_outputs(pll_index, window_mode[window], window_percent[window], window_degrees[window]);
                        $display("%0t tb_top: PLL %0s outputs %0s", $time, pll_index == 0 ? "A" : "B",
                                 window_mode[window] == 1 ? "stopped" : "drifting");
                        #(window_to[window] - $realtime);
                        set_outputs(pll_index, 0, 0.0, 0.0);
                    end
            end
        end
    endgenerate
`else
    initial begin
        wait (settings_read);
        if (loss_count > 0)
            fail("lock_loss needs the RTL, the netlist has no behavioural PLL to reach");
    end
`endif

    // reset windows, inside which a consumer frame may be cut short
    reg cut_window = 1'b1;

    always begin
        #(8000.0);
        cut_window = btn_rst_n !== 1'b1 || $realtime < board_release + CUT_MARGIN
                     || lock_held || $realtime < lock_release + CUT_MARGIN
                     || bridge.cut_held || $realtime < bridge.cut_release_time + CUT_MARGIN;
    end

    always @(posedge lock_held)
        cut_window = 1'b1;

    always @(posedge bridge.cut_held)
        cut_window = 1'b1;

    always @(negedge btn_rst_n)
        cut_window = 1'b1;

    // feed PHYs
    rgmii_source #(.LINE("p0a")) line0 (.rxc(feed_rxc[0]), .rxd(feed_rxd[3:0]), .rx_ctl(feed_rx_ctl[0]));
    rgmii_source #(.LINE("p0b")) line1 (.rxc(feed_rxc[1]), .rxd(feed_rxd[7:4]), .rx_ctl(feed_rx_ctl[1]));
    rgmii_source #(.LINE("p1a")) line2 (.rxc(feed_rxc[2]), .rxd(feed_rxd[11:8]), .rx_ctl(feed_rx_ctl[2]));
    rgmii_source #(.LINE("p1b")) line3 (.rxc(feed_rxc[3]), .rxd(feed_rxd[15:12]), .rx_ctl(feed_rx_ctl[3]));

    // consumer PHYs
    rgmii_sink #(.PARTITION(0)) port0 (
        .txc(cons_txc[0]), .txd(cons_txd[3:0]), .tx_ctl(cons_tx_ctl[0]),
        .armed(armed), .cut_allowed(cut_window), .observed_fd(observed_fd)
    );
    rgmii_sink #(.PARTITION(1)) port1 (
        .txc(cons_txc[1]), .txd(cons_txd[7:4]), .tx_ctl(cons_tx_ctl[1]),
        .armed(armed), .cut_allowed(cut_window), .observed_fd(observed_fd)
    );

    // SRAMs behind their board traces
    // The default delays are the assumed pad output delay (2.5 ns) and trace flight time
    // (0.35 ns) of the I/O timing budget. Read data returns over the trace alone.
    integer sram_out_ps = 2850;
    integer sram_in_ps = 350;

    initial begin
        if ($value$plusargs("sram_out_ps=%d", sram_out_ps)) ;
        if ($value$plusargs("sram_in_ps=%d", sram_in_ps)) ;
    end

    wire        sram0_far_clk, sram0_far_cke_n, sram0_far_zz, sram0_far_ce_n, sram0_far_adv_ld_n;
    wire        sram0_far_we_n, sram0_far_oe_n, sram0_far_out_enable;
    wire [3:0]  sram0_far_bw_n;
    wire [19:0] sram0_far_a;
    wire [35:0] sram0_far_in, sram0_far_in_drive, sram0_far_out;
    wire        sram1_far_clk, sram1_far_cke_n, sram1_far_zz, sram1_far_ce_n, sram1_far_adv_ld_n;
    wire        sram1_far_we_n, sram1_far_oe_n, sram1_far_out_enable;
    wire [3:0]  sram1_far_bw_n;
    wire [19:0] sram1_far_a;
    wire [35:0] sram1_far_in, sram1_far_in_drive, sram1_far_out;

    sram_traces #(.PARTITION(0)) sram0_board (
        .out_delay_ps(sram_out_ps), .in_delay_ps(sram_in_ps),
        .clk_pin(sram0_clk), .cke_n_pin(sram0_cke_n), .zz_pin(sram0_zz), .ce_n_pin(sram0_ce_n),
        .adv_ld_n_pin(sram0_adv_ld_n), .we_n_pin(sram0_we_n), .oe_n_pin(sram0_oe_n), .bw_n_pin(sram0_bw_n),
        .a_pin(sram0_a), .dq_pin(sram0_dq), .fpga_out(sram0_fpga_out), .fpga_drive(sram0_fpga_drive),
        .clk(sram0_far_clk), .cke_n(sram0_far_cke_n), .zz(sram0_far_zz), .ce_n(sram0_far_ce_n),
        .adv_ld_n(sram0_far_adv_ld_n), .we_n(sram0_far_we_n), .oe_n(sram0_far_oe_n), .bw_n(sram0_far_bw_n),
        .a(sram0_far_a), .dq_in(sram0_far_in), .dq_in_drive(sram0_far_in_drive), .dq_out(sram0_far_out),
        .dq_out_enable(sram0_far_out_enable)
    );
    nbt_sram #(.PARTITION(0)) sram0 (
        .clk(sram0_far_clk), .cke_n(sram0_far_cke_n), .zz(sram0_far_zz), .ce_n(sram0_far_ce_n),
        .adv_ld_n(sram0_far_adv_ld_n), .we_n(sram0_far_we_n), .oe_n(sram0_far_oe_n), .bw_n(sram0_far_bw_n),
        .a(sram0_far_a), .dq_in(sram0_far_in), .dq_in_drive(sram0_far_in_drive), .dq_out(sram0_far_out),
        .dq_out_enable(sram0_far_out_enable), .armed(armed)
    );

    sram_traces #(.PARTITION(1)) sram1_board (
        .out_delay_ps(sram_out_ps), .in_delay_ps(sram_in_ps),
        .clk_pin(sram1_clk), .cke_n_pin(sram1_cke_n), .zz_pin(sram1_zz), .ce_n_pin(sram1_ce_n),
        .adv_ld_n_pin(sram1_adv_ld_n), .we_n_pin(sram1_we_n), .oe_n_pin(sram1_oe_n), .bw_n_pin(sram1_bw_n),
        .a_pin(sram1_a), .dq_pin(sram1_dq), .fpga_out(sram1_fpga_out), .fpga_drive(sram1_fpga_drive),
        .clk(sram1_far_clk), .cke_n(sram1_far_cke_n), .zz(sram1_far_zz), .ce_n(sram1_far_ce_n),
        .adv_ld_n(sram1_far_adv_ld_n), .we_n(sram1_far_we_n), .oe_n(sram1_far_oe_n), .bw_n(sram1_far_bw_n),
        .a(sram1_far_a), .dq_in(sram1_far_in), .dq_in_drive(sram1_far_in_drive), .dq_out(sram1_far_out),
        .dq_out_enable(sram1_far_out_enable)
    );
    nbt_sram #(.PARTITION(1)) sram1 (
        .clk(sram1_far_clk), .cke_n(sram1_far_cke_n), .zz(sram1_far_zz), .ce_n(sram1_far_ce_n),
        .adv_ld_n(sram1_far_adv_ld_n), .we_n(sram1_far_we_n), .oe_n(sram1_far_oe_n), .bw_n(sram1_far_bw_n),
        .a(sram1_far_a), .dq_in(sram1_far_in), .dq_in_drive(sram1_far_in_drive), .dq_out(sram1_far_out),
        .dq_out_enable(sram1_far_out_enable), .armed(armed)
    );

    // USB bridge
    usb_fifo_bridge #(.PROBE(PROBE)) bridge (
        .clk(usb_clk), .d(usb_d), .rxf_n(usb_rxf_n), .txe_n(usb_txe_n), .rd_n(usb_rd_n), .wr_n(usb_wr_n),
        .oe_n(usb_oe_n), .siwu_n(usb_siwu_n), .armed(armed), .board_reset(!btn_rst_n),
        .fpga_drive(usb_drive), .observed_fd(observed_fd)
    );

`ifndef GATE_LEVEL
    // domain resets during a loss and after it
    // A loss of PLL A holds the transmit, SRAM and core domains and the time base in reset, and a
    // loss of PLL B the core alone. Each must leave reset within RELEASE_LIMIT of both locks.
    wire tx_other_hold = dut.resets.hold_tx === 1'b1 || btn_rst_n !== 1'b1;
    wire sram_other_hold = dut.resets.hold_sram === 1'b1 || btn_rst_n !== 1'b1;
    wire core_other_hold = dut.resets.hold_core === 1'b1 || btn_rst_n !== 1'b1;
    reg  loss_settled = 1'b0;
    reg  [6:0] loss_reported = 7'd0;

    always @(posedge lock_held) begin
        loss_settled = 1'b0;
        loss_reported = 7'd0;
        #(LOSS_SETTLE);
        loss_settled = lock_held;
    end

    always @(negedge lock_held) begin
        loss_settled = 1'b0;
        #(RELEASE_LIMIT);
        if (!lock_held) begin
            if (dut.core_rst !== 1'b0 && !core_other_hold)
                fail("core still in reset after both PLLs locked again");
            if (held_a && dut.sram_rst !== 1'b0 && !sram_other_hold)
                fail("SRAM domain still in reset after both PLLs locked again");
            if (held_a && dut.tx_rst !== 1'b0 && !tx_other_hold)
                fail("transmit domain still in reset after both PLLs locked again");
            if (held_a && dut.time_rst !== 1'b0 && btn_rst_n === 1'b1)
                fail("time base still in reset after both PLLs locked again");
        end
    end

    // each kind of fault is reported once in a loss
    task report_once(input integer kind, input string text);
        if (!loss_reported[kind]) begin
            fail(text);
            loss_reported[kind] = 1'b1;
        end
    endtask

    always begin
        #(50000.0);
        if (loss_settled && lock_held) begin
            if (dut.core_rst !== 1'b1 && dut.pll_b_lock !== 1'b1)
                report_once(0, "core not in reset during a loss of lock");
            if (held_a && dut.pll_a_lock !== 1'b1
                    && (dut.sram_rst !== 1'b1 || dut.tx_rst !== 1'b1 || dut.time_rst !== 1'b1))
                report_once(1, "SRAM, transmit or time base reset not held during a loss of PLL A lock");
            if (held_a && dut.pll_a_lock !== 1'b1 && dut.timer.time_now !== 32'd0)
                report_once(2, "time base not at zero during a loss of PLL A lock");
            if (!held_a && ((dut.sram_rst !== 1'b0 && !sram_other_hold) || (dut.tx_rst !== 1'b0 && !tx_other_hold)
                            || dut.time_rst !== 1'b0))
                report_once(3, "SRAM, transmit or time base reset during a loss of PLL B lock");
        end
    end

    // ports during a loss of PLL A lock, with the transmit and SRAM domains in reset
    wire ports_held = loss_settled && lock_held && held_a && dut.pll_a_lock !== 1'b1;

    // The PHY and the SRAM sample only at their clock edges, and a clock that stopped with the lock
    // brings its edges when it starts again, so each port is judged at its own edges from the
    // third transmit edge and the fifth SRAM edge (seventh for dq) of the loss on.
    reg [2:0] tx_edges [0:1];
    reg [2:0] sram_edges [0:1];

    always @(posedge ports_held) begin
        tx_edges[0] = 3'd0;
        tx_edges[1] = 3'd0;
        sram_edges[0] = 3'd0;
        sram_edges[1] = 3'd0;
    end

    genvar port_index;
    generate
        for (port_index = 0; port_index < 2; port_index = port_index + 1) begin : held_port
            always @(cons_txc[port_index])
                if (ports_held) begin
                    if (tx_edges[port_index] >= 3'd3 && cons_tx_ctl[port_index] !== 1'b0)
                        report_once(4, "TX_CTL high during a loss of PLL A lock");
                    if (tx_edges[port_index] != 3'd7)
                        tx_edges[port_index] = tx_edges[port_index] + 3'd1;
                end
        end
    endgenerate

    always @(posedge sram0_far_clk)
        if (ports_held) begin
            if ((sram_edges[0] >= 3'd4 && sram0_far_ce_n !== 1'b1) || (sram_edges[0] >= 3'd6 && sram0_fpga_drive !== 36'd0))
                report_once(5, "SRAM 0 selected or dq driven during a loss of PLL A lock");
            if (sram_edges[0] != 3'd7)
                sram_edges[0] = sram_edges[0] + 3'd1;
        end

    always @(posedge sram1_far_clk)
        if (ports_held) begin
            if ((sram_edges[1] >= 3'd4 && sram1_far_ce_n !== 1'b1) || (sram_edges[1] >= 3'd6 && sram1_fpga_drive !== 36'd0))
                report_once(6, "SRAM 1 selected or dq driven during a loss of PLL A lock");
            if (sram_edges[1] != 3'd7)
                sram_edges[1] = sram_edges[1] + 3'd1;
        end

    // PLL outputs against their nominal periods
    // Every output must toggle at its nominal period, the oscillator's offset included, whenever
    // its PLL is locked and has not been disturbed since the checks were armed. Edges fall on
    // whole picoseconds, so one period may be off by 3 ps and 1,024 periods by 5 ps.
    wire [3:0] pll_clock = {dut.clk_core, dut.clk_sram_rd, dut.clk_sram, dut.clk_tx};
    wire       steady_a = armed && !(lock_held && held_a);
    wire       steady_b = armed && !lock_held;
    wire [3:0] pll_steady = {steady_b, steady_a, steady_a, steady_a};
    real       base_period [0:3];

    initial begin
        base_period[0] = 8000.0;
        base_period[1] = 20000.0 / 3.0;
        base_period[2] = 20000.0 / 3.0;
        base_period[3] = 80000.0 / 7.0;
    end

    function automatic string pll_clock_name(input integer index);
        pll_clock_name = index == 0 ? "clk_tx" : index == 1 ? "clk_sram" : index == 2 ? "clk_sram_rd" : "clk_core";
    endfunction

    genvar output_index;
    generate
        for (output_index = 0; output_index < 4; output_index = output_index + 1) begin : g_pll_clock
            real     nominal;
            realtime last_edge = 0;
            realtime run_start = 0;
            integer  run_edges = 0;
            reg      was_steady = 1'b0;
            reg      stop_reported = 1'b0;
            reg      period_reported = 1'b0;
            reg      run_reported = 1'b0;

            // each kind of fault is reported once in a steady stretch
            always @(posedge pll_clock[output_index]) begin
                nominal = base_period[output_index] / (1.0 + osc_ppm * 1.0e-6);
                if (pll_steady[output_index] && was_steady) begin
                    if (!period_reported
                            && ($realtime - last_edge > nominal + 3.0 || $realtime - last_edge < nominal - 3.0)) begin
                        fail($sformatf("%0s period %0.1f ps, nominal %0.1f ps", pll_clock_name(output_index),
                                       $realtime - last_edge, nominal));
                        period_reported = 1'b1;
                    end
                    run_edges = run_edges + 1;
                    if (run_edges == 1024) begin
                        if (!run_reported && ($realtime - run_start > 1024.0 * nominal + 5.0
                                              || $realtime - run_start < 1024.0 * nominal - 5.0)) begin
                            fail($sformatf("%0s 1,024 periods in %0.1f ps, nominal %0.1f ps",
                                           pll_clock_name(output_index), $realtime - run_start, 1024.0 * nominal));
                            run_reported = 1'b1;
                        end
                        run_edges = 0;
                        run_start = $realtime;
                    end
                end else begin
                    run_edges = 0;
                    run_start = $realtime;
                    period_reported = 1'b0;
                    run_reported = 1'b0;
                end
                was_steady = pll_steady[output_index];
                stop_reported = 1'b0;
                last_edge = $realtime;
            end

            // a clock that never comes back after a loss has no edge to start from
            realtime steady_since = 0;

            always @(posedge pll_steady[output_index])
                steady_since = $realtime;

            always begin
                #(20000.0);
                if (pll_steady[output_index] && !stop_reported
                        && $realtime - (last_edge > steady_since ? last_edge : steady_since)
                           > 3.0 * base_period[output_index]) begin
                    fail($sformatf("%0s stopped while its PLL is locked", pll_clock_name(output_index)));
                    stop_reported = 1'b1;
                end
            end
        end
    endgenerate
`endif

    // remaining outputs
    always @(posedge osc_25m)
        if (armed) begin
            if (^led === 1'bx)
                fail($sformatf("unknown led %b", led));
            if (^{mdc, phy_rst_n} === 1'bx)
                fail($sformatf("unknown mdc %b or phy_rst_n %b", mdc, phy_rst_n));
            if (mdio !== 2'b11)
                fail("mdio driven");
        end

    genvar line;
    generate
        for (line = 0; line < 4; line = line + 1) begin : g_feed_tx
            always @(posedge feed_txc[line]) begin
                #(2000.0);
                if (armed && ^{feed_txd[4*line+3:4*line], feed_tx_ctl[line]} === 1'bx)
                    fail("unknown feed_txd or feed_tx_ctl");
                else if (armed && {feed_txd[4*line+3:4*line], feed_tx_ctl[line]} !== 5'd0)
                    fail("feed transmit side not idle");
            end
        end
    endgenerate

    // time base start and skips
    // The time base is loaded by hierarchical assignment between clk_tx edges and counts on from
    // the new value. A skip adds 4,096 ticks every 4 clk_tx cycles, which holds each level of bit
    // 12 for 2.8 core cycles, so that U counts every step. Neither exists in the netlist run.
`ifndef GATE_LEVEL
    integer skip;
    integer step;

    task automatic load_time(input [31:0] value);
        begin
            dut.timer.time_now = value;
            dut.timer.time_gray = value ^ (value >> 1);
        end
    endtask

    initial begin
        wait (settings_read);
        if (time_start_given) begin
            wait (btn_rst_n === 1'b1);
            wait (dut.time_rst === 1'b0);
            @(negedge dut.clk_tx);
            load_time(time_start);
            $display("%0t tb_top: time base loaded with %0d", $time, time_start);
        end
        for (skip = 0; skip < skip_count; skip = skip + 1) begin
            if (skip_at[skip] > $realtime)
                #(skip_at[skip] - $realtime);
            for (step = 0; step < skip_units[skip]; step = step + 1) begin
                @(negedge dut.clk_tx);
                load_time(dut.timer.time_now + 32'd4096);
                repeat (3) @(negedge dut.clk_tx);
            end
            $display("%0t tb_top: time base skipped by %0d units", $time, skip_units[skip]);
        end
    end
`endif

    // update clock start and jumps
    // U, the sweep cursor and the era bits last seen are loaded by hierarchical assignment at a
    // clk_core falling edge, so that the cache unit carries on as if the core had left reset with
    // that U, or as if that many units had passed. Neither exists in the netlist run.
`ifndef GATE_LEVEL
    integer jump;

    function automatic [29:0] clock_after(input [29:0] value, input [29:0] units);
        reg [30:0] sum;
        begin
            sum = {1'b0, value} + {1'b0, units};
            clock_after = sum > CLOCK_WRAP ? sum - CLOCK_WRAP : sum;
        end
    endfunction

    initial begin
        wait (settings_read);
        if (clock_start_given) begin
            wait (btn_rst_n === 1'b1);
            wait (dut.partition0.cache.rst === 1'b0 && dut.partition1.cache.rst === 1'b0);
            @(negedge dut.clk_core);
            dut.partition0.cache.update_clock = clock_start;
            dut.partition0.cache.sweep_cursor = clock_start[26:17];
            dut.partition0.cache.era_bits_seen = clock_start[29:27];
            dut.partition1.cache.update_clock = clock_start;
            dut.partition1.cache.sweep_cursor = clock_start[26:17];
            dut.partition1.cache.era_bits_seen = clock_start[29:27];
            $display("%0t tb_top: update clock started at %0d", $time, clock_start);
        end
        for (jump = 0; jump < jump_count; jump = jump + 1) begin
            if (jump_at[jump] > $realtime)
                #(jump_at[jump] - $realtime);
            @(negedge dut.clk_core);
            dut.partition0.cache.update_clock = clock_after(dut.partition0.cache.update_clock, jump_units[jump]);
            dut.partition1.cache.update_clock = clock_after(dut.partition1.cache.update_clock, jump_units[jump]);
            $display("%0t tb_top: update clock jumped by %0d units to %0d and %0d", $time, jump_units[jump],
                     dut.partition0.cache.update_clock, dut.partition1.cache.update_clock);
        end
    end
`else
    initial begin
        wait (settings_read);
        if (clock_start_given || jump_count > 0)
            fail("update_clock needs the RTL, the netlist has no update clock to reach");
    end
`endif

    // core handshakes for the service latency
    // The netlist keeps none of these nets, so the probe is left out of the gate-level build.
`ifndef GATE_LEVEL
    always @(posedge dut.clk_core)
        if (observed_fd != 0) begin
            if (dut.partition0.fwd_valid && dut.partition0.fwd_ready)
                $fwrite(observed_fd, "forward 0 %08x %04x %0.3f\n", dut.partition0.fwd_data[255:224],
                        dut.partition0.fwd_data[223:208], $realtime / 1000.0);
            if (dut.partition1.fwd_valid && dut.partition1.fwd_ready)
                $fwrite(observed_fd, "forward 1 %08x %04x %0.3f\n", dut.partition1.fwd_data[255:224],
                        dut.partition1.fwd_data[223:208], $realtime / 1000.0);
            if (dut.partition0.delta_valid && dut.partition0.delta_ready)
                $fwrite(observed_fd, "accept 0 %04x %08x %0d %0.3f\n", dut.partition0.delta_data[`DL_SERIES],
                        dut.partition0.delta_data[`DL_SEQ], dut.partition0.delta_data[`DL_OP],
                        $realtime / 1000.0);
            if (dut.partition1.delta_valid && dut.partition1.delta_ready)
                $fwrite(observed_fd, "accept 1 %04x %08x %0d %0.3f\n", dut.partition1.delta_data[`DL_SERIES],
                        dut.partition1.delta_data[`DL_SEQ], dut.partition1.delta_data[`DL_OP],
                        $realtime / 1000.0);
        end
`endif

    // refill against write-back in each level cache
    // The write-back register takes a refill in place of the commit's record and the flags are
    // compared from it a cycle later, so a refill must never load with a commit that writes back
    // or builds a delta.
`ifndef GATE_LEVEL
    always @(posedge dut.clk_core) begin
        if (dut.partition0.cache.level.fill_load === 1'b1 && dut.partition0.cache.level.commit === 1'b1
                && (dut.partition0.cache.level.changed === 1'b1 || dut.partition0.cache.level.has_delta === 1'b1))
            fail("partition 0 refill loaded in a commit cycle");
        if (dut.partition1.cache.level.fill_load === 1'b1 && dut.partition1.cache.level.commit === 1'b1
                && (dut.partition1.cache.level.changed === 1'b1 || dut.partition1.cache.level.has_delta === 1'b1))
            fail("partition 1 refill loaded in a commit cycle");
    end
`endif

    // SRAM writes at the pins while the core is in reset
    integer core_reset_writes0 = 0;
    integer core_reset_writes1 = 0;

`ifndef GATE_LEVEL
    always @(posedge sram0_far_clk)
        if (dut.core_rst === 1'b1 && !sram0_far_cke_n && !sram0_far_ce_n && !sram0_far_adv_ld_n && !sram0_far_we_n)
            core_reset_writes0 = core_reset_writes0 + 1;

    always @(posedge sram1_far_clk)
        if (dut.core_rst === 1'b1 && !sram1_far_cke_n && !sram1_far_ce_n && !sram1_far_adv_ld_n && !sram1_far_we_n)
            core_reset_writes1 = core_reset_writes1 + 1;
`endif

    // progress
    real progress_step = 0.0;

    initial begin
        if ($value$plusargs("progress_us=%f", progress_step) && progress_step > 0.0)
            forever begin
                #(progress_step * 1.0e6);
                $display("%0t tb_top: %0d and %0d frames, %0d host commands", $time, port0.frames,
                         port1.frames, bridge.answered);
            end
    end

    // end of run
    integer total;

    function automatic quiet(input integer unused);
        real last;
        begin
            last = port0.last_active > port1.last_active ? port0.last_active : port1.last_active;
            quiet = $realtime - last >= IDLE_TIME && !bridge.busy
                    && bridge.next_command == bridge.command_count;
        end
    endfunction

    // +stop_us cuts a run short for the four-state and netlist checks, without a drain
    real stop_us = 0.0;

    initial begin
        wait (settings_read);
        if ($value$plusargs("stop_us=%f", stop_us) && stop_us > 0.0) begin
            #(stop_us * 1.0e6);
            $display("tb_top: run cut at %0.1f us", stop_us);
        end else begin
            #(duration * 1000.0);
            while (!quiet(0) && $realtime < duration * 1000.0 + DRAIN_LIMIT)
                #(1000000.0);
            if (!quiet(0))
                fail("consumer ports or bridge still busy at the drain limit");
        end
        $fclose(observed_fd);

        $display("tb_top: lines sent %0d %0d %0d %0d frames, %0d late", line0.frames_sent, line1.frames_sent,
                 line2.frames_sent, line3.frames_sent,
                 line0.late_frames + line1.late_frames + line2.late_frames + line3.late_frames);
        $display("tb_top: ports received %0d and %0d frames, %0d with errors, %0d cut in the preamble",
                 port0.frames, port1.frames, port0.error_frames + port1.error_frames,
                 port0.cut_frames + port1.cut_frames);
        $display("tb_top: SRAM 0 %0d reads %0d writes, SRAM 1 %0d reads %0d writes, %0d reads of never-written words",
                 sram0.reads, sram0.writes, sram1.reads, sram1.writes, sram0.unwritten_reads + sram1.unwritten_reads);
        $display("tb_top: bridge %0d of %0d commands answered, %0d abandoned, %0d stall cycles",
                 bridge.answered, bridge.command_count, bridge.unanswered, bridge.stall_cycles);
        $display("tb_top: SRAM 0 %0d and SRAM 1 %0d writes at the pins with the core in reset",
                 core_reset_writes0, core_reset_writes1);
        if (core_reset_writes0 < core_reset_writes_wanted || core_reset_writes1 < core_reset_writes_wanted)
            fail($sformatf("fewer SRAM writes at the pins with the core in reset than the %0d of the case",
                           core_reset_writes_wanted));
        total = errors + line0.errors + line1.errors + line2.errors + line3.errors + port0.errors + port1.errors
                + sram0.errors + sram1.errors + sram0_board.errors + sram1_board.errors + bridge.errors;
        $display("tb_top: simulated %0.1f us", $realtime / 1.0e6);
        if (total == 0) begin
            $display("tb_top: PASS");
            $finish;
        end else begin
            $display("tb_top: FAIL, %0d errors", total);
            $fatal(1, "testbench errors");
        end
    end

endmodule
