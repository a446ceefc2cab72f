module mdio_master #(
    parameter HALF_PERIOD = 15
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        start,
    input  wire        bus,
    input  wire        read,
    input  wire [4:0]  phy_address,
    input  wire [4:0]  register_address,
    input  wire [15:0] write_data,
    output reg         busy = 1'b0,
    output reg         done = 1'b0,
    output reg         no_response = 1'b0,
    output reg  [15:0] read_data = 16'd0,

    output reg  [1:0]  mdc = 2'b00,
    output reg  [1:0]  mdio_o = 2'b00,
    output reg  [1:0]  mdio_oe = 2'b00,
    input  wire [1:0]  mdio_i
);

    localparam [4:0] LAST_COUNT = HALF_PERIOD - 1;
    localparam FRAME_BITS = 7'd64;
    localparam FLUSH_BITS = 7'd32;
    localparam TURNAROUND = 7'd46;

    wire [1:0] mdio_sync;

    genvar i;
    generate
        for (i = 0; i < 2; i = i + 1) begin : g_sync
            sync_bit sync (.clk(clk), .rst(1'b0), .d(mdio_i[i]), .q(mdio_sync[i]));
        end
    endgenerate

    reg        selected = 1'b0;
    reg        reading = 1'b0;
    reg  [1:0] flush = 2'b11;
    reg        flushing = 1'b0;
    reg        high = 1'b0;
    reg  [4:0] count = 5'd0;
    reg  [6:0] bit_index = 7'd0;
    reg [62:0] frame = 63'd0;
    reg [15:0] shift = 16'd0;

    wire       sample = mdio_sync[selected];
    wire [6:0] next_index = bit_index + 7'd1;

    // frame sequencer
    // The first frame on each bus after a reset is preceded by 32 clocks with MDIO released, so that
    // a PHY cut off in the data phase of a read stops driving before the preamble.
    always @(posedge clk)
        if (rst) begin
            busy <= 1'b0;
            done <= 1'b0;
            no_response <= 1'b0;
            read_data <= 16'd0;
            mdc <= 2'b00;
            mdio_oe <= 2'b00;
            flush <= 2'b11;
            flushing <= 1'b0;
        end else if (!busy) begin
            if (start) begin
                busy <= 1'b1;
                done <= 1'b0;
                no_response <= 1'b0;
                selected <= bus;
                reading <= read;
                frame <= {31'h7FFF_FFFF, 2'b01, read ? 2'b10 : 2'b01, phy_address, register_address,
                          read ? 2'b11 : 2'b10, read ? 16'hFFFF : write_data};
                flushing <= flush[bus];
                flush[bus] <= 1'b0;
                bit_index <= 7'd0;
                count <= 5'd0;
                high <= 1'b0;
                mdio_o[bus] <= 1'b1;
                mdio_oe[bus] <= !flush[bus];
            end
        end else if (count != LAST_COUNT) begin
            count <= count + 5'd1;
        end else begin
            count <= 5'd0;

            // rising edge, or the end of the trailing idle bit
            if (!high) begin
                if (bit_index == FRAME_BITS) begin
                    busy <= 1'b0;
                    done <= 1'b1;
                    if (reading)
                        read_data <= shift;
                end else begin
                    high <= 1'b1;
                    mdc[selected] <= 1'b1;
                    if (reading && bit_index == TURNAROUND + 7'd1)
                        no_response <= sample;
                    shift <= {shift[14:0], sample};
                end

            // falling edge, next bit
            end else begin
                high <= 1'b0;
                mdc[selected] <= 1'b0;
                bit_index <= next_index;
                if (flushing && next_index == FLUSH_BITS) begin
                    flushing <= 1'b0;
                    bit_index <= 7'd0;
                    mdio_o[selected] <= 1'b1;
                    mdio_oe[selected] <= 1'b1;
                end else if (!flushing) begin
                    frame <= {frame[61:0], 1'b0};
                    mdio_o[selected] <= frame[62];
                    mdio_oe[selected] <= next_index < FRAME_BITS && (!reading || next_index < TURNAROUND);
                end
            end
        end

endmodule
