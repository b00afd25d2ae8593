// Lane-marking detector reference model

package lmd_model_pkg;

    localparam int LINE_WORDS   = 480;
    localparam int SOURCE_WIDTH = 1920;
    localparam int COLUMNS      = 512;
    localparam int ROWS         = 512;
    localparam int SEGMENTS     = 8;
    localparam int MAX_LINES    = 1080;

    localparam bit [7:0]  PACKET_CODE = 8'hA5;
    localparam bit [31:0] CHECK_SEED  = 32'h5A5A_5A5A;

    localparam int TYPE_CAMERA    = 1;
    localparam int TYPE_THRESHOLD = 2;
    localparam int TYPE_TABLE     = 3;

    localparam int MODE_SHARED = 0;
    localparam int MODE_PAIR   = 1;
    localparam int MODE_SINGLE = 2;

    localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

    // Schedule bounds in cycles
    localparam int GO_AFTER_LINE_MIN = 1;
    localparam int GO_AFTER_LINE_MAX = 40;
    localparam int SKIP_SETUP_MAX    = 32;
    localparam int WRITE_BACK_MAX    = 160;
    localparam int STOP_MAX          = 32;

    // Row outcomes
    localparam int OUT_PROCESS = 1;
    localparam int OUT_CANCEL  = 2;
    localparam int OUT_CUT     = 4;
    localparam int OUT_LATE    = 8;
    localparam int OUT_SKIP    = 16;
    localparam int OUT_ABANDON = 32;

    // Reasons for a skip known before timing
    localparam int SKIP_NONE     = 0;
    localparam int SKIP_ENTRY    = 1;
    localparam int SKIP_STEP     = 2;
    localparam int SKIP_ABOVE    = 3;
    localparam int SKIP_BELOW    = 4;
    localparam int SKIP_BACKWARD = 5;

    typedef bit [31:0] line_words_t [LINE_WORDS];

    typedef struct {
        int frame_lines;
        int y_h;
        int x_c;
        int f_h;
        int f_x;
        int bg_default;
    } camera_t;

    typedef struct {
        int t_c;
        int t_b;
        int run_min;
        int run_max;
    } threshold_t;

    typedef struct {
        int     skip_reason;
        longint s16;
        int     y;
        int     fy;
        longint x0;
        longint step;
        int     mode;
        int     width;
        int     fetch_cycles;
        longint reciprocal;
    } row_setup_t;

    typedef struct {
        int frame;
        int merged;
        int skipped;
        int dropped;
        int stream_errors;
        int rejected;
        int overruns;
        bit bg_default;
        bit disabled;
    } trailer_t;

    function automatic camera_t camera_reset();
        camera_t camera;
        camera.frame_lines = 1080;
        camera.y_h         = 0;
        camera.x_c         = 960;
        camera.f_h         = 0;
        camera.f_x         = 0;
        camera.bg_default  = 128;
        return camera;
    endfunction

    function automatic threshold_t threshold_reset();
        threshold_t threshold;
        threshold.t_c     = 16;
        threshold.t_b     = 8;
        threshold.run_min = 1;
        threshold.run_max = 0;
        return threshold;
    endfunction

    function automatic int saturate(longint value, int limit);
        if (value > limit)
            return limit;
        return int'(value);
    endfunction

    // Record and trailer formats
    function automatic bit [63:0] make_record(int frame, int row, int first, int last, longint peak);
        bit [63:0] record;
        record        = '0;
        record[63:62] = 2'b01;
        record[61:54] = frame[7:0];
        record[53:45] = row[8:0];
        record[44:36] = first[8:0];
        record[35:27] = last[8:0];
        record[15:0]  = (peak > 65535) ? 16'hFFFF : 16'(peak);
        return record;
    endfunction

    function automatic bit [63:0] make_trailer(trailer_t trailer);
        bit [63:0] word;
        word        = '0;
        word[63:62] = 2'b10;
        word[61:54] = trailer.frame[7:0];
        word[53:48] = 6'(saturate(trailer.merged, 63));
        word[47:38] = 10'(saturate(trailer.skipped, 1023));
        word[37:26] = 12'(saturate(trailer.dropped, 4095));
        word[25:20] = 6'(saturate(trailer.stream_errors, 63));
        word[19:14] = 6'(saturate(trailer.rejected, 63));
        word[13:8]  = 6'(saturate(trailer.overruns, 63));
        word[1]     = trailer.bg_default;
        word[0]     = trailer.disabled;
        return word;
    endfunction

    function automatic string record_text(bit [63:0] word);
        if (word[63:62] == 2'b01)
            return $sformatf("record frame %0d row %0d columns %0d-%0d peak %0d",
                             word[61:54], word[53:45], word[44:36], word[35:27], word[15:0]);
        if (word[63:62] == 2'b10)
            return $sformatf("trailer frame %0d merged %0d skipped %0d dropped %0d errors %0d rejected %0d overruns %0d bg_default %0d disabled %0d",
                             word[61:54], word[53:48], word[47:38], word[37:26], word[25:20],
                             word[19:14], word[13:8], word[1], word[0]);
        return $sformatf("word %016h of unknown type", word);
    endfunction

    // Reciprocal seed, round(2^17 / (1 + (k + 0.5) / 16))
    function automatic longint reciprocal_seed(int k);
        longint divisor;
        divisor = 33 + 2 * k;
        return ((longint'(1) << 23) + divisor) / (2 * divisor);
    endfunction

    // Two Newton steps on the normalized depth
    function automatic longint reciprocal(longint mantissa);
        longint r;
        longint t;
        longint e;
        r = reciprocal_seed(int'((mantissa >> 11) & 15));
        for (int step = 0; step < 2; step++) begin
            t = ((mantissa * r) >> 15) & ((longint'(1) << 19) - 1);
            e = (longint'(1) << 18) - t;
            if (e < 0)
                e = 0;
            if (e > (longint'(1) << 18) - 1)
                e = (longint'(1) << 18) - 1;
            r = (r * e) >> 17;
            if (r > (longint'(1) << 18) - 1)
                r = (longint'(1) << 18) - 1;
        end
        return r;
    endfunction

    function automatic row_setup_t row_setup(bit [31:0] entry, camera_t camera,
                                             bit have_previous, longint previous_s16);
        row_setup_t setup;
        longint depth;
        longint mantissa;
        longint position;
        longint lateral;
        int lead;

        setup = '{default: 0};
        depth = longint'(entry[15:0]);
        setup.width = int'(entry[20:16]);
        if (depth == 0 || setup.width < 2 || setup.width > 16) begin
            setup.skip_reason = SKIP_ENTRY;
            return setup;
        end

        // Normalize and invert
        lead = 0;
        for (int bit_index = 0; bit_index < 16; bit_index++)
            if (depth[bit_index])
                lead = bit_index;
        mantissa = (depth << (15 - lead)) & 16'hFFFF;
        setup.reciprocal = reciprocal(mantissa);

        // Source row in sixteenths
        position = longint'(camera.f_h) * setup.reciprocal;
        setup.s16 = longint'(camera.y_h) * 16 + (position >> (9 + lead));
        setup.y = int'(setup.s16 >>> 4);
        setup.fy = int'(setup.s16 & 15);

        // Step and start column in 1/4096 source columns
        lateral = longint'(camera.f_x) * setup.reciprocal;
        setup.step = lateral >> (5 + lead);
        setup.x0 = longint'(camera.x_c) * 4096 - 256 * setup.step;

        if (setup.step <= 14336) begin
            setup.mode = MODE_SHARED;
            setup.fetch_cycles = 128;
        end else if (setup.step <= 40960) begin
            setup.mode = MODE_PAIR;
            setup.fetch_cycles = 256;
        end else begin
            setup.mode = MODE_SINGLE;
            setup.fetch_cycles = 512;
        end

        // Checks that do not depend on time
        if (setup.step >= 65536)
            setup.skip_reason = SKIP_STEP;
        else if (setup.s16 < 0)
            setup.skip_reason = SKIP_ABOVE;
        else if (setup.y + 1 > camera.frame_lines - 1)
            setup.skip_reason = SKIP_BELOW;
        else if (have_previous && setup.s16 < previous_s16)
            setup.skip_reason = SKIP_BACKWARD;
        return setup;
    endfunction

    // Resampled row with its validity
    class resampled_row;
        int pixel[COLUMNS];
        bit known;
    endclass

    // Record list of one row under one background candidate. The sent lists
    // leave out the extraction queue's drops, from a start with the queue empty
    // (0) or with one entry still held (1).
    class record_list;
        bit [63:0] words[$];
        bit [63:0] sent[2][$];
        bit        held_after[2];
    endclass

    // Expected output of one row
    class row_expect;
        int row;
        int source_row;
        int mode;
        int outcomes;
        bit unchecked;
        bit queue_start[2];
        record_list alternatives[$];

        function bit may_be_full();
            return (outcomes & OUT_PROCESS) != 0;
        endfunction

        function bit may_be_prefix();
            return (outcomes & (OUT_CANCEL | OUT_CUT)) != 0;
        endfunction

        function bit may_be_empty();
            return (outcomes & ~OUT_PROCESS) != 0;
        endfunction

        function int min_records();
            int result;
            if (unchecked || may_be_empty())
                return 0;
            result = 1 << 30;
            foreach (alternatives[a])
                if (alternatives[a].words.size() < result)
                    result = alternatives[a].words.size();
            return (alternatives.size() == 0) ? 0 : result;
        endfunction

        function int max_records();
            int result;
            if (unchecked)
                return 1 << 20;
            result = 0;
            if (outcomes & (OUT_PROCESS | OUT_CANCEL | OUT_CUT))
                foreach (alternatives[a])
                    if (alternatives[a].words.size() > result)
                        result = alternatives[a].words.size();
            return result;
        endfunction

        // Most records that the extraction queue can drop in this row
        function int queue_drops_max();
            int result;
            if (unchecked)
                return (mode == MODE_SHARED) ? COLUMNS / 4 : 0;
            result = 0;
            foreach (alternatives[a])
                for (int start = 0; start < 2; start++)
                    if (queue_start[start] && alternatives[a].words.size() - alternatives[a].sent[start].size() > result)
                        result = alternatives[a].words.size() - alternatives[a].sent[start].size();
            return result;
        endfunction

        // Whether the queue may hold the given number of entries after the row's last group
        function bit may_hold_after(bit held);
            if (unchecked || alternatives.size() == 0)
                return 1;
            foreach (alternatives[a])
                for (int start = 0; start < 2; start++)
                    if (queue_start[start] && alternatives[a].held_after[start] == held)
                        return 1;
            return 0;
        endfunction
    endclass

    // Expected output of one frame
    class frame_expect;
        int  number;
        bit  has_trailer;
        bit  enabled;
        bit  bg_default;
        int  stream_errors;
        int  rejected;
        int  skipped_min;
        int  skipped_max;
        int  overruns_min;
        int  overruns_max;
        row_expect rows[ROWS];

        function int min_records();
            int total;
            total = 0;
            foreach (rows[i])
                if (rows[i] != null)
                    total += rows[i].min_records();
            return total;
        endfunction

        function int max_records();
            int total;
            total = 0;
            foreach (rows[i])
                if (rows[i] != null)
                    total += rows[i].max_records();
            return total;
        endfunction

        function int queue_drops_max();
            int total;
            total = 0;
            foreach (rows[i])
                if (rows[i] != null && (rows[i].outcomes & (OUT_PROCESS | OUT_CANCEL | OUT_CUT)))
                    total += rows[i].queue_drops_max();
            return total;
        endfunction
    endclass

    // State of one frame while its beats arrive
    class frame_state;
        int         number;
        bit         enabled;
        camera_t    camera;
        threshold_t threshold;
        bit [31:0]  table_words[ROWS];
        bit         table_known[ROWS];
        bit         bg_valid;
        longint     sof_cycle;
        longint     line_start[];
        longint     line_done[];
        line_words_t line_data[int];
        bit [LINE_WORDS-1:0] line_known[int];
        int         stream_errors;
        int         rejected;
        longint     rows_done_min;
        longint     rows_done_max;
        longint     rows_finished_max;

        function new(int lines);
            line_start = new[lines + 4];
            line_done = new[lines + 4];
            foreach (line_start[i]) begin
                line_start[i] = NEVER;
                line_done[i] = NEVER;
            end
            rows_done_min = NEVER;
            rows_done_max = NEVER;
            rows_finished_max = NEVER;
        endfunction
    endclass

    // Bilinear resampling of one row
    function automatic int source_pixel(ref line_words_t words, input bit [LINE_WORDS-1:0] known,
                                        input longint column, ref bit valid);
        bit [31:0] word;
        if (column < 0 || column > SOURCE_WIDTH - 1)
            return 0;
        if (!known[column >> 2])
            valid = 0;
        word = words[column >> 2];
        return int'((word >> (8 * (column & 3))) & 8'hFF);
    endfunction

    function automatic resampled_row resample(row_setup_t setup,
                                              input line_words_t upper, input bit [LINE_WORDS-1:0] upper_known,
                                              input line_words_t lower, input bit [LINE_WORDS-1:0] lower_known);
        resampled_row result;
        longint position;
        longint column;
        int fx;
        int a, b, c, d;
        int h0, h1;
        bit valid;

        result = new();
        valid = 1;
        for (int index = 0; index < COLUMNS; index++) begin
            position = setup.x0 + longint'(index) * setup.step;
            column = position >>> 12;
            fx = int'((position >> 8) & 15);
            a = source_pixel(upper, upper_known, column, valid);
            b = source_pixel(upper, upper_known, column + 1, valid);
            c = source_pixel(lower, lower_known, column, valid);
            d = source_pixel(lower, lower_known, column + 1, valid);
            h0 = a * (16 - fx) + b * fx;
            h1 = c * (16 - fx) + d * fx;
            result.pixel[index] = (h0 * (16 - setup.fy) + h1 * setup.fy + 128) >> 8;
        end
        result.known = valid;
        return result;
    endfunction

    // Background word written for a processed row
    function automatic bit [63:0] background_word(resampled_row row);
        bit [63:0] word;
        int total;
        word = '0;
        for (int segment = 0; segment < SEGMENTS; segment++) begin
            total = 0;
            for (int index = 0; index < 64; index++)
                total += row.pixel[64 * segment + index];
            word[8 * segment +: 8] = 8'(total >> 6);
        end
        return word;
    endfunction

    function automatic bit [63:0] default_word(int level);
        bit [63:0] word;
        for (int segment = 0; segment < SEGMENTS; segment++)
            word[8 * segment +: 8] = level[7:0];
        return word;
    endfunction

    // Ridge filter, threshold and run extraction of one row
    function automatic record_list extract(resampled_row row, int width, bit [63:0] levels,
                                           threshold_t threshold, int frame, int row_index);
        record_list result;
        longint prefix[COLUMNS + 1];
        int half;
        int left;
        longint centre;
        longint response;
        bit marked[COLUMNS + 1];
        longint peak[COLUMNS];
        int run_min;
        int run_start;
        longint run_peak;
        int length;
        int level;

        result = new();
        prefix[0] = 0;
        for (int index = 0; index < COLUMNS; index++)
            prefix[index + 1] = prefix[index] + row.pixel[index];

        half = width >> 1;
        for (int c = 0; c < COLUMNS; c++) begin
            marked[c] = 0;
            peak[c] = 0;
            left = c - half;
            if (left - width < 0 || left + 2 * width - 1 > COLUMNS - 1)
                continue;
            centre = prefix[left + width] - prefix[left];
            response = 2 * centre
                       - (prefix[left] - prefix[left - width])
                       - (prefix[left + 2 * width] - prefix[left + width]);
            level = int'((levels >> (8 * (c >> 6))) & 8'hFF);
            if (response > 2 * width * threshold.t_c && centre > width * (level + threshold.t_b)) begin
                marked[c] = 1;
                peak[c] = response;
            end
        end
        marked[COLUMNS] = 0;

        // Runs within the row
        run_min = (threshold.run_min == 0) ? 1 : threshold.run_min;
        run_start = -1;
        run_peak = 0;
        for (int c = 0; c <= COLUMNS; c++) begin
            if (marked[c]) begin
                if (run_start < 0) begin
                    run_start = c;
                    run_peak = 0;
                end
                if (peak[c] > run_peak)
                    run_peak = peak[c];
            end else if (run_start >= 0) begin
                length = c - run_start;
                if (length >= run_min && (threshold.run_max == 0 || length <= threshold.run_max))
                    result.words.push_back(make_record(frame, row_index, run_start, c - 1, run_peak));
                run_start = -1;
            end
        end
        return result;
    endfunction

    // Extraction queue of two entries, one record leaving each cycle. Groups are
    // handled in consecutive cycles in shared mode and every second or fourth
    // cycle otherwise, the row's last group one cycle after the one before it.
    function automatic void pass_queue(record_list list, int mode);
        int ends[COLUMNS / 4];
        int spacing;
        int entries;
        int held;
        int index;
        int group;

        foreach (ends[g])
            ends[g] = 0;
        foreach (list.words[k])
            ends[int'(list.words[k][35:27]) >> 2]++;
        spacing = (mode == MODE_SHARED) ? 1 : (mode == MODE_PAIR) ? 2 : 4;

        for (int start = 0; start < 2; start++) begin
            list.sent[start].delete();
            held = start;
            index = 0;
            for (group = 0; group < COLUMNS / 4; group++) begin
                if (group > 0 && group < COLUMNS / 4 - 1 && spacing > 1)
                    held = 0;
                entries = ends[group];
                if (group == COLUMNS / 4 - 1 && entries == 0)
                    entries = 1;

                // Drop a record that finds both entries taken
                for (int k = 0; k < ends[group]; k++) begin
                    if (held + k < 2)
                        list.sent[start].push_back(list.words[index]);
                    index++;
                end
                held = (held + entries >= 2) ? 1 : 0;
            end
            list.held_after[start] = held;
        end
    endfunction

    // Whole-block model, fed with every accepted beat
    class lmd_model;
        // Configuration
        camera_t    camera_pending;
        threshold_t threshold_pending;
        camera_t    camera_active;
        threshold_t threshold_active;
        bit         camera_valid;
        bit         table_complete;
        int         table_cover;
        bit [31:0]  table_words[ROWS];
        bit         table_known[ROWS];

        // Line buffer slots
        line_words_t slot_words[4];
        bit [LINE_WORDS-1:0] slot_known[4];

        // Background store. A row whose outcome depends on timing can leave either of
        // two words, so every candidate is kept and the next frame is checked against each.
        bit [63:0] bg_words[ROWS][$];
        bit        bg_unknown[ROWS];
        bit        bg_valid;

        // Receiver
        bit     synced;
        int     frame_number;
        int     line;
        int     beat_index;
        bit     in_lines;
        bit     discard_line;
        int     packet_state;
        int     packet_type;
        int     packet_first;
        int     packet_count;
        int     packet_index;
        bit     packet_writes;
        bit [31:0] packet_check;
        bit [31:0] packet_payload[4];

        frame_state  current;
        frame_expect finished[$];
        string       notes[$];

        localparam int PACKET_HEADER  = 0;
        localparam int PACKET_PAYLOAD = 1;
        localparam int PACKET_DISCARD = 2;

        function new();
            foreach (table_known[i]) begin
                table_known[i] = 0;
                table_words[i] = '0;
            end
            foreach (bg_unknown[i])
                bg_unknown[i] = 1;
            reset(0);
        endfunction

        function void note(string text);
            notes.push_back(text);
        endfunction

        // Reset clears every register but leaves the memories alone
        function void reset(longint cycle);
            if (current != null)
                finish_frame(cycle, 0);
            current = null;
            camera_pending = camera_reset();
            threshold_pending = threshold_reset();
            camera_active = camera_reset();
            threshold_active = threshold_reset();
            camera_valid = 0;
            table_complete = 0;
            table_cover = 0;
            bg_valid = 0;
            synced = 0;
            frame_number = 0;
            line = 0;
            beat_index = 0;
            in_lines = 0;
            discard_line = 0;
            packet_state = PACKET_HEADER;
            packet_writes = 0;
            foreach (slot_known[i])
                slot_known[i] = '0;
        endfunction

        // One accepted beat of the pixel stream
        function void beat(longint cycle, bit sof, bit eol, bit [31:0] data);
            bit early;
            bit cut_packet;
            if (!synced) begin
                if (!sof)
                    return;
                synced = 1;
                start_frame(cycle, 1);
                line_beat(cycle, eol, data);
                return;
            end

            if (sof) begin
                early = in_lines;
                cut_packet = !in_lines && !discard_line && packet_state == PACKET_PAYLOAD;
                if (early)
                    current.stream_errors++;
                if (cut_packet) begin
                    packet_rejected();
                    current.rejected++;
                end
                finish_frame(cycle, 1);
                start_frame(cycle, 0);
                line_beat(cycle, eol, data);
                return;
            end

            if (discard_line) begin
                if (eol)
                    discard_line = 0;
            end else if (in_lines) begin
                line_beat(cycle, eol, data);
            end else begin
                packet_beat(cycle, eol, data);
            end
        endfunction

        function void start_frame(longint cycle, bit first);
            if (!first)
                frame_number++;
            camera_active = camera_pending;
            threshold_active = threshold_pending;
            current = new(camera_active.frame_lines);
            current.number = frame_number;
            current.enabled = camera_valid && table_complete;
            current.camera = camera_active;
            current.threshold = threshold_active;
            current.table_words = table_words;
            current.table_known = table_known;
            current.bg_valid = bg_valid;
            current.sof_cycle = cycle;
            line = 0;
            beat_index = 0;
            in_lines = 1;
            discard_line = 0;
            packet_state = PACKET_HEADER;
            packet_writes = 0;
        endfunction

        function void line_beat(longint cycle, bit eol, bit [31:0] data);
            int slot;
            slot = line & 3;
            if (beat_index == 0)
                current.line_start[line] = cycle;
            slot_words[slot][beat_index] = data;
            slot_known[slot][beat_index] = 1;
            beat_index++;
            if (eol) begin
                if (beat_index < LINE_WORDS)
                    current.stream_errors++;
                line_complete(cycle);
            end else if (beat_index == LINE_WORDS) begin
                current.stream_errors++;
                discard_line = 1;
                line_complete(cycle);
            end
        endfunction

        function void line_complete(longint cycle);
            int slot;
            frame_expect unused;
            slot = line & 3;
            current.line_done[line] = cycle;
            if (current.enabled) begin
                current.line_data[line] = slot_words[slot];
                current.line_known[line] = slot_known[slot];
            end
            line++;
            beat_index = 0;
            if (line >= current.camera.frame_lines) begin
                in_lines = 0;
                unused = evaluate(current, NEVER, 0);
            end
        endfunction

        // Row sequence at a blanking cycle, 1 when surely ended, 0 when surely running, -1 otherwise
        function int rows_done_state(longint cycle);
            if (!current.enabled)
                return 1;
            if (cycle > current.rows_done_max)
                return 1;
            if (cycle <= current.rows_done_min)
                return 0;
            return -1;
        endfunction

        function void packet_beat(longint cycle, bit eol, bit [31:0] data);
            int done;
            case (packet_state)
                PACKET_HEADER: begin
                    packet_type = int'(data[23:20]);
                    packet_first = int'(data[19:10]);
                    packet_count = int'(data[9:0]);
                    packet_index = 0;
                    packet_check = data ^ CHECK_SEED;
                    packet_writes = 0;
                    if (!header_valid(data)) begin
                        current.rejected++;
                        if (!eol)
                            packet_state = PACKET_DISCARD;
                        return;
                    end
                    if (packet_type == TYPE_TABLE) begin
                        done = rows_done_state(cycle);
                        if (done < 0)
                            note($sformatf("frame %0d: row-table header at cycle %0d lies within the bounds %0d-%0d of the row sequence's end",
                                           current.number, cycle, current.rows_done_min, current.rows_done_max));
                        if (done == 0) begin
                            current.rejected++;
                            if (!eol)
                                packet_state = PACKET_DISCARD;
                            return;
                        end
                        packet_writes = 1;
                    end
                    if (eol) begin
                        packet_rejected();
                        current.rejected++;
                        return;
                    end
                    packet_state = PACKET_PAYLOAD;
                end
                PACKET_PAYLOAD: begin
                    if (packet_index < packet_count) begin
                        packet_check ^= data;
                        if (packet_type == TYPE_TABLE)
                            table_write(packet_first + packet_index, data, packet_index == 0);
                        else
                            packet_payload[packet_index] = data;
                        packet_index++;
                        if (eol) begin
                            packet_rejected();
                            current.rejected++;
                            packet_state = PACKET_HEADER;
                        end
                    end else if (!eol) begin
                        packet_rejected();
                        current.rejected++;
                        packet_state = PACKET_DISCARD;
                    end else if (data != packet_check) begin
                        packet_rejected();
                        current.rejected++;
                        packet_state = PACKET_HEADER;
                    end else begin
                        packet_accept();
                        packet_state = PACKET_HEADER;
                    end
                end
                default: begin
                    if (eol)
                        packet_state = PACKET_HEADER;
                end
            endcase
        endfunction

        function bit header_valid(bit [31:0] header);
            int kind;
            int first;
            int count;
            kind = int'(header[23:20]);
            first = int'(header[19:10]);
            count = int'(header[9:0]);
            if (header[31:24] != PACKET_CODE)
                return 0;
            case (kind)
                TYPE_CAMERA:    return count == 4;
                TYPE_THRESHOLD: return count == 2;
                TYPE_TABLE:     return count >= 1 && count <= ROWS && first + count <= ROWS;
                default:        return 0;
            endcase
        endfunction

        // A row-table packet that passed its header and failed later
        function void packet_rejected();
            if (packet_type == TYPE_TABLE && packet_writes)
                table_cover = 0;
        endfunction

        function void table_write(int index, bit [31:0] data, bit first_beat);
            if (first_beat) begin
                if (table_complete)
                    table_cover = 0;
                table_complete = 0;
            end
            table_words[index] = data;
            table_known[index] = 1;
        endfunction

        function void packet_accept();
            camera_t camera;
            threshold_t threshold;
            case (packet_type)
                TYPE_CAMERA: begin
                    camera.frame_lines = int'(packet_payload[0][10:0]);
                    camera.y_h = int'($signed(packet_payload[1][11:0]));
                    camera.x_c = int'(packet_payload[1][27:16]);
                    camera.f_h = int'(packet_payload[2][15:0]);
                    camera.f_x = int'(packet_payload[2][31:16]);
                    camera.bg_default = int'(packet_payload[3][7:0]);
                    if (camera.frame_lines < 2 || camera.frame_lines > MAX_LINES
                        || camera.x_c > SOURCE_WIDTH - 1) begin
                        current.rejected++;
                        return;
                    end
                    camera_pending = camera;
                    camera_valid = 1;
                end
                TYPE_THRESHOLD: begin
                    threshold.t_c = int'(packet_payload[0][7:0]);
                    threshold.t_b = int'(packet_payload[0][15:8]);
                    threshold.run_min = int'(packet_payload[1][8:0]);
                    threshold.run_max = int'(packet_payload[1][17:9]);
                    threshold_pending = threshold;
                end
                default: begin
                    if (packet_first <= table_cover && packet_first + packet_count > table_cover)
                        table_cover = packet_first + packet_count;
                    if (table_cover == ROWS)
                        table_complete = 1;
                end
            endcase
        endfunction

        // Outcome of a decision that falls somewhere in [earliest, latest]
        function int decided_by(longint earliest, longint latest, longint cut, int outcome);
            if (cut > latest)
                return outcome;
            if (cut < earliest)
                return OUT_ABANDON;
            return outcome | OUT_ABANDON;
        endfunction

        // Row schedule of a frame cut at the given cycle, with its records
        function frame_expect evaluate(frame_state frame, longint cut, bit final_pass, bit report = 1);
            frame_expect result;
            row_expect row;
            row_setup_t setups[ROWS];
            int outcomes[ROWS];
            longint free_min, free_max;
            longint go_min, go_max;
            longint event_min, event_max;
            longint next_min, next_max;
            longint ready, third, fourth;
            longint decided_min;
            longint finished_max;
            longint last_go_max;
            longint last_end_max;
            int last_processed;
            bit have_previous;
            longint previous_s16;
            bit abandon_rest;
            bit late_possible, late_certain;
            int skips;
            int length;
            resampled_row pixels;
            bit [63:0] new_bg;
            bit        new_bg_known;
            bit        all_written_possible;
            bit        all_written_certain;
            int        last_went;
            bit        last_went_sure;
            int        follows[ROWS];
            int        follows_row[ROWS];
            bit        start_empty;
            bit        start_held;

            result = new();
            result.number = frame.number;
            result.enabled = frame.enabled;
            result.bg_default = frame.enabled && !frame.bg_valid;
            result.stream_errors = frame.stream_errors;
            result.rejected = frame.rejected;
            if (!frame.enabled)
                return result;

            // Outcome of every row within the schedule bounds
            free_min = frame.sof_cycle;
            free_max = frame.sof_cycle;
            decided_min = frame.sof_cycle;
            finished_max = frame.sof_cycle;
            skips = 0;
            have_previous = 0;
            previous_s16 = 0;
            abandon_rest = 0;
            event_min = NEVER;
            event_max = NEVER;
            last_processed = -1;
            last_go_max = 0;
            last_end_max = 0;
            last_went = -1;
            last_went_sure = 0;

            for (int i = 0; i < ROWS; i++) begin
                setups[i] = '{default: 0};
                outcomes[i] = 0;
                follows[i] = 0;
                follows_row[i] = -1;
                if (abandon_rest) begin
                    outcomes[i] = OUT_ABANDON;
                    continue;
                end
                if (frame.table_known[i])
                    setups[i] = row_setup(frame.table_words[i], frame.camera, have_previous, previous_s16);
                else
                    setups[i].skip_reason = SKIP_ENTRY;

                if (setups[i].skip_reason != SKIP_NONE) begin
                    // Skipped on its entry
                    event_min = (free_min - SKIP_SETUP_MAX > decided_min) ? free_min - SKIP_SETUP_MAX : decided_min;
                    event_max = free_max + SKIP_SETUP_MAX * (skips + 1);
                    outcomes[i] = decided_by(event_min, event_max, cut, OUT_SKIP);
                    decided_min = event_min;
                    skips++;
                end else begin
                    have_previous = 1;
                    previous_s16 = setups[i].s16;
                    length = setups[i].fetch_cycles;
                    ready = frame.line_done[setups[i].y + 1];
                    if (ready == NEVER || ready >= cut) begin
                        outcomes[i] = OUT_ABANDON;
                    end else begin
                        go_min = (free_min > ready + GO_AFTER_LINE_MIN) ? free_min : ready + GO_AFTER_LINE_MIN;
                        go_max = ((free_max > ready + GO_AFTER_LINE_MAX) ? free_max : ready + GO_AFTER_LINE_MAX)
                                 + SKIP_SETUP_MAX * skips;
                        third = (setups[i].y + 3 < frame.camera.frame_lines) ? frame.line_start[setups[i].y + 3] : NEVER;
                        fourth = (setups[i].y + 4 < frame.camera.frame_lines) ? frame.line_start[setups[i].y + 4] : NEVER;
                        late_certain = third <= go_min;
                        late_possible = third <= go_max;
                        next_min = NEVER;
                        next_max = 0;
                        event_min = go_min;
                        event_max = go_max;

                        // Late at its go or while it waits
                        if (late_possible) begin
                            event_min = (third < go_min) ? third : go_min;
                            outcomes[i] |= decided_by(event_min, go_max, cut, OUT_LATE);
                            next_min = free_min;
                            next_max = free_max;
                        end

                        // Goes, then may be cut by line y + 4 or by pix_sof
                        if (!late_certain) begin
                            // Groups follow the previous row's without a gap only if it goes at F
                            if (last_went >= 0 && setups[i].mode == MODE_SHARED
                                && ready + GO_AFTER_LINE_MIN <= free_max) begin
                                follows[i] = last_went_sure ? 1 : 3;
                                follows_row[i] = last_went;
                                if (last_went_sure && skips == 0 && !late_possible && last_went == i - 1
                                    && setups[i - 1].mode == MODE_SHARED && ready + GO_AFTER_LINE_MAX <= free_min)
                                    follows[i] = 2;
                            end
                            last_went = i;
                            last_went_sure = !late_possible;

                            if (cut < go_max)
                                outcomes[i] |= OUT_ABANDON;
                            if (cut >= go_min) begin
                                if (fourth <= go_min + length - 1) begin
                                    outcomes[i] |= OUT_CUT;
                                end else begin
                                    if (fourth <= go_max + length - 1)
                                        outcomes[i] |= OUT_CUT;
                                    if (cut <= go_max + length + WRITE_BACK_MAX)
                                        outcomes[i] |= OUT_CANCEL;
                                    if (cut > go_min + length)
                                        outcomes[i] |= OUT_PROCESS;
                                end
                            end

                            // A cut by line y + 4 also cancels the row still finishing
                            if (fourth <= go_max + length - 1 && last_processed >= 0 && fourth <= last_end_max) begin
                                outcomes[last_processed] |= OUT_CANCEL;
                                if (fourth <= go_min + length - 1 && fourth < last_go_max)
                                    outcomes[last_processed] &= ~OUT_PROCESS;
                            end

                            if (fourth <= go_max + length - 1) begin
                                next_min = (fourth < next_min) ? fourth : next_min;
                                next_max = (fourth + STOP_MAX > next_max) ? fourth + STOP_MAX : next_max;
                            end
                            if (fourth > go_min + length - 1) begin
                                next_min = (go_min + length < next_min) ? go_min + length : next_min;
                                next_max = (go_max + length > next_max) ? go_max + length : next_max;
                            end
                            if (go_max + length + WRITE_BACK_MAX > finished_max)
                                finished_max = go_max + length + WRITE_BACK_MAX;
                            if (outcomes[i] & OUT_PROCESS) begin
                                last_processed = i;
                                last_go_max = go_max;
                                last_end_max = go_max + length + WRITE_BACK_MAX;
                            end
                        end

                        free_min = next_min;
                        free_max = next_max;
                        decided_min = event_min;
                        skips = late_possible ? skips + 1 : 0;
                    end
                end
                if (outcomes[i] == OUT_ABANDON)
                    abandon_rest = 1;
            end

            frame.rows_done_min = abandon_rest ? NEVER : event_min;
            frame.rows_done_max = abandon_rest ? NEVER : event_max;
            if (event_max != NEVER && event_max + WRITE_BACK_MAX > finished_max)
                finished_max = event_max + WRITE_BACK_MAX;
            frame.rows_finished_max = abandon_rest ? NEVER : finished_max;

            // Counts, records and background words
            all_written_possible = 1;
            all_written_certain = 1;
            for (int i = 0; i < ROWS; i++) begin
                row = new();
                row.row = i;
                row.source_row = (setups[i].skip_reason == SKIP_NONE && outcomes[i] != OUT_ABANDON) ? setups[i].y : -1;
                row.mode = setups[i].mode;
                row.outcomes = outcomes[i];
                result.rows[i] = row;

                if ($countones(outcomes[i]) > 1 && final_pass && report)
                    note($sformatf("frame %0d row %0d: outcome depends on timing (outcome set %02h)",
                                   frame.number, i, outcomes[i]));
                if (outcomes[i] & (OUT_CANCEL | OUT_CUT | OUT_LATE | OUT_SKIP)) begin
                    result.skipped_max++;
                    if ((outcomes[i] & (OUT_PROCESS | OUT_ABANDON)) == 0)
                        result.skipped_min++;
                end
                if (outcomes[i] & (OUT_CUT | OUT_LATE)) begin
                    result.overruns_max++;
                    if ((outcomes[i] & ~(OUT_CUT | OUT_LATE)) == 0)
                        result.overruns_min++;
                end
                if (outcomes[i] & (OUT_ABANDON | OUT_CANCEL | OUT_CUT))
                    all_written_certain = 0;
                if ((outcomes[i] & ~(OUT_ABANDON | OUT_CANCEL | OUT_CUT)) == 0)
                    all_written_possible = 0;
                if (!final_pass)
                    continue;

                new_bg = '0;
                new_bg_known = 0;
                if (outcomes[i] & (OUT_PROCESS | OUT_CANCEL | OUT_CUT)) begin
                    pixels = resample(setups[i], frame.line_data[setups[i].y], frame.line_known[setups[i].y],
                                      frame.line_data[setups[i].y + 1], frame.line_known[setups[i].y + 1]);
                    if (!pixels.known)
                        row.unchecked = 1;
                    new_bg = background_word(pixels);
                    new_bg_known = pixels.known;

                    // Queue state at the first group, from the row fetched just before
                    start_empty = 1;
                    start_held = 0;
                    if (follows[i] == 3) begin
                        start_held = 1;
                    end else if (follows[i] != 0 && (outcomes[follows_row[i]] & OUT_PROCESS)) begin
                        start_held = result.rows[follows_row[i]].may_hold_after(1);
                        if (follows[i] == 2 && outcomes[follows_row[i]] == OUT_PROCESS)
                            start_empty = result.rows[follows_row[i]].may_hold_after(0);
                    end
                    row.queue_start[0] = start_empty;
                    row.queue_start[1] = start_held;
                    if (!frame.bg_valid) begin
                        row.alternatives.push_back(extract(pixels, setups[i].width, default_word(frame.camera.bg_default),
                                                           frame.threshold, frame.number, i));
                    end else if (bg_unknown[i]) begin
                        row.unchecked = 1;
                    end else begin
                        for (int k = 0; k < bg_words[i].size(); k++)
                            row.alternatives.push_back(extract(pixels, setups[i].width, bg_words[i][k],
                                                               frame.threshold, frame.number, i));
                    end
                    foreach (row.alternatives[a])
                        pass_queue(row.alternatives[a], setups[i].mode);
                end

                // Background word left for the next frame
                if ((outcomes[i] & (OUT_ABANDON | OUT_CANCEL | OUT_CUT)) == 0) begin
                    bg_words[i].delete();
                    bg_unknown[i] = 0;
                end
                if (outcomes[i] & (OUT_SKIP | OUT_LATE))
                    add_candidate(bg_words[i], default_word(frame.camera.bg_default));
                if (outcomes[i] & OUT_PROCESS) begin
                    if (new_bg_known)
                        add_candidate(bg_words[i], new_bg);
                    else
                        bg_unknown[i] = 1;
                end
            end

            if (final_pass) begin
                if (all_written_certain)
                    bg_valid = 1;
                else if (all_written_possible && report)
                    note($sformatf("frame %0d: whether all 512 background words are written depends on timing",
                                   frame.number));
            end
            return result;
        endfunction

        function void add_candidate(ref bit [63:0] words[$], input bit [63:0] word);
            foreach (words[k])
                if (words[k] == word)
                    return;
            words.push_back(word);
        endfunction

        // Close the current frame at a new pix_sof or at reset
        function void finish_frame(longint cycle, bit with_trailer);
            frame_expect result;
            result = evaluate(current, cycle, 1, with_trailer);
            result.has_trailer = with_trailer;
            result.stream_errors = current.stream_errors;
            result.rejected = current.rejected;
            finished.push_back(result);
        endfunction
    endclass

endpackage
