`include "kob_defs.vh"

module book_update (
    input  wire                clk,
    input  wire                compare,
    input  wire                decide,
    input  wire [`OP_W-1:0]    op,
    input  wire [31:0]         bid_price,
    input  wire [31:0]         bid_qty,
    input  wire [31:0]         ask_price,
    input  wire [31:0]         ask_qty,
    input  wire [575:0]        record,
    output wire [575:0]        next_record,
    output wire [`DL_W-1:0]    delta,
    output reg                 has_delta,
    output reg                 changed,
    output reg                 stale,
    output reg                 level_mismatch
);

    wire [2:0]  kind  = op[`OP_KIND];
    wire        side  = op[`OP_SIDE];
    wire [1:0]  level = op[`OP_LEVEL];
    wire [31:0] price = op[`OP_PRICE];
    wire [31:0] qty   = op[`OP_QTY];
    wire [15:0] epoch = op[`OP_EPOCH];

    // spare field and level words
    wire [63:0] spare;
    wire [31:0] level_price [0:7];
    wire [31:0] level_qty   [0:7];
    wire [7:0]  better;
    wire [7:0]  same_price;
    wire [7:0]  same_qty;

    genvar w, j;
    generate
        for (w = 0; w < 16; w = w + 1) begin : spare_nibble
            assign spare[4*w +: 4] = record[36*w + 32 +: 4];
        end

        // entry j is side j/4, level j%4, held in words 2j and 2j+1
        // each side's words compare with that side's copy of the price and quantity
        for (j = 0; j < 8; j = j + 1) begin : level_compare
            assign level_price[j] = record[72*j +: 32];
            assign level_qty[j]   = record[72*j + 36 +: 32];
            if (j < 4) begin : bid
                assign better[j]     = level_price[j] > bid_price;
                assign same_price[j] = level_price[j] == bid_price;
                assign same_qty[j]   = level_qty[j] == bid_qty;
            end else begin : ask
                assign better[j]     = level_price[j] < ask_price;
                assign same_price[j] = level_price[j] == ask_price;
                assign same_qty[j]   = level_qty[j] == ask_qty;
            end
        end
    endgenerate

    wire [7:0]  valid_all   = {spare[`SP_ASK_VALID], spare[`SP_BID_VALID]};
    wire [15:0] snap_epoch  = spare[`SP_SNAP_EPOCH];
    wire        snap_open   = spare[`SP_SNAP_OPEN];
    wire        fresh       = spare[`SP_FRESH];

    // compare results, registered so that the decode has a cycle of its own
    reg  [3:0] above, at, qty_eq;
    reg        epoch_match;

    always @(posedge clk)
        if (compare) begin
            above       <= side ? valid_all[7:4] & better[7:4] : valid_all[3:0] & better[3:0];
            at          <= side ? valid_all[7:4] & same_price[7:4] : valid_all[3:0] & same_price[3:0];
            qty_eq      <= side ? same_qty[7:4] : same_qty[3:0];
            epoch_match <= snap_epoch == epoch;
        end

    // the operation's side
    wire [3:0] valid   = side ? valid_all[7:4] : valid_all[3:0];
    wire       match   = |at;
    wire       same_at = |(at & qty_eq);
    wire [3:0] insert_at = ~above & {above[2:0], 1'b1};

    wire [1:0] insert_level = {insert_at[3] | insert_at[2], insert_at[3] | insert_at[1]};
    wire [1:0] match_level  = {at[3] | at[2], at[3] | at[1]};

    // decisions
    wire is_new    = kind == `KIND_NEW;
    wire is_change = kind == `KIND_CHANGE;
    wire is_delete = kind == `KIND_DELETE;
    wire is_clear  = kind == `KIND_CLEAR;
    wire is_start  = kind == `KIND_SNAP_START;
    wire is_end    = kind == `KIND_SNAP_END;

    wire do_insert = is_new & ~match & ~above[3];
    wire do_change = (is_new | is_change) & match & ~same_at;
    wire do_delete = is_delete & match;
    wire do_clear  = is_clear & (|valid_all);
    wire do_done   = is_end & snap_open & epoch_match;
    wire wipe      = do_clear | is_start;

    // level selects, registered for the commit cycle
    reg  [7:0] take_keep, take_new, take_down, take_up;
    reg  [7:0] next_valid;
    reg        next_open, next_fresh, take_epoch;
    reg  [2:0] delta_op;
    reg        delta_side;
    reg  [1:0] delta_level;
    reg        delta_price, delta_qty;

    reg  [3:0] keep_side, new_side, down_side, up_side;
    reg  [3:0] valid_side;
    integer i;

    always @(*) begin
        for (i = 0; i < 4; i = i + 1) begin
            new_side[i]  = (do_insert & insert_at[i]) | (do_change & at[i]);
            down_side[i] = (i > 0) && do_insert && !above[(i > 0) ? i - 1 : 0];
            up_side[i]   = (i < 3) && do_delete && |(at & ((4'b0010 << i) - 4'b0001));
            keep_side[i] = !(new_side[i] | down_side[i] | up_side[i] | wipe | (i == 3 && do_delete));
        end

        if (wipe)
            valid_side = 4'b0000;
        else if (do_insert)
            valid_side = {valid[2:0], 1'b1};
        else if (do_delete)
            valid_side = {1'b0, valid[3:1]};
        else
            valid_side = valid;
    end

    always @(posedge clk)
        if (decide) begin
            if (side) begin
                take_keep  <= {keep_side, {4{~wipe}}};
                take_new   <= {new_side, 4'b0000};
                take_down  <= {down_side, 4'b0000};
                take_up    <= {up_side, 4'b0000};
                next_valid <= {valid_side, wipe ? 4'b0000 : valid_all[3:0]};
            end else begin
                take_keep  <= {{4{~wipe}}, keep_side};
                take_new   <= {4'b0000, new_side};
                take_down  <= {4'b0000, down_side};
                take_up    <= {4'b0000, up_side};
                next_valid <= {wipe ? 4'b0000 : valid_all[7:4], valid_side};
            end

            next_open  <= is_start | (snap_open & ~is_end);
            next_fresh <= do_done | (fresh & ~is_start);
            take_epoch <= is_start;

            has_delta <= do_insert | do_change | do_delete | do_clear | is_start | do_done;
            changed   <= do_insert | do_change | do_delete | do_clear | (is_end & snap_open) | is_start;
            stale     <= is_start | (~do_done & ~(fresh & epoch_match));
            level_mismatch <= (do_insert & (insert_level != level)) |
                              ((do_change | do_delete) & (match_level != level));

            delta_op    <= do_insert ? `DOP_INSERT :
                           do_change ? `DOP_CHANGE :
                           do_delete ? `DOP_DELETE :
                           do_clear  ? `DOP_CLEAR :
                           is_start  ? `DOP_SNAP_START : `DOP_SNAP_DONE;
            delta_side  <= side & (do_insert | do_change | do_delete);
            delta_level <= do_insert ? insert_level : (do_change | do_delete) ? match_level : 2'd0;
            delta_price <= do_insert | do_change | do_delete;
            delta_qty   <= do_insert | do_change;
        end

    // next record
    wire [63:0] next_spare;
    assign next_spare[`SP_TAG]        = spare[`SP_TAG];
    assign next_spare[`SP_BID_VALID]  = next_valid[3:0];
    assign next_spare[`SP_ASK_VALID]  = next_valid[7:4];
    assign next_spare[`SP_SNAP_EPOCH] = take_epoch ? epoch : snap_epoch;
    assign next_spare[`SP_SNAP_OPEN]  = next_open;
    assign next_spare[`SP_FRESH]      = next_fresh;
    assign next_spare[63:34]          = spare[63:34];

    generate
        for (j = 0; j < 8; j = j + 1) begin : shift
            wire [31:0] price_down = (j % 4 == 0) ? 32'd0 : level_price[(j % 4 == 0) ? j : j - 1];
            wire [31:0] qty_down   = (j % 4 == 0) ? 32'd0 : level_qty[(j % 4 == 0) ? j : j - 1];
            wire [31:0] price_up   = (j % 4 == 3) ? 32'd0 : level_price[(j % 4 == 3) ? j : j + 1];
            wire [31:0] qty_up     = (j % 4 == 3) ? 32'd0 : level_qty[(j % 4 == 3) ? j : j + 1];
            wire [31:0] new_price  = (j < 4) ? bid_price : ask_price;
            wire [31:0] new_qty    = (j < 4) ? bid_qty : ask_qty;

            assign next_record[72*j +: 32] =
                ({32{take_keep[j]}} & level_price[j]) | ({32{take_new[j]}} & new_price) |
                ({32{take_down[j]}} & price_down)     | ({32{take_up[j]}} & price_up);
            assign next_record[72*j + 36 +: 32] =
                ({32{take_keep[j]}} & level_qty[j]) | ({32{take_new[j]}} & new_qty) |
                ({32{take_down[j]}} & qty_down)     | ({32{take_up[j]}} & qty_up);
        end

        for (w = 0; w < 16; w = w + 1) begin : spare_out
            assign next_record[36*w + 32 +: 4] = next_spare[4*w +: 4];
        end
    endgenerate

    // the level cache fills in the crossed and locked flags and the age
    assign delta = {op[`OP_SERIES], op[`OP_SEQ], delta_op, delta_side, delta_level, stale, 2'b00,
                    delta_price ? price : 32'd0, delta_qty ? qty : 32'd0,
                    op[`OP_ARRIVAL], 16'd0, epoch};

endmodule
