// Intra 4x4 prediction generator

module pred_gen #(
    parameter int MODE_LANES = 9
) (
    input  logic                         clk,
    input  logic                         scan_en,

    input  logic                         bank_load_valid,
    input  logic                         bank_load_mb,
    input  logic [1:0]                   bank_load_field,
    input  logic [63:0]                  bank_load_data,
    input  logic                         ctx_load_valid,
    input  logic                         ctx_load_mb,
    input  logic [1:0]                   ctx_load_field,
    input  logic [63:0]                  ctx_load_data,

    input  logic                         edge_write,
    input  logic                         edge_mb,
    input  logic [3:0]                   edge_block,
    input  logic [31:0]                  edge_bottom,
    input  logic [31:0]                  edge_right,

    input  logic                         blk_start,
    input  logic                         blk_mb,
    input  logic [3:0]                   blk_index,
    input  logic                         top_ok,
    input  logic                         left_ok,
    input  logic                         topright_ok,

    input  logic                         second_pass,
    input  logic [8:0]                   chosen,
    output logic [MODE_LANES-1:0][127:0] lane_prediction,
    output logic [127:0]                 chosen_prediction
);

    // Value register layout: 3-tap filters, 2-tap filters, top A-D, left L-I, DC
    localparam int TAP3 = 0;
    localparam int TAP2 = 13;
    localparam int TOP = 23;
    localparam int LEFT = 27;
    localparam int DC = 31;

    // Value feeding pixel (x, y) of a mode. The neighbor ring runs L K J I M A B C D E F G H,
    // 3-tap filter k is centered on ring pixel k and 2-tap filter k averages ring pixels k and k + 1.
    function automatic int value_index(input int mode, input int x, input int y);
        int z;
        case (mode)
            0: return TOP + x;
            1: return LEFT + 3 - y;
            2: return DC;
            3: return TAP3 + 6 + x + y;
            4: return TAP3 + 4 + x - y;
            5: begin
                z = 2 * x - y;
                if (z >= 0 && z % 2 == 0) return TAP2 + 4 + x - y / 2;
                if (z > 0) return TAP3 + 4 + x - y / 2;
                if (z == -1) return TAP3 + 4;
                return TAP3 + 5 - y;
            end
            6: begin
                z = 2 * y - x;
                if (z >= 0 && z % 2 == 0) return TAP2 + 3 - y + x / 2;
                if (z > 0) return TAP3 + 4 - y + x / 2;
                if (z == -1) return TAP3 + 4;
                return TAP3 + 3 + x;
            end
            7: begin
                if (y % 2 == 0) return TAP2 + 5 + x + y / 2;
                return TAP3 + 6 + x + y / 2;
            end
            default: begin
                z = x + 2 * y;
                if (z > 5) return LEFT;
                if (z == 5) return TAP3;
                if (z % 2 == 0) return TAP2 + 2 - y - x / 2;
                return TAP3 + 2 - y - x / 2;
            end
        endcase
    endfunction

    logic [1:0] edge_x;
    logic [1:0] edge_y;
    logic [2:0] edge_diagonal;

    logic [31:0] top_line [2][4];
    logic [31:0] top_right [2];
    logic [31:0] left_column [2][4];
    logic [7:0]  diagonal [2][7];

    assign edge_x = {edge_block[2], edge_block[0]};
    assign edge_y = {edge_block[3], edge_block[1]};
    assign edge_diagonal = 3'(edge_x) + 3'd3 - 3'(edge_y);

    // Neighbor registers of macroblocks A and B. Finished blocks overwrite in place the
    // bottom row of their column and the right column of their row. The corner of
    // block (x, y) is kept on diagonal x - y, where the block (x - 1, y - 1) left it.
    for (genvar s = 0; s < 2; s++) begin : g_set
        logic bank_hit;
        logic ctx_hit;
        logic edge_hit;

        assign bank_hit = bank_load_valid && bank_load_mb == 1'(s);
        assign ctx_hit = ctx_load_valid && ctx_load_mb == 1'(s);
        assign edge_hit = edge_write && edge_mb == 1'(s);

        for (genvar g = 0; g < 4; g++) begin : g_group
            logic        top_load;
            logic        top_write;
            logic        top_clk;
            logic [31:0] top_pixels;
            logic        left_load;
            logic        left_write;
            logic        left_clk;
            logic [31:0] left_pixels;

            // Top line group
            assign top_load = bank_hit && bank_load_field == 2'(g / 2);
            assign top_write = edge_hit && edge_x == 2'(g);

            clock_gate u_top_gate (
                .clk        (clk),
                .enable     (top_load || top_write),
                .test_enable(scan_en),
                .gated_clk  (top_clk)
            );

            always_ff @(posedge top_clk) begin
                if (top_load) top_pixels <= bank_load_data[32 * (g % 2) +: 32];
                else top_pixels <= edge_bottom;
            end

            assign top_line[s][g] = top_pixels;

            // Left column group
            assign left_load = ctx_hit && ctx_load_field == 2'(g / 2);
            assign left_write = edge_hit && edge_y == 2'(g);

            clock_gate u_left_gate (
                .clk        (clk),
                .enable     (left_load || left_write),
                .test_enable(scan_en),
                .gated_clk  (left_clk)
            );

            always_ff @(posedge left_clk) begin
                if (left_load) left_pixels <= ctx_load_data[32 * (g % 2) +: 32];
                else left_pixels <= edge_right;
            end

            assign left_column[s][g] = left_pixels;
        end

        // Top-right of block 5
        logic        right_clk;
        logic [31:0] right_pixels;

        clock_gate u_right_gate (
            .clk        (clk),
            .enable     (bank_hit && bank_load_field == 2'd2),
            .test_enable(scan_en),
            .gated_clk  (right_clk)
        );

        always_ff @(posedge right_clk) begin
            right_pixels <= bank_load_data[31:0];
        end

        assign top_right[s] = right_pixels;

        // Corners by diagonal, loaded from top pixels 3, 7, 11, left rows 3, 7, 11 and the corner
        for (genvar n = 0; n < 7; n++) begin : g_diagonal
            localparam logic [1:0] FIELD = (n == 0 || n == 6) ? 2'd1 : (n == 3) ? 2'd2 : 2'd0;
            localparam int LOW_BIT = (n == 1 || n == 5) ? 56 : (n == 3) ? 0 : 24;

            logic       corner_load;
            logic       corner_write;
            logic       corner_clk;
            logic [7:0] corner_loaded;
            logic [7:0] corner;

            if (n >= 4) begin : g_bank
                assign corner_load = bank_hit && bank_load_field == FIELD;
                assign corner_loaded = bank_load_data[LOW_BIT +: 8];
            end else begin : g_context
                assign corner_load = ctx_hit && ctx_load_field == FIELD;
                assign corner_loaded = ctx_load_data[LOW_BIT +: 8];
            end

            assign corner_write = edge_hit && edge_diagonal == 3'(n);

            clock_gate u_corner_gate (
                .clk        (clk),
                .enable     (corner_load || corner_write),
                .test_enable(scan_en),
                .gated_clk  (corner_clk)
            );

            always_ff @(posedge corner_clk) begin
                if (corner_load) corner <= corner_loaded;
                else corner <= edge_bottom[31:24];
            end

            assign diagonal[s][n] = corner;
        end
    end

    // Select the neighbors of the starting block, by position in each register set first,
    // so that blk_mb drives only the last select
    logic [1:0]  block_x;
    logic [1:0]  block_y;
    logic [31:0] set_top [2];
    logic [31:0] set_right [2];
    logic [31:0] set_left [2];
    logic [7:0]  set_corner [2];
    logic [31:0] top_pixels;
    logic [31:0] right_pixels;
    logic [31:0] left_pixels;
    logic [7:0]  ring [13];

    assign block_x = {blk_index[2], blk_index[0]};
    assign block_y = {blk_index[3], blk_index[1]};

    always_comb begin
        for (int s = 0; s < 2; s++) begin
            set_top[s] = top_line[s][block_x];
            set_right[s] = block_x == 2'd3 ? top_right[s] : top_line[s][block_x + 2'd1];
            set_left[s] = left_column[s][block_y];
            set_corner[s] = diagonal[s][3'(block_x) + 3'd3 - 3'(block_y)];
        end
    end

    assign top_pixels = set_top[blk_mb];
    assign right_pixels = topright_ok ? set_right[blk_mb] : {4{top_pixels[31:24]}};
    assign left_pixels = set_left[blk_mb];

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            ring[i] = left_pixels[8 * (3 - i) +: 8];
            ring[5 + i] = top_pixels[8 * i +: 8];
            ring[9 + i] = right_pixels[8 * i +: 8];
        end
        ring[4] = set_corner[blk_mb];
    end

    // Filter the ring, repeating L and H at its ends, and average the available sides
    logic [7:0] value_next [32];
    logic [9:0] top_sum;
    logic [9:0] left_sum;

    assign top_sum = 10'(ring[5]) + 10'(ring[6]) + 10'(ring[7]) + 10'(ring[8]);
    assign left_sum = 10'(ring[0]) + 10'(ring[1]) + 10'(ring[2]) + 10'(ring[3]);

    always_comb begin
        for (int k = 0; k < 13; k++) begin
            value_next[TAP3 + k] = 8'((10'(ring[k == 0 ? 0 : k - 1]) + (10'(ring[k]) << 1)
                                     + 10'(ring[k == 12 ? 12 : k + 1]) + 10'd2) >> 2);
        end
        for (int k = 0; k < 10; k++) begin
            value_next[TAP2 + k] = 8'((9'(ring[k]) + 9'(ring[k + 1]) + 9'd1) >> 1);
        end
        for (int i = 0; i < 4; i++) begin
            value_next[TOP + i] = ring[5 + i];
            value_next[LEFT + i] = ring[i];
        end
        if (top_ok && left_ok) value_next[DC] = 8'((11'(top_sum) + 11'(left_sum) + 11'd4) >> 3);
        else if (top_ok) value_next[DC] = 8'((top_sum + 10'd2) >> 2);
        else if (left_ok) value_next[DC] = 8'((left_sum + 10'd2) >> 2);
        else value_next[DC] = 8'd128;
    end

    // Register the values at the block start
    logic       value_clk;
    logic [7:0] value [32];

    clock_gate u_value_gate (
        .clk        (clk),
        .enable     (blk_start),
        .test_enable(scan_en),
        .gated_clk  (value_clk)
    );

    always_ff @(posedge value_clk) begin
        value <= value_next;
    end

    // Expand the nine predictions
    logic [7:0] prediction [9][16];

    for (genvar m = 0; m < 9; m++) begin : g_mode
        for (genvar p = 0; p < 16; p++) begin : g_pixel
            assign prediction[m][p] = value[value_index(m, p % 4, p / 4)];
        end
    end

    // Feed modes 0 to MODE_LANES - 1 first, the rest in the second pass
    for (genvar k = 0; k < MODE_LANES; k++) begin : g_lane
        for (genvar p = 0; p < 16; p++) begin : g_pixel
            if (k + MODE_LANES < 9) begin : g_two_pass
                assign lane_prediction[k][8 * p +: 8] = second_pass ? prediction[k + MODE_LANES][p] : prediction[k][p];
            end else begin : g_one_pass
                assign lane_prediction[k][8 * p +: 8] = prediction[k][p];
            end
        end
    end

    // Select the chosen mode
    always_comb begin
        chosen_prediction = '0;
        for (int m = 0; m < 9; m++) begin
            for (int p = 0; p < 16; p++) begin
                chosen_prediction[8 * p +: 8] = chosen_prediction[8 * p +: 8] | ({8{chosen[m]}} & prediction[m][p]);
            end
        end
    end

endmodule
