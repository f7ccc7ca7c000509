// Block datapath

module block_path #(
    parameter int MODE_LANES = 9
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         mb_setup_valid,
    input  logic         mb_setup_mb,
    input  logic [3:0]   mb_setup_context,
    input  logic [5:0]   mb_setup_qp,
    input  logic [3:0]   mb_setup_avail,

    input  logic         bank_load_valid,
    input  logic         bank_load_mb,
    input  logic [1:0]   bank_load_field,
    input  logic [63:0]  bank_load_data,

    input  logic         ctx_load_valid,
    input  logic         ctx_load_mb,
    input  logic [1:0]   ctx_load_field,
    input  logic [63:0]  ctx_load_data,

    input  logic         mode_load_valid,
    input  logic         mode_load_mb,
    input  logic         mode_load_field,
    input  logic [15:0]  mode_load_data,

    input  logic         blk_start,
    input  logic         blk_mb,
    input  logic [3:0]   blk_index,
    input  logic [127:0] blk_src,

    output logic         coef_out_valid,
    output logic [63:0]  coef_out_data,
    output logic [3:0]   coef_out_mode,
    output logic         coef_out_coded,
    output logic [3:0]   coef_out_context,
    output logic [3:0]   coef_out_block,
    output logic [1:0]   coef_out_row,

    output logic         recon_out_valid,
    output logic [31:0]  recon_out_data,
    output logic [3:0]   recon_out_context,
    output logic [3:0]   recon_out_block,
    output logic [1:0]   recon_out_row,

    output logic         edge_valid,
    output logic         edge_mb,
    output logic [3:0]   edge_block,
    output logic [3:0]   edge_mode,
    output logic [31:0]  edge_bottom,
    output logic [31:0]  edge_right
);

    // With fewer than nine lanes everything after the selection runs four cycles later, as the
    // port timing of 12-cycle slots requires. The selection itself is ready in cycle 5 and held.
    localparam bit TWO_PASS = MODE_LANES < 9;
    localparam int LATE = TWO_PASS ? 4 : 0;
    localparam int SLOT = 8 + LATE;
    localparam int LAST_STAGE = 15 + LATE;

    // Lane costs are registered with two passes, so the first pass's costs come a cycle later
    localparam int COST_STAGE = TWO_PASS ? 3 : 2;

    // Lambda from QP 12 on
    localparam int LAMBDA [40] = '{
        1, 1, 1, 1, 2, 2, 2, 2, 3, 3, 3, 4, 4, 4, 5, 6, 6, 7, 8, 9,
        10, 11, 13, 14, 16, 18, 20, 23, 25, 29, 32, 36, 40, 45, 51, 57, 64, 72, 81, 91
    };

    // QP tables over the 6-bit field. QP never exceeds 51, so entries above it repeat QP 51.
    function automatic logic [64*14-1:0] qp_table();
        logic [64*14-1:0] entries;
        int               qp;
        for (int index = 0; index < 64; index++) begin
            qp = index > 51 ? 51 : index;
            entries[14 * index +: 14] = {7'(LAMBDA[qp > 12 ? qp - 12 : 0]), 4'(qp / 6), 3'(qp % 6)};
        end
        return entries;
    endfunction

    localparam logic [64*14-1:0] QP_TABLE = qp_table();

    // Track each block through its cycles: stage[k] is high in cycle T + k
    logic [LAST_STAGE:1] stage;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) stage <= '0;
        else stage <= {stage[LAST_STAGE-1:1], blk_start};
    end

    // Keep the parameters of macroblocks A and B
    logic [3:0] set_context [2];
    logic [5:0] set_qp [2];
    logic [3:0] set_avail [2];

    for (genvar s = 0; s < 2; s++) begin : g_set
        logic        setup_clk;
        logic [13:0] parameters;

        clock_gate u_setup_gate (
            .clk        (clk),
            .enable     (mb_setup_valid && mb_setup_mb == 1'(s)),
            .test_enable(scan_en),
            .gated_clk  (setup_clk)
        );

        always_ff @(posedge setup_clk) begin
            parameters <= {mb_setup_context, mb_setup_qp, mb_setup_avail};
        end

        assign set_context[s] = parameters[13:10];
        assign set_qp[s] = parameters[9:4];
        assign set_avail[s] = parameters[3:0];
    end

    // Decode which neighbors the starting block may use. The top-right of blocks 0, 1
    // and 4 needs the top as well, which the modes using it check already.
    localparam logic [15:0] TOPRIGHT_NEVER = 16'b1010_1000_1000_1000;

    logic [1:0] block_x;
    logic [1:0] block_y;
    logic [3:0] start_avail;
    logic       left_ok;
    logic       top_ok;
    logic       topright_ok;
    logic       diagonal_ok;

    assign block_x = {blk_index[2], blk_index[0]};
    assign block_y = {blk_index[3], blk_index[1]};
    assign start_avail = set_avail[blk_mb];
    assign left_ok = block_x != 2'd0 || start_avail[0];
    assign top_ok = block_y != 2'd0 || start_avail[1];
    assign topright_ok = !TOPRIGHT_NEVER[blk_index] && (blk_index != 4'd5 || start_avail[2]);
    assign diagonal_ok = top_ok && left_ok && (block_x != 2'd0 || block_y != 2'd0 || start_avail[3]);

    // Sample the block and its parameters at the start
    logic         start_clk;
    logic [127:0] source;
    logic         block_mb;
    logic [3:0]   block_index;
    logic [3:0]   block_context;
    logic [6:0]   start_lambda;
    logic [3:0]   block_shift;
    logic [2:0]   block_scale;

    clock_gate u_start_gate (
        .clk        (clk),
        .enable     (blk_start),
        .test_enable(scan_en),
        .gated_clk  (start_clk)
    );

    // Each cost lane keeps its own copy of lambda, sampled at the same start
    assign start_lambda = QP_TABLE[14 * set_qp[blk_mb] + 7 +: 7];

    always_ff @(posedge start_clk) begin
        source <= blk_src;
        block_mb <= blk_mb;
        block_index <= blk_index;
        block_context <= set_context[blk_mb];
        {block_shift, block_scale} <= QP_TABLE[14 * set_qp[blk_mb] +: 7];
    end

    // Signals between the units
    logic [MODE_LANES-1:0][127:0] lane_prediction;
    logic [127:0]                 chosen_prediction;
    logic [8:0]                   chosen;
    logic [MODE_LANES-1:0][12:0]  lane_cost;
    logic [3:0]                   most_probable;
    logic [3:0]                   chosen_mode;
    logic [3:0]                   mode_code;
    logic                         result_mb;
    logic [3:0]                   result_index;
    logic [3:0]                   result_context;
    logic [3:0]                   result_shift;
    logic [2:0]                   result_scale;
    logic [3:0]                   result_mode;
    logic [3:0]                   result_code;
    logic [63:0]                  level_row;
    logic [63:0]                  coef_row;
    logic                         coded;
    logic [31:0]                  recon_row;
    logic                         edge_write;

    // Predictions
    pred_gen #(
        .MODE_LANES(MODE_LANES)
    ) u_pred_gen (
        .clk              (clk),
        .scan_en          (scan_en),
        .bank_load_valid  (bank_load_valid),
        .bank_load_mb     (bank_load_mb),
        .bank_load_field  (bank_load_field),
        .bank_load_data   (bank_load_data),
        .ctx_load_valid   (ctx_load_valid),
        .ctx_load_mb      (ctx_load_mb),
        .ctx_load_field   (ctx_load_field),
        .ctx_load_data    (ctx_load_data),
        .edge_write       (edge_write),
        .edge_mb          (edge_mb),
        .edge_block       (edge_block),
        .edge_bottom      (edge_bottom),
        .edge_right       (edge_right),
        .blk_start        (blk_start),
        .blk_mb           (blk_mb),
        .blk_index        (blk_index),
        .top_ok           (top_ok),
        .left_ok          (left_ok),
        .topright_ok      (topright_ok),
        .second_pass      (TWO_PASS && stage[2]),
        .chosen           (chosen),
        .lane_prediction  (lane_prediction),
        .chosen_prediction(chosen_prediction)
    );

    // Cost lanes, modes k and k + MODE_LANES. The second pass loads a cycle after the first.
    // With two passes every lane loads once more, which moves the last cost into its register.
    for (genvar k = 0; k < MODE_LANES; k++) begin : g_lane
        logic       lane_load;
        logic [3:0] lane_mode;

        if (k + MODE_LANES < 9) begin : g_two_pass
            assign lane_mode = stage[2] ? 4'(k + MODE_LANES) : 4'(k);
        end else begin : g_one_pass
            assign lane_mode = 4'(k);
        end

        assign lane_load = TWO_PASS ? |stage[3:1] : stage[1];

        cost_lane #(
            .REGISTER_COST(TWO_PASS)
        ) u_lane (
            .clk         (clk),
            .scan_en     (scan_en),
            .load        (lane_load),
            .start       (blk_start),
            .start_lambda(start_lambda),
            .source      (source),
            .prediction  (lane_prediction[k]),
            .is_mpm      (lane_mode == most_probable),
            .cost        (lane_cost[k])
        );
    end

    // Mode selection
    mode_sel #(
        .MODE_LANES(MODE_LANES)
    ) u_mode_sel (
        .clk             (clk),
        .scan_en         (scan_en),
        .ctx_load_valid  (ctx_load_valid),
        .ctx_load_mb     (ctx_load_mb),
        .ctx_load_field  (ctx_load_field),
        .ctx_load_data   (ctx_load_data[15:0]),
        .mode_load_valid (mode_load_valid),
        .mode_load_mb    (mode_load_mb),
        .mode_load_field (mode_load_field),
        .mode_load_data  (mode_load_data),
        .edge_write      (edge_write),
        .edge_mb         (edge_mb),
        .edge_block      (edge_block),
        .edge_mode       (edge_mode),
        .blk_start       (blk_start),
        .blk_mb          (blk_mb),
        .blk_index       (blk_index),
        .top_ok          (top_ok),
        .left_ok         (left_ok),
        .diagonal_ok     (diagonal_ok),
        .lane_cost       (lane_cost),
        .first_pass_done (stage[COST_STAGE]),
        .second_pass_done(stage[COST_STAGE+1]),
        .most_probable   (most_probable),
        .chosen          (chosen),
        .chosen_mode     (chosen_mode),
        .mode_code       (mode_code)
    );

    // Carry the block fields past the selection
    logic result_clk;

    clock_gate u_result_gate (
        .clk        (clk),
        .enable     (stage[5+LATE]),
        .test_enable(scan_en),
        .gated_clk  (result_clk)
    );

    always_ff @(posedge result_clk) begin
        result_mb <= block_mb;
        result_index <= block_index;
        result_context <= block_context;
        result_shift <= block_shift;
        result_scale <= block_scale;
        result_mode <= chosen_mode;
        result_code <= mode_code;
    end

    // Forward path
    fwd_quant u_fwd_quant (
        .clk           (clk),
        .scan_en       (scan_en),
        .residual_load (stage[3+LATE]),
        .transform_row (stage[7+LATE:4+LATE]),
        .multiply_row  (stage[8+LATE:5+LATE]),
        .level_first   (stage[6+LATE]),
        .level_window  (|stage[11+LATE:6+LATE]),
        .source        (source),
        .prediction    (chosen_prediction),
        .scale         (block_scale),
        .shift         (result_shift),
        .level_row     (level_row),
        .coef_row      (coef_row),
        .coded         (coded)
    );

    // Inverse path
    inv_recon u_inv_recon (
        .clk            (clk),
        .scan_en        (scan_en),
        .prediction_load(stage[4+LATE]),
        .prediction     (chosen_prediction),
        .dequant_row    (stage[10+LATE:7+LATE]),
        .inverse_row    (stage[11+LATE:8+LATE]),
        .output_row     (stage[15+LATE:12+LATE]),
        .level_row      (level_row),
        .scale          (result_scale),
        .shift          (result_shift),
        .recon_row      (recon_row),
        .edge_bottom    (edge_bottom),
        .edge_right     (edge_right)
    );

    // Edge bus. Block 15 is not written back, because loads for the next macroblock
    // of the same register set may already have arrived.
    assign edge_valid = stage[13+LATE];
    assign edge_mb = result_mb;
    assign edge_block = result_index;
    assign edge_mode = result_mode;
    assign edge_write = edge_valid && result_index != 4'd15;

    // East streams
    coef_out u_coef_out (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .beat            (stage[12+LATE:9+LATE]),
        .row_data        (coef_row),
        .mode_code       (result_code),
        .coded           (coded),
        .neighbor_context(result_context),
        .block           (result_index),
        .coef_out_valid  (coef_out_valid),
        .coef_out_data   (coef_out_data),
        .coef_out_mode   (coef_out_mode),
        .coef_out_coded  (coef_out_coded),
        .coef_out_context(coef_out_context),
        .coef_out_block  (coef_out_block),
        .coef_out_row    (coef_out_row)
    );

    recon_out u_recon_out (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .beat             (stage[15+LATE:12+LATE]),
        .row_data         (recon_row),
        .neighbor_context (result_context),
        .block            (result_index),
        .recon_out_valid  (recon_out_valid),
        .recon_out_data   (recon_out_data),
        .recon_out_context(recon_out_context),
        .recon_out_block  (recon_out_block),
        .recon_out_row    (recon_out_row)
    );

    // Blocks start at least a slot apart
    always_ff @(posedge clk) begin
        if (rst_n && blk_start) assert (!(|stage[SLOT-1:1]));
    end

endmodule
