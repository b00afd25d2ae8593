// Ridge filter

module lmd_ridge (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        frame_sof,
    input  logic        row_cancel,

    input  logic        pix_grp_valid,
    input  logic [31:0] pix_grp,
    input  logic [6:0]  pix_grp_col,
    input  logic [8:0]  pix_grp_row,
    input  logic [4:0]  pix_grp_w,
    input  logic        pix_grp_first,
    input  logic        pix_grp_last,

    output logic        rg_valid,
    output logic [6:0]  rg_col,
    output logic [8:0]  rg_row,
    output logic        rg_first,
    output logic        rg_last,
    output logic [31:0] rg_pix,
    output logic [47:0] rg_centre,
    output logic [55:0] rg_resp,
    output logic [3:0]  rg_eligible,
    output logic [4:0]  rg_w
);

    // A group leaves the delay line once six newer groups are behind it,
    // because the right box of its last column reaches 24 columns ahead.
    localparam int LOOKAHEAD = 6;

    // Prefix sums are kept at positions 3 to 55. The newest group sits at
    // 52 to 55 and the group that leaves at 28 to 31.
    localparam int FIRST_POSITION = 3;
    localparam int NEWEST_POSITION = 52;
    localparam int POSITIONS = 56 - FIRST_POSITION;

    // Cancel at a new frame and at line y + 4 of a row still fetching
    logic cancel;

    assign cancel = frame_sof || row_cancel;

    // Clock the filter only while a group moves through it
    logic ridge_clk;
    logic enable;
    logic shift;
    logic flush;
    logic input_valid;
    logic output_pending;
    logic select_valid;
    logic box_valid;
    logic present_valid;

    assign enable = pix_grp_valid || input_valid || flush || output_pending
        || select_valid || box_valid || present_valid || cancel;

    lmd_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (enable),
        .scan_en   (scan_en),
        .gated_clk (ridge_clk)
    );

    // Register the group and its partial sums
    logic       input_first;
    logic       input_last;
    logic [7:0] input_sum0;
    logic [8:0] input_sum1;
    logic [9:0] input_sum2;
    logic [9:0] input_sum3;
    logic [8:0] input_row;
    logic [4:0] input_w;
    logic [8:0] pair_sum;

    assign pair_sum = {1'b0, pix_grp[7:0]} + {1'b0, pix_grp[15:8]};

    always_ff @(posedge ridge_clk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
            input_first <= 1'b0;
            input_last <= 1'b0;
            input_sum0 <= '0;
            input_sum1 <= '0;
            input_sum2 <= '0;
            input_sum3 <= '0;
            input_row <= '0;
            input_w <= '0;
        end else begin
            input_valid <= pix_grp_valid && !cancel;
            if (pix_grp_valid) begin
                input_first <= pix_grp_first;
                input_last <= pix_grp_last;
                input_sum0 <= pix_grp[7:0];
                input_sum1 <= pair_sum;
                input_sum2 <= {1'b0, pair_sum} + {2'b00, pix_grp[23:16]};
                input_sum3 <= {1'b0, pair_sum} + {1'b0, {1'b0, pix_grp[23:16]} + {1'b0, pix_grp[31:24]}};
            end
            if (pix_grp_valid && pix_grp_first) begin
                input_row <= pix_grp_row;
                input_w <= pix_grp_w;
            end
        end
    end

    // Flush a row's tail with empty slots while no newer group stands
    // behind it. Empty slots inside a row would move its taps, so a tail
    // with the next row behind it moves on with that row's groups.
    logic [LOOKAHEAD-1:0] entry_valid;
    logic [LOOKAHEAD-1:0] entry_first;
    logic [LOOKAHEAD-1:0] entry_last;

    always_comb begin
        flush = 1'b0;
        for (int entry = LOOKAHEAD - 1; entry >= 0; entry--) begin
            if (entry_valid[entry]) begin
                flush = entry_last[entry];
            end
        end
    end

    assign shift = input_valid || flush;

    // Extend the running sum modulo 4096. It is never cleared, and an
    // empty slot repeats it, so a row's first box starts from the sum
    // before the row, whatever came before.
    logic [11:0] running_sum;
    logic [11:0] new_prefix [4];

    assign new_prefix[0] = running_sum + (input_valid ? {4'd0, input_sum0} : 12'd0);
    assign new_prefix[1] = running_sum + (input_valid ? {3'd0, input_sum1} : 12'd0);
    assign new_prefix[2] = running_sum + (input_valid ? {2'd0, input_sum2} : 12'd0);
    assign new_prefix[3] = running_sum + (input_valid ? {2'd0, input_sum3} : 12'd0);

    // Shift the delay line
    logic [11:0]          prefix [FIRST_POSITION:55];
    logic [POSITIONS*12-1:0] prefix_flat;
    logic                 output_first;
    logic                 output_last;
    logic [8:0]           output_row;
    logic [4:0]           output_w;

    always_ff @(posedge ridge_clk or negedge rst_n) begin
        if (!rst_n) begin
            running_sum <= '0;
            for (int position = FIRST_POSITION; position <= 55; position++) begin
                prefix[position] <= '0;
            end
            entry_valid <= '0;
            entry_first <= '0;
            entry_last <= '0;
            output_pending <= 1'b0;
            output_first <= 1'b0;
            output_last <= 1'b0;
            output_row <= '0;
            output_w <= '0;
        end else begin
            if (shift) begin
                running_sum <= new_prefix[3];
                for (int position = FIRST_POSITION; position < NEWEST_POSITION; position++) begin
                    prefix[position] <= prefix[position + 4];
                end
                for (int column = 0; column < 4; column++) begin
                    prefix[NEWEST_POSITION + column] <= new_prefix[column];
                end
                entry_first <= {entry_first[LOOKAHEAD-2:0], input_first};
                entry_last <= {entry_last[LOOKAHEAD-2:0], input_last};
                output_first <= entry_first[LOOKAHEAD-1];
                output_last <= entry_last[LOOKAHEAD-1];
                if (entry_valid[LOOKAHEAD-1] && entry_first[LOOKAHEAD-1]) begin
                    output_row <= input_row;
                    output_w <= input_w;
                end
            end
            if (cancel) begin
                entry_valid <= '0;
                output_pending <= 1'b0;
            end else if (shift) begin
                entry_valid <= {entry_valid[LOOKAHEAD-2:0], input_valid};
                output_pending <= entry_valid[LOOKAHEAD-1];
            end else begin
                output_pending <= 1'b0;
            end
        end
    end

    for (genvar position = FIRST_POSITION; position <= 55; position++) begin : g_flat
        assign prefix_flat[12 * (position - FIRST_POSITION) +: 12] = prefix[position];
    end

    // Form the box sums per column
    logic [47:0] centre;
    logic [55:0] response;

    for (genvar lane = 0; lane < 4; lane++) begin : g_column
        lmd_ridge_column #(.LANE(lane)) u_column (
            .clk      (ridge_clk),
            .rst_n    (rst_n),
            .prefix   (prefix_flat),
            .width    (output_w[3:0]),
            .centre   (centre[12 * lane +: 12]),
            .response (response[14 * lane +: 14])
        );
    end

    // Follow the taps with the group's own pixels and tags
    logic        select_first;
    logic        select_last;
    logic [6:0]  select_col;
    logic [8:0]  select_row;
    logic [4:0]  select_w;
    logic [31:0] select_pix;
    logic [31:0] own_pixels;

    for (genvar lane = 0; lane < 4; lane++) begin : g_pixel
        assign own_pixels[8 * lane +: 8] = prefix[28 + lane][7:0] - prefix[27 + lane][7:0];
    end

    always_ff @(posedge ridge_clk or negedge rst_n) begin
        if (!rst_n) begin
            select_valid <= 1'b0;
            select_first <= 1'b0;
            select_last <= 1'b0;
            select_col <= '0;
            select_row <= '0;
            select_w <= '0;
            select_pix <= '0;
        end else begin
            select_valid <= output_pending && !cancel;
            if (output_pending) begin
                select_first <= output_first;
                select_last <= output_last;
                select_col <= output_first ? 7'd0 : select_col + 7'd1;
                select_row <= output_row;
                select_w <= output_w;
                select_pix <= own_pixels;
            end
        end
    end

    // Mark the columns whose three boxes lie inside the row
    logic [3:0] eligible;
    logic [3:0] half_width;
    logic [5:0] lowest;
    logic [9:0] highest;

    assign half_width = select_w[4:1];
    assign lowest = {2'b00, half_width} + {1'b0, select_w};
    assign highest = 10'd512 + {6'd0, half_width} - {4'd0, select_w, 1'b0};

    for (genvar lane = 0; lane < 4; lane++) begin : g_eligible
        logic [9:0] column;

        assign column = {1'b0, select_col, 2'(lane)};
        assign eligible[lane] = column >= {4'd0, lowest} && column <= highest;
    end

    logic        box_first;
    logic        box_last;
    logic [6:0]  box_col;
    logic [8:0]  box_row;
    logic [4:0]  box_w;
    logic [31:0] box_pix;
    logic [3:0]  box_eligible;

    always_ff @(posedge ridge_clk or negedge rst_n) begin
        if (!rst_n) begin
            box_valid <= 1'b0;
            box_first <= 1'b0;
            box_last <= 1'b0;
            box_col <= '0;
            box_row <= '0;
            box_w <= '0;
            box_pix <= '0;
            box_eligible <= '0;
        end else begin
            box_valid <= select_valid && !cancel;
            box_first <= select_first;
            box_last <= select_last;
            box_col <= select_col;
            box_row <= select_row;
            box_w <= select_w;
            box_pix <= select_pix;
            box_eligible <= eligible;
        end
    end

    // Present the group
    always_ff @(posedge ridge_clk or negedge rst_n) begin
        if (!rst_n) begin
            present_valid <= 1'b0;
            rg_first <= 1'b0;
            rg_last <= 1'b0;
            rg_col <= '0;
            rg_row <= '0;
            rg_w <= '0;
            rg_pix <= '0;
            rg_eligible <= '0;
        end else begin
            present_valid <= box_valid && !cancel;
            rg_first <= box_first;
            rg_last <= box_last;
            rg_col <= box_col;
            rg_row <= box_row;
            rg_w <= box_w;
            rg_pix <= box_pix;
            rg_eligible <= box_eligible;
        end
    end

    // A group shown in the cycle of a cancel belongs to the cancelled row
    assign rg_valid = present_valid && !cancel;
    assign rg_centre = centre;
    assign rg_resp = response;

    // Check the incoming groups
    assert property (@(posedge clk) disable iff (!rst_n)
        pix_grp_valid |-> pix_grp_first == (pix_grp_col == 7'd0)
                          && pix_grp_last == (pix_grp_col == 7'd127));

    assert property (@(posedge clk) disable iff (!rst_n)
        pix_grp_valid && pix_grp_first |-> pix_grp_w >= 5'd2 && pix_grp_w <= 5'd16);

endmodule
