// Input buffer
module inbuf (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         write_enable,
  input  logic [7:0]   write_address,
  input  logic [31:0]  write_data,
  input  logic         read_enable,
  input  logic [7:0]   read_address,
  input  logic [1:0]   read_row,
  output logic [127:0] blk_src
);

  logic [31:0] ram_data;
  logic        capture_valid;
  logic [1:0]  capture_row;
  logic [2:0]  row_load;
  logic [2:0]  row_clk;
  logic [31:0] row0;
  logic [31:0] row1;
  logic [31:0] row2;

  sram_2p_256x32 u_ram (
    .clk(clk),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(ram_data)
  );

  // Follow each read to the cycle its word appears
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_row <= 2'd0;
    end else begin
      capture_valid <= read_enable;
      capture_row <= read_row;
    end
  end

  // Hold rows 0 to 2; row 3 goes on straight from the macro in the block's first cycle
  assign row_load[0] = capture_valid && (capture_row == 2'd0);
  assign row_load[1] = capture_valid && (capture_row == 2'd1);
  assign row_load[2] = capture_valid && (capture_row == 2'd2);

  clock_gate u_gate_row0 (
    .clk(clk),
    .enable(row_load[0]),
    .test_enable(scan_en),
    .gated_clk(row_clk[0])
  );

  clock_gate u_gate_row1 (
    .clk(clk),
    .enable(row_load[1]),
    .test_enable(scan_en),
    .gated_clk(row_clk[1])
  );

  clock_gate u_gate_row2 (
    .clk(clk),
    .enable(row_load[2]),
    .test_enable(scan_en),
    .gated_clk(row_clk[2])
  );

  always_ff @(posedge row_clk[0]) begin
    row0 <= ram_data;
  end

  always_ff @(posedge row_clk[1]) begin
    row1 <= ram_data;
  end

  always_ff @(posedge row_clk[2]) begin
    row2 <= ram_data;
  end

  assign blk_src = {ram_data, row2, row1, row0};

endmodule
