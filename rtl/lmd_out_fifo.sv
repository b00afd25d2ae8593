// Output FIFO and point port

module lmd_out_fifo (
    input  logic        clk,
    input  logic        srst_n,
    input  logic        rec_valid,
    input  logic [63:0] rec_data,
    output logic [8:0]  fifo_free,
    output logic        pt_valid,
    output logic [63:0] pt_data,
    input  logic        pt_ready
);

    logic [7:0]  write_pointer;
    logic [7:0]  read_pointer;
    logic [8:0]  free_count;
    logic        read_issue;
    logic        read_valid;
    logic        held_valid;
    logic [63:0] memory_data;
    logic [63:0] held_data;
    logic        head_valid;
    logic [63:0] head_data;
    logic        next_valid;
    logic [63:0] next_data;

    // Store the low and high halves
    lmd_sram_2p_256x32 u_low (
        .clk     (clk),
        .wr_en   (rec_valid),
        .wr_addr (write_pointer),
        .wr_data (rec_data[31:0]),
        .rd_en   (read_issue),
        .rd_addr (read_pointer),
        .rd_data (memory_data[31:0])
    );

    lmd_sram_2p_256x32 u_high (
        .clk     (clk),
        .wr_en   (rec_valid),
        .wr_addr (write_pointer),
        .wr_data (rec_data[63:32]),
        .rd_en   (read_issue),
        .rd_addr (read_pointer),
        .rd_data (memory_data[63:32])
    );

    // Read when a stored record exists and the path behind the macros has
    // room for one more even if pt_ready stays low. The path holds four
    // words: the macro output (kept until the next read), the capture
    // register and the two entries of the output stage.
    assign read_issue = ~free_count[8] & ~(read_valid & held_valid & next_valid & head_valid);

    // Advance the pointers and count free entries
    always_ff @(posedge clk) begin
        if (!srst_n) begin
            write_pointer <= 8'd0;
            read_pointer  <= 8'd0;
            free_count    <= 9'd256;
        end else begin
            write_pointer <= write_pointer + {7'd0, rec_valid};
            read_pointer  <= read_pointer + {7'd0, read_issue};
            free_count    <= free_count + {8'd0, read_issue} - {8'd0, rec_valid};
        end
    end

    assign fifo_free = free_count;

    // Output stage and capture register. pt_ready selects between two next
    // states formed from flops alone, so that its path is a buffer tree and
    // one mux level. The capture register loads the macro output whenever
    // it is empty or its word moves on.
    always_ff @(posedge clk) begin
        if (!srst_n) begin
            head_valid <= 1'b0;
            head_data  <= 64'd0;
            next_valid <= 1'b0;
            next_data  <= 64'd0;
            held_valid <= 1'b0;
            held_data  <= 64'd0;
            read_valid <= 1'b0;
        end else if (pt_ready) begin
            head_valid <= next_valid | held_valid;
            head_data  <= next_valid ? next_data : held_data;
            next_valid <= next_valid & held_valid;
            next_data  <= held_data;
            held_valid <= read_valid;
            held_data  <= memory_data;
            read_valid <= read_issue;
        end else begin
            head_valid <= head_valid | held_valid;
            head_data  <= head_valid ? head_data : held_data;
            next_valid <= next_valid | (head_valid & held_valid);
            next_data  <= next_valid ? next_data : held_data;
            held_valid <= (held_valid & next_valid) | read_valid;
            held_data  <= (held_valid & next_valid) ? held_data : memory_data;
            read_valid <= read_issue | (read_valid & held_valid & next_valid);
        end
    end

    assign pt_valid = head_valid;
    assign pt_data  = head_data;

    // Check the offered record, address use and capacity
    property offer_stable;
        @(posedge clk) (srst_n && pt_valid && !pt_ready) |=> (pt_valid && $stable(pt_data));
    endproperty

    property no_same_address;
        @(posedge clk) disable iff (!srst_n) !(rec_valid && read_issue && write_pointer == read_pointer);
    endproperty

    property no_overflow;
        @(posedge clk) disable iff (!srst_n) rec_valid |-> (free_count != 9'd0);
    endproperty

    property record_leaves_trailer_entry;
        @(posedge clk) disable iff (!srst_n) (rec_valid && rec_data[63:62] == 2'b01) |-> (free_count >= 9'd2);
    endproperty

    assert property (offer_stable);
    assert property (no_same_address);
    assert property (no_overflow);
    assert property (record_leaves_trailer_entry);

endmodule
