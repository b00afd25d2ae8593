// Four-state reset check
`timescale 1ns/1ps

module lmd_reset_x_tb;

    localparam real PERIOD_NS = 7.407;
    localparam int RESET_CYCLES = 8;
    localparam int IDLE_CYCLES = 300;
    localparam int FRAME_GAP_CYCLES = 40;
    localparam int DRAIN_CYCLES = 2000;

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

    always #(PERIOD_NS / 2) clk = ~clk;

    int errors = 0;
    int checked = 0;
    bit stitched = 0;
    int records = 0;

    // Check the control outputs, and a record's data while it is offered
    task automatic check_outputs(string phase);
        checked++;
        if ($isunknown(pt_valid)) begin
            errors++;
            $error("%s: pt_valid is unknown at %0t", phase, $time);
        end
        if (!stitched && $isunknown(scan_out)) begin
            errors++;
            $error("%s: scan_out is unknown (%b) at %0t", phase, scan_out, $time);
        end
        if (pt_valid === 1'b1 && $isunknown(pt_data)) begin
            errors++;
            $error("%s: pt_data is unknown while offered (%h) at %0t", phase, pt_data, $time);
        end
        if (pt_valid === 1'b1 && pt_ready === 1'b1) begin
            records++;
        end
        if (errors > 10) begin
            $display("XCHECK FAIL");
            $fatal(1, "stopping after %0d errors", errors);
        end
    endtask

    // Send a frame's first beat, with the data unknown again afterwards
    task automatic send_frame_start();
        @(negedge clk);
        pix_valid = 1'b1;
        pix_sof = 1'b1;
        pix_data = 32'h0;
        @(negedge clk);
        check_outputs("stream");
        pix_valid = 1'b0;
        pix_sof = 1'b0;
        pix_data = 'x;
    endtask

    initial begin
        // Leave scan_out unchecked on a stitched netlist, where it is the
        // last flop of a chain and matters only in shift mode
        if ($test$plusargs("stitched")) begin
            stitched = 1;
            $display("xcheck: stitched netlist, scan_out not checked");
        end

        // Every input but reset starts unknown. Without reset, the run is
        // expected to fail.
        if ($test$plusargs("no_reset")) begin
            $display("xcheck: running without reset, so the check is expected to fail");
            rst_n = 1'b1;
        end else begin
            $display("xcheck: asserting rst_n with every other input unknown");
            rst_n = 1'b0;
        end
        scan_en = 1'bx;
        test_mode = 1'bx;
        scan_in = 'x;
        pix_valid = 1'bx;
        pix_sof = 1'bx;
        pix_eol = 1'bx;
        pix_data = 'x;
        pt_ready = 1'bx;
        repeat (2) @(negedge clk);

        // Hold reset in functional mode, with the data inputs still unknown
        scan_en = 1'b0;
        test_mode = 1'b0;
        pix_valid = 1'b0;
        pix_sof = 1'b0;
        pix_eol = 1'b0;
        pt_ready = 1'b0;
        $display("xcheck: functional mode for %0d cycles before release", RESET_CYCLES);
        repeat (RESET_CYCLES) @(negedge clk);
        check_outputs("reset");
        if (pt_valid !== 1'b0) begin
            errors++;
            $error("reset: pt_valid is %b at the end of reset", pt_valid);
        end

        // Release reset and idle with pt_ready moving
        rst_n = 1'b1;
        $display("xcheck: released rst_n, idling %0d cycles", IDLE_CYCLES);
        repeat (IDLE_CYCLES) begin
            @(negedge clk);
            check_outputs("idle");
            pt_ready = 1'($urandom);
        end

        // Start two frames, so that the first frame's status trailer is sent
        $display("xcheck: two frame starts, then draining for %0d cycles", DRAIN_CYCLES);
        pt_ready = 1'b1;
        send_frame_start();
        repeat (FRAME_GAP_CYCLES) begin
            @(negedge clk);
            check_outputs("frame");
        end
        send_frame_start();
        repeat (DRAIN_CYCLES) begin
            @(negedge clk);
            check_outputs("drain");
        end

        $display("xcheck: %0d cycles checked, %0d records taken, %0d errors", checked, records, errors);
        if (errors == 0) begin
            $display("XCHECK PASS");
        end else begin
            $display("XCHECK FAIL");
        end
        $finish;
    end

endmodule
