// Interpolation lane

module lmd_lane (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         enable,
    input  logic         load,

    input  logic [127:0] window_top,
    input  logic [127:0] window_bottom,
    input  logic [3:0]   column,
    input  logic [3:0]   fx,
    input  logic [3:0]   fy,
    input  logic         left_inside,
    input  logic         right_inside,

    output logic [7:0]   pixel
);

    // Gate the lane's clock
    logic lane_clk;

    lmd_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (enable),
        .scan_en   (scan_en),
        .gated_clk (lane_clk)
    );

    // Select the 2x2 taps
    logic [3:0] right_column;
    logic [7:0] top_left;
    logic [7:0] top_right;
    logic [7:0] bottom_left;
    logic [7:0] bottom_right;

    assign right_column = column + 4'd1;
    assign top_left = left_inside ? window_top[8 * column +: 8] : 8'd0;
    assign top_right = right_inside ? window_top[8 * right_column +: 8] : 8'd0;
    assign bottom_left = left_inside ? window_bottom[8 * column +: 8] : 8'd0;
    assign bottom_right = right_inside ? window_bottom[8 * right_column +: 8] : 8'd0;

    // Register the taps and weights
    logic [7:0] tap_top_left;
    logic [7:0] tap_top_right;
    logic [7:0] tap_bottom_left;
    logic [7:0] tap_bottom_right;
    logic [4:0] tap_weight_left;
    logic [3:0] tap_weight_right;
    logic [4:0] tap_weight_top;
    logic [3:0] tap_weight_bottom;

    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            tap_top_left <= '0;
            tap_top_right <= '0;
            tap_bottom_left <= '0;
            tap_bottom_right <= '0;
            tap_weight_left <= '0;
            tap_weight_right <= '0;
            tap_weight_top <= '0;
            tap_weight_bottom <= '0;
        end else begin
            tap_top_left <= top_left;
            tap_top_right <= top_right;
            tap_bottom_left <= bottom_left;
            tap_bottom_right <= bottom_right;
            tap_weight_left <= 5'd16 - {1'b0, fx};
            tap_weight_right <= fx;
            tap_weight_top <= 5'd16 - {1'b0, fy};
            tap_weight_bottom <= fy;
        end
    end

    // Weight horizontally
    logic [11:0] top_products;
    logic [11:0] bottom_products;

    assign top_products = {4'd0, tap_top_left} * {7'd0, tap_weight_left}
        + {4'd0, tap_top_right} * {8'd0, tap_weight_right};
    assign bottom_products = {4'd0, tap_bottom_left} * {7'd0, tap_weight_left}
        + {4'd0, tap_bottom_right} * {8'd0, tap_weight_right};

    // Register the row sums
    logic [11:0] top_sum;
    logic [11:0] bottom_sum;
    logic [4:0]  sum_weight_top;
    logic [3:0]  sum_weight_bottom;

    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            top_sum <= '0;
            bottom_sum <= '0;
            sum_weight_top <= '0;
            sum_weight_bottom <= '0;
        end else begin
            top_sum <= top_products;
            bottom_sum <= bottom_products;
            sum_weight_top <= tap_weight_top;
            sum_weight_bottom <= tap_weight_bottom;
        end
    end

    // Weight vertically and round
    logic [15:0] weighted;

    assign weighted = {4'd0, top_sum} * {11'd0, sum_weight_top}
        + {4'd0, bottom_sum} * {12'd0, sum_weight_bottom} + 16'd128;

    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            pixel <= '0;
        end else if (load) begin
            pixel <= weighted[15:8];
        end
    end

endmodule
