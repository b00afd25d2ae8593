// Output row setup and scheduler

module lmd_row_setup
    import lmd_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        frame_sof,
    input  logic        frame_enabled,
    input  logic [10:0] frame_lines,
    input  logic [11:0] y_h,
    input  logic [11:0] x_c,
    input  logic [15:0] f_h,
    input  logic [15:0] f_x,

    input  logic [10:0] rx_line,
    input  logic        rx_line_started,

    output logic        tbl_rd_en,
    output logic [8:0]  tbl_rd_index,
    input  logic [31:0] tbl_rd_data,

    input  logic        fetch_busy,
    input  logic [9:0]  fetch_left,

    output logic        row_go,
    output logic [8:0]  row_index,
    output logic [10:0] row_y,
    output logic [3:0]  row_fy,
    output logic [25:0] row_x0,
    output logic [15:0] row_step,
    output logic [1:0]  row_mode,
    output logic [4:0]  row_w,
    output logic        row_skip,
    output logic [8:0]  skip_index,
    output logic        ev_overrun,
    output logic        row_cancel,
    output logic        rows_done
);

    // Cycles after the table read. The read is launched 28 cycles ahead of
    // the fetch engine freeing up, so the row starts 27 cycles after its
    // read, and a row that cannot start by cycle 31 is read again.
    localparam logic [4:0] AGE_POSITION  = 5'd24;
    localparam logic [4:0] AGE_STEP      = 5'd25;
    localparam logic [4:0] AGE_DECIDE    = 5'd26;
    localparam logic [4:0] AGE_LAST_HOLD = 5'd30;
    localparam logic [9:0] LAUNCH_LEAD   = 10'd28;

    // Step limits of the fetch modes, 4.12
    localparam logic [15:0] STEP_SHARED_MAX = 16'd14336;
    localparam logic [15:0] STEP_PAIR_MAX   = 16'd40960;

    typedef enum logic [2:0] {
        ST_DONE,
        ST_START,
        ST_IDLE,
        ST_SETUP,
        ST_HOLD,
        ST_WAIT
    } state_t;

    state_t      state;
    logic [4:0]  age;
    logic [8:0]  row_count;
    logic        first_row;
    logic        overrun_owed;

    // Gate the datapath while no row is in setup. The gate is open during
    // reset so that the registers are cleared even where reset is low from
    // time zero and no falling edge reaches them.
    logic setup_clk;
    logic setup_active;

    assign setup_active = (state == ST_SETUP) || (state == ST_HOLD);

    lmd_clock_gate u_setup_gate (
        .clk       (clk),
        .enable    (setup_active || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (setup_clk)
    );

    // Capture the table entry. The macro holds its output from one read to
    // the next, so the register loads in every setup cycle and no enable
    // sits between it and the macro.
    logic [20:0] entry_q;
    logic [15:0] entry_z;
    logic [4:0]  entry_w;

    assign entry_z = entry_q[15:0];
    assign entry_w = entry_q[20:16];

    always_ff @(posedge setup_clk or negedge rst_n) begin
        if (!rst_n)
            entry_q <= '0;
        else
            entry_q <= tbl_rd_data[20:0];
    end

    // Reciprocal and the row and step products
    logic [28:0] scaled;

    lmd_recip u_recip (
        .clk    (setup_clk),
        .rst_n  (rst_n),
        .age    (age),
        .z      (entry_z),
        .f_h    (f_h),
        .f_x    (f_x),
        .scaled (scaled)
    );

    // Source row in sixteenths and the step
    logic [24:0] position_q;
    logic [26:0] s16;
    logic [14:0] s16_q;
    logic        s16_outside_q;
    logic [15:0] step_q;
    logic        step_over_q;

    assign s16 = 27'($signed({y_h, 4'd0})) + 27'(position_q);

    always_ff @(posedge setup_clk or negedge rst_n) begin
        if (!rst_n) begin
            position_q    <= '0;
            s16_q         <= '0;
            s16_outside_q <= 1'b0;
            step_q        <= '0;
            step_over_q   <= 1'b0;
        end else begin
            if (age == AGE_POSITION)
                position_q <= scaled[28:4];

            if (age == AGE_STEP) begin
                s16_q         <= s16[14:0];
                s16_outside_q <= (s16[26:15] != 12'd0);
                step_q        <= scaled[15:0];
                step_over_q   <= (scaled[28:16] != 13'd0);
            end
        end
    end

    // Check the row
    logic [14:0] row_s16_q;
    logic [14:0] reference_s16_q;
    logic [10:0] y;
    logic [11:0] y_plus1;
    logic [11:0] y_plus3;
    logic        entry_ok;
    logic        in_frame;
    logic        in_order;
    logic        row_ok;
    logic        lines_ready;
    logic        slot_taken;
    logic        fetch_ready;
    logic        go;

    assign y           = s16_q[14:4];
    assign y_plus1     = 12'(y) + 12'd1;
    assign y_plus3     = 12'(y) + 12'd3;
    assign entry_ok    = (entry_z != 16'd0) && (entry_w >= 5'd2) && (entry_w <= 5'd16);
    assign in_frame    = !s16_outside_q && (y <= frame_lines - 11'd2);
    assign in_order    = first_row || (s16_q >= reference_s16_q);
    assign row_ok      = entry_ok && in_frame && in_order && !step_over_q;
    assign lines_ready = (12'(rx_line) > y_plus1);
    assign slot_taken  = (12'(rx_line) > y_plus3) || ((12'(rx_line) == y_plus3) && rx_line_started);
    assign fetch_ready = (fetch_left <= 10'd1);

    // Start column and fetch mode
    logic [25:0] x0;
    logic [1:0]  mode;

    assign x0 = {2'd0, x_c, 12'd0} - {2'd0, step_q, 8'd0};

    always_comb begin
        if (step_q <= STEP_SHARED_MAX)
            mode = ROW_MODE_SHARED;
        else if (step_q <= STEP_PAIR_MAX)
            mode = ROW_MODE_PAIR;
        else
            mode = ROW_MODE_SINGLE;
    end

    // Decide at the end of setup, or while holding for the fetch engine
    logic decide;
    logic skip;

    assign decide = ((state == ST_SETUP) && (age == AGE_DECIDE)) || (state == ST_HOLD);
    assign skip   = decide && (state == ST_SETUP) && (!row_ok || slot_taken);
    assign go     = decide && !skip && lines_ready && fetch_ready && !frame_sof;

    // Keep the position of the last row that passed the static checks,
    // whether it then goes, waits or is late
    always_ff @(posedge setup_clk or negedge rst_n) begin
        if (!rst_n)
            reference_s16_q <= '0;
        else if (decide && (state == ST_SETUP) && row_ok)
            reference_s16_q <= s16_q;
    end

    // Row descriptor, held from row_go to the next
    always_ff @(posedge setup_clk or negedge rst_n) begin
        if (!rst_n) begin
            row_s16_q <= '0;
            row_index <= '0;
            row_x0    <= '0;
            row_step  <= '0;
            row_mode  <= '0;
            row_w     <= '0;
        end else if (go) begin
            row_s16_q <= s16_q;
            row_index <= row_count;
            row_x0    <= x0;
            row_step  <= step_q;
            row_mode  <= mode;
            row_w     <= entry_w;
        end
    end

    assign row_y  = row_s16_q[14:4];
    assign row_fy = row_s16_q[3:0];

    // Cancel the rows in progress when line y + 4 starts while the fetching
    // row still reads line y. Only a short line can bring this about. The
    // line is kept from row_go on, because the descriptor already holds the
    // next row during the last fetch cycle of the one before.
    logic [11:0] overwrite_line_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            overwrite_line_q <= '0;
        else if (row_go)
            overwrite_line_q <= 12'(row_y) + 12'd4;
    end

    assign row_cancel = fetch_busy && ((12'(rx_line) > overwrite_line_q) || ((12'(rx_line) == overwrite_line_q) && rx_line_started));

    // Schedule rows
    logic last_row;

    assign last_row = (row_count == 9'(TABLE_ROWS - 1));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= ST_DONE;
            age          <= '0;
            row_count    <= '0;
            first_row    <= 1'b1;
            row_go       <= 1'b0;
            row_skip     <= 1'b0;
            ev_overrun   <= 1'b0;
            overrun_owed <= 1'b0;
            skip_index   <= '0;
        end else begin
            row_go   <= go;
            row_skip <= skip && !frame_sof;

            // A late row and a cancel by line y + 4 in one cycle give two
            // overrun pulses, the second a cycle later
            ev_overrun   <= (skip && row_ok && !frame_sof) || row_cancel || overrun_owed;
            overrun_owed <= skip && row_ok && !frame_sof && row_cancel;

            if (skip)
                skip_index <= row_count;

            // Age counts the cycles since the table read, and the hold ends
            // before it passes 31. The fetch engine's first address follows
            // row_go by one cycle, so the 32-cycle bound holds.
            assert (!row_go || (age >= 5'd27));

            if (setup_active)
                age <= age + 5'd1;
            else
                age <= '0;

            if (frame_sof) begin
                state     <= ST_START;
                row_count <= '0;
                first_row <= 1'b1;
            end else begin
                case (state)
                    ST_START: begin
                        state <= frame_enabled ? ST_IDLE : ST_DONE;
                    end
                    ST_IDLE: begin
                        if (!row_go && (fetch_left <= LAUNCH_LEAD))
                            state <= ST_SETUP;
                    end
                    ST_SETUP, ST_HOLD: begin
                        if (decide && (state == ST_SETUP) && row_ok)
                            first_row <= 1'b0;

                        if (go || skip) begin
                            row_count <= row_count + 9'd1;
                            state     <= last_row ? ST_DONE : ST_IDLE;
                        end else if (decide && !lines_ready) begin
                            state <= ST_WAIT;
                        end else if (age == AGE_DECIDE) begin
                            state <= ST_HOLD;
                        end else if ((state == ST_HOLD) && (age == AGE_LAST_HOLD)) begin
                            state <= ST_IDLE;
                        end
                    end
                    ST_WAIT: begin
                        if (lines_ready)
                            state <= ST_IDLE;
                    end
                    default: begin
                        state <= ST_DONE;
                    end
                endcase
            end
        end
    end

    // Outputs
    assign tbl_rd_en    = (state == ST_SETUP) && (age == 5'd0);
    assign tbl_rd_index = row_count;
    assign rows_done    = (state == ST_DONE);

endmodule
