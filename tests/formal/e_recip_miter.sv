// Reciprocal miter, revision C1 against E

module e_recip_miter (
    input logic clk
);

    // Free inputs, changed only at rising edges
    (* anyseq *) logic        next_rst_n;
    (* anyseq *) logic        next_scan_en;
    (* anyseq *) logic        next_enable;
    (* anyseq *) logic [4:0]  next_age;
    (* anyseq *) logic [15:0] next_reference_z;
    (* anyseq *) logic [15:0] next_revision_z;
    (* anyseq *) logic [15:0] next_f_h;
    (* anyseq *) logic [15:0] next_f_x;

    logic        rst_n = 1'b0;
    logic        scan_en;
    logic        enable;
    logic [4:0]  age;
    logic [15:0] reference_z;
    logic [15:0] revision_z;
    logic [15:0] f_h;
    logic [15:0] f_x;

    always_ff @(posedge clk) begin
        rst_n       <= next_rst_n;
        scan_en     <= next_scan_en;
        enable      <= next_enable;
        age         <= next_age;
        reference_z <= next_reference_z;
        revision_z  <= next_revision_z;
        f_h         <= next_f_h;
        f_x         <= next_f_x;
    end

    // Hold reset in the first cycle
    logic started = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    always_comb begin
        if (!started)
            assume (!rst_n);
    end

    // The depth is taken only at ages 2 and 3. At any other age the two
    // copies get unrelated depths.
    always_comb begin
        if ((age == 5'd2) || (age == 5'd3))
            assume (reference_z == revision_z);
    end

    // One gated clock for both copies, as the setup gate gives it
    logic gated_clk;

    lmd_clock_gate u_gate (
        .clk       (clk),
        .enable    (enable || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    logic [28:0] reference_scaled;
    logic [28:0] revision_scaled;

    lmd_recip_c1 reference (
        .clk (gated_clk), .rst_n (rst_n), .age (age), .z (reference_z), .f_h (f_h), .f_x (f_x),
        .scaled (reference_scaled)
    );

    lmd_recip_e revision (
        .clk (gated_clk), .rst_n (rst_n), .age (age), .z (revision_z), .f_h (f_h), .f_x (f_x),
        .scaled (revision_scaled)
    );

    // Cut the multiplier out of both copies and give them one free product.
    // Both copies hold the same text, its registers all reset with rst_n on
    // the same clock, so equal operands in every cycle give equal products.
    // The free value is registered, because the reader turns an undriven
    // variable into a constant of unknown bits that each reader gets anew.
    (* anyseq *) logic [35:5] next_product;
    logic [35:5] product;

    always_ff @(posedge clk) begin
        product <= next_product;
    end

    assign reference.u_mult.free_product = product;
    assign revision.u_mult.free_product  = product;

    // Compare the output, the multiplier's operands and every register
    always_comb begin
        if (started) begin
            assert (reference_scaled == revision_scaled);
            assert (reference.u_mult.a == revision.u_mult.a);
            assert (reference.u_mult.b == revision.u_mult.b);
            assert (reference.lead_q == revision.lead_q);
            assert (reference.mantissa_q == revision.mantissa_q);
            assert (reference.r_q == revision.r_q);
        end
    end

endmodule
