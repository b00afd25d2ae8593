// Lane-marking detector

module lmd #(
    parameter int LANES = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out,

    input  logic        pix_valid,
    input  logic        pix_sof,
    input  logic        pix_eol,
    input  logic [31:0] pix_data,

    output logic        pt_valid,
    output logic [63:0] pt_data,
    input  logic        pt_ready
);

    // Resets
    logic core_rst_n;
    logic port_rst_n;

    lmd_reset_sync #(.ASYNC_ASSERT(1'b1)) u_reset_sync_core (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (core_rst_n)
    );

    // The point port's side is cleared at an edge, never mid-cycle
    lmd_reset_sync #(.ASYNC_ASSERT(1'b0)) u_reset_sync_port (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (port_rst_n)
    );

    // Scan chains are stitched in the layout
    assign scan_out = '0;

    // Stream receive
    logic        lb_wr_en;
    logic [1:0]  lb_wr_row;
    logic [8:0]  lb_wr_word;
    logic [31:0] lb_wr_data;
    logic [10:0] rx_line;
    logic        rx_line_started;
    logic        frame_sof;
    logic        cam_accept;
    logic [127:0] cam_payload;
    logic        thr_accept;
    logic [63:0] thr_payload;
    logic        tbl_wr_en;
    logic [8:0]  tbl_wr_index;
    logic [31:0] tbl_wr_data;
    logic        tbl_pkt_first;
    logic        tbl_pkt_accept;
    logic        tbl_pkt_reject;
    logic [8:0]  tbl_pkt_first_index;
    logic [9:0]  tbl_pkt_count;
    logic        ev_stream_error;
    logic        ev_rejected_packet;
    logic        rows_done;

    // Active configuration
    logic [10:0] frame_lines;
    logic [11:0] y_h;
    logic [11:0] x_c;
    logic [15:0] f_h;
    logic [15:0] f_x;
    logic [7:0]  bg_default;
    logic [7:0]  t_c;
    logic [7:0]  t_b;
    logic [8:0]  run_min;
    logic [8:0]  run_max;
    logic        frame_enabled;
    logic        tbl_rd_en;
    logic [8:0]  tbl_rd_index;
    logic [31:0] tbl_rd_data;

    // Row descriptor
    logic        row_go;
    logic [8:0]  row_index;
    logic [10:0] row_y;
    logic [3:0]  row_fy;
    logic [25:0] row_x0;
    logic [15:0] row_step;
    logic [1:0]  row_mode;
    logic [4:0]  row_w;
    logic        row_skip;
    logic [8:0]  skip_index;
    logic        row_cancel;
    logic        row_end;
    logic        ev_overrun;
    logic        fetch_busy;
    logic [9:0]  fetch_left;

    // Interpolated groups
    logic        pix_grp_valid;
    logic [31:0] pix_grp;
    logic [6:0]  pix_grp_col;
    logic [8:0]  pix_grp_row;
    logic [4:0]  pix_grp_w;
    logic        pix_grp_first;
    logic        pix_grp_last;

    // Ridge responses
    logic        rg_valid;
    logic [6:0]  rg_col;
    logic [8:0]  rg_row;
    logic        rg_first;
    logic        rg_last;
    logic [31:0] rg_pix;
    logic [47:0] rg_centre;
    logic [55:0] rg_resp;
    logic [3:0]  rg_eligible;
    logic [4:0]  rg_w;

    // Marks
    logic        th_valid;
    logic [6:0]  th_col;
    logic [8:0]  th_row;
    logic        th_first;
    logic        th_last;
    logic [3:0]  th_mark;
    logic [55:0] th_resp;
    logic        bg_default_used;

    // Records
    logic        rec_valid;
    logic [63:0] rec_data;
    logic [8:0]  fifo_free;

    lmd_stream_rx u_stream_rx (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .pix_valid           (pix_valid),
        .pix_sof             (pix_sof),
        .pix_eol             (pix_eol),
        .pix_data            (pix_data),
        .frame_lines         (frame_lines),
        .rows_done           (rows_done),
        .lb_wr_en            (lb_wr_en),
        .lb_wr_row           (lb_wr_row),
        .lb_wr_word          (lb_wr_word),
        .lb_wr_data          (lb_wr_data),
        .rx_line             (rx_line),
        .rx_line_started     (rx_line_started),
        .line_done           (),
        .frame_sof           (frame_sof),
        .cam_accept          (cam_accept),
        .cam_payload         (cam_payload),
        .thr_accept          (thr_accept),
        .thr_payload         (thr_payload),
        .tbl_wr_en           (tbl_wr_en),
        .tbl_wr_index        (tbl_wr_index),
        .tbl_wr_data         (tbl_wr_data),
        .tbl_pkt_first       (tbl_pkt_first),
        .tbl_pkt_accept      (tbl_pkt_accept),
        .tbl_pkt_reject      (tbl_pkt_reject),
        .tbl_pkt_first_index (tbl_pkt_first_index),
        .tbl_pkt_count       (tbl_pkt_count),
        .ev_stream_error     (ev_stream_error),
        .ev_rejected_packet  (ev_rejected_packet)
    );

    lmd_config u_config (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .frame_sof           (frame_sof),
        .cam_accept          (cam_accept),
        .cam_payload         (cam_payload),
        .thr_accept          (thr_accept),
        .thr_payload         (thr_payload),
        .tbl_wr_en           (tbl_wr_en),
        .tbl_wr_index        (tbl_wr_index),
        .tbl_wr_data         (tbl_wr_data),
        .tbl_pkt_first       (tbl_pkt_first),
        .tbl_pkt_accept      (tbl_pkt_accept),
        .tbl_pkt_reject      (tbl_pkt_reject),
        .tbl_pkt_first_index (tbl_pkt_first_index),
        .tbl_pkt_count       (tbl_pkt_count),
        .tbl_rd_en           (tbl_rd_en),
        .tbl_rd_index        (tbl_rd_index),
        .tbl_rd_data         (tbl_rd_data),
        .frame_lines         (frame_lines),
        .y_h                 (y_h),
        .x_c                 (x_c),
        .f_h                 (f_h),
        .f_x                 (f_x),
        .bg_default          (bg_default),
        .t_c                 (t_c),
        .t_b                 (t_b),
        .run_min             (run_min),
        .run_max             (run_max),
        .frame_enabled       (frame_enabled)
    );

    lmd_row_setup u_row_setup (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .frame_sof       (frame_sof),
        .frame_enabled   (frame_enabled),
        .frame_lines     (frame_lines),
        .y_h             (y_h),
        .x_c             (x_c),
        .f_h             (f_h),
        .f_x             (f_x),
        .rx_line         (rx_line),
        .rx_line_started (rx_line_started),
        .tbl_rd_en       (tbl_rd_en),
        .tbl_rd_index    (tbl_rd_index),
        .tbl_rd_data     (tbl_rd_data),
        .fetch_busy      (fetch_busy),
        .fetch_left      (fetch_left),
        .row_go          (row_go),
        .row_index       (row_index),
        .row_y           (row_y),
        .row_fy          (row_fy),
        .row_x0          (row_x0),
        .row_step        (row_step),
        .row_mode        (row_mode),
        .row_w           (row_w),
        .row_skip        (row_skip),
        .skip_index      (skip_index),
        .ev_overrun      (ev_overrun),
        .row_cancel      (row_cancel),
        .rows_done       (rows_done)
    );

    lmd_fetch #(.LANES(LANES)) u_fetch (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .frame_sof     (frame_sof),
        .row_cancel    (row_cancel),
        .lb_wr_en      (lb_wr_en),
        .lb_wr_row     (lb_wr_row),
        .lb_wr_word    (lb_wr_word),
        .lb_wr_data    (lb_wr_data),
        .row_go        (row_go),
        .row_index     (row_index),
        .row_y         (row_y),
        .row_fy        (row_fy),
        .row_x0        (row_x0),
        .row_step      (row_step),
        .row_mode      (row_mode),
        .row_w         (row_w),
        .fetch_busy    (fetch_busy),
        .fetch_left    (fetch_left),
        .pix_grp_valid (pix_grp_valid),
        .pix_grp       (pix_grp),
        .pix_grp_col   (pix_grp_col),
        .pix_grp_row   (pix_grp_row),
        .pix_grp_w     (pix_grp_w),
        .pix_grp_first (pix_grp_first),
        .pix_grp_last  (pix_grp_last)
    );

    lmd_ridge u_ridge (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .frame_sof     (frame_sof),
        .row_cancel    (row_cancel),
        .pix_grp_valid (pix_grp_valid),
        .pix_grp       (pix_grp),
        .pix_grp_col   (pix_grp_col),
        .pix_grp_row   (pix_grp_row),
        .pix_grp_w     (pix_grp_w),
        .pix_grp_first (pix_grp_first),
        .pix_grp_last  (pix_grp_last),
        .rg_valid      (rg_valid),
        .rg_col        (rg_col),
        .rg_row        (rg_row),
        .rg_first      (rg_first),
        .rg_last       (rg_last),
        .rg_pix        (rg_pix),
        .rg_centre     (rg_centre),
        .rg_resp       (rg_resp),
        .rg_eligible   (rg_eligible),
        .rg_w          (rg_w)
    );

    lmd_threshold u_threshold (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .frame_sof       (frame_sof),
        .frame_enabled   (frame_enabled),
        .bg_default      (bg_default),
        .t_c             (t_c),
        .t_b             (t_b),
        .row_go          (row_go),
        .row_index       (row_index),
        .row_skip        (row_skip),
        .skip_index      (skip_index),
        .row_cancel      (row_cancel),
        .row_end         (row_end),
        .rg_valid        (rg_valid),
        .rg_col          (rg_col),
        .rg_row          (rg_row),
        .rg_first        (rg_first),
        .rg_last         (rg_last),
        .rg_pix          (rg_pix),
        .rg_centre       (rg_centre),
        .rg_resp         (rg_resp),
        .rg_eligible     (rg_eligible),
        .rg_w            (rg_w),
        .th_valid        (th_valid),
        .th_col          (th_col),
        .th_row          (th_row),
        .th_first        (th_first),
        .th_last         (th_last),
        .th_mark         (th_mark),
        .th_resp         (th_resp),
        .bg_default_used (bg_default_used)
    );

    lmd_extract u_extract (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .frame_sof          (frame_sof),
        .frame_enabled      (frame_enabled),
        .run_min            (run_min),
        .run_max            (run_max),
        .bg_default_used    (bg_default_used),
        .th_valid           (th_valid),
        .th_col             (th_col),
        .th_row             (th_row),
        .th_first           (th_first),
        .th_last            (th_last),
        .th_mark            (th_mark),
        .th_resp            (th_resp),
        .row_go             (row_go),
        .row_cancel         (row_cancel),
        .row_end            (row_end),
        .row_skip           (row_skip),
        .ev_stream_error    (ev_stream_error),
        .ev_rejected_packet (ev_rejected_packet),
        .ev_overrun         (ev_overrun),
        .fifo_free          (fifo_free),
        .rec_valid          (rec_valid),
        .rec_data           (rec_data)
    );

    lmd_out_fifo u_out_fifo (
        .clk       (clk),
        .srst_n    (port_rst_n),
        .rec_valid (rec_valid),
        .rec_data  (rec_data),
        .fifo_free (fifo_free),
        .pt_valid  (pt_valid),
        .pt_data   (pt_data),
        .pt_ready  (pt_ready)
    );

endmodule
