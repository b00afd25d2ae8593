// Two-port 256x32 SRAM, formal read model

module lmd_sram_2p_256x32 (
    input  logic        clk,
    input  logic        wr_en,
    input  logic [7:0]  wr_addr,
    input  logic [31:0] wr_data,
    input  logic        rd_en,
    input  logic [7:0]  rd_addr,
    output logic [31:0] rd_data,
    input  logic [31:0] read_word
);

    // The output FIFO leaves read_word unconnected. The miter drives it by
    // hierarchical name from the read model that both copies share.
    assign rd_data = read_word;

endmodule
