// Mode cost lane

module cost_lane #(
    parameter bit REGISTER_COST = 1'b0
) (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         load,
    input  logic         start,
    input  logic [6:0]   start_lambda,
    input  logic [127:0] source,
    input  logic [127:0] prediction,
    input  logic         is_mpm,
    output logic [12:0]  cost
);

    logic        lane_clk;
    logic        lambda_clk;
    logic [6:0]  lambda;
    logic [8:0]  pair_next [8];
    logic [8:0]  pair_sum [8];
    logic        pair_is_mpm;
    logic [8:0]  penalty;
    logic [12:0] total;

    // Add absolute differences in pairs. |s - p| is the difference with its bits
    // inverted when negative, plus the sign bit.
    always_comb begin : difference
        logic [8:0] first;
        logic [8:0] second;

        for (int i = 0; i < 8; i++) begin
            first = 9'(source[16 * i +: 8]) - 9'(prediction[16 * i +: 8]);
            second = 9'(source[16 * i + 8 +: 8]) - 9'(prediction[16 * i + 8 +: 8]);
            pair_next[i] = 9'(first[7:0] ^ {8{first[8]}}) + 9'(second[7:0] ^ {8{second[8]}})
                         + 9'(first[8]) + 9'(second[8]);
        end
    end

    clock_gate u_lane_gate (
        .clk        (clk),
        .enable     (load),
        .test_enable(scan_en),
        .gated_clk  (lane_clk)
    );

    // Sample the mode-bit choice with the pairs to keep the most probable mode compare
    // out of the sum
    always_ff @(posedge lane_clk) begin
        pair_sum <= pair_next;
        pair_is_mpm <= is_mpm;
    end

    // Keep the block's lambda in the lane, so that each lane's mode-bit cost has its own register.
    // It is sampled at the block start like the source, not at the lane's first load: with two
    // passes that load also registers a cost, made with the lambda of the block just started.
    clock_gate u_lambda_gate (
        .clk        (clk),
        .enable     (start),
        .test_enable(scan_en),
        .gated_clk  (lambda_clk)
    );

    always_ff @(posedge lambda_clk) begin
        lambda <= start_lambda;
    end

    // Add the pairs and the mode-bit cost
    assign penalty = pair_is_mpm ? {2'b00, lambda} : {lambda, 2'b00};

    always_comb begin
        total = 13'(penalty);
        for (int i = 0; i < 8; i++) begin
            total = total + 13'(pair_sum[i]);
        end
    end

    // Register the cost on the next load, so that the comparisons get a cycle of their own
    if (REGISTER_COST) begin : g_registered
        always_ff @(posedge lane_clk) begin
            cost <= total;
        end
    end else begin : g_direct
        assign cost = total;
    end

endmodule
