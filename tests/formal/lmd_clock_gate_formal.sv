// Clock gate, formal model of the latch-based cell

module lmd_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic scan_en,
    output logic gated_clk
);

    // Hold the enable through the high phase, as the cell's latch does
    logic latched;

    always_latch begin
        if (!clk)
            latched = enable | scan_en;
    end

    assign gated_clk = clk & latched;

endmodule
