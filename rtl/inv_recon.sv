// Dequantizer, inverse transform and reconstruction

module inv_recon (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         prediction_load,
    input  logic [127:0] prediction,
    input  logic [3:0]   dequant_row,
    input  logic [3:0]   inverse_row,
    input  logic [3:0]   output_row,
    input  logic [63:0]  level_row,
    input  logic [2:0]   scale,
    input  logic [3:0]   shift,
    output logic [31:0]  recon_row,
    output logic [31:0]  edge_bottom,
    output logic [31:0]  edge_right
);

    // V by QP mod 6 and position class a, b, c
    localparam logic [4:0] SCALE [6][3] = '{
        '{5'd10, 5'd16, 5'd13},
        '{5'd11, 5'd18, 5'd14},
        '{5'd13, 5'd20, 5'd16},
        '{5'd14, 5'd23, 5'd18},
        '{5'd16, 5'd25, 5'd20},
        '{5'd18, 5'd29, 5'd23}
    };

    // Keep the chosen prediction for the reconstruction
    logic [127:0] prediction_kept;
    logic         prediction_clk;

    clock_gate u_prediction_gate (
        .clk        (clk),
        .enable     (prediction_load),
        .test_enable(scan_en),
        .gated_clk  (prediction_clk)
    );

    always_ff @(posedge prediction_clk) begin
        prediction_kept <= prediction;
    end

    // Dequantize one row a cycle. D fits 16 bits, so the low 16 bits of Z x V suffice.
    logic               odd_row;
    logic [4:0]         row_scale [4];
    logic signed [15:0] dequant_next [4];
    logic signed [15:0] dequant [4];
    logic               dequant_clk;

    assign odd_row = dequant_row[1] || dequant_row[3];

    always_comb begin
        row_scale[0] = SCALE[scale][odd_row ? 2 : 0];
        row_scale[1] = SCALE[scale][odd_row ? 1 : 2];
        row_scale[2] = SCALE[scale][odd_row ? 2 : 0];
        row_scale[3] = SCALE[scale][odd_row ? 1 : 2];
        for (int j = 0; j < 4; j++) begin
            dequant_next[j] = $signed(level_row[16 * j +: 16] * 16'(row_scale[j])) <<< shift;
        end
    end

    clock_gate u_dequant_gate (
        .clk        (clk),
        .enable     (|dequant_row),
        .test_enable(scan_en),
        .gated_clk  (dequant_clk)
    );

    always_ff @(posedge dequant_clk) begin
        dequant <= dequant_next;
    end

    // Transform each row as it arrives
    logic signed [17:0] row_next [4];
    logic signed [17:0] row_result [4][4];

    always_comb begin : row_transform
        logic signed [16:0] even_sum;
        logic signed [16:0] even_difference;
        logic signed [16:0] odd_difference;
        logic signed [16:0] odd_sum;

        even_sum = 17'(dequant[0]) + 17'(dequant[2]);
        even_difference = 17'(dequant[0]) - 17'(dequant[2]);
        odd_difference = 17'(dequant[1] >>> 1) - 17'(dequant[3]);
        odd_sum = 17'(dequant[1]) + 17'(dequant[3] >>> 1);
        row_next[0] = 18'(even_sum) + 18'(odd_sum);
        row_next[1] = 18'(even_difference) + 18'(odd_difference);
        row_next[2] = 18'(even_difference) - 18'(odd_difference);
        row_next[3] = 18'(even_sum) - 18'(odd_sum);
    end

    for (genvar i = 0; i < 4; i++) begin : g_row
        logic               row_clk;
        logic signed [17:0] row_kept [4];

        clock_gate u_row_gate (
            .clk        (clk),
            .enable     (inverse_row[i]),
            .test_enable(scan_en),
            .gated_clk  (row_clk)
        );

        always_ff @(posedge row_clk) begin
            row_kept <= row_next;
        end

        assign row_result[i] = row_kept;
    end

    // Transform the columns and add the prediction. (h + 32) >> 6 equals h >> 6 plus
    // bit 5 of h, which enters the prediction adder as its carry.
    logic [7:0] recon [4][4];

    always_comb begin : column_transform
        logic signed [18:0] even_sum;
        logic signed [18:0] even_difference;
        logic signed [18:0] odd_difference;
        logic signed [18:0] odd_sum;
        logic signed [19:0] residual [4];
        logic signed [14:0] pixel;

        for (int j = 0; j < 4; j++) begin
            even_sum = 19'(row_result[0][j]) + 19'(row_result[2][j]);
            even_difference = 19'(row_result[0][j]) - 19'(row_result[2][j]);
            odd_difference = 19'(row_result[1][j] >>> 1) - 19'(row_result[3][j]);
            odd_sum = 19'(row_result[1][j]) + 19'(row_result[3][j] >>> 1);
            residual[0] = 20'(even_sum) + 20'(odd_sum);
            residual[1] = 20'(even_difference) + 20'(odd_difference);
            residual[2] = 20'(even_difference) - 20'(odd_difference);
            residual[3] = 20'(even_sum) - 20'(odd_sum);
            for (int i = 0; i < 4; i++) begin
                pixel = 15'(residual[i] >>> 6) + $signed({7'd0, prediction_kept[8 * (4 * i + j) +: 8]})
                      + $signed({14'd0, residual[i][5]});
                if (pixel < 0) recon[i][j] = 8'd0;
                else if (pixel > 255) recon[i][j] = 8'd255;
                else recon[i][j] = 8'(pixel);
            end
        end
    end

    // Hold rows 1 to 3 and the last pixel of row 0 for the stream and the edge bus
    logic [31:0] recon_kept [1:3];
    logic [7:0]  right_column_top;
    logic        recon_clk;

    clock_gate u_recon_gate (
        .clk        (clk),
        .enable     (output_row[0]),
        .test_enable(scan_en),
        .gated_clk  (recon_clk)
    );

    always_ff @(posedge recon_clk) begin
        for (int i = 1; i < 4; i++) begin
            recon_kept[i] <= {recon[i][3], recon[i][2], recon[i][1], recon[i][0]};
        end
        right_column_top <= recon[0][3];
    end

    always_comb begin
        recon_row = {32{output_row[0]}} & {recon[0][3], recon[0][2], recon[0][1], recon[0][0]};
        for (int i = 1; i < 4; i++) begin
            recon_row = recon_row | ({32{output_row[i]}} & recon_kept[i]);
        end
    end

    assign edge_bottom = recon_kept[3];
    assign edge_right = {recon_kept[3][31:24], recon_kept[2][31:24], recon_kept[1][31:24], right_column_top};

endmodule
