// operation fields, most significant first
`define OP_W            166
`define OP_SEQ          165:134
`define OP_SERIES       133:118
`define OP_KIND         117:115
`define OP_SIDE         114
`define OP_LEVEL        113:112
`define OP_PRICE        111:80
`define OP_QTY          79:48
`define OP_ARRIVAL      47:16
`define OP_EPOCH        15:0

`define KIND_NEW        3'd0
`define KIND_CHANGE     3'd1
`define KIND_DELETE     3'd2
`define KIND_CLEAR      3'd3
`define KIND_SNAP_START 3'd4
`define KIND_SNAP_END   3'd5
`define KIND_READ       3'd6
`define KIND_SWEEP      3'd7

// internal delta fields, most significant first
`define DL_W            185
`define DL_SERIES       184:169
`define DL_SEQ          168:137
`define DL_OP           136:134
`define DL_SIDE         133
`define DL_LEVEL        132:131
`define DL_STALE        130
`define DL_CROSSED      129
`define DL_LOCKED       128
`define DL_PRICE        127:96
`define DL_QTY          95:64
`define DL_ARRIVAL      63:32
`define DL_AGE          31:16
`define DL_EPOCH        15:0

`define DOP_INSERT      3'd1
`define DOP_CHANGE      3'd2
`define DOP_DELETE      3'd3
`define DOP_CLEAR       3'd4
`define DOP_SNAP_START  3'd5
`define DOP_SNAP_DONE   3'd6
`define DOP_STATUS      3'd7

// feed message types
`define MSG_NEW         8'd1
`define MSG_CHANGE      8'd2
`define MSG_DELETE      8'd3
`define MSG_CLEAR       8'd4
`define MSG_SNAP_START  8'd5
`define MSG_SNAP_END    8'd6
`define MSG_HEARTBEAT   8'd7

// record spare field S
`define SP_TAG          7:0
`define SP_BID_VALID    11:8
`define SP_ASK_VALID    15:12
`define SP_SNAP_EPOCH   31:16
`define SP_SNAP_OPEN    32
`define SP_FRESH        33
`define SP_UPDATED      63:34
