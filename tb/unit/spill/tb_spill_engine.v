`timescale 1ps/1ps

module tb_spill_engine;

    reg clk = 1'b0;
    always #(5714) clk = !clk;

    reg          rst = 1'b1;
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
        .clk(clk), .rst(rst), .era(2'd0),
        .miss_valid(miss_valid), .miss_ready(miss_ready), .miss_mshr(miss_mshr), .miss_series(miss_series),
        .miss_victim_dirty(miss_victim_dirty), .miss_victim_series(miss_victim_series),
        .miss_victim_record(miss_victim_record), .miss_victim_note(2'd0),
        .fill_valid(fill_valid), .fill_ready(fill_ready), .fill_mshr(fill_mshr), .fill_record(fill_record),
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

    task check(input ok, input [8*64-1:0] what);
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
            while (!miss_ready && wait_cycles < 2000) begin
                @(posedge clk);
                wait_cycles = wait_cycles + 1;
            end
            #1 miss_valid = 1'b0;
            check(wait_cycles < 2000, "miss never taken");
        end
    endtask

    task expect_fill(input [2:0] mshr, input [575:0] record);
        integer wait_cycles;
        begin
            wait_cycles = 0;
            fill_ready = 1'b1;
            @(posedge clk);
            while (!fill_valid && wait_cycles < 2000) begin
                @(posedge clk);
                wait_cycles = wait_cycles + 1;
            end
            check(fill_valid && fill_mshr == mshr && fill_record === record, "wrong or missing refill");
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
            while (w < 16 && wait_cycles < 2000) begin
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
            while (!write_cmd_valid && wait_cycles < 2000) begin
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
            while (!read_cmd_valid && wait_cycles < 2000) begin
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

    task sram_reset;
        begin
            sram_down = 1'b1;
            repeat (6) step;
            sram_down = 1'b0;
        end
    endtask

    reg [5:0]   old_tag, new_tag;
    reg [575:0] record_a, record_b;

    initial begin
        record_a = record_of(16'hA123, 32'h00510077);
        record_b = record_of(16'hB456, 32'h00620088);
        repeat (3) step;
        rst = 1'b0;
        repeat (520) step;

        // A and B refill empty, and B's miss evicts A dirty
        miss(3'd1, 16'hA123, 1'b0, 16'd0, 576'd0);
        expect_fill(3'd1, empty_of(16'hA123));
        miss(3'd2, 16'hB456, 1'b1, 16'hA123, record_a);
        expect_fill(3'd2, empty_of(16'hB456));

        // completions are held over each SRAM reset, so the old generation really reaches the engine
        // A's write-back goes out, its completion is held over an SRAM reset
        take_write_back(16'hA123, record_a);
        old_tag = command[21:16];
        sram_reset;
        give_done(old_tag);
        repeat (4) step;
        read_register(6'h00);
        check(value[5:0] == 6'd1, "completion of the old generation freed the entry");
        check(value[8] != old_tag[5], "generation did not change");

        // it is sent again under the new generation and completes
        take_write_back(16'hA123, record_a);
        new_tag = command[21:16];
        check(new_tag[5] != old_tag[5] && new_tag[4:0] == old_tag[4:0], "write-back not reissued with the next generation");
        give_done(new_tag);
        repeat (4) step;
        read_register(6'h00);
        check(value[5:0] == 6'd0, "entry not freed by its completion");

        // A misses again and reads the SRAM, and the read data is held over a second reset
        miss(3'd3, 16'hA123, 1'b1, 16'hB456, record_b);
        take_read(16'hA123);
        old_tag = command[21:16];
        sram_reset;
        // a miss in the first cycle after the reset, for B, whose write-back is sent but not complete
        miss(3'd4, 16'hB456, 1'b0, 16'd0, 576'd0);
        take_write_back(16'hB456, record_b);
        new_tag = command[21:16];
        give_read_data(old_tag, record_of(16'hA123, 32'h00FF00FF));
        expect_fill(3'd4, record_b);
        take_read(16'hA123);
        check(command[21] != old_tag[5] && command[18:16] == 3'd3, "refill read not reissued with the next generation");
        give_read_data(command[21:16], record_a);
        expect_fill(3'd3, record_a);
        give_done(new_tag);
        repeat (4) step;

        read_register(6'h08); check(value == 32'd1, "REFILL_SRAM");
        read_register(6'h09); check(value == 32'd1, "REFILL_VICTIM");
        read_register(6'h0A); check(value == 32'd2, "REFILL_EMPTY");
        read_register(6'h0B); check(value == 32'd2, "WRITEBACKS");
        read_register(6'h0D); check(value == 32'd2, "REISSUED");
        read_register(6'h00); check(value[5:0] == 6'd0, "victim buffer not empty at the end");

        $display("%0d checks", checks);
        if (errors == 0 && checks > 0)
            $display("PASS tb_spill_engine");
        else
            $display("FAIL tb_spill_engine: %0d errors", errors);
        $finish;
    end

    initial begin
        #(100000000);
        $display("FAIL tb_spill_engine: time-out");
        $finish;
    end

endmodule
