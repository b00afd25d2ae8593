// Fetch engine

module lmd_fetch_engine
    import lmd_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        cancel,

    input  logic        row_go,
    input  logic [8:0]  row_index,
    input  logic [10:0] row_y,
    input  logic [3:0]  row_fy,
    input  logic [25:0] row_x0,
    input  logic [15:0] row_step,
    input  logic [1:0]  row_mode,
    input  logic [4:0]  row_w,
    output logic        fetch_busy,
    output logic [9:0]  fetch_left,

    output logic [7:0]  read_enable,
    output logic [63:0] read_address,
    output logic        read_swap,

    output logic [3:0]  lane_enable,
    output logic [3:0]  lane_load,
    output logic [15:0] lane_column,
    output logic [15:0] lane_fx,
    output logic [3:0]  lane_fy,
    output logic [3:0]  lane_left_inside,
    output logic [3:0]  lane_right_inside,

    output logic        pix_grp_valid,
    output logic [6:0]  pix_grp_col,
    output logic [8:0]  pix_grp_row,
    output logic [4:0]  pix_grp_w,
    output logic        pix_grp_first,
    output logic        pix_grp_last
);

    // A lane request waits for the bank read, the capture register and the
    // window register. In the lane, the tap and first product registers
    // come before the output register.
    localparam int REQUEST_DELAY = 3;
    localparam int LANE_DEPTH = 2;

    localparam logic [7:0]        SLOT_BASE = 8'd120;
    localparam logic signed [9:0] LAST_WORD_GROUP = 10'sd119;

    // Hold the row being issued. Its tags stay until its first group
    // leaves, which is long before the next row is taken.
    logic        busy;
    logic [8:0]  left;
    logic [1:0]  mode;
    logic [17:0] group_step;
    logic        slot_even;
    logic        slot_odd;
    logic        top_odd;
    logic [3:0]  fy;
    logic [8:0]  tag_row;
    logic [4:0]  tag_w;
    logic [25:0] lane_x [4];

    // Count issue cycles of a row, less one
    function automatic logic [8:0] last_cycle_of(input logic [1:0] row_mode_code);
        case (row_mode_code)
            ROW_MODE_SHARED: begin
                return 9'd127;
            end
            ROW_MODE_PAIR: begin
                return 9'd255;
            end
            default: begin
                return 9'd511;
            end
        endcase
    endfunction

    // Decode the cycle within the row
    logic [8:0] cycle;
    logic [6:0] group;
    logic [3:0] active;
    logic [1:0] first_lane;

    // Turn the down count into the cycle with an xor
    assign cycle = left ^ last_cycle_of(mode);

    always_comb begin
        case (mode)
            ROW_MODE_SHARED: begin
                group = cycle[6:0];
                active = 4'b1111;
                first_lane = 2'd0;
            end
            ROW_MODE_PAIR: begin
                group = cycle[7:1];
                active = cycle[0] ? 4'b1100 : 4'b0011;
                first_lane = {cycle[0], 1'b0};
            end
            default: begin
                group = cycle[8:2];
                active = 4'b0001 << cycle[1:0];
                first_lane = cycle[1:0];
            end
        endcase
    end

    // Find the start columns of the lanes
    logic [25:0] start_x [4];
    logic [25:0] step_wide;

    assign step_wide = {10'd0, row_step};
    assign start_x[0] = row_x0;
    assign start_x[1] = row_x0 + step_wide;
    assign start_x[2] = row_x0 + {step_wide[24:0], 1'b0};
    assign start_x[3] = row_x0 + {step_wide[24:0], 1'b0} + step_wide;

    // Take a row in the last issue cycle of the one before, or when idle
    logic accept;

    assign accept = row_go && !cancel;
    assign fetch_busy = busy;
    assign fetch_left = busy ? {1'b0, left} : 10'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            left <= '0;
            mode <= ROW_MODE_SHARED;
            group_step <= '0;
            slot_even <= 1'b0;
            slot_odd <= 1'b0;
            top_odd <= 1'b0;
            fy <= '0;
            tag_row <= '0;
            tag_w <= '0;
        end else if (cancel) begin
            busy <= 1'b0;
            left <= '0;
        end else if (accept) begin
            busy <= 1'b1;
            left <= last_cycle_of(row_mode);
            mode <= row_mode;
            group_step <= {row_step, 2'b00};
            slot_even <= row_y[1] ^ row_y[0];
            slot_odd <= row_y[1];
            top_odd <= row_y[0];
            fy <= row_fy;
            tag_row <= row_index;
            tag_w <= row_w;
        end else if (busy) begin
            busy <= left != 9'd0;
            left <= left - 9'd1;
        end
    end

    // Advance each lane by four columns when it issues
    for (genvar lane = 0; lane < 4; lane++) begin : g_running_sum
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                lane_x[lane] <= '0;
            end else if (row_go) begin
                lane_x[lane] <= start_x[lane];
            end else if (busy && active[lane]) begin
                lane_x[lane] <= lane_x[lane] + {8'd0, group_step};
            end
        end
    end

    // Take the window base from the first active lane
    logic [11:0]       lane_word [4];
    logic [11:0]       first_word;
    logic signed [9:0] word_group;
    logic signed [9:0] next_group;
    logic              word_group_in_image;
    logic              next_group_in_image;

    for (genvar lane = 0; lane < 4; lane++) begin : g_word
        assign lane_word[lane] = lane_x[lane][25:14];
    end

    assign first_word = lane_word[first_lane];
    assign word_group = first_word[11:2];
    assign next_group = word_group + 10'sd1;
    assign word_group_in_image = word_group >= 10'sd0 && word_group <= LAST_WORD_GROUP;
    assign next_group_in_image = next_group >= 10'sd0 && next_group <= LAST_WORD_GROUP;

    // Form the bank addresses
    logic [7:0]  bank_enable;
    logic [63:0] bank_address;

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
        logic       wraps;
        logic [6:0] bank_group;
        logic       in_image;

        // Banks left of the base word hold the window's last words
        assign wraps = bank < first_word[1:0];
        assign bank_group = wraps ? next_group[6:0] : word_group[6:0];
        assign in_image = wraps ? next_group_in_image : word_group_in_image;

        assign bank_enable[bank] = busy && in_image;
        assign bank_enable[bank + 4] = busy && in_image;
        assign bank_address[8 * bank +: 8] = {1'b0, bank_group} + (slot_even ? SLOT_BASE : 8'd0);
        assign bank_address[8 * (bank + 4) +: 8] = {1'b0, bank_group} + (slot_odd ? SLOT_BASE : 8'd0);
    end

    // Register the reads
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_enable <= '0;
            read_address <= '0;
            read_swap <= 1'b0;
        end else begin
            read_enable <= cancel ? 8'd0 : bank_enable;
            read_address <= bank_address;
            read_swap <= top_odd;
        end
    end

    // Form the lane requests
    logic [3:0]  issue;
    logic [15:0] request_column;
    logic [15:0] request_fx;
    logic [3:0]  request_left_inside;
    logic [3:0]  request_right_inside;

    assign issue = busy && !cancel ? active : 4'b0000;

    for (genvar lane = 0; lane < 4; lane++) begin : g_request
        logic signed [13:0] pixel_index;

        assign pixel_index = lane_x[lane][25:12];
        assign request_column[4 * lane +: 4] = lane_x[lane][15:12];
        assign request_fx[4 * lane +: 4] = lane_x[lane][11:8];
        assign request_left_inside[lane] = pixel_index >= 14'sd0 && pixel_index <= 14'sd1919;
        assign request_right_inside[lane] = pixel_index >= -14'sd1 && pixel_index <= 14'sd1918;

        // Both taps of an issued lane must fall in the 16-pixel window
        logic [13:0] window_offset;

        assign window_offset = lane_x[lane][25:12] - {first_word, 2'b00};

        assert property (@(posedge clk) disable iff (!rst_n)
            issue[lane] |-> window_offset <= 14'd14);
    end

    // Delay the requests to the window
    logic [3:0]  delayed_valid  [REQUEST_DELAY + 1];
    logic [15:0] delayed_column [REQUEST_DELAY + 1];
    logic [15:0] delayed_fx     [REQUEST_DELAY + 1];
    logic [3:0]  delayed_fy     [REQUEST_DELAY + 1];
    logic [3:0]  delayed_left   [REQUEST_DELAY + 1];
    logic [3:0]  delayed_right  [REQUEST_DELAY + 1];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int stage = 0; stage <= REQUEST_DELAY; stage++) begin
                delayed_valid[stage] <= '0;
                delayed_column[stage] <= '0;
                delayed_fx[stage] <= '0;
                delayed_fy[stage] <= '0;
                delayed_left[stage] <= '0;
                delayed_right[stage] <= '0;
            end
        end else begin
            delayed_valid[0] <= issue;
            delayed_column[0] <= request_column;
            delayed_fx[0] <= request_fx;
            delayed_fy[0] <= fy;
            delayed_left[0] <= request_left_inside;
            delayed_right[0] <= request_right_inside;
            for (int stage = 1; stage <= REQUEST_DELAY; stage++) begin
                delayed_valid[stage] <= cancel ? 4'b0000 : delayed_valid[stage - 1];
                delayed_column[stage] <= delayed_column[stage - 1];
                delayed_fx[stage] <= delayed_fx[stage - 1];
                delayed_fy[stage] <= delayed_fy[stage - 1];
                delayed_left[stage] <= delayed_left[stage - 1];
                delayed_right[stage] <= delayed_right[stage - 1];
            end
        end
    end

    assign lane_column = delayed_column[REQUEST_DELAY];
    assign lane_fx = delayed_fx[REQUEST_DELAY];
    assign lane_fy = delayed_fy[REQUEST_DELAY];
    assign lane_left_inside = delayed_left[REQUEST_DELAY];
    assign lane_right_inside = delayed_right[REQUEST_DELAY];

    // Track each lane through its pipeline
    logic [3:0] lane_valid [LANE_DEPTH];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int stage = 0; stage < LANE_DEPTH; stage++) begin
                lane_valid[stage] <= '0;
            end
        end else begin
            lane_valid[0] <= cancel ? 4'b0000 : delayed_valid[REQUEST_DELAY];
            for (int stage = 1; stage < LANE_DEPTH; stage++) begin
                lane_valid[stage] <= cancel ? 4'b0000 : lane_valid[stage - 1];
            end
        end
    end

    // Clock each lane while it holds a column
    assign lane_enable = delayed_valid[REQUEST_DELAY] | lane_valid[0] | lane_valid[1];
    assign lane_load = lane_valid[LANE_DEPTH - 1];

    // Carry the group number along
    localparam int GROUP_DEPTH = REQUEST_DELAY + 1 + LANE_DEPTH;

    logic [6:0] delayed_group [GROUP_DEPTH];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int stage = 0; stage < GROUP_DEPTH; stage++) begin
                delayed_group[stage] <= '0;
            end
        end else begin
            delayed_group[0] <= group;
            for (int stage = 1; stage < GROUP_DEPTH; stage++) begin
                delayed_group[stage] <= delayed_group[stage - 1];
            end
        end
    end

    // Present the group with the last lane's pixel
    logic group_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            group_valid <= 1'b0;
            pix_grp_col <= '0;
            pix_grp_row <= '0;
            pix_grp_w <= '0;
            pix_grp_first <= 1'b0;
            pix_grp_last <= 1'b0;
        end else begin
            group_valid <= lane_load[3] && !cancel;
            if (lane_load[3]) begin
                pix_grp_col <= delayed_group[GROUP_DEPTH - 1];
                pix_grp_first <= delayed_group[GROUP_DEPTH - 1] == 7'd0;
                pix_grp_last <= delayed_group[GROUP_DEPTH - 1] == 7'd127;
                if (delayed_group[GROUP_DEPTH - 1] == 7'd0) begin
                    pix_grp_row <= tag_row;
                    pix_grp_w <= tag_w;
                end
            end
        end
    end

    // A group shown in the cycle of a cancel belongs to the cancelled row
    assign pix_grp_valid = group_valid && !cancel;

    // Check the row hand-over
    assert property (@(posedge clk) disable iff (!rst_n)
        row_go |-> fetch_left == 10'd0);

    assert property (@(posedge clk) disable iff (!rst_n)
        row_go |-> row_mode != 2'd3);

endmodule
