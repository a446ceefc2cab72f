// local copy of a domain reset, one per unit, so that each unit's reset fans
// out from nearby flip-flops: asserted at once like its source, released
// STAGES edges after it; keep on the process stops yosys from merging the
// copies of different units into one cell
module reset_copy #(
    parameter STAGES = 2
) (
    input  wire clk,
    input  wire rst_in,
    output wire rst
);

    reg [STAGES-1:0] chain = {STAGES{1'b1}};

    (* keep *)
    always @(posedge clk or posedge rst_in)
        if (rst_in)
            chain <= {STAGES{1'b1}};
        else
            chain <= {chain[STAGES-2:0], 1'b0};

    assign rst = chain[STAGES-1];

endmodule
