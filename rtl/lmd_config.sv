// Configuration registers and row table

module lmd_config (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         frame_sof,

    input  logic         cam_accept,
    input  logic [127:0] cam_payload,
    input  logic         thr_accept,
    input  logic [63:0]  thr_payload,

    input  logic         tbl_wr_en,
    input  logic [8:0]   tbl_wr_index,
    input  logic [31:0]  tbl_wr_data,
    input  logic         tbl_pkt_first,
    input  logic         tbl_pkt_accept,
    input  logic         tbl_pkt_reject,
    input  logic [8:0]   tbl_pkt_first_index,
    input  logic [9:0]   tbl_pkt_count,

    input  logic         tbl_rd_en,
    input  logic [8:0]   tbl_rd_index,
    output logic [31:0]  tbl_rd_data,

    output logic [10:0]  frame_lines,
    output logic [11:0]  y_h,
    output logic [11:0]  x_c,
    output logic [15:0]  f_h,
    output logic [15:0]  f_x,
    output logic [7:0]   bg_default,
    output logic [7:0]   t_c,
    output logic [7:0]   t_b,
    output logic [8:0]   run_min,
    output logic [8:0]   run_max,
    output logic         frame_enabled
);

    // Pending set on its own gated clock. The gate is open during reset so
    // that the set is cleared even where reset is low from time zero and
    // no falling edge ever reaches the registers, as in a two-state simulator.
    logic pending_clk;

    lmd_clock_gate u_pending_gate (
        .clk       (clk),
        .enable    (cam_accept || thr_accept || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (pending_clk)
    );

    logic [10:0] pending_frame_lines;
    logic [11:0] pending_y_h;
    logic [11:0] pending_x_c;
    logic [15:0] pending_f_h;
    logic [15:0] pending_f_x;
    logic [7:0]  pending_bg_default;
    logic [7:0]  pending_t_c;
    logic [7:0]  pending_t_b;
    logic [8:0]  pending_run_min;
    logic [8:0]  pending_run_max;
    logic        camera_valid;

    always_ff @(posedge pending_clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_frame_lines <= 11'd1080;
            pending_y_h         <= 12'd0;
            pending_x_c         <= 12'd960;
            pending_f_h         <= 16'd0;
            pending_f_x         <= 16'd0;
            pending_bg_default  <= 8'd128;
            camera_valid        <= 1'b0;
        end else if (cam_accept) begin
            pending_frame_lines <= cam_payload[10:0];
            pending_y_h         <= cam_payload[43:32];
            pending_x_c         <= cam_payload[59:48];
            pending_f_h         <= cam_payload[79:64];
            pending_f_x         <= cam_payload[95:80];
            pending_bg_default  <= cam_payload[103:96];
            camera_valid        <= 1'b1;
        end
    end

    always_ff @(posedge pending_clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_t_c     <= 8'd16;
            pending_t_b     <= 8'd8;
            pending_run_min <= 9'd1;
            pending_run_max <= 9'd0;
        end else if (thr_accept) begin
            pending_t_c     <= thr_payload[7:0];
            pending_t_b     <= thr_payload[15:8];
            pending_run_min <= thr_payload[40:32];
            pending_run_max <= thr_payload[49:41];
        end
    end

    // Track table coverage. The accepted packets must cover the entries in
    // ascending order from 0, and coverage_end is the first entry not covered.
    logic [9:0]  coverage_end;
    logic        table_complete;
    logic [10:0] packet_end;

    assign packet_end = {2'b0, tbl_pkt_first_index} + {1'b0, tbl_pkt_count};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coverage_end   <= 10'd0;
            table_complete <= 1'b0;
        end else if (tbl_pkt_first) begin
            table_complete <= 1'b0;
            if (table_complete)
                coverage_end <= 10'd0;
        end else if (tbl_pkt_reject) begin
            coverage_end <= 10'd0;
        end else if (tbl_pkt_accept) begin
            if (({1'b0, tbl_pkt_first_index} <= coverage_end) && (packet_end > {1'b0, coverage_end})) begin
                coverage_end   <= packet_end[9:0];
                table_complete <= (packet_end == 11'd512);
            end
        end
    end

    // Swap at frame start
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_lines   <= 11'd1080;
            y_h           <= 12'd0;
            x_c           <= 12'd960;
            f_h           <= 16'd0;
            f_x           <= 16'd0;
            bg_default    <= 8'd128;
            t_c           <= 8'd16;
            t_b           <= 8'd8;
            run_min       <= 9'd1;
            run_max       <= 9'd0;
            frame_enabled <= 1'b0;
        end else if (frame_sof) begin
            frame_lines   <= pending_frame_lines;
            y_h           <= pending_y_h;
            x_c           <= pending_x_c;
            f_h           <= pending_f_h;
            f_x           <= pending_f_x;
            bg_default    <= pending_bg_default;
            t_c           <= pending_t_c;
            t_b           <= pending_t_b;
            run_min       <= pending_run_min;
            run_max       <= pending_run_max;
            frame_enabled <= camera_valid && table_complete;
        end
    end

    // Row table macros, entries 0-255 and 256-511
    logic [1:0]  table_en;
    logic [1:0]  table_we;
    logic [7:0]  table_addr;
    logic [31:0] table_dout [2];
    logic        read_high;

    assign table_addr = tbl_wr_en ? tbl_wr_index[7:0] : tbl_rd_index[7:0];

    for (genvar m = 0; m < 2; m++) begin : g_table
        assign table_we[m] = tbl_wr_en && (tbl_wr_index[8] == m[0]);
        assign table_en[m] = table_we[m] || (tbl_rd_en && (tbl_rd_index[8] == m[0]));

        lmd_sram_1p_256x32 u_table (
            .clk     (clk),
            .en      (table_en[m]),
            .we      (table_we[m]),
            .addr    (table_addr),
            .wr_data (tbl_wr_data),
            .rd_data (table_dout[m])
        );
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_high <= 1'b0;
        end else begin
            if (tbl_rd_en)
                read_high <= tbl_rd_index[8];

            // Writes come only after the row sequence has ended
            assert (!(tbl_wr_en && tbl_rd_en));
        end
    end

    assign tbl_rd_data = read_high ? table_dout[1] : table_dout[0];

endmodule
