`timescale 1ps/1ps

module tb_usb;

    reg usb_clk = 1'b0;
    always #(8333.0) usb_clk = !usb_clk;

    wire [7:0] usb_d;
    wire       rxf_n;
    wire       txe_n;
    reg        rd_n = 1'b1;
    reg        wr_n = 1'b1;
    reg        oe_n = 1'b1;
    reg        drive = 1'b0;
    reg [7:0]  drive_data = 8'd0;
    integer    observed_fd = 0;

    assign usb_d = drive ? drive_data : 8'bz;

    usb_fifo_bridge bridge (
        .clk(usb_clk), .d(usb_d), .rxf_n(rxf_n), .txe_n(txe_n), .rd_n(rd_n), .wr_n(wr_n), .oe_n(oe_n),
        .siwu_n(1'b1), .armed(1'b1), .board_reset(1'b0), .fpga_drive(drive), .observed_fd(observed_fd)
    );

    string  observed_path;
    string  fault;
    reg [7:0]  command;
    reg [15:0] address;
    reg [31:0] data;
    reg [39:0] answer;
    integer    count;
    integer    need;

    task take(output [7:0] value);
        begin
            value = 8'd0;
            @(posedge usb_clk);
            while (rxf_n !== 1'b0)
                @(posedge usb_clk);
            value = usb_d;
        end
    endtask

    initial begin
        if (!$value$plusargs("observed=%s", observed_path))
            observed_path = "observed.txt";
        if (!$value$plusargs("fault=%s", fault))
            fault = "none";
        observed_fd = $fopen(observed_path, "w");

        // outputs change 1 ns after each edge, as a registered FPGA output would
        forever begin
            // command bytes
            @(posedge usb_clk);
            while (rxf_n !== 1'b0)
                @(posedge usb_clk);
            #1000;
            if (fault == "contention")
                drive = 1'b1;
            oe_n = 1'b0;
            if (fault == "early_read")
                rd_n = 1'b0;
            @(posedge usb_clk);
            #1000;
            drive = 1'b0;
            rd_n = 1'b0;
            take(command);
            need = command == 8'h57 ? 6 : 2;
            data = 32'd0;
            take(address[15:8]);
            take(address[7:0]);
            for (count = 2; count < need; count = count + 1) begin
                take(answer[7:0]);
                data = {data[23:0], answer[7:0]};
            end
            #1000;
            rd_n = 1'b1;
            oe_n = 1'b1;

            // answer after a pretend core access
            repeat (10) @(posedge usb_clk);
            if (address[15:12] == 4'h2)
                answer = {8'd1, 32'd0};
            else if (command == 8'h57)
                answer = 40'd0;
            else
                answer = {8'd0, address == 16'h0000 ? 32'h4B4F4231 : {16'd0, address}};
            count = command == 8'h57 ? 1 : 5;
            #1000;
            drive = 1'b1;
            wr_n = 1'b0;
            drive_data = answer[39:32];
            while (count > 0) begin
                @(posedge usb_clk);
                if (txe_n === 1'b0) begin
                    count = count - 1;
                    answer = {answer[31:0], 8'd0};
                end
                #1000;
                drive_data = answer[39:32];
            end
            wr_n = 1'b1;
            drive = 1'b0;
        end
    end

    initial begin
        #(40000000.0);
        $fclose(observed_fd);
        $display("tb_usb: %0d commands answered, %0d stall cycles, %0d rapid starts, %0d errors",
                 bridge.answered, bridge.stall_cycles, bridge.rapid_starts, bridge.errors);
        if (bridge.errors == 0 && bridge.answered == bridge.command_count && bridge.command_count > 0
            && bridge.rapid_starts == 1 && bridge.rapid_immediate == 1)
            $display("tb_usb: PASS");
        else
            $display("tb_usb: FAIL");
        $finish;
    end

endmodule
