// Coefficient stream

module coef_out (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [3:0]  beat,
    input  logic [63:0] row_data,
    input  logic [3:0]  mode_code,
    input  logic        coded,
    input  logic [3:0]  neighbor_context,
    input  logic [3:0]  block,

    output logic        coef_out_valid,
    output logic [63:0] coef_out_data,
    output logic [3:0]  coef_out_mode,
    output logic        coef_out_coded,
    output logic [3:0]  coef_out_context,
    output logic [3:0]  coef_out_block,
    output logic [1:0]  coef_out_row
);

    logic row_clk;
    logic block_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) coef_out_valid <= 1'b0;
        else coef_out_valid <= |beat;
    end

    // Load a row on every beat
    clock_gate u_row_gate (
        .clk        (clk),
        .enable     (|beat),
        .test_enable(scan_en),
        .gated_clk  (row_clk)
    );

    always_ff @(posedge row_clk) begin
        coef_out_data <= row_data;
        coef_out_row <= {beat[2] || beat[3], beat[1] || beat[3]};
    end

    // Load the block fields on its first beat
    clock_gate u_block_gate (
        .clk        (clk),
        .enable     (beat[0]),
        .test_enable(scan_en),
        .gated_clk  (block_clk)
    );

    always_ff @(posedge block_clk) begin
        coef_out_mode <= mode_code;
        coef_out_coded <= coded;
        coef_out_context <= neighbor_context;
        coef_out_block <= block;
    end

endmodule
