// Single-port 512x32 SRAM, formal read model with a two-cycle read

module lmd_sram_1p_512x32 (
    input  logic        clk,
    input  logic        en,
    input  logic        we,
    input  logic [8:0]  addr,
    input  logic [31:0] wr_data,
    output logic [31:0] rd_data,
    input  logic [31:0] read_word
);

    // The miter drives read_word by hierarchical name with the word of the
    // last read. In the cycle after a read the output is any value, and an
    // access in that cycle spoils the word until the next read.
    logic read_last;
    logic disturbed;

    (* anyseq *) logic [31:0] unsettled;

    always_ff @(posedge clk) begin
        read_last <= en && !we;
        if (en && !we)
            disturbed <= 1'b0;
        else if (read_last && en)
            disturbed <= 1'b1;
    end

    assign rd_data = (read_last || disturbed) ? unsettled : read_word;

endmodule
