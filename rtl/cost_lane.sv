// Mode cost lane

module cost_lane (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         load,
    input  logic [127:0] source,
    input  logic [127:0] prediction,
    input  logic [6:0]   lambda,
    input  logic         is_mpm,
    output logic [12:0]  cost
);

    logic       lane_clk;
    logic [8:0] pair_next [8];
    logic [8:0] pair_sum [8];
    logic [8:0] penalty;

    function automatic logic [7:0] distance(input logic [7:0] a, input logic [7:0] b);
        return (a >= b) ? a - b : b - a;
    endfunction

    // Add absolute differences in pairs
    always_comb begin
        for (int i = 0; i < 8; i++) begin
            pair_next[i] = 9'(distance(source[16 * i +: 8], prediction[16 * i +: 8]))
                         + 9'(distance(source[16 * i + 8 +: 8], prediction[16 * i + 8 +: 8]));
        end
    end

    clock_gate u_lane_gate (
        .clk        (clk),
        .enable     (load),
        .test_enable(scan_en),
        .gated_clk  (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
        pair_sum <= pair_next;
    end

    // Add the pairs and the mode-bit cost
    assign penalty = is_mpm ? {2'b00, lambda} : {lambda, 2'b00};

    always_comb begin
        cost = 13'(penalty);
        for (int i = 0; i < 8; i++) begin
            cost = cost + 13'(pair_sum[i]);
        end
    end

endmodule
