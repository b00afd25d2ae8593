// One 1080p frame for power
`timescale 1ns / 1ps

module lmd_frame_tb;

    import lmd_model_pkg::*;
    import lmd_tb_pkg::*;

    localparam int     LINE_CYCLES    = 2000;
    localparam int     FRAME_LINES    = 1125;
    localparam int     ACTIVE_LINES   = 1080;
    localparam longint FRAME_CYCLES   = longint'(FRAME_LINES) * LINE_CYCLES;
    localparam longint FRAME_START    = 4001;
    localparam int     TAIL_CYCLES    = 64;
    localparam int     RESET_CYCLES   = 8;
    localparam int     WIDTH_COLUMNS  = 6;
    localparam real    NEAR_METRES    = 4.5;
    localparam real    FAR_METRES     = 28.0;
    localparam real    DASH_METRES    = 3.0;

    // Road scene with a brighter sky above the horizon
    class frame_scene extends scene;
        function new(camera_t camera_value, int seed_value);
            super.new(camera_value, seed_value);
        endfunction

        function bit [7:0] sky_pixel(int frame, int line, int x);
            int value;
            value = 140 + (camera.y_h - line) / 16 + int'(mix(seed + frame, line, x) % 6);
            if (value > 255)
                value = 255;
            if (value == 8'hA5)
                value = 8'hA6;
            return 8'(value);
        endfunction

        virtual function bit [31:0] beat(int frame, int line, int index);
            bit [31:0] word;
            for (int k = 0; k < 4; k++)
                word[8 * k +: 8] = (line < camera.y_h) ? sky_pixel(frame, line, 4 * index + k)
                                                       : pixel(frame, line, 4 * index + k);
            return word;
        endfunction
    endclass

    // Clock
    real period_ns;
    logic clk;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 6.25;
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

    lmd dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (1'b0),
        .test_mode (1'b0),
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
    camera_t     camera;
    camera_t     next_camera;
    threshold_t  threshold;
    bit [31:0]   entries[ROWS];
    frame_scene  road;
    bit [34:0]   setup_stream[$];
    bit [34:0]   blanking_stream[$];
    int          idle_left;
    longint      cycle;
    int          errors;
    int          records[int];
    int          trailers;
    bit          trailer_seen;
    bit [63:0]   frame_trailer;
    int          expected_records;
    bit          done;
    longint      window_ps;
    longint      given_window_ps;

    function void fail(string text);
        errors++;
        if (errors <= 20)
            $display("FRAME ERROR cycle %0d: %s", cycle, text);
    endfunction

    // Stream helpers
    function automatic void push_beat(ref bit [34:0] stream[$], input bit sof, input bit eol, input bit [31:0] data);
        stream.push_back({1'b1, sof, eol, data});
    endfunction

    function automatic void push_idle(ref bit [34:0] stream[$], input int cycles);
        if (cycles > 0)
            stream.push_back({3'b000, 32'(cycles)});
    endfunction

    function automatic void push_words(ref bit [34:0] stream[$], input word_queue_t words);
        foreach (words[i])
            push_beat(stream, 1'b0, i == words.size() - 1, words[i]);
    endfunction

    // Camera, threshold and both halves of the row table
    function automatic void push_configuration(ref bit [34:0] stream[$], input camera_t camera_value);
        push_words(stream, camera_packet(camera_value));
        push_idle(stream, 3);
        push_words(stream, threshold_packet(threshold));
        push_idle(stream, 5);
        push_words(stream, table_packet(entries, 0, 256));
        push_idle(stream, 2);
        push_words(stream, table_packet(entries, 256, 256));
        push_idle(stream, 16);
    endfunction

    // Rows evenly spaced in depth from far to near, as a bird's-eye view needs
    function automatic void depth_table();
        real depth;
        for (int i = 0; i < ROWS; i++) begin
            depth = FAR_METRES - (FAR_METRES - NEAR_METRES) * real'(i) / real'(ROWS - 1);
            entries[i] = table_entry(longint'(depth * 256.0 + 0.5), WIDTH_COLUMNS);
        end
    endfunction

    // Check the table against the row schedule and count the marks that it sees
    function automatic void plan_rows();
        row_setup_t setup;
        bit have_previous;
        longint previous_s16;
        int per_line[int];
        int most;
        int modes[3];
        int skipped;
        int source_column;
        real line_depth;

        have_previous = 0;
        previous_s16 = 0;
        most = 0;
        skipped = 0;
        modes = '{0, 0, 0};
        expected_records = 0;
        for (int i = 0; i < ROWS; i++) begin
            setup = row_setup(entries[i], camera, have_previous, previous_s16);
            if (setup.skip_reason != SKIP_NONE) begin
                skipped++;
                continue;
            end
            have_previous = 1;
            previous_s16 = setup.s16;
            modes[setup.mode]++;
            per_line[setup.y] = per_line.exists(setup.y) ? per_line[setup.y] + 1 : 1;
            if (per_line[setup.y] > most)
                most = per_line[setup.y];
            line_depth = real'(camera.f_h) / 16.0 / (real'(setup.y) - real'(camera.y_h));
            foreach (road.column[k]) begin
                source_column = int'((setup.x0 + longint'($rtoi(road.column[k])) * setup.step) >>> 12);
                if (source_column < 0 || source_column > SOURCE_WIDTH - 1)
                    continue;
                if (road.dash[k] != 0.0 && (longint'($floor(line_depth / road.dash[k])) % 2) != 0)
                    continue;
                expected_records++;
            end
            if (i == 0 || i == ROWS - 1)
                $display("[frame] row %0d: source row %0d, step %0.2f, mode %0d", i, setup.y,
                         real'(setup.step) / 4096.0, setup.mode);
        end
        $display("[frame] table: %0d shared, %0d pair, %0d single rows, %0d skipped, at most %0d rows a source line",
                 modes[MODE_SHARED], modes[MODE_PAIR], modes[MODE_SINGLE], skipped, most);
        $display("[frame] %0d marks in view over the frame", expected_records);
        if (skipped != 0 || most > 8)
            fail("the row table does not fit the schedule");
    endfunction

    // Beat for the cycle that the next edge samples
    function automatic bit [34:0] next_item(longint next);
        longint offset;
        int line;
        int position;
        bit [34:0] item;

        // Bootstrap and idle before the frame
        if (next < FRAME_START) begin
            if (idle_left == 0 && setup_stream.size() > 0 && !setup_stream[0][34]) begin
                item = setup_stream.pop_front();
                idle_left = int'(item[31:0]);
            end
            if (idle_left > 0) begin
                idle_left--;
                return '0;
            end
            if (setup_stream.size() > 0 && next >= RESET_CYCLES + 8)
                return setup_stream.pop_front();
            return '0;
        end

        offset = next - FRAME_START;
        line = int'(offset / LINE_CYCLES);
        position = int'(offset % LINE_CYCLES);

        // Active lines, and the first line of the next frame
        if (line < ACTIVE_LINES || line == FRAME_LINES) begin
            if (position >= LINE_WORDS)
                return '0;
            return {1'b1, position == 0 && (line == 0 || line == FRAME_LINES), position == LINE_WORDS - 1,
                    road.beat(line == FRAME_LINES ? 2 : 1, line % FRAME_LINES, position)};
        end

        // Vertical blanking
        if (line == ACTIVE_LINES && position == 0)
            push_configuration(blanking_stream, next_camera);
        if (idle_left == 0 && blanking_stream.size() > 0 && !blanking_stream[0][34]) begin
            item = blanking_stream.pop_front();
            idle_left = int'(item[31:0]);
        end
        if (idle_left > 0) begin
            idle_left--;
            return '0;
        end
        if (blanking_stream.size() > 0)
            return blanking_stream.pop_front();
        return '0;
    endfunction

    // Drive the stream. Between beats the camera holds pix_data and clears the flags.
    always @(posedge clk) begin
        bit [34:0] item;
        cycle++;

        if (rst_n && $isunknown(pt_valid))
            fail("pt_valid is unknown");
        if (rst_n && pt_valid && pt_ready) begin
            if ($isunknown(pt_data))
                fail("pt_data is unknown while pt_valid is high");
            else if (pt_data[63:62] == 2'b01)
                records[int'(pt_data[61:54])] = records.exists(int'(pt_data[61:54])) ? records[int'(pt_data[61:54])] + 1 : 1;
            else if (pt_data[63:62] == 2'b10) begin
                trailers++;
                $display("[frame] cycle %0d: %s", cycle, record_text(pt_data));
                if (pt_data[61:54] == 8'd1) begin
                    trailer_seen = 1;
                    frame_trailer = pt_data;
                end
            end else
                fail($sformatf("word %016h of unknown type", pt_data));
        end

        if (!done) begin
            item = next_item(cycle + 1);
            pix_valid <= item[34];
            pix_sof <= item[34] & item[33];
            pix_eol <= item[34] & item[32];
            if (item[34])
                pix_data <= item[31:0];
        end

        if (cycle == FRAME_START - 1) begin
            window_ps = longint'((real'(cycle) - 0.5) * period_ns * 1000.0);
            $display("[frame] cycle %0d: frame 1 starts, window from %0d ps", cycle, window_ps);
            if ($value$plusargs("window_from_ps=%d", given_window_ps) && given_window_ps != window_ps)
                fail($sformatf("the activity window is set to start at %0d ps", given_window_ps));
        end
        if (cycle >= FRAME_START && (cycle - FRAME_START) % (100 * LINE_CYCLES) == 0)
            $display("[frame] cycle %0d: line %0d, %0d records", cycle, (cycle - FRAME_START) / LINE_CYCLES,
                     records.exists(1) ? records[1] : 0);
        if (cycle == FRAME_START - 1 + FRAME_CYCLES + TAIL_CYCLES)
            finish_run();
    end

    task automatic finish_run();
        int count;
        done = 1;
        count = records.exists(1) ? records[1] : 0;
        $display("[frame] cycle %0d: %0d records of frame 1 against %0d marks in view, %0d trailers",
                 cycle, count, expected_records, trailers);
        if (records.exists(0))
            fail($sformatf("%0d records of the disabled frame 0", records[0]));
        if (count < expected_records / 2 || count > expected_records * 3 / 2)
            fail($sformatf("%0d records is outside %0d to %0d", count, expected_records / 2, expected_records * 3 / 2));
        if (!trailer_seen)
            fail("no trailer of frame 1");
        else begin
            if (frame_trailer[0])
                fail("frame 1 was disabled");
            if (frame_trailer[25:20] != 0 || frame_trailer[19:14] != 0 || frame_trailer[13:8] != 0)
                fail("frame 1 had stream errors, rejected packets or overruns");
        end
        if (errors == 0)
            $display("FRAME PASS");
        else
            $display("FRAME FAIL");
        $finish;
    endtask

    initial begin
        rst_n = 1'b0;
        pix_valid = 1'b0;
        pix_sof = 1'b0;
        pix_eol = 1'b0;
        pix_data = '0;
        pt_ready = 1'b1;
        cycle = 0;
        errors = 0;
        idle_left = 0;
        trailers = 0;
        trailer_seen = 0;
        frame_trailer = '0;
        done = 0;

        // Camera 1.3 m above the road, 1,700 px focal length, 12 m wide view
        camera = camera_reset();
        camera.frame_lines = ACTIVE_LINES;
        camera.y_h = 520;
        camera.x_c = 960;
        camera.f_h = 35360;
        camera.f_x = 10200;
        camera.bg_default = 80;
        next_camera = camera;
        next_camera.y_h = camera.y_h + 1;
        threshold = threshold_reset();
        threshold.run_min = 2;
        threshold.run_max = 24;
        depth_table();

        // Road edges solid, lane lines dashed, 3.5 m lanes
        road = new(camera, 41);
        road.paint(32.0, 6.4, 0.0);
        road.paint(181.0, 6.4, DASH_METRES);
        road.paint(331.0, 6.4, DASH_METRES);
        road.paint(480.0, 6.4, 0.0);
        plan_rows();

        // Frame 0 of single-beat lines, then the configuration in its blanking
        push_beat(setup_stream, 1'b1, 1'b1, 32'd0);
        for (int line = 1; line < ACTIVE_LINES; line++)
            push_beat(setup_stream, 1'b0, 1'b1, 32'(line));
        push_idle(setup_stream, 8);
        push_configuration(setup_stream, camera);

        // Power-on reset
        repeat (RESET_CYCLES) @(posedge clk);
        #(period_ns * 0.5);
        rst_n = 1'b1;
        $display("[frame] cycle %0d: reset released, clock period %.3f ns", cycle, period_ns);
    end

endmodule
