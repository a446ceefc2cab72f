// one domain reset copied into two units, data registers loaded only outside the reset
module whole_domain #(
    parameter OTHER_ROOT = 0
) (
    input  wire       clk,
    input  wire       core_request,
    input  wire       host_request,
    input  wire       in_valid,
    input  wire [7:0] in_data,
    input  wire [3:0] read_address,
    output reg  [7:0] sum,
    output reg  [7:0] table_out
);

    wire core_rst, host_rst, first_rst, second_rst;
    reset_sync core_sync (.clk(clk), .rst_async(core_request), .rst(core_rst));
    reset_sync host_sync (.clk(clk), .rst_async(host_request), .rst(host_rst));
    reset_copy first_copy (.clk(clk), .rst_in(core_rst), .rst(first_rst));
    reset_copy second_copy (.clk(clk), .rst_in(OTHER_ROOT ? host_rst : core_rst), .rst(second_rst));

    // first unit
    reg       valid;
    reg [7:0] data;
    reg [3:0] write_address;
    reg [7:0] store [0:15];
    always @(posedge clk)
        if (first_rst) begin
            valid <= 1'b0;
            write_address <= 4'd0;
        end else begin
            valid <= in_valid;
            data <= in_data;
            if (in_valid) begin
                store[write_address] <= in_data;
                write_address <= write_address + 4'd1;
            end
        end

    // second unit
    always @(posedge clk)
        if (second_rst) begin
            sum <= 8'd0;
            table_out <= 8'd0;
        end else begin
            if (valid)
                sum <= sum + data;
            table_out <= store[read_address];
        end

endmodule
