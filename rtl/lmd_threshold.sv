// Threshold and background levels

module lmd_threshold (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        frame_sof,
    input  logic        row_cancel,
    input  logic        frame_enabled,
    input  logic [7:0]  bg_default,
    input  logic [7:0]  t_c,
    input  logic [7:0]  t_b,
    input  logic        row_go,
    input  logic [8:0]  row_index,
    input  logic        row_skip,
    input  logic [8:0]  skip_index,
    input  logic        row_end,
    input  logic        rg_valid,
    input  logic [6:0]  rg_col,
    input  logic [8:0]  rg_row,
    input  logic        rg_first,
    input  logic        rg_last,
    input  logic [31:0] rg_pix,
    input  logic [47:0] rg_centre,
    input  logic [55:0] rg_resp,
    input  logic [3:0]  rg_eligible,
    input  logic [4:0]  rg_w,
    output logic        th_valid,
    output logic [6:0]  th_col,
    output logic [8:0]  th_row,
    output logic        th_first,
    output logic        th_last,
    output logic [3:0]  th_mark,
    output logic [55:0] th_resp,
    output logic        bg_default_used
);

    logic        cancel;
    logic        bg_valid;
    logic [9:0]  words_written;

    logic        skip_request;
    logic [8:0]  skip_row;
    logic        update_request;
    logic [8:0]  update_row;
    logic [7:0]  update_level [8];
    logic [63:0] update_word;
    logic        read_request;
    logic [8:0]  read_row;

    logic [1:0]  skip_hit;
    logic [1:0]  update_hit;
    logic [1:0]  read_hit;
    logic [1:0]  memory_enable;
    logic [1:0]  memory_write;
    logic [7:0]  memory_address [2];
    logic [63:0] memory_write_data [2];
    logic [63:0] memory_read_data [2];
    logic [63:0] stored_word [2];
    logic [63:0] row_word;
    logic [1:0]  words_this_cycle;

    logic [7:0]  level;
    logic [9:0]  pixel_sum;

    logic        a_valid;
    logic [6:0]  a_col;
    logic [8:0]  a_row;
    logic        a_first;
    logic        a_last;
    logic [47:0] a_centre;
    logic [55:0] a_resp;
    logic [3:0]  a_eligible;
    logic [4:0]  a_w;
    logic [8:0]  a_level;
    logic [12:0] a_contrast;
    logic [9:0]  a_pixel_sum;

    logic [13:0] level_threshold;
    logic [13:0] contrast_threshold;
    logic [3:0]  mark;
    logic [13:0] segment_sum;
    logic [13:0] segment_accumulator;

    // Store row i in macro i & 1 at address i >> 1
    for (genvar m = 0; m < 2; m++) begin : g_memory
        assign skip_hit[m]   = skip_request & (skip_row[0] == m[0]);
        assign update_hit[m] = update_request & (update_row[0] == m[0]);
        assign read_hit[m]   = read_request & (read_row[0] == m[0]);

        // Serve skip writes first, then the row update, then the read.
        // Writes are committed when requested, so a new frame does not
        // stop them.
        assign memory_enable[m]     = skip_hit[m] | update_hit[m] | read_hit[m];
        assign memory_write[m]      = skip_hit[m] | update_hit[m];
        assign memory_address[m]    = skip_hit[m] ? skip_row[8:1] : (update_hit[m] ? update_row[8:1] : read_row[8:1]);
        assign memory_write_data[m] = skip_hit[m] ? {8{bg_default}} : update_word;

        lmd_sram_1p_256x64 u_level (
            .clk     (clk),
            .en      (memory_enable[m]),
            .we      (memory_write[m]),
            .addr    (memory_address[m]),
            .wr_data (memory_write_data[m]),
            .rd_data (memory_read_data[m])
        );

        // Capture with no logic but the reset
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n)
                stored_word[m] <= 64'd0;
            else
                stored_word[m] <= memory_read_data[m];
        end
    end

    // Cancel rows in progress at a new frame or at line y + 4
    assign cancel = frame_sof | row_cancel;

    // Count words committed in this cycle
    assign words_this_cycle = {1'b0, row_skip & frame_enabled} + {1'b0, row_end};

    // Queue memory requests
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skip_request   <= 1'b0;
            skip_row       <= 9'd0;
            update_request <= 1'b0;
            update_row     <= 9'd0;
            read_request   <= 1'b0;
            read_row       <= 9'd0;
        end else begin
            skip_request <= row_skip & frame_enabled;
            skip_row     <= skip_index;

            // Write the row's word once its last group has left extraction
            if (row_end)
                update_request <= 1'b1;
            else if (|(update_hit & ~skip_hit))
                update_request <= 1'b0;
            if (a_valid & a_last)
                update_row <= a_row;

            if (cancel)
                read_request <= 1'b0;
            else if (row_go & bg_valid)
                read_request <= 1'b1;
            else if (|(read_hit & ~skip_hit & ~update_hit))
                read_request <= 1'b0;
            if (row_go)
                read_row <= row_index;
        end
    end

    // Set validity after an enabled frame that wrote every word
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            words_written <= 10'd0;
            bg_valid      <= 1'b0;
        end else if (frame_sof) begin
            words_written <= 10'd0;
            if (frame_enabled && words_written + {8'd0, words_this_cycle} == 10'd512)
                bg_valid <= 1'b1;
        end else begin
            words_written <= words_written + {8'd0, words_this_cycle};
        end
    end

    assign bg_default_used = ~bg_valid;

    // Hold the row's word from its first group on. The next row of the
    // same parity can be read while this row is still here, when the
    // row between them was skipped.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            row_word <= 64'd0;
        else if (rg_valid & rg_first)
            row_word <= stored_word[rg_row[0]];
    end

    // Select the level of the group's segment
    always_comb begin
        if (!bg_valid)
            level = bg_default;
        else if (rg_first)
            level = stored_word[rg_row[0]][7:0];
        else
            level = row_word[{rg_col[6:4], 3'b000} +: 8];
    end

    assign pixel_sum = {2'b00, rg_pix[7:0]} + {2'b00, rg_pix[15:8]} + {2'b00, rg_pix[23:16]} + {2'b00, rg_pix[31:24]};

    // Add the offset, form the contrast product and sum the pixels
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_valid     <= 1'b0;
            a_col       <= 7'd0;
            a_row       <= 9'd0;
            a_first     <= 1'b0;
            a_last      <= 1'b0;
            a_centre    <= 48'd0;
            a_resp      <= 56'd0;
            a_eligible  <= 4'd0;
            a_w         <= 5'd0;
            a_level     <= 9'd0;
            a_contrast  <= 13'd0;
            a_pixel_sum <= 10'd0;
        end else begin
            a_valid     <= rg_valid & ~cancel;
            a_col       <= rg_col;
            a_row       <= rg_row;
            a_first     <= rg_first;
            a_last      <= rg_last;
            a_centre    <= rg_centre;
            a_resp      <= rg_resp;
            a_eligible  <= rg_eligible;
            a_w         <= rg_w;
            a_level     <= {1'b0, level} + {1'b0, t_b};
            a_contrast  <= {8'd0, rg_w} * {5'd0, t_c};
            a_pixel_sum <= pixel_sum;
        end
    end

    // Compare against both thresholds
    assign level_threshold    = {9'd0, a_w} * {5'd0, a_level};
    assign contrast_threshold = {a_contrast, 1'b0};

    for (genvar j = 0; j < 4; j++) begin : g_mark
        assign mark[j] = a_eligible[j]
                       & ~a_resp[14*j+13]
                       & ({1'b0, a_resp[14*j +: 13]} > contrast_threshold)
                       & ({2'b00, a_centre[12*j +: 12]} > level_threshold);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            th_valid <= 1'b0;
            th_col   <= 7'd0;
            th_row   <= 9'd0;
            th_first <= 1'b0;
            th_last  <= 1'b0;
            th_mark  <= 4'd0;
            th_resp  <= 56'd0;
        end else begin
            th_valid <= a_valid & ~cancel;
            th_col   <= a_col;
            th_row   <= a_row;
            th_first <= a_first;
            th_last  <= a_last;
            th_mark  <= mark;
            th_resp  <= a_resp;
        end
    end

    // Sum the segments for the row update
    assign segment_sum = (a_col[3:0] == 4'd0 ? 14'd0 : segment_accumulator) + {4'd0, a_pixel_sum};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            segment_accumulator <= 14'd0;
            for (int k = 0; k < 8; k++)
                update_level[k] <= 8'd0;
        end else if (a_valid) begin
            segment_accumulator <= segment_sum;
            if (a_col[3:0] == 4'hf)
                update_level[a_col[6:4]] <= segment_sum[13:6];
        end
    end

    for (genvar k = 0; k < 8; k++) begin : g_word
        assign update_word[8*k +: 8] = update_level[k];
    end

endmodule
