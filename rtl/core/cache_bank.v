module cache_bank (
    input  wire         clk,
    input  wire         write_enable,
    input  wire [8:0]   write_address,
    input  wire [575:0] write_data,
    input  wire         read_enable,
    input  wire [8:0]   read_address,
    output reg  [575:0] read_data
);

    // no slot reads a line in the cycle it is written, so the collision
    // bypass that yosys would otherwise add is left out
    (* no_rw_check *)
    reg [575:0] memory [0:511];

    always @(posedge clk)
        if (write_enable)
            memory[write_address] <= write_data;

    always @(posedge clk)
        if (read_enable)
            read_data <= memory[read_address];

endmodule
