// Reconstructed pixel stream

module recon_out (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [3:0]  beat,
    input  logic [31:0] row_data,
    input  logic [3:0]  neighbor_context,
    input  logic [3:0]  block,

    output logic        recon_out_valid,
    output logic [31:0] recon_out_data,
    output logic [3:0]  recon_out_context,
    output logic [3:0]  recon_out_block,
    output logic [1:0]  recon_out_row
);

    logic row_clk;
    logic block_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) recon_out_valid <= 1'b0;
        else recon_out_valid <= |beat;
    end

    // Load a row on every beat
    clock_gate u_row_gate (
        .clk        (clk),
        .enable     (|beat),
        .test_enable(scan_en),
        .gated_clk  (row_clk)
    );

    always_ff @(posedge row_clk) begin
        recon_out_data <= row_data;
        recon_out_row <= {beat[2] || beat[3], beat[1] || beat[3]};
    end

    // Load the block fields on its first beat
    clock_gate u_block_gate (
        .clk        (clk),
        .enable     (beat[0]),
        .test_enable(scan_en),
        .gated_clk  (block_clk)
    );

    always_ff @(posedge block_clk) begin
        recon_out_context <= neighbor_context;
        recon_out_block <= block;
    end

endmodule
