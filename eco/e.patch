Revision E: the row table and background levels in one 512-deep macro each, read over two cycles

--- a/rtl/lmd_config.sv
+++ b/rtl/lmd_config.sv
@@ -51,8 +51,8 @@
     );
 
     // Active set on a clock that runs only at the swap and in reset.
-    // table_complete, coverage_end and read_high load on other events and
-    // stay on the free clock.
+    // table_complete and coverage_end load on other events and stay on the
+    // free clock.
     logic active_clk;
 
     lmd_clock_gate u_active_gate (
@@ -163,41 +163,29 @@
         end
     end
 
-    // Row table macros, entries 0-255 and 256-511
-    logic [1:0]  table_en;
-    logic [1:0]  table_we;
-    logic [7:0]  table_addr;
-    logic [31:0] table_dout [2];
-    logic        read_high;
-
-    assign table_addr = tbl_wr_en ? tbl_wr_index[7:0] : tbl_rd_index[7:0];
-
-    for (genvar m = 0; m < 2; m++) begin : g_table
-        assign table_we[m] = tbl_wr_en && (tbl_wr_index[8] == m[0]);
-        assign table_en[m] = table_we[m] || (tbl_rd_en && (tbl_rd_index[8] == m[0]));
-
-        lmd_sram_1p_256x32 u_table (
-            .clk     (clk),
-            .en      (table_en[m]),
-            .we      (table_we[m]),
-            .addr    (table_addr),
-            .wr_data (tbl_wr_data),
-            .rd_data (table_dout[m])
-        );
-    end
-
-    always_ff @(posedge clk or negedge rst_n) begin
-        if (!rst_n) begin
-            read_high <= 1'b0;
-        end else begin
-            if (tbl_rd_en)
-                read_high <= tbl_rd_index[8];
+    // Row table macro. Its read data take two cycles, so the macro must stay
+    // idle in the cycle after a read while row setup captures the word.
+    logic        table_en;
+    logic [8:0]  table_addr;
+
+    assign table_en   = tbl_wr_en || tbl_rd_en;
+    assign table_addr = tbl_wr_en ? tbl_wr_index : tbl_rd_index;
+
+    lmd_sram_1p_512x32 u_table (
+        .clk     (clk),
+        .en      (table_en),
+        .we      (tbl_wr_en),
+        .addr    (table_addr),
+        .wr_data (tbl_wr_data),
+        .rd_data (tbl_rd_data)
+    );
 
-            // Writes come only after the row sequence has ended
-            assert (!(tbl_wr_en && tbl_rd_en));
-        end
-    end
+    // Writes come only after the row sequence has ended, and the macro
+    // stays idle in the cycle after a read
+    assert property (@(posedge clk) disable iff (!rst_n)
+        !(tbl_wr_en && tbl_rd_en));
 
-    assign tbl_rd_data = read_high ? table_dout[1] : table_dout[0];
+    assert property (@(posedge clk) disable iff (!rst_n)
+        tbl_rd_en |=> !table_en);
 
 endmodule
--- a/rtl/lmd_row_setup.sv
+++ b/rtl/lmd_row_setup.sv
@@ -40,13 +40,13 @@
     output logic        rows_done
 );
 
-    // Cycles after the table read. The read is launched 28 cycles ahead of
-    // the fetch engine freeing up, so the row starts 27 cycles after its
-    // read, and a row that cannot start by cycle 31 is read again.
+    // Age counts the cycles from the one after the table read. The read is
+    // issued 28 cycles ahead of the fetch engine freeing up, so row_go
+    // comes at age 27, and a row that cannot go by age 29 is read again.
     localparam logic [4:0] AGE_POSITION  = 5'd24;
     localparam logic [4:0] AGE_STEP      = 5'd25;
     localparam logic [4:0] AGE_DECIDE    = 5'd26;
-    localparam logic [4:0] AGE_LAST_HOLD = 5'd30;
+    localparam logic [4:0] AGE_LAST_HOLD = 5'd29;
     localparam logic [9:0] LAUNCH_LEAD   = 10'd28;
 
     // Step limits of the fetch modes, 4.12
@@ -83,9 +83,11 @@
         .gated_clk (setup_clk)
     );
 
-    // Capture the table entry. The macro holds its output from one read to
-    // the next, so the register loads in every setup cycle and no enable
-    // sits between it and the macro.
+    // Capture the table entry in the second cycle after the read. The
+    // macro's read data take more than a cycle and are timed as a two-cycle
+    // path into entry_q, so entry_q must load at no other edge.
+    logic        table_read_q;
+    logic        entry_due;
     logic [20:0] entry_q;
     logic [15:0] entry_z;
     logic [4:0]  entry_w;
@@ -93,13 +95,27 @@
     assign entry_z = entry_q[15:0];
     assign entry_w = entry_q[20:16];
 
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            table_read_q <= 1'b0;
+            entry_due    <= 1'b0;
+        end else begin
+            table_read_q <= tbl_rd_en;
+            entry_due    <= table_read_q;
+        end
+    end
+
     always_ff @(posedge setup_clk or negedge rst_n) begin
         if (!rst_n)
             entry_q <= '0;
-        else
+        else if (entry_due)
             entry_q <= tbl_rd_data[20:0];
     end
 
+    // Load entry_q only at the second edge after a read
+    assert property (@(posedge clk) disable iff (!rst_n)
+        (entry_due && setup_active) |-> $past(tbl_rd_en, 2));
+
     // Reciprocal and the row and step products
     logic [28:0] scaled;
 
@@ -238,10 +254,12 @@
 
     assign row_cancel = fetch_busy && ((12'(rx_line) > overwrite_line_q) || ((12'(rx_line) == overwrite_line_q) && rx_line_started));
 
-    // Schedule rows
+    // Schedule rows. A row's setup is launched with its table read.
     logic last_row;
+    logic launch;
 
     assign last_row = (row_count == 9'(TABLE_ROWS - 1));
+    assign launch   = (state == ST_IDLE) && !row_go && (fetch_left <= LAUNCH_LEAD) && !frame_sof;
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -266,10 +284,15 @@
             if (skip)
                 skip_index <= row_count;
 
-            // Age counts the cycles since the table read, and the hold ends
-            // before it passes 31. The fetch engine's first address follows
-            // row_go by one cycle, so the 32-cycle bound holds.
-            assert (!row_go || (age >= 5'd27));
+            // The hold ends before age passes 30, and the fetch engine's
+            // first address follows row_go by one cycle, so the 32-cycle
+            // bound holds
+            assert (!row_go || ((age >= 5'd27) && (age <= 5'd30)));
+
+            // Read the table at most every other cycle, and take the entry
+            // at age 1 so that the schedule below keeps its ages
+            assert (!(table_read_q && tbl_rd_en));
+            assert (!(entry_due && setup_active) || (age == 5'd1));
 
             if (setup_active)
                 age <= age + 5'd1;
@@ -286,7 +309,7 @@
                         state <= frame_enabled ? ST_IDLE : ST_DONE;
                     end
                     ST_IDLE: begin
-                        if (!row_go && (fetch_left <= LAUNCH_LEAD))
+                        if (launch)
                             state <= ST_SETUP;
                     end
                     ST_SETUP, ST_HOLD: begin
@@ -317,7 +340,7 @@
     end
 
     // Outputs
-    assign tbl_rd_en    = (state == ST_SETUP) && (age == 5'd0);
+    assign tbl_rd_en    = launch;
     assign tbl_rd_index = row_count;
     assign rows_done    = (state == ST_DONE);
 
--- /dev/null
+++ b/rtl/lmd_sram_1p_512x32.sv
@@ -0,0 +1,34 @@
+// Single-port 512x32 SRAM
+
+module lmd_sram_1p_512x32 (
+    input  logic        clk,
+    input  logic        en,
+    input  logic        we,
+    input  logic [8:0]  addr,
+    input  logic [31:0] wr_data,
+    output logic [31:0] rd_data
+);
+
+    // BIST inputs are held inactive and A_DLY is tied high as the
+    // macro's datasheet asks.
+    RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
+        .A_CLK       (clk),
+        .A_MEN       (en),
+        .A_WEN       (we),
+        .A_REN       (en & ~we),
+        .A_ADDR      (addr),
+        .A_DIN       (wr_data),
+        .A_DLY       (1'b1),
+        .A_DOUT      (rd_data),
+        .A_BM        ({32{1'b1}}),
+        .A_BIST_CLK  (1'b0),
+        .A_BIST_EN   (1'b0),
+        .A_BIST_MEN  (1'b0),
+        .A_BIST_WEN  (1'b0),
+        .A_BIST_REN  (1'b0),
+        .A_BIST_ADDR (9'd0),
+        .A_BIST_DIN  (32'd0),
+        .A_BIST_BM   (32'd0)
+    );
+
+endmodule
--- /dev/null
+++ b/rtl/lmd_sram_1p_512x64.sv
@@ -0,0 +1,34 @@
+// Single-port 512x64 SRAM
+
+module lmd_sram_1p_512x64 (
+    input  logic        clk,
+    input  logic        en,
+    input  logic        we,
+    input  logic [8:0]  addr,
+    input  logic [63:0] wr_data,
+    output logic [63:0] rd_data
+);
+
+    // BIST inputs are held inactive and A_DLY is tied high as the
+    // macro's datasheet asks.
+    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
+        .A_CLK       (clk),
+        .A_MEN       (en),
+        .A_WEN       (we),
+        .A_REN       (en & ~we),
+        .A_ADDR      (addr),
+        .A_DIN       (wr_data),
+        .A_DLY       (1'b1),
+        .A_DOUT      (rd_data),
+        .A_BM        ({64{1'b1}}),
+        .A_BIST_CLK  (1'b0),
+        .A_BIST_EN   (1'b0),
+        .A_BIST_MEN  (1'b0),
+        .A_BIST_WEN  (1'b0),
+        .A_BIST_REN  (1'b0),
+        .A_BIST_ADDR (9'd0),
+        .A_BIST_DIN  (64'd0),
+        .A_BIST_BM   (64'd0)
+    );
+
+endmodule
--- a/rtl/lmd_threshold.sv
+++ b/rtl/lmd_threshold.sv
@@ -49,15 +49,17 @@
     logic        read_request;
     logic [8:0]  read_row;
 
-    logic [1:0]  skip_hit;
-    logic [1:0]  update_hit;
-    logic [1:0]  read_hit;
-    logic [1:0]  memory_enable;
-    logic [1:0]  memory_write;
-    logic [7:0]  memory_address [2];
-    logic [63:0] memory_write_data [2];
-    logic [63:0] memory_read_data [2];
-    logic [63:0] stored_word [2];
+    logic        skip_serve;
+    logic        update_serve;
+    logic        read_serve;
+    logic        read_issued;
+    logic        capture_due;
+    logic        memory_enable;
+    logic        memory_write;
+    logic [8:0]  memory_address;
+    logic [63:0] memory_write_data;
+    logic [63:0] memory_read_data;
+    logic [63:0] stored_word;
     logic [63:0] row_word;
     logic [1:0]  words_this_cycle;
 
@@ -83,38 +85,68 @@
     logic [13:0] segment_sum;
     logic [13:0] segment_accumulator;
 
-    // Store row i in macro i & 1 at address i >> 1
-    for (genvar m = 0; m < 2; m++) begin : g_memory
-        assign skip_hit[m]   = skip_request & (skip_row[0] == m[0]);
-        assign update_hit[m] = update_request & (update_row[0] == m[0]);
-        assign read_hit[m]   = read_request & (read_row[0] == m[0]);
-
-        // Serve skip writes first, then the row update, then the read.
-        // Writes are committed when requested, so a new frame does not
-        // stop them.
-        assign memory_enable[m]     = skip_hit[m] | update_hit[m] | read_hit[m];
-        assign memory_write[m]      = skip_hit[m] | update_hit[m];
-        assign memory_address[m]    = skip_hit[m] ? skip_row[8:1] : (update_hit[m] ? update_row[8:1] : read_row[8:1]);
-        assign memory_write_data[m] = skip_hit[m] ? {8{bg_default}} : update_word;
-
-        lmd_sram_1p_256x64 u_level (
-            .clk     (clk),
-            .en      (memory_enable[m]),
-            .we      (memory_write[m]),
-            .addr    (memory_address[m]),
-            .wr_data (memory_write_data[m]),
-            .rd_data (memory_read_data[m])
-        );
-
-        // Capture with no logic but the reset
-        always_ff @(posedge clk or negedge rst_n) begin
-            if (!rst_n)
-                stored_word[m] <= 64'd0;
-            else
-                stored_word[m] <= memory_read_data[m];
+    // Serve skip writes first, then the row update, then the read. The
+    // macro's read data take two cycles, so it stays idle in the cycle after
+    // a read and a write that falls there waits. Writes are committed when
+    // requested, so a new frame does not stop them.
+    assign skip_serve   = skip_request & ~read_issued;
+    assign update_serve = update_request & ~skip_request & ~read_issued;
+    assign read_serve   = read_request & ~skip_request & ~update_request & ~read_issued;
+
+    assign memory_enable     = skip_serve | update_serve | read_serve;
+    assign memory_write      = skip_serve | update_serve;
+    assign memory_address    = skip_request ? skip_row : (update_request ? update_row : read_row);
+    assign memory_write_data = skip_request ? {8{bg_default}} : update_word;
+
+    // Store row i at address i
+    lmd_sram_1p_512x64 u_level (
+        .clk     (clk),
+        .en      (memory_enable),
+        .we      (memory_write),
+        .addr    (memory_address),
+        .wr_data (memory_write_data),
+        .rd_data (memory_read_data)
+    );
+
+    // Track the read through its idle cycle to the capture
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            read_issued <= 1'b0;
+            capture_due <= 1'b0;
+        end else begin
+            read_issued <= read_serve;
+            capture_due <= read_issued;
+
+            // No access follows a read, and the word is captured before
+            // the row's first group
+            assert (!(read_issued && memory_enable));
+            assert (!(rg_valid && rg_first && bg_valid && (read_request || read_issued || capture_due)));
         end
     end
 
+    // Load stored_word exactly at the second edge after each read
+    assert property (@(posedge clk) disable iff (!rst_n)
+        capture_due == $past(memory_enable && !memory_write, 2));
+
+    // Capture the word at the second edge after the read and at no other.
+    // The path from the macro's clock into stored_word is timed over two
+    // cycles.
+    logic capture_clk;
+
+    lmd_clock_gate u_capture_gate (
+        .clk       (clk),
+        .enable    (capture_due || !rst_n),
+        .scan_en   (scan_en),
+        .gated_clk (capture_clk)
+    );
+
+    always_ff @(posedge capture_clk or negedge rst_n) begin
+        if (!rst_n)
+            stored_word <= 64'd0;
+        else if (capture_due)
+            stored_word <= memory_read_data;
+    end
+
     // Cancel rows in progress at a new frame or at line y + 4
     assign cancel = frame_sof | row_cancel;
 
@@ -131,13 +163,18 @@
             read_request   <= 1'b0;
             read_row       <= 9'd0;
         end else begin
-            skip_request <= row_skip & frame_enabled;
-            skip_row     <= skip_index;
+            // Hold a skip write until it is served
+            if (row_skip & frame_enabled) begin
+                skip_request <= 1'b1;
+                skip_row     <= skip_index;
+            end else if (skip_serve) begin
+                skip_request <= 1'b0;
+            end
 
             // Write the row's word once its last group has left extraction
             if (row_end)
                 update_request <= 1'b1;
-            else if (|(update_hit & ~skip_hit))
+            else if (update_serve)
                 update_request <= 1'b0;
             if (a_valid & a_last)
                 update_row <= a_row;
@@ -146,7 +183,7 @@
                 read_request <= 1'b0;
             else if (row_go & bg_valid)
                 read_request <= 1'b1;
-            else if (|(read_hit & ~skip_hit & ~update_hit))
+            else if (read_serve)
                 read_request <= 1'b0;
             if (row_go)
                 read_row <= row_index;
@@ -169,9 +206,7 @@
 
     assign bg_default_used = ~bg_valid;
 
-    // Hold the row's word from its first group on. The next row of the
-    // same parity can be read while this row is still here, when the
-    // row between them was skipped.
+    // Hold the row's word from its first group on
     logic first_clk;
 
     lmd_clock_gate u_first_gate (
@@ -185,7 +220,7 @@
         if (!rst_n)
             row_word <= 64'd0;
         else if (rg_valid & rg_first)
-            row_word <= stored_word[rg_row[0]];
+            row_word <= stored_word;
     end
 
     // Select the level of the group's segment
@@ -193,7 +228,7 @@
         if (!bg_valid)
             level = bg_default;
         else if (rg_first)
-            level = stored_word[rg_row[0]][7:0];
+            level = stored_word[7:0];
         else
             level = row_word[{rg_col[6:4], 3'b000} +: 8];
     end
