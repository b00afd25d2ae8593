// Row setup multiplier

module lmd_setup_mult (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [17:0] a,
    input  logic [17:0] b,
    output logic [35:5] product
);

    // Operand registers
    logic [17:0] a_q;
    logic [17:0] b_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_q <= '0;
            b_q <= '0;
        end else begin
            a_q <= a;
            b_q <= b;
        end
    end

    // Form three 18x6 products. Bits 4:0 of the full product are never
    // used by row setup, so they are not kept.
    logic [23:5] part0_q;
    logic [23:0] part1_q;
    logic [23:0] part2_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            part0_q <= '0;
            part1_q <= '0;
            part2_q <= '0;
        end else begin
            part0_q <= 19'((24'(a_q) * 24'(b_q[5:0])) >> 5);
            part1_q <= 24'(a_q) * 24'(b_q[11:6]);
            part2_q <= 24'(a_q) * 24'(b_q[17:12]);
        end
    end

    // Add the low half, bits 17:6, and pass the high operands on
    logic [13:0] low_sum;
    logic [12:0] low_q;
    logic [1:0]  low_carry_q;
    logic [5:0]  high0_q;
    logic [11:0] high1_q;
    logic [17:0] high2_q;

    assign low_sum = 14'(part0_q[17:6]) + 14'(part1_q[11:0]) + 14'({part2_q[5:0], 6'd0});

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            low_q       <= '0;
            low_carry_q <= '0;
            high0_q     <= '0;
            high1_q     <= '0;
            high2_q     <= '0;
        end else begin
            low_q       <= {low_sum[11:0], part0_q[5]};
            low_carry_q <= low_sum[13:12];
            high0_q     <= part0_q[23:18];
            high1_q     <= part1_q[23:12];
            high2_q     <= part2_q[23:6];
        end
    end

    // Add the high half
    logic [17:0] high_sum;

    assign high_sum = 18'(high0_q) + 18'(high1_q) + high2_q + 18'(low_carry_q);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            product <= '0;
        else
            product <= {high_sum, low_q};
    end

endmodule
