// Shared constants

package lmd_pkg;

    // Fetch modes of an output row
    localparam logic [1:0] ROW_MODE_SHARED = 2'd0;
    localparam logic [1:0] ROW_MODE_PAIR   = 2'd1;
    localparam logic [1:0] ROW_MODE_SINGLE = 2'd2;

    // Configuration packet header
    localparam logic [7:0]  PACKET_CODE    = 8'hA5;
    localparam logic [3:0]  PACKET_CAMERA  = 4'd1;
    localparam logic [3:0]  PACKET_THRESH  = 4'd2;
    localparam logic [3:0]  PACKET_TABLE   = 4'd3;
    localparam logic [31:0] PACKET_CHECK   = 32'h5A5A_5A5A;

    // Stream geometry
    localparam int LINE_BEATS   = 480;
    localparam int TABLE_ROWS   = 512;

endpackage
