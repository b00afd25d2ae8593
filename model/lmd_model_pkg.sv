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

    // Schedule bounds of the specification, by which the runs pace their lines
    localparam int GO_AFTER_LINE_MAX = 40;
    localparam int SKIP_SETUP_MAX    = 32;

    // Row timing in cycles, where a beat sampled at rising edge n is in cycle n
    localparam int FIRST_TURN      = 3;
    localparam int SETUP_CYCLES    = 27;
    localparam int DECIDE_TO_GO    = 2;
    localparam int LAUNCH_LEAD     = 28;
    localparam int WAIT_TO_TURN    = 2;
    localparam int FETCH_TO_FILTER = 8;
    localparam int FILTER_SLOTS    = 6;
    localparam int FILTER_TO_MARK  = 6;
    localparam int HEAD_TO_PORT    = 5;
    localparam int GROUPS          = COLUMNS / 4;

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

    // Records of one row in order
    class record_list;
        bit [63:0] words[$];
    endclass

    // Records that one row passes through the extraction queue
    class queue_result;
        bit [63:0] sent[$];
        longint    sent_head[$];
        int        drops;
        longint    finish;
        bit        carried;
        bit        held;
        longint    last_push;
    endclass

    // Expected output of one row
    class row_expect;
        int row;
        int source_row;
        int mode;
        int outcomes;
        bit unchecked;

        // Records that leave the extraction queue for the FIFO, with the cycle of each, and
        // the count of records that the frame's trailer accounts for (sent and dropped)
        bit [63:0] all[$];
        bit [63:0] sent[$];
        longint    sent_head[$];
        int        counted;
        int        queue_drops;

        // Schedule, NEVER where the row has no such event
        longint decide;
        longint go;
        longint last_fetch;
        longint third;
        longint cut;
        longint stop;
        longint finish;
        bit     held_before;
        bit     carried;
        bit     carry_matters;

        function new(int index);
            row = index;
            source_row = -1;
            mode = 0;
            outcomes = 0;
            unchecked = 0;
            counted = 0;
            queue_drops = 0;
            decide = NEVER;
            go = NEVER;
            last_fetch = NEVER;
            third = NEVER;
            cut = NEVER;
            stop = NEVER;
            finish = NEVER;
            held_before = 0;
            carried = 0;
            carry_matters = 0;
        endfunction

        function int min_records();
            return unchecked ? 0 : counted;
        endfunction

        function int max_records();
            return unchecked ? (1 << 20) : counted;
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
        int  skipped;
        int  overruns;
        longint sof_cycle;
        longint stop;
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

        function int queue_drops();
            int total;
            total = 0;
            foreach (rows[i])
                if (rows[i] != null)
                    total += rows[i].unchecked ? GROUPS : rows[i].queue_drops;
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
        longint     rows_done;
        longint     rows_finished;

        function new(int lines);
            line_start = new[lines + 4];
            line_done = new[lines + 4];
            foreach (line_start[i]) begin
                line_start[i] = NEVER;
                line_done[i] = NEVER;
            end
            rows_done = NEVER;
            rows_finished = NEVER;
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

    // The filter's delay line holds six groups. It shifts when a group arrives, and in
    // every other cycle while its newest group is the last of a row, so a row's tail
    // leaves one group a cycle until the next row's first group arrives and then moves
    // with that row's groups. A cancel empties it.
    class filter_line;
        longint cancels[$];
        int     next_cancel;
        longint now;
        int     slot_row[FILTER_SLOTS];
        int     slot_group[FILTER_SLOTS];
        longint marked[][GROUPS];

        function new(int rows, longint start, longint cancel_cycles[$]);
            marked = new[rows];
            foreach (marked[n])
                foreach (marked[n][g])
                    marked[n][g] = NEVER;
            cancels = cancel_cycles;
            cancels.sort();
            next_cancel = 0;
            while (next_cancel < cancels.size() && cancels[next_cancel] <= start)
                next_cancel++;
            now = start;
            clear();
        endfunction

        function void clear();
            foreach (slot_row[s]) begin
                slot_row[s] = -1;
                slot_group[s] = 0;
            end
        endfunction

        function bit newest_is_last();
            foreach (slot_row[s])
                if (slot_row[s] >= 0)
                    return slot_group[s] == GROUPS - 1;
            return 0;
        endfunction

        // Move every slot on, the oldest group out towards the threshold unit
        function void shift(longint cycle, int row, int group);
            if (slot_row[FILTER_SLOTS - 1] >= 0)
                marked[slot_row[FILTER_SLOTS - 1]][slot_group[FILTER_SLOTS - 1]] = cycle + FILTER_TO_MARK;
            for (int s = FILTER_SLOTS - 1; s > 0; s--) begin
                slot_row[s] = slot_row[s - 1];
                slot_group[s] = slot_group[s - 1];
            end
            slot_row[0] = row;
            slot_group[0] = group;
        endfunction

        function void run_to(longint last);
            while (now < last) begin
                if (next_cancel < cancels.size() && cancels[next_cancel] == now + 1) begin
                    clear();
                    next_cancel++;
                    now++;
                end else if (newest_is_last()) begin
                    shift(now + 1, -1, 0);
                    now++;
                end else if (next_cancel < cancels.size() && cancels[next_cancel] <= last) begin
                    clear();
                    now = cancels[next_cancel];
                    next_cancel++;
                end else begin
                    now = last;
                end
            end
        endfunction

        function void arrive(longint cycle, int row, int group);
            run_to(cycle - 1);
            shift(cycle, row, group);
            now = cycle;
        endfunction
    endclass

    // Pass one row's records through the extraction queue of two entries. Each push
    // gives the cycle after its group was handled, its records (0 to 2) and whether
    // it carries the row's end. The head leaves every cycle, so an entry is still held
    // only in the cycle right after a push that left two entries.
    function automatic queue_result queue_row(bit [63:0] words[$], longint push_cycle[$], int push_count[$],
                                              bit push_end[$], bit held_in, longint last_in, longint kill);
        queue_result result;
        bit held;
        bit held_now;
        longint last;
        longint head[2];
        longint end_head;
        int used;
        int index;
        bit first;

        result = new();
        result.finish = NEVER;
        result.carried = 0;
        result.drops = 0;
        held = held_in;
        last = last_in;
        index = 0;
        first = 1;
        foreach (push_cycle[j]) begin
            used = (push_count[j] == 2) ? 2 : ((push_count[j] == 1 || push_end[j]) ? 1 : 0);
            if (used == 0)
                continue;
            held_now = held && last == push_cycle[j] - 1;
            if (first)
                result.carried = held_now;
            first = 0;
            if (held_now) begin
                head[0] = push_cycle[j] + 2;
                head[1] = NEVER;
                end_head = push_cycle[j] + 2;
                held = 1;
            end else begin
                head[0] = push_cycle[j] + 1;
                head[1] = push_cycle[j] + 2;
                end_head = (used == 2) ? push_cycle[j] + 2 : push_cycle[j] + 1;
                held = (used == 2);
            end
            for (int k = 0; k < push_count[j]; k++) begin
                if (head[k] == NEVER)
                    result.drops++;
                else if (head[k] < kill) begin
                    result.sent.push_back(words[index]);
                    result.sent_head.push_back(head[k]);
                end
                index++;
            end
            if (push_end[j] && end_head < kill)
                result.finish = end_head;
            last = push_cycle[j];
        end
        result.held = held;
        result.last_push = last;
        return result;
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

        // Background store, one word a row once written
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

        // Whether the row sequence still runs at a blanking beat
        function bit rows_running(longint cycle);
            return current.enabled && cycle <= current.rows_done;
        endfunction

        function void packet_beat(longint cycle, bit eol, bit [31:0] data);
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
                        if (rows_running(cycle)) begin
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

        // Rows of a frame that the pix_sof in the given cycle ends, with their records.
        // The schedule follows the row timing of the interface specification exactly.
        function frame_expect evaluate(frame_state frame, longint cut, bit final_pass);
            frame_expect result;
            row_expect row;
            row_setup_t setups[ROWS];
            int outcomes[ROWS];
            longint decided[ROWS];
            longint went[ROWS];
            longint cut_at[ROWS];
            longint thirds[ROWS];
            int order[$];
            longint stop;
            longint turn;
            longint start;
            longint free_at;
            longint decide;
            longint ready;
            longint fourth;
            longint stop_at;
            longint finished_max;
            int fetching;
            int length;
            bit have_previous;
            longint previous_s16;
            bit abandon_rest;

            record_list lists[ROWS];
            bit known[ROWS];
            bit [63:0] new_bg[ROWS];
            resampled_row pixels;
            longint cancels[$];
            longint kill[$];
            filter_line filter;
            longint push_cycle[$];
            int push_count[$];
            bit push_end[$];
            int ends[GROUPS];
            int spacing;
            longint issue;
            longint handled;
            queue_result passed;
            queue_result alone;
            bit held;
            longint last_push;
            bit unknown_rest;
            bit all_written;

            result = new();
            result.number = frame.number;
            result.enabled = frame.enabled;
            result.bg_default = frame.enabled && !frame.bg_valid;
            result.stream_errors = frame.stream_errors;
            result.rejected = frame.rejected;
            result.sof_cycle = frame.sof_cycle;
            stop = (cut == NEVER) ? NEVER : cut + 1;
            result.stop = stop;
            if (!frame.enabled)
                return result;

            // Schedule. Row setup takes a row at its turn once the fetch engine has
            // LAUNCH_LEAD fetches or fewer left and decides SETUP_CYCLES later.
            turn = frame.sof_cycle + FIRST_TURN;
            fetching = -1;
            have_previous = 0;
            previous_s16 = 0;
            abandon_rest = 0;
            for (int i = 0; i < ROWS; i++) begin
                setups[i] = '{default: 0};
                outcomes[i] = 0;
                decided[i] = NEVER;
                went[i] = NEVER;
                cut_at[i] = NEVER;
                thirds[i] = NEVER;
                if (abandon_rest) begin
                    outcomes[i] = OUT_ABANDON;
                    continue;
                end
                if (frame.table_known[i])
                    setups[i] = row_setup(frame.table_words[i], frame.camera, have_previous, previous_s16);
                else
                    setups[i].skip_reason = SKIP_ENTRY;
                if (setups[i].skip_reason == SKIP_NONE) begin
                    have_previous = 1;
                    previous_s16 = setups[i].s16;
                    if (setups[i].y + 3 < frame.camera.frame_lines)
                        thirds[i] = frame.line_start[setups[i].y + 3];
                end

                forever begin
                    start = turn;
                    if (fetching >= 0) begin
                        free_at = went[fetching] + setups[fetching].fetch_cycles - 1 - LAUNCH_LEAD;
                        if (cut_at[fetching] != NEVER && cut_at[fetching] + 1 < free_at)
                            free_at = cut_at[fetching] + 1;
                        if (free_at > start)
                            start = free_at;
                    end
                    decide = start + SETUP_CYCLES;
                    decided[i] = decide;

                    // A decision in the cycle of the cancel at pix_sof or later is lost
                    if (decide >= stop) begin
                        outcomes[i] = OUT_ABANDON;
                        break;
                    end
                    if (setups[i].skip_reason != SKIP_NONE) begin
                        outcomes[i] = OUT_SKIP;
                        turn = decide + 1;
                        break;
                    end
                    if (thirds[i] <= decide - 1) begin
                        outcomes[i] = OUT_LATE;
                        turn = decide + 1;
                        break;
                    end
                    ready = frame.line_done[setups[i].y + 1];
                    if (ready <= decide - 1) begin
                        went[i] = decide + DECIDE_TO_GO;
                        turn = decide + 2;

                        // The fetch engine refuses a row offered in the cycle of a cancel
                        if (decide + 1 == stop || (fetching >= 0 && cut_at[fetching] == decide + 1)) begin
                            outcomes[i] = OUT_CANCEL;
                        end else begin
                            outcomes[i] = OUT_PROCESS;
                            fetching = i;
                            order.push_back(i);
                            fourth = (setups[i].y + 4 < frame.camera.frame_lines) ? frame.line_start[setups[i].y + 4] : NEVER;
                            if (fourth != NEVER) begin
                                stop_at = (fourth + 1 > went[i]) ? fourth + 1 : went[i];
                                if (stop_at <= went[i] + setups[i].fetch_cycles - 1 && stop_at < stop) begin
                                    cut_at[i] = stop_at;
                                    outcomes[i] = OUT_CUT;
                                end
                            end
                        end
                        break;
                    end

                    // Wait for line y + 1 and take the row again
                    if (ready == NEVER) begin
                        outcomes[i] = OUT_ABANDON;
                        break;
                    end
                    turn = ready + WAIT_TO_TURN;
                end
                if (outcomes[i] == OUT_ABANDON)
                    abandon_rest = 1;
            end

            // The sequence ends with the last row's decision, and the last row that
            // went has ended well within 40 cycles of its last fetch
            frame.rows_done = (outcomes[ROWS - 1] == OUT_ABANDON) ? NEVER : decided[ROWS - 1];
            finished_max = (frame.rows_done == NEVER) ? NEVER : frame.rows_done + 8;
            foreach (order[n])
                if (finished_max != NEVER && went[order[n]] + setups[order[n]].fetch_cycles + 40 > finished_max)
                    finished_max = went[order[n]] + setups[order[n]].fetch_cycles + 40;
            frame.rows_finished = finished_max;
            if (!final_pass)
                return result;

            // Records of the rows that the fetch engine took
            for (int i = 0; i < ROWS; i++) begin
                row = new(i);
                row.mode = setups[i].mode;
                row.decide = decided[i];
                row.go = went[i];
                row.third = thirds[i];
                row.stop = stop;
                result.rows[i] = row;
                lists[i] = new();
                known[i] = 1;
                new_bg[i] = '0;
                if (outcomes[i] != OUT_ABANDON && setups[i].skip_reason == SKIP_NONE)
                    row.source_row = setups[i].y;
            end
            foreach (order[n]) begin
                int i;
                i = order[n];
                row = result.rows[i];
                row.go = went[i];
                row.cut = cut_at[i];
                pixels = resample(setups[i], frame.line_data[setups[i].y], frame.line_known[setups[i].y],
                                  frame.line_data[setups[i].y + 1], frame.line_known[setups[i].y + 1]);
                known[i] = pixels.known;
                new_bg[i] = background_word(pixels);
                if (!frame.bg_valid)
                    lists[i] = extract(pixels, setups[i].width, default_word(frame.camera.bg_default),
                                       frame.threshold, frame.number, i);
                else if (bg_unknown[i] || bg_words[i].size() != 1)
                    known[i] = 0;
                else
                    lists[i] = extract(pixels, setups[i].width, bg_words[i][0], frame.threshold, frame.number, i);
                row.all = lists[i].words;
            end

            // Cancels, each reaching the rows that went before it
            foreach (order[n])
                if (cut_at[order[n]] != NEVER)
                    cancels.push_back(cut_at[order[n]]);
            if (stop != NEVER)
                cancels.push_back(stop);
            foreach (order[n]) begin
                kill.push_back(NEVER);
                foreach (cancels[c])
                    if (cancels[c] >= went[order[n]] && cancels[c] < kill[n])
                        kill[n] = cancels[c];
                result.rows[order[n]].last_fetch = went[order[n]] + setups[order[n]].fetch_cycles - 1;
                if (cut_at[order[n]] != NEVER)
                    result.rows[order[n]].last_fetch = cut_at[order[n]] - 1;
            end

            // Groups through the filter. The last lane of group g issues in cycle
            // go + (g + 1) * spacing - 1.
            filter = new(order.size(), frame.sof_cycle, cancels);
            foreach (order[n]) begin
                spacing = (setups[order[n]].mode == MODE_SHARED) ? 1 : (setups[order[n]].mode == MODE_PAIR) ? 2 : 4;
                for (int g = 0; g < GROUPS; g++) begin
                    issue = went[order[n]] + (g + 1) * spacing - 1;
                    if (issue + FETCH_TO_FILTER >= kill[n])
                        break;
                    filter.arrive(issue + FETCH_TO_FILTER, n, g);
                end
            end
            filter.run_to(filter.now + 4 * FILTER_SLOTS);

            // Groups through extraction and the queue. A group is handled when the next
            // group of its row reaches extraction, the last one in the cycle after it
            // arrives, and its records enter the queue in the cycle after that.
            held = 0;
            last_push = NEVER;
            unknown_rest = 0;
            foreach (order[n]) begin
                int i;
                i = order[n];
                row = result.rows[i];
                if (!known[i])
                    unknown_rest = 1;
                if (unknown_rest) begin
                    row.unchecked = 1;
                    lists[i].words.delete();
                end
                foreach (ends[g])
                    ends[g] = 0;
                foreach (lists[i].words[k])
                    ends[int'(lists[i].words[k][35:27]) >> 2]++;
                push_cycle.delete();
                push_count.delete();
                push_end.delete();
                for (int g = 0; g < GROUPS; g++) begin
                    handled = (g < GROUPS - 1) ? filter.marked[n][g + 1] : filter.marked[n][g];
                    if (handled == NEVER)
                        break;
                    if (g == GROUPS - 1)
                        handled++;
                    if (handled + 1 >= kill[n])
                        break;
                    push_cycle.push_back(handled + 1);
                    push_count.push_back(ends[g]);
                    push_end.push_back(g == GROUPS - 1);
                end
                row.held_before = held;
                passed = queue_row(lists[i].words, push_cycle, push_count, push_end, held, last_push, kill[n]);
                row.sent = passed.sent;
                row.sent_head = passed.sent_head;
                row.queue_drops = passed.drops;
                row.counted = passed.sent.size() + passed.drops;
                row.finish = passed.finish;
                row.carried = passed.carried;
                if (passed.carried) begin
                    alone = queue_row(lists[i].words, push_cycle, push_count, push_end, 0, NEVER, kill[n]);
                    row.carry_matters = alone.sent.size() != passed.sent.size();
                    foreach (alone.sent[k])
                        if (k < passed.sent.size() && alone.sent[k] != passed.sent[k])
                            row.carry_matters = 1;
                end
                if (push_cycle.size() > 0) begin
                    held = passed.held && passed.finish != NEVER;
                    last_push = passed.last_push;
                end

                // A row that is still in progress at a cancel counts as cancelled
                if (outcomes[i] == OUT_PROCESS && passed.finish == NEVER)
                    outcomes[i] = OUT_CANCEL;
            end

            // Counts and background words
            all_written = 1;
            for (int i = 0; i < ROWS; i++) begin
                row = result.rows[i];
                row.outcomes = outcomes[i];
                if (outcomes[i] & (OUT_CANCEL | OUT_CUT | OUT_LATE | OUT_SKIP))
                    result.skipped++;
                if (outcomes[i] & (OUT_CUT | OUT_LATE))
                    result.overruns++;
                if (outcomes[i] & (OUT_ABANDON | OUT_CANCEL | OUT_CUT)) begin
                    all_written = 0;
                    continue;
                end
                bg_words[i].delete();
                bg_unknown[i] = 0;
                if (outcomes[i] == OUT_PROCESS) begin
                    if (known[i])
                        bg_words[i].push_back(new_bg[i]);
                    else
                        bg_unknown[i] = 1;
                end else begin
                    bg_words[i].push_back(default_word(frame.camera.bg_default));
                end
            end
            if (all_written)
                bg_valid = 1;
            return result;
        endfunction

        // Close the current frame at a new pix_sof or at reset
        function void finish_frame(longint cycle, bit with_trailer);
            frame_expect result;
            result = evaluate(current, cycle, 1);
            result.has_trailer = with_trailer;
            result.stream_errors = current.stream_errors;
            result.rejected = current.rejected;
            finished.push_back(result);
        endfunction
    endclass

endpackage
