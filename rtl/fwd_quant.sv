// Residual, forward transform and quantizer

module fwd_quant (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         residual_load,
    input  logic [3:0]   transform_row,
    input  logic [3:0]   multiply_row,
    input  logic         level_first,
    input  logic         level_window,
    input  logic [127:0] source,
    input  logic [127:0] prediction,
    input  logic [2:0]   scale,
    input  logic [3:0]   shift,
    output logic [63:0]  level_row,
    output logic [63:0]  coef_row,
    output logic         coded
);

    // MF by QP mod 6 and position class a, b, c
    localparam logic [13:0] MULTIPLIER [6][3] = '{
        '{14'd13107, 14'd5243, 14'd8066},
        '{14'd11916, 14'd4660, 14'd7490},
        '{14'd10082, 14'd4194, 14'd6554},
        '{14'd9362,  14'd3647, 14'd5825},
        '{14'd8192,  14'd3355, 14'd5243},
        '{14'd7282,  14'd2893, 14'd4559}
    };

    // Offsets f = floor(2^q / 3) and 2^q - 1 - f for q = 15 + QP / 6
    function automatic logic [9*24-1:0] rounding_table(input bit negative);
        logic [9*24-1:0] offsets;
        longint          power;
        longint          third;
        for (int s = 0; s < 9; s++) begin
            power = longint'(1) << (15 + s);
            third = power / 3;
            offsets[24 * s +: 24] = 24'(negative ? power - 1 - third : third);
        end
        return offsets;
    endfunction

    localparam logic [9*24-1:0] ROUND_POSITIVE = rounding_table(1'b0);
    localparam logic [9*24-1:0] ROUND_NEGATIVE = rounding_table(1'b1);

    // Subtract the chosen prediction
    logic signed [8:0] residual_next [16];
    logic signed [8:0] residual [16];
    logic              residual_clk;

    always_comb begin
        for (int p = 0; p < 16; p++) begin
            residual_next[p] = $signed(9'(source[8 * p +: 8]) - 9'(prediction[8 * p +: 8]));
        end
    end

    clock_gate u_residual_gate (
        .clk        (clk),
        .enable     (residual_load),
        .test_enable(scan_en),
        .gated_clk  (residual_clk)
    );

    always_ff @(posedge residual_clk) begin
        residual <= residual_next;
    end

    // Transform the columns, then one row a cycle
    logic signed [11:0] vertical [4][4];
    logic signed [11:0] vertical_kept [1:3][4];
    logic signed [11:0] row_input [4];
    logic signed [14:0] coefficient_next [4];
    logic signed [14:0] coefficient [4];
    logic               vertical_clk;
    logic               coefficient_clk;

    always_comb begin : column_transform
        logic signed [9:0] sum_outer;
        logic signed [9:0] sum_inner;
        logic signed [9:0] difference_outer;
        logic signed [9:0] difference_inner;

        for (int x = 0; x < 4; x++) begin
            sum_outer = 10'(residual[x]) + 10'(residual[12 + x]);
            sum_inner = 10'(residual[4 + x]) + 10'(residual[8 + x]);
            difference_outer = 10'(residual[x]) - 10'(residual[12 + x]);
            difference_inner = 10'(residual[4 + x]) - 10'(residual[8 + x]);
            vertical[0][x] = 12'(sum_outer) + 12'(sum_inner);
            vertical[1][x] = (12'(difference_outer) <<< 1) + 12'(difference_inner);
            vertical[2][x] = 12'(sum_outer) - 12'(sum_inner);
            vertical[3][x] = 12'(difference_outer) - (12'(difference_inner) <<< 1);
        end
    end

    clock_gate u_vertical_gate (
        .clk        (clk),
        .enable     (transform_row[0]),
        .test_enable(scan_en),
        .gated_clk  (vertical_clk)
    );

    always_ff @(posedge vertical_clk) begin
        vertical_kept <= vertical[1:3];
    end

    // Row 0 goes straight through, rows 1 to 3 wait in the register
    always_comb begin
        for (int j = 0; j < 4; j++) begin
            row_input[j] = {12{transform_row[0]}} & vertical[0][j];
            for (int i = 1; i < 4; i++) begin
                row_input[j] = row_input[j] | ({12{transform_row[i]}} & vertical_kept[i][j]);
            end
        end
    end

    always_comb begin : row_transform
        logic signed [12:0] sum_outer;
        logic signed [12:0] sum_inner;
        logic signed [12:0] difference_outer;
        logic signed [12:0] difference_inner;

        sum_outer = 13'(row_input[0]) + 13'(row_input[3]);
        sum_inner = 13'(row_input[1]) + 13'(row_input[2]);
        difference_outer = 13'(row_input[0]) - 13'(row_input[3]);
        difference_inner = 13'(row_input[1]) - 13'(row_input[2]);
        coefficient_next[0] = 15'(sum_outer) + 15'(sum_inner);
        coefficient_next[1] = (15'(difference_outer) <<< 1) + 15'(difference_inner);
        coefficient_next[2] = 15'(sum_outer) - 15'(sum_inner);
        coefficient_next[3] = 15'(difference_outer) - (15'(difference_inner) <<< 1);
    end

    clock_gate u_coefficient_gate (
        .clk        (clk),
        .enable     (|transform_row),
        .test_enable(scan_en),
        .gated_clk  (coefficient_clk)
    );

    always_ff @(posedge coefficient_clk) begin
        coefficient <= coefficient_next;
    end

    // Recode every MF into eight radix-4 Booth digits, three bits each: negative, one, two
    function automatic logic [6*3*24-1:0] booth_table();
        logic [6*3*24-1:0] codes;
        logic [16:0]       bits;
        int                digit;
        for (int s = 0; s < 6; s++) begin
            for (int c = 0; c < 3; c++) begin
                bits = {2'b00, MULTIPLIER[s][c], 1'b0};
                for (int k = 0; k < 8; k++) begin
                    digit = int'(bits[2 * k + 1]) + int'(bits[2 * k]) - 2 * int'(bits[2 * k + 2]);
                    codes[72 * s + 24 * c + 3 * k +: 3] = {digit < 0, digit == 1 || digit == -1, digit == 2 || digit == -2};
                end
            end
        end
        return codes;
    endfunction

    localparam logic [6*3*24-1:0] BOOTH = booth_table();

    // Multiply one row a cycle by MF
    logic               odd_row;
    logic [23:0]        outer_code;
    logic [23:0]        inner_code;
    logic signed [27:0] product [4];
    logic               multiply_clk;

    // Pick a row's Booth codes in the cycle that loads its coefficients, so that the
    // multiplier starts from registers
    assign odd_row = transform_row[1] || transform_row[3];

    always_ff @(posedge coefficient_clk) begin
        outer_code <= BOOTH[72 * scale + 24 * (odd_row ? 2 : 0) +: 24];
        inner_code <= BOOTH[72 * scale + 24 * (odd_row ? 1 : 2) +: 24];
    end

    // Add the eight partial products. Each term's sign bit is inverted instead of
    // extended, which adds -2^15 per row, so the sum starts from that constant. A
    // negated row's +1 sits in the two free low bits of the next row. The top digit
    // is never negative, since MF is below 2^14.
    localparam logic [27:0] BOOTH_BIAS = 28'(-(longint'(1) << 15) * 21845);

    function automatic logic signed [27:0] booth_product(input logic signed [14:0] multiplicand, input logic [23:0] code);
        logic signed [15:0] magnitude;
        logic [15:0]        term;
        logic [27:0]        row;
        logic [27:0]        total;
        total = BOOTH_BIAS;
        for (int k = 0; k < 8; k++) begin
            magnitude = code[3 * k] ? 16'(multiplicand) <<< 1 : code[3 * k + 1] ? 16'(multiplicand) : 16'sd0;
            term = code[3 * k + 2] ? ~magnitude : magnitude;
            row = 28'({~term[15], term[14:0]}) << (2 * k);
            if (k > 0) row[2 * k - 2] = code[3 * k - 1];
            total = total + row;
        end
        return total;
    endfunction

    clock_gate u_multiply_gate (
        .clk        (clk),
        .enable     (|multiply_row),
        .test_enable(scan_en),
        .gated_clk  (multiply_clk)
    );

    always_ff @(posedge multiply_clk) begin
        for (int j = 0; j < 4; j++) begin
            product[j] <= booth_product(coefficient[j], j % 2 == 1 ? inner_code : outer_code);
        end
    end

    // Round and shift. A negative coefficient takes the offset 2^q - 1 - f, so the
    // arithmetic shift gives -((|W| x MF + f) >> q) without forming |W|. A level is zero
    // when the bits that the shift keeps are zero, which is tested beside the shifter.
    logic [63:0] level_next;
    logic [3:0]  level_nonzero;
    logic        row_nonzero;
    logic [14:0] kept_bits;

    assign kept_bits = 15'h7fff << shift;

    always_comb begin : quantize
        logic [23:0]        rounding;
        logic signed [29:0] total;

        for (int j = 0; j < 4; j++) begin
            rounding = product[j][27] ? ROUND_NEGATIVE[24 * shift +: 24] : ROUND_POSITIVE[24 * shift +: 24];
            total = 30'(product[j]) + $signed(30'(rounding));
            level_next[16 * j +: 16] = 16'($signed(total[29:15]) >>> shift);
            level_nonzero[j] = |(total[29:15] & kept_bits);
        end
    end

    assign row_nonzero = |level_nonzero;

    // Hold three rows until the coefficient stream takes them
    logic [63:0] level_stage [3];
    logic        level_clk;
    logic        nonzero_seen;

    clock_gate u_level_gate (
        .clk        (clk),
        .enable     (level_window),
        .test_enable(scan_en),
        .gated_clk  (level_clk)
    );

    always_ff @(posedge level_clk) begin
        level_stage[0] <= level_next;
        level_stage[1] <= level_stage[0];
        level_stage[2] <= level_stage[1];
    end

    always_ff @(posedge clk) begin
        nonzero_seen <= (level_first ? 1'b0 : nonzero_seen) || row_nonzero;
    end

    assign level_row = level_stage[0];
    assign coef_row = level_stage[2];
    assign coded = nonzero_seen || row_nonzero;

endmodule
