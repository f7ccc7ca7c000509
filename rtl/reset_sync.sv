// Reset synchronizer
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic first_stage;
  logic second_stage;

  // Synchronize assertion as well as release. With no asynchronous clear here, every clear
  // pin downstream is driven from a flop, so its recovery and removal are timed.
  always_ff @(posedge clk) begin
    first_stage <= rst_in_n;
    second_stage <= first_stage;
  end

  // Hand the reset to the pin in test mode so that scan controls it
  assign rst_out_n = test_mode ? rst_in_n : second_stage;

endmodule
