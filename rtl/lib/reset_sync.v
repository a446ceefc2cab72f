module reset_sync #(
    parameter STAGES = 3
) (
    input  wire clk,
    input  wire rst_async,
    output wire rst
);

    (* keep *) reg [STAGES-1:0] chain = {STAGES{1'b1}};

    always @(posedge clk or posedge rst_async)
        if (rst_async)
            chain <= {STAGES{1'b1}};
        else
            chain <= {chain[STAGES-2:0], 1'b0};

    assign rst = chain[STAGES-1];

endmodule
