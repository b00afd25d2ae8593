Revision C1: clock gates on the registers whose loads no output can tell

--- a/rtl/lmd.sv
+++ b/rtl/lmd.sv
@@ -110,6 +110,7 @@
 
     // Ridge responses
     logic        rg_valid;
+    logic        rg_present;
     logic [6:0]  rg_col;
     logic [8:0]  rg_row;
     logic        rg_first;
@@ -138,6 +139,7 @@
     lmd_stream_rx u_stream_rx (
         .clk                 (clk),
         .rst_n               (core_rst_n),
+        .scan_en             (scan_en),
         .pix_valid           (pix_valid),
         .pix_sof             (pix_sof),
         .pix_eol             (pix_eol),
@@ -277,6 +279,7 @@
         .pix_grp_first (pix_grp_first),
         .pix_grp_last  (pix_grp_last),
         .rg_valid      (rg_valid),
+        .rg_present    (rg_present),
         .rg_col        (rg_col),
         .rg_row        (rg_row),
         .rg_first      (rg_first),
@@ -291,6 +294,7 @@
     lmd_threshold u_threshold (
         .clk             (clk),
         .rst_n           (core_rst_n),
+        .scan_en         (scan_en),
         .frame_sof       (frame_sof),
         .frame_enabled   (frame_enabled),
         .bg_default      (bg_default),
@@ -303,6 +307,7 @@
         .row_cancel      (row_cancel),
         .row_end         (row_end),
         .rg_valid        (rg_valid),
+        .rg_present      (rg_present),
         .rg_col          (rg_col),
         .rg_row          (rg_row),
         .rg_first        (rg_first),
@@ -325,6 +330,7 @@
     lmd_extract u_extract (
         .clk                (clk),
         .rst_n              (core_rst_n),
+        .scan_en            (scan_en),
         .frame_sof          (frame_sof),
         .frame_enabled      (frame_enabled),
         .run_min            (run_min),
@@ -352,6 +358,7 @@
     lmd_out_fifo u_out_fifo (
         .clk       (clk),
         .srst_n    (port_rst_n),
+        .scan_en   (scan_en),
         .rec_valid (rec_valid),
         .rec_data  (rec_data),
         .fifo_free (fifo_free),
--- a/rtl/lmd_config.sv
+++ b/rtl/lmd_config.sv
@@ -50,6 +50,18 @@
         .gated_clk (pending_clk)
     );
 
+    // Active set on a clock that runs only at the swap and in reset.
+    // table_complete, coverage_end and read_high load on other events and
+    // stay on the free clock.
+    logic active_clk;
+
+    lmd_clock_gate u_active_gate (
+        .clk       (clk),
+        .enable    (frame_sof || !rst_n),
+        .scan_en   (scan_en),
+        .gated_clk (active_clk)
+    );
+
     logic [10:0] pending_frame_lines;
     logic [11:0] pending_y_h;
     logic [11:0] pending_x_c;
@@ -123,7 +135,7 @@
     end
 
     // Swap at frame start
-    always_ff @(posedge clk or negedge rst_n) begin
+    always_ff @(posedge active_clk or negedge rst_n) begin
         if (!rst_n) begin
             frame_lines   <= 11'd1080;
             y_h           <= 12'd0;
--- a/rtl/lmd_extract.sv
+++ b/rtl/lmd_extract.sv
@@ -3,6 +3,7 @@
 module lmd_extract (
     input  logic        clk,
     input  logic        rst_n,
+    input  logic        scan_en,
     input  logic        frame_sof,
     input  logic        row_cancel,
     input  logic        frame_enabled,
@@ -171,6 +172,26 @@
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             e1_valid <= 1'b0;
+        end else begin
+            if (cancel)
+                e1_valid <= 1'b0;
+            else
+                e1_valid <= th_valid | (e1_valid & ~e1_process);
+        end
+    end
+
+    // Clock the held group only when a marked group arrives
+    logic held_clk;
+
+    lmd_clock_gate u_held_gate (
+        .clk       (clk),
+        .enable    (th_valid || !rst_n),
+        .scan_en   (scan_en),
+        .gated_clk (held_clk)
+    );
+
+    always_ff @(posedge held_clk or negedge rst_n) begin
+        if (!rst_n) begin
             e1_col   <= 7'd0;
             e1_row   <= 9'd0;
             e1_first <= 1'b0;
@@ -178,20 +199,14 @@
             e1_mark  <= 4'd0;
             for (int j = 0; j < 4; j++)
                 e1_peak[j] <= 13'd0;
-        end else begin
-            if (cancel)
-                e1_valid <= 1'b0;
-            else
-                e1_valid <= th_valid | (e1_valid & ~e1_process);
-            if (th_valid) begin
-                e1_col   <= th_col;
-                e1_row   <= th_row;
-                e1_first <= th_first;
-                e1_last  <= th_last;
-                e1_mark  <= th_mark;
-                for (int j = 0; j < 4; j++)
-                    e1_peak[j] <= run_peak[j];
-            end
+        end else if (th_valid) begin
+            e1_col   <= th_col;
+            e1_row   <= th_row;
+            e1_first <= th_first;
+            e1_last  <= th_last;
+            e1_mark  <= th_mark;
+            for (int j = 0; j < 4; j++)
+                e1_peak[j] <= run_peak[j];
         end
     end
 
@@ -236,29 +251,48 @@
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             run_open   <= 1'b0;
+            c_end      <= 1'b0;
+            for (int n = 0; n < 2; n++)
+                c_valid[n] <= 1'b0;
+        end else begin
+            if (cancel)
+                run_open <= 1'b0;
+            else if (e1_process)
+                run_open <= e1_mark[3] & ~run_end[3];
+
+            c_valid[0] <= e1_process & first_valid & ~cancel;
+            c_valid[1] <= e1_process & second_valid & ~cancel;
+            c_end      <= e1_process & e1_last & ~cancel;
+        end
+    end
+
+    // Clock the open run and the candidates only while a group is held
+    logic run_clk;
+
+    lmd_clock_gate u_run_gate (
+        .clk       (clk),
+        .enable    (e1_valid || !rst_n),
+        .scan_en   (scan_en),
+        .gated_clk (run_clk)
+    );
+
+    always_ff @(posedge run_clk or negedge rst_n) begin
+        if (!rst_n) begin
             open_start <= 9'd0;
             open_peak  <= 13'd0;
-            c_end      <= 1'b0;
             c_row      <= 9'd0;
             for (int n = 0; n < 2; n++) begin
-                c_valid[n] <= 1'b0;
                 c_first[n] <= 9'd0;
                 c_last[n]  <= 9'd0;
                 c_peak[n]  <= 13'd0;
             end
         end else begin
-            if (cancel) begin
-                run_open <= 1'b0;
-            end else if (e1_process) begin
-                run_open <= e1_mark[3] & ~run_end[3];
+            if (!cancel && e1_process) begin
                 if (!continues[3])
                     open_start <= group_base + {7'd0, start_offset[3]};
                 open_peak <= carry_peak;
             end
 
-            c_valid[0] <= e1_process & first_valid & ~cancel;
-            c_valid[1] <= e1_process & second_valid & ~cancel;
-            c_end      <= e1_process & e1_last & ~cancel;
             c_row      <= e1_row;
             c_first[0] <= continues[first_end] ? open_start : group_base + {7'd0, start_offset[first_end]};
             c_last[0]  <= group_base + {7'd0, first_end};
@@ -300,10 +334,6 @@
             for (int n = 0; n < 2; n++) begin
                 q_record[n] <= 1'b0;
                 q_end[n]    <= 1'b0;
-                q_row[n]    <= 9'd0;
-                q_first[n]  <= 9'd0;
-                q_last[n]   <= 9'd0;
-                q_peak[n]   <= 13'd0;
             end
         end else if (cancel) begin
             for (int n = 0; n < 2; n++) begin
@@ -313,25 +343,50 @@
         end else if (q_record[1] | q_end[1]) begin
             q_record[0] <= q_record[1];
             q_end[0]    <= q_end[1];
+            q_record[1] <= push_record;
+            q_end[1]    <= c_end;
+        end else begin
+            q_record[0] <= push_record;
+            q_end[0]    <= c_end & ~push_used[1];
+            q_record[1] <= push_used[1];
+            q_end[1]    <= c_end & push_used[1];
+        end
+    end
+
+    // Clock the queued words only when a record enters or moves up. A word
+    // is read only under its q_record, and a second candidate never comes
+    // without a first, so c_valid[0] stands for both.
+    logic queue_clk;
+
+    lmd_clock_gate u_queue_gate (
+        .clk       (clk),
+        .enable    (c_valid[0] || q_record[1] || !rst_n),
+        .scan_en   (scan_en),
+        .gated_clk (queue_clk)
+    );
+
+    always_ff @(posedge queue_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            for (int n = 0; n < 2; n++) begin
+                q_row[n]    <= 9'd0;
+                q_first[n]  <= 9'd0;
+                q_last[n]   <= 9'd0;
+                q_peak[n]   <= 13'd0;
+            end
+        end else if (!cancel && (q_record[1] | q_end[1])) begin
             q_row[0]    <= q_row[1];
             q_first[0]  <= q_first[1];
             q_last[0]   <= q_last[1];
             q_peak[0]   <= q_peak[1];
-            q_record[1] <= push_record;
-            q_end[1]    <= c_end;
             q_row[1]    <= c_row;
             q_first[1]  <= push_first[0];
             q_last[1]   <= push_last[0];
             q_peak[1]   <= push_peak[0];
-        end else begin
-            q_record[0] <= push_record;
-            q_end[0]    <= c_end & ~push_used[1];
+        end else if (!cancel) begin
             q_row[0]    <= c_row;
             q_first[0]  <= push_first[0];
             q_last[0]   <= push_last[0];
             q_peak[0]   <= push_peak[0];
-            q_record[1] <= push_used[1];
-            q_end[1]    <= c_end & push_used[1];
             q_row[1]    <= c_row;
             q_first[1]  <= push_first[1];
             q_last[1]   <= push_last[1];
--- a/rtl/lmd_fetch.sv
+++ b/rtl/lmd_fetch.sv
@@ -56,6 +56,7 @@
     lmd_fetch_engine u_engine (
         .clk               (clk),
         .rst_n             (rst_n),
+        .scan_en           (scan_en),
         .cancel            (cancel),
         .row_go            (row_go),
         .row_index         (row_index),
@@ -88,6 +89,7 @@
     lmd_line_buffer u_line_buffer (
         .clk           (clk),
         .rst_n         (rst_n),
+        .scan_en       (scan_en),
         .cancel        (cancel),
         .lb_wr_en      (lb_wr_en),
         .lb_wr_row     (lb_wr_row),
--- a/rtl/lmd_fetch_engine.sv
+++ b/rtl/lmd_fetch_engine.sv
@@ -5,6 +5,7 @@
 (
     input  logic        clk,
     input  logic        rst_n,
+    input  logic        scan_en,
     input  logic        cancel,
 
     input  logic        row_go,
@@ -154,9 +155,22 @@
         end
     end
 
+    // Clock the lane sums and the request delay line while a row is taken
+    // or issued and while its requests are in flight. A row taken from idle
+    // loads its start on row_go with busy still low.
+    logic requests_pending;
+    logic request_clk;
+
+    lmd_clock_gate u_request_gate (
+        .clk       (clk),
+        .enable    (busy || row_go || requests_pending || !rst_n),
+        .scan_en   (scan_en),
+        .gated_clk (request_clk)
+    );
+
     // Advance each lane by four columns when it issues
     for (genvar lane = 0; lane < 4; lane++) begin : g_running_sum
-        always_ff @(posedge clk or negedge rst_n) begin
+        always_ff @(posedge request_clk or negedge rst_n) begin
             if (!rst_n) begin
                 lane_x[lane] <= '0;
             end else if (row_go) begin
@@ -253,7 +267,7 @@
     logic [3:0]  delayed_left   [REQUEST_DELAY + 1];
     logic [3:0]  delayed_right  [REQUEST_DELAY + 1];
 
-    always_ff @(posedge clk or negedge rst_n) begin
+    always_ff @(posedge request_clk or negedge rst_n) begin
         if (!rst_n) begin
             for (int stage = 0; stage <= REQUEST_DELAY; stage++) begin
                 delayed_valid[stage] <= '0;
@@ -287,6 +301,23 @@
     assign lane_left_inside = delayed_left[REQUEST_DELAY];
     assign lane_right_inside = delayed_right[REQUEST_DELAY];
 
+    // Hold the gate open for a cycle after any busy cycle or delayed
+    // request, which covers the group numbers' last stage
+    logic any_delayed;
+
+    always_comb begin
+        any_delayed = 1'b0;
+        for (int stage = 0; stage <= REQUEST_DELAY; stage++)
+            any_delayed = any_delayed | (|delayed_valid[stage]);
+    end
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n)
+            requests_pending <= 1'b0;
+        else
+            requests_pending <= busy | any_delayed;
+    end
+
     // Track each lane through its pipeline
     logic [3:0] lane_valid [LANE_DEPTH];
 
@@ -312,7 +343,7 @@
 
     logic [6:0] delayed_group [GROUP_DEPTH];
 
-    always_ff @(posedge clk or negedge rst_n) begin
+    always_ff @(posedge request_clk or negedge rst_n) begin
         if (!rst_n) begin
             for (int stage = 0; stage < GROUP_DEPTH; stage++) begin
                 delayed_group[stage] <= '0;
--- a/rtl/lmd_line_buffer.sv
+++ b/rtl/lmd_line_buffer.sv
@@ -3,6 +3,7 @@
 module lmd_line_buffer (
     input  logic         clk,
     input  logic         rst_n,
+    input  logic         scan_en,
     input  logic         cancel,
 
     input  logic         lb_wr_en,
@@ -70,17 +71,33 @@
     // Follow the read to the capture register
     logic swap_read;
     logic swap_captured;
+    logic read_done;
+    logic capture_done;
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             swap_read <= 1'b0;
             swap_captured <= 1'b0;
+            read_done <= 1'b0;
+            capture_done <= 1'b0;
         end else begin
             swap_read <= read_swap;
             swap_captured <= swap_read;
+            read_done <= |read_enable;
+            capture_done <= read_done;
         end
     end
 
+    // Clock the window only where a bank read of two cycles before reaches it
+    logic window_clk;
+
+    lmd_clock_gate u_window_gate (
+        .clk       (clk),
+        .enable    (capture_done || !rst_n),
+        .scan_en   (scan_en),
+        .gated_clk (window_clk)
+    );
+
     // Put row y on top and send the window to the lanes
     logic [127:0] even_words;
     logic [127:0] odd_words;
@@ -88,7 +105,7 @@
     assign even_words = {captured[3], captured[2], captured[1], captured[0]};
     assign odd_words = {captured[7], captured[6], captured[5], captured[4]};
 
-    always_ff @(posedge clk or negedge rst_n) begin
+    always_ff @(posedge window_clk or negedge rst_n) begin
         if (!rst_n) begin
             window_top <= '0;
             window_bottom <= '0;
--- a/rtl/lmd_out_fifo.sv
+++ b/rtl/lmd_out_fifo.sv
@@ -3,6 +3,7 @@
 module lmd_out_fifo (
     input  logic        clk,
     input  logic        srst_n,
+    input  logic        scan_en,
     input  logic        rec_valid,
     input  logic [63:0] rec_data,
     output logic [8:0]  fifo_free,
@@ -117,33 +118,64 @@
             ready_q            <= 1'b0;
             front_valid_ready  <= 1'b0;
             front_hold_ready   <= 1'b1;
-            front_kept_ready   <= 64'd0;
             second_valid_ready <= 1'b0;
             read_valid_ready   <= 1'b0;
             front_valid_wait   <= 1'b0;
             front_hold_wait    <= 1'b1;
-            front_kept_wait    <= 64'd0;
             second_valid_wait  <= 1'b0;
             second_hold_wait   <= 1'b1;
-            second_kept_wait   <= 64'd0;
             read_valid_wait    <= 1'b0;
         end else begin
             ready_q            <= pt_ready;
             front_valid_ready  <= second_valid | read_valid;
             front_hold_ready   <= second_valid;
-            front_kept_ready   <= second_data;
             second_valid_ready <= second_valid & read_valid;
             read_valid_ready   <= read_issue;
             front_valid_wait   <= (head_valid & front_valid) | read_valid;
             front_hold_wait    <= head_valid & front_valid;
-            front_kept_wait    <= front_data;
             second_valid_wait  <= head_valid & front_valid & (second_valid | read_valid);
             second_hold_wait   <= second_valid;
-            second_kept_wait   <= second_data;
             read_valid_wait    <= read_issue | (read_valid & second_valid);
         end
     end
 
+    // Clock each kept word only where its hold bit can be set, and in reset.
+    // The head loads the front entry also while pt_valid is low, so a kept
+    // word must still reset with the stage.
+    logic second_clk;
+    logic front_clk;
+
+    lmd_clock_gate u_second_gate (
+        .clk       (clk),
+        .enable    (second_valid_ready || second_valid_wait || !srst_n),
+        .scan_en   (scan_en),
+        .gated_clk (second_clk)
+    );
+
+    lmd_clock_gate u_front_gate (
+        .clk       (clk),
+        .enable    (front_valid_ready || front_valid_wait || !srst_n),
+        .scan_en   (scan_en),
+        .gated_clk (front_clk)
+    );
+
+    always_ff @(posedge second_clk) begin
+        if (!srst_n) begin
+            front_kept_ready <= 64'd0;
+            second_kept_wait <= 64'd0;
+        end else begin
+            front_kept_ready <= second_data;
+            second_kept_wait <= second_data;
+        end
+    end
+
+    always_ff @(posedge front_clk) begin
+        if (!srst_n)
+            front_kept_wait <= 64'd0;
+        else
+            front_kept_wait <= front_data;
+    end
+
     // Form each entry from its kept word or the captured read
     assign front_data_ready = front_hold_ready ? front_kept_ready : memory_q;
     assign front_data_wait  = front_hold_wait ? front_kept_wait : memory_q;
--- a/rtl/lmd_ridge.sv
+++ b/rtl/lmd_ridge.sv
@@ -16,6 +16,7 @@
     input  logic        pix_grp_last,
 
     output logic        rg_valid,
+    output logic        rg_present,
     output logic [6:0]  rg_col,
     output logic [8:0]  rg_row,
     output logic        rg_first,
@@ -311,6 +312,7 @@
 
     // A group shown in the cycle of a cancel belongs to the cancelled row
     assign rg_valid = present_valid && !cancel;
+    assign rg_present = present_valid;
     assign rg_centre = centre;
     assign rg_resp = response;
 
--- a/rtl/lmd_stream_rx.sv
+++ b/rtl/lmd_stream_rx.sv
@@ -5,6 +5,7 @@
 (
     input  logic         clk,
     input  logic         rst_n,
+    input  logic         scan_en,
 
     input  logic         pix_valid,
     input  logic         pix_sof,
@@ -214,7 +215,6 @@
             packet_index <= '0;
             packet_count <= '0;
             packet_first <= '0;
-            packet_check <= '0;
         end else begin
             if (start_frame) begin
                 packet_open  <= 1'b0;
@@ -226,11 +226,9 @@
                 packet_index <= '0;
                 packet_count <= header_count;
                 packet_first <= header_first[8:0];
-                packet_check <= beat_data;
             end else if (payload_beat) begin
                 packet_open  <= !beat_eol;
                 packet_index <= packet_index + 10'd1;
-                packet_check <= packet_check ^ beat_data;
             end else if (check_beat) begin
                 packet_open  <= !beat_eol;
                 packet_over  <= 1'b1;
@@ -240,8 +238,37 @@
         end
     end
 
-    // Hold the first four payload words
-    always_ff @(posedge clk or negedge rst_n) begin
+    // Clock the check word and the beat copy only in beat cycles
+    logic beat_clk;
+
+    lmd_clock_gate u_beat_gate (
+        .clk       (clk),
+        .enable    (beat_valid || !rst_n),
+        .scan_en   (scan_en),
+        .gated_clk (beat_clk)
+    );
+
+    always_ff @(posedge beat_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            packet_check <= '0;
+        end else if (header_beat) begin
+            packet_check <= beat_data;
+        end else if (payload_beat) begin
+            packet_check <= packet_check ^ beat_data;
+        end
+    end
+
+    // Hold the first four payload words, clocked only inside a packet
+    logic shadow_clk;
+
+    lmd_clock_gate u_shadow_gate (
+        .clk       (clk),
+        .enable    (packet_open || !rst_n),
+        .scan_en   (scan_en),
+        .gated_clk (shadow_clk)
+    );
+
+    always_ff @(posedge shadow_clk or negedge rst_n) begin
         if (!rst_n) begin
             shadow_w0 <= '0;
             shadow_w1 <= '0;
@@ -281,7 +308,6 @@
             pixel_write        <= 1'b0;
             pixel_row          <= '0;
             pixel_word         <= '0;
-            beat_data_q        <= '0;
             tbl_wr_en          <= 1'b0;
             tbl_wr_index       <= '0;
             tbl_pkt_first      <= 1'b0;
@@ -298,7 +324,6 @@
             pixel_write        <= pixel_beat;
             pixel_row          <= current_line[1:0];
             pixel_word         <= current_beat;
-            beat_data_q        <= beat_data;
             tbl_wr_en          <= table_write;
             tbl_wr_index       <= table_index;
             tbl_pkt_first      <= table_write && (packet_index == 10'd0);
@@ -322,15 +347,39 @@
             lb_wr_en   <= 1'b0;
             lb_wr_row  <= '0;
             lb_wr_word <= '0;
-            lb_wr_data <= '0;
         end else begin
             lb_wr_en   <= pixel_write;
             lb_wr_row  <= pixel_row;
             lb_wr_word <= pixel_word;
-            lb_wr_data <= beat_data_q;
         end
     end
 
+    // Copy the beat in beat cycles, and the write data a stage later behind
+    // a pixel beat. Each stage needs its own enable, because beat_valid
+    // alone misses a line's last beat and pixel_write alone its first.
+    logic write_clk;
+
+    lmd_clock_gate u_write_gate (
+        .clk       (clk),
+        .enable    (pixel_write || !rst_n),
+        .scan_en   (scan_en),
+        .gated_clk (write_clk)
+    );
+
+    always_ff @(posedge beat_clk or negedge rst_n) begin
+        if (!rst_n)
+            beat_data_q <= '0;
+        else
+            beat_data_q <= beat_data;
+    end
+
+    always_ff @(posedge write_clk or negedge rst_n) begin
+        if (!rst_n)
+            lb_wr_data <= '0;
+        else
+            lb_wr_data <= beat_data_q;
+    end
+
     // Outputs
     assign rx_line             = line;
     assign rx_line_started     = line_started;
--- a/rtl/lmd_threshold.sv
+++ b/rtl/lmd_threshold.sv
@@ -3,6 +3,7 @@
 module lmd_threshold (
     input  logic        clk,
     input  logic        rst_n,
+    input  logic        scan_en,
     input  logic        frame_sof,
     input  logic        row_cancel,
     input  logic        frame_enabled,
@@ -15,6 +16,7 @@
     input  logic [8:0]  skip_index,
     input  logic        row_end,
     input  logic        rg_valid,
+    input  logic        rg_present,
     input  logic [6:0]  rg_col,
     input  logic [8:0]  rg_row,
     input  logic        rg_first,
@@ -170,7 +172,16 @@
     // Hold the row's word from its first group on. The next row of the
     // same parity can be read while this row is still here, when the
     // row between them was skipped.
-    always_ff @(posedge clk or negedge rst_n) begin
+    logic first_clk;
+
+    lmd_clock_gate u_first_gate (
+        .clk       (clk),
+        .enable    (rg_first || !rst_n),
+        .scan_en   (scan_en),
+        .gated_clk (first_clk)
+    );
+
+    always_ff @(posedge first_clk or negedge rst_n) begin
         if (!rst_n)
             row_word <= 64'd0;
         else if (rg_valid & rg_first)
@@ -189,10 +200,26 @@
 
     assign pixel_sum = {2'b00, rg_pix[7:0]} + {2'b00, rg_pix[15:8]} + {2'b00, rg_pix[23:16]} + {2'b00, rg_pix[31:24]};
 
-    // Add the offset, form the contrast product and sum the pixels
+    // Add the offset, form the contrast product and sum the pixels. The
+    // group is clocked only behind a present ridge group.
     always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n)
+            a_valid <= 1'b0;
+        else
+            a_valid <= rg_valid & ~cancel;
+    end
+
+    logic group_clk;
+
+    lmd_clock_gate u_group_gate (
+        .clk       (clk),
+        .enable    (rg_present || !rst_n),
+        .scan_en   (scan_en),
+        .gated_clk (group_clk)
+    );
+
+    always_ff @(posedge group_clk or negedge rst_n) begin
         if (!rst_n) begin
-            a_valid     <= 1'b0;
             a_col       <= 7'd0;
             a_row       <= 9'd0;
             a_first     <= 1'b0;
@@ -205,7 +232,6 @@
             a_contrast  <= 13'd0;
             a_pixel_sum <= 10'd0;
         end else begin
-            a_valid     <= rg_valid & ~cancel;
             a_col       <= rg_col;
             a_row       <= rg_row;
             a_first     <= rg_first;
@@ -231,9 +257,25 @@
                        & ({2'b00, a_centre[12*j +: 12]} > level_threshold);
     end
 
+    // Clock the marks and the segment sums only behind a valid group
+    logic compare_clk;
+
+    lmd_clock_gate u_compare_gate (
+        .clk       (clk),
+        .enable    (a_valid || !rst_n),
+        .scan_en   (scan_en),
+        .gated_clk (compare_clk)
+    );
+
     always_ff @(posedge clk or negedge rst_n) begin
-        if (!rst_n) begin
+        if (!rst_n)
             th_valid <= 1'b0;
+        else
+            th_valid <= a_valid & ~cancel;
+    end
+
+    always_ff @(posedge compare_clk or negedge rst_n) begin
+        if (!rst_n) begin
             th_col   <= 7'd0;
             th_row   <= 9'd0;
             th_first <= 1'b0;
@@ -241,7 +283,6 @@
             th_mark  <= 4'd0;
             th_resp  <= 56'd0;
         end else begin
-            th_valid <= a_valid & ~cancel;
             th_col   <= a_col;
             th_row   <= a_row;
             th_first <= a_first;
@@ -254,7 +295,7 @@
     // Sum the segments for the row update
     assign segment_sum = (a_col[3:0] == 4'd0 ? 14'd0 : segment_accumulator) + {4'd0, a_pixel_sum};
 
-    always_ff @(posedge clk or negedge rst_n) begin
+    always_ff @(posedge compare_clk or negedge rst_n) begin
         if (!rst_n) begin
             segment_accumulator <= 14'd0;
             for (int k = 0; k < 8; k++)
