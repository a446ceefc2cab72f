`timescale 1ps/1ps

module tb_spill_era;

    reg clk = 1'b0;
    always #(5714) clk = !clk;

    reg          rst = 1'b1;
    reg  [1:0]   era = 2'd0;
    reg          miss_valid = 1'b0;
    wire         miss_ready;
    reg  [2:0]   miss_mshr = 3'd0;
    reg  [15:0]  miss_series = 16'd0;
    reg          miss_victim_dirty = 1'b0;
    reg  [15:0]  miss_victim_series = 16'd0;
    reg  [575:0] miss_victim_record = 576'd0;
    wire         fill_valid;
    reg          fill_ready = 1'b0;
    wire [2:0]   fill_mshr;
    wire [575:0] fill_record;
    wire         fill_current;
    reg          sram_down = 1'b0;
    wire         read_cmd_valid;
    reg          read_cmd_ready = 1'b0;
    wire [21:0]  read_cmd;
    wire         write_cmd_valid;
    reg          write_cmd_ready = 1'b0;
    wire [21:0]  write_cmd;
    wire         write_data_valid;
    reg          write_data_ready = 1'b0;
    wire [35:0]  write_data;
    reg          read_data_valid = 1'b0;
    wire         read_data_ready;
    reg  [77:0]  read_data = 78'd0;
    reg          write_done_valid = 1'b0;
    wire         write_done_ready;
    reg  [5:0]   write_done_tag = 6'd0;
    reg          reg_req = 1'b0;
    reg  [5:0]   reg_addr = 6'd0;
    wire [31:0]  reg_rdata;

    spill_engine dut (
        .clk(clk), .rst(rst), .era(era),
        .miss_valid(miss_valid), .miss_ready(miss_ready), .miss_mshr(miss_mshr), .miss_series(miss_series),
        .miss_victim_dirty(miss_victim_dirty), .miss_victim_series(miss_victim_series),
        .miss_victim_record(miss_victim_record), .miss_victim_note(era),
        .fill_valid(fill_valid), .fill_ready(fill_ready), .fill_mshr(fill_mshr), .fill_record(fill_record),
        .fill_current(fill_current),
        .sram_down(sram_down),
        .read_cmd_valid(read_cmd_valid), .read_cmd_ready(read_cmd_ready), .read_cmd(read_cmd),
        .write_cmd_valid(write_cmd_valid), .write_cmd_ready(write_cmd_ready), .write_cmd(write_cmd),
        .write_data_valid(write_data_valid), .write_data_ready(write_data_ready), .write_data(write_data),
        .read_data_valid(read_data_valid), .read_data_ready(read_data_ready), .read_data(read_data),
        .write_done_valid(write_done_valid), .write_done_ready(write_done_ready), .write_done_tag(write_done_tag),
        .reg_req(reg_req), .reg_we(1'b0), .reg_addr(reg_addr), .reg_wdata(32'd0), .reg_rdata(reg_rdata)
    );

    integer errors = 0;
    integer checks = 0;

    task check(input ok, input [8*72-1:0] what);
        begin
            checks = checks + 1;
            if (!ok) begin
                errors = errors + 1;
                $display("%t tb: %0s", $time, what);
            end
        end
    endtask

    // inputs change just after an edge
    task step;
        begin
            @(posedge clk) #1;
        end
    endtask

    function [575:0] record_of(input [15:0] series, input [31:0] salt);
        integer w;
        begin
            for (w = 0; w < 16; w = w + 1)
                record_of[36*w +: 36] = {4'h0, series ^ salt[15:0], w[7:0], salt[23:16]};
            record_of[35:32] = series[11:8];
            record_of[71:68] = series[15:12];
        end
    endfunction

    function [575:0] empty_of(input [15:0] series);
        begin
            empty_of = 576'd0;
            empty_of[35:32] = series[11:8];
            empty_of[71:68] = series[15:12];
        end
    endfunction

    task miss(input [2:0] mshr, input [15:0] series, input dirty, input [15:0] victim, input [575:0] record);
        integer wait_cycles;
        begin
            miss_valid = 1'b1;
            miss_mshr = mshr;
            miss_series = series;
            miss_victim_dirty = dirty;
            miss_victim_series = victim;
            miss_victim_record = record;
            wait_cycles = 0;
            @(posedge clk);
            while (!miss_ready && wait_cycles < 4000) begin
                @(posedge clk);
                wait_cycles = wait_cycles + 1;
            end
            #1 miss_valid = 1'b0;
            check(wait_cycles < 4000, "miss never taken");
        end
    endtask

    // a refill with its record and whether its era note is current as it is handed over
    task expect_fill(input [2:0] mshr, input [575:0] record, input current);
        integer wait_cycles;
        begin
            wait_cycles = 0;
            fill_ready = 1'b1;
            @(posedge clk);
            while (!fill_valid && wait_cycles < 4000) begin
                @(posedge clk);
                wait_cycles = wait_cycles + 1;
            end
            check(fill_valid && fill_mshr == mshr && fill_record === record, "wrong or missing refill");
            check(fill_current === current, current ? "refill with a current note shown not current" :
                                                      "refill with a note not current shown current");
            #1 fill_ready = 1'b0;
        end
    endtask

    // take one write-back, words and command, and return its tag
    reg [575:0] written;
    reg [21:0]  command;
    task take_write_back(input [15:0] series, input [575:0] record);
        integer w, wait_cycles;
        begin
            write_data_ready = 1'b1;
            w = 0;
            wait_cycles = 0;
            while (w < 16 && wait_cycles < 4000) begin
                @(posedge clk);
                if (write_data_valid) begin
                    written[36*w +: 36] = write_data;
                    w = w + 1;
                end
                wait_cycles = wait_cycles + 1;
            end
            #1 write_data_ready = 1'b0;
            write_cmd_ready = 1'b1;
            @(posedge clk);
            while (!write_cmd_valid && wait_cycles < 4000) begin
                @(posedge clk);
                wait_cycles = wait_cycles + 1;
            end
            command = write_cmd;
            #1 write_cmd_ready = 1'b0;
            check(written === record && command[15:0] == series, "write-back words or series wrong");
        end
    endtask

    task take_read(input [15:0] series);
        integer wait_cycles;
        reg     seen;
        begin
            wait_cycles = 0;
            read_cmd_ready = 1'b1;
            @(posedge clk);
            while (!read_cmd_valid && wait_cycles < 4000) begin
                @(posedge clk);
                wait_cycles = wait_cycles + 1;
            end
            command = read_cmd;
            seen = read_cmd_valid;
            #1 read_cmd_ready = 1'b0;
            check(seen && command[15:0] == series, "refill read missing or for another series");
        end
    endtask

    task give_read_data(input [5:0] tag, input [575:0] record);
        integer p;
        begin
            for (p = 0; p < 8; p = p + 1) begin
                read_data_valid = 1'b1;
                read_data = {tag, record[72*p +: 72]};
                @(posedge clk);
                while (!read_data_ready)
                    @(posedge clk);
                #1;
            end
            read_data_valid = 1'b0;
        end
    endtask

    task give_done(input [5:0] tag);
        begin
            write_done_valid = 1'b1;
            write_done_tag = tag;
            @(posedge clk);
            while (!write_done_ready)
                @(posedge clk);
            #1 write_done_valid = 1'b0;
        end
    endtask

    reg [31:0] value;
    task read_register(input [5:0] address);
        begin
            reg_req = 1'b1;
            reg_addr = address;
            step;
            reg_req = 1'b0;
            value = reg_rdata;
        end
    endtask

    // R as the cache unit counts it, 0 to 2 and back to 0
    task advance;
        begin
            era = era == 2'd2 ? 2'd0 : era + 2'd1;
            step;
        end
    endtask

    // the era pass shows in STATUS bit 11 and ends within the 1,024 cycles of its 512 words and a
    // few waits
    integer pass_cycles;
    task pass_ends;
        begin
            read_register(6'h00);
            check(value[11], "no era pass in STATUS after an advance");
            pass_cycles = 0;
            while (value[11] && pass_cycles < 1200) begin
                read_register(6'h00);
                pass_cycles = pass_cycles + 1;
            end
            check(!value[11], "era pass still running 1,200 cycles after the advance");
        end
    endtask

    // a series written back through a dirty miss and its completion, with the miss under era and
    // the write-back after it
    task write_back(input [2:0] mshr, input [15:0] series, input [15:0] other, input [575:0] record);
        begin
            miss(mshr, other, 1'b1, series, record);
            expect_fill(mshr, empty_of(other), 1'b1);
            take_write_back(series, record);
            give_done(command[21:16]);
        end
    endtask

    // an SRAM refill of series, read at once
    task sram_refill(input [2:0] mshr, input [15:0] series, input [575:0] record, input current);
        begin
            miss(mshr, series, 1'b0, 16'd0, 576'd0);
            take_read(series);
            give_read_data(command[21:16], record);
            expect_fill(mshr, record, current);
        end
    endtask

    // series by the word of the valid map that holds them, series[15:7]
    localparam [15:0] A = 16'hFF85;
    localparam [15:0] B = 16'h0012;
    localparam [15:0] C = 16'h8040;
    localparam [15:0] D = 16'h4321;
    localparam [15:0] E = 16'hFA11;
    localparam [15:0] F = 16'h0093;
    localparam [15:0] G = 16'hFE02;
    localparam [15:0] H = 16'h7777;
    localparam [15:0] J = 16'h0111;

    reg [575:0] record_a, record_c, record_d, record_e, record_f, record_g, record_j;
    reg [5:0]   held_tag;
    reg [31:0]  expired;
    integer     k;

    initial begin
        record_a = record_of(A, 32'h00110021);
        record_c = record_of(C, 32'h00330043);
        record_d = record_of(D, 32'h00440054);
        record_e = record_of(E, 32'h00550065);
        record_f = record_of(F, 32'h00660076);
        record_g = record_of(G, 32'h00770087);
        record_j = record_of(J, 32'h00880098);
        repeat (3) step;
        rst = 1'b0;
        repeat (520) step;

        // A evicted in era 0 while the SRAM domain is down, so that its write-back is issued in era
        // 1. The map takes the entry's note 0, which expires at the second advance, so the SRAM
        // refill after it is not current, nor after a third, when a note 0 would look current again.
        miss(3'd1, A, 1'b0, 16'd0, 576'd0);
        expect_fill(3'd1, empty_of(A), 1'b1);
        sram_down = 1'b1;
        miss(3'd2, B, 1'b1, A, record_a);
        expect_fill(3'd2, empty_of(B), 1'b1);
        advance;
        pass_ends;
        sram_down = 1'b0;
        take_write_back(A, record_a);
        give_done(command[21:16]);
        sram_refill(3'd3, A, record_a, 1'b1);
        advance;
        pass_ends;
        sram_refill(3'd4, A, record_a, 1'b0);
        read_register(6'h0E);
        check(value == 32'd1, "REFILL_EXPIRED does not count the SRAM refill with an expired note");
        advance;
        pass_ends;
        sram_refill(3'd5, A, record_a, 1'b0);

        // C waits in the victim buffer from era 0: current in eras 0 and 2, expired at the advance to
        // 1 and not current again in era 0. Copies from the buffer never count in REFILL_EXPIRED.
        sram_down = 1'b1;
        miss(3'd1, D, 1'b1, C, record_c);
        expect_fill(3'd1, empty_of(D), 1'b1);
        miss(3'd2, C, 1'b0, 16'd0, 576'd0);
        expect_fill(3'd2, record_c, 1'b1);
        advance;
        pass_ends;
        miss(3'd3, C, 1'b0, 16'd0, 576'd0);
        expect_fill(3'd3, record_c, 1'b1);
        advance;
        miss(3'd4, C, 1'b0, 16'd0, 576'd0);
        expect_fill(3'd4, record_c, 1'b0);
        pass_ends;
        advance;
        pass_ends;
        miss(3'd5, C, 1'b0, 16'd0, 576'd0);
        expect_fill(3'd5, record_c, 1'b0);
        read_register(6'h0E);
        check(value == 32'd2, "REFILL_EXPIRED counts a copy from the victim buffer");
        sram_down = 1'b0;
        take_write_back(C, record_c);
        give_done(command[21:16]);

        // D written back in era 1 and read while current, its read held over two advances, each
        // with its pass: the note expires in flight, and stays expired over a third, when it would
        // look current again
        advance;
        write_back(3'd1, D, H, record_d);
        miss(3'd2, D, 1'b0, 16'd0, 576'd0);
        take_read(D);
        held_tag = command[21:16];
        for (k = 0; k < 3; k = k + 1) begin
            advance;
            pass_ends;
        end
        give_read_data(held_tag, record_d);
        expect_fill(3'd2, record_d, 1'b0);
        read_register(6'h0E);
        expired = value;
        $display("REFILL_EXPIRED %0d after an SRAM read that expired in flight", expired);
        check(expired == 32'd2 || expired == 32'd3, "REFILL_EXPIRED outside 2 to 3");

        // E (word 500) and F (word 1) written back in era 1, then two advances. Right after the
        // second, a lookup of E, whose word the pass has not reached, and of F, whose word it has
        // passed, both find the note not current. Write-backs of G (word 508) and then J (word 2),
        // both evicted in the era before, are set as the pass starts, into a word that it has not
        // reached and then into one that it has passed, and both keep their notes.
        for (k = 0; k < 3 && era != 2'd1; k = k + 1)
            advance;
        write_back(3'd1, E, H, record_e);
        write_back(3'd2, F, H, record_f);
        sram_down = 1'b1;
        advance;
        pass_ends;
        miss(3'd3, 16'h1111, 1'b1, G, record_g);
        expect_fill(3'd3, empty_of(16'h1111), 1'b1);
        miss(3'd4, 16'h2222, 1'b1, J, record_j);
        expect_fill(3'd4, empty_of(16'h2222), 1'b1);
        advance;
        sram_down = 1'b0;
        take_write_back(G, record_g);
        give_done(command[21:16]);
        take_write_back(J, record_j);
        give_done(command[21:16]);
        read_register(6'h00);
        check(value[11], "directed case missed its point: the pass had ended before the lookups");
        sram_refill(3'd5, E, record_e, 1'b0);
        sram_refill(3'd6, F, record_f, 1'b0);
        pass_ends;
        sram_refill(3'd1, G, record_g, 1'b1);
        sram_refill(3'd2, J, record_j, 1'b1);

        // lookups that meet the pass at words 0 to 15, each a cycle later after its advance
        for (k = 0; k < 16; k = k + 1) begin
            write_back(3'd1, {k[8:0], 7'h05}, H, record_of({k[8:0], 7'h05}, k));
            advance;
            pass_ends;
            advance;
            repeat (2 * k) step;
            sram_refill(3'd2, {k[8:0], 7'h05}, record_of({k[8:0], 7'h05}, k), 1'b0);
            pass_ends;
        end

        // a core reset in mid-pass abandons it and clears the map, and a pass after it runs
        advance;
        repeat (300) step;
        read_register(6'h00);
        check(value[11], "directed case missed its point: no pass in progress before the core reset");
        rst = 1'b1;
        era = 2'd0;
        repeat (3) step;
        rst = 1'b0;
        repeat (520) step;
        read_register(6'h00);
        check(value[11:10] == 2'b00, "era pass or clear still shown after the core reset");
        read_register(6'h0E);
        check(value == 32'd0, "REFILL_EXPIRED not cleared by the core reset");
        miss(3'd1, A, 1'b0, 16'd0, 576'd0);
        expect_fill(3'd1, empty_of(A), 1'b1);
        write_back(3'd2, E, H, record_e);
        advance;
        pass_ends;
        sram_refill(3'd3, E, record_e, 1'b1);

        $display("%0d checks", checks);
        if (errors == 0 && checks > 0)
            $display("PASS tb_spill_era");
        else
            $display("FAIL tb_spill_era: %0d errors", errors);
        $finish;
    end

    initial begin
        #(2000000000);
        $display("FAIL tb_spill_era: time-out");
        $finish;
    end

endmodule
