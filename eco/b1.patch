Revision B1: trailer flags of the packet types accepted in each frame

--- a/model/lmd_model_pkg.sv
+++ b/model/lmd_model_pkg.sv
@@ -22,6 +22,12 @@
 
     localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;
 
+    // Accepted-packet flags in trailer bits [4:2]
+    localparam bit CONFIG_FLAGS = 1'b1;
+    localparam int ACCEPTED_CAMERA    = 0;
+    localparam int ACCEPTED_THRESHOLD = 1;
+    localparam int ACCEPTED_TABLE     = 2;
+
     // Schedule bounds of the specification, by which the runs pace their lines
     localparam int GO_AFTER_LINE_MAX = 40;
     localparam int SKIP_SETUP_MAX    = 32;
@@ -93,6 +99,7 @@
         int stream_errors;
         int rejected;
         int overruns;
+        bit [2:0] accepted;
         bit bg_default;
         bit disabled;
     } trailer_t;
@@ -147,6 +154,8 @@
         word[25:20] = 6'(saturate(trailer.stream_errors, 63));
         word[19:14] = 6'(saturate(trailer.rejected, 63));
         word[13:8]  = 6'(saturate(trailer.overruns, 63));
+        if (CONFIG_FLAGS)
+            word[4:2] = trailer.accepted;
         word[1]     = trailer.bg_default;
         word[0]     = trailer.disabled;
         return word;
@@ -157,9 +166,9 @@
             return $sformatf("record frame %0d row %0d columns %0d-%0d peak %0d",
                              word[61:54], word[53:45], word[44:36], word[35:27], word[15:0]);
         if (word[63:62] == 2'b10)
-            return $sformatf("trailer frame %0d merged %0d skipped %0d dropped %0d errors %0d rejected %0d overruns %0d bg_default %0d disabled %0d",
+            return $sformatf("trailer frame %0d merged %0d skipped %0d dropped %0d errors %0d rejected %0d overruns %0d reserved %03b accepted %03b bg_default %0d disabled %0d",
                              word[61:54], word[53:48], word[47:38], word[37:26], word[25:20],
-                             word[19:14], word[13:8], word[1], word[0]);
+                             word[19:14], word[13:8], word[7:5], word[4:2], word[1], word[0]);
         return $sformatf("word %016h of unknown type", word);
     endfunction
 
@@ -338,6 +347,7 @@
         int  rejected;
         int  skipped;
         int  overruns;
+        bit [2:0] accepted;
         longint sof_cycle;
         longint stop;
         row_expect rows[ROWS];
@@ -386,6 +396,7 @@
         bit [LINE_WORDS-1:0] line_known[int];
         int         stream_errors;
         int         rejected;
+        bit [2:0]   accepted;
         longint     rows_done;
         longint     rows_finished;
 
@@ -398,6 +409,7 @@
             end
             rows_done = NEVER;
             rows_finished = NEVER;
+            accepted = '0;
         endfunction
     endclass
 
@@ -961,6 +973,7 @@
                     end
                     camera_pending = camera;
                     camera_valid = 1;
+                    current.accepted[ACCEPTED_CAMERA] = 1;
                 end
                 TYPE_THRESHOLD: begin
                     threshold.t_c = int'(packet_payload[0][7:0]);
@@ -968,12 +981,14 @@
                     threshold.run_min = int'(packet_payload[1][8:0]);
                     threshold.run_max = int'(packet_payload[1][17:9]);
                     threshold_pending = threshold;
+                    current.accepted[ACCEPTED_THRESHOLD] = 1;
                 end
                 default: begin
                     if (packet_first <= table_cover && packet_first + packet_count > table_cover)
                         table_cover = packet_first + packet_count;
                     if (table_cover == ROWS)
                         table_complete = 1;
+                    current.accepted[ACCEPTED_TABLE] = 1;
                 end
             endcase
         endfunction
@@ -1032,6 +1047,7 @@
             result.bg_default = frame.enabled && !frame.bg_valid;
             result.stream_errors = frame.stream_errors;
             result.rejected = frame.rejected;
+            result.accepted = frame.accepted;
             result.sof_cycle = frame.sof_cycle;
             stop = (cut == NEVER) ? NEVER : cut + 1;
             result.stop = stop;
@@ -1301,6 +1317,7 @@
             result.has_trailer = with_trailer;
             result.stream_errors = current.stream_errors;
             result.rejected = current.rejected;
+            result.accepted = current.accepted;
             finished.push_back(result);
         endfunction
     endclass
--- a/rtl/lmd.sv
+++ b/rtl/lmd.sv
@@ -322,7 +322,9 @@
         .bg_default_used (bg_default_used)
     );
 
-    lmd_extract u_extract (
+    lmd_extract #(
+        .CONFIG_FLAGS (1'b1)
+    ) u_extract (
         .clk                (clk),
         .rst_n              (core_rst_n),
         .frame_sof          (frame_sof),
@@ -343,6 +345,7 @@
         .row_skip           (row_skip),
         .ev_stream_error    (ev_stream_error),
         .ev_rejected_packet (ev_rejected_packet),
+        .ev_accepted_packet ({tbl_pkt_accept, thr_accept, cam_accept}),
         .ev_overrun         (ev_overrun),
         .fifo_free          (fifo_free),
         .rec_valid          (rec_valid),
--- a/rtl/lmd_extract.sv
+++ b/rtl/lmd_extract.sv
@@ -1,6 +1,8 @@
 // Run extraction and status trailer
 
-module lmd_extract (
+module lmd_extract #(
+    parameter bit CONFIG_FLAGS = 1'b0
+) (
     input  logic        clk,
     input  logic        rst_n,
     input  logic        frame_sof,
@@ -18,6 +20,7 @@
     input  logic        bg_default_used,
     input  logic [1:0]  ev_stream_error,
     input  logic        ev_rejected_packet,
+    input  logic [2:0]  ev_accepted_packet,
     input  logic        row_go,
     input  logic        row_skip,
     input  logic [1:0]  ev_overrun,
@@ -130,6 +133,7 @@
     logic [5:0]  wait_overruns;
     logic        wait_default;
     logic        wait_disabled;
+    logic [2:0]  wait_flags;
 
     // Cancel rows in progress at a new frame or at line y + 4
     assign cancel = frame_sof | row_cancel;
@@ -350,7 +354,7 @@
     assign rec_valid = send_trailer | send_record;
     assign rec_data  = send_trailer
                      ? {2'b10, wait_frame, wait_merged, wait_skipped, wait_dropped, wait_stream,
-                        wait_rejected, wait_overruns, 6'd0, wait_default, wait_disabled}
+                        wait_rejected, wait_overruns, 3'd0, wait_flags, wait_default, wait_disabled}
                      : {2'b01, frame_number, q_row[0], q_first[0], q_last[0], 14'd0, q_peak[0]};
 
     // Track rows between go and end, which count as skipped when cancelled
@@ -463,4 +467,41 @@
         end
     end
 
+    // Flag the packet types accepted in each frame, with the same frame
+    // boundary, hand-over and merge as the counts
+    if (CONFIG_FLAGS) begin : g_flags
+        logic [2:0] frame_flags;
+        logic [2:0] flags_next;
+        logic [2:0] new_flags;
+
+        assign flags_next = frame_flags | ev_accepted_packet;
+
+        always_ff @(posedge clk or negedge rst_n) begin
+            if (!rst_n)
+                frame_flags <= 3'd0;
+            else if (frame_sof)
+                frame_flags <= 3'd0;
+            else
+                frame_flags <= flags_next;
+        end
+
+        always_ff @(posedge clk or negedge rst_n) begin
+            if (!rst_n)
+                new_flags <= 3'd0;
+            else if (frame_sof)
+                new_flags <= flags_next;
+        end
+
+        always_ff @(posedge clk or negedge rst_n) begin
+            if (!rst_n)
+                wait_flags <= 3'd0;
+            else if (new_valid && wait_valid && !send_trailer)
+                wait_flags <= wait_flags | new_flags;
+            else if (new_valid)
+                wait_flags <= new_flags;
+        end
+    end else begin : g_no_flags
+        assign wait_flags = 3'd0;
+    end
+
 endmodule
--- a/tb/lmd_tb.sv
+++ b/tb/lmd_tb.sv
@@ -274,7 +274,7 @@
 
     // Configure after reset. The first frame is disabled, and single-beat lines bring its blanking soon.
     task automatic bootstrap(camera_t camera, threshold_t threshold, bit [31:0] entries[ROWS],
-                             bit sof_sent = 1'b0);
+                             bit sof_sent = 1'b0, bit with_threshold = 1'b1);
         while (release_pending || cycle < accept_from)
             @(posedge clk);
         if (!sof_sent)
@@ -284,7 +284,8 @@
         push_idle(8);
         push_words(camera_packet(camera));
         push_idle(3);
-        push_words(threshold_packet(threshold));
+        if (with_threshold)
+            push_words(threshold_packet(threshold));
         push_idle(5);
         push_words(table_packet(entries, 0, 256));
         push_idle(2);
@@ -299,13 +300,32 @@
 
     // Close the open frame with a pix_sof and wait for every trailer
     task automatic close_frames();
+        word_queue_t none;
+        close_frames_after(none, 0);
+    endtask
+
+    // Send the given packets in the last blanking, gap idle cycles ahead of the closing pix_sof
+    task automatic close_frames_after(word_queue_t words, int gap);
         wait_rows_done();
+        foreach (words[i])
+            push_beat(1'b0, i == words.size() - 1, words[i]);
+        push_idle(gap);
         push_beat(1'b1, 1'b1, 32'd0);
         wait_stream();
         wait_trailers(20000);
         frames_closed = 1;
     endtask
 
+    // Closed frames whose accepted-packet flags equal the given value
+    function int frames_with_flags(bit [2:0] value, int number = -1);
+        int count;
+        count = 0;
+        foreach (board.closed[k])
+            if (board.closed[k].accepted == value && (number < 0 || board.closed[k].number == number))
+                count++;
+        return count;
+    endfunction
+
     task automatic finish_run();
         if (!frames_closed)
             close_frames();
@@ -514,14 +534,24 @@
         push_words(camera_packet(camera_c));
         push_paced_frame(road_scene(camera_c, 23), 3, camera_c, table_c, 24);
 
-        // Same configuration again, so that stored background levels are used
+        // Same configuration again, so that stored background levels are used. The
+        // thresholds are sent again unchanged, two cycles ahead of pix_sof, so that frame 3
+        // carries the threshold flag alone.
         wait_rows_done();
-        progress("frame 4 with the same configuration and stored background levels");
+        progress("frame 4 with the same configuration and stored background levels, thresholds resent two cycles before pix_sof");
+        push_words(threshold_packet(threshold_b));
+        push_idle(1);
         push_paced_frame(road_scene(camera_c, 23), 4, camera_c, table_c, 24);
 
-        close_frames();
+        // Resend the same table with its check beat in the cycle before the closing pix_sof
+        progress("unchanged table ending in the cycle before the closing pix_sof");
+        close_frames_after(table_packet(table_c, 0, ROWS), 0);
         expect_true(records_of(2, 0) > 0, "row 0 of frame 2 gives records");
         expect_true(board.frames_enabled >= 3, "three enabled frames");
+        expect_true(frames_with_flags(3'b111, 1) == 1 && frames_with_flags(3'b111, 2) == 1,
+                    "frames 1 and 2 accept all three packet types, the last one in the cycle before pix_sof");
+        expect_true(frames_with_flags(3'b010, 3) == 1, "frame 3 accepts a threshold packet alone");
+        expect_true(frames_with_flags(3'b100, 4) == 1, "frame 4 accepts a row-table packet alone");
     endtask
 
     // Back-pressure with ready toggling, random, held low for 10,000 cycles and across frame ends
@@ -557,6 +587,9 @@
         ready_low_left = 10000;
         ready_mode = READY_LOW;
 
+        // Unchanged camera, threshold and table packets end one, zero and two idle cycles
+        // ahead of the pix_sof of frames 5, 6 and 7, so that the trailers that merge carry
+        // one flag each
         wait_rows_done();
         progress("frames 4 to 6, pt_ready low from line 8 of frame 4 across three frame ends");
         push_paced_frame(road, 4, camera, entries, 24);
@@ -564,10 +597,15 @@
         ready_low_left = 0;
         ready_mode = READY_LOW;
         wait_rows_done();
+        push_words(camera_packet(camera));
+        push_idle(1);
         push_paced_frame(road, 5, camera, entries, 24);
         wait_rows_done();
+        push_words(threshold_packet(threshold));
         push_paced_frame(road, 6, camera, entries, 24);
         wait_rows_done();
+        push_words(table_packet(entries, 0, ROWS));
+        push_idle(2);
         push_paced_frame(road, 7, camera, entries, 24);
         wait_frame_line(7, 4);
         progress("pt_ready released in frame 7");
@@ -582,6 +620,7 @@
         close_frames();
         expect_true(board.dropped_total > 0, "records dropped for lack of room");
         expect_true(board.merged_trailers > 0, "a trailer merged into a waiting one");
+        expect_true(board.merged_flags > 0, "a merged trailer adds a flag to a waiting one that has its own");
     endtask
 
     // Release from reset with an access at E1 (ignored) or E3 (first taken)
@@ -656,16 +695,19 @@
         progress("reset in mid-frame, pix_sof at the first edge after release");
         reset_with_access(0.3, 0);
 
+        // The threshold packet accepted before this reset is not sent again after it, so a
+        // threshold flag that survived the reset would show in the next trailer
         bootstrap(camera, threshold, entries);
         push_paced_frame(road, 1, camera, entries, 24);
         wait_rows_done();
+        push_words(threshold_packet(threshold));
         push_words(camera_packet(camera));
         push_words(table_packet(entries, 0, ROWS));
         while (!(model.packet_state == 1 && model.packet_type == TYPE_TABLE && model.packet_index >= 40))
             @(posedge clk);
-        progress("reset in mid-packet, pix_sof at the third edge after release");
+        progress("reset in mid-packet, pix_sof at the third edge after release, then no threshold packet");
         reset_with_access(0.6, 1);
-        bootstrap(camera, threshold, entries, 1'b1);
+        bootstrap(camera, threshold, entries, 1'b1, 1'b0);
 
         fractions[0] = 0.1;
         fractions[1] = 0.5;
@@ -699,8 +741,26 @@
         wait_rows_done();
         test_mode = 1'b0;
         push_paced_frame(road, 2, camera, entries, 24);
+
+        // Drop rst_n 0.3 of a cycle after the edge that takes a threshold packet's check beat
+        wait_rows_done();
+        progress("reset in the cycle after a threshold packet's check beat, then no threshold packet");
+        push_words(threshold_packet(threshold));
+        while (!(model.current != null && model.current.accepted[ACCEPTED_THRESHOLD])) begin
+            @(posedge clk);
+            #(period_ns * 0.3);
+        end
+        drop_reset();
+        repeat (5) @(posedge clk);
+        #(period_ns * 0.5);
+        rst_n = 1'b1;
+        release_pending = 1;
+        bootstrap(camera, threshold, entries, 1'b0, 1'b0);
+        push_paced_frame(road, 1, camera, entries, 24);
         close_frames();
         expect_true(board.frames_enabled >= 2, "enabled frames after the resets");
+        expect_true(frames_with_flags(3'b101, 0) == 2,
+                    "two frames 0 after a reset that took a threshold packet send no threshold flag");
         expect_true(reset_transfers > 0, "a word transferred after rst_n fell");
         expect_true(withdrawn > 0, "an offered word withdrawn by reset");
     endtask
@@ -781,9 +841,15 @@
         push_idle(20);
         push_words(camera_packet(camera));
 
-        progress("frame 2, then a row-table packet cut by pix_sof after 300 beats");
+        progress("frame 2, then a camera packet that fails only its field check, a threshold packet with a bad check word and a row-table packet cut by pix_sof after 300 beats");
         push_paced_frame(road, 2, camera, table_a, 24);
         wait_rows_done();
+        camera_bad = camera;
+        camera_bad.x_c = 1920;
+        push_words(camera_packet(camera_bad));
+        words = threshold_packet(threshold);
+        words[$] ^= 32'h0001_0000;
+        push_words(words);
         words = table_packet(table_b, 0, ROWS);
         for (int i = 0; i < 301; i++)
             push_beat(1'b0, 1'b0, words[i]);
@@ -828,9 +894,10 @@
             push_line(road, 9, line, line == 0, LINE_WORDS, LINE_WORDS - 1, gap[line]);
         push_line(road, 9, 12, 0, 100, -1, 3000);
 
-        progress("frame 9 after the early pix_sof, then a reset in mid-table");
+        progress("frame 9 after the early pix_sof, then an accepted half table and a reset in mid-table");
         push_paced_frame(road, 10, camera, table_a, 24);
         wait_rows_done();
+        push_words(table_packet(table_a, 0, 256));
         push_words(camera_packet(camera));
         words = table_packet(table_b, 0, ROWS);
         for (int i = 0; i < 200; i++)
@@ -838,9 +905,11 @@
         wait_stream();
         reset_with_access(0.4, 0);
 
-        progress("after reset: the table is incomplete until it is sent whole");
+        progress("after reset: a row-table packet ahead of the first pix_sof is discarded, and the table is incomplete until it is sent whole");
         while (release_pending || cycle < accept_from)
             @(posedge clk);
+        push_words(table_packet(table_a, 0, 16));
+        push_idle(4);
         push_beat(1'b1, 1'b1, 32'd0);
         for (int line = 1; line < 1080; line++)
             push_beat(1'b0, 1'b1, 32'(line));
@@ -878,6 +947,12 @@
         close_frames();
         expect_true(board.frames_enabled == enabled_before + 1 && board.records > records_before,
                     "records from the frame after the wrap");
+        expect_true(closed_frame(1) != null && closed_frame(1).accepted == 3'b001,
+                    "frame 1 accepts its last camera packet among rejected ones of each type");
+        expect_true(closed_frame(2) != null && closed_frame(2).accepted == 3'b000 && closed_frame(2).rejected >= 3,
+                    "frame 2 rejects packets of each type and accepts none");
+        expect_true(frames_with_flags(3'b011, 0) == 1,
+                    "frame 0 after the reset accepts camera and threshold packets but no table, before or after the reset");
     endtask
 
     // Rows at the limits of the schedule and the arithmetic
--- a/tb/lmd_tb_pkg.sv
+++ b/tb/lmd_tb_pkg.sv
@@ -352,6 +352,7 @@
         int       records;
         int       trailers;
         int       merged_trailers;
+        int       merged_flags;
         int       dropped_total;
         int       frames_closed;
         int       frames_enabled;
@@ -377,6 +378,7 @@
             records = 0;
             trailers = 0;
             merged_trailers = 0;
+            merged_flags = 0;
             dropped_total = 0;
             frames_closed = 0;
             frames_enabled = 0;
@@ -445,6 +447,8 @@
             int errors_sum, rejected_sum;
             int records_min, records_max;
             bit bg_default, disabled;
+            bit [2:0] accepted;
+            bit [2:0] later;
             int dropped;
             int queue_limit;
             int seen;
@@ -463,6 +467,15 @@
             if (merged > 0)
                 merged_trailers++;
 
+            // Count merges in which a later frame adds a flag to a waiting one that has its own
+            if (merged > 0 && group[0].accepted != 0) begin
+                later = '0;
+                for (int j = 1; j <= merged; j++)
+                    later |= group[j].accepted;
+                if ((later & ~group[0].accepted) != 0)
+                    merged_flags++;
+            end
+
             skipped = 0;
             overruns = 0;
             errors_sum = 0;
@@ -472,6 +485,7 @@
             queue_limit = 0;
             bg_default = 0;
             disabled = 0;
+            accepted = '0;
             foreach (group[j]) begin
                 skipped += group[j].skipped;
                 overruns += group[j].overruns;
@@ -482,6 +496,7 @@
                 queue_limit += group[j].queue_drops();
                 bg_default |= group[j].bg_default;
                 disabled |= !group[j].enabled;
+                accepted |= group[j].accepted;
                 frames_closed++;
                 if (group[j].enabled)
                     frames_enabled++;
@@ -493,7 +508,7 @@
             dropped_total += dropped;
             expected = '{frame: group[0].number, merged: merged, skipped: skipped, dropped: dropped,
                          stream_errors: errors_sum, rejected: rejected_sum, overruns: overruns,
-                         bg_default: bg_default, disabled: disabled};
+                         accepted: accepted, bg_default: bg_default, disabled: disabled};
             if (make_trailer(expected) != trailer)
                 fail($sformatf("%s differs from the model's %s", record_text(trailer),
                                record_text(make_trailer(expected))));
