module sync_bit #(
    parameter STAGES = 2,
    parameter INIT = 1'b0
) (
    input  wire clk,
    input  wire rst,
    input  wire d,
    output wire q
);

    (* keep *) reg [STAGES-1:0] chain = {STAGES{INIT}};

    always @(posedge clk)
        if (rst)
            chain <= {STAGES{INIT}};
        else
            chain <= {chain[STAGES-2:0], d};

    assign q = chain[STAGES-1];

endmodule
