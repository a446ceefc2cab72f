`timescale 1ps/1ps

// pin-level 1M x 36 pipelined no-bus-latency SRAM with assumed timing figures
module sram_model #(
    parameter T_CO = 3200,
    parameter T_OH = 1000,
    parameter T_LZ = 1500,
    parameter T_HZ = 3000,
    parameter T_SU = 1400,
    parameter T_H  = 400
) (
    input  wire        clk,
    input  wire        cke_n,
    input  wire        zz,
    input  wire        ce_n,
    input  wire        adv_ld_n,
    input  wire        we_n,
    input  wire        oe_n,
    input  wire [3:0]  bw_n,
    input  wire [19:0] a,
    input  wire [35:0] dq_in,
    input  wire [35:0] dq_in_en,
    output reg  [35:0] dq_out,
    output reg         dq_out_en
);

    reg [35:0] mem [0:1048575];
    reg        written [0:1048575];

    integer errors = 0;
    integer reads = 0;
    integer writes = 0;
    integer unwritten_reads = 0;
    integer deselects = 0;

    // read access event for the testbench
    reg        read_event = 1'b0;
    reg [19:0] read_event_address = 20'd0;

    integer k;
    initial begin
        for (k = 0; k < 1048576; k = k + 1)
            written[k] = 1'b0;
        dq_out = 36'h5A5A5A5A5;
        dq_out_en = 1'b0;
    end

    task fail(input [8*48-1:0] what);
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("%t sram_model: %0s", $time, what);
        end
    endtask

    // setup and hold of the command pins
    time last_edge = 0;
    time last_command_change = 0;

    always @(ce_n or we_n or bw_n or a or adv_ld_n) begin
        last_command_change = $time;
        if (last_edge != 0 && $time - last_edge < T_H)
            fail("command hold violation");
    end

    // setup and hold of write data is checked only on the edges that sample it
    time last_data_change = 0;
    reg  data_edge_pending = 1'b0;
    time data_edge_time = 0;

    always @(dq_in or dq_in_en) begin
        last_data_change = $time;
        if (data_edge_pending && $time - data_edge_time < T_H)
            fail("write data hold violation");
    end

    // access pipeline
    reg        op_valid [0:2];
    reg        op_write [0:2];
    reg [19:0] op_address [0:2];
    reg [3:0]  op_bytes [0:2];
    reg        read_cycle = 1'b0;
    reg [35:0] value;
    reg [35:0] poison = 36'h5A5A5A5A5;
    reg [35:0] merged;
    integer    b;

    initial begin
        for (k = 0; k < 3; k = k + 1) begin
            op_valid[k] = 1'b0;
            op_write[k] = 1'b0;
            op_address[k] = 20'd0;
            op_bytes[k] = 4'hF;
        end
    end

    always @(posedge clk) begin
        last_edge = $time;
        data_edge_pending = 1'b0;
        poison = {$random, $random};

        if (cke_n !== 1'b0) fail("cke_n not low");
        if (zz !== 1'b0) fail("zz not low");
        if (adv_ld_n !== 1'b0) fail("burst or unknown adv_ld_n");
        if (oe_n !== 1'b0) fail("oe_n not low");
        if ($time - last_command_change < T_SU && $time > T_SU) fail("command setup violation");

        // new access
        op_valid[2] = op_valid[1];
        op_write[2] = op_write[1];
        op_address[2] = op_address[1];
        op_bytes[2] = op_bytes[1];
        op_valid[1] = op_valid[0];
        op_write[1] = op_write[0];
        op_address[1] = op_address[0];
        op_bytes[1] = op_bytes[0];
        if (ce_n === 1'b1) begin
            op_valid[0] = 1'b0;
            deselects = deselects + 1;
        end else if (ce_n === 1'b0 && (we_n === 1'b0 || we_n === 1'b1) && ^a !== 1'bx) begin
            op_valid[0] = 1'b1;
            op_write[0] = !we_n;
            op_address[0] = a;
            op_bytes[0] = bw_n;
            if (we_n && ^bw_n === 1'bx) fail("unknown byte writes");
        end else begin
            op_valid[0] = 1'b0;
            fail("unknown command");
        end

        // data phase of the access two edges back
        if (op_valid[2] && op_write[2]) begin
            data_edge_pending = 1'b1;
            data_edge_time = $time;
            if ($time - last_data_change < T_SU) fail("write data setup violation");
            if (dq_in_en !== {36{1'b1}}) fail("write data not driven");
            if (^dq_in === 1'bx) fail("write data unknown");
            merged = mem[op_address[2]];
            for (b = 0; b < 4; b = b + 1)
                if (!op_bytes[2][b])
                    merged[9*b +: 9] = dq_in[9*b +: 9];
            mem[op_address[2]] = merged;
            written[op_address[2]] = 1'b1;
            writes = writes + 1;
        end

        if (read_cycle) begin
            dq_out <= #(T_OH) poison;
            if (!(op_valid[2] && !op_write[2]))
                dq_out_en <= #(T_HZ) 1'b0;
        end

        read_cycle = op_valid[2] && !op_write[2];
        if (read_cycle) begin
            reads = reads + 1;
            if (!written[op_address[2]])
                unwritten_reads = unwritten_reads + 1;
            value = written[op_address[2]] ? mem[op_address[2]] : poison;
            read_event = !read_event;
            read_event_address = op_address[2];
            dq_out_en <= #(T_LZ) 1'b1;
            dq_out <= #(T_LZ) poison;
            dq_out <= #(T_CO) value;
        end
    end

    // the pad must never be driven from both ends
    always @(dq_out_en or dq_in_en)
        if (dq_out_en && |dq_in_en)
            fail("bus contention");

endmodule
