// Scan shift check
`timescale 1ns/1ps

module lmd_scan_tb;

    localparam real PERIOD_NS = 40.0;

    logic        clk = 1'b0;
    logic        rst_n;
    logic        scan_en;
    logic        test_mode;
    logic [7:0]  scan_in;
    logic [7:0]  scan_out;
    logic        pix_valid;
    logic        pix_sof;
    logic        pix_eol;
    logic [31:0] pix_data;
    logic        pt_valid;
    logic [63:0] pt_data;
    logic        pt_ready;

    lmd dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in),
        .scan_out  (scan_out),
        .pix_valid (pix_valid),
        .pix_sof   (pix_sof),
        .pix_eol   (pix_eol),
        .pix_data  (pix_data),
        .pt_valid  (pt_valid),
        .pt_data   (pt_data),
        .pt_ready  (pt_ready)
    );

    `include "scan_chains.svh"

    localparam int SHIFTS = 2 * SCAN_LONGEST + 8;

    always #(PERIOD_NS / 2) clk = ~clk;

    logic pattern  [SCAN_CHAINS][SHIFTS];
    logic observed [SCAN_CHAINS][SHIFTS];
    int errors = 0;

    // Does scan_out follow scan_in with this length and inversion?
    function automatic bit follows(int chain, int length, bit inverted);
        for (int shift = length - 1; shift < SHIFTS; shift++) begin
            if (observed[chain][shift] !== (pattern[chain][shift - length + 1] ^ inverted)) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    // Check each flop against the bit that should have reached it
    task automatic check_positions(int shift);
        for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
            int wrong = 0;
            for (int position = 0; position < scan_length[chain]; position++) begin
                if (scan_bit(chain, position) !== pattern[chain][shift - position]) begin
                    if (wrong < 5) begin
                        $error("chain %0d position %0d holds %b after shift %0d, expected %b",
                               chain, position, scan_bit(chain, position), shift, pattern[chain][shift - position]);
                    end
                    wrong++;
                end
            end
            if (wrong > 0) begin
                errors++;
                $display("scan: chain %0d has %0d flops out of place", chain, wrong);
            end
        end
    endtask

    initial begin
        // Shift mode with reset held inactive
        rst_n = 1'b1;
        scan_en = 1'b1;
        test_mode = 1'b1;
        scan_in = '0;
        pix_valid = 1'b0;
        pix_sof = 1'b0;
        pix_eol = 1'b0;
        pix_data = '0;
        pt_ready = 1'b0;
        for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
            for (int shift = 0; shift < SHIFTS; shift++) begin
                pattern[chain][shift] = 1'($urandom);
            end
        end
        if (SCAN_TRACE_ERRORS > 0 || SCAN_UNCHAINED > 0) begin
            errors++;
            $error("the netlist's chains do not trace cleanly: %0d trace errors, %0d flops on no chain",
                   SCAN_TRACE_ERRORS, SCAN_UNCHAINED);
        end
        $display("scan: shifting %0d bits into %0d chains, the longest %0d flops", SHIFTS, SCAN_CHAINS, SCAN_LONGEST);

        // Apply each bit at a falling edge, and look after the rising one
        @(negedge clk);
        for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
            scan_in[chain] = pattern[chain][0];
        end
        for (int shift = 0; shift < SHIFTS; shift++) begin
            @(negedge clk);
            for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
                observed[chain][shift] = scan_out[chain];
            end
            if (shift == SCAN_LONGEST) begin
                check_positions(shift);
            end
            if (shift + 1 < SHIFTS) begin
                for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
                    scan_in[chain] = pattern[chain][shift + 1];
                end
            end
        end

        // Each chain's length as scan_out shows it
        for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
            int measured;
            measured = -1;
            for (int length = 1; length <= SCAN_LONGEST + 4 && measured < 0; length++) begin
                if (follows(chain, length, scan_out_inverted[chain])) begin
                    measured = length;
                end
            end
            if (measured == scan_length[chain]) begin
                $display("scan: chain %0d is %0d flops long", chain, measured);
            end else begin
                errors++;
                $error("chain %0d: %0d flops traced, but scan_out follows scan_in after %0d shifts",
                       chain, scan_length[chain], measured);
            end
        end

        if (errors == 0) begin
            $display("SCAN PASS");
        end else begin
            $display("SCAN FAIL");
        end
        $finish;
    end

endmodule
