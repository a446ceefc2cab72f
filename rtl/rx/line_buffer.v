module line_buffer #(
    parameter WIDTH = 72,
    parameter ADDR_W = 9
) (
    input  wire             clk,
    input  wire             rst,
    input  wire             in_valid,
    output wire             in_ready,
    input  wire [WIDTH-1:0] in_data,
    output reg              out_valid,
    input  wire             out_ready,
    output reg  [WIDTH-1:0] out_data
);

    localparam DEPTH = 1 << ADDR_W;

    reg [WIDTH-1:0]  mem [0:DEPTH-1];
    reg [ADDR_W-1:0] write_ptr = {ADDR_W{1'b0}};
    reg [ADDR_W-1:0] read_ptr = {ADDR_W{1'b0}};
    reg [ADDR_W:0]   used = {(ADDR_W + 1){1'b0}};

    initial out_valid = 1'b0;

    assign in_ready = !rst && used != DEPTH;
    wire in_fire = in_valid && in_ready;
    wire load = used != 0 && (!out_valid || out_ready);

    always @(posedge clk)
        if (in_fire)
            mem[write_ptr] <= in_data;

    always @(posedge clk)
        if (load)
            out_data <= mem[read_ptr];

    always @(posedge clk)
        if (rst) begin
            write_ptr <= {ADDR_W{1'b0}};
            read_ptr <= {ADDR_W{1'b0}};
            used <= {(ADDR_W + 1){1'b0}};
            out_valid <= 1'b0;
        end else begin
            if (in_fire)
                write_ptr <= write_ptr + 1'b1;
            if (load)
                read_ptr <= read_ptr + 1'b1;
            if (in_fire && !load)
                used <= used + 1'b1;
            else if (load && !in_fire)
                used <= used - 1'b1;
            if (load)
                out_valid <= 1'b1;
            else if (out_ready)
                out_valid <= 1'b0;
        end

endmodule
