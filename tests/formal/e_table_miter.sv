// Row table and row setup miter, revision C1 against E

module e_table_miter (
    input logic clk
);

    // Free inputs, changed only at rising edges
    (* anyseq *) logic         next_rst_n;
    (* anyseq *) logic         next_scan_en;
    (* anyseq *) logic         next_frame_sof;
    (* anyseq *) logic         next_cam_accept;
    (* anyseq *) logic [127:0] next_cam_payload;
    (* anyseq *) logic         next_thr_accept;
    (* anyseq *) logic [63:0]  next_thr_payload;
    (* anyseq *) logic         next_tbl_wr_en;
    (* anyseq *) logic [8:0]   next_tbl_wr_index;
    (* anyseq *) logic [31:0]  next_tbl_wr_data;
    (* anyseq *) logic         next_tbl_pkt_first;
    (* anyseq *) logic         next_tbl_pkt_accept;
    (* anyseq *) logic         next_tbl_pkt_reject;
    (* anyseq *) logic [8:0]   next_tbl_pkt_first_index;
    (* anyseq *) logic [9:0]   next_tbl_pkt_count;
    (* anyseq *) logic [10:0]  next_rx_line;
    (* anyseq *) logic         next_rx_line_started;
    (* anyseq *) logic         next_fetch_busy;
    (* anyseq *) logic [9:0]   next_fetch_left;

    logic         rst_n = 1'b0;
    logic         scan_en;
    logic         frame_sof;
    logic         cam_accept;
    logic [127:0] cam_payload;
    logic         thr_accept;
    logic [63:0]  thr_payload;
    logic         tbl_wr_en;
    logic [8:0]   tbl_wr_index;
    logic [31:0]  tbl_wr_data;
    logic         tbl_pkt_first;
    logic         tbl_pkt_accept;
    logic         tbl_pkt_reject;
    logic [8:0]   tbl_pkt_first_index;
    logic [9:0]   tbl_pkt_count;
    logic [10:0]  rx_line;
    logic         rx_line_started;
    logic         fetch_busy;
    logic [9:0]   fetch_left;

    always_ff @(posedge clk) begin
        rst_n               <= next_rst_n;
        scan_en             <= next_scan_en;
        frame_sof           <= next_frame_sof;
        cam_accept          <= next_cam_accept;
        cam_payload         <= next_cam_payload;
        thr_accept          <= next_thr_accept;
        thr_payload         <= next_thr_payload;
        tbl_wr_en           <= next_tbl_wr_en;
        tbl_wr_index        <= next_tbl_wr_index;
        tbl_wr_data         <= next_tbl_wr_data;
        tbl_pkt_first       <= next_tbl_pkt_first;
        tbl_pkt_accept      <= next_tbl_pkt_accept;
        tbl_pkt_reject      <= next_tbl_pkt_reject;
        tbl_pkt_first_index <= next_tbl_pkt_first_index;
        tbl_pkt_count       <= next_tbl_pkt_count;
        rx_line             <= next_rx_line;
        rx_line_started     <= next_rx_line_started;
        fetch_busy          <= next_fetch_busy;
        fetch_left          <= next_fetch_left;
    end

    // Hold reset in the first cycle
    logic started = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    always_comb begin
        if (!started)
            assume (!rst_n);
    end

    // Configuration and row setup of each copy, connected as in lmd.sv
    logic        reference_tbl_rd_en;
    logic [8:0]  reference_tbl_rd_index;
    logic [31:0] reference_tbl_rd_data;
    logic [10:0] reference_frame_lines;
    logic [11:0] reference_y_h;
    logic [11:0] reference_x_c;
    logic [15:0] reference_f_h;
    logic [15:0] reference_f_x;
    logic [7:0]  reference_bg_default;
    logic [7:0]  reference_t_c;
    logic [7:0]  reference_t_b;
    logic [8:0]  reference_run_min;
    logic [8:0]  reference_run_max;
    logic        reference_frame_enabled;
    logic        reference_row_go;
    logic [8:0]  reference_row_index;
    logic [10:0] reference_row_y;
    logic [3:0]  reference_row_fy;
    logic [25:0] reference_row_x0;
    logic [15:0] reference_row_step;
    logic [1:0]  reference_row_mode;
    logic [4:0]  reference_row_w;
    logic        reference_row_skip;
    logic [8:0]  reference_skip_index;
    logic [1:0]  reference_ev_overrun;
    logic        reference_row_cancel;
    logic        reference_rows_done;

    logic        revision_tbl_rd_en;
    logic [8:0]  revision_tbl_rd_index;
    logic [31:0] revision_tbl_rd_data;
    logic [10:0] revision_frame_lines;
    logic [11:0] revision_y_h;
    logic [11:0] revision_x_c;
    logic [15:0] revision_f_h;
    logic [15:0] revision_f_x;
    logic [7:0]  revision_bg_default;
    logic [7:0]  revision_t_c;
    logic [7:0]  revision_t_b;
    logic [8:0]  revision_run_min;
    logic [8:0]  revision_run_max;
    logic        revision_frame_enabled;
    logic        revision_row_go;
    logic [8:0]  revision_row_index;
    logic [10:0] revision_row_y;
    logic [3:0]  revision_row_fy;
    logic [25:0] revision_row_x0;
    logic [15:0] revision_row_step;
    logic [1:0]  revision_row_mode;
    logic [4:0]  revision_row_w;
    logic        revision_row_skip;
    logic [8:0]  revision_skip_index;
    logic [1:0]  revision_ev_overrun;
    logic        revision_row_cancel;
    logic        revision_rows_done;

    lmd_config_c1 reference_config (
        .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .frame_sof (frame_sof),
        .cam_accept (cam_accept), .cam_payload (cam_payload), .thr_accept (thr_accept), .thr_payload (thr_payload),
        .tbl_wr_en (tbl_wr_en), .tbl_wr_index (tbl_wr_index), .tbl_wr_data (tbl_wr_data),
        .tbl_pkt_first (tbl_pkt_first), .tbl_pkt_accept (tbl_pkt_accept), .tbl_pkt_reject (tbl_pkt_reject),
        .tbl_pkt_first_index (tbl_pkt_first_index), .tbl_pkt_count (tbl_pkt_count),
        .tbl_rd_en (reference_tbl_rd_en), .tbl_rd_index (reference_tbl_rd_index), .tbl_rd_data (reference_tbl_rd_data),
        .frame_lines (reference_frame_lines), .y_h (reference_y_h), .x_c (reference_x_c), .f_h (reference_f_h),
        .f_x (reference_f_x), .bg_default (reference_bg_default), .t_c (reference_t_c), .t_b (reference_t_b),
        .run_min (reference_run_min), .run_max (reference_run_max), .frame_enabled (reference_frame_enabled)
    );

    lmd_row_setup_c1 reference (
        .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .frame_sof (frame_sof),
        .frame_enabled (reference_frame_enabled), .frame_lines (reference_frame_lines), .y_h (reference_y_h),
        .x_c (reference_x_c), .f_h (reference_f_h), .f_x (reference_f_x),
        .rx_line (rx_line), .rx_line_started (rx_line_started),
        .tbl_rd_en (reference_tbl_rd_en), .tbl_rd_index (reference_tbl_rd_index), .tbl_rd_data (reference_tbl_rd_data),
        .fetch_busy (fetch_busy), .fetch_left (fetch_left),
        .row_go (reference_row_go), .row_index (reference_row_index), .row_y (reference_row_y), .row_fy (reference_row_fy),
        .row_x0 (reference_row_x0), .row_step (reference_row_step), .row_mode (reference_row_mode), .row_w (reference_row_w),
        .row_skip (reference_row_skip), .skip_index (reference_skip_index), .ev_overrun (reference_ev_overrun),
        .row_cancel (reference_row_cancel), .rows_done (reference_rows_done)
    );

    lmd_config_e revision_config (
        .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .frame_sof (frame_sof),
        .cam_accept (cam_accept), .cam_payload (cam_payload), .thr_accept (thr_accept), .thr_payload (thr_payload),
        .tbl_wr_en (tbl_wr_en), .tbl_wr_index (tbl_wr_index), .tbl_wr_data (tbl_wr_data),
        .tbl_pkt_first (tbl_pkt_first), .tbl_pkt_accept (tbl_pkt_accept), .tbl_pkt_reject (tbl_pkt_reject),
        .tbl_pkt_first_index (tbl_pkt_first_index), .tbl_pkt_count (tbl_pkt_count),
        .tbl_rd_en (revision_tbl_rd_en), .tbl_rd_index (revision_tbl_rd_index), .tbl_rd_data (revision_tbl_rd_data),
        .frame_lines (revision_frame_lines), .y_h (revision_y_h), .x_c (revision_x_c), .f_h (revision_f_h),
        .f_x (revision_f_x), .bg_default (revision_bg_default), .t_c (revision_t_c), .t_b (revision_t_b),
        .run_min (revision_run_min), .run_max (revision_run_max), .frame_enabled (revision_frame_enabled)
    );

    lmd_row_setup_e revision (
        .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .frame_sof (frame_sof),
        .frame_enabled (revision_frame_enabled), .frame_lines (revision_frame_lines), .y_h (revision_y_h),
        .x_c (revision_x_c), .f_h (revision_f_h), .f_x (revision_f_x),
        .rx_line (rx_line), .rx_line_started (rx_line_started),
        .tbl_rd_en (revision_tbl_rd_en), .tbl_rd_index (revision_tbl_rd_index), .tbl_rd_data (revision_tbl_rd_data),
        .fetch_busy (fetch_busy), .fetch_left (fetch_left),
        .row_go (revision_row_go), .row_index (revision_row_index), .row_y (revision_row_y), .row_fy (revision_row_fy),
        .row_x0 (revision_row_x0), .row_step (revision_row_step), .row_mode (revision_row_mode), .row_w (revision_row_w),
        .row_skip (revision_row_skip), .skip_index (revision_skip_index), .ev_overrun (revision_ev_overrun),
        .row_cancel (revision_row_cancel), .rows_done (revision_rows_done)
    );

    // Shared table content in E's order. C1's macro m address a is entry
    // 256m + a. Both copies write in the same cycles, which is checked below.
    logic [31:0] table_content [512];
    logic [31:0] reference_word [2];
    logic [31:0] revision_word;

    always_ff @(posedge clk) begin
        if (reference_config.g_table[0].u_table.en && reference_config.g_table[0].u_table.we)
            table_content[{1'b0, reference_config.g_table[0].u_table.addr}] <= reference_config.g_table[0].u_table.wr_data;
        if (reference_config.g_table[1].u_table.en && reference_config.g_table[1].u_table.we)
            table_content[{1'b1, reference_config.g_table[1].u_table.addr}] <= reference_config.g_table[1].u_table.wr_data;
        if (reference_config.g_table[0].u_table.en && !reference_config.g_table[0].u_table.we)
            reference_word[0] <= table_content[{1'b0, reference_config.g_table[0].u_table.addr}];
        if (reference_config.g_table[1].u_table.en && !reference_config.g_table[1].u_table.we)
            reference_word[1] <= table_content[{1'b1, reference_config.g_table[1].u_table.addr}];
        if (revision_config.u_table.en && !revision_config.u_table.we)
            revision_word <= table_content[revision_config.u_table.addr];
    end

    assign reference_config.g_table[0].u_table.read_word = reference_word[0];
    assign reference_config.g_table[1].u_table.read_word = reference_word[1];
    assign revision_config.u_table.read_word = revision_word;

    // Cut the reciprocal out of both copies and give them one free result.
    // The recip proof shows that E's reciprocal gives C1's result when its
    // clock, age and scale inputs are C1's and its depth is C1's at ages 2
    // and 3, which is checked below. The free result is registered, as the
    // reciprocal's is, because the reader turns an undriven variable into
    // unknown bits that each reader gets anew.
    (* anyseq *) logic [28:0] next_recip_scaled;
    logic [28:0] recip_scaled;

    always_ff @(posedge clk) begin
        recip_scaled <= next_recip_scaled;
    end

    assign reference.u_recip.free_scaled = recip_scaled;
    assign revision.u_recip.free_scaled  = recip_scaled;

    always_comb begin
        if (started) begin
            assert (reference.setup_active == revision.setup_active);
            assert (reference.u_recip.age == revision.u_recip.age);
            assert (reference.u_recip.f_h == revision.u_recip.f_h);
            assert (reference.u_recip.f_x == revision.u_recip.f_x);
            if ((reference.u_recip.age == 5'd2) || (reference.u_recip.age == 5'd3))
                assert (reference.u_recip.z == revision.u_recip.z);
        end
    end

    // The fetch engine's countdown and the stream receiver's write window
    logic [9:0] last_fetch_left;
    logic       last_row_go;

    always_ff @(posedge clk) begin
        last_fetch_left <= fetch_left;
        last_row_go     <= reference_row_go;
    end

    always_comb begin
        if (started) begin
            // fetch_left falls by at least one a cycle, or to zero, except
            // after a row_go, and is zero at a row_go
            if (!last_row_go)
                assume (fetch_left == 10'd0 || fetch_left < last_fetch_left);
            if (reference_row_go)
                assume (fetch_left == 10'd0);

            // Functional mode only
            assume (!scan_en);

            // The table is written only while no row is in setup
            if (tbl_wr_en)
                assume (reference_rows_done);
        end
    end

    // Compare the outputs in every cycle
    always_comb begin
        if (started) begin
            assert (reference_frame_lines == revision_frame_lines);
            assert (reference_y_h == revision_y_h);
            assert (reference_x_c == revision_x_c);
            assert (reference_f_h == revision_f_h);
            assert (reference_f_x == revision_f_x);
            assert (reference_bg_default == revision_bg_default);
            assert (reference_t_c == revision_t_c);
            assert (reference_t_b == revision_t_b);
            assert (reference_run_min == revision_run_min);
            assert (reference_run_max == revision_run_max);
            assert (reference_frame_enabled == revision_frame_enabled);
            assert (reference_row_go == revision_row_go);
            assert (reference_row_index == revision_row_index);
            assert (reference_row_y == revision_row_y);
            assert (reference_row_fy == revision_row_fy);
            assert (reference_row_x0 == revision_row_x0);
            assert (reference_row_step == revision_row_step);
            assert (reference_row_mode == revision_row_mode);
            assert (reference_row_w == revision_row_w);
            assert (reference_row_skip == revision_row_skip);
            assert (reference_skip_index == revision_skip_index);
            assert (reference_ev_overrun == revision_ev_overrun);
            assert (reference_row_cancel == revision_row_cancel);
            assert (reference_rows_done == revision_rows_done);
        end
    end

    // Pair the scheduler and the datapath. The entry is compared from age 2
    // of a setup, when both copies have captured it.
    logic setup_active;

    assign setup_active = reference.setup_active;

    always_comb begin
        if (started) begin
            assert (reference.state == revision.state);
            assert (reference.age == revision.age);
            assert (reference.row_count == revision.row_count);
            assert (reference.first_row == revision.first_row);
            assert (reference.reference_s16_q == revision.reference_s16_q);
            assert (reference.row_s16_q == revision.row_s16_q);
            assert (reference.overwrite_line_q == revision.overwrite_line_q);
            assert (reference_config.coverage_end == revision_config.coverage_end);
            assert (reference_config.table_complete == revision_config.table_complete);
            assert (reference_config.camera_valid == revision_config.camera_valid);
            assert (reference_config.pending_frame_lines == revision_config.pending_frame_lines);
            assert (reference_config.pending_y_h == revision_config.pending_y_h);
            assert (reference_config.pending_x_c == revision_config.pending_x_c);
            assert (reference_config.pending_f_h == revision_config.pending_f_h);
            assert (reference_config.pending_f_x == revision_config.pending_f_x);
            assert (reference_config.pending_bg_default == revision_config.pending_bg_default);
            assert (reference_config.pending_t_c == revision_config.pending_t_c);
            assert (reference_config.pending_t_b == revision_config.pending_t_b);
            assert (reference_config.pending_run_min == revision_config.pending_run_min);
            assert (reference_config.pending_run_max == revision_config.pending_run_max);
            if (setup_active && reference.age >= 5'd2)
                assert (reference.entry_q == revision.entry_q);
            assert (reference.position_q == revision.position_q);
            assert (reference.s16_q == revision.s16_q);
            assert (reference.s16_outside_q == revision.s16_outside_q);
            assert (reference.step_q == revision.step_q);
            assert (reference.step_over_q == revision.step_over_q);

            // Hold the lemmas of the schedule: E reads the entry of the row
            // in setup one cycle before C1, a setup never waits for the
            // fetch engine, and the word read is the one C1 reads
            if (setup_active) begin
                assert (reference.state == 3'd3);
                assert (32'(fetch_left) + 32'(reference.age) <= 32'd27);
            end
            if (reference.state == 3'd3 && reference.age == 5'd0)
                assert (revision.table_read_q && revision_config.u_table.read_last && !revision_config.u_table.disturbed);
            if (reference.state == 3'd3 && reference.age == 5'd1)
                assert (revision.entry_due && revision_word == reference_tbl_rd_data && !revision_config.u_table.disturbed);
        end
    end

    // Check that both copies write the table alike
    always_comb begin
        if (started) begin
            assert ((revision_config.u_table.en && revision_config.u_table.we)
                    == (reference_config.g_table[0].u_table.we || reference_config.g_table[1].u_table.we));
            if (revision_config.u_table.en && revision_config.u_table.we) begin
                assert (revision_config.u_table.addr == tbl_wr_index);
                assert (revision_config.u_table.wr_data == tbl_wr_data);
            end
        end
    end

    // State E's concurrent checks again: no write with a read, no access
    // in the cycle after a read, and entry_q loads only two edges after one
    logic [1:0] read_history;
    logic [1:0] since_reset;

    always_ff @(posedge clk) begin
        read_history <= {read_history[0], revision_tbl_rd_en};
        if (!rst_n)
            since_reset <= 2'd0;
        else if (since_reset != 2'd3)
            since_reset <= since_reset + 2'd1;
    end

    always_comb begin
        if (started && rst_n) begin
            assert (!(tbl_wr_en && revision_tbl_rd_en));
            if (since_reset >= 2'd1 && read_history[0])
                assert (!revision_config.table_en);
            if (since_reset >= 2'd2 && revision.entry_due && revision.setup_active)
                assert (read_history[1]);
        end
    end

endmodule
