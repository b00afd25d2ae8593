// Run extraction and status trailer

module lmd_extract (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        frame_sof,
    input  logic        row_cancel,
    input  logic        frame_enabled,
    input  logic [8:0]  run_min,
    input  logic [8:0]  run_max,
    input  logic        th_valid,
    input  logic [6:0]  th_col,
    input  logic [8:0]  th_row,
    input  logic        th_first,
    input  logic        th_last,
    input  logic [3:0]  th_mark,
    input  logic [55:0] th_resp,
    input  logic        bg_default_used,
    input  logic        ev_stream_error,
    input  logic        ev_rejected_packet,
    input  logic        row_go,
    input  logic        row_skip,
    input  logic        ev_overrun,
    input  logic [8:0]  fifo_free,
    output logic        rec_valid,
    output logic [63:0] rec_data,
    output logic        row_end
);

    // Add with saturation at the field width
    function automatic logic [11:0] add_saturate(input logic [11:0] a, input logic [11:0] b, input int width);
        logic [12:0] sum;
        logic [11:0] limit;
        sum   = {1'b0, a} + {1'b0, b};
        limit = 12'hfff >> (12 - width);
        return (sum > {1'b0, limit}) ? limit : sum[11:0];
    endfunction

    logic        cancel;

    logic [12:0] response [4];
    logic [3:0]  member [4];
    logic [12:0] run_peak [4];

    logic        e1_valid;
    logic        e1_process;
    logic [6:0]  e1_col;
    logic [8:0]  e1_row;
    logic        e1_first;
    logic        e1_last;
    logic [3:0]  e1_mark;
    logic [12:0] e1_peak [4];

    logic        run_open;
    logic [8:0]  open_start;
    logic [12:0] open_peak;
    logic        carry_in;
    logic [8:0]  group_base;
    logic [3:0]  run_end;
    logic [3:0]  continues;
    logic [1:0]  start_offset [4];
    logic [1:0]  first_end;
    logic [1:0]  second_end;
    logic        first_valid;
    logic        second_valid;
    logic [12:0] first_peak;
    logic [12:0] carry_peak;

    logic        c_valid [2];
    logic        c_end;
    logic [8:0]  c_row;
    logic [8:0]  c_first [2];
    logic [8:0]  c_last [2];
    logic [12:0] c_peak [2];
    logic [1:0]  keep;
    logic [9:0]  run_length [2];

    logic        q_record [2];
    logic        q_end [2];
    logic [8:0]  q_row [2];
    logic [8:0]  q_first [2];
    logic [8:0]  q_last [2];
    logic [12:0] q_peak [2];
    logic        push_used [2];
    logic        push_record;
    logic [8:0]  push_first [2];
    logic [8:0]  push_last [2];
    logic [12:0] push_peak [2];
    logic        queue_drop;

    logic        head_live;
    logic        send_trailer;
    logic        send_record;
    logic        head_drop;
    logic [1:0]  drops;

    logic [1:0]  rows_active;
    logic [1:0]  rows_cancelled;

    logic        started;
    logic [7:0]  frame_number;
    logic [9:0]  skipped_rows;
    logic [11:0] dropped_records;
    logic [5:0]  stream_errors;
    logic [5:0]  rejected_packets;
    logic [5:0]  overruns;
    logic [9:0]  skipped_next;
    logic [11:0] dropped_next;
    logic [5:0]  stream_next;
    logic [5:0]  rejected_next;
    logic [5:0]  overruns_next;

    logic        new_valid;
    logic [7:0]  new_frame;
    logic [9:0]  new_skipped;
    logic [11:0] new_dropped;
    logic [5:0]  new_stream;
    logic [5:0]  new_rejected;
    logic [5:0]  new_overruns;
    logic        new_default;
    logic        new_disabled;

    logic        wait_valid;
    logic [7:0]  wait_frame;
    logic [5:0]  wait_merged;
    logic [9:0]  wait_skipped;
    logic [11:0] wait_dropped;
    logic [5:0]  wait_stream;
    logic [5:0]  wait_rejected;
    logic [5:0]  wait_overruns;
    logic        wait_default;
    logic        wait_disabled;

    // Cancel rows in progress at a new frame or at line y + 4
    assign cancel = frame_sof | row_cancel;

    // Find the peak of the run part that ends at each column
    for (genvar j = 0; j < 4; j++) begin : g_response
        assign response[j] = th_resp[14*j +: 13];
    end

    always_comb begin
        for (int j = 0; j < 4; j++) begin
            member[j] = 4'd0;
            member[j][j] = th_mark[j];
            for (int k = j - 1; k >= 0; k--)
                member[j][k] = member[j][k+1] & th_mark[k];
        end

        // The member with the largest response wins, the lower column on a tie
        for (int j = 0; j < 4; j++) begin
            run_peak[j] = 13'd0;
            for (int k = 0; k <= j; k++) begin
                logic wins;
                wins = member[j][k];
                for (int other = 0; other <= j; other++) begin
                    if (other < k)
                        wins = wins & (~member[j][other] | (response[k] > response[other]));
                    else if (other > k)
                        wins = wins & (~member[j][other] | (response[k] >= response[other]));
                end
                run_peak[j] = run_peak[j] | (wins ? response[k] : 13'd0);
            end
        end
    end

    // Hold each group until the next group of its row arrives, whose
    // first mark tells whether a run ends at the group's last column
    assign e1_process = e1_valid & (e1_last | th_valid);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            e1_valid <= 1'b0;
            e1_col   <= 7'd0;
            e1_row   <= 9'd0;
            e1_first <= 1'b0;
            e1_last  <= 1'b0;
            e1_mark  <= 4'd0;
            for (int j = 0; j < 4; j++)
                e1_peak[j] <= 13'd0;
        end else begin
            if (cancel)
                e1_valid <= 1'b0;
            else
                e1_valid <= th_valid | (e1_valid & ~e1_process);
            if (th_valid) begin
                e1_col   <= th_col;
                e1_row   <= th_row;
                e1_first <= th_first;
                e1_last  <= th_last;
                e1_mark  <= th_mark;
                for (int j = 0; j < 4; j++)
                    e1_peak[j] <= run_peak[j];
            end
        end
    end

    // Join the run left open by the previous group
    assign carry_in   = run_open & ~e1_first;
    assign group_base = {e1_col, 2'b00};

    always_comb begin
        for (int j = 0; j < 4; j++) begin
            run_end[j]   = e1_mark[j] & ((j == 3) ? (e1_last | ~th_mark[0]) : ~e1_mark[(j + 1) % 4]);
            continues[j] = carry_in;
            for (int k = 0; k <= j; k++)
                continues[j] = continues[j] & e1_mark[k];
            start_offset[j] = 2'(j);
            for (int k = j - 1; k >= 0; k--)
                if (start_offset[j] == 2'(k + 1) && e1_mark[k])
                    start_offset[j] = 2'(k);
        end

        first_valid  = |run_end;
        second_valid = 1'b0;
        first_end    = 2'd0;
        second_end   = 2'd0;
        for (int j = 3; j >= 0; j--)
            if (run_end[j])
                first_end = 2'(j);
        for (int j = 0; j < 4; j++)
            if (run_end[j] && 2'(j) != first_end) begin
                second_valid = 1'b1;
                second_end   = 2'(j);
            end

        first_peak = e1_peak[first_end];
        if (continues[first_end] && open_peak > first_peak)
            first_peak = open_peak;

        carry_peak = e1_peak[3];
        if (continues[3] && open_peak > carry_peak)
            carry_peak = open_peak;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_open   <= 1'b0;
            open_start <= 9'd0;
            open_peak  <= 13'd0;
            c_end      <= 1'b0;
            c_row      <= 9'd0;
            for (int n = 0; n < 2; n++) begin
                c_valid[n] <= 1'b0;
                c_first[n] <= 9'd0;
                c_last[n]  <= 9'd0;
                c_peak[n]  <= 13'd0;
            end
        end else begin
            if (cancel) begin
                run_open <= 1'b0;
            end else if (e1_process) begin
                run_open <= e1_mark[3] & ~run_end[3];
                if (!continues[3])
                    open_start <= group_base + {7'd0, start_offset[3]};
                open_peak <= carry_peak;
            end

            c_valid[0] <= e1_process & first_valid & ~cancel;
            c_valid[1] <= e1_process & second_valid & ~cancel;
            c_end      <= e1_process & e1_last & ~cancel;
            c_row      <= e1_row;
            c_first[0] <= continues[first_end] ? open_start : group_base + {7'd0, start_offset[first_end]};
            c_last[0]  <= group_base + {7'd0, first_end};
            c_peak[0]  <= first_peak;
            c_first[1] <= group_base + {7'd0, start_offset[second_end]};
            c_last[1]  <= group_base + {7'd0, second_end};
            c_peak[1]  <= e1_peak[second_end];
        end
    end

    // Apply the length limits
    for (genvar n = 0; n < 2; n++) begin : g_length
        assign run_length[n] = {1'b0, c_last[n]} - {1'b0, c_first[n]} + 10'd1;
        assign keep[n] = c_valid[n]
                       & (run_length[n] >= {1'b0, run_min})
                       & ((run_max == 9'd0) | (run_length[n] <= {1'b0, run_max}));
    end

    // Carry the row's end behind its last record, or alone when the last
    // group reports none
    always_comb begin
        push_used[0]  = keep[0] | keep[1] | c_end;
        push_record   = keep[0] | keep[1];
        push_first[0] = keep[0] ? c_first[0] : c_first[1];
        push_last[0]  = keep[0] ? c_last[0] : c_last[1];
        push_peak[0]  = keep[0] ? c_peak[0] : c_peak[1];
        push_used[1]  = keep[0] & keep[1];
        push_first[1] = c_first[1];
        push_last[1]  = c_last[1];
        push_peak[1]  = c_peak[1];
    end

    // Queue the records. The head leaves every cycle, so one slot is always
    // free, and a second record finds no room only behind a waiting one.
    assign queue_drop = (q_record[1] | q_end[1]) & push_used[1] & ~cancel;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int n = 0; n < 2; n++) begin
                q_record[n] <= 1'b0;
                q_end[n]    <= 1'b0;
                q_row[n]    <= 9'd0;
                q_first[n]  <= 9'd0;
                q_last[n]   <= 9'd0;
                q_peak[n]   <= 13'd0;
            end
        end else if (cancel) begin
            for (int n = 0; n < 2; n++) begin
                q_record[n] <= 1'b0;
                q_end[n]    <= 1'b0;
            end
        end else if (q_record[1] | q_end[1]) begin
            q_record[0] <= q_record[1];
            q_end[0]    <= q_end[1];
            q_row[0]    <= q_row[1];
            q_first[0]  <= q_first[1];
            q_last[0]   <= q_last[1];
            q_peak[0]   <= q_peak[1];
            q_record[1] <= push_record;
            q_end[1]    <= c_end;
            q_row[1]    <= c_row;
            q_first[1]  <= push_first[0];
            q_last[1]   <= push_last[0];
            q_peak[1]   <= push_peak[0];
        end else begin
            q_record[0] <= push_record;
            q_end[0]    <= c_end & ~push_used[1];
            q_row[0]    <= c_row;
            q_first[0]  <= push_first[0];
            q_last[0]   <= push_last[0];
            q_peak[0]   <= push_peak[0];
            q_record[1] <= push_used[1];
            q_end[1]    <= c_end & push_used[1];
            q_row[1]    <= c_row;
            q_first[1]  <= push_first[1];
            q_last[1]   <= push_last[1];
            q_peak[1]   <= push_peak[1];
        end
    end

    // Send, drop or end the row at the head of the queue
    assign head_live    = (q_record[0] | q_end[0]) & ~cancel;
    assign send_trailer = wait_valid & (fifo_free != 9'd0);
    assign send_record  = head_live & q_record[0] & ~wait_valid & (fifo_free >= 9'd2);
    assign head_drop    = head_live & q_record[0] & ~send_record;
    assign row_end      = head_live & q_end[0];
    assign drops        = {1'b0, head_drop} + {1'b0, queue_drop};

    assign rec_valid = send_trailer | send_record;
    assign rec_data  = send_trailer
                     ? {2'b10, wait_frame, wait_merged, wait_skipped, wait_dropped, wait_stream,
                        wait_rejected, wait_overruns, 6'd0, wait_default, wait_disabled}
                     : {2'b01, frame_number, q_row[0], q_first[0], q_last[0], 14'd0, q_peak[0]};

    // Track rows between go and end, which count as skipped when cancelled
    assign rows_cancelled = cancel ? rows_active + {1'b0, row_go} : 2'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            rows_active <= 2'd0;
        else if (cancel)
            rows_active <= 2'd0;
        else
            rows_active <= rows_active + {1'b0, row_go} - {1'b0, row_end};
    end

    // Count the events of the frame in progress
    assign skipped_next  = 10'(add_saturate({2'd0, skipped_rows}, {10'd0, rows_cancelled} + {11'd0, row_skip}, 10));
    assign dropped_next  = add_saturate(dropped_records, {10'd0, drops}, 12);
    assign stream_next   = 6'(add_saturate({6'd0, stream_errors}, {11'd0, ev_stream_error}, 6));
    assign rejected_next = 6'(add_saturate({6'd0, rejected_packets}, {11'd0, ev_rejected_packet}, 6));
    assign overruns_next = 6'(add_saturate({6'd0, overruns}, {11'd0, ev_overrun}, 6));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            started          <= 1'b0;
            frame_number     <= 8'd0;
            skipped_rows     <= 10'd0;
            dropped_records  <= 12'd0;
            stream_errors    <= 6'd0;
            rejected_packets <= 6'd0;
            overruns         <= 6'd0;
        end else if (frame_sof) begin
            started          <= 1'b1;
            frame_number     <= frame_number + {7'd0, started};
            skipped_rows     <= 10'd0;
            dropped_records  <= 12'd0;
            stream_errors    <= 6'd0;
            rejected_packets <= 6'd0;
            overruns         <= 6'd0;
        end else begin
            skipped_rows     <= skipped_next;
            dropped_records  <= dropped_next;
            stream_errors    <= stream_next;
            rejected_packets <= rejected_next;
            overruns         <= overruns_next;
        end
    end

    // Take the ended frame's trailer, with the events of the start cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            new_valid    <= 1'b0;
            new_frame    <= 8'd0;
            new_skipped  <= 10'd0;
            new_dropped  <= 12'd0;
            new_stream   <= 6'd0;
            new_rejected <= 6'd0;
            new_overruns <= 6'd0;
            new_default  <= 1'b0;
            new_disabled <= 1'b0;
        end else begin
            new_valid <= frame_sof & started;
            if (frame_sof) begin
                new_frame    <= frame_number;
                new_skipped  <= skipped_next;
                new_dropped  <= dropped_next;
                new_stream   <= stream_next;
                new_rejected <= rejected_next;
                new_overruns <= overruns_next;
                new_default  <= bg_default_used & frame_enabled;
                new_disabled <= ~frame_enabled;
            end
        end
    end

    // Hold a trailer that finds no room and merge later ones into it
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wait_valid    <= 1'b0;
            wait_frame    <= 8'd0;
            wait_merged   <= 6'd0;
            wait_skipped  <= 10'd0;
            wait_dropped  <= 12'd0;
            wait_stream   <= 6'd0;
            wait_rejected <= 6'd0;
            wait_overruns <= 6'd0;
            wait_default  <= 1'b0;
            wait_disabled <= 1'b0;
        end else if (new_valid && wait_valid && !send_trailer) begin
            wait_merged   <= 6'(add_saturate({6'd0, wait_merged}, 12'd1, 6));
            wait_skipped  <= 10'(add_saturate({2'd0, wait_skipped}, {2'd0, new_skipped}, 10));
            wait_dropped  <= add_saturate(wait_dropped, new_dropped, 12);
            wait_stream   <= 6'(add_saturate({6'd0, wait_stream}, {6'd0, new_stream}, 6));
            wait_rejected <= 6'(add_saturate({6'd0, wait_rejected}, {6'd0, new_rejected}, 6));
            wait_overruns <= 6'(add_saturate({6'd0, wait_overruns}, {6'd0, new_overruns}, 6));
            wait_default  <= wait_default | new_default;
            wait_disabled <= wait_disabled | new_disabled;
        end else if (new_valid) begin
            wait_valid    <= 1'b1;
            wait_frame    <= new_frame;
            wait_merged   <= 6'd0;
            wait_skipped  <= new_skipped;
            wait_dropped  <= new_dropped;
            wait_stream   <= new_stream;
            wait_rejected <= new_rejected;
            wait_overruns <= new_overruns;
            wait_default  <= new_default;
            wait_disabled <= new_disabled;
        end else if (send_trailer) begin
            wait_valid <= 1'b0;
        end
    end

endmodule
