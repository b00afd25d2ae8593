// Pixel stream receiver

module lmd_stream_rx
    import lmd_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,

    input  logic         pix_valid,
    input  logic         pix_sof,
    input  logic         pix_eol,
    input  logic [31:0]  pix_data,

    input  logic [10:0]  frame_lines,
    input  logic         rows_done,

    output logic         lb_wr_en,
    output logic [1:0]   lb_wr_row,
    output logic [8:0]   lb_wr_word,
    output logic [31:0]  lb_wr_data,

    output logic [10:0]  rx_line,
    output logic         rx_line_started,
    output logic         line_done,
    output logic         frame_sof,

    output logic         cam_accept,
    output logic [127:0] cam_payload,
    output logic         thr_accept,
    output logic [63:0]  thr_payload,

    output logic         tbl_wr_en,
    output logic [8:0]   tbl_wr_index,
    output logic [31:0]  tbl_wr_data,
    output logic         tbl_pkt_first,
    output logic         tbl_pkt_accept,
    output logic         tbl_pkt_reject,
    output logic [8:0]   tbl_pkt_first_index,
    output logic [9:0]   tbl_pkt_count,

    output logic         ev_stream_error,
    output logic         ev_rejected_packet
);

    // Input registers, with no logic ahead of them
    logic        beat_valid;
    logic        beat_sof;
    logic        beat_eol;
    logic [31:0] beat_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
            beat_sof   <= 1'b0;
            beat_eol   <= 1'b0;
            beat_data  <= '0;
        end else begin
            beat_valid <= pix_valid;
            beat_sof   <= pix_sof;
            beat_eol   <= pix_eol;
            beat_data  <= pix_data;
        end
    end

    // Line and frame state
    logic        synced;
    logic [10:0] line;
    logic        line_started;
    logic [8:0]  beat;
    logic        discard;

    // Packet state
    logic        packet_open;
    logic        packet_bad;
    logic        packet_over;
    logic [1:0]  packet_type;
    logic [9:0]  packet_index;
    logic [9:0]  packet_count;
    logic [8:0]  packet_first;
    logic [31:0] packet_check;

    // Camera and threshold payload shadow, used bits only
    logic [15:0] shadow_w0;
    logic [27:0] shadow_w1;
    logic [31:0] shadow_w2;
    logic [7:0]  shadow_w3;

    // Classify the beat
    logic        start_frame;
    logic        active;
    logic        in_blank;
    logic [10:0] current_line;
    logic [8:0]  current_beat;
    logic        current_blank;
    logic        current_discard;
    logic        pixel_beat;
    logic        packet_beat;
    logic        discard_beat;
    logic        last_beat;
    logic        line_end;
    logic        long_line;
    logic        short_line;
    logic        early_sof;
    logic [10:0] next_line;

    assign start_frame     = beat_valid && beat_sof;
    assign active          = beat_valid && (synced || beat_sof);
    assign in_blank        = (line >= frame_lines);
    assign current_line    = start_frame ? 11'd0 : line;
    assign current_beat    = start_frame ? 9'd0 : beat;
    assign current_blank   = !start_frame && in_blank;
    assign current_discard = !start_frame && discard;
    assign pixel_beat      = active && !current_discard && !current_blank;
    assign packet_beat     = active && !current_discard && current_blank;
    assign discard_beat    = active && current_discard;
    assign last_beat       = (current_beat == 9'(LINE_BEATS - 1));
    assign line_end        = pixel_beat && (last_beat || beat_eol);
    assign long_line       = pixel_beat && last_beat && !beat_eol;
    assign short_line      = pixel_beat && !last_beat && beat_eol;
    assign early_sof       = start_frame && synced && !in_blank;
    assign next_line       = current_line + 11'd1;

    // Decode a header beat
    logic [3:0]  header_type;
    logic [9:0]  header_first;
    logic [9:0]  header_count;
    logic [10:0] header_end;
    logic        header_ok;

    assign header_type  = beat_data[23:20];
    assign header_first = beat_data[19:10];
    assign header_count = beat_data[9:0];
    assign header_end   = {1'b0, header_first} + {1'b0, header_count};

    always_comb begin
        header_ok = 1'b0;
        if (beat_data[31:24] == PACKET_CODE) begin
            case (header_type)
                PACKET_CAMERA: header_ok = (header_count == 10'd4);
                PACKET_THRESH: header_ok = (header_count == 10'd2);
                PACKET_TABLE:  header_ok = (header_count != 10'd0) && (header_end <= 11'(TABLE_ROWS)) && rows_done;
                default:       header_ok = 1'b0;
            endcase
        end
    end

    // Classify packet beats
    logic header_beat;
    logic payload_beat;
    logic check_beat;
    logic over_beat;
    logic check_match;
    logic camera_ok;
    logic packet_good;
    logic packet_reject;

    assign header_beat  = packet_beat && !packet_open;
    assign payload_beat = packet_beat && packet_open && !packet_over && (packet_index != packet_count);
    assign check_beat   = packet_beat && packet_open && !packet_over && (packet_index == packet_count);
    assign over_beat    = packet_beat && packet_open && packet_over;
    assign check_match  = (beat_data == (packet_check ^ PACKET_CHECK));
    assign camera_ok    = (shadow_w0[10:0] >= 11'd2) && (shadow_w0[10:0] <= 11'd1080) && (shadow_w1[27:16] <= 12'd1919);
    assign packet_good  = check_beat && beat_eol && !packet_bad && check_match && ((packet_type != PACKET_CAMERA[1:0]) || camera_ok);

    // A packet is rejected where it ends: at pix_eol, or cut short by pix_sof
    assign packet_reject = (header_beat && beat_eol)
                        || ((payload_beat || over_beat) && beat_eol)
                        || (check_beat && beat_eol && !packet_good)
                        || (start_frame && synced && in_blank && packet_open);

    // A row-table packet that passed its header and failed later restarts
    // the table's coverage
    logic table_reject;

    assign table_reject = packet_reject && (header_beat ? (header_ok && (header_type == PACKET_TABLE))
                                                        : (!packet_bad && (packet_type == PACKET_TABLE[1:0])));

    // Track frames and lines
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            synced       <= 1'b0;
            line         <= '0;
            line_started <= 1'b0;
            beat         <= '0;
            discard      <= 1'b0;
        end else begin
            if (start_frame)
                synced <= 1'b1;

            if (line_end) begin
                line         <= next_line;
                line_started <= 1'b0;
                beat         <= '0;
            end else if (pixel_beat) begin
                line         <= current_line;
                line_started <= 1'b1;
                beat         <= current_beat + 9'd1;
            end

            if (long_line)
                discard <= 1'b1;
            else if (start_frame || (discard_beat && beat_eol))
                discard <= 1'b0;
        end
    end

    // Parse packets
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            packet_open  <= 1'b0;
            packet_bad   <= 1'b0;
            packet_over  <= 1'b0;
            packet_type  <= '0;
            packet_index <= '0;
            packet_count <= '0;
            packet_first <= '0;
            packet_check <= '0;
        end else begin
            if (start_frame) begin
                packet_open  <= 1'b0;
            end else if (header_beat) begin
                packet_open  <= !beat_eol;
                packet_bad   <= !header_ok;
                packet_over  <= 1'b0;
                packet_type  <= header_type[1:0];
                packet_index <= '0;
                packet_count <= header_count;
                packet_first <= header_first[8:0];
                packet_check <= beat_data;
            end else if (payload_beat) begin
                packet_open  <= !beat_eol;
                packet_index <= packet_index + 10'd1;
                packet_check <= packet_check ^ beat_data;
            end else if (check_beat) begin
                packet_open  <= !beat_eol;
                packet_over  <= 1'b1;
            end else if (over_beat) begin
                packet_open  <= !beat_eol;
            end
        end
    end

    // Hold the first four payload words
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shadow_w0 <= '0;
            shadow_w1 <= '0;
            shadow_w2 <= '0;
            shadow_w3 <= '0;
        end else if (payload_beat && (packet_index[9:2] == 8'd0)) begin
            case (packet_index[1:0])
                2'd0:    shadow_w0 <= beat_data[15:0];
                2'd1:    shadow_w1 <= beat_data[27:0];
                2'd2:    shadow_w2 <= beat_data;
                default: shadow_w3 <= beat_data[7:0];
            endcase
        end
    end

    // A short line 0 that ends on its pix_sof beat counts in the new frame,
    // so its error is sent a cycle after frame_sof, which takes the ended
    // frame's counts
    logic line_error;
    logic error_owed;

    assign line_error = long_line || short_line;

    // Register the write ports and events
    logic        table_write;
    logic [8:0]  table_index;
    logic        pixel_write;
    logic [1:0]  pixel_row;
    logic [8:0]  pixel_word;
    logic [31:0] beat_data_q;

    assign table_write = payload_beat && !packet_bad && (packet_type == PACKET_TABLE[1:0]);
    assign table_index = packet_first + packet_index[8:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pixel_write        <= 1'b0;
            pixel_row          <= '0;
            pixel_word         <= '0;
            beat_data_q        <= '0;
            tbl_wr_en          <= 1'b0;
            tbl_wr_index       <= '0;
            tbl_pkt_first      <= 1'b0;
            tbl_pkt_accept     <= 1'b0;
            tbl_pkt_reject     <= 1'b0;
            cam_accept         <= 1'b0;
            thr_accept         <= 1'b0;
            line_done          <= 1'b0;
            frame_sof          <= 1'b0;
            ev_stream_error    <= 1'b0;
            error_owed         <= 1'b0;
            ev_rejected_packet <= 1'b0;
        end else begin
            pixel_write        <= pixel_beat;
            pixel_row          <= current_line[1:0];
            pixel_word         <= current_beat;
            beat_data_q        <= beat_data;
            tbl_wr_en          <= table_write;
            tbl_wr_index       <= table_index;
            tbl_pkt_first      <= table_write && (packet_index == 10'd0);
            tbl_pkt_accept     <= packet_good && (packet_type == PACKET_TABLE[1:0]);
            tbl_pkt_reject     <= table_reject;
            cam_accept         <= packet_good && (packet_type == PACKET_CAMERA[1:0]);
            thr_accept         <= packet_good && (packet_type == PACKET_THRESH[1:0]);
            line_done          <= line_end;
            frame_sof          <= start_frame;
            ev_stream_error    <= early_sof || (line_error && !start_frame) || error_owed;
            error_owed         <= (line_error && start_frame) || (error_owed && line_error && !start_frame);
            ev_rejected_packet <= packet_reject;
        end
    end

    // Write the line buffer one cycle after the line state and frame_sof
    // change. A row that a new frame or line cancels has then issued its last
    // read before the beat lands, so no read meets the write's address.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lb_wr_en   <= 1'b0;
            lb_wr_row  <= '0;
            lb_wr_word <= '0;
            lb_wr_data <= '0;
        end else begin
            lb_wr_en   <= pixel_write;
            lb_wr_row  <= pixel_row;
            lb_wr_word <= pixel_word;
            lb_wr_data <= beat_data_q;
        end
    end

    // Outputs
    assign rx_line             = line;
    assign rx_line_started     = line_started;
    assign tbl_wr_data         = beat_data_q;
    assign tbl_pkt_first_index = packet_first;
    assign tbl_pkt_count       = packet_count;
    assign cam_payload         = {24'd0, shadow_w3, shadow_w2, 4'd0, shadow_w1, 16'd0, shadow_w0};
    assign thr_payload         = {14'd0, shadow_w1[17:0], 16'd0, shadow_w0};

endmodule
