// Depth reciprocal by Newton iteration

module lmd_recip (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [4:0]  age,
    input  logic [15:0] z,
    input  logic [15:0] f_h,
    input  logic [15:0] f_x,
    output logic [28:0] scaled
);

    // Cycles after the table read at which each step runs
    localparam logic [4:0] AGE_DETECT    = 5'd2;
    localparam logic [4:0] AGE_NORMALISE = 5'd3;
    localparam logic [4:0] AGE_ISSUE_T0  = 5'd4;
    localparam logic [4:0] AGE_ISSUE_R1  = 5'd12;
    localparam logic [4:0] AGE_ISSUE_P   = 5'd20;
    localparam logic [4:0] AGE_ISSUE_Q   = 5'd21;

    // Find the leading one
    logic [3:0] lead;
    logic [3:0] lead_q;

    always_comb begin
        lead = 4'd0;
        for (int i = 1; i < 16; i++) begin
            if (z[i])
                lead = 4'(i);
        end
    end

    // Normalise and look up the seed
    logic [15:0] mantissa;
    logic [15:0] mantissa_q;
    logic [17:0] seed;

    assign mantissa = z << (4'd15 - lead_q);

    always_comb begin
        case (mantissa[14:11])
            4'd0:    seed = 18'd127100;
            4'd1:    seed = 18'd119837;
            4'd2:    seed = 18'd113360;
            4'd3:    seed = 18'd107546;
            4'd4:    seed = 18'd102300;
            4'd5:    seed = 18'd97542;
            4'd6:    seed = 18'd93207;
            4'd7:    seed = 18'd89241;
            4'd8:    seed = 18'd85598;
            4'd9:    seed = 18'd82241;
            4'd10:   seed = 18'd79138;
            4'd11:   seed = 18'd76260;
            4'd12:   seed = 18'd73584;
            4'd13:   seed = 18'd71090;
            4'd14:   seed = 18'd68759;
            default: seed = 18'd66576;
        endcase
    end

    // Newton terms from the last product
    logic [35:5] product;
    logic [18:0] t;
    logic [17:0] e;
    logic [17:0] r_next;

    assign t = product[33:15];

    always_comb begin
        if (t[18])
            e = 18'd0;
        else if (t[17:0] == 18'd0)
            e = 18'h3FFFF;
        else
            e = ~t[17:0] + 18'd1;
    end

    assign r_next = product[35] ? 18'h3FFFF : product[34:17];

    // Hold the estimate
    logic [17:0] r_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lead_q     <= '0;
            mantissa_q <= '0;
            r_q        <= '0;
        end else begin
            if (age == AGE_DETECT)
                lead_q <= lead;

            if (age == AGE_NORMALISE) begin
                mantissa_q <= mantissa;
                r_q        <= seed;
            end else if ((age == AGE_ISSUE_R1) || (age == AGE_ISSUE_P)) begin
                r_q <= r_next;
            end
        end
    end

    // Select the multiplier operands
    logic [17:0] operand_a;
    logic [17:0] operand_b;

    always_comb begin
        case (age)
            AGE_ISSUE_T0: begin
                operand_a = 18'(mantissa_q);
                operand_b = r_q;
            end
            AGE_ISSUE_R1: begin
                operand_a = 18'(mantissa_q);
                operand_b = r_next;
            end
            AGE_ISSUE_P: begin
                operand_a = 18'(f_h);
                operand_b = r_next;
            end
            AGE_ISSUE_Q: begin
                operand_a = 18'(f_x);
                operand_b = r_q;
            end
            default: begin
                operand_a = r_q;
                operand_b = e;
            end
        endcase
    end

    lmd_setup_mult u_mult (
        .clk     (clk),
        .rst_n   (rst_n),
        .a       (operand_a),
        .b       (operand_b),
        .product (product)
    );

    // Undo the normalisation of the row and step products
    assign scaled = product[33:5] >> lead_q;

endmodule
