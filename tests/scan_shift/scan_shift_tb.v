// Zunyite-IMD scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam integer PERIOD = 40;
  localparam integer MOST_SHIFTS = 4096;
  localparam integer MOST_PRINTED = 5;
  localparam integer ALONE = 32;

  reg clk = 1'b0;
  reg axi_clk = 1'b0;
  reg rst_n = 1'b1;
  reg axi_rst_n = 1'b1;
  reg scan_en = 1'b1;
  reg test_mode = 1'b1;
  reg [7:0] scan_in = 8'h00;
  wire [7:0] scan_out;

  zunyite_imd dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .pix_in_valid(1'b0),
    .pix_in_data(32'h0),
    .pix_in_last(1'b0),
    .s_axi_awvalid(1'b0),
    .s_axi_awaddr(12'h0),
    .s_axi_wvalid(1'b0),
    .s_axi_wdata(32'h0),
    .s_axi_wstrb(4'h0),
    .s_axi_bready(1'b0),
    .s_axi_arvalid(1'b0),
    .s_axi_araddr(12'h0),
    .s_axi_rready(1'b0)
  );

  // chain list from the flow
  integer length [0:7];
  reg on_axi_clk [0:7];
  `include "chains.vh"

  reg sent [0:8 * MOST_SHIFTS - 1];
  integer shifted [0:7];
  integer checked [0:7];
  integer errors [0:7];
  integer seed = 32'h5ca9;
  integer chain, position, first, longest, passed, failed;
  reg expected;

  task report_error(input integer chain, input string text);
    begin
      errors[chain] = errors[chain] + 1;
      if (errors[chain] <= MOST_PRINTED)
        $display("scan_shift: chain %0d %s", chain, text);
    end
  endtask

  // Run one cycle on the chosen clocks. New bits are driven 10 ns ahead of the
  // rising edge, and scan_out is compared 20 ns after it.
  task shift(input run_clk, input run_axi_clk);
    begin
      for (chain = 0; chain < 8; chain = chain + 1)
        scan_in[chain] = $random(seed);
      #(PERIOD / 4);
      clk = run_clk;
      axi_clk = run_axi_clk;
      for (chain = 0; chain < 8; chain = chain + 1)
        if (on_axi_clk[chain] ? run_axi_clk : run_clk) begin
          sent[chain * MOST_SHIFTS + shifted[chain]] = scan_in[chain];
          shifted[chain] = shifted[chain] + 1;
          if (shifted[chain] == length[chain])
            $display("scan_shift: chain %0d full after %0d shifts at %0d ns", chain, shifted[chain], $time);
        end
      #(PERIOD / 2);
      clk = 1'b0;
      axi_clk = 1'b0;
      for (chain = 0; chain < 8; chain = chain + 1)
        if (shifted[chain] >= length[chain]) begin
          expected = sent[chain * MOST_SHIFTS + shifted[chain] - length[chain]];
          checked[chain] = checked[chain] + 1;
          if (scan_out[chain] !== expected)
            report_error(chain, $sformatf("scan_out is %b after %0d shifts, expected %b",
                                          scan_out[chain], shifted[chain], expected));
        end
      #(PERIOD / 4);
    end
  endtask

  // compare each flop with its place in the chain list
  task check_flops;
    begin
      first = 0;
      for (chain = 0; chain < 8; chain = chain + 1) begin
        for (position = 0; position < length[chain] && position < shifted[chain]; position = position + 1) begin
          expected = sent[chain * MOST_SHIFTS + shifted[chain] - 1 - position];
          checked[chain] = checked[chain] + 1;
          if (tap[first + position] !== expected)
            report_error(chain, $sformatf("flop %0d of the list holds %b after %0d shifts, expected %b",
                                          position, tap[first + position], shifted[chain], expected));
        end
        first = first + length[chain];
      end
    end
  endtask

  initial begin
    longest = 0;
    for (chain = 0; chain < 8; chain = chain + 1) begin
      shifted[chain] = 0;
      checked[chain] = 0;
      errors[chain] = 0;
      if (length[chain] > longest)
        longest = length[chain];
      $display("scan_shift: chain %0d has %0d flops on %0s", chain, length[chain],
               on_axi_clk[chain] ? "axi_clk" : "clk");
    end
    if (2 * longest + 2 * ALONE + 32 > MOST_SHIFTS)
      $fatal(1, "scan_shift: chain of %0d flops is too long for the bench", longest);

    // fill every chain on both clocks
    $display("scan_shift: shifting %0d cycles on both clocks", longest + 16);
    repeat (longest + 16) shift(1'b1, 1'b1);

    // Shift each clock alone for a while, so that a flop on the other clock
    // breaks its chain, which it would not do with both clocks running.
    $display("scan_shift: shifting %0d cycles on clk alone", ALONE);
    repeat (ALONE) shift(1'b1, 1'b0);
    $display("scan_shift: shifting %0d cycles on axi_clk alone", ALONE);
    repeat (ALONE) shift(1'b0, 1'b1);

    // Flush out the bits shifted alone, and compare every flop after each
    // shift, because two swapped flops show only where their bits differ.
    $display("scan_shift: shifting %0d cycles on both clocks, checking every flop", longest + 16);
    repeat (longest + 16) begin
      shift(1'b1, 1'b1);
      check_flops;
    end

    // summary
    passed = 0;
    failed = 0;
    for (chain = 0; chain < 8; chain = chain + 1) begin
      if (errors[chain] == 0 && checked[chain] > 0) begin
        passed = passed + 1;
        $display("scan_shift: chain %0d passed, %0d bits compared", chain, checked[chain]);
      end else begin
        failed = failed + 1;
        $display("scan_shift: chain %0d FAILED, %0d of %0d bits wrong", chain, errors[chain], checked[chain]);
      end
    end
    $display("scan_shift: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
