// Reset synchronizer

module lmd_reset_sync #(
    parameter bit ASYNC_ASSERT = 1'b1
) (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic rst_sync_n
);

    logic [1:0] stages;

    // Assert at once or at an edge, release after two edges
    if (ASYNC_ASSERT) begin : g_async
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n)
                stages <= 2'b00;
            else
                stages <= {stages[0], 1'b1};
        end
    end else begin : g_sync
        always_ff @(posedge clk) begin
            stages <= {stages[0], rst_n};
        end
    end

    // Bypass in test so that the tester drives reset directly
    assign rst_sync_n = test_mode ? rst_n : stages[1];

endmodule
