// Background levels miter, revision C1 against E

module e_background_miter (
    input logic clk
);

    // Free inputs, changed only at rising edges as registers of the same
    // clock would change them
    (* anyseq *) logic        next_rst_n;
    (* anyseq *) logic        next_scan_en;
    (* anyseq *) logic        next_frame_sof;
    (* anyseq *) logic        next_row_cancel;
    (* anyseq *) logic        next_frame_enabled;
    (* anyseq *) logic [7:0]  next_bg_default;
    (* anyseq *) logic [7:0]  next_t_c;
    (* anyseq *) logic [7:0]  next_t_b;
    (* anyseq *) logic        next_row_go;
    (* anyseq *) logic [8:0]  next_row_index;
    (* anyseq *) logic        next_row_skip;
    (* anyseq *) logic [8:0]  next_skip_index;
    (* anyseq *) logic        next_row_end;
    (* anyseq *) logic        next_rg_present;
    (* anyseq *) logic [6:0]  next_rg_col;
    (* anyseq *) logic [8:0]  next_rg_row;
    (* anyseq *) logic        next_rg_first;
    (* anyseq *) logic        next_rg_last;
    (* anyseq *) logic [31:0] next_rg_pix;
    (* anyseq *) logic [47:0] next_rg_centre;
    (* anyseq *) logic [55:0] next_rg_resp;
    (* anyseq *) logic [3:0]  next_rg_eligible;
    (* anyseq *) logic [4:0]  next_rg_w;

    logic        rst_n = 1'b0;
    logic        scan_en;
    logic        frame_sof;
    logic        row_cancel;
    logic        frame_enabled;
    logic [7:0]  bg_default;
    logic [7:0]  t_c;
    logic [7:0]  t_b;
    logic        row_go;
    logic [8:0]  row_index;
    logic        row_skip;
    logic [8:0]  skip_index;
    logic        row_end;
    logic        rg_valid;
    logic        rg_present;
    logic [6:0]  rg_col;
    logic [8:0]  rg_row;
    logic        rg_first;
    logic        rg_last;
    logic [31:0] rg_pix;
    logic [47:0] rg_centre;
    logic [55:0] rg_resp;
    logic [3:0]  rg_eligible;
    logic [4:0]  rg_w;

    always_ff @(posedge clk) begin
        rst_n         <= next_rst_n;
        scan_en       <= next_scan_en;
        frame_sof     <= next_frame_sof;
        row_cancel    <= next_row_cancel;
        frame_enabled <= next_frame_enabled;
        bg_default    <= next_bg_default;
        t_c           <= next_t_c;
        t_b           <= next_t_b;
        row_go        <= next_row_go;
        row_index     <= next_row_index;
        row_skip      <= next_row_skip;
        skip_index    <= next_skip_index;
        row_end       <= next_row_end;
        rg_present    <= next_rg_present;
        rg_col        <= next_rg_col;
        rg_row        <= next_rg_row;
        rg_first      <= next_rg_first;
        rg_last       <= next_rg_last;
        rg_pix        <= next_rg_pix;
        rg_centre     <= next_rg_centre;
        rg_resp       <= next_rg_resp;
        rg_eligible   <= next_rg_eligible;
        rg_w          <= next_rg_w;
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

    // Count cycles since reset ended
    logic [1:0] since_reset;

    always_ff @(posedge clk) begin
        if (!rst_n)
            since_reset <= 2'd0;
        else if (since_reset != 2'd3)
            since_reset <= since_reset + 2'd1;
    end

    // The ridge filter's proof gives rg_valid as rg_present outside a cancel
    assign rg_valid = rg_present && !(frame_sof || row_cancel);

    // Both copies
    logic        reference_th_valid;
    logic [6:0]  reference_th_col;
    logic [8:0]  reference_th_row;
    logic        reference_th_first;
    logic        reference_th_last;
    logic [3:0]  reference_th_mark;
    logic [55:0] reference_th_resp;
    logic        reference_bg_default_used;
    logic        revision_th_valid;
    logic [6:0]  revision_th_col;
    logic [8:0]  revision_th_row;
    logic        revision_th_first;
    logic        revision_th_last;
    logic [3:0]  revision_th_mark;
    logic [55:0] revision_th_resp;
    logic        revision_bg_default_used;

    lmd_threshold_c1 reference (
        .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .frame_sof (frame_sof), .row_cancel (row_cancel),
        .frame_enabled (frame_enabled), .bg_default (bg_default), .t_c (t_c), .t_b (t_b),
        .row_go (row_go), .row_index (row_index), .row_skip (row_skip), .skip_index (skip_index),
        .row_end (row_end), .rg_valid (rg_valid), .rg_present (rg_present), .rg_col (rg_col),
        .rg_row (rg_row), .rg_first (rg_first), .rg_last (rg_last), .rg_pix (rg_pix),
        .rg_centre (rg_centre), .rg_resp (rg_resp), .rg_eligible (rg_eligible), .rg_w (rg_w),
        .th_valid (reference_th_valid), .th_col (reference_th_col), .th_row (reference_th_row),
        .th_first (reference_th_first), .th_last (reference_th_last), .th_mark (reference_th_mark),
        .th_resp (reference_th_resp), .bg_default_used (reference_bg_default_used)
    );

    lmd_threshold_e revision (
        .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .frame_sof (frame_sof), .row_cancel (row_cancel),
        .frame_enabled (frame_enabled), .bg_default (bg_default), .t_c (t_c), .t_b (t_b),
        .row_go (row_go), .row_index (row_index), .row_skip (row_skip), .skip_index (skip_index),
        .row_end (row_end), .rg_valid (rg_valid), .rg_present (rg_present), .rg_col (rg_col),
        .rg_row (rg_row), .rg_first (rg_first), .rg_last (rg_last), .rg_pix (rg_pix),
        .rg_centre (rg_centre), .rg_resp (rg_resp), .rg_eligible (rg_eligible), .rg_w (rg_w),
        .th_valid (revision_th_valid), .th_col (revision_th_col), .th_row (revision_th_row),
        .th_first (revision_th_first), .th_last (revision_th_last), .th_mark (revision_th_mark),
        .th_resp (revision_th_resp), .bg_default_used (revision_bg_default_used)
    );

`ifdef FREE_RESET_BG_VALID
    // Reset bg_valid in both copies to one value that is free at the start
    // and then held, so that reads are reachable a few cycles from reset
    logic initial_bg_valid;

    always_ff @(posedge clk) begin
        initial_bg_valid <= initial_bg_valid;
    end

    assign reference.free_reset_bg_valid = initial_bg_valid;
    assign revision.free_reset_bg_valid  = initial_bg_valid;

`endif
    // Shared background content in revision E's order, row r at r. C1's
    // macro m address a is row 2a + m. C1's writes land at once, and E's
    // must follow them in order within the pending slots below.
    logic [63:0] background [512];
    logic [63:0] reference_word [2];
    logic [63:0] revision_word;
    logic [1:0]  reference_write;
    logic [8:0]  reference_write_row [2];
    logic [63:0] reference_write_data [2];
    logic        revision_write;
    logic        revision_read;

    assign reference_write[0]      = reference.g_memory[0].u_level.en && reference.g_memory[0].u_level.we;
    assign reference_write[1]      = reference.g_memory[1].u_level.en && reference.g_memory[1].u_level.we;
    assign reference_write_row[0]  = {reference.g_memory[0].u_level.addr, 1'b0};
    assign reference_write_row[1]  = {reference.g_memory[1].u_level.addr, 1'b1};
    assign reference_write_data[0] = reference.g_memory[0].u_level.wr_data;
    assign reference_write_data[1] = reference.g_memory[1].u_level.wr_data;
    assign revision_write          = revision.u_level.en && revision.u_level.we;
    assign revision_read           = revision.u_level.en && !revision.u_level.we;

    always_ff @(posedge clk) begin
        if (reference_write[0])
            background[reference_write_row[0]] <= reference_write_data[0];
        if (reference_write[1])
            background[reference_write_row[1]] <= reference_write_data[1];
        if (reference.g_memory[0].u_level.en && !reference.g_memory[0].u_level.we)
            reference_word[0] <= background[{reference.g_memory[0].u_level.addr, 1'b0}];
        if (reference.g_memory[1].u_level.en && !reference.g_memory[1].u_level.we)
            reference_word[1] <= background[{reference.g_memory[1].u_level.addr, 1'b1}];
        if (revision_read)
            revision_word <= background[revision.u_level.addr];
    end

    assign reference.g_memory[0].u_level.read_word = reference_word[0];
    assign reference.g_memory[1].u_level.read_word = reference_word[1];
    assign revision.u_level.read_word = revision_word;

    // Writes that C1 has made and E has not, at most two
    logic [1:0]  pending;
    logic [8:0]  pending_row [2];
    logic [63:0] pending_data [2];
    logic [1:0]  matched;
    logic [1:0]  arriving_matched;

    always_comb begin
        matched = 2'b00;
        arriving_matched = 2'b00;
        if (revision_write) begin
            if (pending[0] && pending_row[0] == revision.u_level.addr)
                matched[0] = 1'b1;
            else if (pending[1] && pending_row[1] == revision.u_level.addr)
                matched[1] = 1'b1;
            else if (reference_write[0] && reference_write_row[0] == revision.u_level.addr)
                arriving_matched[0] = 1'b1;
            else if (reference_write[1] && reference_write_row[1] == revision.u_level.addr)
                arriving_matched[1] = 1'b1;
        end
    end

    logic [1:0]  kept;
    logic [1:0]  added;
    logic [1:0]  next_pending;
    logic [8:0]  next_pending_row [2];
    logic [63:0] next_pending_data [2];
    logic        overflow;

    always_comb begin
        next_pending = 2'b00;
        next_pending_row[0] = pending_row[0];
        next_pending_row[1] = pending_row[1];
        next_pending_data[0] = pending_data[0];
        next_pending_data[1] = pending_data[1];
        overflow = 1'b0;
        kept = pending & ~matched;
        added = reference_write & ~arriving_matched;
        for (int slot = 0; slot < 2; slot++) begin
            if (kept[slot])
                next_pending[slot] = 1'b1;
        end
        for (int m = 0; m < 2; m++) begin
            if (added[m]) begin
                if (!next_pending[0]) begin
                    next_pending[0] = 1'b1;
                    next_pending_row[0] = reference_write_row[m];
                    next_pending_data[0] = reference_write_data[m];
                end else if (!next_pending[1]) begin
                    next_pending[1] = 1'b1;
                    next_pending_row[1] = reference_write_row[m];
                    next_pending_data[1] = reference_write_data[m];
                end else begin
                    overflow = 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        pending         <= next_pending;
        pending_row[0]  <= next_pending_row[0];
        pending_row[1]  <= next_pending_row[1];
        pending_data[0] <= next_pending_data[0];
        pending_data[1] <= next_pending_data[1];
    end

    // Count cycles since the last skip, row_go, row end and cancel
    logic [4:0] since_skip;
    logic [7:0] since_go;
    logic [2:0] since_end;
    logic [8:0] go_row;
    logic       go_seen;
    logic       cancel_since_go;
    logic       first_since_cancel;
    logic [7:0] last_bg_default;
    logic       last_frame_enabled;
    logic       last_frame_sof;

    always_ff @(posedge clk) begin
        since_skip <= row_skip ? 5'd0 : (since_skip == 5'd31 ? since_skip : since_skip + 5'd1);
        since_go   <= row_go ? 8'd0 : (since_go == 8'd255 ? since_go : since_go + 8'd1);
        since_end  <= row_end ? 3'd0 : (since_end == 3'd7 ? since_end : since_end + 3'd1);
        if (row_go)
            go_row <= row_index;
        if (!rst_n)
            go_seen <= 1'b0;
        else if (row_go)
            go_seen <= 1'b1;
        if (frame_sof || row_cancel)
            cancel_since_go <= 1'b1;
        else if (row_go)
            cancel_since_go <= 1'b0;
        if (!rst_n || frame_sof || row_cancel)
            first_since_cancel <= 1'b0;
        else if (rg_valid && rg_first)
            first_since_cancel <= 1'b1;
        last_bg_default    <= bg_default;
        last_frame_enabled <= frame_enabled;
        last_frame_sof     <= frame_sof;
    end

    // Row that a row end in this cycle writes, and the row of a write
    // that may still be pending
    logic [8:0] end_row;
    logic [8:0] owed_row;

    assign end_row  = (reference.a_valid && reference.a_last) ? reference.a_row : reference.update_row;
    assign owed_row = reference.update_row;

    // Input spacings and the configuration's swap
    always_comb begin
        if (started) begin
            // No reset while E still owes a write that C1 has made. Such a
            // row differs after the reset, and only bg_valid keeps it from
            // being read.
            if (pending != 2'b00 || next_pending != 2'b00)
                assume (rst_n);

            // The active set changes only at the swap after frame_sof
            if (!last_frame_sof) begin
                assume (bg_default == last_bg_default);
                assume (frame_enabled == last_frame_enabled);
            end

            // One skip in 28 cycles at most, and none in the 28 cycles
            // from a row_go
            if (row_skip)
                assume (since_skip >= 5'd27 && since_go >= 8'd27);

            // Processed rows at least 128 cycles apart
            if (row_go)
                assume (since_go >= 8'd127);

            // A row's first group 19 to 40 cycles after its row_go, with
            // no cancel between, tagged with its row
            if (rg_valid && rg_first)
                assume (go_seen && !cancel_since_go && since_go >= 8'd18 && since_go <= 8'd39 && rg_row == go_row);

            // A row's groups start with its first group
            if (rg_valid)
                assume (rg_first || first_since_cancel);

            // No last group and no group that ends a segment in a row
            // end's cycle or the three after it, and row ends at least
            // four cycles apart
            if (rg_valid && (rg_last || rg_col[3:0] == 4'hf))
                assume (!row_end && since_end >= 3'd3);
            if (row_end)
                assume (since_end >= 3'd3);

            // A row end near a row_go or a skip writes another row
            if (row_go && since_end < 3'd5)
                assume (row_index != owed_row);
            if (row_end && since_go <= 8'd40)
                assume (end_row != go_row);
            if (row_skip && since_go <= 8'd40)
                assume (skip_index != go_row);
            if (row_skip && since_end < 3'd5)
                assume (skip_index != owed_row);
        end
    end

    // Start both copies from one power-up state with no write pending
    always_comb begin
        if (!started) begin
            assume (pending == 2'b00);
            assume (!reference.skip_request && !reference.update_request && !reference.read_request);
            assume (!revision.skip_request && !revision.update_request && !revision.read_request);
            assume (!revision.read_issued && !revision.capture_due);
            assume (reference.bg_valid == revision.bg_valid);
            assume (reference.words_written == revision.words_written);
            assume (reference.row_word == revision.row_word);
            assume (reference.a_valid == revision.a_valid);
            assume (reference.th_valid == revision.th_valid);
            assume (reference.update_row == revision.update_row);
            assume (reference.update_level[0] == revision.update_level[0]);
            assume (reference.update_level[1] == revision.update_level[1]);
            assume (reference.update_level[2] == revision.update_level[2]);
            assume (reference.update_level[3] == revision.update_level[3]);
            assume (reference.update_level[4] == revision.update_level[4]);
            assume (reference.update_level[5] == revision.update_level[5]);
            assume (reference.update_level[6] == revision.update_level[6]);
            assume (reference.update_level[7] == revision.update_level[7]);
            assume (reference.segment_accumulator == revision.segment_accumulator);
        end
    end

    // Compare the outputs in every cycle, and the marked group where
    // extraction takes it
    always_comb begin
        if (started) begin
            assert (reference_th_valid == revision_th_valid);
            assert (reference_bg_default_used == revision_bg_default_used);
            if (reference_th_valid) begin
                assert (reference_th_col == revision_th_col);
                assert (reference_th_row == revision_th_row);
                assert (reference_th_first == revision_th_first);
                assert (reference_th_last == revision_th_last);
                assert (reference_th_mark == revision_th_mark);
                assert (reference_th_resp == revision_th_resp);
            end
        end
    end

    // Pair the registers that both copies keep
    always_comb begin
        if (started) begin
            assert (reference.bg_valid == revision.bg_valid);
            assert (reference.words_written == revision.words_written);
            if (reference.bg_valid && first_since_cancel)
                assert (reference.row_word == revision.row_word);
            assert (reference.a_valid == revision.a_valid);
            assert (reference.update_row == revision.update_row);
            assert (reference.update_level[0] == revision.update_level[0]);
            assert (reference.update_level[1] == revision.update_level[1]);
            assert (reference.update_level[2] == revision.update_level[2]);
            assert (reference.update_level[3] == revision.update_level[3]);
            assert (reference.update_level[4] == revision.update_level[4]);
            assert (reference.update_level[5] == revision.update_level[5]);
            assert (reference.update_level[6] == revision.update_level[6]);
            assert (reference.update_level[7] == revision.update_level[7]);
            assert (reference.segment_accumulator == revision.segment_accumulator);
            assert (reference.read_row == revision.read_row);
            if (reference.a_valid) begin
                assert (reference.a_col == revision.a_col);
                assert (reference.a_row == revision.a_row);
                assert (reference.a_first == revision.a_first);
                assert (reference.a_last == revision.a_last);
                assert (reference.a_centre == revision.a_centre);
                assert (reference.a_resp == revision.a_resp);
                assert (reference.a_eligible == revision.a_eligible);
                assert (reference.a_w == revision.a_w);
                assert (reference.a_level == revision.a_level);
                assert (reference.a_contrast == revision.a_contrast);
                assert (reference.a_pixel_sum == revision.a_pixel_sum);
            end
        end
    end

    // Check E's write stream against C1's: every write of E is one that C1
    // made, in order, and E never reads a row whose write it still owes
    always_comb begin
        if (started) begin
            assert (!overflow);
            if (revision_write) begin
                assert (matched != 2'b00 || arriving_matched != 2'b00);
                if (matched[0])
                    assert (revision.u_level.wr_data == pending_data[0]);
                if (matched[1])
                    assert (revision.u_level.wr_data == pending_data[1]);
                if (arriving_matched[0])
                    assert (revision.u_level.wr_data == reference_write_data[0]);
                if (arriving_matched[1])
                    assert (revision.u_level.wr_data == reference_write_data[1]);
            end
            if (revision_read) begin
                assert (!(pending[0] && pending_row[0] == revision.u_level.addr));
                assert (!(pending[1] && pending_row[1] == revision.u_level.addr));
            end
            assert (!(pending[0] && pending[1] && pending_row[0] == pending_row[1]));
        end
    end

    // Tie each pending write to the request of E that owes it
    always_comb begin
        if (started) begin
            for (int slot = 0; slot < 2; slot++) begin
                if (pending[slot])
                    assert ((revision.skip_request && revision.skip_row == pending_row[slot]
                             && pending_data[slot] == {8{bg_default}})
                         || (revision.update_request && revision.update_row == pending_row[slot]
                             && pending_data[slot] == revision.update_word));
            end
            if (reference.update_request)
                assert (revision.update_request);
            if (reference.read_request)
                assert (revision.read_request);

            // A skip waits at most one cycle behind a read, and a row end
            // at most two behind a read and a skip. C1 writes a skip at
            // once, so E owes it from the next cycle on.
            if (reference.skip_request)
                assert (revision.skip_request && revision.skip_row == reference.skip_row && since_skip == 5'd0);
            if (revision.skip_request)
                assert (since_skip <= 5'd1);
            if (revision.skip_request && !reference.skip_request)
                assert ((pending[0] && pending_row[0] == revision.skip_row)
                     || (pending[1] && pending_row[1] == revision.skip_row));
            if (revision.update_request)
                assert (since_end <= 3'd3);
            if (revision.update_request && !reference.update_request)
                assert ((pending[0] && pending_row[0] == revision.update_row)
                     || (pending[1] && pending_row[1] == revision.update_row));
            assert (!(revision.read_issued && revision.capture_due));
        end
    end

    // Hand the row's word to its first group. Both copies read the row
    // within a few cycles of its row_go, and each captured word is then the
    // row's content until its first group.
    logic in_row;

    assign in_row = go_seen && !cancel_since_go && reference.bg_valid && rst_n;

    always_comb begin
        if (started) begin
            if (reference.read_request)
                assert (in_row && since_go <= 8'd2 && reference.read_row == go_row);
            if (revision.read_request)
                assert (in_row && since_go <= 8'd3 && revision.read_row == go_row);
            if (revision.read_issued)
                assert (go_seen && since_go >= 8'd1 && since_go <= 8'd4);
            if (revision.capture_due)
                assert (go_seen && since_go >= 8'd2 && since_go <= 8'd5);
            if (in_row && since_go == 8'd0)
                assert (reference.read_request && revision.read_request);
            if (in_row && since_go <= 8'd40) begin
                if (revision.read_issued || revision.capture_due)
                    assert (revision_word == background[go_row]);
                if (since_go >= 8'd1 && !reference.read_request)
                    assert (reference_word[go_row[0]] == background[go_row]);
                if (since_go >= 8'd4)
                    assert (reference.stored_word[go_row[0]] == background[go_row]);
                if (since_go >= 8'd6)
                    assert (revision.stored_word == background[go_row]);
            end
        end
    end

    // State E's concurrent checks again: the capture comes exactly two
    // edges after each read
    logic [1:0] read_history;

    always_ff @(posedge clk) begin
        read_history <= {read_history[0], revision_read};
    end

    always_comb begin
        if (started && rst_n && revision.rst_n && since_reset >= 2'd2)
            assert (revision.capture_due == read_history[1]);
    end

endmodule
