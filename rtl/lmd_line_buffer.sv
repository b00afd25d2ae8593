// Line buffer

module lmd_line_buffer (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         cancel,

    input  logic         lb_wr_en,
    input  logic [1:0]   lb_wr_row,
    input  logic [8:0]   lb_wr_word,
    input  logic [31:0]  lb_wr_data,

    input  logic [7:0]   read_enable,
    input  logic [63:0]  read_address,
    input  logic         read_swap,

    output logic [127:0] window_top,
    output logic [127:0] window_bottom
);

    localparam logic [7:0] SLOT_BASE = 8'd120;

    // Place the written word
    logic [2:0] write_bank;
    logic [7:0] write_address;

    assign write_bank = {lb_wr_row[0], lb_wr_word[1:0]};
    assign write_address = {1'b0, lb_wr_word[8:2]} + (lb_wr_row[1] ? SLOT_BASE : 8'd0);

    // Drop the reads that reach the banks in the cycle of a cancel. The
    // cancel comes with the first write of the line that replaces the row
    // being read, and the macro must never read and write one address.
    logic [7:0] bank_read;

    assign bank_read = cancel ? 8'd0 : read_enable;

    // Instance the banks, 0 to 3 for even rows and 4 to 7 for odd rows
    logic [31:0] read_data [8];
    logic [31:0] captured  [8];
    logic [7:0]  write_enable;

    for (genvar bank = 0; bank < 8; bank++) begin : g_bank
        assign write_enable[bank] = lb_wr_en && write_bank == 3'(bank);

        lmd_sram_2p_256x32 u_bank (
            .clk     (clk),
            .wr_en   (write_enable[bank]),
            .wr_addr (write_address),
            .wr_data (lb_wr_data),
            .rd_en   (bank_read[bank]),
            .rd_addr (read_address[8 * bank +: 8]),
            .rd_data (read_data[bank])
        );

        // Capture at the macro with no logic ahead of the register
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                captured[bank] <= '0;
            end else begin
                captured[bank] <= read_data[bank];
            end
        end

        // Check for a read and a write of one address
        assert property (@(posedge clk) disable iff (!rst_n)
            !(write_enable[bank] && bank_read[bank]
              && write_address == read_address[8 * bank +: 8]));
    end

    // Follow the read to the capture register
    logic swap_read;
    logic swap_captured;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            swap_read <= 1'b0;
            swap_captured <= 1'b0;
        end else begin
            swap_read <= read_swap;
            swap_captured <= swap_read;
        end
    end

    // Put row y on top and send the window to the lanes
    logic [127:0] even_words;
    logic [127:0] odd_words;

    assign even_words = {captured[3], captured[2], captured[1], captured[0]};
    assign odd_words = {captured[7], captured[6], captured[5], captured[4]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_top <= '0;
            window_bottom <= '0;
        end else begin
            window_top <= swap_captured ? odd_words : even_words;
            window_bottom <= swap_captured ? even_words : odd_words;
        end
    end

endmodule
