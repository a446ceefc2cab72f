`timescale 1ps/1ps

module tb_sram;

    localparam real PERIOD = 6667.0;

    reg        clk = 1'b0;
    reg        cke_n = 1'b0;
    reg        zz = 1'b0;
    reg        ce_n = 1'b1;
    reg        adv_ld_n = 1'b0;
    reg        we_n = 1'b1;
    reg        oe_n = 1'b0;
    reg [3:0]  bw_n = 4'hF;
    reg [19:0] a = 20'd0;
    reg        master_drive = 1'b0;
    reg [35:0] master_data = 36'd0;
    reg        armed = 1'b0;
    wire [35:0] dq_out;
    wire        dq_out_enable;

    nbt_sram #(.PARTITION(0)) sram (
        .clk(clk), .cke_n(cke_n), .zz(zz), .ce_n(ce_n), .adv_ld_n(adv_ld_n), .we_n(we_n), .oe_n(oe_n),
        .bw_n(bw_n), .a(a), .dq_in(master_drive ? master_data : {36{1'bz}}), .dq_in_drive({36{master_drive}}),
        .dq_out(dq_out), .dq_out_enable(dq_out_enable), .armed(armed)
    );

    always #(PERIOD / 2.0) clk = !clk;

    integer failures = 0;

    task check(input condition, input [8*64-1:0] text);
        begin
            if (!condition) begin
                failures = failures + 1;
                $display("%0t tb_sram: %0s", $time, text);
            end
        end
    endtask

    // shadow of the first 64 words
    reg [35:0] shadow [0:63];
    reg        shadow_valid [0:63];

    // accesses by edge, so each read is checked three edges after its own
    integer    edge_count = 0;
    reg        edge_read [0:7];
    reg [5:0]  edge_address [0:7];
    reg        edge_expect [0:7];
    integer    reads_checked = 0;
    integer    late_checked = 0;

    integer k;
    initial begin
        for (k = 0; k < 8; k = k + 1) begin
            edge_read[k] = 1'b0;
            edge_expect[k] = 1'b0;
            edge_address[k] = 6'd0;
        end
        for (k = 0; k < 64; k = k + 1)
            shadow_valid[k] = 1'b0;
    end

    reg     write_pending [0:1];
    reg [35:0] write_word [0:1];
    reg [3:0]  write_bytes [0:1];
    reg [5:0]  write_address [0:1];
    reg        drop_data = 1'b0;
    reg        skip_capture = 1'b0;
    integer    read_index;

    initial begin
        write_pending[0] = 1'b0;
        write_pending[1] = 1'b0;
    end

    always @(posedge clk) begin
        edge_read[edge_count % 8] = ce_n === 1'b0 && we_n === 1'b1 && adv_ld_n === 1'b0;
        edge_address[edge_count % 8] = a[5:0];
        edge_expect[edge_count % 8] = shadow_valid[a[5:0]];
        read_index = (edge_count + 5) % 8;
        edge_count = edge_count + 1;
        #500;
        if (edge_read[read_index] && edge_expect[read_index] && !skip_capture) begin
            check(dq_out_enable && dq_out === shadow[edge_address[read_index]], "read data wrong at the capture point");
            reads_checked = reads_checked + 1;
        end
`ifndef VERILATOR
        if (edge_read[read_index] && !skip_capture) begin
            #1000;
            check(dq_out === {36{1'bx}}, "read data still valid after its hold time");
            late_checked = late_checked + 1;
        end
`endif
    end

    // one access per cycle, inputs and write data changed at the falling edge
    task issue(input access, input write, input [5:0] address, input [3:0] bytes, input [35:0] word);
        integer bit_index;
        begin
            @(negedge clk);
            ce_n = !access;
            we_n = !(access && write);
            bw_n = access && write ? bytes : 4'hF;
            a = {14'h2A5, address};
            master_drive = write_pending[1] && !drop_data;
            master_data = write_word[1];
            if (write_pending[1]) begin
                for (bit_index = 0; bit_index < 36; bit_index = bit_index + 1)
                    if (!write_bytes[1][bit_index / 9])
                        shadow[write_address[1]][bit_index] = write_word[1][bit_index];
                shadow_valid[write_address[1]] = 1'b1;
            end
            write_pending[1] = write_pending[0];
            write_word[1] = write_word[0];
            write_bytes[1] = write_bytes[0];
            write_address[1] = write_address[0];
            write_pending[0] = access && write;
            write_word[0] = word;
            write_bytes[0] = bytes;
            write_address[0] = address;
        end
    endtask

    task idle(input integer cycles);
        integer i;
        begin
            for (i = 0; i < cycles; i = i + 1)
                issue(1'b0, 1'b0, 6'd0, 4'hF, 36'd0);
        end
    endtask

    integer errors_seen;
    integer i;

    task expect_errors(input [8*64-1:0] fault);
        begin
            idle(4);
            if (sram.errors > errors_seen)
                $display("tb_sram: caught %0s (%0d errors)", fault, sram.errors - errors_seen);
            else
                check(1'b0, fault);
            errors_seen = sram.errors;
        end
    endtask

    initial begin
        #(PERIOD * 3.25);
        armed = 1'b1;
        idle(2);

        // clean traffic
        for (i = 0; i < 16; i = i + 1)
            issue(1'b1, 1'b1, i, 4'h0, {4'h9, 32'h1000_0000 + i * 32'h0101_0101});
        idle(1);
        for (i = 0; i < 16; i = i + 1)
            issue(1'b1, 1'b0, i, 4'h0, 36'd0);
        idle(1);
        issue(1'b1, 1'b1, 6'd3, 4'b1010, 36'hF_FFFF_FFFF);
        issue(1'b1, 1'b1, 6'd4, 4'b0101, 36'h0_0000_0000);
        idle(1);
        issue(1'b1, 1'b0, 6'd3, 4'h0, 36'd0);
        issue(1'b1, 1'b0, 6'd4, 4'h0, 36'd0);
        issue(1'b1, 1'b0, 6'd40, 4'h0, 36'd0);
        idle(1);
        issue(1'b1, 1'b1, 6'd41, 4'h0, 36'h1_2345_6789);
        idle(1);
        issue(1'b1, 1'b0, 6'd41, 4'h0, 36'd0);
        issue(1'b1, 1'b0, 6'd5, 4'h0, 36'd0);
        idle(4);
        check(sram.errors == 0, "errors on clean traffic");
        check(reads_checked == 20, "not every read was checked");
        check(sram.unwritten_reads == 1, "the never-written read was not counted");
        $display("tb_sram: clean traffic, %0d reads checked, %0d late samples checked, %0d writes",
                 reads_checked, late_checked, sram.writes);
        errors_seen = sram.errors;
        skip_capture = 1'b1;

        // address hold
        @(posedge clk);
        #100 a = a ^ 20'h1;
        expect_errors("address hold violation");

        // write data setup
        issue(1'b1, 1'b1, 6'd7, 4'h0, 36'h5_5555_5555);
        idle(2);
        #(PERIOD / 2.0 - 500.0) master_data = ~master_data;
        expect_errors("write data setup violation");

        // read followed at once by a write
        issue(1'b1, 1'b0, 6'd7, 4'h0, 36'd0);
        issue(1'b1, 1'b1, 6'd8, 4'h0, 36'h0_0000_0000);
        expect_errors("bus contention on a turnaround");

        // write data left undriven
        drop_data = 1'b1;
        issue(1'b1, 1'b1, 6'd9, 4'h0, 36'h0_1234_5678);
        idle(2);
        drop_data = 1'b0;
        expect_errors("undriven write data");

        // burst
        @(negedge clk) adv_ld_n = 1'b1;
        @(negedge clk) adv_ld_n = 1'b0;
        expect_errors("burst access");

        // sleep
        @(negedge clk) zz = 1'b1;
        @(negedge clk) zz = 1'b0;
        expect_errors("zz high");

`ifndef VERILATOR
        @(negedge clk) ce_n = 1'bx;
        @(negedge clk) ce_n = 1'b1;
        expect_errors("unknown ce_n");
`endif

        if (failures == 0)
            $display("tb_sram: PASS");
        else
            $display("tb_sram: FAIL, %0d failures", failures);
        $finish;
    end

endmodule
