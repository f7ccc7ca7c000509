// Zunyite-IMD four-state control check

`timescale 1ns/1ps

module zunyite_imd_fourstate_tb;

  localparam integer BEATS = 6 * 65;
  localparam integer COEF_BEATS = 4 * 64;
  localparam integer LIMIT_CYCLES = 6000;
  localparam integer MAX_PRINTED = 20;

  // ports
  reg clk = 1'b0;
  reg axi_clk = 1'b0;
  reg rst_n = 1'b0;
  reg axi_rst_n = 1'b0;
  reg test_mode = 1'b0;
  reg scan_en = 1'b0;
  reg [7:0] scan_in = 8'h00;
  wire [7:0] scan_out;
  reg pix_in_valid = 1'b0;
  wire pix_in_ready;
  reg [31:0] pix_in_data = 32'h0;
  reg pix_in_last = 1'b0;
  wire coef_out_valid;
  wire [63:0] coef_out_data;
  wire [3:0] coef_out_mode;
  wire coef_out_coded;
  wire [3:0] coef_out_context;
  wire [3:0] coef_out_block;
  wire [1:0] coef_out_row;
  wire recon_out_valid;
  wire [31:0] recon_out_data;
  wire [3:0] recon_out_context;
  wire [3:0] recon_out_block;
  wire [1:0] recon_out_row;
  reg s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  reg [11:0] s_axi_awaddr = 12'h0;
  reg s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  reg [31:0] s_axi_wdata = 32'h0;
  reg [3:0] s_axi_wstrb = 4'h0;
  wire s_axi_bvalid;
  reg s_axi_bready = 1'b0;
  wire [1:0] s_axi_bresp;
  reg s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  reg [11:0] s_axi_araddr = 12'h0;
  wire s_axi_rvalid;
  reg s_axi_rready = 1'b0;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;

  zunyite_imd dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .pix_in_valid(pix_in_valid),
    .pix_in_ready(pix_in_ready),
    .pix_in_data(pix_in_data),
    .pix_in_last(pix_in_last),
    .coef_out_valid(coef_out_valid),
    .coef_out_data(coef_out_data),
    .coef_out_mode(coef_out_mode),
    .coef_out_coded(coef_out_coded),
    .coef_out_context(coef_out_context),
    .coef_out_block(coef_out_block),
    .coef_out_row(coef_out_row),
    .recon_out_valid(recon_out_valid),
    .recon_out_data(recon_out_data),
    .recon_out_context(recon_out_context),
    .recon_out_block(recon_out_block),
    .recon_out_row(recon_out_row),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp)
  );

  // axi_clk rises with every second clk edge
  integer cycle = 0;

  always begin
    #3.75;
    clk = 1'b1;
    axi_clk = !axi_clk;
    cycle = cycle + 1;
    #3.75;
    clk = 1'b0;
  end

  // Control outputs, sampled a quarter period after each clk edge
  wire [11:0] controls = {pix_in_ready, coef_out_valid, recon_out_valid, s_axi_awready, s_axi_wready,
                          s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp};
  reg judge = 1'b0;
  integer unknown = 0;
  integer samples = 0;
  integer errors = 0;

  task report_unknown;
    begin
      unknown = unknown + 1;
      if (unknown <= MAX_PRINTED)
        $display("ERROR cycle %0d: unknown control output: pix_in_ready %b coef_out_valid %b recon_out_valid %b awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b",
                 cycle, pix_in_ready, coef_out_valid, recon_out_valid, s_axi_awready, s_axi_wready,
                 s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp);
    end
  endtask

  always @(posedge clk or negedge clk) begin
    #1.875;
    if (judge) begin
      samples = samples + 1;
      if (^controls === 1'bx)
        report_unknown;
    end
  end

  task fail(input [8*96-1:0] message);
    begin
      errors = errors + 1;
      $display("ERROR cycle %0d: %0s", cycle, message);
    end
  endtask

  // Beats of four macroblocks in three pairs, with a framing error in between
  reg [32:0] beats [0:BEATS-1];
  integer beat_count = 0;

  function [31:0] descriptor(input [3:0] context_id, input [7:0] mb_x, input [7:0] mb_y, input [5:0] qp,
                             input [3:0] avail, input single, input first);
    descriptor = {first, single, avail, qp, mb_y, mb_x, context_id};
  endfunction

  task add_macroblock(input [31:0] head, input integer seed);
    integer i;
    reg [7:0] level;
    begin
      beats[beat_count] = {1'b0, head};
      beat_count = beat_count + 1;
      for (i = 0; i < 64; i = i + 1) begin
        level = (i * seed + 3 * seed) % 256;
        beats[beat_count] = {i == 63, {4{level}}};
        beat_count = beat_count + 1;
      end
    end
  endtask

  initial begin : stream
    // pair 1 holds c0 (0, 0) and c1 (0, 0)
    add_macroblock(descriptor(4'd0, 8'd0, 8'd0, 6'd20, 4'b0000, 1'b0, 1'b1), 7);
    add_macroblock(descriptor(4'd1, 8'd0, 8'd0, 6'd30, 4'b0000, 1'b1, 1'b1), 11);
    beats[beat_count] = {1'b1, descriptor(4'd0, 8'd1, 8'd0, 6'd20, 4'b0001, 1'b0, 1'b0)};
    beat_count = beat_count + 1;

    // c0 (1, 0) runs alone, since c0 (0, 1) claims it as its top-right
    add_macroblock(descriptor(4'd0, 8'd1, 8'd0, 6'd24, 4'b0001, 1'b0, 1'b0), 13);
    add_macroblock(descriptor(4'd0, 8'd0, 8'd1, 6'd28, 4'b0110, 1'b1, 1'b0), 17);
  end

  // Present each beat from a falling edge until a rising edge takes it
  integer beat_index = 0;
  reg pixels_on = 1'b0;
  reg taking = 1'b0;

  always @(negedge clk) begin
    if (taking)
      beat_index = beat_index + 1;
    pix_in_valid = pixels_on && beat_index < beat_count;
    if (beat_index < beat_count)
      {pix_in_last, pix_in_data} = beats[beat_index];
    taking = pix_in_valid && pix_in_ready === 1'b1;
  end

  // Count the output rows and check that none carries an unknown field
  integer coef_rows = 0;
  integer recon_rows = 0;

  always @(posedge clk) begin
    if (coef_out_valid === 1'b1) begin
      coef_rows = coef_rows + 1;
      if (^{coef_out_data, coef_out_mode, coef_out_coded, coef_out_context, coef_out_block, coef_out_row} === 1'bx)
        fail("unknown field on a coefficient row");
    end
    if (recon_out_valid === 1'b1) begin
      recon_rows = recon_rows + 1;
      if (^{recon_out_data, recon_out_context, recon_out_block, recon_out_row} === 1'bx)
        fail("unknown field on a reconstructed row");
    end
  end

  // AXI4-Lite master, driven in the second clk cycle of each axi_clk cycle
  task axi_step;
    begin
      @(negedge clk);
      while (axi_clk !== 1'b0)
        @(negedge clk);
    end
  endtask

  task axi_write(input [11:0] address, input [31:0] data);
    integer waited;
    begin
      axi_step;
      s_axi_awaddr = address;
      s_axi_wdata = data;
      s_axi_wstrb = 4'hF;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
      s_axi_bready = 1'b1;
      waited = 0;
      axi_step;
      while (s_axi_awready !== 1'b1 && waited < 16) begin
        waited = waited + 1;
        axi_step;
      end
      if (waited >= 16)
        fail("write not taken");
      axi_step;
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      axi_step;
      if (s_axi_bvalid !== 1'b1 || s_axi_bresp !== 2'b00)
        fail("write not answered with OKAY");
      axi_step;
    end
  endtask

  task axi_read(input [11:0] address, output [31:0] data);
    integer waited;
    begin
      axi_step;
      s_axi_araddr = address;
      s_axi_arvalid = 1'b1;
      s_axi_rready = 1'b1;
      waited = 0;
      axi_step;
      while (s_axi_arready !== 1'b1 && waited < 16) begin
        waited = waited + 1;
        axi_step;
      end
      if (waited >= 16)
        fail("read not taken");
      axi_step;
      s_axi_arvalid = 1'b0;
      data = s_axi_rdata;
      if (s_axi_rvalid !== 1'b1 || s_axi_rresp !== 2'b00)
        fail("read not answered with OKAY");
      axi_step;
    end
  endtask

  task expect_register(input [11:0] address, input [31:0] expected, input [8*24-1:0] name);
    reg [31:0] data;
    begin
      axi_read(address, data);
      if (data !== expected) begin
        errors = errors + 1;
        $display("ERROR cycle %0d: %0s reads %h, expected %h", cycle, name, data, expected);
      end
    end
  endtask

  // watchdog
  always @(posedge clk)
    if (cycle > LIMIT_CYCLES) begin
      fail("watchdog: traffic not finished");
      finish_run;
    end

  task finish_run;
    begin
      $display("fourstate: %0d samples judged, %0d with an unknown control output, %0d coefficient and %0d reconstructed rows, %0d other errors",
               samples, unknown, coef_rows, recon_rows, errors);
      if (unknown == 0 && errors == 0 && samples > 0)
        $display("fourstate: 1 passed, 0 failed");
      else
        $display("fourstate: 0 passed, 1 failed");
      $finish;
    end
  endtask

  initial begin : main
    // hold both resets for eight cycles, then judge from the point where they have acted
    repeat (4)
      @(posedge clk);
    judge = 1'b1;
    $display("fourstate: resets asserted, judging control outputs from cycle %0d", cycle);
    repeat (4)
      @(posedge clk);
    axi_step;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (4)
      axi_step;

    // configure two contexts and start the core
    axi_write(12'h100, 32'h8002_000A);
    axi_write(12'h104, 32'h8001_00C8);
    axi_write(12'h004, 32'h0000_0001);
    $display("fourstate: core started in cycle %0d, sending %0d beats", cycle, beat_count);
    pixels_on = 1'b1;

    // wait for every row, then read the counters
    wait (coef_rows == COEF_BEATS && recon_rows == COEF_BEATS);
    repeat (32)
      @(posedge clk);
    $display("fourstate: all rows out by cycle %0d", cycle);
    expect_register(12'h00C, 32'd4, "MB_COUNT");
    expect_register(12'h010, 32'd1, "FRAMING_ERRORS");
    expect_register(12'h014, 32'd0, "CONFIG_ERRORS");
    expect_register(12'h008, 32'h2, "STATUS");
    if (beat_index != beat_count)
      fail("not every beat was accepted");
    finish_run;
  end

endmodule
