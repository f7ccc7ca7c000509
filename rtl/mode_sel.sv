// Mode selector

module mode_sel #(
    parameter int MODE_LANES = 9
) (
    input  logic                        clk,
    input  logic                        scan_en,

    input  logic                        ctx_load_valid,
    input  logic                        ctx_load_mb,
    input  logic [1:0]                  ctx_load_field,
    input  logic [15:0]                 ctx_load_data,
    input  logic                        mode_load_valid,
    input  logic                        mode_load_mb,
    input  logic                        mode_load_field,
    input  logic [15:0]                 mode_load_data,

    input  logic                        edge_write,
    input  logic                        edge_mb,
    input  logic [3:0]                  edge_block,
    input  logic [3:0]                  edge_mode,

    input  logic                        blk_start,
    input  logic                        blk_mb,
    input  logic [3:0]                  blk_index,
    input  logic                        top_ok,
    input  logic                        left_ok,
    input  logic                        diagonal_ok,

    input  logic [MODE_LANES-1:0][12:0] lane_cost,
    input  logic                        first_pass_done,
    input  logic                        second_pass_done,

    output logic [3:0]                  most_probable,
    output logic [8:0]                  chosen,
    output logic [3:0]                  chosen_mode,
    output logic [3:0]                  mode_code
);

    localparam int FIRST_MODES = MODE_LANES < 9 ? MODE_LANES : 9;

    logic [1:0] edge_x;
    logic [1:0] edge_y;
    logic [3:0] top_mode [2][4];
    logic [3:0] left_mode [2][4];

    assign edge_x = {edge_block[2], edge_block[0]};
    assign edge_y = {edge_block[3], edge_block[1]};

    // Modes of the blocks above and to the left, kept in place like the neighbor pixels
    for (genvar s = 0; s < 2; s++) begin : g_set
        for (genvar g = 0; g < 4; g++) begin : g_group
            logic       top_load;
            logic       top_write;
            logic       top_clk;
            logic [3:0] top;
            logic       left_load;
            logic       left_write;
            logic       left_clk;
            logic [3:0] left;

            // Modes 10, 11, 14 and 15 of the macroblock above
            assign top_load = mode_load_valid && mode_load_mb == 1'(s) && mode_load_field == 1'(g / 2);
            assign top_write = edge_write && edge_mb == 1'(s) && edge_x == 2'(g);

            clock_gate u_top_gate (
                .clk        (clk),
                .enable     (top_load || top_write),
                .test_enable(scan_en),
                .gated_clk  (top_clk)
            );

            always_ff @(posedge top_clk) begin
                if (top_load) top <= mode_load_data[4 * g +: 4];
                else top <= edge_mode;
            end

            assign top_mode[s][g] = top;

            // Modes 5, 7, 13 and 15 of the macroblock to the left
            assign left_load = ctx_load_valid && ctx_load_mb == 1'(s) && ctx_load_field == 2'(2 + g / 2);
            assign left_write = edge_write && edge_mb == 1'(s) && edge_y == 2'(g);

            clock_gate u_left_gate (
                .clk        (clk),
                .enable     (left_load || left_write),
                .test_enable(scan_en),
                .gated_clk  (left_clk)
            );

            always_ff @(posedge left_clk) begin
                if (left_load) left <= ctx_load_data[4 * ((g + 2) % 4) +: 4];
                else left <= edge_mode;
            end

            assign left_mode[s][g] = left;
        end
    end

    // Find the most probable mode at the block start
    logic [3:0] left_neighbor;
    logic [3:0] top_neighbor;
    logic       start_clk;
    logic       top_available;
    logic       left_available;
    logic       diagonal_available;

    assign left_neighbor = left_mode[blk_mb][{blk_index[3], blk_index[1]}];
    assign top_neighbor = top_mode[blk_mb][{blk_index[2], blk_index[0]}];

    clock_gate u_start_gate (
        .clk        (clk),
        .enable     (blk_start),
        .test_enable(scan_en),
        .gated_clk  (start_clk)
    );

    always_ff @(posedge start_clk) begin
        if (!(top_ok && left_ok)) most_probable <= 4'd2;
        else if (left_neighbor < top_neighbor) most_probable <= left_neighbor;
        else most_probable <= top_neighbor;
        top_available <= top_ok;
        left_available <= left_ok;
        diagonal_available <= diagonal_ok;
    end

    // Index of pair (j, k), j < k, in the comparison bits
    function automatic int pair(input int j, input int k);
        return j * (17 - j) / 2 + k - j - 1;
    endfunction

    // Compare every pair of modes as soon as the later one has its cost
    logic [35:0] ahead;
    logic        first_clk;

    clock_gate u_first_gate (
        .clk        (clk),
        .enable     (first_pass_done),
        .test_enable(scan_en),
        .gated_clk  (first_clk)
    );

    for (genvar k = 1; k < FIRST_MODES; k++) begin : g_first
        for (genvar j = 0; j < k; j++) begin : g_pair
            logic not_worse;

            always_ff @(posedge first_clk) begin
                not_worse <= (lane_cost[j] <= lane_cost[k]);
            end

            assign ahead[pair(j, k)] = not_worse;
        end
    end

    // Keep the first pass's costs for the comparisons of the second
    if (MODE_LANES < 9) begin : g_two_pass
        logic [FIRST_MODES-1:0][12:0] first_cost;
        logic                         second_clk;

        always_ff @(posedge first_clk) begin
            first_cost <= lane_cost[FIRST_MODES-1:0];
        end

        clock_gate u_second_gate (
            .clk        (clk),
            .enable     (second_pass_done),
            .test_enable(scan_en),
            .gated_clk  (second_clk)
        );

        for (genvar k = FIRST_MODES; k < 9; k++) begin : g_second
            for (genvar j = 0; j < k; j++) begin : g_pair
                logic        not_worse;
                logic [12:0] earlier_cost;

                if (j < FIRST_MODES) begin : g_kept
                    assign earlier_cost = first_cost[j];
                end else begin : g_lane
                    assign earlier_cost = lane_cost[j - FIRST_MODES];
                end

                always_ff @(posedge second_clk) begin
                    not_worse <= (earlier_cost <= lane_cost[k - FIRST_MODES]);
                end

                assign ahead[pair(j, k)] = not_worse;
            end
        end
    end

    // Keep the cheapest available mode, the lower one of equal costs
    logic [8:0] available;

    assign available = {left_available, top_available, diagonal_available, diagonal_available,
                        diagonal_available, top_available, 1'b1, left_available, top_available};

    always_comb begin
        for (int k = 0; k < 9; k++) begin
            chosen[k] = available[k];
            for (int j = 0; j < 9; j++) begin
                if (j < k) chosen[k] = chosen[k] && !(available[j] && ahead[pair(j, k)]);
                if (j > k) chosen[k] = chosen[k] && !(available[j] && !ahead[pair(k, j)]);
            end
        end
    end

    always_comb begin
        chosen_mode = '0;
        for (int k = 0; k < 9; k++) begin
            chosen_mode = chosen_mode | ({4{chosen[k]}} & 4'(k));
        end
    end

    // Code the mode against the most probable one
    always_comb begin
        if (chosen_mode == most_probable) mode_code = 4'b1000;
        else if (chosen_mode < most_probable) mode_code = chosen_mode;
        else mode_code = chosen_mode - 4'd1;
    end

endmodule
