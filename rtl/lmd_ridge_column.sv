// Ridge box sums of one column

module lmd_ridge_column #(
    parameter int LANE = 0
) (
    input  logic              clk,
    input  logic              rst_n,

    input  logic [53*12-1:0]  prefix,
    input  logic [3:0]        width,

    output logic [11:0]       centre,
    output logic signed [13:0] response
);

    // Prefix sums are kept for the columns from 25 before the group to 26
    // after it. Position 28 holds the group's first column, and the vector
    // starts at position 3.
    localparam int OWN_POSITION = 28;
    localparam int FIRST_POSITION = 3;

    // Find a box edge, the sum up to the column before it
    function automatic int edge_position(input int edge_number, input int box_width);
        int half;
        int offset;

        half = box_width / 2;
        case (edge_number)
            0: begin
                offset = -half - box_width;
            end
            1: begin
                offset = -half;
            end
            2: begin
                offset = box_width - half;
            end
            default: begin
                offset = 2 * box_width - half;
            end
        endcase
        return OWN_POSITION + LANE + offset - 1 - FIRST_POSITION;
    endfunction

    // Select the four edges by width. Code 0 stands for 16, and code 1
    // never occurs.
    logic [11:0] edge_value [4];

    for (genvar edge_number = 0; edge_number < 4; edge_number++) begin : g_edge
        logic [11:0] choice [16];

        for (genvar code = 0; code < 16; code++) begin : g_code
            localparam int BOX_WIDTH = code == 0 ? 16 : (code == 1 ? 2 : code);
            localparam int POSITION = edge_position(edge_number, BOX_WIDTH);

            assign choice[code] = prefix[12 * POSITION +: 12];
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                edge_value[edge_number] <= '0;
            end else begin
                edge_value[edge_number] <= choice[width];
            end
        end
    end

    // Take the boxes modulo 4096, which is exact below 16 x 255
    logic [11:0] left_box;
    logic [11:0] centre_box;
    logic [11:0] right_box;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            left_box <= '0;
            centre_box <= '0;
            right_box <= '0;
        end else begin
            left_box <= edge_value[1] - edge_value[0];
            centre_box <= edge_value[2] - edge_value[1];
            right_box <= edge_value[3] - edge_value[2];
        end
    end

    // Form the response 2C - L - R
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            centre <= '0;
            response <= '0;
        end else begin
            centre <= centre_box;
            response <= {1'b0, centre_box, 1'b0} - {2'b00, left_box} - {2'b00, right_box};
        end
    end

endmodule
