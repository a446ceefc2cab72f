`timescale 1ps/1ps

module tb_bram;

    reg clk = 1'b0;
    always #5000 clk = !clk;

    reg        we;
    reg [1:0]  we_bytes;
    reg        re;
    reg [13:0] wa;
    reg [13:0] ra;
    reg [35:0] wd;
    integer    mismatches = 0;
    integer    compared = 0;
    integer    cycle;

`define SDP(name, aw, dw) \
    wire [dw-1:0] name``_rtl; \
    wire [dw-1:0] name``_net; \
    name name``_r (.clk(clk), .we(we), .wa(wa[aw-1:0]), .wd(wd[dw-1:0]), .re(re), .ra(ra[aw-1:0]), .rd(name``_rtl)); \
    name``_gate name``_g (.clk(clk), .we(we), .wa(wa[aw-1:0]), .wd(wd[dw-1:0]), .re(re), .ra(ra[aw-1:0]), .rd(name``_net));

    `SDP(bram_w36, 9, 36)
    `SDP(bram_w18, 10, 18)
    `SDP(bram_w9, 11, 9)
    `SDP(bram_w4, 12, 4)
    `SDP(bram_w1, 14, 1)
    `SDP(bram_deep, 11, 36)

    wire [17:0] bytes_rtl, bytes_net;
    bram_bytes bytes_r (.clk(clk), .we(we_bytes), .wa(wa[9:0]), .wd(wd[17:0]), .re(re), .ra(ra[9:0]), .rd(bytes_rtl));
    bram_bytes_gate bytes_g (.clk(clk), .we(we_bytes), .wa(wa[9:0]), .wd(wd[17:0]), .re(re), .ra(ra[9:0]), .rd(bytes_net));

    wire [17:0] old_rtl, old_net, new_rtl, new_net;
    bram_old old_r (.clk(clk), .we(we), .a(wa[9:0]), .wd(wd[17:0]), .rd(old_rtl));
    bram_old_gate old_g (.clk(clk), .we(we), .a(wa[9:0]), .wd(wd[17:0]), .rd(old_net));
    bram_new new_r (.clk(clk), .we(we), .a(wa[9:0]), .wd(wd[17:0]), .rd(new_rtl));
    bram_new_gate new_g (.clk(clk), .we(we), .a(wa[9:0]), .wd(wd[17:0]), .rd(new_net));

    task compare(input [35:0] rtl, input [35:0] net, input [8*16-1:0] name);
        begin
            if (^rtl !== 1'bx) begin
                compared = compared + 1;
                if (rtl !== net) begin
                    mismatches = mismatches + 1;
                    if (mismatches <= 10)
                        $display("%0t tb_bram: %0s netlist %h, RTL %h", $time, name, net, rtl);
                end
            end
        end
    endtask

    always @(negedge clk) begin
        compare(bram_w36_rtl, bram_w36_net, "w36");
        compare(bram_w18_rtl, bram_w18_net, "w18");
        compare(bram_w9_rtl, bram_w9_net, "w9");
        compare(bram_w4_rtl, bram_w4_net, "w4");
        compare(bram_w1_rtl, bram_w1_net, "w1");
        compare(bram_deep_rtl, bram_deep_net, "deep");
        compare(bytes_rtl, bytes_net, "bytes");
        compare(old_rtl, old_net, "old");
        compare(new_rtl, new_net, "new");
    end

    // a full write pass so that every word is known, then random traffic on a few hot addresses
    initial begin
        we = 1'b0;
        we_bytes = 2'b00;
        re = 1'b0;
        wa = 0;
        ra = 0;
        wd = 0;
        for (cycle = 0; cycle < 16384; cycle = cycle + 1) begin
            @(posedge clk);
            #1000;
            we = 1'b1;
            we_bytes = 2'b11;
            wa = cycle;
            wd = {$random, $random};
        end
        for (cycle = 0; cycle < 20000; cycle = cycle + 1) begin
            @(posedge clk);
            #1000;
            we = $random;
            we_bytes = $random;
            re = $random;
            wa = $random % 64;
            ra = $random % 64;
            wd = {$random, $random};
        end
        @(posedge clk);
        #1000;
        $display("tb_bram: %0d comparisons, %0d mismatches", compared, mismatches);
        if (mismatches == 0 && compared > 100000)
            $display("tb_bram: PASS");
        else
            $display("tb_bram: FAIL");
        $finish;
    end

endmodule
