Revision C: the point port's output stage with pt_ready on the head alone and the FIFO read captured with no gate

--- a/rtl/lmd_out_fifo.sv
+++ b/rtl/lmd_out_fifo.sv
@@ -15,14 +15,35 @@
     logic [7:0]  read_pointer;
     logic [8:0]  free_count;
     logic        read_issue;
-    logic        read_valid;
-    logic        held_valid;
     logic [63:0] memory_data;
-    logic [63:0] held_data;
+    logic [63:0] memory_q;
     logic        head_valid;
     logic [63:0] head_data;
-    logic        next_valid;
-    logic [63:0] next_data;
+    logic        head_take_valid;
+    logic [63:0] head_take_data;
+    logic        head_keep_valid;
+    logic [63:0] head_keep_data;
+    logic        ready_q;
+    logic        read_valid;
+    logic        read_valid_ready;
+    logic        read_valid_wait;
+    logic        front_valid;
+    logic [63:0] front_data;
+    logic        front_valid_ready;
+    logic        front_valid_wait;
+    logic [63:0] front_data_ready;
+    logic [63:0] front_data_wait;
+    logic        front_hold_ready;
+    logic        front_hold_wait;
+    logic [63:0] front_kept_ready;
+    logic [63:0] front_kept_wait;
+    logic        second_valid;
+    logic [63:0] second_data;
+    logic        second_valid_ready;
+    logic        second_valid_wait;
+    logic [63:0] second_data_wait;
+    logic        second_hold_wait;
+    logic [63:0] second_kept_wait;
 
     // Store the low and high halves
     lmd_sram_2p_256x32 u_low (
@@ -47,9 +68,9 @@
 
     // Read when a stored record exists and the path behind the macros has
     // room for one more even if pt_ready stays low. The path holds four
-    // words: the macro output (kept until the next read), the capture
-    // register and the two entries of the output stage.
-    assign read_issue = ~free_count[8] & ~(read_valid & held_valid & next_valid & head_valid);
+    // words: the macro output (kept until the next read), the head and the
+    // two entries behind it.
+    assign read_issue = ~free_count[8] & ~(read_valid & second_valid & head_valid);
 
     // Advance the pointers and count free entries
     always_ff @(posedge clk) begin
@@ -66,38 +87,75 @@
 
     assign fifo_free = free_count;
 
-    // Output stage and capture register. pt_ready selects between two next
-    // states formed from flops alone, so that its path is a buffer tree and
-    // one mux level. The capture register loads the macro output whenever
-    // it is empty or its word moves on.
+    // Output stage. The head drives the port. pt_ready selects between two
+    // next states of the head formed from flops, taking the front entry or
+    // keeping the head (filling it from the front entry when it is empty),
+    // so that pt_ready reaches the head and its registered copy alone.
+    assign head_take_valid = srst_n & front_valid;
+    assign head_take_data  = srst_n ? front_data : 64'd0;
+    assign head_keep_valid = srst_n & (head_valid | front_valid);
+    assign head_keep_data  = !srst_n ? 64'd0 : head_valid ? head_data : front_data;
+
+    always_ff @(posedge clk) begin
+        head_valid <= pt_ready ? head_take_valid : head_keep_valid;
+        head_data  <= pt_ready ? head_take_data : head_keep_data;
+    end
+
+    // Entries behind the head. The front entry holds the word that the head
+    // takes next and the second entry the word behind it. Each registers
+    // its next state both for a taken head (ready) and for a refused one
+    // (wait), and the registered pt_ready picks one after the flops. The
+    // macro output is captured every cycle with no gate before the flop,
+    // and an entry's choice between it and a kept word is made after the
+    // flops too, so that the read reaches a register directly.
+    always_ff @(posedge clk) begin
+        memory_q <= memory_data;
+    end
+
     always_ff @(posedge clk) begin
         if (!srst_n) begin
-            head_valid <= 1'b0;
-            head_data  <= 64'd0;
-            next_valid <= 1'b0;
-            next_data  <= 64'd0;
-            held_valid <= 1'b0;
-            held_data  <= 64'd0;
-            read_valid <= 1'b0;
-        end else if (pt_ready) begin
-            head_valid <= next_valid | held_valid;
-            head_data  <= next_valid ? next_data : held_data;
-            next_valid <= next_valid & held_valid;
-            next_data  <= held_data;
-            held_valid <= read_valid;
-            held_data  <= memory_data;
-            read_valid <= read_issue;
+            ready_q            <= 1'b0;
+            front_valid_ready  <= 1'b0;
+            front_hold_ready   <= 1'b1;
+            front_kept_ready   <= 64'd0;
+            second_valid_ready <= 1'b0;
+            read_valid_ready   <= 1'b0;
+            front_valid_wait   <= 1'b0;
+            front_hold_wait    <= 1'b1;
+            front_kept_wait    <= 64'd0;
+            second_valid_wait  <= 1'b0;
+            second_hold_wait   <= 1'b1;
+            second_kept_wait   <= 64'd0;
+            read_valid_wait    <= 1'b0;
         end else begin
-            head_valid <= head_valid | held_valid;
-            head_data  <= head_valid ? head_data : held_data;
-            next_valid <= next_valid | (head_valid & held_valid);
-            next_data  <= next_valid ? next_data : held_data;
-            held_valid <= (held_valid & next_valid) | read_valid;
-            held_data  <= (held_valid & next_valid) ? held_data : memory_data;
-            read_valid <= read_issue | (read_valid & held_valid & next_valid);
+            ready_q            <= pt_ready;
+            front_valid_ready  <= second_valid | read_valid;
+            front_hold_ready   <= second_valid;
+            front_kept_ready   <= second_data;
+            second_valid_ready <= second_valid & read_valid;
+            read_valid_ready   <= read_issue;
+            front_valid_wait   <= (head_valid & front_valid) | read_valid;
+            front_hold_wait    <= head_valid & front_valid;
+            front_kept_wait    <= front_data;
+            second_valid_wait  <= head_valid & front_valid & (second_valid | read_valid);
+            second_hold_wait   <= second_valid;
+            second_kept_wait   <= second_data;
+            read_valid_wait    <= read_issue | (read_valid & second_valid);
         end
     end
 
+    // Form each entry from its kept word or the captured read
+    assign front_data_ready = front_hold_ready ? front_kept_ready : memory_q;
+    assign front_data_wait  = front_hold_wait ? front_kept_wait : memory_q;
+    assign second_data_wait = second_hold_wait ? second_kept_wait : memory_q;
+
+    // Take the entries' state by the last cycle's pt_ready
+    assign front_valid  = ready_q ? front_valid_ready : front_valid_wait;
+    assign front_data   = ready_q ? front_data_ready : front_data_wait;
+    assign second_valid = ready_q ? second_valid_ready : second_valid_wait;
+    assign second_data  = ready_q ? memory_q : second_data_wait;
+    assign read_valid   = ready_q ? read_valid_ready : read_valid_wait;
+
     assign pt_valid = head_valid;
     assign pt_data  = head_data;
 
