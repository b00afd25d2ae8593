Revision A: stream-error and overrun events sent as a count, so that two events of one frame in one cycle count twice

--- a/rtl/lmd.sv
+++ b/rtl/lmd.sv
@@ -62,7 +62,7 @@
     logic        tbl_pkt_reject;
     logic [8:0]  tbl_pkt_first_index;
     logic [9:0]  tbl_pkt_count;
-    logic        ev_stream_error;
+    logic [1:0]  ev_stream_error;
     logic        ev_rejected_packet;
     logic        rows_done;
 
@@ -95,7 +95,7 @@
     logic [8:0]  skip_index;
     logic        row_cancel;
     logic        row_end;
-    logic        ev_overrun;
+    logic [1:0]  ev_overrun;
     logic        fetch_busy;
     logic [9:0]  fetch_left;
 
--- a/rtl/lmd_extract.sv
+++ b/rtl/lmd_extract.sv
@@ -16,11 +16,11 @@
     input  logic [3:0]  th_mark,
     input  logic [55:0] th_resp,
     input  logic        bg_default_used,
-    input  logic        ev_stream_error,
+    input  logic [1:0]  ev_stream_error,
     input  logic        ev_rejected_packet,
     input  logic        row_go,
     input  logic        row_skip,
-    input  logic        ev_overrun,
+    input  logic [1:0]  ev_overrun,
     input  logic [8:0]  fifo_free,
     output logic        rec_valid,
     output logic [63:0] rec_data,
@@ -368,9 +368,9 @@
     // Count the events of the frame in progress
     assign skipped_next  = 10'(add_saturate({2'd0, skipped_rows}, {10'd0, rows_cancelled} + {11'd0, row_skip}, 10));
     assign dropped_next  = add_saturate(dropped_records, {10'd0, drops}, 12);
-    assign stream_next   = 6'(add_saturate({6'd0, stream_errors}, {11'd0, ev_stream_error}, 6));
+    assign stream_next   = 6'(add_saturate({6'd0, stream_errors}, {10'd0, ev_stream_error}, 6));
     assign rejected_next = 6'(add_saturate({6'd0, rejected_packets}, {11'd0, ev_rejected_packet}, 6));
-    assign overruns_next = 6'(add_saturate({6'd0, overruns}, {11'd0, ev_overrun}, 6));
+    assign overruns_next = 6'(add_saturate({6'd0, overruns}, {10'd0, ev_overrun}, 6));
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
--- a/rtl/lmd_row_setup.sv
+++ b/rtl/lmd_row_setup.sv
@@ -35,7 +35,7 @@
     output logic [4:0]  row_w,
     output logic        row_skip,
     output logic [8:0]  skip_index,
-    output logic        ev_overrun,
+    output logic [1:0]  ev_overrun,
     output logic        row_cancel,
     output logic        rows_done
 );
@@ -66,7 +66,6 @@
     logic [4:0]  age;
     logic [8:0]  row_count;
     logic        first_row;
-    logic        overrun_owed;
 
     // Gate the datapath while no row is in setup. The gate is open during
     // reset so that the registers are cleared even where reset is low from
@@ -251,17 +250,15 @@
             first_row    <= 1'b1;
             row_go       <= 1'b0;
             row_skip     <= 1'b0;
-            ev_overrun   <= 1'b0;
-            overrun_owed <= 1'b0;
+            ev_overrun   <= 2'd0;
             skip_index   <= '0;
         end else begin
             row_go   <= go;
             row_skip <= skip && !frame_sof;
 
-            // A late row and a cancel by line y + 4 in one cycle give two
-            // overrun pulses, the second a cycle later
-            ev_overrun   <= (skip && row_ok && !frame_sof) || row_cancel || overrun_owed;
-            overrun_owed <= skip && row_ok && !frame_sof && row_cancel;
+            // Count a late row and a cancel by line y + 4 in one cycle as
+            // two overruns of the same frame
+            ev_overrun <= {1'b0, skip && row_ok && !frame_sof} + {1'b0, row_cancel};
 
             if (skip)
                 skip_index <= row_count;
--- a/rtl/lmd_stream_rx.sv
+++ b/rtl/lmd_stream_rx.sv
@@ -38,7 +38,7 @@
     output logic [8:0]   tbl_pkt_first_index,
     output logic [9:0]   tbl_pkt_count,
 
-    output logic         ev_stream_error,
+    output logic [1:0]   ev_stream_error,
     output logic         ev_rejected_packet
 );
 
@@ -259,7 +259,8 @@
 
     // A short line 0 that ends on its pix_sof beat counts in the new frame,
     // so its error is sent a cycle after frame_sof, which takes the ended
-    // frame's counts
+    // frame's counts. That cycle can also carry another error of the same
+    // frame, so two errors a cycle are sent as a count.
     logic line_error;
     logic error_owed;
 
@@ -291,7 +292,7 @@
             thr_accept         <= 1'b0;
             line_done          <= 1'b0;
             frame_sof          <= 1'b0;
-            ev_stream_error    <= 1'b0;
+            ev_stream_error    <= 2'd0;
             error_owed         <= 1'b0;
             ev_rejected_packet <= 1'b0;
         end else begin
@@ -308,8 +309,8 @@
             thr_accept         <= packet_good && (packet_type == PACKET_THRESH[1:0]);
             line_done          <= line_end;
             frame_sof          <= start_frame;
-            ev_stream_error    <= early_sof || (line_error && !start_frame) || error_owed;
-            error_owed         <= (line_error && start_frame) || (error_owed && line_error && !start_frame);
+            ev_stream_error    <= {1'b0, early_sof || (line_error && !start_frame)} + {1'b0, error_owed};
+            error_owed         <= line_error && start_frame;
             ev_rejected_packet <= packet_reject;
         end
     end
--- a/tb/lmd_tb.sv
+++ b/tb/lmd_tb.sv
@@ -1487,6 +1487,197 @@
         expect_true(emptied > 0, "a row that starts empty after a row that left an entry");
     endtask
 
+    // Stream errors of pix_sof beats that follow a one-beat line 0 back to back
+    task automatic run_stream_pairs();
+        int first;
+        int number[6];
+        int spacing[6];
+        int due[6];
+        int due_after[6];
+        frame_expect expect_frame;
+        frame_expect following;
+
+        due_after = '{1, 1, 1, 1, 2, 1};
+        while (release_pending || cycle < accept_from)
+            @(posedge clk);
+
+        // Open a frame with its line 0 in progress
+        progress("pix_sof without pix_eol opens the first frame, frame_lines at its reset value, pt_ready high");
+        push_beat(1'b1, 1'b0, 32'd0);
+        push_idle(20);
+        wait_stream();
+        first = model.frame_number;
+        expect_true(model.current != null && model.current.camera.frame_lines == 1080, "frames of 1080 lines");
+
+        // Line 0 in the pix_sof beat, one-beat lines, then pix_sof without pix_eol in the next cycle
+        for (int lines = 0; lines <= 3; lines++) begin
+            number[lines] = model.frame_number + 1;
+            spacing[lines] = lines + 1;
+            due[lines] = lines + 2;
+            progress($sformatf("frame %0d: pix_sof with pix_eol, %0d one-beat lines, pix_sof in the next cycle",
+                               number[lines], lines));
+            push_beat(1'b1, 1'b1, 32'h0100 + 32'(lines));
+            for (int line = 1; line <= lines; line++)
+                push_beat(1'b0, 1'b1, 32'(line));
+            push_beat(1'b1, 1'b0, 32'h0200 + 32'(lines));
+            push_idle(20);
+            wait_stream();
+        end
+
+        // Two pix_sof beats with pix_eol in consecutive cycles
+        number[4] = model.frame_number + 1;
+        spacing[4] = 1;
+        due[4] = 2;
+        progress($sformatf("frames %0d and %0d: pix_sof with pix_eol in two consecutive cycles", number[4], number[4] + 1));
+        push_beat(1'b1, 1'b1, 32'h0300);
+        push_beat(1'b1, 1'b1, 32'h0301);
+        push_idle(20);
+        wait_stream();
+
+        // Control with one idle cycle before the early pix_sof
+        number[5] = model.frame_number + 1;
+        spacing[5] = 2;
+        due[5] = 2;
+        progress($sformatf("frame %0d: pix_sof with pix_eol, one idle cycle, then pix_sof", number[5]));
+        push_beat(1'b1, 1'b1, 32'h0400);
+        push_idle(1);
+        push_beat(1'b1, 1'b0, 32'h0401);
+        push_idle(20);
+        close_frames();
+
+        // Check the beat spacing and each frame's count against the stream-error rules
+        expect_count(first, 1, COUNT_ERRORS, 1, 1, 1);
+        foreach (number[k]) begin
+            expect_frame = closed_frame(number[k]);
+            following = closed_frame(number[k] + 1);
+            if (expect_frame != null && following != null)
+                expect_true(following.sof_cycle - expect_frame.sof_cycle == longint'(spacing[k]),
+                            $sformatf("frame %0d: second pix_sof %0d cycles after the first (%0d)", number[k],
+                                      spacing[k], following.sof_cycle - expect_frame.sof_cycle));
+            expect_count(number[k], 1, COUNT_ERRORS, due[k], due[k], due[k]);
+            expect_count(number[k] + 1, 1, COUNT_ERRORS, due_after[k], due_after[k], due_after[k]);
+        end
+    endtask
+
+    // Late row and cut of the fetching row in one cycle, with the frame's pix_sof in that cycle or after it
+    task automatic run_overrun_pairs();
+        camera_t    camera;
+        threshold_t threshold;
+        bit [31:0]  entries[ROWS];
+        bit [31:0]  apart[ROWS];
+        scene       road;
+        longint     starts[];
+        int         beats[];
+        longint     go;
+        longint     both;
+        int         fetches;
+        int         first_frame;
+        int         lag[6];
+        int         row_0[6];
+        int         row_1[6];
+        int         overruns[6];
+        frame_expect expect_frame;
+        frame_expect following;
+        longint     event_cycle;
+        bit         reached;
+
+        // Rows 0 and 1 read lines 4 and 5 in single mode
+        threshold = threshold_reset();
+        camera = single_camera(10);
+        placed_table(camera, '{16 * 4, 16 * 4 + 8}, 8, entries);
+        placed_table(camera, '{16 * 4, 16 * 6}, 8, apart);
+        road = road_scene(camera, 131);
+        board.expect_no_drops = 1;
+        board.check_timing = 1;
+        bootstrap(camera, threshold, entries);
+        wait_rows_done();
+
+        // Row 0 goes after waiting for line 5, and row 1 is decided in the cycle that row 0
+        // has two fetches left. Line 7 starts after row 0's decision and before row 1's, so
+        // only row 1 is late. A one-beat line 8 in the cycle before cuts row 0 in that same
+        // cycle, and the early pix_sof follows lag cycles after it. Line 6 is a single beat
+        // because a full line 6 would leave no room for a full line 7 before the cut.
+        fetches = row_setup(entries[0], camera, 0, 0).fetch_cycles;
+        expect_true(fetches == 512 && row_setup(entries[1], camera, 0, 0).fetch_cycles == 512,
+                    "rows 0 and 1 in single mode");
+        even_lines(9, starts, beats);
+        go = starts[5] + LINE_WORDS - 1 + GO_AFTER_WAIT;
+        both = go + fetches - DECIDE_TO_GO;
+        starts[6] = starts[5] + LINE_WORDS;
+        beats[6] = 1;
+        starts[7] = go + 16;
+        starts[8] = both - 1;
+        beats[8] = 1;
+        lag = '{0, 1, 2, 0, 0, 0};
+        row_0 = '{OUT_CUT, OUT_CUT, OUT_CUT, OUT_CANCEL, OUT_PROCESS, OUT_CUT};
+        row_1 = '{OUT_LATE, OUT_LATE, OUT_LATE, OUT_LATE, OUT_PROCESS, OUT_CANCEL};
+        overruns = '{2, 2, 2, 1, 0, 1};
+        first_frame = model.frame_number + 1;
+        for (int k = 0; k < 3; k++) begin
+            progress($sformatf("frame %0d: row 1 late and row 0 cut in cycle %0d after pix_sof, next pix_sof in %0d",
+                               first_frame + k, both, both + lag[k]));
+            push_placed_frame(road, k + 1, starts, beats, both + lag[k]);
+        end
+
+        // Leave out line 8, so that the pix_sof cancels row 0 instead
+        even_lines(8, starts, beats);
+        starts[6] = starts[5] + LINE_WORDS;
+        beats[6] = 1;
+        starts[7] = go + 16;
+        progress($sformatf("frame %0d: row 1 late in cycle %0d, pix_sof in the same cycle, no line 8", first_frame + 3, both));
+        push_placed_frame(road, 4, starts, beats, both);
+
+        // Line 7 starts after row 1's decision and line 8 after its last fetch
+        even_lines(10, starts, beats);
+        starts[7] = go + fetches + 8;
+        starts[8] = go + 2 * fetches + 64;
+        starts[9] = starts[8] + 484;
+        progress($sformatf("frame %0d: both rows processed", first_frame + 4));
+        push_placed_frame(road, 5, starts, beats, starts[9] + LINE_WORDS + 40);
+        wait_rows_done();
+
+        // Move row 1 to lines 6 and 7, where line 7 does not make it late
+        push_words(camera_packet(camera));
+        send_table(apart);
+        even_lines(9, starts, beats);
+        starts[6] = starts[5] + LINE_WORDS;
+        beats[6] = 1;
+        starts[7] = go + 16;
+        starts[8] = both - 1;
+        beats[8] = 1;
+        progress($sformatf("frame %0d: row 0 cut in cycle %0d, pix_sof in the same cycle, row 1 not late", first_frame + 5, both));
+        push_placed_frame(road, 6, starts, beats, both);
+        even_lines(10, starts, beats);
+        progress($sformatf("frame %0d: full lines", first_frame + 6));
+        push_placed_frame(road, 7, starts, beats, starts[9] + LINE_WORDS);
+        close_frames();
+
+        // Check from the model's schedule that the events met as planned
+        foreach (lag[k]) begin
+            expect_frame = closed_frame(first_frame + k);
+            following = closed_frame(first_frame + k + 1);
+            if (expect_frame == null || following == null || !expect_frame.enabled) begin
+                fail($sformatf("run did not reach its case: frame %0d or %0d has no model record", first_frame + k,
+                               first_frame + k + 1));
+                continue;
+            end
+            progress($sformatf("frame %0d: row 0 outcome %02h cut in %0d, row 1 outcome %02h decided in %0d, pix_sof in %0d, %0d overruns",
+                               first_frame + k, expect_frame.rows[0].outcomes, expect_frame.rows[0].cut,
+                               expect_frame.rows[1].outcomes, expect_frame.rows[1].decide, following.sof_cycle,
+                               expect_frame.overruns));
+            event_cycle = (row_0[k] == OUT_CUT) ? expect_frame.rows[0].cut : expect_frame.rows[1].decide;
+            reached = expect_frame.rows[0].outcomes == row_0[k] && expect_frame.rows[1].outcomes == row_1[k]
+                      && expect_frame.overruns == overruns[k];
+            if (row_0[k] == OUT_CUT && row_1[k] == OUT_LATE)
+                reached = reached && expect_frame.rows[0].cut == expect_frame.rows[1].decide;
+            if (row_0[k] != OUT_PROCESS)
+                reached = reached && following.sof_cycle == event_cycle + lag[k];
+            expect_true(reached, $sformatf("frame %0d: row 0 outcome %02h, row 1 outcome %02h, %0d overruns, pix_sof in the event cycle + %0d",
+                                           first_frame + k, row_0[k], row_1[k], overruns[k], lag[k]));
+            expect_count(first_frame + k, 1, COUNT_OVERRUNS, overruns[k], overruns[k], overruns[k]);
+        end
+    endtask
+
     // Complete the frame that the closing pix_sof opened with one-beat lines, and let its rows finish
     task automatic end_open_frame();
         wait_stream();
@@ -1885,9 +2076,15 @@
             "limits":        run_limits();
             "near_rows":     run_near_rows();
             "row_edges":     run_row_edges();
-            "frame_cancel":  run_frame_cancel();
+            "frame_cancel": begin
+                run_stream_pairs();
+                run_frame_cancel();
+            end
             "finishing_row": run_finishing_row();
-            "same_cycle":    run_same_cycle();
+            "same_cycle": begin
+                run_same_cycle();
+                run_overrun_pairs();
+            end
             "queue_carry":   run_queue_carry();
             default: begin
                 $display("BENCH ERROR unknown run %s", test_name);
