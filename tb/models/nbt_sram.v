`timescale 1ps/1ps

module nbt_sram #(
    parameter integer PARTITION = 0,
    parameter real    T_CO = 3200.0,
    parameter real    T_OH = 1000.0,
    parameter real    T_HZ = 3000.0,
    parameter real    T_SU = 1200.0,
    parameter real    T_H = 300.0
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
    input  wire [35:0] dq_in_drive,
    output reg  [35:0] dq_out = 36'd0,
    output wire        dq_out_enable,
    input  wire        armed
);

    integer errors = 0;
    integer reads = 0;
    integer writes = 0;
    integer deselects = 0;
    integer unwritten_reads = 0;
    integer unknown_writes = 0;

    task fail(input [8*64-1:0] text);
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("%0t nbt_sram %0d: %0s", $time, PARTITION, text);
        end
    endtask

    reg [35:0] memory [0:1048575];
    reg        written [0:1048575];

    integer k;
    initial
        for (k = 0; k < 1048576; k = k + 1)
            written[k] = 1'b0;

    // words that must read as unknown are driven as random junk where the simulator has no X
    function [35:0] junk(input integer unused);
        begin
`ifdef VERILATOR
            junk = {$random, $random};
`else
            junk = {36{1'bx}};
`endif
        end
    endfunction

    // input timing
    real last_edge = -1.0e9;
    real last_input_change = -1.0e9;
    real last_dq_change = -1.0e9;
    real data_edge = -1.0e9;

    always @(a or ce_n or we_n or bw_n or adv_ld_n or cke_n) begin
        if (armed && $realtime - last_edge < T_H)
            fail("address or control hold violation");
        last_input_change = $realtime;
    end

    always @(dq_in or dq_in_drive) begin
        if (armed && $realtime - data_edge < T_H)
            fail("write data hold violation");
        last_dq_change = $realtime;
    end

    // the access at edge n uses the data bus at edge n + 2
    reg        access_valid [0:1];
    reg        access_write [0:1];
    reg [19:0] access_address [0:1];
    reg [3:0]  access_bytes [0:1];

    initial begin
        access_valid[0] = 1'b0;
        access_valid[1] = 1'b0;
        access_write[0] = 1'b0;
        access_write[1] = 1'b0;
        access_address[0] = 20'd0;
        access_address[1] = 20'd0;
        access_bytes[0] = 4'hF;
        access_bytes[1] = 4'hF;
    end

    reg drive_on = 1'b0;

    assign dq_out_enable = drive_on && oe_n === 1'b0;

    reg        next_due = 1'b0;
    reg [35:0] next_value = 36'd0;
    reg        read_due;
    reg [35:0] read_value;
    reg [35:0] merged;
    reg [3:0]  bytes;
    reg        new_valid;
    reg        new_write;
    integer    bit_index;
    reg        undriven;

    always @(posedge clk) begin
        if ($realtime - last_edge < T_CO)
            fail("clock period shorter than the output timing");
        last_edge = $realtime;

        if (armed) begin
            if (^{cke_n, zz, ce_n, adv_ld_n, we_n, oe_n, bw_n, a} === 1'bx)
                fail("unknown control or address at a clock edge");
            if (zz !== 1'b0)
                fail("zz not low");
            if ($realtime - last_input_change < T_SU)
                fail("address or control setup violation");
        end

        read_due = 1'b0;
        if (cke_n === 1'b0) begin
            // data phase of the access two edges back
            if (access_valid[1] && access_write[1]) begin
                data_edge = $realtime;
                if ($realtime - last_dq_change < T_SU)
                    fail("write data setup violation");
                bytes = access_bytes[1];
                undriven = 1'b0;
                merged = memory[access_address[1]];
                for (bit_index = 0; bit_index < 36; bit_index = bit_index + 1)
                    if (!bytes[bit_index / 9]) begin
                        merged[bit_index] = dq_in[bit_index];
                        if (dq_in_drive[bit_index] !== 1'b1)
                            undriven = 1'b1;
                    end
                if (undriven)
                    fail("write data not driven");
                if (^merged === 1'bx)
                    unknown_writes = unknown_writes + 1;
                memory[access_address[1]] = merged;
                written[access_address[1]] = 1'b1;
                writes = writes + 1;
            end else if (access_valid[1]) begin
                read_due = 1'b1;
                reads = reads + 1;
                if (written[access_address[1]]) begin
                    read_value = memory[access_address[1]];
                end else begin
                    read_value = junk(0);
                    unwritten_reads = unwritten_reads + 1;
                end
            end

            // new access at this edge
            new_valid = 1'b0;
            new_write = 1'b0;
            if (adv_ld_n === 1'b1) begin
                fail("burst access (adv_ld_n high)");
            end else if (adv_ld_n === 1'b0 && ce_n === 1'b0) begin
                if (we_n === 1'b0 || we_n === 1'b1) begin
                    new_valid = 1'b1;
                    new_write = !we_n;
                end
            end else if (ce_n === 1'b1) begin
                deselects = deselects + 1;
            end
            access_valid[1] = access_valid[0];
            access_write[1] = access_write[0];
            access_address[1] = access_address[0];
            access_bytes[1] = access_bytes[0];
            access_valid[0] = new_valid;
            access_write[0] = new_write;
            access_address[0] = a;
            access_bytes[0] = bw_n;
        end

        next_due = read_due;
        next_value = read_value;
    end

    // Read data moves in its own process, because one that waits inside would be resumed
    // after the FPGA's outputs have changed. The bus turns on with junk, holds the previous
    // word until T_OH and shows the new word at T_CO.
    reg        due;
    reg [35:0] value;

    always @(posedge clk) begin
        #(T_OH);
        due = next_due;
        value = next_value;
        if (due || drive_on) begin
            drive_on = 1'b1;
            dq_out = junk(0);
        end
        #(T_HZ - T_OH);
        if (!due)
            drive_on = 1'b0;
        #(T_CO - T_HZ);
        if (due)
            dq_out = value;
    end

    // contention at the SRAM pins
    reg contention = 1'b0;

    always @(dq_out_enable or dq_in_drive)
        if (dq_out_enable && |dq_in_drive) begin
            if (!contention)
                fail("bus contention: dq driven by the FPGA while the SRAM drives it");
            contention = 1'b1;
        end else begin
            contention = 1'b0;
        end

endmodule
