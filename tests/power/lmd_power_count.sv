// Macro read use and cycle classes

// Cycles with pixels and with a row being fetched
module lmd_power_cycles (
    input logic clk,
    input logic rst_n,
    input logic pix_valid,
    input logic fetch_busy,
    input logic row_go
);

    longint cycles;
    longint pixel_cycles;
    longint row_cycles;
    longint both_cycles;
    longint rows;

    initial begin
        cycles = 0;
        pixel_cycles = 0;
        row_cycles = 0;
        both_cycles = 0;
        rows = 0;
    end

    always @(posedge clk) begin
        if (rst_n) begin
            cycles++;
            if (pix_valid)
                pixel_cycles++;
            if (fetch_busy)
                row_cycles++;
            if (pix_valid && fetch_busy)
                both_cycles++;
            if (row_go)
                rows++;
        end
    end

    final begin
        $display("POWER cycles %0d pixel %0d row %0d both %0d rows %0d",
                 cycles, pixel_cycles, row_cycles, both_cycles, rows);
    end

endmodule

// Line-buffer reads whose word an issued lane selects. A word read in
// cycle t reaches the lanes' tap registers at the edge that ends cycle
// t + 3, where the issued lanes take columns c and c + 1 of the window.
module lmd_power_line_buffer (
    input logic        clk,
    input logic        rst_n,
    input logic        cancel,
    input logic [7:0]  read_enable,
    input logic [3:0]  issued,
    input logic [15:0] lane_column,
    input logic [3:0]  lane_left_inside,
    input logic [3:0]  lane_right_inside
);

    logic [7:0] performed [4];
    logic [3:0] selected;
    logic [7:0] used;
    longint reads;
    longint used_reads;

    initial begin
        reads = 0;
        used_reads = 0;
        for (int stage = 0; stage < 4; stage++)
            performed[stage] = '0;
    end

    // Mark the words that the issued lanes select
    always_comb begin
        selected = '0;
        for (int lane = 0; lane < 4; lane++) begin
            logic [3:0] column;
            logic [3:0] right_column;

            column = lane_column[4 * lane +: 4];
            right_column = column + 4'd1;
            if (issued[lane] && lane_left_inside[lane])
                selected[column[3:2]] = 1'b1;
            if (issued[lane] && lane_right_inside[lane])
                selected[right_column[3:2]] = 1'b1;
        end
        used = {selected, selected} & performed[3];
    end

    always @(posedge clk) begin
        if (rst_n) begin
            reads += $countones(cancel ? 8'd0 : read_enable);
            used_reads += $countones(used);
        end
        performed[0] <= rst_n && !cancel ? read_enable : 8'd0;
        for (int stage = 1; stage < 4; stage++)
            performed[stage] <= performed[stage - 1];
    end

    final begin
        $display("POWER line_buffer reads %0d used %0d", reads, used_reads);
    end

endmodule

// Row-table reads that end in a row's go or skip, not a fresh read
module lmd_power_row_table (
    input logic clk,
    input logic rst_n,
    input logic frame_sof,
    input logic tbl_rd_en,
    input logic go,
    input logic skip
);

    longint reads;
    longint used_reads;

    initial begin
        reads = 0;
        used_reads = 0;
    end

    always @(posedge clk) begin
        if (rst_n) begin
            if (tbl_rd_en)
                reads++;
            if (go || (skip && !frame_sof))
                used_reads++;
        end
    end

    final begin
        $display("POWER row_table reads %0d used %0d", reads, used_reads);
    end

endmodule

// Background reads that a row's first group takes
module lmd_power_background (
    input logic       clk,
    input logic       rst_n,
    input logic [1:0] memory_enable,
    input logic [1:0] memory_write,
    input logic       rg_valid,
    input logic       rg_first,
    input logic       bg_valid
);

    longint reads;
    longint used_reads;

    initial begin
        reads = 0;
        used_reads = 0;
    end

    always @(posedge clk) begin
        if (rst_n) begin
            reads += $countones(memory_enable & ~memory_write);
            if (rg_valid && rg_first && bg_valid)
                used_reads++;
        end
    end

    final begin
        $display("POWER background reads %0d used %0d", reads, used_reads);
    end

endmodule

// Output FIFO reads against records taken at the port
module lmd_power_out_fifo (
    input logic clk,
    input logic srst_n,
    input logic read_issue,
    input logic pt_valid,
    input logic pt_ready
);

    longint reads;
    longint taken;

    initial begin
        reads = 0;
        taken = 0;
    end

    always @(posedge clk) begin
        if (srst_n) begin
            if (read_issue)
                reads++;
            if (pt_valid && pt_ready)
                taken++;
        end
    end

    final begin
        $display("POWER out_fifo reads %0d taken %0d", reads, taken);
    end

endmodule

bind lmd lmd_power_cycles u_power_cycles (
    .clk        (clk),
    .rst_n      (rst_n),
    .pix_valid  (pix_valid),
    .fetch_busy (fetch_busy),
    .row_go     (row_go)
);

bind lmd_fetch_engine lmd_power_line_buffer u_power_line_buffer (
    .clk               (clk),
    .rst_n             (rst_n),
    .cancel            (cancel),
    .read_enable       (read_enable),
    .issued            (delayed_valid[REQUEST_DELAY]),
    .lane_column       (lane_column),
    .lane_left_inside  (lane_left_inside),
    .lane_right_inside (lane_right_inside)
);

bind lmd_row_setup lmd_power_row_table u_power_row_table (
    .clk       (clk),
    .rst_n     (rst_n),
    .frame_sof (frame_sof),
    .tbl_rd_en (tbl_rd_en),
    .go        (go),
    .skip      (skip)
);

bind lmd_threshold lmd_power_background u_power_background (
    .clk           (clk),
    .rst_n         (rst_n),
    .memory_enable (memory_enable),
    .memory_write  (memory_write),
    .rg_valid      (rg_valid),
    .rg_first      (rg_first),
    .bg_valid      (bg_valid)
);

bind lmd_out_fifo lmd_power_out_fifo u_power_out_fifo (
    .clk        (clk),
    .srst_n     (srst_n),
    .read_issue (read_issue),
    .pt_valid   (pt_valid),
    .pt_ready   (pt_ready)
);
