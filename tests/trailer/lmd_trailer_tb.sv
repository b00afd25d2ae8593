// Trailer merge and reset testbench

`timescale 1ns / 1ps

module lmd_trailer_tb;

    import lmd_model_pkg::*;
    import lmd_tb_pkg::*;

    localparam int READY_HIGH  = 0;
    localparam int READY_LOW   = 1;
    localparam int READY_PULSE = 2;

    // What the stream carries at the first edges after a release
    localparam int ACCESS_SOF_E1 = 0;
    localparam int ACCESS_SOF_E3 = 1;
    localparam int ACCESS_LATE   = 2;

    // Frame shape
    localparam int FRAME_LINES    = 6;
    localparam int LATE_ROWS      = 2;
    localparam int RECORD_ROWS    = 14;
    localparam int STRIPES        = 23;
    localparam int RECORD_WAIT    = 2200;
    localparam int REJECTED_BEATS = 5;

    // Clock
    real  period_ns;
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
    string         run_name;
    lmd_model      model;
    lmd_scoreboard board;
    int            errors;
    longint        cycle;
    realtime       last_edge;
    longint        cycle_limit;
    bit            scan_checked;

    // Stream queue: a beat per entry, or an idle run whose length is in the data bits
    typedef struct packed {
        bit        valid;
        bit        sof;
        bit        eol;
        bit [31:0] data;
    } beat_t;

    beat_t         stream[$];
    int            idle_left;

    // Reset tracking
    bit            release_pending;
    longint        accept_from;
    int            low_edges;
    bit            port_known;
    bit            quiet;

    // Point port
    int            ready_mode;
    bit            offered;
    bit [63:0]     offered_data;
    longint        transfers;
    int            reset_transfers;
    int            withdrawn;

    // Configuration shared by every frame
    camera_t       camera;
    threshold_t    threshold;
    bit [31:0]     entries[ROWS];
    span_picture   stripes;

    // Merge plan by frame and by group
    byte           plan_kind[$];
    int            plan_group[$];
    int            group_first[$];
    int            group_size[$];
    bit [1:0]      group_flags[$];
    string         group_text[$];

    function void fail(string text);
        errors++;
        if (errors <= 40)
            $display("BENCH ERROR [%s] cycle %0d: %s", run_name, cycle, text);
    endfunction

    function void progress(string text);
        $display("[%s] cycle %0d: %s", run_name, cycle, text);
    endfunction

    // Choose a text without padding it to the longer one
    function string pick(bit condition, string chosen, string other);
        return condition ? chosen : other;
    endfunction

    function void expect_true(bit condition, string text);
        if (!condition)
            fail($sformatf("run did not reach its case: %s", text));
    endfunction

    // Sample the ports as the design sees this edge, then drive the next cycle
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
        if (low_edges >= 4) begin
            port_known = 1;
            quiet = 1;
        end

        check_port();

        // Give the model the beat taken at this edge
        if (rst_n && cycle >= accept_from && pix_valid)
            model.beat(cycle, pix_sof, pix_eol, pix_data);
        if (!rst_n && low_edges == 3)
            board.reset_flush();
        if (quiet && rst_n && board.frames_open() > 0)
            quiet = 0;

        drive_stream();
        drive_ready();

        if (cycle > cycle_limit) begin
            $display("BENCH ERROR [%s] watchdog: %0d cycles without the run ending", run_name, cycle);
            $display("BENCH FAIL");
            $fatal(1, "lmd_trailer_tb: watchdog");
        end
    end

    // Every output bit that the specification fixes in this cycle
    function void check_port();
        if (scan_checked && scan_out !== 8'h00)
            fail($sformatf("scan_out is %b, the RTL ties it to 0", scan_out));
        if (!port_known) begin
            offered = 0;
            return;
        end

        if ($isunknown(pt_valid))
            fail("pt_valid is unknown");
        if (quiet && pt_valid !== 1'b0)
            fail($sformatf("pt_valid high with %016h %s, although reset lost every word and none is due yet",
                           pt_data, pick(low_edges >= 4, "more than three edges into reset", "after reset")));
        if (offered && pt_valid === 1'b0 && low_edges < 4)
            fail($sformatf("offered word %016h withdrawn before its transfer", offered_data));
        if (offered && pt_valid === 1'b1 && pt_data !== offered_data)
            fail($sformatf("offered word changed from %016h to %016h before its transfer", offered_data, pt_data));
        if (pt_valid === 1'b1 && $isunknown(pt_data))
            fail($sformatf("pt_data %016h is unknown while pt_valid is high", pt_data));

        // Transfer, also at the first three edges that sample rst_n low
        if (pt_valid === 1'b1 && pt_ready && low_edges <= 3) begin
            transfers++;
            if (low_edges > 0)
                reset_transfers++;
            board.transfer(cycle, pt_data);
        end
        if (offered && pt_valid === 1'b0 && low_edges == 4)
            withdrawn++;
        offered = pt_valid === 1'b1 && !pt_ready && low_edges <= 3;
        offered_data = pt_data;
    endfunction

    // Outputs change only at rising edges, also when rst_n falls between them
    always @(pt_valid or pt_data or scan_out) begin
        if (port_known && $realtime != last_edge)
            fail($sformatf("outputs changed at %0t between edges (last edge at %0t)", $realtime, last_edge));
    end

    task automatic drive_stream();
        beat_t item;
        while (idle_left == 0 && stream.size() > 0 && !stream[0].valid) begin
            item = stream.pop_front();
            idle_left = int'(item.data);
        end
        if (idle_left > 0 || stream.size() == 0) begin
            if (idle_left > 0)
                idle_left--;
            drive_idle();
            return;
        end
        item = stream.pop_front();
        pix_valid <= 1'b1;
        pix_sof <= item.sof;
        pix_eol <= item.eol;
        pix_data <= item.data;
    endtask

    // Put changing junk on the qualified stream signals while pix_valid is low
    task automatic drive_idle();
        bit [31:0] junk;
        junk = mix(int'(cycle), 11, 5);
        pix_valid <= 1'b0;
        pix_sof <= junk[3];
        pix_eol <= junk[4];
        pix_data <= junk;
    endtask

    task automatic drive_ready();
        case (ready_mode)
            READY_HIGH: pt_ready <= 1'b1;
            READY_PULSE: begin
                pt_ready <= 1'b1;
                ready_mode = READY_LOW;
            end
            default: pt_ready <= 1'b0;
        endcase
    endtask

    // Stream beats and idle runs
    function void push_beat(bit sof, bit eol, bit [31:0] data);
        stream.push_back('{valid: 1'b1, sof: sof, eol: eol, data: data});
    endfunction

    function void push_idle(int cycles);
        if (cycles > 0)
            stream.push_back('{valid: 1'b0, sof: 1'b0, eol: 1'b0, data: 32'(cycles)});
    endfunction

    function void push_words(word_queue_t words);
        foreach (words[i])
            push_beat(1'b0, i == words.size() - 1, words[i]);
    endfunction

    function void push_short_line(int line);
        push_beat(1'b0, 1'b1, stripes.beat(0, line, 0));
    endfunction

    function void push_full_line(int line);
        for (int b = 0; b < LINE_WORDS; b++)
            push_beat(1'b0, b == LINE_WORDS - 1, stripes.beat(0, line, b));
    endfunction

    // Single beats with pix_eol and no packet code, each rejected at its header
    function void push_rejected(int count);
        for (int i = 0; i < count; i++)
            push_beat(1'b0, 1'b1, 32'h0000_0C00 + i);
    endfunction

    // Row-table packet cut at its first payload beat, which clears table_complete
    function void push_cut_table();
        word_queue_t words;
        words = table_packet(entries, 0, 1);
        push_beat(1'b0, 1'b0, words[0]);
        push_beat(1'b0, 1'b1, words[1]);
    endfunction

    task automatic wait_cycles(int count);
        repeat (count) @(posedge clk);
    endtask

    task automatic wait_stream();
        while (stream.size() > 0 || idle_left > 0)
            @(posedge clk);
        repeat (3) @(posedge clk);
    endtask

    // Wait until the open frame's rows have ended and written their background words
    task automatic wait_rows_done();
        wait_stream();
        while (model.current != null && model.current.enabled && !model.in_lines
               && cycle <= model.current.rows_finished + 64)
            @(posedge clk);
    endtask

    task automatic wait_trailers(int limit);
        int waited;
        waited = 0;
        while (board.frames_open() > 0 && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        if (board.frames_open() > 0)
            fail($sformatf("%0d trailers still missing after %0d cycles", board.frames_open(), limit));
    endtask

    // Leave the edge behind, then stop 0.3 of a cycle after the given edge
    task automatic wait_after_edge(longint target);
        #(period_ns * 0.05);
        while (cycle < target) begin
            @(posedge clk);
            #(period_ns * 0.3);
        end
        if (cycle != target)
            fail($sformatf("edge %0d had passed when the bench came to act after it", target));
    endtask

    // Start a frame with pix_sof on a one-beat line 0 and wait until it is taken
    task automatic start_frame();
        push_beat(1'b1, 1'b1, stripes.beat(0, 0, 0));
        wait_stream();
    endtask

    // Let exactly one word cross the port, so that the waiting trailer takes the freed entry
    task automatic pulse_ready();
        longint transfers_before;
        wait_cycles(12);
        transfers_before = transfers;
        ready_mode = READY_PULSE;
        while (ready_mode == READY_PULSE)
            @(posedge clk);
        wait_cycles(64);
        if (transfers != transfers_before + 1)
            fail($sformatf("%0d words crossed the port while pt_ready was high for one cycle with the FIFO full",
                           transfers - transfers_before));
    endtask

    // Start a frame with its pix_sof at a known edge and pt_ready high at the given offset from that edge
    task automatic start_frame_with_pulse(int offset);
        longint sof_edge;
        longint pulse_edge;
        longint last;
        longint transfers_before;

        wait_stream();
        #(period_ns * 0.3);
        sof_edge = cycle + 12;
        pulse_edge = sof_edge + offset;
        last = (sof_edge > pulse_edge) ? sof_edge : pulse_edge;
        transfers_before = transfers;
        for (longint e = cycle; e <= last; e++) begin
            wait_after_edge(e);
            if (e == sof_edge - 2)
                push_beat(1'b1, 1'b1, stripes.beat(0, 0, 0));
            if (e == pulse_edge - 2)
                ready_mode = READY_PULSE;
        end
        wait_cycles(64);
        if (transfers != transfers_before + 1)
            fail($sformatf("%0d words crossed the port while pt_ready was high for one cycle with the FIFO full",
                           transfers - transfers_before));
    endtask

    // Index of the delivered trailer that covers the given frame, -1 if none
    function int trailer_covering(int number);
        foreach (board.delivered_trailers[k])
            foreach (board.delivered_trailers[k].frames[j])
                if (board.delivered_trailers[k].frames[j].number == number)
                    return k;
        return -1;
    endfunction

    // Configuration
    function automatic bit [31:0] entry_on_line(int line);
        return table_entry(depth_for_row(camera, real'(line) + 0.5), 4);
    endfunction

    function void configure();
        row_setup_t setup;
        int first;
        int from_column;
        int to_column;

        camera = camera_reset();
        camera.frame_lines = FRAME_LINES;
        camera.y_h = -60;
        camera.x_c = 960;
        camera.f_h = 35360;
        camera.f_x = 18432;
        camera.bg_default = 112;
        threshold = threshold_reset();

        // Rows 0 and 1 on source line 0, rows 2 to 15 on lines 4 and 5, the rest of depth 0
        foreach (entries[i])
            entries[i] = table_entry(0, 4);
        for (int i = 0; i < LATE_ROWS; i++)
            entries[i] = entry_on_line(0);
        for (int i = LATE_ROWS; i < LATE_ROWS + RECORD_ROWS; i++)
            entries[i] = entry_on_line(4);

        // Bright stripes four output columns wide on lines 4 and 5, one run each in every row on them
        stripes = new(211);
        setup = row_setup(entry_on_line(4), camera, 0, 0);
        for (int k = 0; k < STRIPES; k++) begin
            first = 20 + 20 * k;
            from_column = int'((setup.x0 + longint'(first) * setup.step) >>> 12);
            to_column = int'((setup.x0 + longint'(first + 3) * setup.step) >>> 12) + 1;
            stripes.span(4, from_column, to_column, 240);
            stripes.span(5, from_column, to_column, 240);
        end
    endfunction

    // Reset and release
    task automatic drop_reset(bit ready_in_reset);
        rst_n = 1'b0;
        model.reset(cycle);
        accept_from = NEVER;
        low_edges = 0;
        stream.delete();
        idle_left = 0;
        ready_mode = ready_in_reset ? READY_HIGH : READY_LOW;
        pt_ready = ready_in_reset;
    endtask

    // Release rst_n half a cycle after an edge, with pt_ready high from E1 and the given stream access
    task automatic release_reset(int access);
        @(posedge clk);
        #(period_ns * 0.5);
        rst_n = 1'b1;
        release_pending = 1;
        ready_mode = READY_HIGH;
        pt_ready = 1'b1;
        case (access)
            ACCESS_SOF_E1: begin
                pix_valid = 1'b1;
                pix_sof = 1'b1;
                pix_eol = 1'b0;
                pix_data = 32'h0E10_0001;
                push_beat(1'b1, 1'b0, 32'h0E20_0002);
                push_beat(1'b1, 1'b1, stripes.beat(0, 0, 0));
            end
            ACCESS_SOF_E3: begin
                pix_valid = 1'b0;
                push_idle(1);
                push_beat(1'b1, 1'b1, stripes.beat(0, 0, 0));
            end
            default: begin
                pix_valid = 1'b1;
                pix_sof = 1'b0;
                pix_eol = 1'b1;
                pix_data = 32'h0E10_0001;
                for (int i = 2; i <= 4; i++)
                    push_beat(1'b0, 1'b1, 32'h0E00_0000 + i);
                push_beat(1'b1, 1'b1, stripes.beat(0, 0, 0));
            end
        endcase
    endtask

    // Frame 0 ends after one short line, frame 1 carries the configuration in its blanking
    task automatic bootstrap();
        int trailers_before;
        bit [63:0] expected;

        trailers_before = board.delivered_trailers.size();
        wait_stream();
        push_idle(20);
        push_beat(1'b1, 1'b1, 32'd0);
        for (int line = 1; line < MAX_LINES; line++)
            push_beat(1'b0, 1'b1, 32'(line));
        push_idle(6);
        push_words(camera_packet(camera));
        push_idle(3);
        push_words(threshold_packet(threshold));
        push_idle(4);
        push_words(table_packet(entries, 0, ROWS));
        push_idle(16);
        wait_stream();
        wait_trailers(2000);

        // Frame 0 after reset: disabled, two stream errors, nothing else
        expected = make_trailer('{frame: 0, merged: 0, skipped: 0, dropped: 0, stream_errors: 2,
                                  rejected: 0, overruns: 0, bg_default: 0, disabled: 1});
        if (board.delivered_trailers.size() <= trailers_before)
            fail("no trailer of frame 0 after the release");
        else if (board.delivered_trailers[trailers_before].word != expected)
            fail($sformatf("first trailer after the release is %s, the specification gives %s",
                           record_text(board.delivered_trailers[trailers_before].word), record_text(expected)));
        else
            progress($sformatf("first trailer after the release: %s", record_text(expected)));
    endtask

    // Lines of the frame after its pix_sof, by kind:
    //   R  rows 2 to 15 give records from full lines 4 and 5, rows 0 and 1 are late
    //   P  as R, with rejected packets in its blanking
    //   S  nothing after line 0, so row 0 waits and the next pix_sof abandons every row
    //   L  row 0 goes and line 4 cuts it, so the frame leaves bg_valid as it was
    //   C  one-beat lines, rows 0 and 1 late, every row ends, so bg_valid is set
    //   D  disabled, one-beat lines
    task automatic frame_rest(byte kind, byte next_kind);
        case (kind)
            "R", "P": begin
                for (int line = 1; line < 4; line++)
                    push_short_line(line);
                push_full_line(4);
                push_full_line(5);
                if (kind == "P")
                    push_rejected(REJECTED_BEATS);
                wait_stream();
                wait_cycles(RECORD_WAIT);
            end
            "S": begin
                push_idle(250);
                wait_stream();
            end
            "L": begin
                // Start line 3 after row 0 goes, so that the row is not late, and line 4 during its fetches
                push_short_line(1);
                push_short_line(2);
                push_idle(57);
                push_short_line(3);
                push_idle(39);
                push_short_line(4);
                push_short_line(5);
                wait_rows_done();
            end
            "C": begin
                for (int line = 1; line < FRAME_LINES; line++)
                    push_short_line(line);
                wait_rows_done();
            end
            default: begin
                for (int line = 1; line < FRAME_LINES; line++)
                    push_short_line(line);
                push_idle(150);
                wait_stream();
            end
        endcase

        // Change table_complete for the next frame in this frame's blanking
        if (kind == "D" && next_kind != "D") begin
            push_words(table_packet(entries, 0, ROWS));
            push_idle(20);
        end else if (kind != "D" && next_kind == "D") begin
            if (kind != "L" && kind != "C")
                $fatal(1, "lmd_trailer_tb: a %c frame cannot precede a disabled one", kind);
            push_cut_table();
            push_idle(20);
        end
        wait_stream();
    endtask

    // Merge plan
    function void add_group(string kinds);
        byte kind;
        int size;
        group_first.push_back(0);
        group_text.push_back(kinds);
        group_flags.push_back(2'b00);
        size = 0;
        for (int k = 0; k < kinds.len(); k++) begin
            kind = kinds[k];
            if (kind == " ")
                continue;
            plan_kind.push_back(kind);
            plan_group.push_back(group_first.size() - 1);
            size++;
        end
        group_size.push_back(size);
    endfunction

    // Trailers merged behind a full FIFO, whose frames differ in the disabled and bg_default flags
    task automatic run_merge();
        int fill;
        int number;
        int group;
        byte next_kind;
        bit [1:0] flags;
        bit bg_expected;
        port_trailer trailer;
        bit [1:0] model_flags;
        int cut_rows;
        int sweep_first;
        int together;
        int apart;
        int ending;
        int waiting;

        // Before bg_valid is set
        add_group("S S");
        add_group("L D");
        add_group("D D");
        add_group("D S");
        add_group("L D L");
        add_group("D L D");
        add_group("D D S S S S");

        // The first frame sets bg_valid, the later ones read it
        add_group("C S");
        add_group("L D");
        add_group("D S");
        add_group("S S S");
        add_group("S L D D");

        release_reset(ACCESS_SOF_E3);
        progress("power-on release, frame 0 starts at E3, configuration in frame 1");
        bootstrap();

        // Fill the FIFO with records of frame 2 behind pt_ready held low
        fill = 2;
        progress($sformatf("frame %0d fills the FIFO behind pt_ready held low", fill));
        start_frame();
        wait_trailers(2000);
        ready_mode = READY_LOW;
        frame_rest("R", plan_kind[0]);

        bg_expected = 0;
        for (int f = 0; f < plan_kind.size(); f++) begin
            number = fill + 1 + f;
            group = plan_group[f];
            next_kind = (f + 1 < plan_kind.size()) ? plan_kind[f + 1] : "S";
            start_frame();
            expect_true(model.frame_number == number && model.current.enabled == (plan_kind[f] != "D"),
                        $sformatf("frame %0d starts %s", number, pick(plan_kind[f] == "D", "disabled", "enabled")));
            expect_true(model.bg_valid == bg_expected,
                        $sformatf("bg_valid is %0d at the start of frame %0d", bg_expected, number));

            // The previous group's trailer takes the entry that one transfer frees
            if (f == 0 || plan_group[f - 1] != group) begin
                group_first[group] = number;
                progress($sformatf("frames %0d to %0d (%s) merge into one waiting trailer",
                                   number, number + group_size[group] - 1, group_text[group]));
                if (group > 0)
                    pulse_ready();
            end

            flags = (plan_kind[f] == "D") ? 2'b01 : (bg_expected ? 2'b00 : 2'b10);
            group_flags[group] |= flags;
            frame_rest(plan_kind[f], next_kind);
            if (plan_kind[f] == "C")
                bg_expected = 1;
        end

        // Write the last group, then let a new trailer meet the waiting one as that is written
        start_frame();
        pulse_ready();
        frame_rest("S", "S");
        sweep_first = model.frame_number;
        progress($sformatf("frames %0d on: pt_ready pulses 8 cycles before to 8 cycles after each second pix_sof",
                           sweep_first));
        start_frame();
        frame_rest("S", "S");
        for (int offset = -8; offset <= 8; offset++) begin
            start_frame_with_pulse(offset);
            frame_rest("S", "S");
            start_frame();
            frame_rest("S", "S");
        end

        // Drain the FIFO
        start_frame();
        frame_rest("S", "S");
        progress("pt_ready high, the FIFO drains");
        ready_mode = READY_HIGH;
        wait_cycles(400);
        start_frame();
        wait_trailers(20000);

        // The fill frame's trailer took the last entry, so the FIFO was full
        trailer = board.trailer_from(fill);
        if (trailer == null)
            fail($sformatf("no trailer of frame %0d", fill));
        else begin
            expect_true(trailer.frames.size() == 1 && trailer.word[37:26] > 0,
                        $sformatf("frame %0d fills the FIFO, drops records and is written alone", fill));
            progress($sformatf("fill frame: %0d records delivered, %s", trailer.seen, record_text(trailer.word)));
        end

        // Each group's trailer covers its frames and carries the OR of their flags
        foreach (group_first[g]) begin
            trailer = board.trailer_from(group_first[g]);
            if (trailer == null) begin
                fail($sformatf("no trailer starts with frame %0d (%s)", group_first[g], group_text[g]));
                continue;
            end
            model_flags = 2'b00;
            cut_rows = 0;
            foreach (trailer.frames[j]) begin
                model_flags[0] |= !trailer.frames[j].enabled;
                model_flags[1] |= trailer.frames[j].bg_default;
                if (plan_kind[group_first[g] - fill - 1 + j] == "L" && trailer.frames[j].rows[0] != null
                    && (trailer.frames[j].rows[0].outcomes & OUT_CUT))
                    cut_rows++;
            end
            expect_true(model_flags == group_flags[g],
                        $sformatf("the model gives flags %b to frames %0d on (%s), the plan %b",
                                  model_flags, group_first[g], group_text[g], group_flags[g]));
            for (int k = 0; k < group_text[g].len(); k++)
                if (group_text[g][k] == "L")
                    cut_rows--;
            expect_true(cut_rows == 0, $sformatf("line 4 cuts row 0 in every L frame of (%s)", group_text[g]));
            if (trailer.frames.size() != group_size[g])
                fail($sformatf("trailer of frame %0d covers %0d frames, the FIFO was full for %0d (%s)",
                               group_first[g], trailer.frames.size(), group_size[g], group_text[g]));
            else if (trailer.word[1:0] != group_flags[g])
                fail($sformatf("trailer of frames %0d to %0d (%s) has bg_default %0d and disabled %0d, the OR of its frames is %0d and %0d",
                               group_first[g], group_first[g] + group_size[g] - 1, group_text[g],
                               trailer.word[1], trailer.word[0], group_flags[g][1], group_flags[g][0]));
            else
                progress($sformatf("frames %0d to %0d (%s): merged %0d, bg_default %0d, disabled %0d",
                                   group_first[g], group_first[g] + group_size[g] - 1, group_text[g],
                                   trailer.word[53:48], trailer.word[1], trailer.word[0]));
        end

        // At each pulsed pix_sof the ending frame's trailer either merged into the waiting one or came after it
        together = 0;
        apart = 0;
        for (int k = 0; k <= 16; k++) begin
            ending = sweep_first + 1 + 2 * k;
            waiting = trailer_covering(ending - 1);
            if (waiting < 0 || trailer_covering(ending) < 0)
                fail($sformatf("frames %0d and %0d are not both in a delivered trailer", ending - 1, ending));
            else if (waiting == trailer_covering(ending))
                together++;
            else
                apart++;
        end
        progress($sformatf("pulse sweep: the ending frame's trailer merged %0d times and came after the waiting one %0d times",
                           together, apart));
        expect_true(together > 0 && apart > 0, "the pulse sweep gives both outcomes");
    endtask

    // Start of a session: records with pt_ready high, in the cycles that the row schedule gives
    task automatic session_records();
        int trailers_before;
        int records_before;
        bit found;

        trailers_before = board.delivered_trailers.size();
        records_before = board.records;
        start_frame();
        frame_rest("R", "R");
        start_frame();
        wait_trailers(2000);

        // Frame 2 is enabled, and reset has cleared bg_valid
        found = 0;
        for (int k = trailers_before; k < board.delivered_trailers.size(); k++)
            if (board.delivered_trailers[k].word[61:54] == 2) begin
                found = 1;
                if (board.delivered_trailers[k].word[53:48] != 0 || board.delivered_trailers[k].word[7:0] != 8'b0000_0010)
                    fail($sformatf("frame 2 after reset gives %s, expected merged 0, bg_default 1 and disabled 0",
                                   record_text(board.delivered_trailers[k].word)));
            end
        expect_true(found, "trailer of frame 2 after the release");
        expect_true(board.records > records_before + 200, "records of frame 2 reach the port");
        progress($sformatf("frame 2: %0d records at the cycles that the row schedule gives", board.records - records_before));
    endtask

    // A trailer waits behind a full FIFO, and rst_n falls at the given edge after a pix_sof
    task automatic reset_case(string title, int fall_after, bit at_merge, bit ready_in_reset, int access,
                              bit complete_first);
        longint sof_edge;
        int transfers_before;
        int withdrawn_before;

        progress($sformatf("case: %s", title));
        session_records();

        // A complete frame with pt_ready high sets bg_valid before the reset
        if (complete_first) begin
            frame_rest("C", "R");
            start_frame();
            wait_trailers(2000);
            expect_true(model.bg_valid, "bg_valid set before the reset");
        end

        // Fill the FIFO, then a frame whose trailer waits
        ready_mode = READY_LOW;
        frame_rest("R", "R");
        start_frame();
        frame_rest("P", "S");

        // A short frame whose trailer merges into the waiting one
        if (at_merge) begin
            start_frame();
            frame_rest("S", "S");
        end

        // Place rst_n against the pix_sof that makes a trailer wait or merge
        #(period_ns * 0.3);
        sof_edge = cycle + 2;
        push_beat(1'b1, 1'b1, stripes.beat(0, 0, 0));
        wait_after_edge(sof_edge + fall_after);
        transfers_before = transfers;
        withdrawn_before = withdrawn;
        progress($sformatf("rst_n falls 0.3 of a cycle after edge %0d, the pix_sof is at edge %0d, pt_ready %s",
                           cycle, sof_edge, pick(ready_in_reset, "high", "low")));
        drop_reset(ready_in_reset);
        repeat (6) @(posedge clk);
        if (ready_in_reset)
            expect_true(transfers > transfers_before, "words transferred in the first edges of reset");
        progress($sformatf("%0d words transferred and %0d withdrawn in reset", transfers - transfers_before,
                           withdrawn - withdrawn_before));

        release_reset(access);
        bootstrap();
    endtask

    // Waiting trailers at reset, with merges in flight, and the first frames after the release
    task automatic run_reset();
        board.expect_no_drops = 1;
        board.check_timing = 1;

        release_reset(ACCESS_SOF_E3);
        progress("power-on release, frame 0 starts at E3, configuration in frame 1");
        bootstrap();

        reset_case("trailer waiting with one merge, pix_sof at E1 and E2 after the release", 300, 1, 0, ACCESS_SOF_E1, 0);
        reset_case("the same with bg_valid set and pt_ready high in reset", 300, 1, 1, ACCESS_SOF_E3, 1);
        reset_case("rst_n falls before the merging pix_sof, beats before pix_sof after the release", -1, 1, 0, ACCESS_LATE, 0);
        reset_case("rst_n falls in the cycle of the merging pix_sof", 0, 1, 0, ACCESS_SOF_E1, 0);
        reset_case("rst_n falls one cycle after the merging pix_sof", 1, 1, 1, ACCESS_SOF_E3, 0);
        reset_case("rst_n falls two cycles after the merging pix_sof", 2, 1, 0, ACCESS_LATE, 0);
        reset_case("rst_n falls three cycles after the merging pix_sof", 3, 1, 0, ACCESS_SOF_E3, 0);
        reset_case("rst_n falls four cycles after the merging pix_sof", 4, 1, 1, ACCESS_SOF_E1, 0);
        reset_case("rst_n falls one cycle after the pix_sof that makes a trailer wait", 1, 0, 0, ACCESS_SOF_E3, 0);

        progress("last session: records, then the last frame closes");
        session_records();
        expect_true(withdrawn > 0, "an offered word withdrawn by reset");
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
        accept_from = NEVER;
        release_pending = 0;
        low_edges = 0;
        port_known = 0;
        quiet = 0;
        ready_mode = READY_LOW;
        offered = 0;
        offered_data = '0;
        transfers = 0;
        reset_transfers = 0;
        withdrawn = 0;
        last_edge = 0.0;
        cycle_limit = 600_000;
        scan_checked = !$test$plusargs("netlist");

        if (!$value$plusargs("test=%s", run_name))
            run_name = "merge";
        model = new();
        board = new(model, run_name);
        configure();

        // Power-on reset of five edges
        repeat (4) @(posedge clk);
        progress($sformatf("run starts, clock period %.3f ns", period_ns));

        case (run_name)
            "merge": run_merge();
            "reset": run_reset();
            default: fail($sformatf("unknown run %s", run_name));
        endcase

        wait_cycles(50);
        errors += board.errors;
        progress($sformatf("%0d records, %0d trailers (%0d merged), %0d dropped, %0d frames (%0d enabled), %0d words in reset",
                           board.records, board.trailers, board.merged_trailers, board.dropped_total,
                           board.frames_closed, board.frames_enabled, reset_transfers));
        if (errors == 0) begin
            $display("BENCH PASS");
            $finish;
        end else begin
            $display("BENCH FAIL");
            $fatal(1, "lmd_trailer_tb: %0d errors", errors);
        end
    end

endmodule
