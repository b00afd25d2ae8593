// Lane-marking detector testbench

`timescale 1ns / 1ps

module lmd_tb;

    import lmd_model_pkg::*;
    import lmd_tb_pkg::*;

    localparam int READY_HIGH   = 0;
    localparam int READY_TOGGLE = 1;
    localparam int READY_RANDOM = 2;
    localparam int READY_LOW    = 3;
    localparam int READY_PULSE  = 4;

    // Clock
    real period_ns;
    logic clk;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 7.407;
        clk = 1'b0;
        forever #(period_ns / 2.0) clk = ~clk;
    end

    // Design
    logic        rst_n;
    logic        pix_valid;
    logic        pix_sof;
    logic        pix_eol;
    logic [31:0] pix_data;
    logic        pt_valid;
    logic [63:0] pt_data;
    logic        pt_ready;
    logic [7:0]  scan_out;
    logic        test_mode;

    lmd dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (1'b0),
        .test_mode (test_mode),
        .scan_in   (8'd0),
        .scan_out  (scan_out),
        .pix_valid (pix_valid),
        .pix_sof   (pix_sof),
        .pix_eol   (pix_eol),
        .pix_data  (pix_data),
        .pt_valid  (pt_valid),
        .pt_data   (pt_data),
        .pt_ready  (pt_ready)
    );

    // Bench state
    string         test_name;
    lmd_model      model;
    lmd_scoreboard board;
    random_source  random;
    int            errors;
    longint        cycle;
    realtime       last_edge;
    longint        watchdog_cycles;

    // Stream queue of beats (valid, sof, eol and data) and idle runs (valid clear, length in the data bits)
    bit [34:0]     stream[$];
    int            idle_left;

    // Reset tracking
    longint        accept_from;
    bit            release_pending;
    int            low_edges;
    bit            port_checks;

    // Point-port state
    int            ready_mode;
    int            ready_percent;
    int            ready_low_left;
    bit            offered;
    bit [63:0]     offered_data;
    longint        transfers;
    bit            frames_closed;
    int            reset_transfers;
    int            withdrawn;

    function void fail(string text);
        errors++;
        if (errors <= 40)
            $display("BENCH ERROR [%s] cycle %0d: %s", test_name, cycle, text);
    endfunction

    function void progress(string text);
        $display("[%s] cycle %0d: %s", test_name, cycle, text);
    endfunction

    // Sample what the design samples at each edge, then drive the next cycle
    always @(posedge clk) begin
        cycle++;
        last_edge = $realtime;

        if (rst_n && release_pending) begin
            release_pending = 0;
            accept_from = cycle + 2;
            low_edges = 0;
        end
        if (!rst_n)
            low_edges++;

        // Stream beat taken at this edge
        if (rst_n && cycle >= accept_from && pix_valid)
            model.beat(cycle, pix_sof, pix_eol, pix_data);

        // Check the point port, which keeps running for three edges after rst_n falls
        if (port_checks) begin
            if (low_edges > 3 && pt_valid)
                fail("pt_valid is high more than three edges into reset");
            if (offered && !pt_valid && low_edges < 4)
                fail($sformatf("offered word %016h withdrawn before the reset took effect", offered_data));
            if (offered && pt_valid && pt_data != offered_data)
                fail($sformatf("offered word changed from %016h to %016h before its transfer", offered_data, pt_data));
            if ($isunknown(pt_valid) || (pt_valid && $isunknown(pt_data)))
                fail("point port is unknown");
            if (pt_valid && pt_ready && low_edges <= 3) begin
                transfers++;
                if (low_edges > 0)
                    reset_transfers++;
                board.transfer(cycle, pt_data);
            end
            if (offered && !pt_valid && low_edges == 4)
                withdrawn++;
            offered = pt_valid && !pt_ready && low_edges <= 3;
            offered_data = pt_data;
        end
        if (!rst_n && low_edges == 3)
            board.reset_flush();

        drive_stream();
        drive_ready();

        if (cycle > watchdog_cycles) begin
            $display("BENCH ERROR [%s] watchdog: %0d cycles without the run ending", test_name, cycle);
            $display("BENCH FAIL");
            $finish;
        end
    end

    // The port may change only at a rising edge
    always @(pt_valid or pt_data) begin
        if (port_checks && $realtime != last_edge)
            fail($sformatf("point port changed at %0t between edges (last edge at %0t)", $realtime, last_edge));
    end

    task automatic drive_stream();
        bit [34:0] item;
        if (idle_left == 0 && stream.size() > 0 && !stream[0][34]) begin
            item = stream.pop_front();
            idle_left = int'(item[31:0]);
        end
        if (idle_left > 0 || stream.size() == 0) begin
            if (idle_left > 0)
                idle_left--;
            drive_idle();
            return;
        end
        item = stream.pop_front();
        pix_valid <= 1'b1;
        pix_sof <= item[33];
        pix_eol <= item[32];
        pix_data <= item[31:0];
    endtask

    // Idle cycles carry junk on the qualified stream signals
    task automatic drive_idle();
        bit [31:0] junk;
        junk = mix(int'(cycle), 7, 3);
        pix_valid <= 1'b0;
        pix_sof <= junk[0];
        pix_eol <= junk[1];
        pix_data <= junk;
    endtask

    task automatic drive_ready();
        case (ready_mode)
            READY_HIGH:   pt_ready <= 1'b1;
            READY_TOGGLE: pt_ready <= ~pt_ready;
            READY_RANDOM: pt_ready <= (random.below(100) < ready_percent);
            READY_PULSE: begin
                pt_ready <= 1'b1;
                ready_mode = READY_LOW;
            end
            default: begin
                pt_ready <= 1'b0;
                if (ready_low_left > 0) begin
                    ready_low_left--;
                    if (ready_low_left == 0)
                        ready_mode = READY_HIGH;
                end
            end
        endcase
    endtask

    // Stream helpers
    function void push_beat(bit sof, bit eol, bit [31:0] data);
        stream.push_back({1'b1, sof, eol, data});
    endfunction

    function void push_idle(int cycles);
        if (cycles > 0)
            stream.push_back({3'b000, 32'(cycles)});
    endfunction

    function void push_words(word_queue_t words);
        foreach (words[i])
            push_beat(1'b0, i == words.size() - 1, words[i]);
    endfunction

    // Push one line of the given length with pix_eol on beat eol_at (-1 for none)
    function void push_line(picture source, int frame_id, int line, bit sof, int beats, int eol_at, int gap);
        for (int b = 0; b < beats; b++)
            push_beat(sof && b == 0, b == eol_at, source.beat(frame_id, line, b % LINE_WORDS));
        push_idle(gap);
    endfunction

    // A frame of full lines, each followed by its gap
    function void push_frame(picture source, int frame_id, int lines, int gap[]);
        for (int line = 0; line < lines; line++)
            push_line(source, frame_id, line, line == 0, LINE_WORDS, LINE_WORDS - 1, gap[line]);
    endfunction

    function void push_frame_period(picture source, int frame_id, int lines, int period);
        for (int line = 0; line < lines; line++)
            push_line(source, frame_id, line, line == 0, LINE_WORDS, LINE_WORDS - 1, period - LINE_WORDS);
    endfunction

    task automatic wait_cycles(int count);
        repeat (count) @(posedge clk);
    endtask

    task automatic wait_stream();
        while (stream.size() > 0 || idle_left > 0)
            @(posedge clk);
        repeat (3) @(posedge clk);
    endtask

    // Wait until the open frame's rows have surely finished and written back
    task automatic wait_rows_done();
        wait_stream();
        while (model.current != null && model.current.enabled && !model.in_lines
               && cycle <= model.current.rows_finished + 64)
            @(posedge clk);
    endtask

    // Wait until every ended frame's trailer has been transferred
    task automatic wait_trailers(int limit);
        int waited;
        waited = 0;
        while (board.frames_open() > 0 && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        if (board.frames_open() > 0)
            fail($sformatf("%0d frame trailers still missing after %0d cycles", board.frames_open(), limit));
    endtask

    // Drop rst_n now, which stops the stream and resets the model
    function void drop_reset();
        rst_n = 1'b0;
        model.reset(cycle);
        accept_from = NEVER;
        low_edges = 0;
        stream.delete();
        idle_left = 0;
    endfunction

    // Configure after reset. The first frame is disabled, and single-beat lines bring its blanking soon.
    task automatic bootstrap(camera_t camera, threshold_t threshold, bit [31:0] entries[ROWS],
                             bit sof_sent = 1'b0);
        while (release_pending || cycle < accept_from)
            @(posedge clk);
        if (!sof_sent)
            push_beat(1'b1, 1'b1, 32'd0);
        for (int line = 1; line < 1080; line++)
            push_beat(1'b0, 1'b1, 32'(line));
        push_idle(8);
        push_words(camera_packet(camera));
        push_idle(3);
        push_words(threshold_packet(threshold));
        push_idle(5);
        push_words(table_packet(entries, 0, 256));
        push_idle(2);
        push_words(table_packet(entries, 256, 256));
        push_idle(16);
    endtask

    function void send_table(bit [31:0] entries[ROWS]);
        push_words(table_packet(entries, 0, ROWS));
        push_idle(8);
    endfunction

    // Close the open frame with a pix_sof and wait for every trailer
    task automatic close_frames();
        wait_rows_done();
        push_beat(1'b1, 1'b1, 32'd0);
        wait_stream();
        wait_trailers(20000);
        frames_closed = 1;
    endtask

    task automatic finish_run();
        if (!frames_closed)
            close_frames();
        wait_cycles(50);

        if (transfers == 0)
            fail("no word crossed the point port");
        errors += board.errors;
        if (board.measure_rows)
            $display("FIGURE row_cycles %0d", board.row_cycles);
        progress($sformatf("%0d records, %0d trailers (%0d merged), %0d dropped, %0d frames (%0d enabled), %0d cancelled rows, %0d rows unchecked",
                           board.records, board.trailers, board.merged_trailers, board.dropped_total,
                           board.frames_closed, board.frames_enabled, board.rows_cancelled, board.rows_unchecked));
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    endtask

    // Scene and table defaults shared by most runs
    function automatic camera_t short_camera(int lines);
        camera_t camera;
        camera = camera_reset();
        camera.frame_lines = lines;
        camera.y_h = -60;
        camera.x_c = 960;
        camera.f_h = 35360;
        camera.f_x = 18432;
        camera.bg_default = 128;
        return camera;
    endfunction

    function automatic scene road_scene(camera_t camera, int seed);
        scene picture_value;
        picture_value = new(camera, seed);
        picture_value.paint(96.0, 9.0, 0.0);
        picture_value.paint(176.0, 7.0, 3.0);
        picture_value.paint(256.0, 10.0, 0.0);
        picture_value.paint(336.0, 7.0, 4.0);
        picture_value.paint(420.0, 12.0, 0.0);
        return picture_value;
    endfunction

    // Table with a far band of rows_per_line rows per source line from first_row, then
    // spacing that grows to last_spacing, then rows below the frame
    function automatic void band_table(camera_t camera, real first_row, int far_rows, real rows_per_line,
                                       real last_spacing, int width, ref bit [31:0] entries[ROWS]);
        real s;
        real spacing;
        s = first_row;
        for (int i = 0; i < ROWS; i++) begin
            entries[i] = table_entry(depth_for_row(camera, s), width);
            if (i < far_rows)
                spacing = 1.0 / rows_per_line;
            else
                spacing = 1.0 / rows_per_line + (last_spacing - 1.0 / rows_per_line) * real'(i - far_rows) / real'(ROWS - far_rows);
            s += spacing;
        end
    endfunction


    // Sustained workload with a far band of eight rows a line at 2,000 cycles a line
    task automatic run_workload();
        camera_t    camera;
        threshold_t threshold;
        bit [31:0]  entries[ROWS];
        scene       road;

        camera = short_camera(80);
        threshold = threshold_reset();
        threshold.run_min = 2;
        band_table(camera, 2.0, 256, 8.0, 0.30, 8, entries);
        road = road_scene(camera, 11);
        board.expect_no_drops = 1;
        board.check_timing = 1;
        board.measure_rows = 1;

        progress("configuration after reset");
        bootstrap(camera, threshold, entries);
        for (int frame = 1; frame <= 2; frame++) begin
            wait_rows_done();
            progress($sformatf("frame %0d, %0d lines of 2,000 cycles", frame, camera.frame_lines));
            push_frame_period(road, frame, camera.frame_lines, 2000);
        end
    endtask

    // Depth code whose row falls on the given sixteenth of a source row
    function automatic longint depth_at(camera_t camera, longint target_s16, int width);
        longint guess;
        longint best;
        longint best_error;
        longint error;
        row_setup_t setup;
        guess = depth_for_row(camera, real'(target_s16) / 16.0);
        best = guess;
        best_error = 64'h7FFF_FFFF;
        for (longint depth = guess - 600; depth <= guess + 600; depth++) begin
            if (depth < 1 || depth > 65535)
                continue;
            setup = row_setup(table_entry(depth, width), camera, 0, 0);
            error = (setup.s16 > target_s16) ? setup.s16 - target_s16 : target_s16 - setup.s16;
            if (error < best_error) begin
                best = depth;
                best_error = error;
            end
            if (error == 0)
                break;
        end
        if (best_error != 0)
            fail($sformatf("no depth puts a row at s16 = %0d", target_s16));
        return best;
    endfunction

    // Source columns that feed output columns first to last of a row
    function automatic void source_columns(camera_t camera, bit [31:0] entry, int first, int last,
                                           output int from_column, output int to_column);
        row_setup_t setup;
        setup = row_setup(entry, camera, 0, 0);
        from_column = int'((setup.x0 + longint'(first) * setup.step) >>> 12);
        to_column = int'((setup.x0 + longint'(last) * setup.step) >>> 12) + 1;
    endfunction

    // Frame whose line gaps keep every row clear of its late bound
    function void push_paced_frame(picture source, int frame_id, camera_t camera, bit [31:0] entries[ROWS],
                                   int minimum_gap);
        int gap[];
        pace_lines(camera, entries, minimum_gap, gap);
        push_frame(source, frame_id, camera.frame_lines, gap);
    endfunction

    // Frame of a disabled run of the block, lines back to back
    function void push_quick_frame(picture source, int frame_id, int lines);
        push_frame_period(source, frame_id, lines, LINE_WORDS + 4);
    endfunction

    function automatic int records_of(int frame, int row);
        return board.row_records.exists(frame * ROWS + row) ? board.row_records[frame * ROWS + row] : 0;
    endfunction

    // Wait until the given frame has received the given number of lines
    task automatic wait_frame_line(int number, int line);
        while (!(model.current != null && model.frame_number == number && (model.line >= line || !model.in_lines)))
            @(posedge clk);
    endtask

    function void expect_true(bit condition, string text);
        if (!condition)
            fail($sformatf("run did not reach its case: %s", text));
    endfunction

    // Configuration changes between frames, row 0 after a camera and table change
    task automatic run_config();
        camera_t    camera_a;
        camera_t    camera_b;
        camera_t    camera_c;
        threshold_t threshold_a;
        threshold_t threshold_b;
        bit [31:0]  table_a[ROWS];
        bit [31:0]  table_b[ROWS];
        bit [31:0]  table_c[ROWS];
        scene       road;

        camera_a = short_camera(24);
        threshold_a = threshold_reset();
        band_table(camera_a, 2.0, 160, 8.0, 0.125, 8, table_a);
        road = road_scene(camera_a, 21);

        progress("configuration after reset, frame 1 with the reset thresholds");
        board.expect_no_drops = 1;
        board.check_timing = 1;
        bootstrap(camera_a, threshold_a, table_a);
        push_paced_frame(road, 1, camera_a, table_a, 24);

        // Horizon 12 rows lower, new table and thresholds in one blanking
        camera_b = camera_a;
        camera_b.y_h = camera_a.y_h + 12;
        camera_b.bg_default = 96;
        threshold_b.t_c = 20;
        threshold_b.t_b = 4;
        threshold_b.run_min = 3;
        threshold_b.run_max = 12;
        band_table(camera_b, 1.5, 100, 6.0, 0.25, 10, table_b);
        for (int i = 0; i < ROWS; i++)
            table_b[i][31:21] = 11'(mix(i, 5, 9));
        wait_rows_done();
        progress("camera, table and thresholds change in one blanking, unused bits set");
        push_words(camera_packet(camera_b, 1'b1));
        send_table(table_b);
        push_words(threshold_packet(threshold_b, 1'b1));
        push_paced_frame(road_scene(camera_b, 21), 2, camera_b, table_b, 24);

        // Wider view with pair-mode rows, limits on run length removed
        camera_c = camera_b;
        camera_c.f_x = 36000;
        camera_c.frame_lines = 28;
        threshold_b.run_min = 0;
        threshold_b.run_max = 0;
        threshold_b.t_b = 0;
        band_table(camera_c, 2.0, 60, 4.0, 0.6, 6, table_c);
        wait_rows_done();
        progress("wider view, pair-mode rows, thresholds with run limits removed");
        push_words(threshold_packet(threshold_b));
        push_idle(40);
        send_table(table_c);
        push_words(camera_packet(camera_c));
        push_paced_frame(road_scene(camera_c, 23), 3, camera_c, table_c, 24);

        // Same configuration again, so that stored background levels are used
        wait_rows_done();
        progress("frame 4 with the same configuration and stored background levels");
        push_paced_frame(road_scene(camera_c, 23), 4, camera_c, table_c, 24);

        close_frames();
        expect_true(records_of(2, 0) > 0, "row 0 of frame 2 gives records");
        expect_true(board.frames_enabled >= 3, "three enabled frames");
    endtask

    // Back-pressure with ready toggling, random, held low for 10,000 cycles and across frame ends
    task automatic run_backpressure();
        camera_t    camera;
        threshold_t threshold;
        bit [31:0]  entries[ROWS];
        scene       road;

        camera = short_camera(24);
        threshold = threshold_reset();
        band_table(camera, 2.0, 170, 8.0, 0.125, 6, entries);
        road = road_scene(camera, 31);
        road.paint(40.0, 5.0, 0.0);
        road.paint(470.0, 5.0, 2.0);

        bootstrap(camera, threshold, entries);
        progress("frame 1, pt_ready toggles every cycle");
        ready_mode = READY_TOGGLE;
        push_paced_frame(road, 1, camera, entries, 24);

        wait_rows_done();
        progress("frame 2, pt_ready random at 30%");
        ready_mode = READY_RANDOM;
        ready_percent = 30;
        push_paced_frame(road, 2, camera, entries, 24);

        wait_rows_done();
        progress("frame 3, pt_ready low for 10,000 cycles from line 6");
        ready_mode = READY_HIGH;
        push_paced_frame(road, 3, camera, entries, 24);
        wait_frame_line(3, 6);
        ready_low_left = 10000;
        ready_mode = READY_LOW;

        wait_rows_done();
        progress("frames 4 to 6, pt_ready low from line 8 of frame 4 across three frame ends");
        push_paced_frame(road, 4, camera, entries, 24);
        wait_frame_line(4, 8);
        ready_low_left = 0;
        ready_mode = READY_LOW;
        wait_rows_done();
        push_paced_frame(road, 5, camera, entries, 24);
        wait_rows_done();
        push_paced_frame(road, 6, camera, entries, 24);
        wait_rows_done();
        push_paced_frame(road, 7, camera, entries, 24);
        wait_frame_line(7, 4);
        progress("pt_ready released in frame 7");
        ready_mode = READY_RANDOM;
        ready_percent = 80;

        wait_rows_done();
        progress("frame 8 with pt_ready high");
        ready_mode = READY_HIGH;
        push_paced_frame(road, 8, camera, entries, 24);

        close_frames();
        expect_true(board.dropped_total > 0, "records dropped for lack of room");
        expect_true(board.merged_trailers > 0, "a trailer merged into a waiting one");
    endtask

    // Release from reset with an access at E1 (ignored) or E3 (first taken)
    task automatic reset_with_access(real fraction, bit sof_at_third);
        @(posedge clk);
        #(period_ns * fraction);
        drop_reset();
        repeat (6) @(posedge clk);
        #(period_ns * 0.5);
        rst_n = 1'b1;
        release_pending = 1;
        ready_mode = READY_HIGH;
        pt_ready = 1'b1;
        if (!sof_at_third) begin
            pix_valid = 1'b1;
            pix_sof = 1'b1;
            pix_eol = 1'b1;
            pix_data = 32'h0000_0001;
        end else begin
            repeat (2) @(posedge clk);
            #(period_ns * 0.5);
            pix_valid = 1'b1;
            pix_sof = 1'b1;
            pix_eol = 1'b1;
            pix_data = 32'h0000_0003;
        end
        @(posedge clk);
        if (!sof_at_third && pt_valid)
            fail("pt_valid high at the first edge after release");
    endtask

    // Hold records back until one is offered, then reset during it
    task automatic reset_during_record(real fraction, int mode);
        int waited;
        ready_mode = READY_LOW;
        wait_cycles(300);
        ready_mode = mode;
        waited = 0;
        do begin
            @(posedge clk);
            #(period_ns * fraction);
            waited++;
        end while (!(pt_valid && (mode != READY_LOW || !pt_ready)) && waited < 20000);
        expect_true(pt_valid, "a record offered when rst_n falls");
        progress($sformatf("rst_n falls at %.2f of a cycle with a record offered, pt_ready mode %0d", fraction, mode));
        drop_reset();
        repeat (5) @(posedge clk);
        #(period_ns * 0.5);
        rst_n = 1'b1;
        release_pending = 1;
        ready_mode = READY_HIGH;
    endtask

    // Reset in mid-frame, mid-packet and mid-record
    task automatic run_reset();
        camera_t    camera;
        threshold_t threshold;
        bit [31:0]  entries[ROWS];
        scene       road;
        real        fractions[4];
        int         modes[4];

        camera = short_camera(24);
        threshold = threshold_reset();
        band_table(camera, 2.0, 170, 8.0, 0.125, 8, entries);
        road = road_scene(camera, 41);

        progress("frame 1 in progress");
        bootstrap(camera, threshold, entries);
        push_paced_frame(road, 1, camera, entries, 24);
        wait_frame_line(1, 9);
        progress("reset in mid-frame, pix_sof at the first edge after release");
        reset_with_access(0.3, 0);

        bootstrap(camera, threshold, entries);
        push_paced_frame(road, 1, camera, entries, 24);
        wait_rows_done();
        push_words(camera_packet(camera));
        push_words(table_packet(entries, 0, ROWS));
        while (!(model.packet_state == 1 && model.packet_type == TYPE_TABLE && model.packet_index >= 40))
            @(posedge clk);
        progress("reset in mid-packet, pix_sof at the third edge after release");
        reset_with_access(0.6, 1);
        bootstrap(camera, threshold, entries, 1'b1);

        fractions[0] = 0.1;
        fractions[1] = 0.5;
        fractions[2] = 0.9;
        fractions[3] = 0.02;
        modes[0] = READY_LOW;
        modes[1] = READY_HIGH;
        modes[2] = READY_TOGGLE;
        modes[3] = READY_LOW;
        for (int k = 0; k < 4; k++) begin
            if (k > 0)
                bootstrap(camera, threshold, entries);
            push_paced_frame(road, 1, camera, entries, 24);
            wait_frame_line(1, 8);
            reset_during_record(fractions[k], modes[k]);
        end

        // With test_mode high both resets follow rst_n directly
        progress("quiet reset with test_mode high, frame 1 with test_mode high, frame 2 with it low");
        wait_cycles(20);
        test_mode = 1'b1;
        @(posedge clk);
        #(period_ns * 0.5);
        drop_reset();
        repeat (5) @(posedge clk);
        #(period_ns * 0.5);
        rst_n = 1'b1;
        release_pending = 1;
        bootstrap(camera, threshold, entries);
        push_paced_frame(road, 1, camera, entries, 24);
        wait_rows_done();
        test_mode = 1'b0;
        push_paced_frame(road, 2, camera, entries, 24);
        close_frames();
        expect_true(board.frames_enabled >= 2, "enabled frames after the resets");
        expect_true(reset_transfers > 0, "a word transferred after rst_n fell");
        expect_true(withdrawn > 0, "an offered word withdrawn by reset");
    endtask

    // Stream errors and rejected packets
    task automatic run_stream_errors();
        camera_t    camera;
        camera_t    camera_bad;
        threshold_t threshold;
        bit [31:0]  table_a[ROWS];
        bit [31:0]  table_b[ROWS];
        scene       road;
        word_queue_t words;
        int         gap[];
        int         enabled_before;
        int         records_before;

        camera = short_camera(24);
        threshold = threshold_reset();
        band_table(camera, 2.0, 170, 8.0, 0.125, 8, table_a);
        band_table(camera, 3.0, 120, 6.0, 0.25, 10, table_b);
        road = road_scene(camera, 51);

        progress("frame 1 with a long line, a short line, then a row-table packet refused at its header");
        board.expect_no_drops = 1;
        board.check_timing = 1;
        bootstrap(camera, threshold, table_a);
        pace_lines(camera, table_a, 24, gap);
        for (int line = 0; line < camera.frame_lines; line++) begin
            if (line == 5)
                push_line(road, 1, line, 0, LINE_WORDS + 7, LINE_WORDS + 6, gap[line]);
            else if (line == 11)
                push_line(road, 1, line, 0, 300, 299, gap[line] + 260);
            else
                push_line(road, 1, line, line == 0, LINE_WORDS, LINE_WORDS - 1, gap[line]);
        end
        words = table_packet(table_b, 0, ROWS);
        foreach (words[i]) begin
            push_beat(1'b0, i == words.size() - 1, words[i]);
            push_idle(40);
        end
        wait_stream();
        expect_true(cycle > model.current.rows_done, "the row sequence ends during the refused packet");

        // One of each packet fault
        wait_rows_done();
        progress("one packet of each fault");
        words = camera_packet(camera);
        words[0][31:24] = 8'hA4;
        push_words(words);
        words = camera_packet(camera);
        words[0][23:20] = 4'd5;
        push_words(words);
        words = threshold_packet(threshold);
        words[0][9:0] = 10'd3;
        push_words(words);
        words = table_packet(table_b, 500, 12);
        words[0][9:0] = 10'd13;
        push_words(words);
        words = threshold_packet(threshold);
        for (int i = 0; i < 2; i++)
            push_beat(1'b0, i == 1, words[i]);
        words = camera_packet(camera);
        words[words.size() - 1] ^= 32'h0000_0100;
        push_words(words);
        words = camera_packet(camera);
        foreach (words[i])
            push_beat(1'b0, 1'b0, words[i]);
        push_beat(1'b0, 1'b0, 32'h1234_5678);
        push_beat(1'b0, 1'b1, 32'h8765_4321);
        camera_bad = camera;
        camera_bad.frame_lines = 1200;
        push_words(camera_packet(camera_bad));
        camera_bad = camera;
        camera_bad.x_c = 1920;
        push_words(camera_packet(camera_bad));
        push_beat(1'b0, 1'b1, packet_header(TYPE_THRESHOLD, 0, 2));
        push_idle(20);
        push_words(camera_packet(camera));

        progress("frame 2, then a row-table packet cut by pix_sof after 300 beats");
        push_paced_frame(road, 2, camera, table_a, 24);
        wait_rows_done();
        words = table_packet(table_b, 0, ROWS);
        for (int i = 0; i < 301; i++)
            push_beat(1'b0, 1'b0, words[i]);

        progress("frame 3 is disabled, the table is sent again in its blanking");
        push_quick_frame(road, 3, camera.frame_lines);
        wait_rows_done();
        send_table(table_b);

        progress("frame 4 with the new table, then a short row-table packet");
        push_paced_frame(road, 4, camera, table_b, 24);
        wait_rows_done();
        words = table_packet(table_a, 0, ROWS);
        for (int i = 0; i <= 100; i++)
            push_beat(1'b0, i == 100, words[i]);

        progress("frame 5 is disabled; tables sent out of order or cut in mid-payload leave it incomplete");
        push_quick_frame(road, 5, camera.frame_lines);
        wait_rows_done();
        push_words(table_packet(table_a, 256, 256));
        push_words(table_packet(table_a, 0, 256));

        // Cut the upper half at its tenth payload beat, which restarts the coverage, then send it whole
        words = table_packet(table_a, 256, 256);
        for (int i = 0; i <= 10; i++)
            push_beat(1'b0, i == 10, words[i]);
        push_words(table_packet(table_a, 256, 256));

        progress("frame 6 is disabled, then a complete table and a lost pix_sof");
        push_quick_frame(road, 6, camera.frame_lines);
        wait_rows_done();
        send_table(table_a);
        push_idle(100);
        for (int line = 0; line < camera.frame_lines; line++)
            push_line(road, 7, line, 0, LINE_WORDS, LINE_WORDS - 1, 20);

        progress("frame 7, then pix_sof in the middle of a line after a long wait");
        push_paced_frame(road, 8, camera, table_a, 24);
        wait_rows_done();
        pace_lines(camera, table_a, 24, gap);
        for (int line = 0; line < 12; line++)
            push_line(road, 9, line, line == 0, LINE_WORDS, LINE_WORDS - 1, gap[line]);
        push_line(road, 9, 12, 0, 100, -1, 3000);

        progress("frame 9 after the early pix_sof, then a reset in mid-table");
        push_paced_frame(road, 10, camera, table_a, 24);
        wait_rows_done();
        push_words(camera_packet(camera));
        words = table_packet(table_b, 0, ROWS);
        for (int i = 0; i < 200; i++)
            push_beat(1'b0, 1'b0, words[i]);
        wait_stream();
        reset_with_access(0.4, 0);

        progress("after reset: the table is incomplete until it is sent whole");
        while (release_pending || cycle < accept_from)
            @(posedge clk);
        push_beat(1'b1, 1'b1, 32'd0);
        for (int line = 1; line < 1080; line++)
            push_beat(1'b0, 1'b1, 32'(line));
        push_words(camera_packet(camera));
        push_words(threshold_packet(threshold));
        push_quick_frame(road, 11, camera.frame_lines);
        wait_rows_done();

        // Two-line frames, disabled, until the frame number wraps
        progress("258 frames of two short lines, so that the frame number wraps, one ending in a long line");
        camera_bad = camera;
        camera_bad.frame_lines = 2;
        push_words(camera_packet(camera_bad));
        for (int frame = 0; frame < 257; frame++) begin
            push_idle(6);
            push_beat(1'b1, 1'b1, 32'(frame));

            // Leave one last line long, so that the next pix_sof falls in its discarded tail
            if (frame == 100)
                push_line(road, 11, 1, 0, LINE_WORDS + 1, -1, 0);
            else
                push_beat(1'b0, 1'b1, 32'(frame));
        end
        wait_stream();
        expect_true(model.frame_number > 256, "frame numbers past 255");

        progress($sformatf("the table is sent whole and frame %0d (number %0d) runs",
                           model.frame_number + 1, (model.frame_number + 1) & 255));
        push_words(camera_packet(camera));
        send_table(table_b);
        push_paced_frame(road, 12, camera, table_b, 24);
        enabled_before = board.frames_enabled;
        records_before = board.records;

        close_frames();
        expect_true(board.frames_enabled == enabled_before + 1 && board.records > records_before,
                    "records from the frame after the wrap");
    endtask

    // Rows at the limits of the schedule and the arithmetic
    task automatic run_limits();
        camera_t    camera;
        camera_t    camera_far;
        camera_t    camera_wide;
        threshold_t threshold;
        bit [31:0]  entries[ROWS];
        bit [31:0]  wide[ROWS];
        bit [31:0]  late[ROWS];
        scene       road;
        scene       road_wide;
        scene       noisy;
        threshold_t dense;
        threshold_t sparse;
        camera_t    camera_short;
        bit [31:0]  tiny[ROWS];
        real        s;
        int         row;
        int         limited;

        camera = short_camera(32);
        board.expect_no_drops = 1;
        board.check_timing = 1;
        threshold = threshold_reset();
        road = road_scene(camera, 61);
        road.paint(1.0, 4.0, 0.0);
        road.paint(510.0, 4.0, 0.0);
        road.paint(6.0, 3.0, 0.0);
        road.paint(505.0, 3.0, 0.0);

        // Rows above the frame, widths 1 to 17, a backward step, rows below the frame.
        // The row after the backward one lies between it and the last valid row, so
        // it is skipped only when compared with the valid row.
        row = 0;
        for (int i = 0; i < 24; i++)
            entries[row++] = table_entry(depth_for_row(camera, -3.0 + 0.1 * i), 8);
        s = 1.0;
        for (int i = 0; i < 180; i++) begin
            entries[row++] = table_entry(depth_for_row(camera, s), (i % 17) + 1);
            s += 0.125;
            if (i == 60)
                s -= 2.0;
            if (i == 61 || i == 62)
                s += 1.0;
        end
        entries[row++] = table_entry(0, 8);
        entries[row++] = table_entry(depth_for_row(camera, s), 0);
        entries[row++] = table_entry(depth_for_row(camera, s), 31);
        while (row < ROWS) begin
            entries[row++] = table_entry(depth_for_row(camera, s), 16);
            s += 0.08;
        end

        progress("rows above and below the frame, widths 1 to 17, a backward step and a partial return");
        bootstrap(camera, threshold, entries);
        push_paced_frame(road, 1, camera, entries, 24);

        // Horizon below the last line, so every row lies below the frame
        camera_far = camera;
        camera_far.y_h = 40;
        wait_rows_done();
        progress("horizon past the last line");
        push_words(camera_packet(camera_far));
        push_paced_frame(road, 2, camera_far, entries, 24);

        // Horizon back, with steps from pair mode through single mode to beyond 16
        camera_wide = camera;
        camera_wide.frame_lines = 40;
        camera_wide.y_h = -20;
        camera_wide.f_h = 12000;
        camera_wide.f_x = 60000;
        road_wide = road_scene(camera_wide, 62);
        road_wide.paint(8.0, 5.0, 0.0);
        road_wide.paint(503.0, 5.0, 0.0);
        s = 1.0;
        for (int i = 0; i < ROWS; i++) begin
            wide[i] = table_entry(depth_for_row(camera_wide, s), (i % 2 == 0) ? 2 : 16);
            s += 0.5;
        end
        wait_rows_done();
        progress("horizon back, steps from pair mode to beyond 16");
        push_words(camera_packet(camera_wide));
        send_table(wide);
        push_paced_frame(road_wide, 3, camera_wide, wide, 24);

        // Forty pair-mode rows on one source pair, of which eight go and the rest are late
        row = 0;
        for (int i = 0; i < 40; i++)
            late[row++] = table_entry(depth_at(camera_wide, 16 * 2, 8), 8);
        late[row++] = table_entry(depth_at(camera_wide, 16 * 10, 8), 8);
        late[row++] = table_entry(depth_at(camera_wide, 16 * 20, 6), 6);
        while (row < ROWS) begin
            late[row] = table_entry(depth_for_row(camera_wide, 45.0 + 0.05 * row), 8);
            row++;
        end
        wait_rows_done();
        progress("late rows, then a row cut by line y + 4 after two short lines");
        send_table(late);
        for (int line = 0; line < camera_wide.frame_lines; line++) begin
            if (line == 3)
                push_line(road_wide, 4, line, 0, LINE_WORDS, LINE_WORDS - 1, 1079);
            else if (line == 21)
                push_line(road_wide, 4, line, 0, LINE_WORDS, LINE_WORDS - 1, 100);
            else if (line == 22 || line == 23)
                push_line(road_wide, 4, line, 0, 1, 0, 12);
            else
                push_line(road_wide, 4, line, line == 0, LINE_WORDS, LINE_WORDS - 1, 400);
        end

        wait_rows_done();
        progress("frame 5 after the late rows");
        push_words(camera_packet(camera));
        send_table(entries);
        push_paced_frame(road, 5, camera, entries, 24);

        // Thresholds at zero on a noisy picture give many short runs in every row
        noisy = road_scene(camera, 63);
        noisy.texture = 120;
        dense = threshold_reset();
        dense.t_c = 0;
        dense.t_b = 0;
        dense.run_min = 0;
        wait_rows_done();
        progress("frame 6 with t_c, t_b and run_min at zero on a noisy picture");
        push_words(threshold_packet(dense));
        push_paced_frame(noisy, 6, camera, entries, 24);

        // Offset and run limits that the noisy picture reaches, with t_b above 31
        sparse = dense;
        sparse.t_b = 44;
        sparse.run_min = 3;
        sparse.run_max = 6;
        wait_rows_done();
        progress("frame 7 with t_b at 44 and runs of 3 to 6 columns on the noisy picture");
        push_words(threshold_packet(sparse));
        push_paced_frame(noisy, 7, camera, entries, 24);

        // Shortest frame, centre column at the last source column, extreme depths
        camera_short = camera;
        camera_short.frame_lines = 2;
        camera_short.x_c = 1919;
        for (int i = 0; i < ROWS; i++)
            tiny[i] = table_entry(depth_for_row(camera_short, 0.1 * i), 4 + i % 8);
        tiny[100] = table_entry(1, 8);
        tiny[101] = table_entry(65535, 8);
        tiny[102] = table_entry(32768, 8);
        tiny[103] = table_entry(256, 8);
        wait_rows_done();
        progress("frame 8 of two lines with the centre column at 1,919");
        push_words(camera_packet(camera_short));
        push_words(threshold_packet(threshold));
        send_table(tiny);
        push_paced_frame(noisy, 8, camera_short, tiny, 24);

        close_frames();
        limited = 0;
        for (int i = 0; i < ROWS; i++)
            limited += records_of(7, i);
        progress($sformatf("%0d records under the offset and run limits", limited));
        expect_true(limited > 0, "records under the offset and run limits");
        expect_true(records_of(8, 0) > 0, "records in the two-line frame");
    endtask

    // The review's camera (1,700 px at 1.3 m, horizon at row 400, 8 m wide, 28.5 m to 5 m)
    task automatic run_near_rows();
        camera_t    camera;
        threshold_t threshold;
        bit [31:0]  entries[ROWS];
        scene       road;
        int         gap[];
        real        depth;

        camera = camera_reset();
        camera.frame_lines = 844;
        camera.y_h = 400;
        camera.x_c = 960;
        camera.f_h = 35360;
        camera.f_x = 6800;
        camera.bg_default = 128;
        threshold = threshold_reset();
        threshold.run_min = 2;
        for (int i = 0; i < ROWS; i++) begin
            depth = 28.5 - 23.5 * real'(i) / real'(ROWS - 1);
            entries[i] = table_entry(longint'($floor(depth * 256.0 + 0.5)), (depth < 12.0) ? 10 : 8);
        end
        road = road_scene(camera, 71);

        board.expect_no_drops = 1;
        board.check_timing = 1;
        bootstrap(camera, threshold, entries);
        pace_lines(camera, entries, 20, gap);
        progress("frame 1: lines above row 470 are single beats, the rest paced");
        for (int line = 0; line < camera.frame_lines; line++) begin
            if (line < 470)
                push_line(road, 1, line, line == 0, 1, 0, 0);
            else
                push_line(road, 1, line, 0, LINE_WORDS, LINE_WORDS - 1, gap[line]);
        end
        close_frames();
        for (int i = 0; i < ROWS; i += 73)
            expect_true(records_of(1, i) > 0 || i == 0, $sformatf("records in row %0d", i));
        expect_true(records_of(1, 511) > 0, "records in row 511 (5 m, pair mode)");
    endtask

    // Rows of widths 16 and 2 back to back with bright edges
    task automatic run_row_edges();
        camera_t    camera;
        threshold_t threshold;
        bit [31:0]  entries[ROWS];
        span_picture picture_value;
        int         from_column;
        int         to_column;
        int         row;
        int         y;
        int         widths[4];

        camera = short_camera(64);
        camera.f_x = 12000;
        threshold = threshold_reset();
        picture_value = new(81);
        widths[0] = 16;
        widths[1] = 2;
        widths[2] = 3;
        widths[3] = 15;

        // Row pairs on one source pair, fy 0 reading line y and fy 15 mostly line y + 1
        row = 0;
        for (int pair = 0; pair < 30; pair++) begin
            y = 2 + 2 * pair;
            entries[row] = table_entry(depth_at(camera, 16 * y, widths[pair % 4]), widths[pair % 4]);
            source_columns(camera, entries[row], 500, 511, from_column, to_column);
            picture_value.span(y, from_column, to_column, 210);
            source_columns(camera, entries[row], 490, 495, from_column, to_column);
            picture_value.span(y, from_column, to_column, 200);
            row++;
            entries[row] = table_entry(depth_at(camera, 16 * y + 15, widths[(pair + 1) % 4]), widths[(pair + 1) % 4]);
            source_columns(camera, entries[row], 0, 23, from_column, to_column);
            picture_value.span(y + 1, from_column, to_column, 220);
            source_columns(camera, entries[row], 30, 35, from_column, to_column);
            picture_value.span(y + 1, from_column, to_column, 200);
            row++;
        end
        while (row < ROWS)
            entries[row++] = table_entry(depth_for_row(camera, 70.0 + row), 8);

        board.expect_no_drops = 1;
        board.check_timing = 1;
        bootstrap(camera, threshold, entries);
        for (int frame = 1; frame <= 2; frame++) begin
            wait_rows_done();
            progress($sformatf("frame %0d, 60 rows in pairs of widths 16, 2, 3 and 15", frame));
            push_paced_frame(picture_value, frame, camera, entries, 24);
        end
        close_frames();
    endtask

    // Early pix_sof with a row in progress, and the first frame cut short
    task automatic run_frame_cancel();
        camera_t    camera;
        threshold_t threshold;
        bit [31:0]  entries[ROWS];
        scene       road;
        int         gap[];
        int         row;

        camera = short_camera(24);
        camera.f_h = 17680;
        camera.f_x = 60000;
        threshold = threshold_reset();
        road = road_scene(camera, 91);

        // Single-mode rows, two a line, with one on lines 8 and 9
        row = 0;
        for (int i = 0; i < 10; i++)
            entries[row++] = table_entry(depth_for_row(camera, 2.0 + 0.5 * i), 8);
        entries[row++] = table_entry(depth_at(camera, 16 * 8 + 4, 8), 8);
        for (int i = 0; i < 16; i++)
            entries[row++] = table_entry(depth_for_row(camera, 10.0 + 0.5 * i), 8);
        while (row < ROWS) begin
            entries[row] = table_entry(depth_for_row(camera, 40.0 + 0.03 * row), 8);
            row++;
        end

        board.expect_no_drops = 1;
        board.check_timing = 1;
        bootstrap(camera, threshold, entries);
        progress("frame 1 (first enabled) cut by pix_sof 190 cycles after line 9 with a row in progress");
        pace_lines(camera, entries, 24, gap);
        for (int line = 0; line < 10; line++)
            push_line(road, 1, line, line == 0, LINE_WORDS, LINE_WORDS - 1, (line == 9) ? 189 : gap[line]);

        wait_stream();
        progress("frame 2 complete, background levels still at the default");
        push_paced_frame(road, 2, camera, entries, 24);
        wait_rows_done();

        progress("frame 3 cut while rows wait for line 14");
        for (int line = 0; line < 14; line++)
            push_line(road, 3, line, line == 0, LINE_WORDS, LINE_WORDS - 1, (line == 13) ? 3000 : gap[line]);

        wait_stream();
        progress("frame 4 with stored background levels");
        push_paced_frame(road, 4, camera, entries, 24);
        close_frames();
        expect_true(board.rows_cancelled >= 1, "a row cancelled at pix_sof");
    endtask

    // Camera whose rows are in single mode, over a short frame
    function automatic camera_t single_camera(int lines);
        camera_t camera;
        camera = short_camera(lines);
        camera.f_h = 17680;
        camera.f_x = 60000;
        return camera;
    endfunction

    // Rows at the given sixteenths of a source row, then rows below the frame
    function automatic void placed_table(camera_t camera, longint positions[], int width, ref bit [31:0] entries[ROWS]);
        foreach (positions[r])
            entries[r] = table_entry(depth_at(camera, positions[r], width), width);
        for (int i = positions.size(); i < ROWS; i++)
            entries[i] = table_entry(depth_for_row(camera, 40.0 + 0.03 * i), width);
    endfunction

    // Frame whose lines start the given numbers of cycles after its pix_sof beat. The
    // next beat pushed after it comes length cycles after that pix_sof beat.
    function void push_placed_frame(picture source, int frame_id, longint starts[], int beats[], longint length);
        longint at;
        at = 0;
        foreach (starts[l]) begin
            push_idle(int'(starts[l] - at));
            push_line(source, frame_id, l, l == 0, beats[l], beats[l] - 1, 0);
            at = starts[l] + beats[l];
        end
        push_idle(int'(length - at));
    endfunction

    // Lines of full length every 484 cycles
    function void even_lines(int lines, output longint starts[], output int beats[]);
        starts = new[lines];
        beats = new[lines];
        foreach (starts[l]) begin
            starts[l] = 484 * l;
            beats[l] = LINE_WORDS;
        end
    endfunction

    // Closed frame of the given number, null if none
    function frame_expect closed_frame(int number);
        foreach (board.closed[k])
            if (board.closed[k].number == number)
                return board.closed[k];
        return null;
    endfunction

    // A row that waits for line y + 1 goes this many cycles after its last beat
    localparam longint GO_AFTER_WAIT = WAIT_TO_TURN + SETUP_CYCLES + DECIDE_TO_GO;

    // A row ends this many cycles after its last fetch when no row follows within six
    // cycles and its last groups end no run
    localparam longint END_AFTER_FETCH = FETCH_TO_FILTER + FILTER_SLOTS + FILTER_TO_MARK + 3;

    // Rows cancelled after their last fetch, at pix_sof and by line y + 4
    task automatic run_finishing_row();
        camera_t    camera_sof;
        camera_t    camera_cut;
        threshold_t threshold;
        bit [31:0]  table_sof[ROWS];
        bit [31:0]  table_cut[ROWS];
        scene       road;
        longint     starts[];
        int         beats[];
        longint     go;
        longint     last;
        longint     finish;
        longint     ends[3];
        longint     cuts[3];
        longint     cancel;
        frame_expect expect_frame;
        int         first_frame;
        int         finishing;
        int         just_ended;
        int         discarded;

        threshold = threshold_reset();
        camera_sof = short_camera(4);
        placed_table(camera_sof, '{16 * 2}, 8, table_sof);
        road = road_scene(camera_sof, 101);
        road.paint(492.0, 4.0, 0.0);
        board.expect_no_drops = 1;
        board.check_timing = 1;
        bootstrap(camera_sof, threshold, table_sof);
        wait_rows_done();

        // Row 0 reads lines 2 and 3 in shared mode, goes after waiting for line 3 and
        // ends END_AFTER_FETCH cycles after its last fetch, since its width of 8 leaves
        // the last three groups without runs
        even_lines(4, starts, beats);
        go = starts[3] + LINE_WORDS - 1 + GO_AFTER_WAIT;
        last = go + row_setup(table_sof[0], camera_sof, 0, 0).fetch_cycles - 1;
        finish = last + END_AFTER_FETCH;
        ends = '{last + 12, finish - 1, finish};
        first_frame = model.frame_number + 1;
        for (int k = 0; k < 3; k++) begin
            progress($sformatf("frame %0d, its row 0 fetches in cycles %0d to %0d and ends in %0d, pix_sof in %0d",
                               first_frame + k, go, last, finish, ends[k]));
            push_placed_frame(road, k + 1, starts, beats, ends[k]);
        end
        push_placed_frame(road, 4, starts, beats, starts[3] + LINE_WORDS);
        wait_rows_done();

        // Rows 0 and 1 read lines 4 and 5 in single mode, row 1 from the cycle after row
        // 0's last fetch, so row 0 ends six cycles later than alone. A single beat on line
        // 7 keeps row 1 in time, and line 8 cuts it.
        camera_cut = single_camera(10);
        placed_table(camera_cut, '{16 * 4, 16 * 4 + 8}, 8, table_cut);
        push_words(camera_packet(camera_cut));
        send_table(table_cut);
        even_lines(10, starts, beats);
        go = starts[5] + LINE_WORDS - 1 + GO_AFTER_WAIT + 512;
        finish = go - 1 + END_AFTER_FETCH + 6;
        cuts = '{go + 10, finish, finish + 1};
        starts[7] = go - 2;
        beats[7] = 1;
        for (int k = 0; k < 3; k++) begin
            starts[8] = cuts[k] - 1;
            starts[9] = starts[8] + 484;
            progress($sformatf("frame %0d, its row 1 goes in cycle %0d while row 0 ends in %0d, line 8 in %0d",
                               first_frame + 4 + k, go, finish, starts[8]));
            push_placed_frame(road, k + 5, starts, beats, starts[9] + 2000);
        end
        close_frames();

        // Count the rows that were cancelled with every fetch issued, and those that
        // ended in the cycle before the cancel
        finishing = 0;
        just_ended = 0;
        discarded = 0;
        for (int number = first_frame; number < first_frame + 7; number++) begin
            expect_frame = closed_frame(number);
            if (expect_frame == null || !expect_frame.enabled)
                continue;
            cancel = expect_frame.stop;
            if (expect_frame.rows[1].cut < cancel)
                cancel = expect_frame.rows[1].cut;
            if (expect_frame.rows[0].outcomes == OUT_CANCEL && expect_frame.rows[0].last_fetch < cancel) begin
                finishing++;
                discarded += expect_frame.rows[0].all.size() - expect_frame.rows[0].counted;
                progress($sformatf("frame %0d: row 0 (mode %0d) cancelled in cycle %0d, %0d cycles after its last fetch, %0d of its %0d records out",
                                   number, expect_frame.rows[0].mode, cancel, cancel - expect_frame.rows[0].last_fetch,
                                   expect_frame.rows[0].sent.size(), expect_frame.rows[0].all.size()));
            end
            if (expect_frame.rows[0].outcomes == OUT_PROCESS && expect_frame.rows[0].finish == cancel - 1) begin
                just_ended++;
                progress($sformatf("frame %0d: row 0 ended in cycle %0d, the cycle before the cancel", number,
                                   expect_frame.rows[0].finish));
            end
        end
        expect_true(finishing == 4, $sformatf("four rows cancelled after their last fetch (%0d)", finishing));
        expect_true(just_ended == 2, $sformatf("two rows ended in the cycle before a cancel (%0d)", just_ended));
        expect_true(records_of(first_frame, 0) > 0, "records from a cancelled finishing row");
        expect_true(discarded > 0, "records of a finishing row discarded by its cancel");
    endtask

    // Row decisions in the cycle of a pix_sof and of the start of line y + 3
    task automatic run_same_cycle();
        camera_t    camera_sof;
        camera_t    camera_line;
        threshold_t threshold;
        bit [31:0]  table_sof[ROWS];
        bit [31:0]  table_line[ROWS];
        scene       road;
        longint     starts[];
        int         beats[];
        longint     go;
        longint     ends[3];
        longint     thirds[3];
        frame_expect expect_frame;
        row_expect  row;
        int         first_frame;
        int         at_sof[3];
        int         at_third[3];

        threshold = threshold_reset();
        camera_sof = single_camera(4);
        placed_table(camera_sof, '{16 * 2}, 8, table_sof);
        road = road_scene(camera_sof, 111);
        board.expect_no_drops = 1;
        board.check_timing = 1;
        bootstrap(camera_sof, threshold, table_sof);
        wait_rows_done();

        // Row 0 goes GO_AFTER_WAIT cycles after line 3, unless pix_sof comes first
        even_lines(4, starts, beats);
        go = starts[3] + LINE_WORDS - 1 + GO_AFTER_WAIT;
        ends = '{go - 3, go - 2, go - 1};
        first_frame = model.frame_number + 1;
        for (int k = 0; k < 3; k++) begin
            progress($sformatf("frame %0d, row 0 would go in cycle %0d, pix_sof in %0d", first_frame + k, go, ends[k]));
            push_placed_frame(road, k + 1, starts, beats, ends[k]);
        end
        push_placed_frame(road, 4, starts, beats, starts[3] + LINE_WORDS);
        wait_rows_done();

        // Row 1 follows row 0 on lines 4 and 5 and goes in cycle go, with line 7 starting
        // around it. Line 8 comes after row 1's last fetch.
        camera_line = single_camera(10);
        placed_table(camera_line, '{16 * 4, 16 * 4 + 8}, 8, table_line);
        push_words(camera_packet(camera_line));
        send_table(table_line);
        even_lines(10, starts, beats);
        go = starts[5] + LINE_WORDS - 1 + GO_AFTER_WAIT + 512;
        thirds = '{go - 3, go - 2, go};
        for (int k = 0; k < 3; k++) begin
            starts[7] = thirds[k];
            starts[8] = go + 560;
            starts[9] = starts[8] + 484;
            progress($sformatf("frame %0d, row 1 would go in cycle %0d, line 7 starts in %0d", first_frame + 4 + k, go, thirds[k]));
            push_placed_frame(road, k + 5, starts, beats, starts[9] + LINE_WORDS);
            wait_rows_done();
        end
        close_frames();

        // Check each frame's decision against the settled outcome
        for (int k = 0; k < 3; k++) begin
            expect_frame = closed_frame(first_frame + k);
            at_sof[k] = -1;
            if (expect_frame != null) begin
                row = expect_frame.rows[0];
                at_sof[k] = row.outcomes;
                progress($sformatf("frame %0d: pix_sof beat %0d cycles before the go, row 0 outcome %02h, %0d rows skipped",
                                   first_frame + k, row.decide + DECIDE_TO_GO - (expect_frame.stop - 1),
                                   row.outcomes, expect_frame.skipped));
            end
            expect_frame = closed_frame(first_frame + 4 + k);
            at_third[k] = -1;
            if (expect_frame != null) begin
                row = expect_frame.rows[1];
                at_third[k] = row.outcomes;
                progress($sformatf("frame %0d: line 7 starts %0d cycles before the go, row 1 outcome %02h, %0d overruns",
                                   first_frame + 4 + k, row.decide + DECIDE_TO_GO - row.third, row.outcomes,
                                   expect_frame.overruns));
            end
        end
        expect_true(at_sof[0] == OUT_ABANDON, "a row abandoned when pix_sof comes three cycles before its go");
        expect_true(at_sof[1] == OUT_CANCEL, "a row cancelled when pix_sof comes two cycles before its go");
        expect_true(at_sof[2] == OUT_CANCEL, "a row cancelled when pix_sof comes one cycle before its go");
        expect_true(at_third[0] == OUT_LATE, "a row late when line y + 3 starts three cycles before its go");
        expect_true(at_third[1] == OUT_PROCESS, "a row going when line y + 3 starts two cycles before its go");
        expect_true(at_third[2] == OUT_PROCESS, "a row going when line y + 3 starts in its go cycle");
    endtask

    // Shared-mode rows that start with an extraction-queue entry of the row before
    task automatic run_queue_carry();
        camera_t    camera;
        threshold_t dense;
        bit [31:0]  entries[ROWS];
        scene       noisy;
        frame_expect expect_frame;
        row_expect  row;
        int         carried;
        int         matters;
        int         emptied;
        int         first_frame;

        camera = short_camera(24);
        dense = threshold_reset();
        dense.t_c = 0;
        dense.t_b = 0;
        dense.run_min = 0;
        band_table(camera, 2.0, 200, 8.0, 0.125, 2, entries);
        noisy = road_scene(camera, 121);
        noisy.texture = 120;
        board.expect_no_drops = 1;
        board.check_timing = 1;
        bootstrap(camera, dense, entries);
        first_frame = model.frame_number + 1;
        for (int frame = 1; frame <= 2; frame++) begin
            wait_rows_done();
            progress($sformatf("frame %0d, eight rows of width 2 a line on a noisy picture, thresholds at zero", frame));
            push_paced_frame(noisy, frame, camera, entries, 24);
        end
        close_frames();

        // Count the rows whose first group found an entry still held
        carried = 0;
        matters = 0;
        emptied = 0;
        for (int number = first_frame; number < first_frame + 2; number++) begin
            expect_frame = closed_frame(number);
            if (expect_frame == null)
                continue;
            foreach (expect_frame.rows[i]) begin
                row = expect_frame.rows[i];
                if (row == null || row.outcomes != OUT_PROCESS || row.mode != MODE_SHARED)
                    continue;
                carried += row.carried;
                matters += row.carry_matters;
                emptied += row.held_before && !row.carried;
            end
        end
        progress($sformatf("%0d rows started with an entry held, %0d of them lost a record to it, %0d started empty after a row that left one",
                           carried, matters, emptied));
        expect_true(matters > 0, "a row whose records depend on an entry held from the row before");
        expect_true(emptied > 0, "a row that starts empty after a row that left an entry");
    endtask

    // Complete the frame that the closing pix_sof opened with one-beat lines, and let its rows finish
    task automatic end_open_frame();
        wait_stream();
        if (model.in_lines)
            for (int line = model.line; line < model.current.camera.frame_lines; line++)
                push_beat(1'b0, 1'b1, 32'(line));
        wait_rows_done();
    endtask

    // Frame of one-beat lines, then full lines of the picture
    function void push_short_frame(picture source, int short_lines, int full_lines);
        for (int line = 0; line < short_lines; line++)
            push_beat(line == 0, 1'b1, 32'(line));
        for (int line = short_lines; line < short_lines + full_lines; line++)
            push_line(source, short_lines, line, line == 0, LINE_WORDS, LINE_WORDS - 1, 24);
    endfunction

    // Single beats whose header lacks the packet code, each rejected once
    function void push_rejected(int count);
        for (int i = 0; i < count; i++)
            push_beat(1'b0, 1'b1, 32'(i));
    endfunction

    // Row-table packet cut at its first payload beat, which leaves the table incomplete
    function void push_cut_table();
        bit [31:0] entries[ROWS];
        word_queue_t words;
        words = table_packet(entries, 0, 1);
        push_beat(1'b0, 1'b0, words[0]);
        push_beat(1'b0, 1'b1, words[1]);
    endfunction

    // Frames of one pix_sof beat each, ended by the next pix_sof before any row is decided
    function void push_sof_frames(int count);
        for (int i = 0; i < count; i++) begin
            push_beat(1'b1, 1'b0, 32'(i));
            push_idle(11);
        end
    endfunction

    function automatic bit [31:0] processed_entry(camera_t camera, int line);
        return table_entry(depth_for_row(camera, real'(line) + 0.5), 4);
    endfunction

    // Late rows on source rows 0 and 1, then processed rows on the given line, then rows of depth 0
    function automatic void count_table(camera_t camera, int late_rows, int processed_rows, int line,
                                        ref bit [31:0] entries[ROWS]);
        for (int i = 0; i < ROWS; i++)
            entries[i] = table_entry(0, 4);
        for (int i = 0; i < late_rows; i++)
            entries[i] = processed_entry(camera, 0);
        for (int i = late_rows; i < late_rows + processed_rows; i++)
            entries[i] = processed_entry(camera, line);
    endfunction

    // Bright stripes four output columns wide on lines 0 and 1, one record each in every
    // row of processed_entry on those lines, whatever its background level
    function automatic span_picture stripe_picture(camera_t camera, int count);
        span_picture picture_value;
        int first;
        int from_column;
        int to_column;
        picture_value = new(131);
        for (int k = 0; k < count; k++) begin
            first = 20 + k * (480 / count);
            source_columns(camera, processed_entry(camera, 0), first, first + 3, from_column, to_column);
            picture_value.span(0, from_column, to_column, 240);
            picture_value.span(1, from_column, to_column, 240);
        end
        return picture_value;
    endfunction

    // Frame with as many late rows as one-beat lines, then processed rows on two full lines of
    // the picture, then rejected packets. Its camera and table go in the blanking ahead of it.
    task automatic saturation_frame(int short_lines, int processed, picture source, int rejected, bit write_waiting);
        camera_t   camera;
        bit [31:0] entries[ROWS];
        camera = short_camera(short_lines + ((processed > 0) ? 2 : 0));
        count_table(camera, short_lines, processed, short_lines, entries);
        push_words(camera_packet(camera));
        send_table(entries);
        push_short_frame(source, short_lines, (processed > 0) ? 2 : 0);
        if (write_waiting) begin
            wait_stream();
            pulse_ready();
        end
        wait_rows_done();
        push_rejected(rejected);
    endtask

    // Let one word cross the port, which frees one FIFO entry for the waiting trailer
    task automatic pulse_ready();
        longint transfers_before;
        wait_cycles(8);
        transfers_before = transfers;
        ready_mode = READY_PULSE;
        while (ready_mode == READY_PULSE)
            @(posedge clk);

        // Leave the waiting trailer 64 cycles to take the freed entry, since the
        // specification gives no bound on when it is written
        wait_cycles(64);
        expect_true(transfers == transfers_before + 1, "one word crosses the port while pt_ready pulses");
    endtask

    // Check one count of the delivered trailer that starts with the given frame. The model's
    // sum over its frames tells whether the run reached the case.
    function void expect_count(int number, int frames, count_t count, int value, int sum_low, int sum_high,
                               bit first_at_limit = 1'b0);
        port_trailer trailer;
        int sum;
        trailer = board.trailer_from(number);
        if (trailer == null) begin
            fail($sformatf("no trailer starts with frame %0d", number));
            return;
        end
        sum = trailer.sum(count);
        expect_true(trailer.frames.size() == frames,
                    $sformatf("trailer of frame %0d covers %0d frames, %0d planned", number, trailer.frames.size(), frames));
        expect_true(sum >= sum_low && sum <= sum_high,
                    $sformatf("trailer of frame %0d: %s sums to %0d, %0d to %0d planned", number, count_name(count),
                              sum, sum_low, sum_high));
        if (frames > 1 && first_at_limit)
            expect_true(trailer.frame_count(0, count) >= count_limit(count),
                        $sformatf("trailer of frame %0d: its first frame reaches %s %0d on its own",
                                  number, count_name(count), count_limit(count)));
        else if (frames > 1 && count != COUNT_MERGED)
            expect_true(trailer.largest(count) < count_limit(count),
                        $sformatf("trailer of frame %0d: every merged frame keeps %s below %0d on its own",
                                  number, count_name(count), count_limit(count)));
        if (count_value(trailer.word, count) != value)
            fail($sformatf("trailer of frame %0d over %0d frames: %s is %0d from a sum of %0d, expected %0d",
                           number, trailer.frames.size(), count_name(count), count_value(trailer.word, count), sum, value));
        else
            progress($sformatf("trailer of frame %0d over %0d frames: %s %0d from a sum of %0d",
                               number, trailer.frames.size(), count_name(count), value, sum));
    endfunction

    // Stream errors and rejected packets past 63, at 63 and at 62 in one disabled frame each
    task automatic saturate_frame_counts();
        int counts[3];
        int first;

        counts = '{70, 63, 62};
        end_open_frame();

        // Disable the frames, which then run no rows
        progress("row-table packet cut after its first payload beat, so that the next frames are disabled");
        push_cut_table();
        push_words(camera_packet(short_camera(counts[0])));

        // Send each count in short lines and in rejected packets
        first = model.frame_number + 1;
        for (int k = 0; k < 3; k++) begin
            progress($sformatf("frame %0d: %0d short lines and %0d rejected packets", first + k, counts[k], counts[k]));
            push_short_frame(null, counts[k], 0);
            push_rejected(counts[k]);
            if (k < 2)
                push_words(camera_packet(short_camera(counts[k + 1])));
            wait_stream();
        end
        close_frames();

        expect_count(first, 1, COUNT_ERRORS, 63, 70, 70);
        expect_count(first, 1, COUNT_REJECTED, 63, 70, 70);
        expect_count(first + 1, 1, COUNT_ERRORS, 63, 63, 63);
        expect_count(first + 1, 1, COUNT_REJECTED, 63, 63, 63);
        expect_count(first + 2, 1, COUNT_ERRORS, 62, 62, 62);
        expect_count(first + 2, 1, COUNT_REJECTED, 62, 62, 62);
    endtask

    // Late rows past 63, at 63 and at 62 in one frame each, every row of the frame skipped
    task automatic saturate_overruns();
        camera_t   camera;
        bit [31:0] entries[ROWS];
        int counts[3];
        int first;

        counts = '{70, 63, 62};
        end_open_frame();
        camera = short_camera(8);
        push_words(camera_packet(camera));
        first = model.frame_number + 1;
        for (int k = 0; k < 3; k++) begin
            progress($sformatf("frame %0d: %0d late rows on eight one-beat lines, the other rows of depth 0",
                               first + k, counts[k]));
            count_table(camera, counts[k], 0, 0, entries);
            send_table(entries);
            push_short_frame(null, 8, 0);
            wait_rows_done();
        end
        close_frames();

        expect_count(first, 1, COUNT_OVERRUNS, 63, 70, 70);
        expect_count(first + 1, 1, COUNT_OVERRUNS, 63, 63, 63);
        expect_count(first + 2, 1, COUNT_OVERRUNS, 62, 62, 62);
        for (int k = 0; k < 3; k++)
            expect_count(first + k, 1, COUNT_SKIPPED, 512, 512, 512);
    endtask

    // Counts summed past their limits, to them and just below them in trailers that merge
    // behind a full FIFO. After the FIFO fills, pt_ready pulses once for each new group, so
    // that the group before it is written and the FIFO is full again.
    task automatic saturate_merges();
        span_picture dark;
        int fill;
        int group_over;
        int group_exact;
        int group_below;
        int dropped_over;
        int dropped_exact;
        int dropped_below;
        int merged_over;
        int merged_exact;
        int merged_below;
        int own_over;
        int own_dropped;
        int single_exact;
        count_t summed[3];

        dark = new(141);
        end_open_frame();

        // Fill the FIFO, dropping more than 4095 records in one frame
        ready_mode = READY_LOW;
        ready_low_left = 0;
        fill = model.frame_number + 1;
        progress($sformatf("pt_ready low, frame %0d fills the FIFO with 200 rows of 23 records", fill));
        saturation_frame(0, 200, stripe_picture(short_camera(2), 23), 0, 0);

        // Merge short lines, late rows and rejected packets past 63, to 63 and to 62, with
        // skipped rows past 1023, to 1023 and to 1022
        group_over = model.frame_number + 1;
        progress($sformatf("frames %0d and %0d merge 40 and 30 short lines, late rows and rejected packets, and 512 skipped rows each",
                           group_over, group_over + 1));
        saturation_frame(40, 0, dark, 40, 0);
        saturation_frame(30, 0, dark, 30, 0);

        group_exact = model.frame_number + 1;
        progress($sformatf("frames %0d and %0d merge 40 and 23 of each, and 512 and 511 skipped rows",
                           group_exact, group_exact + 1));
        saturation_frame(40, 0, dark, 40, 1);
        saturation_frame(23, 1, dark, 23, 0);

        group_below = model.frame_number + 1;
        progress($sformatf("frames %0d and %0d merge 40 and 22 of each, and 512 and 510 skipped rows",
                           group_below, group_below + 1));
        saturation_frame(40, 0, dark, 40, 1);
        saturation_frame(22, 2, dark, 22, 0);

        // Merge dropped records past 4095, to 4095 and to 4094
        dropped_over = model.frame_number + 1;
        progress($sformatf("frames %0d and %0d merge 2 x 91 rows of 23 records, all dropped", dropped_over, dropped_over + 1));
        saturation_frame(0, 91, stripe_picture(short_camera(2), 23), 0, 1);
        saturation_frame(0, 91, stripe_picture(short_camera(2), 23), 0, 0);

        dropped_exact = model.frame_number + 1;
        progress($sformatf("frames %0d and %0d merge 91 rows of 23 and 22 records", dropped_exact, dropped_exact + 1));
        saturation_frame(0, 91, stripe_picture(short_camera(2), 23), 0, 1);
        saturation_frame(0, 91, stripe_picture(short_camera(2), 22), 0, 0);

        dropped_below = model.frame_number + 1;
        progress($sformatf("frames %0d and %0d merge 2 x 89 rows of 23 records", dropped_below, dropped_below + 1));
        saturation_frame(0, 89, stripe_picture(short_camera(2), 23), 0, 1);
        saturation_frame(0, 89, stripe_picture(short_camera(2), 23), 0, 0);

        // Merge a frame already at each limit on its own with a small one
        own_over = model.frame_number + 1;
        progress($sformatf("frames %0d and %0d merge 70 and 5 short lines, late rows and rejected packets, and 512 skipped rows each",
                           own_over, own_over + 1));
        saturation_frame(70, 0, dark, 70, 1);
        saturation_frame(5, 0, dark, 5, 0);

        own_dropped = model.frame_number + 1;
        progress($sformatf("frames %0d and %0d merge 200 and 10 rows of 23 records, all dropped", own_dropped, own_dropped + 1));
        saturation_frame(0, 200, stripe_picture(short_camera(2), 23), 0, 1);
        saturation_frame(0, 10, stripe_picture(short_camera(2), 23), 0, 0);

        // Drop exactly 4095 and 4094 records in one frame each, behind a full FIFO
        single_exact = model.frame_number + 1;
        progress($sformatf("frame %0d drops 195 rows of 21 records and frame %0d 178 rows of 23, each alone",
                           single_exact, single_exact + 1));
        saturation_frame(0, 195, stripe_picture(short_camera(2), 21), 0, 1);
        saturation_frame(0, 178, stripe_picture(short_camera(2), 23), 0, 1);

        // Groups of 65, 64 and 63 frames of one beat, disabled so that the model keeps no rows for them
        push_cut_table();
        merged_over = model.frame_number + 1;
        merged_exact = merged_over + 65;
        merged_below = merged_exact + 64;
        board.saturated_merges[merged_over] = 65;
        push_sof_frames(1);
        wait_stream();
        pulse_ready();
        progress($sformatf("frames %0d to %0d merge behind the first", merged_over, merged_exact - 1));
        push_sof_frames(65);
        wait_stream();
        pulse_ready();
        progress($sformatf("frames %0d to %0d merge behind the first", merged_exact, merged_below - 1));
        push_sof_frames(64);
        wait_stream();
        pulse_ready();
        progress($sformatf("frames %0d to %0d merge behind the first", merged_below, merged_below + 62));
        push_sof_frames(63);
        wait_stream();
        pulse_ready();

        // Drain the FIFO and check every merged trailer
        progress("pt_ready high, the FIFO drains");
        ready_mode = READY_HIGH;
        close_frames();

        expect_count(fill, 1, COUNT_DROPPED, 4095, 4096, 1 << 20);
        summed = '{COUNT_ERRORS, COUNT_REJECTED, COUNT_OVERRUNS};
        foreach (summed[k]) begin
            expect_count(group_over, 2, summed[k], 63, 70, 70);
            expect_count(group_exact, 2, summed[k], 63, 63, 63);
            expect_count(group_below, 2, summed[k], 62, 62, 62);
        end
        expect_count(group_over, 2, COUNT_SKIPPED, 1023, 1024, 1024);
        expect_count(group_exact, 2, COUNT_SKIPPED, 1023, 1023, 1023);
        expect_count(group_below, 2, COUNT_SKIPPED, 1022, 1022, 1022);
        expect_count(dropped_over, 2, COUNT_DROPPED, 4095, 4186, 4186);
        expect_count(dropped_exact, 2, COUNT_DROPPED, 4095, 4095, 4095);
        expect_count(dropped_below, 2, COUNT_DROPPED, 4094, 4094, 4094);
        foreach (summed[k])
            expect_count(own_over, 2, summed[k], 63, 75, 75, 1'b1);
        expect_count(own_over, 2, COUNT_SKIPPED, 1023, 1024, 1024);
        expect_count(own_dropped, 2, COUNT_DROPPED, 4095, 4096, 1 << 20, 1'b1);
        expect_count(single_exact, 1, COUNT_DROPPED, 4095, 4095, 4095);
        expect_count(single_exact + 1, 1, COUNT_DROPPED, 4094, 4094, 4094);
        expect_count(merged_over, 65, COUNT_MERGED, 63, 64, 64);
        expect_count(merged_exact, 64, COUNT_MERGED, 63, 63, 63);
        expect_count(merged_below, 63, COUNT_MERGED, 62, 62, 62);
    endtask

    // Trailer counts at their limits, after the run's own stimulus and checks
    task automatic run_trailer_saturation();
        case (test_name)
            "stream_errors": saturate_frame_counts();
            "limits":        saturate_overruns();
            "backpressure":  saturate_merges();
            default: ;
        endcase
    endtask

    initial begin
        // Every bench variable starts defined, since gate-level runs start from random state
        rst_n = 1'b0;
        test_mode = 1'b0;
        pix_valid = 1'b0;
        pix_sof = 1'b0;
        pix_eol = 1'b0;
        pix_data = '0;
        pt_ready = 1'b0;
        cycle = 0;
        errors = 0;
        idle_left = 0;
        accept_from = NEVER;
        release_pending = 0;
        low_edges = 0;
        port_checks = 0;
        ready_mode = READY_HIGH;
        ready_percent = 50;
        ready_low_left = 0;
        offered = 0;
        offered_data = '0;
        transfers = 0;
        reset_transfers = 0;
        withdrawn = 0;
        frames_closed = 0;
        last_edge = 0.0;
        watchdog_cycles = 1_500_000;

        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        model = new();
        board = new(model, test_name);
        board.verbose = $test$plusargs("verbose");
        random = new(longint'(test_name.len()) * 7919 + 17);

        // Power-on reset
        repeat (5) @(posedge clk);
        #(period_ns * 0.5);
        rst_n = 1'b1;
        release_pending = 1;
        port_checks = 1;
        progress($sformatf("run starts, clock period %.3f ns", period_ns));

        case (test_name)
            "workload":      run_workload();
            "config":        run_config();
            "backpressure":  run_backpressure();
            "reset":         run_reset();
            "stream_errors": run_stream_errors();
            "limits":        run_limits();
            "near_rows":     run_near_rows();
            "row_edges":     run_row_edges();
            "frame_cancel":  run_frame_cancel();
            "finishing_row": run_finishing_row();
            "same_cycle":    run_same_cycle();
            "queue_carry":   run_queue_carry();
            default: begin
                $display("BENCH ERROR unknown run %s", test_name);
                $display("BENCH FAIL");
                $finish;
            end
        endcase
        run_trailer_saturation();
        finish_run();
    end

endmodule
