// Single-port 256x64 SRAM, formal read model

module lmd_sram_1p_256x64 (
    input  logic        clk,
    input  logic        en,
    input  logic        we,
    input  logic [7:0]  addr,
    input  logic [63:0] wr_data,
    output logic [63:0] rd_data,
    input  logic [63:0] read_word
);

    // The unit leaves read_word unconnected. The miter drives it by
    // hierarchical name from the read model that both copies share.
    assign rd_data = read_word;

endmodule
