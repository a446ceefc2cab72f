module reset_sync #(
    parameter STAGES = 3,
    parameter SYNC_ASSERT = 0
) (
    input  wire clk,
    input  wire rst_async,
    output wire rst
);

    (* keep *) reg [STAGES-2:0] chain = {(STAGES-1){1'b1}};
    (* keep *) reg              last = 1'b1;

    always @(posedge clk or posedge rst_async)
        if (rst_async)
            chain <= {(STAGES-1){1'b1}};
        else
            chain <= chain << 1;

    // With SYNC_ASSERT the last stage is a plain register, so the output rises at an edge
    // as well, and logic outside this reset that samples it sees the assertion at one edge.
    generate
        if (SYNC_ASSERT) begin : registered
            always @(posedge clk)
                last <= chain[STAGES-2];
        end else begin : preset
            always @(posedge clk or posedge rst_async)
                if (rst_async)
                    last <= 1'b1;
                else
                    last <= chain[STAGES-2];
        end
    endgenerate

    assign rst = last;

endmodule
