// Bank pair read select
module bank_pair_select (
  input  logic        clk,
  input  logic        lower,
  input  logic [63:0] upper_data,
  input  logic [63:0] lower_data,
  output logic [63:0] data
);

  // Each pair keeps its own copy of the registered bank select, so that the
  // register can sit beside the pair's selects in its channel
  logic lower_q;

  always_ff @(posedge clk) begin
    lower_q <= lower;
  end

  // The first of the two selects that may follow a bank output before the read register
  assign data = lower_q ? lower_data : upper_data;

endmodule
