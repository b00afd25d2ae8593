// Fetch and interpolate

module lmd_fetch #(
    parameter int LANES = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        frame_sof,
    input  logic        row_cancel,

    input  logic        lb_wr_en,
    input  logic [1:0]  lb_wr_row,
    input  logic [8:0]  lb_wr_word,
    input  logic [31:0] lb_wr_data,

    input  logic        row_go,
    input  logic [8:0]  row_index,
    input  logic [10:0] row_y,
    input  logic [3:0]  row_fy,
    input  logic [25:0] row_x0,
    input  logic [15:0] row_step,
    input  logic [1:0]  row_mode,
    input  logic [4:0]  row_w,
    output logic        fetch_busy,
    output logic [9:0]  fetch_left,

    output logic        pix_grp_valid,
    output logic [31:0] pix_grp,
    output logic [6:0]  pix_grp_col,
    output logic [8:0]  pix_grp_row,
    output logic [4:0]  pix_grp_w,
    output logic        pix_grp_first,
    output logic        pix_grp_last
);

    // Cancel at a new frame and at line y + 4 of a row still fetching
    logic cancel;

    assign cancel = frame_sof || row_cancel;

    // Issue the fetches
    logic [7:0]   read_enable;
    logic [63:0]  read_address;
    logic         read_swap;
    logic [3:0]   lane_enable;
    logic [3:0]   lane_load;
    logic [15:0]  lane_column;
    logic [15:0]  lane_fx;
    logic [3:0]   lane_fy;
    logic [3:0]   lane_left_inside;
    logic [3:0]   lane_right_inside;
    logic [127:0] window_top;
    logic [127:0] window_bottom;

    lmd_fetch_engine u_engine (
        .clk               (clk),
        .rst_n             (rst_n),
        .cancel            (cancel),
        .row_go            (row_go),
        .row_index         (row_index),
        .row_y             (row_y),
        .row_fy            (row_fy),
        .row_x0            (row_x0),
        .row_step          (row_step),
        .row_mode          (row_mode),
        .row_w             (row_w),
        .fetch_busy        (fetch_busy),
        .fetch_left        (fetch_left),
        .read_enable       (read_enable),
        .read_address      (read_address),
        .read_swap         (read_swap),
        .lane_enable       (lane_enable),
        .lane_load         (lane_load),
        .lane_column       (lane_column),
        .lane_fx           (lane_fx),
        .lane_fy           (lane_fy),
        .lane_left_inside  (lane_left_inside),
        .lane_right_inside (lane_right_inside),
        .pix_grp_valid     (pix_grp_valid),
        .pix_grp_col       (pix_grp_col),
        .pix_grp_row       (pix_grp_row),
        .pix_grp_w         (pix_grp_w),
        .pix_grp_first     (pix_grp_first),
        .pix_grp_last      (pix_grp_last)
    );

    lmd_line_buffer u_line_buffer (
        .clk           (clk),
        .rst_n         (rst_n),
        .cancel        (cancel),
        .lb_wr_en      (lb_wr_en),
        .lb_wr_row     (lb_wr_row),
        .lb_wr_word    (lb_wr_word),
        .lb_wr_data    (lb_wr_data),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_swap     (read_swap),
        .window_top    (window_top),
        .window_bottom (window_bottom)
    );

    // Interpolate. Each lane's output register holds its column until the
    // group is whole, so the four registers form the group.
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        lmd_lane u_lane (
            .clk           (clk),
            .rst_n         (rst_n),
            .scan_en       (scan_en),
            .enable        (lane_enable[lane]),
            .load          (lane_load[lane]),
            .window_top    (window_top),
            .window_bottom (window_bottom),
            .column        (lane_column[4 * lane +: 4]),
            .fx            (lane_fx[4 * lane +: 4]),
            .fy            (lane_fy),
            .left_inside   (lane_left_inside[lane]),
            .right_inside  (lane_right_inside[lane]),
            .pixel         (pix_grp[8 * lane +: 8])
        );
    end

endmodule
