// Output FIFO miter, frozen text against revision C

module lmd_out_fifo_miter (
    input  logic        clk,
    input  logic        srst_n,
    input  logic        rec_valid,
    input  logic [63:0] rec_data,
    input  logic        pt_ready,
    input  logic [31:0] read_value_low,
    input  logic [31:0] read_value_high
);

    logic [8:0]  frozen_free;
    logic        frozen_valid;
    logic [63:0] frozen_data;
    logic [8:0]  revision_free;
    logic        revision_valid;
    logic [63:0] revision_data;
    logic [31:0] read_word_low;
    logic [31:0] read_word_high;
    logic        started = 1'b0;

    // Drive both copies from the same free inputs
    lmd_out_fifo_frozen frozen (
        .clk       (clk),
        .srst_n    (srst_n),
        .rec_valid (rec_valid),
        .rec_data  (rec_data),
        .fifo_free (frozen_free),
        .pt_valid  (frozen_valid),
        .pt_data   (frozen_data),
        .pt_ready  (pt_ready)
    );

    lmd_out_fifo_c revision (
        .clk       (clk),
        .srst_n    (srst_n),
        .rec_valid (rec_valid),
        .rec_data  (rec_data),
        .fifo_free (revision_free),
        .pt_valid  (revision_valid),
        .pt_data   (revision_data),
        .pt_ready  (pt_ready)
    );

    // Share one read model per half between the copies. It loads a free
    // word whenever the frozen copy reads and holds it otherwise, as the
    // macro output does, so any contents and any outcome of a read that
    // meets a write are covered. Sharing is sound only because the memory
    // inputs of the two copies are asserted equal, so that a pair of real
    // macros would return the same words to both.
    always_ff @(posedge clk) begin
        if (frozen.u_low.rd_en) begin
            read_word_low <= read_value_low;
        end
        if (frozen.u_high.rd_en) begin
            read_word_high <= read_value_high;
        end
    end

    assign frozen.u_low.read_word    = read_word_low;
    assign frozen.u_high.read_word   = read_word_high;
    assign revision.u_low.read_word  = read_word_low;
    assign revision.u_high.read_word = read_word_high;

    // Hold reset in the first cycle and leave it free after
    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    always_comb begin
        if (!started) begin
            assume (!srst_n);
        end
    end

    // Keep the writer within the free count. These are the block's own
    // write-side checks, taken on the frozen copy because the upstream
    // logic obeys them.
    always_comb begin
        if (srst_n) begin
            assume (!(rec_valid && frozen_free == 9'd0));
            assume (!(rec_valid && rec_data[63:62] == 2'b01 && frozen_free < 9'd2));
        end
    end

    // Compare the ports. The first cycle is left out because the
    // registers start at any value until the first reset edge.
    always_comb begin
        if (started) begin
            assert (revision_valid == frozen_valid);
            assert (revision_data == frozen_data);
            assert (revision_free == frozen_free);
        end
    end

    // Compare the memory accesses
    always_comb begin
        if (started) begin
            assert (revision.u_low.wr_en == frozen.u_low.wr_en);
            assert (revision.u_low.wr_addr == frozen.u_low.wr_addr);
            assert (revision.u_low.wr_data == frozen.u_low.wr_data);
            assert (revision.u_low.rd_en == frozen.u_low.rd_en);
            assert (revision.u_low.rd_addr == frozen.u_low.rd_addr);
            assert (revision.u_high.wr_en == frozen.u_high.wr_en);
            assert (revision.u_high.wr_addr == frozen.u_high.wr_addr);
            assert (revision.u_high.wr_data == frozen.u_high.wr_data);
            assert (revision.u_high.rd_en == frozen.u_high.rd_en);
            assert (revision.u_high.rd_addr == frozen.u_high.rd_addr);
        end
    end

    // Relate revision C's entries to the frozen registers. The induction
    // needs these because a word behind a refused head can differ for any
    // number of cycles before it reaches the port. They are asserted, never
    // assumed, so they add proof work and no constraint. C's front entry
    // holds the frozen next word while that is valid and the held word
    // otherwise, and C's second entry holds the held word. The data are
    // compared even while invalid, because an empty head loads the front
    // word and pt_data shows it. The first assertion holds in the frozen
    // copy alone, and the front word relies on it.
    always_comb begin
        if (started) begin
            assert (!frozen.next_valid || frozen.head_valid);
            assert (revision.read_valid == frozen.read_valid);
            assert (revision.front_valid == (frozen.next_valid | frozen.held_valid));
            assert (revision.front_data == (frozen.next_valid ? frozen.next_data : frozen.held_data));
            assert (revision.second_valid == (frozen.next_valid & frozen.held_valid));
            assert (revision.second_data == frozen.held_data);
        end
    end

endmodule
