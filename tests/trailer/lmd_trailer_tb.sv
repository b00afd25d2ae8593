// Status trailer count testbench

`timescale 1ns / 1ps

module lmd_trailer_tb;

    import lmd_model_pkg::*;
    import lmd_tb_pkg::*;

    // A skipped row holds row setup for 32 cycles at most, so a frame's 512
    // skips end within 16,387 cycles of its pix_sof
    localparam int ROWS_SETTLED = 17000;

    // The FIFO and the output stage take about 260 trailers before one waits
    localparam int FILL_FRAMES = 280;

    localparam int WATCHDOG = 200000;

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
    longint    cycle;
    int        errors;
    bit [34:0] stream[$];
    int        idle_left;
    int        frame_cycles;
    bit        ready_level;
    bit        port_checks;
    bit        offered;
    bit [63:0] offered_data;

    // Expected trailer of every frame started, and the next frame whose trailer is due
    trailer_t  expected[$];
    int        next_trailer;
    int        trailers;
    int        merged_trailers;
    int        merge_first;
    int        merge_last;
    trailer_t  merge_seen;

    function void fail(string text);
        errors++;
        if (errors <= 40)
            $display("BENCH ERROR [trailer] cycle %0d: %s", cycle, text);
    endfunction

    function void progress(string text);
        $display("[trailer] cycle %0d: %s", cycle, text);
    endfunction

    // Sample the point port, then drive the next cycle
    always @(posedge clk) begin
        cycle++;

        if (port_checks) begin
            if ($isunknown(pt_valid) || (pt_valid && $isunknown(pt_data)))
                fail("point port is unknown");
            if (offered && pt_valid && pt_data != offered_data)
                fail($sformatf("offered word changed from %016h to %016h before its transfer", offered_data, pt_data));
            if (offered && !pt_valid)
                fail($sformatf("offered word %016h withdrawn", offered_data));
            if (pt_valid && pt_ready)
                take_word(pt_data);
            offered = pt_valid && !pt_ready;
            offered_data = pt_data;
        end

        drive_stream();
        pt_ready <= ready_level;

        if (cycle > WATCHDOG) begin
            $display("BENCH ERROR [trailer] watchdog: %0d cycles without the run ending", cycle);
            $display("BENCH FAIL");
            $finish;
        end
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
            pix_valid <= 1'b0;
            pix_sof <= 1'b0;
            pix_eol <= 1'b0;
            pix_data <= 32'(cycle);
            return;
        end
        item = stream.pop_front();
        pix_valid <= 1'b1;
        pix_sof <= item[33];
        pix_eol <= item[32];
        pix_data <= item[31:0];
    endtask

    // Stream helpers
    function void push_beat(bit sof, bit eol, bit [31:0] data);
        stream.push_back({1'b1, sof, eol, data});
        frame_cycles++;
    endfunction

    function void push_idle(int count);
        if (count > 0) begin
            stream.push_back({3'b000, 32'(count)});
            frame_cycles += count;
        end
    endfunction

    function void push_words(word_queue_t words);
        foreach (words[i])
            push_beat(1'b0, i == words.size() - 1, words[i]);
        push_idle(2);
    endfunction

    function void push_line(picture source, int frame, int line, bit sof);
        for (int b = 0; b < LINE_WORDS; b++)
            push_beat(sof && b == 0, b == LINE_WORDS - 1, source.beat(frame, line, b));
        push_idle(24);
    endfunction

    // Open a frame at its pix_sof beat and note what its trailer must say
    function void start_frame(bit enabled, bit bg_default);
        trailer_t frame;
        frame = '{frame: expected.size() & 255, merged: 0, skipped: enabled ? ROWS : 0, dropped: 0,
                  stream_errors: 0, rejected: 0, overruns: 0, bg_default: bg_default, disabled: !enabled};
        expected.push_back(frame);
        frame_cycles = 0;
    endfunction

    function void count_errors(int count);
        expected[expected.size() - 1].stream_errors += count;
    endfunction

    function void count_rejected(int count);
        expected[expected.size() - 1].rejected += count;
    endfunction

    // Packet that fails its check word and nothing else
    function automatic word_queue_t broken(word_queue_t words);
        words[words.size() - 1] ^= 32'h0001_0000;
        return words;
    endfunction

    // Full frame of two lines, whose rows all lie below it
    function void push_short_frame(picture source, bit bg_default);
        start_frame(1'b1, bg_default);
        push_line(source, expected.size() - 1, 0, 1'b1);
        push_line(source, expected.size() - 1, 1, 1'b0);
    endfunction

    // Frame of two one-beat lines, short lines both
    function void push_quick_frame(int rejected);
        start_frame(1'b0, 1'b0);
        push_beat(1'b1, 1'b0, 32'd0);
        push_beat(1'b0, 1'b1, 32'd1);
        push_beat(1'b0, 1'b1, 32'd2);
        count_errors(2);
        push_rejected_thresholds(rejected);
        push_idle(2);
    endfunction

    function void push_rejected_thresholds(int count);
        for (int k = 0; k < count; k++)
            push_words(broken(threshold_packet(threshold_reset())));
        count_rejected(count);
    endfunction

    // Idle until the frame's 512 skips have surely ended
    function void push_rows_settled();
        push_idle(ROWS_SETTLED - frame_cycles);
    endfunction

    task automatic wait_stream();
        while (stream.size() > 0 || idle_left > 0)
            @(posedge clk);
        repeat (3) @(posedge clk);
    endtask

    task automatic wait_trailers(int limit);
        int waited;
        waited = 0;
        while (next_trailer < expected.size() - 1 && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        if (next_trailer < expected.size() - 1)
            fail($sformatf("trailers of frames %0d to %0d missing after %0d cycles",
                           next_trailer, expected.size() - 2, limit));
    endtask

    // Add counts as a merge does, saturating at the field width
    function automatic trailer_t merge(trailer_t first, trailer_t later);
        trailer_t sum;
        sum = first;
        sum.merged = saturate(first.merged + 1 + later.merged, 63);
        sum.skipped = saturate(saturate(first.skipped, 1023) + saturate(later.skipped, 1023), 1023);
        sum.dropped = saturate(saturate(first.dropped, 4095) + saturate(later.dropped, 4095), 4095);
        sum.stream_errors = saturate(saturate(first.stream_errors, 63) + saturate(later.stream_errors, 63), 63);
        sum.rejected = saturate(saturate(first.rejected, 63) + saturate(later.rejected, 63), 63);
        sum.overruns = saturate(saturate(first.overruns, 63) + saturate(later.overruns, 63), 63);
        sum.bg_default = first.bg_default | later.bg_default;
        sum.disabled = first.disabled | later.disabled;
        return sum;
    endfunction

    function void check_field(string name, int frame, int seen, int wanted);
        if (seen != wanted)
            fail($sformatf("trailer of frame %0d: %s is %0d, expected %0d", frame, name, seen, wanted));
    endfunction

    // One transfer at the point port
    function void take_word(bit [63:0] word);
        trailer_t want;
        int merged;
        if (word[63:62] != 2'b10) begin
            fail($sformatf("%s where only trailers can come", record_text(word)));
            return;
        end
        trailers++;
        merged = int'(word[53:48]);
        if (next_trailer < 4 || merged > 0)
            progress(record_text(word));
        if (next_trailer + merged >= expected.size() - 1) begin
            fail($sformatf("%s covers frames that have not ended", record_text(word)));
            return;
        end

        want = expected[next_trailer];
        for (int k = 1; k <= merged; k++)
            want = merge(want, expected[next_trailer + k]);
        if (merged > 0) begin
            merged_trailers++;
            merge_first = next_trailer;
            merge_last = next_trailer + merged;
            merge_seen = want;
        end

        check_field("frame", want.frame, int'(word[61:54]), want.frame);
        check_field("merged", want.frame, merged, want.merged);
        check_field("skipped", want.frame, int'(word[47:38]), saturate(want.skipped, 1023));
        check_field("dropped", want.frame, int'(word[37:26]), saturate(want.dropped, 4095));
        check_field("stream_errors", want.frame, int'(word[25:20]), saturate(want.stream_errors, 63));
        check_field("rejected", want.frame, int'(word[19:14]), saturate(want.rejected, 63));
        check_field("overruns", want.frame, int'(word[13:8]), saturate(want.overruns, 63));
        check_field("reserved", want.frame, int'(word[7:2]), 0);
        check_field("bg_default", want.frame, int'(word[1]), int'(want.bg_default));
        check_field("disabled", want.frame, int'(word[0]), int'(want.disabled));
        next_trailer += merged + 1;
    endfunction

    task automatic run_trailer();
        camera_t     camera;
        bit [31:0]   entries[ROWS];
        scene        road;
        int          merge_a;
        int          merge_b;

        // Place every row far below the two-line frames, so that each frame
        // skips all 512 rows at their static check
        camera = camera_reset();
        camera.frame_lines = 2;
        camera.y_h = -60;
        camera.f_h = 35360;
        camera.f_x = 18432;
        camera.bg_default = 100;
        for (int i = 0; i < ROWS; i++)
            entries[i] = table_entry(depth_for_row(camera, 200.0 + 0.5 * real'(i)), 8);
        road = new(camera, 7);
        road.paint(256.0, 10.0, 0.0);

        // Reach frame 0's blanking with one-beat lines, then configure
        progress("frame 0, 1,080 one-beat lines, then camera and row-table packets");
        start_frame(1'b0, 1'b0);
        push_beat(1'b1, 1'b1, 32'd0);
        for (int line = 1; line < MAX_LINES; line++)
            push_beat(1'b0, 1'b1, 32'(line));
        count_errors(MAX_LINES);
        push_idle(8);
        push_words(camera_packet(camera));
        push_words(table_packet(entries, 0, 256));
        push_words(table_packet(entries, 256, 256));
        push_idle(16);
        wait_stream();

        // Saturate the frame's own count
        progress("frame 1, 60 packets with a bad check word and 10 pixel lines in blanking");
        push_short_frame(road, 1'b1);
        for (int k = 0; k < 60; k++)
            push_words(broken(camera_packet(camera)));
        for (int line = 2; line < 12; line++)
            push_line(road, 1, line, 1'b0);
        count_rejected(70);
        push_rows_settled();
        wait_stream();

        // Stay below the limit, with stored background levels now valid
        progress("frame 2, 50 packets with a bad check word");
        push_short_frame(road, 1'b0);
        push_rejected_thresholds(50);
        push_rows_settled();
        wait_stream();

        // Reach the limit exactly, the last packet a row-table packet that
        // clears table_complete so that later frames are disabled and short
        progress("frame 3, 62 threshold packets and a row-table packet, all with a bad check word");
        push_short_frame(road, 1'b0);
        push_rows_settled();
        push_rejected_thresholds(62);
        push_words(broken(table_packet(entries, 0, 4)));
        count_rejected(1);
        wait_stream();

        // Hold pt_ready low and fill the FIFO with trailers until one waits
        // and later ones merge into it. A merge adds two counts and saturates
        // on its own, apart from the frame's counter.
        progress($sformatf("pt_ready low, %0d frames of two one-beat lines", FILL_FRAMES));
        ready_level = 1'b0;
        for (int k = 0; k < FILL_FRAMES; k++)
            push_quick_frame(0);
        wait_stream();

        // Merge two counts whose sum passes the limit
        merge_a = expected.size();
        merge_b = merge_a + 1;
        progress($sformatf("frames %0d and %0d with 40 and 30 rejected packets while a trailer waits",
                           merge_a & 255, merge_b & 255));
        push_quick_frame(40);
        push_quick_frame(30);
        push_quick_frame(0);
        wait_stream();

        // Check that only frames 0 to 2 went out while pt_ready was high
        if (trailers != 3)
            fail($sformatf("%0d trailers transferred before pt_ready fell, expected 3", trailers));

        progress("pt_ready high, drain and close");
        ready_level = 1'b1;
        wait_cycles(400);
        push_quick_frame(0);
        start_frame(1'b0, 1'b0);
        push_beat(1'b1, 1'b0, 32'd0);
        wait_stream();
        wait_trailers(2000);

        if (merged_trailers != 1)
            fail($sformatf("%0d merged trailers, expected 1", merged_trailers));
        else if (!(merge_first < merge_a && merge_last >= merge_b))
            fail($sformatf("merged trailer covers frames %0d to %0d, not %0d and %0d after a waiting one",
                           merge_first & 255, merge_last & 255, merge_a & 255, merge_b & 255));
        else
            progress($sformatf("frames %0d to %0d merged into one trailer, whose rejected count must be %0d",
                               merge_first & 255, merge_last & 255, merge_seen.rejected));
    endtask

    task automatic wait_cycles(int count);
        repeat (count) @(posedge clk);
    endtask

    initial begin
        rst_n = 1'b0;
        pix_valid = 1'b0;
        pix_sof = 1'b0;
        pix_eol = 1'b0;
        pix_data = '0;
        pt_ready = 1'b0;
        cycle = 0;
        errors = 0;
        idle_left = 0;
        frame_cycles = 0;
        ready_level = 1'b1;
        port_checks = 0;
        offered = 0;
        offered_data = '0;
        next_trailer = 0;
        trailers = 0;
        merged_trailers = 0;
        merge_first = -1;
        merge_last = -1;

        // Reset for five edges, then wait past the two ignored beats
        repeat (5) @(posedge clk);
        #(period_ns * 0.5);
        rst_n = 1'b1;
        port_checks = 1;
        repeat (3) @(posedge clk);
        progress($sformatf("run starts, clock period %.3f ns", period_ns));

        run_trailer();

        wait_cycles(50);
        progress($sformatf("%0d trailers for %0d frames, %0d merged", trailers, expected.size() - 1, merged_trailers));
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

endmodule
