`timescale 1ps/1ps

// clause 22 PHY register model
module mdio_phy #(
    parameter [4:0]  ADDRESS = 5'd1,
    parameter [15:0] FILL = 16'h1000,
    parameter        OUTPUT_DELAY = 290000
) (
    input  wire mdc,
    input  wire line,
    input  wire master_o,
    input  wire master_oe,
    output reg  drive = 1'b0,
    output reg  value = 1'b1
);

    localparam IDLE = 3'd0, START = 3'd1, HEADER = 3'd2, TURNAROUND = 3'd3, DATA = 3'd4;

    reg [15:0] registers [0:31];
    integer    k;

    initial
        for (k = 0; k < 32; k = k + 1)
            registers[k] = FILL ^ (k * 16'h0111);

    integer errors = 0;
    integer frames = 0;
    integer reads = 0;
    integer writes = 0;
    integer preamble = 0;
    integer last_preamble = 0;
    integer run = 0;
    integer position = 0;
    reg [2:0]  state = IDLE;
    reg [11:0] header = 12'd0;
    reg [15:0] data = 16'd0;
    reg        answering = 1'b0;
    reg        writing = 1'b0;

    task fail(input [8*64-1:0] text);
        begin
            errors = errors + 1;
            $display("FAIL %0t %m: %0s", $time, text);
        end
    endtask

    reg [1:0] op = 2'b00;
    reg [4:0] phy = 5'd0;
    reg [4:0] register = 5'd0;

    // clock shape, at most 2.5 MHz with 160 ns high and low
    realtime last_rise = 0, last_fall = 0;
    realtime shortest_period = 1.0e12, shortest_high = 1.0e12, shortest_low = 1.0e12;

    always @(posedge mdc) begin
        if (last_rise > 0 && $realtime - last_rise < shortest_period)
            shortest_period = $realtime - last_rise;
        if (last_fall > 0 && $realtime - last_fall < shortest_low)
            shortest_low = $realtime - last_fall;
        last_rise = $realtime;
    end

    always @(negedge mdc) begin
        if (last_rise > 0 && $realtime - last_rise < shortest_high)
            shortest_high = $realtime - last_rise;
        last_fall = $realtime;
    end

    // master data must be steady from 10 ns before to 10 ns after each rising edge
    realtime last_change = 0;

    always @(master_o or master_oe) begin
        if (last_rise > 0 && $realtime - last_rise < 10000 && $realtime > 0)
            fail("master changed MDIO within 10 ns after MDC rose");
        last_change = $realtime;
    end

    always @(posedge mdc)
        if (master_oe && $realtime - last_change < 10000)
            fail("master changed MDIO within 10 ns before MDC rose");

    always @(posedge mdc) begin
        if (master_oe && drive)
            fail("master and phy both drive MDIO");

        case (state)
            IDLE:
                if (line) begin
                    run = run + 1;
                end else begin
                    if (run < 32)
                        fail("frame without 32 preamble ones");
                    preamble = run;
                    run = 0;
                    state = START;
                end

            START:
                if (line) begin
                    state = HEADER;
                    position = 0;
                end else begin
                    fail("bad start of frame");
                    state = IDLE;
                end

            HEADER: begin
                header = {header[10:0], line};
                position = position + 1;
                if (position == 12) begin
                    {op, phy, register} = header;
                    position = 0;
                    state = TURNAROUND;
                    answering = op == 2'b10 && phy == ADDRESS;
                    writing = op == 2'b01 && phy == ADDRESS;
                    if (op != 2'b10 && op != 2'b01)
                        fail("bad operation code");
                end
            end

            // both ends release the first turnaround bit of a read, and the phy drives the second low
            TURNAROUND: begin
                if (op == 2'b10 && master_oe)
                    fail("master drives in the turnaround");
                if (op == 2'b01 && line !== (position == 0))
                    fail("write turnaround is not 10");
                if (answering && position == 1 && line !== 1'b0)
                    fail("turnaround bit not driven low");
                if (answering && position == 0) begin
                    data = registers[register];
                    value <= #(OUTPUT_DELAY) 1'b0;
                    drive <= #(OUTPUT_DELAY) 1'b1;
                end
                if (answering && position == 1)
                    value <= #(OUTPUT_DELAY) data[15];
                position = position + 1;
                if (position == 2) begin
                    position = 0;
                    state = DATA;
                end
            end

            default: begin
                if (op == 2'b10 && master_oe)
                    fail("master drives read data");
                data = {data[14:0], answering ? data[15] : line};
                if (answering && line !== data[0])
                    fail("read data bit not on the line");
                position = position + 1;
                if (answering && position < 16)
                    value <= #(OUTPUT_DELAY) data[15];
                if (position == 16) begin
                    if (writing) begin
                        registers[register] = data;
                        writes = writes + 1;
                    end
                    if (answering) begin
                        drive <= #(OUTPUT_DELAY) 1'b0;
                        reads = reads + 1;
                    end
                    frames = frames + 1;
                    last_preamble = preamble;
                    answering = 1'b0;
                    writing = 1'b0;
                    run = 0;
                    state = IDLE;
                end
            end
        endcase

        // a run of 32 ones restarts a frame that the master abandoned
        if (state != IDLE && !answering) begin
            if (line)
                run = run + 1;
            else
                run = 0;
            if (run >= 32) begin
                state = IDLE;
                run = 32;
            end
        end else if (state == IDLE && !line) begin
            run = 0;
        end
    end

endmodule
