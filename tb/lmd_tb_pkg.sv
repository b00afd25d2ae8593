// Lane-marking detector testbench library

package lmd_tb_pkg;

    import lmd_model_pkg::*;

    typedef bit [31:0] word_queue_t[$];

    // Deterministic pseudo-random numbers, the same in every simulator
    class random_source;
        bit [63:0] state;

        function new(longint seed);
            state = 64'h9E37_79B9_7F4A_7C15 ^ seed;
            if (state == 0)
                state = 1;
        endfunction

        function int unsigned next();
            state ^= state << 13;
            state ^= state >> 7;
            state ^= state << 17;
            return state[31:0];
        endfunction

        function int below(int limit);
            return int'(next() % limit);
        endfunction
    endclass

    function automatic int unsigned mix(int a, int b, int c);
        int unsigned value;
        value = a * 32'h9E37_79B1 ^ b * 32'h85EB_CA6B ^ c * 32'hC2B2_AE35;
        value ^= value >> 15;
        value *= 32'h2C1B_3C6D;
        value ^= value >> 12;
        return value;
    endfunction

    // Packet words
    function automatic bit [31:0] packet_header(int kind, int first, int count);
        return {PACKET_CODE, 4'(kind), 10'(first), 10'(count)};
    endfunction

    function automatic word_queue_t packet(int kind, int first, word_queue_t payload);
        word_queue_t words;
        bit [31:0] check;
        words.push_back(packet_header(kind, first, payload.size()));
        check = words[0] ^ CHECK_SEED;
        foreach (payload[i]) begin
            words.push_back(payload[i]);
            check ^= payload[i];
        end
        words.push_back(check);
        return words;
    endfunction

    // With junk set, the payload bits that carry no field are filled
    function automatic word_queue_t camera_packet(camera_t camera, bit junk = 1'b0);
        word_queue_t payload;
        payload.push_back({junk ? 21'h15_79BD : 21'd0, 11'(camera.frame_lines)});
        payload.push_back({junk ? 4'hA : 4'd0, 12'(camera.x_c), junk ? 4'h5 : 4'd0, 12'(camera.y_h)});
        payload.push_back({16'(camera.f_x), 16'(camera.f_h)});
        payload.push_back({junk ? 24'h5A_3C96 : 24'd0, 8'(camera.bg_default)});
        return packet(TYPE_CAMERA, 0, payload);
    endfunction

    function automatic word_queue_t threshold_packet(threshold_t threshold, bit junk = 1'b0);
        word_queue_t payload;
        payload.push_back({junk ? 16'hC3A5 : 16'd0, 8'(threshold.t_b), 8'(threshold.t_c)});
        payload.push_back({junk ? 14'h2A5B : 14'd0, 9'(threshold.run_max), 9'(threshold.run_min)});
        return packet(TYPE_THRESHOLD, 0, payload);
    endfunction

    function automatic word_queue_t table_packet(bit [31:0] entries[ROWS], int first, int count);
        word_queue_t payload;
        for (int i = first; i < first + count; i++)
            payload.push_back(entries[i]);
        return packet(TYPE_TABLE, first, payload);
    endfunction

    function automatic bit [31:0] table_entry(longint depth, int width);
        if (depth < 0)
            depth = 0;
        if (depth > 65535)
            depth = 65535;
        return {11'd0, 5'(width), 16'(depth)};
    endfunction

    // Depth code (8.8 metres) that puts a row at source row s
    function automatic longint depth_for_row(camera_t camera, real s);
        real height;
        height = s - real'(camera.y_h);
        if (height <= 0.0)
            return 65535;
        return longint'($floor(real'(camera.f_h) / 16.0 * 256.0 / height + 0.5));
    endfunction

    // Source picture, one beat at a time
    virtual class picture;
        pure virtual function bit [31:0] beat(int frame, int line, int index);
    endclass

    // Source picture with painted lines in the bird's-eye view
    class scene extends picture;
        camera_t camera;
        real     column[$];
        real     width[$];
        real     dash[$];
        int      base;
        int      bright;
        int      texture;
        int      seed;

        function new(camera_t camera_value, int seed_value);
            camera = camera_value;
            seed = seed_value;
            base = 64;
            bright = 196;
            texture = 12;
        endfunction

        function void paint(real centre, real columns, real dash_metres);
            column.push_back(centre);
            width.push_back(columns);
            dash.push_back(dash_metres);
        endfunction

        function bit [7:0] pixel(int frame, int line, int x);
            real height;
            real depth;
            real step;
            real centre;
            real half;
            int value;
            value = base + x / 96 + int'(mix(seed + frame, line, x) % texture);
            height = real'(line) - real'(camera.y_h);
            if (height > 0.5) begin
                depth = real'(camera.f_h) / 16.0 / height;
                step = real'(camera.f_x) / 256.0 / depth;
                foreach (column[k]) begin
                    centre = real'(camera.x_c) + (column[k] - 256.0) * step;
                    half = width[k] * step / 2.0;
                    if (half < 0.6)
                        half = 0.6;
                    if (x >= centre - half && x <= centre + half
                        && (dash[k] == 0.0 || (longint'($floor(depth / dash[k])) % 2) == 0))
                        value = bright + int'(mix(seed, x, line) % texture);
                end
            end
            if (value > 255)
                value = 255;
            if (value == 8'hA5)
                value = 8'hA6;
            return 8'(value);
        endfunction

        virtual function bit [31:0] beat(int frame, int line, int index);
            bit [31:0] word;
            for (int k = 0; k < 4; k++)
                word[8 * k +: 8] = pixel(frame, line, 4 * index + k);
            return word;
        endfunction
    endclass

    // Picture made of bright spans given per line
    class span_picture extends picture;
        int first[int][$];
        int last[int][$];
        int level[int][$];
        int base;
        int seed;

        function new(int seed_value);
            seed = seed_value;
            base = 60;
        endfunction

        function void span(int line, int from_column, int to_column, int value);
            first[line].push_back(from_column);
            last[line].push_back(to_column);
            level[line].push_back(value);
        endfunction

        virtual function bit [31:0] beat(int frame, int line, int index);
            bit [31:0] word;
            int x;
            int value;
            for (int k = 0; k < 4; k++) begin
                x = 4 * index + k;
                value = base + int'(mix(seed + frame, line, x) % 8);
                if (first.exists(line))
                    foreach (first[line][s])
                        if (x >= first[line][s] && x <= last[line][s])
                            value = level[line][s];
                word[8 * k +: 8] = 8'(value);
            end
            return word;
        endfunction
    endclass

    // Idle cycles after each line so that no row is late, with a margin
    function automatic void pace_lines(camera_t camera, bit [31:0] entries[ROWS], int minimum_gap,
                                       ref int gap[]);
        row_setup_t setup;
        longint start[];
        longint done[];
        longint free_max;
        longint go;
        int row;
        int skips;
        bit have_previous;
        longint previous_s16;
        int lines;
        int ys[ROWS];
        int lengths[ROWS];

        lines = camera.frame_lines;
        gap = new[lines];
        start = new[lines];
        done = new[lines];

        // Rows that pass the static checks
        have_previous = 0;
        previous_s16 = 0;
        for (int i = 0; i < ROWS; i++) begin
            setup = row_setup(entries[i], camera, have_previous, previous_s16);
            ys[i] = -1;
            if (setup.skip_reason == SKIP_NONE) begin
                have_previous = 1;
                previous_s16 = setup.s16;
                ys[i] = setup.y;
                lengths[i] = setup.fetch_cycles;
            end
        end

        // Walk the lines with the latest go that the schedule bounds allow
        free_max = 0;
        row = 0;
        skips = 0;
        for (int line = 0; line < lines; line++) begin
            start[line] = (line == 0) ? 0 : done[line - 1] + 1 + gap[line - 1];
            while (row < ROWS && (ys[row] < 0 || ys[row] + 3 <= line)) begin
                if (ys[row] < 0) begin
                    skips++;
                end else begin
                    go = (free_max > done[ys[row] + 1] + GO_AFTER_LINE_MAX) ? free_max : done[ys[row] + 1] + GO_AFTER_LINE_MAX;
                    go += SKIP_SETUP_MAX * skips;
                    skips = 0;
                    free_max = go + lengths[row];
                    // Keep 80 cycles between the latest go and line y + 3, above the 64 that the runs promise
                    if (go + 80 > start[line])
                        start[line] = go + 80;
                end
                row++;
            end
            done[line] = start[line] + LINE_WORDS - 1;
            gap[line] = minimum_gap;
            if (line > 0)
                gap[line - 1] = int'(start[line] - done[line - 1] - 1);
        end
    endfunction

    // Trailer counts, for the runs that check them one at a time
    typedef enum {COUNT_MERGED, COUNT_SKIPPED, COUNT_DROPPED, COUNT_ERRORS, COUNT_REJECTED, COUNT_OVERRUNS} count_t;

    function automatic int count_value(bit [63:0] trailer, count_t count);
        case (count)
            COUNT_MERGED:   return int'(trailer[53:48]);
            COUNT_SKIPPED:  return int'(trailer[47:38]);
            COUNT_DROPPED:  return int'(trailer[37:26]);
            COUNT_ERRORS:   return int'(trailer[25:20]);
            COUNT_REJECTED: return int'(trailer[19:14]);
            default:        return int'(trailer[13:8]);
        endcase
    endfunction

    function automatic int count_limit(count_t count);
        case (count)
            COUNT_SKIPPED: return 1023;
            COUNT_DROPPED: return 4095;
            default:       return 63;
        endcase
    endfunction

    function automatic string count_name(count_t count);
        case (count)
            COUNT_MERGED:   return "merged";
            COUNT_SKIPPED:  return "skipped";
            COUNT_DROPPED:  return "dropped";
            COUNT_ERRORS:   return "stream_errors";
            COUNT_REJECTED: return "rejected";
            default:        return "overruns";
        endcase
    endfunction

    // A trailer as the port delivered it, with the model's frames that it covers
    class port_trailer;
        longint      cycle;
        bit [63:0]   word;
        frame_expect frames[$];
        int          seen;

        function new(longint cycle_value, bit [63:0] word_value, frame_expect group[$], int seen_value);
            cycle = cycle_value;
            word = word_value;
            frames = group;
            seen = seen_value;
        endfunction

        // Count of one frame before any saturation. Every record of a merged frame is
        // dropped, and the records delivered belong to the first frame.
        function int frame_count(int j, count_t count);
            case (count)
                COUNT_MERGED:   return (j == 0) ? 0 : 1;
                COUNT_SKIPPED:  return frames[j].skipped;
                COUNT_DROPPED:  return frames[j].min_records() - ((j == 0) ? seen : 0);
                COUNT_ERRORS:   return frames[j].stream_errors;
                COUNT_REJECTED: return frames[j].rejected;
                default:        return frames[j].overruns;
            endcase
        endfunction

        function int sum(count_t count);
            int total;
            total = 0;
            foreach (frames[j])
                total += frame_count(j, count);
            return total;
        endfunction

        function int largest(count_t count);
            int value;
            value = 0;
            foreach (frames[j])
                if (frame_count(j, count) > value)
                    value = frame_count(j, count);
            return value;
        endfunction
    endclass

    // Scoreboard that compares every transfer of the point port with the model
    class lmd_scoreboard;
        lmd_model model;
        string    run_name;
        int       errors;
        int       next_frame;
        bit [63:0] delivered[$];
        longint   delivered_cycle[$];

        // What the runs look at afterwards
        int       records;
        int       trailers;
        int       merged_trailers;
        int       dropped_total;
        int       frames_closed;
        int       frames_enabled;
        int       rows_cancelled;
        int       rows_unchecked;
        int       row_cycles;
        bit       measure_rows;
        bit       expect_no_drops;
        bit       check_timing;
        bit       verbose;
        int       row_records[int];
        frame_expect closed[$];
        port_trailer delivered_trailers[$];

        // Frames that a trailer with its merged count saturated covers, by the number of its first frame
        int       saturated_merges[int];

        function new(lmd_model model_value, string name);
            model = model_value;
            run_name = name;
            errors = 0;
            next_frame = 0;
            records = 0;
            trailers = 0;
            merged_trailers = 0;
            dropped_total = 0;
            frames_closed = 0;
            frames_enabled = 0;
            rows_cancelled = 0;
            rows_unchecked = 0;
            row_cycles = 0;
            measure_rows = 0;
            expect_no_drops = 0;
            check_timing = 0;
            verbose = 0;
        endfunction

        function void fail(string text);
            errors++;
            if (errors <= 40)
                $display("BENCH ERROR [%s] %s", run_name, text);
        endfunction

        // One transfer at the point port
        function void transfer(longint cycle, bit [63:0] word);
            int frame;
            frame = int'(word[61:54]);
            case (word[63:62])
                2'b01: begin
                    records++;
                    if (frame != (next_frame & 255))
                        fail($sformatf("cycle %0d: %s arrived while the trailer of frame %0d is still due",
                                       cycle, record_text(word), next_frame & 255));
                    else begin
                        delivered.push_back(word);
                        delivered_cycle.push_back(cycle);
                        if (row_records.exists(frame * ROWS + int'(word[53:45])))
                            row_records[frame * ROWS + int'(word[53:45])]++;
                        else
                            row_records[frame * ROWS + int'(word[53:45])] = 1;
                    end
                end
                2'b10: begin
                    trailers++;
                    $display("[%s] cycle %0d: %s", run_name, cycle, record_text(word));
                    if (frame != (next_frame & 255))
                        fail($sformatf("cycle %0d: %s, expected the trailer of frame %0d",
                                       cycle, record_text(word), next_frame & 255));
                    else
                        close_frames(cycle, word);
                end
                default:
                    fail($sformatf("cycle %0d: word %016h has kind %b", cycle, word, word[63:62]));
            endcase
        endfunction

        function bit frame_expected(int count);
            int available;
            available = 0;
            foreach (model.finished[i])
                if (model.finished[i].has_trailer)
                    available++;
            return available >= count;
        endfunction

        function void close_frames(longint cycle, bit [63:0] trailer);
            frame_expect group[$];
            int merged;
            int skipped;
            int overruns;
            int errors_sum, rejected_sum;
            int records_min, records_max;
            bit bg_default, disabled;
            int dropped;
            int queue_limit;
            int seen;
            trailer_t expected;

            merged = int'(trailer[53:48]);
            // A merged count of 63 can stand for more frames, as many as the run merged behind it
            if (merged == 63 && model.finished.size() > 0 && saturated_merges.exists(model.finished[0].number))
                merged = saturated_merges[model.finished[0].number] - 1;
            if (!frame_expected(merged + 1)) begin
                fail($sformatf("cycle %0d: %s covers frames that have not ended", cycle, record_text(trailer)));
                return;
            end
            for (int j = 0; j <= merged; j++)
                group.push_back(model.finished.pop_front());
            if (merged > 0)
                merged_trailers++;

            skipped = 0;
            overruns = 0;
            errors_sum = 0;
            rejected_sum = 0;
            records_min = 0;
            records_max = 0;
            queue_limit = 0;
            bg_default = 0;
            disabled = 0;
            foreach (group[j]) begin
                skipped += group[j].skipped;
                overruns += group[j].overruns;
                errors_sum += saturate(group[j].stream_errors, 63);
                rejected_sum += saturate(group[j].rejected, 63);
                records_min += group[j].min_records();
                records_max += group[j].max_records();
                queue_limit += group[j].queue_drops();
                bg_default |= group[j].bg_default;
                disabled |= !group[j].enabled;
                frames_closed++;
                if (group[j].enabled)
                    frames_enabled++;
                closed.push_back(group[j]);
            end

            // Trailer fields, each count exact after summing merged frames
            dropped = int'(trailer[37:26]);
            dropped_total += dropped;
            expected = '{frame: group[0].number, merged: merged, skipped: skipped, dropped: dropped,
                         stream_errors: errors_sum, rejected: rejected_sum, overruns: overruns,
                         bg_default: bg_default, disabled: disabled};
            if (make_trailer(expected) != trailer)
                fail($sformatf("%s differs from the model's %s", record_text(trailer),
                               record_text(make_trailer(expected))));

            // With pt_ready held high only the extraction queue may drop
            if (expect_no_drops && merged != 0)
                fail($sformatf("%s: trailers merged although pt_ready was held high, so the FIFO never lacked room",
                               record_text(trailer)));
            if (expect_no_drops && dropped != saturate(queue_limit, 4095))
                fail($sformatf("%s: %0d records dropped with pt_ready held high, the extraction queue drops %0d",
                               record_text(trailer), dropped, queue_limit));

            if (verbose)
                foreach (group[0].rows[i])
                    if (group[0].rows[i] != null)
                        $display("  frame %0d row %0d: source row %0d mode %0d outcome %02h decide %0d go %0d last fetch %0d end %0d, %0d records expected",
                                 group[0].number, i, group[0].rows[i].source_row, group[0].rows[i].mode,
                                 group[0].rows[i].outcomes, group[0].rows[i].decide, group[0].rows[i].go,
                                 group[0].rows[i].last_fetch, group[0].rows[i].finish, group[0].rows[i].sent.size());

            // Compare the records of the first frame, since later merged frames deliver none
            seen = delivered.size();
            compare_records(group[0], (dropped > queue_limit || merged > 0) && !expect_no_drops);
            if (dropped < 4095 && (seen + dropped < records_min || seen + dropped > records_max))
                fail($sformatf("frame %0d: %0d delivered and %0d dropped records, the model gives %0d%s",
                               group[0].number, seen, dropped, records_min,
                               (records_min == records_max) ? "" : $sformatf(" to %0d", records_max)));

            // A dropped count of 4095 needs at least that many records that were not delivered
            if (dropped == 4095 && seen + dropped > records_max)
                fail($sformatf("frame %0d: %0d delivered records and dropped saturated at 4095, the model gives at most %0d records",
                               group[0].number, seen, records_max));

            keep_trailer(cycle, trailer, group, seen);
            if (measure_rows)
                measure_row_cycles(group[0]);
            delivered.delete();
            delivered_cycle.delete();
            next_frame += merged + 1;
        endfunction

        function void compare_records(frame_expect expect_frame, bit drops);
            bit [63:0] rows_seen[ROWS][$];
            longint cycles_seen[ROWS][$];
            int previous_row;
            int previous_first;
            int row;
            previous_row = -1;
            previous_first = -1;
            foreach (delivered[k]) begin
                row = int'(delivered[k][53:45]);
                if (delivered[k][26:16] != 0)
                    fail($sformatf("%s: reserved bits set", record_text(delivered[k])));
                if (row < previous_row || (row == previous_row && int'(delivered[k][44:36]) <= previous_first))
                    fail($sformatf("%s out of order after row %0d column %0d",
                                   record_text(delivered[k]), previous_row, previous_first));
                previous_row = row;
                previous_first = int'(delivered[k][44:36]);
                rows_seen[row].push_back(delivered[k]);
                cycles_seen[row].push_back(delivered_cycle[k]);
            end
            for (int i = 0; i < ROWS; i++)
                compare_row(expect_frame, i, rows_seen[i], cycles_seen[i], drops);
        endfunction

        // Without FIFO drops a row delivers exactly the records that leave its extraction
        // queue, each HEAD_TO_PORT cycles after it leaves while pt_ready stays high
        function void compare_row(frame_expect expect_frame, int i, bit [63:0] seen[$], longint seen_cycle[$], bit drops);
            row_expect row;
            int mismatch;
            row = expect_frame.rows[i];
            if (row == null) begin
                if (seen.size() != 0)
                    fail($sformatf("frame %0d row %0d: %0d records from a frame that runs no rows, first %s",
                                   expect_frame.number, i, seen.size(), record_text(seen[0])));
                return;
            end
            if (row.unchecked) begin
                rows_unchecked++;
                return;
            end
            if (row.outcomes & (OUT_CANCEL | OUT_CUT))
                rows_cancelled++;
            if (drops) begin
                if (!subsequence(seen, row.sent))
                    fail($sformatf("frame %0d row %0d: %0d records seen are not among the %0d that the model sends, first %s",
                                   expect_frame.number, i, seen.size(), row.sent.size(), record_text(seen[0])));
                return;
            end
            mismatch = 0;
            while (mismatch < seen.size() && mismatch < row.sent.size() && seen[mismatch] == row.sent[mismatch])
                mismatch++;
            if (mismatch != seen.size() || mismatch != row.sent.size()) begin
                fail($sformatf("frame %0d row %0d (outcome %02h): %0d records seen, %0d expected; at record %0d expected %s, seen %s",
                               expect_frame.number, i, row.outcomes, seen.size(), row.sent.size(), mismatch,
                               (mismatch < row.sent.size()) ? record_text(row.sent[mismatch]) : "none",
                               (mismatch < seen.size()) ? record_text(seen[mismatch]) : "none"));
                return;
            end
            if (check_timing)
                foreach (seen[k])
                    if (seen_cycle[k] != row.sent_head[k] + HEAD_TO_PORT) begin
                        fail($sformatf("frame %0d row %0d: %s transferred in cycle %0d, the row schedule gives %0d (go %0d)",
                                       expect_frame.number, i, record_text(seen[k]), seen_cycle[k],
                                       row.sent_head[k] + HEAD_TO_PORT, row.go));
                        return;
                    end
        endfunction

        function bit subsequence(bit [63:0] seen[$], bit [63:0] expected[$]);
            int position;
            position = 0;
            foreach (seen[k]) begin
                while (position < expected.size() && expected[position] != seen[k])
                    position++;
                if (position == expected.size())
                    return 0;
                position++;
            end
            return 1;
        endfunction

        // Longest interval between records of one painted line in two rows of one
        // source pair, over the pairs that carry eight rows or more (the far band)
        function void measure_row_cycles(frame_expect expect_frame);
            int rows_on_pair[int];
            int row_a, row_b;
            int pair;
            longint interval;
            foreach (expect_frame.rows[i])
                if (expect_frame.rows[i] != null && expect_frame.rows[i].outcomes == OUT_PROCESS) begin
                    pair = expect_frame.rows[i].source_row;
                    rows_on_pair[pair] = rows_on_pair.exists(pair) ? rows_on_pair[pair] + 1 : 1;
                end
            foreach (delivered[b]) begin
                row_b = int'(delivered[b][53:45]);
                if (row_b == 0 || expect_frame.rows[row_b] == null || expect_frame.rows[row_b - 1] == null)
                    continue;
                pair = expect_frame.rows[row_b].source_row;
                if (pair < 0 || expect_frame.rows[row_b - 1].source_row != pair || rows_on_pair[pair] < 8)
                    continue;
                for (int a = b - 1; a >= 0; a--) begin
                    row_a = int'(delivered[a][53:45]);
                    if (row_a < row_b - 1)
                        break;
                    if (row_a == row_b - 1
                        && delivered[a][44:36] <= delivered[b][35:27] + 2
                        && delivered[b][44:36] <= delivered[a][35:27] + 2) begin
                        interval = delivered_cycle[b] - delivered_cycle[a];
                        if (interval > row_cycles)
                            row_cycles = int'(interval);
                        break;
                    end
                end
            end
        endfunction

        // Close the frames whose trailer was lost to reset
        function void reset_flush();
            frame_expect expect_frame;
            bit [63:0] rows_seen[ROWS][$];
            int row;
            while (model.finished.size() > 0) begin
                expect_frame = model.finished.pop_front();
                if (((expect_frame.number & 255) == (next_frame & 255)) && delivered.size() > 0) begin
                    foreach (delivered[k]) begin
                        row = int'(delivered[k][53:45]);
                        rows_seen[row].push_back(delivered[k]);
                    end
                    for (int i = 0; i < ROWS; i++)
                        if (rows_seen[i].size() > 0)
                            check_subsequence(expect_frame, i, rows_seen[i]);
                    delivered.delete();
                    delivered_cycle.delete();
                end
            end
            if (delivered.size() > 0)
                fail($sformatf("%0d records of frame %0d delivered before reset match no frame",
                               delivered.size(), next_frame & 255));
            delivered.delete();
            delivered_cycle.delete();
            next_frame = 0;
        endfunction

        function void check_subsequence(frame_expect expect_frame, int i, bit [63:0] seen[$]);
            bit matched;
            if (expect_frame.rows[i] == null) begin
                fail($sformatf("frame %0d row %0d: records from a frame that runs no rows", expect_frame.number, i));
                return;
            end
            if (expect_frame.rows[i].unchecked)
                return;
            matched = subsequence(seen, expect_frame.rows[i].all);
            if (!matched)
                fail($sformatf("frame %0d row %0d: records delivered before reset are not the model's, first %s",
                               expect_frame.number, i, record_text(seen[0])));
        endfunction

        // Frames that have ended and still wait for their trailer
        function int frames_open();
            int count;
            count = 0;
            foreach (model.finished[i])
                if (model.finished[i].has_trailer)
                    count++;
            return count;
        endfunction

        function void keep_trailer(longint cycle, bit [63:0] trailer, frame_expect group[$], int seen);
            port_trailer entry;
            entry = new(cycle, trailer, group, seen);
            delivered_trailers.push_back(entry);
        endfunction

        // Delivered trailer whose first frame has the given number, null if none
        function port_trailer trailer_from(int number);
            foreach (delivered_trailers[k])
                if (delivered_trailers[k].frames[0].number == number)
                    return delivered_trailers[k];
            return null;
        endfunction
    endclass

endpackage
