// Stand-in block path for the control unit test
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

  localparam int EXTRA = (MODE_LANES >= 9) ? 0 : 4;
  localparam int DEPTH = 15 + EXTRA;

  logic [3:0]  setup_context [2];
  logic [DEPTH:0]      pipe_valid;
  logic [DEPTH:0]      pipe_mb;
  logic [DEPTH:0][3:0] pipe_block;
  logic [DEPTH:0][3:0] pipe_context;
  logic [31:0] lfsr;

  // Keep the context of each register set
  always_ff @(posedge clk) begin
    if (mb_setup_valid) begin
      setup_context[mb_setup_mb] <= mb_setup_context;
    end
  end

  // Carry every block from its start to its outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[DEPTH-1:0], blk_start};
    end
  end

  always_ff @(posedge clk) begin
    pipe_mb <= {pipe_mb[DEPTH-1:0], blk_mb};
    pipe_block <= {pipe_block[DEPTH-1:0], blk_index};
    pipe_context <= {pipe_context[DEPTH-1:0], setup_context[blk_mb]};
    lfsr <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]} ^ {31'h0, !(|lfsr)};
  end

  // Edge bus in cycle 13 (17), rows from cycle 10 and 13 (14 and 17)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_valid <= 1'b0;
      coef_out_valid <= 1'b0;
      recon_out_valid <= 1'b0;
    end else begin
      edge_valid <= pipe_valid[11 + EXTRA];
      coef_out_valid <= pipe_valid[8 + EXTRA] || pipe_valid[9 + EXTRA] || pipe_valid[10 + EXTRA] || pipe_valid[11 + EXTRA];
      recon_out_valid <= pipe_valid[11 + EXTRA] || pipe_valid[12 + EXTRA] || pipe_valid[13 + EXTRA] || pipe_valid[14 + EXTRA];
    end
  end

  always_ff @(posedge clk) begin
    edge_mb <= pipe_mb[11 + EXTRA];
    edge_block <= pipe_block[11 + EXTRA];
    edge_mode <= 4'(lfsr[3:0] % 9);
    edge_bottom <= lfsr ^ 32'h5A5A_0F0F;
    edge_right <= {lfsr[15:0], lfsr[31:16]};
    for (int r = 0; r < 4; r++) begin
      if (pipe_valid[8 + EXTRA + r]) begin
        coef_out_block <= pipe_block[8 + EXTRA + r];
        coef_out_context <= pipe_context[8 + EXTRA + r];
        coef_out_row <= 2'(r);
      end
      if (pipe_valid[11 + EXTRA + r]) begin
        recon_out_block <= pipe_block[11 + EXTRA + r];
        recon_out_context <= pipe_context[11 + EXTRA + r];
        recon_out_row <= 2'(r);
      end
    end
    coef_out_data <= '0;
    coef_out_mode <= '0;
    coef_out_coded <= 1'b0;
    recon_out_data <= '0;
  end

endmodule
