`timescale 1ps/1ps

module tb_rgmii_loop;

    wire       rxc;
    wire [3:0] rxd;
    wire       rx_ctl;

    rgmii_source #(.LINE("p0a")) source (.rxc(rxc), .rxd(rxd), .rx_ctl(rx_ctl));

    wire [3:0] rise;
    wire [3:0] fall;
    wire       ctl_rise;
    wire       ctl_fall;
    wire       txc;
    wire [3:0] txd;
    wire       tx_ctl;

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_bit
            IDDRX1F capture (.D(rxd[i]), .SCLK(rxc), .RST(1'b0), .Q0(rise[i]), .Q1(fall[i]));
            ODDRX1F launch (.SCLK(rxc), .RST(1'b0), .D0(rise[i]), .D1(fall[i]), .Q(txd[i]));
        end
    endgenerate

    IDDRX1F ctl_capture (.D(rx_ctl), .SCLK(rxc), .RST(1'b0), .Q0(ctl_rise), .Q1(ctl_fall));
    ODDRX1F ctl_launch (.SCLK(rxc), .RST(1'b0), .D0(ctl_rise), .D1(ctl_fall), .Q(tx_ctl));
    ODDRX1F clock_launch (.SCLK(rxc), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(txc));

    integer observed_fd = 0;
    reg     armed = 1'b0;
    reg     cut_allowed = 1'b0;

    rgmii_sink #(.PARTITION(0)) sink (
        .txc(txc), .txd(txd), .tx_ctl(tx_ctl), .armed(armed), .cut_allowed(cut_allowed), .observed_fd(observed_fd)
    );

    string  observed_path;
    integer stop_ns = 100000;
    integer expect_tx_er = 0;

    initial begin
        if (!$value$plusargs("observed=%s", observed_path))
            observed_path = "observed.txt";
        if ($value$plusargs("stop_ns=%d", stop_ns)) ;
        if ($value$plusargs("tx_er=%d", expect_tx_er)) ;
        cut_allowed = $test$plusargs("cut_allowed");
        observed_fd = $fopen(observed_path, "w");
        #(1000000.0);
        armed = 1'b1;
        #(stop_ns * 1000.0 - 1000000.0);
        $fclose(observed_fd);
        $display("tb_rgmii_loop: sent %0d, received %0d, with error %0d, late %0d, source errors %0d, sink errors %0d",
                 source.frames_sent, sink.frames, sink.error_frames, source.late_frames, source.errors,
                 sink.errors);
        if (source.errors == 0 && sink.errors == (cut_allowed ? 0 : expect_tx_er) && sink.error_frames == expect_tx_er
            && sink.frames == source.frames_sent && sink.frames > 0)
            $display("tb_rgmii_loop: PASS");
        else
            $display("tb_rgmii_loop: FAIL");
        $finish;
    end

endmodule
