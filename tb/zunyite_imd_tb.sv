// Zunyite-IMD top-level testbench

`timescale 1ns/1ps

module zunyite_imd_tb;

  // port timing and limits, for 8-cycle slots unless +slot=12 is given
  localparam int START_DELAY = 5;
  int slot_cycles = 8;
  int pair_cycles = 256;
  int coef_delay = 10;
  int recon_delay = 13;
  int window_open = 122;
  int limit_cycles_per_mb = 128;
  int limit_pair_latency = 410;
  int limit_recon_loop = 16;

  // vector storage
  localparam int IN_LINES = 32768;
  localparam int OUT_LINES = 32768;
  localparam int BLOCK_LINES = OUT_LINES / 4;
  localparam int PAIR_LINES = 1024;
  localparam int OWN_LINES = 1024;
  localparam int MAX_PRINTED = 40;
  localparam int MAX_PRINTED_BEATS = 16;
  localparam int MAX_ERRORS = 100000;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_MB_COUNT = 12'h00C;
  localparam logic [11:0] ADDR_FRAMING = 12'h010;
  localparam logic [11:0] ADDR_CONFIG = 12'h014;
  localparam logic [11:0] ADDR_CONTEXT = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h5A49_4D44;
  localparam logic [31:0] CONTEXT_BITS = 32'h80FF_03FF;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // ports
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b1;
  logic axi_rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
  wire [7:0] scan_out;
  logic pix_in_valid = 1'b0;
  wire pix_in_ready;
  logic [31:0] pix_in_data = 32'h0;
  logic pix_in_last = 1'b0;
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
  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [11:0] s_axi_awaddr = 12'h0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  logic [31:0] s_axi_wdata = 32'h0;
  logic [3:0] s_axi_wstrb = 4'h0;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  wire [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  logic [11:0] s_axi_araddr = 12'h0;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b0;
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

  // run selection
  string test_name = "workload";
  string case_name = "";
  string second_case = "";
  string then_case = "";
  int gap_percent = 0;
  logic verbose = 1'b0;
  int seed = 1;
  logic [31:0] random_state = 32'h1234_5678;

  // run state
  int cycle = 0;
  logic sample_tick = 1'b0;
  real period_ns = 7.5;
  real half_ns = 3.75;
  real quarter_ns = 1.875;
  int errors = 0;
  int coef_mismatches = 0;
  int shared_contexts = 0;
  int recon_mismatches = 0;
  logic finished = 1'b0;
  logic judge = 1'b0;
  logic strict = 1'b0;
  logic expect_stopped = 1'b0;
  logic outputs_open = 1'b0;
  int last_progress = 0;
  int max_cycles = 200000;

  // case vectors
  string loaded_case = "";
  logic [35:0] cfg_mem [0:16];
  logic [39:0] in_mem [0:IN_LINES-1];
  logic [95:0] coef_mem [0:OUT_LINES-1];
  logic [47:0] recon_mem [0:OUT_LINES-1];
  logic [67:0] pair_mem [0:PAIR_LINES-1];
  logic [35:0] status_mem [0:3];
  int in_count = 0;
  int coef_count = 0;
  int recon_count = 0;
  int pair_count = 0;
  logic [31:0] cfg_value [0:15];
  logic [31:0] expected_mb_count = 32'h0;
  logic [31:0] expected_framing = 32'h0;
  logic [31:0] expected_config = 32'h0;

  // counts of the cases run before this one, since the counters carry on from case to case
  logic [31:0] earlier_mb_count = 32'h0;
  logic [31:0] earlier_framing = 32'h0;
  logic [31:0] earlier_config = 32'h0;

  // derived per beat, block and pair
  logic beat_is_descriptor [0:IN_LINES-1];
  int accept_cycle [0:IN_LINES-1];
  int block_pair [0:BLOCK_LINES-1];
  int block_slot [0:BLOCK_LINES-1];
  int coef_row0_cycle [0:BLOCK_LINES-1];
  int pair_first_beat [0:PAIR_LINES-1];
  int pair_last_beat [0:PAIR_LINES-1];
  int pair_first_block [0:PAIR_LINES-1];
  int pair_macroblocks [0:PAIR_LINES-1];
  int pair_recon_end [0:PAIR_LINES-1];
  int pair_start [0:PAIR_LINES-1];

  // output stream state
  int coef_ptr = 0;
  int recon_ptr = 0;
  int coef_last_cycle = 0;
  int recon_last_cycle = 0;
  int worst_latency = 0;
  int worst_loop = 0;

  // expected pair starts and ingest window
  int expected_start [0:PAIR_LINES-1];
  int next_close = 0;
  int window_reopen_cycle = 0;
  logic core_running = 1'b0;
  logic command_pending = 1'b0;
  logic command_run = 1'b0;
  int command_cycle = 0;

  // last beat of each east stream, for the hold check
  logic coef_seen = 1'b0;
  logic [77:0] coef_kept = '0;
  logic recon_seen = 1'b0;
  logic [41:0] recon_kept = '0;

  // pixel source state
  logic pix_enable = 1'b0;
  logic beat_taken = 1'b0;
  logic presenting_own = 1'b0;
  int src_ptr = 0;
  int stop_at = -1;
  logic [15:0] hold_first = 16'h0;
  int gap_left = 0;
  logic [32:0] own_mem [0:OWN_LINES-1];
  int own_accept [0:OWN_LINES-1];
  int own_count = 0;
  int own_ptr = 0;

  // AXI bookkeeping
  int write_present_cycle = 0;

  // times of the last rising edges, for the checks that outputs move only on them
  realtime clk_rise_time = 0.0;
  realtime axi_rise_time = 0.0;

  // synchronized resets as the rules place them, 1 while the domain is in reset
  logic core_first_stage = 1'b0;
  logic core_second_stage = 1'b0;
  logic axi_first_stage = 1'b0;
  logic axi_second_stage = 1'b0;
  wire core_in_reset = test_mode ? !rst_n : !core_second_stage;
  wire axi_in_reset = test_mode ? !axi_rst_n : !axi_second_stage;

  // clocks: axi_clk rises with every second clk edge, set in the same step to avoid a derived-clock race
  initial begin : clocks
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.5;
    half_ns = period_ns / 2.0;
    quarter_ns = period_ns / 4.0;
    #(half_ns);
    forever begin
      clk_rise_time = $realtime;
      if (!axi_clk)
        axi_rise_time = $realtime;
      clk = 1'b1;
      axi_clk = !axi_clk;
      cycle = cycle + 1;
      #(half_ns);
      clk = 1'b0;
      sample_tick = 1'b0;
      #(quarter_ns);
      sample_tick = 1'b1;
      #(quarter_ns);
    end
  end

  // Each domain enters and leaves reset at the second edge of its own clock after its pin moves.
  always @(posedge clk) begin
    core_first_stage <= rst_n;
    core_second_stage <= core_first_stage;
  end

  always @(posedge axi_clk) begin
    axi_first_stage <= axi_rst_n;
    axi_second_stage <= axi_first_stage;
  end

  // Inputs change at the falling edge of clk and everything is sampled a quarter period later.

  task automatic next_drive;
    @(negedge clk);
  endtask

  task automatic next_sample;
    @(posedge sample_tick);
  endtask

  task automatic next_axi_drive;
    do
      @(negedge clk);
    while (axi_clk != 1'b0);
  endtask

  function automatic logic [31:0] next_random;
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // end of run
  task automatic finish_run;
    if (finished)
      return;
    finished = 1'b1;
    $display("run %s: %0d errors in %0d cycles, %0d coefficient and %0d reconstructed beats differ from the vectors",
             test_name, errors, cycle, coef_mismatches, recon_mismatches);
    if (shared_contexts > 0)
      $display("ERROR %0d blocks of B had the context of A", shared_contexts);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors - coef_mismatches - recon_mismatches <= MAX_PRINTED && !finished)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // Beat mismatches are printed only up to their own limit, so that they cannot hide other errors.
  task automatic fail_beat(input logic coefficient, input string message);
    errors = errors + 1;
    if (coefficient)
      coef_mismatches = coef_mismatches + 1;
    else
      recon_mismatches = recon_mismatches + 1;
    if (coef_mismatches + recon_mismatches <= MAX_PRINTED_BEATS && !finished)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // Failures that end a wait are printed whatever came before them.
  task automatic fail_always(input string message);
    errors = errors + 1;
    if (!finished)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  task automatic note(input string message);
    if (!finished)
      $display("[cycle %0d] %s", cycle, message);
  endtask

  // watchdog
  initial begin : watchdog
    forever begin
      next_sample();
      if (cycle > max_cycles) begin
        fail($sformatf("watchdog: run still going after %0d cycles", max_cycles));
        finish_run();
      end
      if (errors >= MAX_ERRORS) begin
        $display("stopping after %0d errors", errors);
        finish_run();
      end
    end
  end

  // Outputs move only on a rising edge of their own clock, since all of them are registered.
  initial begin : core_output_edges
    forever begin
      @(pix_in_ready or coef_out_valid or coef_out_data or coef_out_mode or coef_out_coded or coef_out_context or coef_out_block or coef_out_row
        or recon_out_valid or recon_out_data or recon_out_context or recon_out_block or recon_out_row);
      if (judge && !test_mode && $realtime != clk_rise_time)
        fail($sformatf("an output of the clk domain moved at %0.3f ns, %0.3f ns after the last clk edge (pix_in_ready %0d, valid %0d %0d)",
                       $realtime, $realtime - clk_rise_time, pix_in_ready, coef_out_valid, recon_out_valid));
    end
  end

  initial begin : axi_output_edges
    forever begin
      @(s_axi_awready or s_axi_wready or s_axi_bvalid or s_axi_bresp or s_axi_arready or s_axi_rvalid or s_axi_rdata or s_axi_rresp);
      if (judge && !test_mode && $realtime != axi_rise_time)
        fail($sformatf("an AXI output moved at %0.3f ns, %0.3f ns after the last axi_clk edge (awready %0d bvalid %0d arready %0d rvalid %0d)",
                       $realtime, $realtime - axi_rise_time, s_axi_awready, s_axi_bvalid, s_axi_arready, s_axi_rvalid));
    end
  end

  // Vector loading

  task automatic check_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("vector file %s cannot be opened", path));
      finish_run();
    end
    $fclose(handle);
  endtask

  string load_name = "";
  logic load_request = 1'b0;

  task automatic load_case(input string name);
    load_name = name;
    load_request = 1'b1;
    wait (!load_request);
  endtask

  initial begin : loader
    string name;
    string base;
    int framing_state;
    int pixel_index;
    int block;
    int coef_total;
    int recon_total;
    int blocks;
    logic [39:0] beat;
    forever begin
      wait (load_request);
      name = load_name;

      base = {"tests/cases/", name};
      check_file({base, ".cfg.hex"});
      check_file({base, ".in.hex"});
      check_file({base, ".coef.hex"});
      check_file({base, ".recon.hex"});
      check_file({base, ".pairs.hex"});
      check_file({base, ".status.hex"});

      // clear tags so that a missing end line is noticed
      for (int i = 0; i < 17; i++)
        cfg_mem[i] = '0;
      for (int i = 0; i < IN_LINES; i++)
        in_mem[i] = '0;
      for (int i = 0; i < OUT_LINES; i++) begin
        coef_mem[i] = '0;
        recon_mem[i] = '0;
      end
      for (int i = 0; i < PAIR_LINES; i++)
        pair_mem[i] = '0;
      for (int i = 0; i < 4; i++)
        status_mem[i] = '0;

      $readmemh({base, ".cfg.hex"}, cfg_mem);
      $readmemh({base, ".in.hex"}, in_mem);
      $readmemh({base, ".coef.hex"}, coef_mem);
      $readmemh({base, ".recon.hex"}, recon_mem);
      $readmemh({base, ".pairs.hex"}, pair_mem);
      $readmemh({base, ".status.hex"}, status_mem);

      // count entries up to the end line
      in_count = 0;
      while (in_count < IN_LINES - 1 && in_mem[in_count][39:36] == 4'h1)
        in_count++;
      coef_count = 0;
      while (coef_count < OUT_LINES - 1 && coef_mem[coef_count][95:92] == 4'h1)
        coef_count++;
      recon_count = 0;
      while (recon_count < OUT_LINES - 1 && recon_mem[recon_count][47:44] == 4'h1)
        recon_count++;
      pair_count = 0;
      while (pair_count < PAIR_LINES - 1 && pair_mem[pair_count][67:64] == 4'h1)
        pair_count++;
      if (in_mem[in_count][39:36] != 4'hF)
        fail($sformatf("%s.in.hex: line %0d has tag %h, expected 1 or the end line F", name, in_count, in_mem[in_count][39:36]));
      if (coef_mem[coef_count][95:92] != 4'hF)
        fail($sformatf("%s.coef.hex: line %0d has tag %h, expected 1 or F", name, coef_count, coef_mem[coef_count][95:92]));
      if (recon_mem[recon_count][47:44] != 4'hF)
        fail($sformatf("%s.recon.hex: line %0d has tag %h, expected 1 or F", name, recon_count, recon_mem[recon_count][47:44]));
      if (pair_mem[pair_count][67:64] != 4'hF)
        fail($sformatf("%s.pairs.hex: line %0d has tag %h, expected 1 or F", name, pair_count, pair_mem[pair_count][67:64]));
      for (int i = 0; i < 16; i++) begin
        if (cfg_mem[i][35:32] != 4'h1)
          fail($sformatf("%s.cfg.hex: line %0d has tag %h, expected 1", name, i, cfg_mem[i][35:32]));
        cfg_value[i] = cfg_mem[i][31:0];
      end
      if (cfg_mem[16][35:32] != 4'hF)
        fail($sformatf("%s.cfg.hex: the end line does not follow 16 entries", name));
      for (int i = 0; i < 3; i++)
        if (status_mem[i][35:32] != 4'h1)
          fail($sformatf("%s.status.hex: line %0d has tag %h, expected 1", name, i, status_mem[i][35:32]));
      if (status_mem[3][35:32] != 4'hF)
        fail($sformatf("%s.status.hex: the end line does not follow 3 entries", name));
      expected_mb_count = status_mem[0][31:0];
      expected_framing = status_mem[1][31:0];
      expected_config = status_mem[2][31:0];
      if (coef_count % 4 != 0 || recon_count != coef_count)
        fail($sformatf("%s: %0d coefficient and %0d reconstructed beats, expected equal multiples of 4", name, coef_count, recon_count));

      // mark descriptor beats with the framing rules
      framing_state = 0;
      pixel_index = 0;
      for (int i = 0; i < in_count; i++) begin
        beat = in_mem[i];
        beat_is_descriptor[i] = (framing_state == 0);
        accept_cycle[i] = -1;
        if (framing_state == 2) begin
          if (beat[32])
            framing_state = 0;
        end else if (framing_state == 0) begin
          if (!beat[32]) begin
            framing_state = 1;
            pixel_index = 0;
          end
        end else if (pixel_index < 63) begin
          if (beat[32])
            framing_state = 0;
          pixel_index++;
        end else begin
          framing_state = beat[32] ? 0 : 2;
        end
      end

      // place every block in its pair and slot
      coef_total = 0;
      recon_total = 0;
      block = 0;
      for (int p = 0; p < pair_count; p++) begin
        pair_first_beat[p] = int'(pair_mem[p][47:32]);
        pair_macroblocks[p] = int'(pair_mem[p][31:16]) / 64;
        pair_first_block[p] = block;
        pair_start[p] = -1;
        if (pair_mem[p][31:16] != pair_mem[p][15:0] || pair_mem[p][31:16] % 64 != 0 || pair_macroblocks[p] < 1 || pair_macroblocks[p] > 2)
          fail($sformatf("%s.pairs.hex: pair %0d has %0d coefficient and %0d reconstructed beats", name, p, pair_mem[p][31:16], pair_mem[p][15:0]));
        if (pair_first_beat[p] >= in_count || (p > 0 && pair_first_beat[p] <= pair_first_beat[p-1]))
          fail($sformatf("%s.pairs.hex: pair %0d starts at beat %0d", name, p, pair_first_beat[p]));
        blocks = int'(pair_mem[p][31:16]) / 4;
        for (int k = 0; k < blocks && block < BLOCK_LINES; k++) begin
          block_pair[block] = p;
          block_slot[block] = pair_macroblocks[p] == 2 ? k : 2 * k;
          block++;
        end
        coef_total += int'(pair_mem[p][31:16]);
        recon_total += int'(pair_mem[p][15:0]);
        pair_recon_end[p] = recon_total;
      end
      for (int p = 0; p < pair_count; p++) begin
        pair_last_beat[p] = int'(pair_mem[p][63:48]);
        if (pair_last_beat[p] < pair_first_beat[p] || pair_last_beat[p] >= in_count || (p + 1 < pair_count && pair_last_beat[p] >= pair_first_beat[p+1]))
          fail($sformatf("%s.pairs.hex: pair %0d closes at beat %0d", name, p, pair_last_beat[p]));
      end
      if (coef_total != coef_count || recon_total != recon_count)
        fail($sformatf("%s.pairs.hex: pairs hold %0d coefficient and %0d reconstructed beats, the files %0d and %0d", name, coef_total, recon_total, coef_count, recon_count));
      for (int p = 0; p < pair_count; p++)
        if (pair_macroblocks[p] == 2 && 4 * pair_first_block[p] + 4 < coef_count && coef_mem[4 * pair_first_block[p]][91:88] == coef_mem[4 * pair_first_block[p] + 4][91:88])
          fail($sformatf("%s: pair %0d holds two macroblocks of context %0d", name, p, coef_mem[4 * pair_first_block[p]][91:88]));
      for (int i = 0; i < coef_count && i < recon_count; i += 4)
        if (coef_mem[i][91:84] != recon_mem[i][43:36])
          fail($sformatf("%s: block %0d is context %0d block %0d in the coefficient file but context %0d block %0d in the reconstruction file", name, i / 4, coef_mem[i][91:88], coef_mem[i][87:84], recon_mem[i][43:40], recon_mem[i][39:36]));

      // reset stream state
      for (int p = 0; p < pair_count; p++)
        expected_start[p] = -1;
      next_close = 0;
      coef_ptr = 0;
      recon_ptr = 0;
      src_ptr = 0;
      worst_latency = 0;
      worst_loop = 0;
      loaded_case = name;
      max_cycles = cycle + 100000 + 8 * in_count;
      note($sformatf("case %s: %0d input beats, %0d pairs, %0d coefficient and %0d reconstructed beats", name, in_count, pair_count, coef_count, recon_count));
      load_request = 1'b0;
    end
  end

  // Pixel source: presents bench-made beats first, then the case beats in order

  function automatic logic case_beat_allowed(input int index);
    logic [31:0] data;
    data = in_mem[index][31:0];
    if (index == stop_at)
      return 1'b0;
    if (beat_is_descriptor[index] && data[31] && hold_first[data[3:0]])
      return 1'b0;
    return 1'b1;
  endfunction

  initial begin : pixel_source
    forever begin
      next_drive();
      if (!pix_enable) begin
        pix_in_valid = 1'b0;
        beat_taken = 1'b0;
      end else if (!pix_in_valid || beat_taken) begin
        beat_taken = 1'b0;
        pix_in_valid = 1'b0;
        if (own_ptr < own_count) begin
          presenting_own = 1'b1;
          pix_in_valid = 1'b1;
          pix_in_data = own_mem[own_ptr][31:0];
          pix_in_last = own_mem[own_ptr][32];
        end else if (src_ptr < in_count && case_beat_allowed(src_ptr)) begin
          presenting_own = 1'b0;
          if (gap_left > 0) begin
            gap_left--;
          end else if (gap_percent > 0 && next_random() % 100 < gap_percent) begin
            gap_left = int'(next_random() % 6);
          end else begin
            pix_in_valid = 1'b1;
            pix_in_data = in_mem[src_ptr][31:0];
            pix_in_last = in_mem[src_ptr][32];
          end
        end
      end
      next_sample();
      if (judge && pix_in_valid && pix_in_ready) begin
        beat_taken = 1'b1;
        last_progress = cycle;
        if (presenting_own) begin
          own_accept[own_ptr] = cycle;
          own_ptr++;
        end else begin
          accept_cycle[src_ptr] = cycle;
          src_ptr++;
        end
      end
    end
  end

  task automatic push_own(input logic last, input logic [31:0] data);
    if (own_count < OWN_LINES) begin
      own_mem[own_count] = {last, data};
      own_accept[own_count] = -1;
      own_count++;
    end
  endtask

  function automatic logic [31:0] descriptor(input int context_id, input int mb_x, input int qp, input logic [3:0] avail, input logic single, input logic first);
    return {first, single, avail, qp[5:0], 8'd0, mb_x[7:0], context_id[3:0]};
  endfunction

  // Push one macroblock; last_at is the pixel beat carrying pix_in_last (63 when well formed, -1 for none).
  task automatic push_macroblock(input logic [31:0] head, input int last_at, input int pixels);
    push_own(1'b0, head);
    for (int i = 0; i < pixels; i++)
      push_own(i == last_at, 32'h0101_0101 * ((i * 37 + 11) % 256));
  endtask

  task automatic send_own_beats(input string what);
    int start;
    start = cycle;
    while (own_ptr < own_count) begin
      next_sample();
      if (cycle - start > 4000) begin
        fail($sformatf("%s: only %0d of %0d bench beats accepted in 4000 cycles", what, own_ptr, own_count));
        own_count = own_ptr;
      end
    end
  endtask

  // Output checkers

  task automatic check_pair_start(input int pair);
    int first_cycle;
    if (expected_start[pair] < 0) begin
      fail($sformatf("pair %0d started before its last beat %0d was accepted", pair, pair_last_beat[pair]));
      return;
    end
    if (pair_start[pair] != expected_start[pair])
      fail($sformatf("pair %0d starts in cycle %0d (coefficient row 0 in %0d), expected %0d: last beat %0d accepted in %0d, previous start %0d",
                     pair, pair_start[pair], pair_start[pair] + coef_delay, expected_start[pair], pair_last_beat[pair],
                     accept_cycle[pair_last_beat[pair]], pair > 0 ? pair_start[pair-1] : -1));
    if (strict && pair > 0) begin
      first_cycle = accept_cycle[pair_first_beat[pair]];
      if (first_cycle != pair_start[pair-1] + window_open)
        fail($sformatf("pair %0d: first beat %0d accepted in cycle %0d, expected %0d (previous pair start %0d + %0d)",
                       pair, pair_first_beat[pair], first_cycle, pair_start[pair-1] + window_open, pair_start[pair-1], window_open));
    end
  endtask

  task automatic check_coef;
    int index;
    int block;
    int row;
    int pair;
    int expected_cycle;
    logic [95:0] line;
    index = coef_ptr;
    if (!outputs_open || index >= coef_count) begin
      fail($sformatf("unexpected coefficient beat after %0d expected beats of case %s: context %0d block %0d row %0d data %h",
                     index, loaded_case, coef_out_context, coef_out_block, coef_out_row, coef_out_data));
      return;
    end
    line = coef_mem[index];
    block = index / 4;
    row = index % 4;
    pair = block_pair[block];
    if (coef_out_context != line[91:88] || coef_out_block != line[87:84] || coef_out_row != line[81:80] ||
        coef_out_mode != line[79:76] || coef_out_coded != line[72] || coef_out_data != line[63:0])
      fail_beat(1'b1, $sformatf("coefficient beat %0d (pair %0d): expected context %0d block %0d row %0d mode %h coded %0d data %h, got context %0d block %0d row %0d mode %h coded %0d data %h",
                     index, pair, line[91:88], line[87:84], line[81:80], line[79:76], line[72], line[63:0],
                     coef_out_context, coef_out_block, coef_out_row, coef_out_mode, coef_out_coded, coef_out_data));

    // check slot timing at row 0, consecutive cycles for the other rows
    if (row == 0) begin
      if (block == pair_first_block[pair]) begin
        pair_start[pair] = cycle - coef_delay;
        if (pair > 0 && pair_start[pair-1] >= 0 && pair_start[pair] < pair_start[pair-1] + pair_cycles)
          fail($sformatf("pair %0d starts in cycle %0d, less than %0d cycles after pair %0d (cycle %0d)",
                         pair, pair_start[pair], pair_cycles, pair - 1, pair_start[pair-1]));
        check_pair_start(pair);
      end else begin
        expected_cycle = pair_start[pair] + slot_cycles * block_slot[block] + coef_delay;
        if (cycle != expected_cycle)
          fail($sformatf("coefficient beat %0d: row 0 of block %0d (pair %0d, slot %0d) in cycle %0d, expected %0d (pair start %0d)",
                         index, block, pair, block_slot[block], cycle, expected_cycle, pair_start[pair]));
      end
      coef_row0_cycle[block] = cycle;
    end else if (cycle != coef_last_cycle + 1) begin
      fail($sformatf("coefficient beat %0d: row %0d in cycle %0d, expected %0d right after the previous row", index, row, cycle, coef_last_cycle + 1));
    end
    coef_last_cycle = cycle;
    coef_ptr = index + 1;
    last_progress = cycle;
  endtask

  task automatic check_recon;
    int index;
    int block;
    int row;
    int pair;
    int expected_cycle;
    int loop;
    int latency;
    int first_cycle;
    logic [47:0] line;
    index = recon_ptr;
    if (!outputs_open || index >= recon_count) begin
      fail($sformatf("unexpected reconstructed beat after %0d expected beats of case %s: context %0d block %0d row %0d data %h",
                     index, loaded_case, recon_out_context, recon_out_block, recon_out_row, recon_out_data));
      return;
    end
    line = recon_mem[index];
    block = index / 4;
    row = index % 4;
    pair = block_pair[block];
    if (recon_out_context != line[43:40] || recon_out_block != line[39:36] || recon_out_row != line[33:32] || recon_out_data != line[31:0])
      fail_beat(1'b0, $sformatf("reconstructed beat %0d (pair %0d): expected context %0d block %0d row %0d data %h, got context %0d block %0d row %0d data %h",
                     index, pair, line[43:40], line[39:36], line[33:32], line[31:0],
                     recon_out_context, recon_out_block, recon_out_row, recon_out_data));

    // row 0 leaves three cycles after coefficient row 0
    if (row == 0) begin
      if (coef_ptr <= index) begin
        fail($sformatf("reconstructed beat %0d: row 0 of block %0d before its coefficient rows", index, block));
      end else begin
        expected_cycle = coef_row0_cycle[block] + recon_delay - coef_delay;
        if (cycle != expected_cycle)
          fail($sformatf("reconstructed beat %0d: row 0 of block %0d in cycle %0d, expected %0d (coefficient row 0 in %0d)",
                         index, block, cycle, expected_cycle, coef_row0_cycle[block]));
        loop = cycle - (coef_row0_cycle[block] - coef_delay) + 1;
        if (loop > worst_loop)
          worst_loop = loop;
      end
    end else if (cycle != recon_last_cycle + 1) begin
      fail($sformatf("reconstructed beat %0d: row %0d in cycle %0d, expected %0d right after the previous row", index, row, cycle, recon_last_cycle + 1));
    end
    recon_last_cycle = cycle;

    // pair latency at the pair's last beat
    if (index == pair_recon_end[pair] - 1) begin
      first_cycle = accept_cycle[pair_first_beat[pair]];
      if (first_cycle < 0) begin
        fail($sformatf("pair %0d finished but its first beat %0d was never accepted", pair, pair_first_beat[pair]));
      end else begin
        latency = cycle - first_cycle;
        if (latency > worst_latency)
          worst_latency = latency;
        if (verbose)
          note($sformatf("pair %0d: %0d macroblocks, beats %0d-%0d accepted in cycles %0d-%0d, start %0d, latency %0d",
                         pair, pair_macroblocks[pair], pair_first_beat[pair], pair_last_beat[pair], first_cycle,
                         accept_cycle[pair_last_beat[pair]], pair_start[pair], latency));
        if (strict && latency > limit_pair_latency)
          fail($sformatf("pair %0d: latency %0d cycles (first beat %0d in cycle %0d, last output in %0d), limit %0d",
                         pair, latency, pair_first_beat[pair], first_cycle, cycle, limit_pair_latency));
      end
    end
    recon_ptr = index + 1;
    last_progress = cycle;
  endtask

  // Expected starts of the pairs closed so far, and the cycle the window reopens
  task automatic follow_window;
    int closed;
    int start;
    while (next_close < pair_count && accept_cycle[pair_last_beat[next_close]] >= 0 && accept_cycle[pair_last_beat[next_close]] < cycle) begin
      closed = accept_cycle[pair_last_beat[next_close]];
      start = closed + START_DELAY;
      if (next_close > 0 && start < expected_start[next_close-1] + pair_cycles)
        start = expected_start[next_close-1] + pair_cycles;
      expected_start[next_close] = start;
      window_reopen_cycle = start + window_open;
      next_close++;
    end
  endtask

  // A command acts at the end of the second cycle after the write is taken, and pix_in_ready
  // follows the core's state one cycle later, so the cycle in between is not judged.
  task automatic check_ready;
    logic expected;
    follow_window();
    if (command_pending && cycle >= command_cycle + 4) begin
      core_running = command_run;
      command_pending = 1'b0;
    end
    if (command_pending && cycle == command_cycle + 3)
      return;
    expected = core_running && cycle >= window_reopen_cycle;
    if (pix_in_ready != expected)
      fail($sformatf("pix_in_ready %0d, expected %0d: core %s, window %s (reopens in cycle %0d)", pix_in_ready, expected,
                     core_running ? "running" : "stopped", cycle >= window_reopen_cycle ? "open" : "closed", window_reopen_cycle));
  endtask

  // Block k of A and block k of B leave in neighboring slots, so two row 0 beats of one block
  // index one slot apart belong to one pair, whose macroblocks never share a context.
  int row0_cycle = -1000;
  logic [3:0] row0_block = 4'h0;
  logic [3:0] row0_context = 4'h0;

  task automatic check_pair_contexts;
    if (coef_out_row != 2'd0)
      return;
    if (cycle - row0_cycle == slot_cycles && coef_out_block == row0_block && coef_out_context == row0_context) begin
      shared_contexts++;
      fail($sformatf("A and B of one pair are both context %0d (block %0d in cycles %0d and %0d)", coef_out_context, coef_out_block, row0_cycle, cycle));
    end
    row0_cycle = cycle;
    row0_block = coef_out_block;
    row0_context = coef_out_context;
  endtask

  // Every field other than valid holds its value from the last beat.
  task automatic check_hold;
    logic [77:0] coef_fields;
    logic [41:0] recon_fields;
    coef_fields = {coef_out_data, coef_out_mode, coef_out_coded, coef_out_context, coef_out_block, coef_out_row};
    recon_fields = {recon_out_data, recon_out_context, recon_out_block, recon_out_row};
    if (coef_out_valid) begin
      coef_kept = coef_fields;
      coef_seen = 1'b1;
    end else if (coef_seen && coef_fields != coef_kept) begin
      fail($sformatf("coefficient stream changed between beats: data %h mode %h coded %0d context %0d block %0d row %0d, last beat %h",
                     coef_out_data, coef_out_mode, coef_out_coded, coef_out_context, coef_out_block, coef_out_row, coef_kept));
    end
    if (recon_out_valid) begin
      recon_kept = recon_fields;
      recon_seen = 1'b1;
    end else if (recon_seen && recon_fields != recon_kept) begin
      fail($sformatf("reconstructed stream changed between beats: data %h context %0d block %0d row %0d, last beat %h",
                     recon_out_data, recon_out_context, recon_out_block, recon_out_row, recon_kept));
    end
  endtask

  initial begin : output_check
    forever begin
      next_sample();
      if (judge) begin
        if (core_in_reset) begin
          if (coef_out_valid || recon_out_valid)
            fail($sformatf("coef_out_valid %0d recon_out_valid %0d while the clk domain is in reset", coef_out_valid, recon_out_valid));
          if (pix_in_ready)
            fail("pix_in_ready is 1 while the clk domain is in reset");
          core_running = 1'b0;
          command_pending = 1'b0;
          window_reopen_cycle = 0;
          coef_seen = 1'b0;
          recon_seen = 1'b0;
        end else begin
          if (expect_stopped && pix_in_ready)
            fail("pix_in_ready is 1 while the core is stopped");
          check_ready();
          check_hold();
          if (coef_out_valid)
            check_pair_contexts();
          if (coef_out_valid)
            check_coef();
          if (recon_out_valid)
            check_recon();
        end
      end
    end
  end

  // AXI4-Lite monitor. It samples once per axi_clk cycle, in the cycle's second clk cycle,
  // where the inputs for the coming edge are already driven. Every output is judged against
  // the handshake rules and a copy of the CONTEXT registers. A write is taken at the edge
  // that raises awready, so its handshake completes one edge later and bvalid rises at the
  // edge after that.

  function automatic logic [1:0] write_answer(input logic [11:0] address);
    return (address == ADDR_CONTROL || (address[11:6] == 6'b000100 && address[1:0] == 2'b00)) ? OKAY : SLVERR;
  endfunction

  // core_reset_seen as the register file keeps it, 1 after the edge just passed
  logic seen_model = 1'b1;
  int slverr_writes = 0;
  int slverr_reads = 0;

  initial begin : axi_monitor
    logic [31:0] shadow [0:15];
    logic [31:0] byte_mask;
    logic [3:0] index;
    logic aw_valid_q, w_valid_q, awready_q, bvalid_q, bready_q;
    logic ar_valid_q, arready_q, rvalid_q, rready_q;
    logic [11:0] awaddr_q, araddr_q, pending_address;
    logic [31:0] wdata_q, rdata_q;
    logic [3:0] wstrb_q;
    logic [1:0] bresp_q, rresp_q;
    logic write_done, read_done, write_pending, seen_before;
    logic axi_reset_q, core_reset_q, held;
    logic want_awready, want_bvalid, want_arready, want_rvalid;
    logic [1:0] want_bresp, want_rresp;
    logic [31:0] want_rdata, rdata_mask;
    for (int c = 0; c < 16; c++)
      shadow[c] = 32'h0;
    {aw_valid_q, w_valid_q, awready_q, bvalid_q, bready_q, ar_valid_q, arready_q, rvalid_q, rready_q} = '0;
    {awaddr_q, araddr_q, pending_address, wdata_q, rdata_q, wstrb_q, bresp_q, rresp_q} = '0;
    {write_pending, axi_reset_q, core_reset_q} = 3'b111;
    forever begin
      next_sample();
      if (axi_clk != 1'b0)
        continue;

      // The register file is held through the edge that releases its reset. core_reset_seen is
      // set with it and otherwise samples the clk domain's reset of the cycle before the edge.
      held = axi_in_reset || axi_reset_q;
      seen_before = seen_model;
      seen_model = held || core_reset_q;

      // handshakes completed at the edge just passed
      write_done = awready_q && aw_valid_q && w_valid_q;
      read_done = arready_q && ar_valid_q;

      if (held) begin
        want_awready = 1'b0;
        want_bvalid = 1'b0;
        want_arready = 1'b0;
        want_rvalid = 1'b0;
        write_pending = 1'b0;
      end else begin
        want_awready = aw_valid_q && w_valid_q && !awready_q && !bvalid_q && !write_pending && !seen_model;
        want_bvalid = write_pending || (bvalid_q && !bready_q);
        want_arready = ar_valid_q && !arready_q && !rvalid_q && !seen_model;
        want_rvalid = read_done || (rvalid_q && !rready_q);
      end

      // A response due while the clk domain is seen in reset is SLVERR, since a CONTROL
      // command would act at the clk edge between the handshake and the response.
      want_bresp = bresp_q;
      if (write_pending)
        want_bresp = (write_answer(pending_address) == SLVERR || seen_before || seen_model) ? SLVERR : OKAY;
      if (write_pending && want_bresp == SLVERR && write_answer(pending_address) == OKAY)
        slverr_writes++;

      // answer of a read whose handshake just completed, from the registers before that edge's write
      want_rresp = rresp_q;
      want_rdata = rdata_q;
      rdata_mask = 32'hFFFF_FFFF;
      if (read_done) begin
        want_rresp = OKAY;
        want_rdata = 32'h0;
        rdata_mask = 32'h0;
        if (araddr_q == ADDR_ID) begin
          want_rdata = ID_VALUE;
          rdata_mask = 32'hFFFF_FFFF;
        end else if (araddr_q == ADDR_CONTROL) begin
          rdata_mask = 32'hFFFF_FFFE;
        end else if (araddr_q == ADDR_STATUS) begin
          rdata_mask = 32'hFFFF_FFF8;
        end else if (araddr_q == ADDR_MB_COUNT || araddr_q == ADDR_FRAMING || araddr_q == ADDR_CONFIG) begin
          rdata_mask = 32'h0;
        end else if (araddr_q[11:6] == 6'b000100 && araddr_q[1:0] == 2'b00) begin
          want_rdata = shadow[araddr_q[5:2]];
          rdata_mask = 32'hFFFF_FFFF;
        end else begin
          want_rresp = SLVERR;
        end
        if (seen_model) begin
          want_rresp = SLVERR;
          slverr_reads++;
        end
        if (want_rresp == SLVERR) begin
          want_rdata = 32'h0;
          rdata_mask = 32'hFFFF_FFFF;
        end
      end

      // update the CONTEXT copy with the write just completed, whatever its answer
      if (write_done && write_answer(awaddr_q) == OKAY && awaddr_q != ADDR_CONTROL) begin
        index = awaddr_q[5:2];
        byte_mask = {{8{wstrb_q[3]}}, {8{wstrb_q[2]}}, {8{wstrb_q[1]}}, {8{wstrb_q[0]}}};
        shadow[index] = ((shadow[index] & ~byte_mask) | (wdata_q & byte_mask)) & CONTEXT_BITS;
      end
      if (axi_in_reset)
        for (int c = 0; c < 16; c++)
          shadow[c] = 32'h0;

      if (judge) begin
        if (s_axi_awready != want_awready || s_axi_wready != want_awready)
          fail($sformatf("AXI monitor: awready %0d wready %0d, expected %0d (core_reset_seen %0d)", s_axi_awready, s_axi_wready, want_awready, seen_model));
        if (s_axi_bvalid != want_bvalid)
          fail($sformatf("AXI monitor: bvalid %0d, expected %0d", s_axi_bvalid, want_bvalid));
        else if (s_axi_bvalid && s_axi_bresp != want_bresp)
          fail($sformatf("AXI monitor: bresp %0d, expected %0d (core_reset_seen %0d after the handshake, %0d now)", s_axi_bresp, want_bresp, seen_before, seen_model));
        if (s_axi_arready != want_arready)
          fail($sformatf("AXI monitor: arready %0d, expected %0d (core_reset_seen %0d)", s_axi_arready, want_arready, seen_model));
        if (s_axi_rvalid != want_rvalid)
          fail($sformatf("AXI monitor: rvalid %0d, expected %0d", s_axi_rvalid, want_rvalid));
        else if (s_axi_rvalid && (s_axi_rresp != want_rresp || (s_axi_rdata & rdata_mask) != (want_rdata & rdata_mask)))
          fail($sformatf("AXI monitor: rresp %0d rdata %h, expected %0d and %h (mask %h, core_reset_seen %0d)", s_axi_rresp, s_axi_rdata, want_rresp, want_rdata, rdata_mask, seen_model));
      end

      // a CONTROL write whose handshake completes at the coming edge reaches the core in the second clk cycle from here
      if (s_axi_awready && s_axi_awvalid && s_axi_wvalid && s_axi_awaddr == ADDR_CONTROL && s_axi_wstrb[0] && !core_in_reset) begin
        command_pending = 1'b1;
        command_run = s_axi_wdata[0];
        command_cycle = cycle;
      end

      write_pending = write_done && !held;
      if (write_done)
        pending_address = awaddr_q;
      axi_reset_q = axi_in_reset;
      core_reset_q = core_in_reset;
      {aw_valid_q, w_valid_q, awready_q, bvalid_q, bready_q} = {s_axi_awvalid, s_axi_wvalid, s_axi_awready, s_axi_bvalid, s_axi_bready};
      {ar_valid_q, arready_q, rvalid_q, rready_q} = {s_axi_arvalid, s_axi_arready, s_axi_rvalid, s_axi_rready};
      {awaddr_q, wdata_q, wstrb_q, bresp_q} = {s_axi_awaddr, s_axi_wdata, s_axi_wstrb, s_axi_bresp};
      {araddr_q, rdata_q, rresp_q} = {s_axi_araddr, s_axi_rdata, s_axi_rresp};
    end
  end

  // AXI4-Lite master: valid is presented just ahead of an axi_clk edge and the slave must answer
  // with the exact cycle timing of the interface, since no response is ever left outstanding here.

  logic write_request = 1'b0;
  logic [11:0] write_address = 12'h0;
  logic [31:0] write_data = 32'h0;
  logic [3:0] write_strobe = 4'h0;
  logic [1:0] write_response = 2'b00;
  string write_what = "";
  logic read_request = 1'b0;
  logic [11:0] read_address = 12'h0;
  logic [31:0] read_data = 32'h0;
  logic [1:0] read_response = 2'b00;
  string read_what = "";
  logic read_check = 1'b0;
  logic [31:0] read_expected = 32'h0;
  logic [31:0] read_mask = 32'h0;
  logic [1:0] read_expected_response = 2'b00;

  // Each channel is served by one process, so that its protocol is compiled once.

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, input logic [1:0] response, input string what);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_response = response;
    write_what = what;
    write_request = 1'b1;
    wait (!write_request);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response, input string what);
    read_check = 1'b0;
    read_address = address;
    read_what = what;
    read_request = 1'b1;
    wait (!read_request);
    data = read_data;
    response = read_response;
  endtask

  initial begin : write_channel
    int waited;
    forever begin
      wait (write_request);
      next_axi_drive();
      s_axi_awaddr = write_address;
      s_axi_awvalid = 1'b1;
      s_axi_wdata = write_data;
      s_axi_wstrb = write_strobe;
      s_axi_wvalid = 1'b1;
      s_axi_bready = 1'b1;
      write_present_cycle = cycle;
      waited = 0;
      while (waited <= 16) begin
        next_sample();
        if (s_axi_awready != s_axi_wready)
          fail($sformatf("%s: awready %0d and wready %0d differ", write_what, s_axi_awready, s_axi_wready));
        if (s_axi_awready && s_axi_wready)
          break;
        waited++;
        next_axi_drive();
      end
      if (waited > 16) begin
        fail($sformatf("%s: write to %h not taken in 16 axi_clk cycles", write_what, write_address));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end else begin
        if (waited != 1)
          fail($sformatf("%s: awready after %0d axi_clk cycles, expected 1", write_what, waited));
        next_axi_drive();
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        next_sample();
        if (s_axi_awready || s_axi_wready)
          fail($sformatf("%s: awready %0d wready %0d for more than one cycle", write_what, s_axi_awready, s_axi_wready));
        if (s_axi_bvalid)
          fail($sformatf("%s: bvalid raised in the cycle after the write was taken, expected one cycle later", write_what));
        next_axi_drive();
        next_sample();
        if (!s_axi_bvalid)
          fail($sformatf("%s: bvalid not raised in the second cycle after the write was taken", write_what));
        else if (s_axi_bresp != write_response)
          fail($sformatf("%s: write to %h answered %0d, expected %0d", write_what, write_address, s_axi_bresp, write_response));
        next_axi_drive();
        next_sample();
        if (s_axi_bvalid)
          fail($sformatf("%s: bvalid still 1 after the response was taken", write_what));
      end
      write_request = 1'b0;
    end
  end

  initial begin : read_channel
    int waited;
    forever begin
      wait (read_request);
      read_data = 32'h0;
      read_response = 2'b11;
      next_axi_drive();
      s_axi_araddr = read_address;
      s_axi_arvalid = 1'b1;
      s_axi_rready = 1'b1;
      waited = 0;
      while (waited <= 16) begin
        next_sample();
        if (s_axi_arready)
          break;
        waited++;
        next_axi_drive();
      end
      if (waited > 16) begin
        fail($sformatf("%s: read of %h not taken in 16 axi_clk cycles", read_what, read_address));
        s_axi_arvalid = 1'b0;
      end else begin
        if (waited != 1)
          fail($sformatf("%s: arready after %0d axi_clk cycles, expected 1", read_what, waited));
        next_axi_drive();
        s_axi_arvalid = 1'b0;
        next_sample();
        if (s_axi_arready)
          fail($sformatf("%s: arready for more than one cycle", read_what));
        if (!s_axi_rvalid) begin
          fail($sformatf("%s: rvalid not raised in the cycle after the read was taken", read_what));
        end else begin
          read_data = s_axi_rdata;
          read_response = s_axi_rresp;
        end
        next_axi_drive();
        next_sample();
        if (s_axi_rvalid)
          fail($sformatf("%s: rvalid still 1 after the data was taken", read_what));
      end
      if (read_check) begin
        if (read_response != read_expected_response)
          fail($sformatf("%s: read of %h answered %0d, expected %0d", read_what, read_address, read_response, read_expected_response));
        else if ((read_data & read_mask) != (read_expected & read_mask))
          fail($sformatf("%s: read of %h gave %h, expected %h (mask %h)", read_what, read_address, read_data, read_expected, read_mask));
      end
      read_request = 1'b0;
    end
  end

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask, input logic [1:0] expected_response, input string what);
    read_expected = expected;
    read_mask = mask;
    read_expected_response = expected_response;
    read_check = 1'b1;
    read_address = address;
    read_what = what;
    read_request = 1'b1;
    wait (!read_request);
  endtask

  task automatic write_contexts(input string what);
    for (int c = 0; c < 16; c++)
      axi_write(ADDR_CONTEXT + 12'(4 * c), cfg_value[c], 4'hF, OKAY, what);
  endtask

  task automatic start_core;
    expect_stopped = 1'b0;
    axi_write(ADDR_CONTROL, 32'h1, 4'h1, OKAY, "run");
    read_expect(ADDR_CONTROL, 32'h1, 32'h3, OKAY, "CONTROL after run");
  endtask

  task automatic check_counters(input int extra_config, input string what);
    logic [31:0] mb_count;
    logic [31:0] framing_errors;
    logic [31:0] config_errors;
    mb_count = earlier_mb_count + expected_mb_count;
    framing_errors = earlier_framing + expected_framing;
    config_errors = earlier_config + expected_config + 32'(extra_config);
    read_expect(ADDR_MB_COUNT, mb_count, 32'hFFFF_FFFF, OKAY, {what, ": MB_COUNT"});
    read_expect(ADDR_FRAMING, framing_errors, 32'hFFFF_FFFF, OKAY, {what, ": FRAMING_ERRORS"});
    read_expect(ADDR_CONFIG, config_errors, 32'hFFFF_FFFF, OKAY, {what, ": CONFIG_ERRORS"});
    read_expect(ADDR_STATUS, {29'h0, config_errors != 0, framing_errors != 0, 1'b0}, 32'hFFFF_FFFF, OKAY, {what, ": STATUS"});
  endtask

  // The last pair starts at most one pair period after the last beat, since the pair before it
  // started before that beat, so every output is out one pair and one block later.
  task automatic wait_case_done(input int stall_limit);
    int drain_limit;
    int last_beat_cycle;
    drain_limit = START_DELAY + pair_cycles + 31 * slot_cycles + recon_delay + 3;
    last_progress = cycle;
    while (!(src_ptr == in_count && coef_ptr == coef_count && recon_ptr == recon_count)) begin
      next_sample();
      last_beat_cycle = in_count > 0 ? accept_cycle[in_count-1] : -1;
      if (src_ptr == in_count && last_beat_cycle >= 0 && cycle - last_beat_cycle > drain_limit) begin
        fail_always($sformatf("case %s: %0d of %0d coefficient and %0d of %0d reconstructed beats %0d cycles after the last beat (cycle %0d), limit %0d",
                       loaded_case, coef_ptr, coef_count, recon_ptr, recon_count, cycle - last_beat_cycle, last_beat_cycle, drain_limit));
        return;
      end
      if (cycle - last_progress > stall_limit) begin
        fail_always($sformatf("case %s stalled: %0d of %0d beats accepted, %0d of %0d coefficient and %0d of %0d reconstructed beats",
                       loaded_case, src_ptr, in_count, coef_ptr, coef_count, recon_ptr, recon_count));
        return;
      end
    end
    repeat (64)
      next_sample();
    note($sformatf("case %s: all %0d coefficient and %0d reconstructed beats compared", loaded_case, coef_count, recon_count));
  endtask

  // Wait until the case has moved this far, or give up when nothing moves.
  task automatic wait_progress(input int coef_target, input int beat_target, input string what);
    last_progress = cycle;
    while ((coef_ptr < coef_target || src_ptr < beat_target) && cycle - last_progress <= 3000)
      next_sample();
    if (coef_ptr < coef_target || src_ptr < beat_target) begin
      fail($sformatf("%s: stalled at %0d of %0d beats and %0d of %0d coefficient beats",
                     what, src_ptr, beat_target, coef_ptr, coef_target));
      finish_run();
    end
  endtask

  // Steady state counts only intervals that start at a full pair.
  function automatic int cycles_per_macroblock;
    int cycles;
    int macroblocks;
    cycles = 0;
    macroblocks = 0;
    for (int p = 0; p + 1 < pair_count; p++)
      if (pair_macroblocks[p] == 2 && pair_start[p] >= 0 && pair_start[p+1] >= 0) begin
        cycles += pair_start[p+1] - pair_start[p];
        macroblocks += 2;
      end
    if (macroblocks == 0)
      return -1;
    return (cycles + macroblocks - 1) / macroblocks;
  endfunction

  // Move a reset pin a fraction of a clk period after the next rising clk edge.
  task automatic move_reset(input logic axi_pin, input logic value, input real fraction);
    @(posedge clk);
    #(period_ns * fraction);
    if (axi_pin)
      axi_rst_n = value;
    else
      rst_n = value;
  endtask

  // First axi_clk edge at which core_reset_seen is 0 again after rst_n rises in cycle rise_cycle
  function automatic int first_edge_after_core_reset(input int rise_cycle);
    return (rise_cycle % 2 == 0) ? rise_cycle + 3 : rise_cycle + 4;
  endfunction

  // Present a write and a read at the next falling clk edge and follow both to their answers.
  // Each cycle is that of the first sample that shows the signal, -1 if none did within limit.
  task automatic follow_access(input logic [11:0] write_addr, input logic [31:0] write_value, input logic [11:0] read_addr, input int limit,
                               output int awready_cycle, output int bvalid_cycle, output logic [1:0] bresp,
                               output int arready_cycle, output int rvalid_cycle, output logic [1:0] rresp, output logic [31:0] rdata);
    int start;
    awready_cycle = -1;
    bvalid_cycle = -1;
    arready_cycle = -1;
    rvalid_cycle = -1;
    bresp = 2'b11;
    rresp = 2'b11;
    rdata = 32'h0;
    @(negedge clk);
    s_axi_awaddr = write_addr;
    s_axi_wdata = write_value;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    s_axi_araddr = read_addr;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    start = cycle;
    while ((bvalid_cycle < 0 || rvalid_cycle < 0) && cycle - start < limit) begin
      next_sample();
      if (s_axi_awready && awready_cycle < 0)
        awready_cycle = cycle;
      if (s_axi_bvalid && bvalid_cycle < 0) begin
        bvalid_cycle = cycle;
        bresp = s_axi_bresp;
      end
      if (s_axi_arready && arready_cycle < 0)
        arready_cycle = cycle;
      if (s_axi_rvalid && rvalid_cycle < 0) begin
        rvalid_cycle = cycle;
        rresp = s_axi_rresp;
        rdata = s_axi_rdata;
      end

      // drop each valid once its handshake edge has passed
      @(negedge clk);
      if (awready_cycle >= 0 && cycle >= awready_cycle + 2) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end
      if (arready_cycle >= 0 && cycle >= arready_cycle + 2)
        s_axi_arvalid = 1'b0;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
  endtask

  // Reset and bring-up

  task automatic apply_resets;
    #1;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (3)
      next_sample();
    judge = 1'b1;
    repeat (8)
      next_sample();
    next_axi_drive();
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (4)
      next_axi_drive();
  endtask

  task automatic begin_case(input string name);
    load_case(name);
    write_contexts("CONTEXT set-up");
    outputs_open = 1'b1;
    start_core();
    pix_enable = 1'b1;
  endtask

  // Runs

  task automatic run_vectors(input string name);
    int cycles_per_mb;
    strict = gap_percent == 0 && name != "errors";

    // A later case follows the one before with the core running and no reset between them.
    if (loaded_case == "") begin
      begin_case(name);
    end else begin
      pix_enable = 1'b0;
      load_case(name);
      write_contexts("CONTEXT set-up");
      pix_enable = 1'b1;
    end
    wait_case_done(3000);
    check_counters(0, "counters");
    cycles_per_mb = cycles_per_macroblock();
    note($sformatf("cycles per macroblock %0d, worst pair latency %0d, worst reconstruction loop %0d", cycles_per_mb, worst_latency, worst_loop));
    if (worst_loop > limit_recon_loop)
      fail($sformatf("reconstruction loop %0d cycles, limit %0d", worst_loop, limit_recon_loop));
    if (name == "workload") begin
      $display("FIGURE cycles_per_mb %0d", cycles_per_mb);
      $display("FIGURE pair_latency_cycles %0d", worst_latency);
      $display("FIGURE recon_loop_cycles %0d", worst_loop);
      if (strict && worst_latency > limit_pair_latency)
        fail($sformatf("pair latency %0d cycles, limit %0d", worst_latency, limit_pair_latency));
    end
    if (strict && (name == "workload" || name == "b_then_a"))
      if (cycles_per_mb < 0 || cycles_per_mb > limit_cycles_per_mb)
        fail($sformatf("%0d cycles per macroblock between full pairs, limit %0d", cycles_per_mb, limit_cycles_per_mb));
    earlier_mb_count += expected_mb_count;
    earlier_framing += expected_framing;
    earlier_config += expected_config;
  endtask

  task automatic run_axi;
    logic [31:0] data;
    logic [1:0] response;
    logic [31:0] pattern;
    logic [31:0] last_count;
    int start;
    int burst_first;
    logic taken;

    // reset values, with the core stopped
    expect_stopped = 1'b1;
    note("register reset values");
    read_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, OKAY, "ID");
    read_expect(ADDR_CONTROL, 32'h0, 32'hFFFF_FFFF, OKAY, "CONTROL after reset");
    read_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, OKAY, "STATUS after reset");
    read_expect(ADDR_MB_COUNT, 32'h0, 32'hFFFF_FFFF, OKAY, "MB_COUNT after reset");
    read_expect(ADDR_FRAMING, 32'h0, 32'hFFFF_FFFF, OKAY, "FRAMING_ERRORS after reset");
    read_expect(ADDR_CONFIG, 32'h0, 32'hFFFF_FFFF, OKAY, "CONFIG_ERRORS after reset");
    for (int c = 0; c < 16; c++)
      read_expect(ADDR_CONTEXT + 12'(4 * c), 32'h0, 32'hFFFF_FFFF, OKAY, $sformatf("CONTEXT[%0d] after reset", c));

    // unmapped addresses and read-only registers
    note("SLVERR cases");
    read_expect(12'h018, 32'h0, 32'h0, SLVERR, "read of 0x018");
    read_expect(12'h0FC, 32'h0, 32'h0, SLVERR, "read of 0x0FC");
    read_expect(12'h140, 32'h0, 32'h0, SLVERR, "read of 0x140");
    read_expect(12'h800, 32'h0, 32'h0, SLVERR, "read of 0x800");
    read_expect(12'hFFC, 32'h0, 32'h0, SLVERR, "read of 0xFFC");
    axi_write(12'h018, 32'hFFFF_FFFF, 4'hF, SLVERR, "write of 0x018");
    axi_write(12'h140, 32'hFFFF_FFFF, 4'hF, SLVERR, "write of 0x140");
    axi_write(12'h900, 32'hFFFF_FFFF, 4'hF, SLVERR, "write of 0x900");
    axi_write(ADDR_ID, 32'h0, 4'hF, SLVERR, "write of ID");
    axi_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF, SLVERR, "write of STATUS");
    axi_write(ADDR_MB_COUNT, 32'hFFFF_FFFF, 4'hF, SLVERR, "write of MB_COUNT");
    axi_write(ADDR_FRAMING, 32'hFFFF_FFFF, 4'hF, SLVERR, "write of FRAMING_ERRORS");
    axi_write(ADDR_CONFIG, 32'hFFFF_FFFF, 4'hF, SLVERR, "write of CONFIG_ERRORS");
    read_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, OKAY, "ID after write");
    read_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, OKAY, "STATUS after write");
    read_expect(ADDR_MB_COUNT, 32'h0, 32'hFFFF_FFFF, OKAY, "MB_COUNT after write");
    read_expect(ADDR_FRAMING, 32'h0, 32'hFFFF_FFFF, OKAY, "FRAMING_ERRORS after write");
    read_expect(ADDR_CONFIG, 32'h0, 32'hFFFF_FFFF, OKAY, "CONFIG_ERRORS after write");
    read_expect(ADDR_CONTEXT, 32'h0, 32'hFFFF_FFFF, OKAY, "CONTEXT[0] after unmapped writes");
    read_expect(ADDR_CONTEXT + 12'h03C, 32'h0, 32'hFFFF_FFFF, OKAY, "CONTEXT[15] after unmapped writes");

    // context registers: decode, field bits and byte strobes
    note("CONTEXT registers and wstrb");
    for (int c = 0; c < 16; c++) begin
      pattern = {c[0], 7'h55, ~c[7:0], 6'h2A, c[3:0], 6'h11} ^ (32'h1357_9BDF << c);
      axi_write(ADDR_CONTEXT + 12'(4 * c), pattern, 4'hF, OKAY, $sformatf("CONTEXT[%0d] pattern", c));
    end
    for (int c = 0; c < 16; c++) begin
      pattern = {c[0], 7'h55, ~c[7:0], 6'h2A, c[3:0], 6'h11} ^ (32'h1357_9BDF << c);
      read_expect(ADDR_CONTEXT + 12'(4 * c), pattern & CONTEXT_BITS, 32'hFFFF_FFFF, OKAY, $sformatf("CONTEXT[%0d] pattern", c));
    end
    axi_write(ADDR_CONTEXT + 12'h00C, 32'hFFFF_FFFF, 4'hF, OKAY, "CONTEXT[3] all ones");
    read_expect(ADDR_CONTEXT + 12'h00C, CONTEXT_BITS, 32'hFFFF_FFFF, OKAY, "CONTEXT[3] all ones");
    for (int b = 0; b < 4; b++) begin
      axi_write(ADDR_CONTEXT + 12'h00C, 32'h0, 4'(1 << b), OKAY, $sformatf("CONTEXT[3] clear byte %0d", b));
      read_expect(ADDR_CONTEXT + 12'h00C, CONTEXT_BITS & ~(32'hFFFF_FFFF >> (8 * (3 - b))), 32'hFFFF_FFFF, OKAY, $sformatf("CONTEXT[3] after clearing byte %0d", b));
    end
    for (int b = 3; b >= 0; b--) begin
      axi_write(ADDR_CONTEXT + 12'h00C, 32'hFFFF_FFFF, 4'(1 << b), OKAY, $sformatf("CONTEXT[3] set byte %0d", b));
      read_expect(ADDR_CONTEXT + 12'h00C, CONTEXT_BITS & ~(32'hFFFF_FFFF >> (8 * (4 - b))), 32'hFFFF_FFFF, OKAY, $sformatf("CONTEXT[3] after setting byte %0d", b));
    end
    axi_write(ADDR_CONTEXT + 12'h010, 32'h8012_0345, 4'h0, OKAY, "CONTEXT[4] without strobes");
    pattern = {1'b0, 7'h55, ~8'd4, 6'h2A, 4'd4, 6'h11} ^ (32'h1357_9BDF << 4);
    read_expect(ADDR_CONTEXT + 12'h010, pattern & CONTEXT_BITS, 32'hFFFF_FFFF, OKAY, "CONTEXT[4] without strobes");

    // read and write of one register in one cycle
    note("read and write of CONTEXT[5] in one cycle");
    pattern = {1'b1, 7'h55, ~8'd5, 6'h2A, 4'd5, 6'h11} ^ (32'h1357_9BDF << 5);
    fork
      axi_write(ADDR_CONTEXT + 12'h014, 32'h8021_0123, 4'hF, OKAY, "CONTEXT[5] write beside a read");
      read_expect(ADDR_CONTEXT + 12'h014, pattern & CONTEXT_BITS, 32'hFFFF_FFFF, OKAY, "CONTEXT[5] read beside a write");
    join
    read_expect(ADDR_CONTEXT + 12'h014, 32'h8021_0123, 32'hFFFF_FFFF, OKAY, "CONTEXT[5] after the write");

    // write response held back: the next write waits for it
    note("write with bready held low");
    next_axi_drive();
    s_axi_awaddr = ADDR_CONTEXT + 12'h018;
    s_axi_wdata = 32'h8006_0006;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b0;
    next_axi_drive();
    next_sample();
    if (!s_axi_awready || !s_axi_wready)
      fail("write with bready low: awready and wready not raised one cycle after valid");
    next_axi_drive();
    s_axi_awaddr = ADDR_CONTEXT + 12'h01C;
    s_axi_wdata = 32'h8007_0007;
    next_sample();
    if (s_axi_bvalid)
      fail("write with bready low: bvalid raised in the cycle after the write was taken");
    if (s_axi_awready || s_axi_wready)
      fail("a second write was taken while the first response was due");
    next_axi_drive();
    repeat (4) begin
      next_sample();
      if (!s_axi_bvalid || s_axi_bresp != OKAY)
        fail($sformatf("write with bready low: bvalid %0d bresp %0d, expected 1 and OKAY held", s_axi_bvalid, s_axi_bresp));
      if (s_axi_awready || s_axi_wready)
        fail("a second write was taken while a write response was outstanding");
      next_axi_drive();
    end
    s_axi_bready = 1'b1;
    taken = 1'b0;
    for (int i = 0; i < 4 && !taken; i++) begin
      next_sample();
      taken = s_axi_awready && s_axi_wready;
      next_axi_drive();
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    if (!taken) begin
      fail("the second write was not taken within 3 cycles of the first response");
    end else begin
      next_sample();
      if (s_axi_bvalid)
        fail("second write: bvalid raised in the cycle after the write was taken");
      next_axi_drive();
      next_sample();
      if (!s_axi_bvalid || s_axi_bresp != OKAY)
        fail($sformatf("second write: bvalid %0d bresp %0d, expected 1 and OKAY", s_axi_bvalid, s_axi_bresp));
    end
    repeat (2)
      next_axi_drive();
    read_expect(ADDR_CONTEXT + 12'h018, 32'h8006_0006, 32'hFFFF_FFFF, OKAY, "CONTEXT[6] after held response");
    read_expect(ADDR_CONTEXT + 12'h01C, 32'h8007_0007, 32'hFFFF_FFFF, OKAY, "CONTEXT[7] written after held response");

    // read data held back: the next read waits for it
    note("read with rready held low");
    next_axi_drive();
    s_axi_araddr = ADDR_ID;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b0;
    next_axi_drive();
    next_sample();
    if (!s_axi_arready)
      fail("read with rready low: arready not raised one cycle after arvalid");
    next_axi_drive();
    s_axi_araddr = ADDR_CONTEXT + 12'h018;
    repeat (4) begin
      next_sample();
      if (!s_axi_rvalid || s_axi_rdata != ID_VALUE || s_axi_rresp != OKAY)
        fail($sformatf("read with rready low: rvalid %0d rdata %h, expected 1 and %h held", s_axi_rvalid, s_axi_rdata, ID_VALUE));
      if (s_axi_arready)
        fail("a second read was taken while read data was outstanding");
      next_axi_drive();
    end
    s_axi_rready = 1'b1;
    taken = 1'b0;
    for (int i = 0; i < 4 && !taken; i++) begin
      next_sample();
      taken = s_axi_arready;
      next_axi_drive();
    end
    s_axi_arvalid = 1'b0;
    if (!taken) begin
      fail("the second read was not taken within 3 cycles of the first data");
    end else begin
      next_sample();
      if (!s_axi_rvalid || s_axi_rdata != 32'h8006_0006)
        fail($sformatf("second read: rvalid %0d rdata %h, expected 1 and CONTEXT[6] 80060006", s_axi_rvalid, s_axi_rdata));
    end
    repeat (2)
      next_axi_drive();

    // address and data of a write on different cycles
    note("write address before write data");
    next_axi_drive();
    s_axi_awaddr = ADDR_CONTEXT + 12'h020;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = 32'h8008_0008;
    s_axi_wstrb = 4'hF;
    repeat (3) begin
      next_sample();
      if (s_axi_awready || s_axi_wready)
        fail("write taken without wvalid");
      next_axi_drive();
    end
    s_axi_wvalid = 1'b1;
    next_sample();
    next_axi_drive();
    next_sample();
    if (!s_axi_awready || !s_axi_wready)
      fail("write not taken one cycle after wvalid joined awvalid");
    next_axi_drive();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    next_sample();
    if (s_axi_bvalid)
      fail("write with late data: bvalid raised in the cycle after the write was taken");
    next_axi_drive();
    next_sample();
    if (!s_axi_bvalid || s_axi_bresp != OKAY)
      fail("write with late data: no OKAY response in the second cycle after the write was taken");
    repeat (2)
      next_axi_drive();
    read_expect(ADDR_CONTEXT + 12'h020, 32'h8008_0008, 32'hFFFF_FFFF, OKAY, "CONTEXT[8] written with late data");

    // CONTROL acts only with byte 0 strobed
    note("CONTROL run and stop");
    axi_write(ADDR_CONTROL, 32'hFFFF_FFFF, 4'hE, OKAY, "CONTROL without byte 0");
    repeat (8)
      next_sample();
    read_expect(ADDR_CONTROL, 32'h0, 32'hFFFF_FFFF, OKAY, "CONTROL after a write without byte 0");
    expect_stopped = 1'b0;
    axi_write(ADDR_CONTROL, 32'h1, 4'h1, OKAY, "run");
    start = cycle;
    while (!pix_in_ready && cycle - start < 16)
      next_sample();
    if (!pix_in_ready)
      fail("pix_in_ready not raised within 16 cycles of run");
    read_expect(ADDR_CONTROL, 32'h1, 32'hFFFF_FFFF, OKAY, "CONTROL after run");
    axi_write(ADDR_CONTROL, 32'h0, 4'h1, OKAY, "stop");
    start = cycle;
    while (pix_in_ready && cycle - start < 16)
      next_sample();
    if (pix_in_ready)
      fail("pix_in_ready still 1 16 cycles after stop");
    expect_stopped = 1'b1;
    read_expect(ADDR_CONTROL, 32'h0, 32'hFFFF_FFFF, OKAY, "CONTROL after stop");
    repeat (16)
      next_sample();
    expect_stopped = 1'b0;
    axi_write(ADDR_CONTROL, 32'h1, 4'h1, OKAY, "run again");
    read_expect(ADDR_CONTROL, 32'h1, 32'hFFFF_FFFF, OKAY, "CONTROL after run again");

    // framing errors on every cycle
    note("framing errors back to back");
    pix_enable = 1'b1;
    burst_first = own_count;
    for (int i = 0; i < 7; i++)
      push_own(1'b1, descriptor(0, i, 20, 4'h0, 1'b0, 1'b0));
    send_own_beats("framing burst");
    for (int i = burst_first + 1; i < own_count; i++)
      if (own_accept[i] != own_accept[i-1] + 1)
        fail($sformatf("framing burst: beat %0d accepted in cycle %0d, beat %0d in %0d, expected back to back", i - 1, own_accept[i-1], i, own_accept[i]));
    repeat (8)
      next_sample();
    read_expect(ADDR_FRAMING, 32'd7, 32'hFFFF_FFFF, OKAY, "FRAMING_ERRORS after 7 back-to-back errors");
    read_expect(ADDR_STATUS, 32'h2, 32'hFFFF_FFFE, OKAY, "STATUS after framing errors");
    read_expect(ADDR_CONFIG, 32'h0, 32'hFFFF_FFFF, OKAY, "CONFIG_ERRORS after framing errors");

    // clear acts once and only with byte 0 strobed
    note("clear");
    axi_write(ADDR_CONTROL, 32'h3, 4'h2, OKAY, "clear without byte 0");
    read_expect(ADDR_FRAMING, 32'd7, 32'hFFFF_FFFF, OKAY, "FRAMING_ERRORS after clear without byte 0");
    axi_write(ADDR_CONTROL, 32'h3, 4'h1, OKAY, "clear");
    read_expect(ADDR_CONTROL, 32'h1, 32'hFFFF_FFFF, OKAY, "CONTROL after clear");
    read_expect(ADDR_FRAMING, 32'd0, 32'hFFFF_FFFF, OKAY, "FRAMING_ERRORS after clear");
    read_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FFFE, OKAY, "STATUS after clear");
    burst_first = own_count;
    for (int i = 0; i < 5; i++)
      push_own(1'b1, descriptor(3, i, 20, 4'h0, 1'b1, 1'b0));
    send_own_beats("second framing burst");
    repeat (8)
      next_sample();
    read_expect(ADDR_FRAMING, 32'd5, 32'hFFFF_FFFF, OKAY, "FRAMING_ERRORS after clear and 5 errors");

    // framing errors inside a macroblock
    note("framing errors inside macroblocks");
    axi_write(ADDR_CONTEXT + 12'h004, 32'h8004_0000, 4'hF, OKAY, "CONTEXT[1] for bench macroblocks");
    push_macroblock(descriptor(1, 0, 20, 4'h0, 1'b1, 1'b1), 10, 11);
    push_macroblock(descriptor(1, 0, 20, 4'h0, 1'b1, 1'b1), -1, 64);
    for (int i = 0; i < 3; i++)
      push_own(1'b0, 32'h5555_5555);
    push_own(1'b1, 32'hAAAA_AAAA);
    send_own_beats("framing errors inside macroblocks");
    repeat (8)
      next_sample();
    read_expect(ADDR_FRAMING, 32'd7, 32'hFFFF_FFFF, OKAY, "FRAMING_ERRORS after early and missing pix_in_last");

    // descriptor errors
    note("descriptor errors");
    axi_write(ADDR_CONTEXT + 12'h008, 32'h0004_0000, 4'hF, OKAY, "CONTEXT[2] disabled");
    push_macroblock(descriptor(2, 0, 20, 4'h0, 1'b1, 1'b1), 63, 64);
    push_macroblock(descriptor(1, 0, 52, 4'h0, 1'b1, 1'b1), 63, 64);
    push_macroblock(descriptor(1, 4, 20, 4'h0, 1'b1, 1'b1), 63, 64);
    push_macroblock(descriptor(1, 0, 20, 4'h1, 1'b1, 1'b1), 63, 64);
    push_macroblock(descriptor(1, 3, 20, 4'h4, 1'b1, 1'b1), 63, 64);
    send_own_beats("descriptor errors");
    repeat (16)
      next_sample();
    read_expect(ADDR_CONFIG, 32'd5, 32'hFFFF_FFFF, OKAY, "CONFIG_ERRORS after 5 descriptor errors");
    read_expect(ADDR_STATUS, 32'h6, 32'hFFFF_FFFE, OKAY, "STATUS after both kinds of error");
    read_expect(ADDR_MB_COUNT, 32'h0, 32'hFFFF_FFFF, OKAY, "MB_COUNT after dropped macroblocks");
    axi_write(ADDR_CONTROL, 32'h3, 4'h1, OKAY, "clear");
    read_expect(ADDR_FRAMING, 32'd0, 32'hFFFF_FFFF, OKAY, "FRAMING_ERRORS after second clear");
    read_expect(ADDR_CONFIG, 32'd0, 32'hFFFF_FFFF, OKAY, "CONFIG_ERRORS after second clear");
    read_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, OKAY, "STATUS after second clear");

    // traffic with register reads alongside
    note("case traffic with register reads alongside");
    pix_enable = 1'b0;
    load_case(case_name);
    write_contexts("CONTEXT set-up");
    outputs_open = 1'b1;
    pix_enable = 1'b1;
    last_count = 32'h0;
    fork
      wait_case_done(3000);
      begin
        while (recon_ptr + 64 < recon_count) begin
          start = recon_ptr;
          axi_read(ADDR_STATUS, data, response, "STATUS during traffic");
          if (src_ptr > 0 && start + 64 < recon_count && recon_ptr + 64 < recon_count && data[0] != 1'b1)
            fail($sformatf("STATUS.busy reads 0 during traffic (STATUS %h)", data));
          axi_read(ADDR_MB_COUNT, data, response, "MB_COUNT during traffic");
          if (data < last_count || data > expected_mb_count)
            fail($sformatf("MB_COUNT reads %0d after %0d, final value %0d", data, last_count, expected_mb_count));
          last_count = data;
          read_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, OKAY, "ID during traffic");
          repeat (40)
            next_sample();
        end
      end
    join
    check_counters(0, "counters after traffic");
  endtask

  task automatic run_core_reset;
    int target;
    int release_cycle;
    int free_context;
    logic [15:0] used_first;
    logic [15:0] used_second;
    logic [31:0] data;
    logic [1:0] response;
    logic [1:0] bresp;
    logic [1:0] rresp;
    int fall_cycle;
    int rise_cycle;
    int expected_cycle;
    int first_context;
    int awready_cycle;
    int bvalid_cycle;
    int arready_cycle;
    int rvalid_cycle;

    // first case, abandoned in mid-pair
    strict = 1'b1;
    begin_case(case_name);
    target = coef_count / 2 + 18;
    wait_progress(target, 0, "before the core reset");
    used_first = 16'h0;
    for (int i = 0; i < in_count; i++)
      if (beat_is_descriptor[i])
        used_first[in_mem[i][3:0]] = 1'b1;
    axi_read(ADDR_MB_COUNT, data, response, "MB_COUNT before core reset");

    // drop rst_n between edges while a block leaves; beats keep coming until the domain enters reset
    while (!(coef_out_valid && coef_out_row == 2'd0))
      next_sample();
    pix_enable = 1'b0;
    move_reset(1'b0, 1'b0, 0.04);
    fall_cycle = cycle;
    note($sformatf("rst_n asserted after edge %0d at coefficient beat %0d of %0d, MB_COUNT %0d", fall_cycle, coef_ptr, coef_count, data));
    while (!core_in_reset)
      next_sample();
    if (cycle != fall_cycle + 2)
      fail($sformatf("clk domain entered reset in cycle %0d, expected %0d", cycle, fall_cycle + 2));
    outputs_open = 1'b0;
    expect_stopped = 1'b1;
    load_case(second_case);
    first_context = 0;
    for (int c = 15; c >= 0; c--)
      if (cfg_value[c][31])
        first_context = c;
    used_second = 16'h0;
    for (int i = 0; i < in_count; i++)
      if (beat_is_descriptor[i])
        used_second[in_mem[i][3:0]] = 1'b1;

    // hold a read and a write through the reset; both wait for the first cycle after it
    repeat (6)
      next_sample();
    fork
      follow_access(ADDR_CONTEXT + 12'(4 * first_context), cfg_value[first_context], ADDR_CONTROL, 80,
                    awready_cycle, bvalid_cycle, bresp, arready_cycle, rvalid_cycle, rresp, data);
      begin
        repeat (12)
          next_sample();
        move_reset(1'b0, 1'b1, 0.37);
        rise_cycle = cycle;
      end
    join
    release_cycle = rise_cycle;
    expected_cycle = first_edge_after_core_reset(rise_cycle);
    note($sformatf("rst_n released after edge %0d: write ready in cycle %0d, read ready in cycle %0d, expected %0d",
                   rise_cycle, awready_cycle, arready_cycle, expected_cycle));
    if (awready_cycle != expected_cycle || arready_cycle != expected_cycle)
      fail($sformatf("access held through the core reset: awready in cycle %0d, arready in %0d, expected both in %0d (rst_n released after edge %0d)",
                     awready_cycle, arready_cycle, expected_cycle, rise_cycle));
    if (bvalid_cycle != awready_cycle + 4 || bresp != OKAY)
      fail($sformatf("write after the core reset: bvalid in cycle %0d with %0d, expected cycle %0d and OKAY", bvalid_cycle, bresp, awready_cycle + 4));
    if (rvalid_cycle != arready_cycle + 2 || rresp != OKAY || data[0] != 1'b0)
      fail($sformatf("read of CONTROL after the core reset: rvalid in cycle %0d with %0d and %h, expected cycle %0d, OKAY and run 0",
                     rvalid_cycle, rresp, data, arready_cycle + 2));

    // the core stays stopped until run is written
    pix_enable = 1'b1;
    write_contexts("CONTEXT set-up after core reset");
    repeat (40)
      next_sample();
    read_expect(ADDR_CONTROL, 32'h0, 32'h1, OKAY, "CONTROL.run after core reset");
    read_expect(ADDR_MB_COUNT, 32'h0, 32'hFFFF_FFFF, OKAY, "MB_COUNT after core reset");

    // second case; its first beat waits with valid set for the first ready cycle
    outputs_open = 1'b1;
    expect_stopped = 1'b0;
    axi_write(ADDR_CONTROL, 32'h1, 4'h1, OKAY, "run after core reset");
    while (src_ptr == 0 && cycle - release_cycle < 400)
      next_sample();
    if (src_ptr == 0)
      fail("first beat not accepted after run");
    else if (accept_cycle[0] > write_present_cycle + 16)
      fail($sformatf("first beat accepted in cycle %0d, the run write was taken after cycle %0d", accept_cycle[0], write_present_cycle));
    else
      note($sformatf("first beat after core reset accepted in cycle %0d, run write taken after cycle %0d", accept_cycle[0], write_present_cycle));
    wait_case_done(3000);

    // a context used before the reset needs first again
    free_context = -1;
    for (int c = 15; c >= 0; c--)
      if (!used_second[c] && (used_first[c] || free_context < 0))
        free_context = c;
    if (free_context < 0) begin
      fail("the second case uses every context, so none is left for the check of working copies after reset");
    end else begin
      note($sformatf("macroblock without first in context %0d", free_context));
      axi_write(ADDR_CONTEXT + 12'(4 * free_context), 32'h8008_0000, 4'hF, OKAY, "enabled context without first");
      push_macroblock(descriptor(free_context, 0, 26, 4'h0, 1'b1, 1'b0), 63, 64);
      send_own_beats("macroblock without first");
      repeat (400)
        next_sample();
    end
    check_counters(1, "counters of the second case");

    // rst_n around AXI accesses
    run_reset_sweep();
  endtask

  task automatic run_axi_reset;
    int target;
    int start;
    int first_context;
    int fall_cycle;
    logic [31:0] data;
    logic [1:0] response;

    begin_case(case_name);
    first_context = 0;
    for (int c = 15; c >= 0; c--)
      if (cfg_value[c][31])
        first_context = c;
    target = coef_count / 3 + 22;
    wait_progress(target, 0, "before axi_rst_n");

    // no working copy may load around the reset
    hold_first = 16'hFFFF;
    start = cycle;
    while (pix_in_valid && !beat_taken && !presenting_own && beat_is_descriptor[src_ptr] && in_mem[src_ptr][31] && cycle - start < 3000)
      next_sample();

    // leave a write response outstanding, then reset the register file
    note($sformatf("axi_rst_n asserted at coefficient beat %0d of %0d", coef_ptr, coef_count));
    next_axi_drive();
    s_axi_awaddr = 12'h020;
    s_axi_wdata = 32'hFFFF_FFFF;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b0;
    next_axi_drive();
    next_sample();
    if (!s_axi_awready)
      fail("write before axi_rst_n not taken");
    next_axi_drive();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    next_axi_drive();
    next_sample();
    if (!s_axi_bvalid)
      fail("write before axi_rst_n: bvalid not raised");

    // drop axi_rst_n between edges; the response stays up until the domain enters reset
    move_reset(1'b1, 1'b0, 0.04);
    fall_cycle = cycle;
    while (!axi_in_reset)
      next_sample();
    note($sformatf("axi_rst_n asserted after edge %0d, axi_clk domain in reset from edge %0d", fall_cycle, cycle));
    s_axi_bready = 1'b1;
    repeat (8) begin
      next_sample();
      if (s_axi_awready || s_axi_wready || s_axi_bvalid || s_axi_arready || s_axi_rvalid)
        fail($sformatf("AXI outputs during axi_rst_n: awready %0d wready %0d bvalid %0d arready %0d rvalid %0d",
                       s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid));
    end

    // release, then access in the first cycle after the synchronizer
    next_axi_drive();
    axi_rst_n = 1'b1;
    next_axi_drive();
    next_sample();
    if (s_axi_bvalid)
      fail("the response of a write taken before axi_rst_n came back after it");
    fork
      axi_write(ADDR_CONTEXT + 12'(4 * first_context), cfg_value[first_context], 4'hF, OKAY, "first write after axi_rst_n");
      read_expect(ADDR_CONTEXT + 12'(4 * first_context), 32'h0, 32'hFFFF_FFFF, OKAY, "first read after axi_rst_n");
    join
    note($sformatf("first AXI write and read after axi_rst_n taken at the end of cycle %0d", write_present_cycle));

    // register file reads its reset values, the core keeps running
    read_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, OKAY, "ID after axi_rst_n");
    read_expect(ADDR_CONTROL, 32'h1, 32'hFFFF_FFFF, OKAY, "CONTROL after axi_rst_n");
    for (int c = 0; c < 16; c++)
      read_expect(ADDR_CONTEXT + 12'(4 * c), c == first_context ? cfg_value[c] & CONTEXT_BITS : 32'h0, 32'hFFFF_FFFF, OKAY, $sformatf("CONTEXT[%0d] after axi_rst_n", c));
    write_contexts("CONTEXT set-up after axi_rst_n");
    hold_first = 16'h0;
    wait_case_done(3000);
    check_counters(0, "counters");
    earlier_mb_count += expected_mb_count;
    earlier_framing += expected_framing;
    earlier_config += expected_config;

    // working copies loaded around axi_rst_n
    run_copy_loads();
  endtask

  // Release axi_rst_n after at least four clk cycles and wait until the register file takes transfers.
  task automatic release_axi_reset;
    repeat (8)
      next_sample();
    next_axi_drive();
    axi_rst_n = 1'b1;
    while (axi_in_reset || seen_model)
      next_sample();
    repeat (2)
      next_axi_drive();
  endtask

  // The core's own synchronizer of axi_rst_n asserts at the second clk edge after the pin falls, so
  // a copy loaded at that edge is still enabled and one loaded at the third edge is disabled. A copy
  // loads at the edge after the one that accepts its first descriptor.
  task automatic run_copy_loads;
    int fall_cycle;
    int start;
    int copy_context;
    int descriptor_beat;

    // bench macroblock whose copy loads at the third edge, dropped as a descriptor error
    note("first descriptor taken at the second clk edge after axi_rst_n falls, copy loaded at the third");
    axi_write(ADDR_CONTEXT + 12'h03C, 32'h8004_0000, 4'hF, OKAY, "CONTEXT[15] for the bench macroblock");
    if (!pix_in_ready || pix_in_valid)
      fail($sformatf("pixel port not idle before the copy loads: pix_in_ready %0d pix_in_valid %0d", pix_in_ready, pix_in_valid));
    move_reset(1'b1, 1'b0, 0.04);
    fall_cycle = cycle;
    next_sample();
    descriptor_beat = own_count;
    push_macroblock(descriptor(15, 0, 26, 4'h0, 1'b1, 1'b1), 63, 64);
    send_own_beats("macroblock around axi_rst_n");
    if (own_accept[descriptor_beat] != fall_cycle + 1)
      fail($sformatf("bench descriptor taken at the edge after cycle %0d, expected after %0d (axi_rst_n fell after edge %0d)",
                     own_accept[descriptor_beat], fall_cycle + 1, fall_cycle));
    release_axi_reset();

    // case whose copy loads at the second edge and must run as the vectors say
    note($sformatf("first descriptor of case %s taken at the first clk edge after axi_rst_n falls, copy loaded at the second", second_case));
    pix_enable = 1'b0;
    load_case(second_case);
    write_contexts("CONTEXT set-up");
    copy_context = int'(in_mem[0][3:0]);
    stop_at = 0;
    pix_enable = 1'b1;
    start = cycle;
    do
      next_sample();
    while (!(pix_in_ready && !pix_in_valid) && cycle - start < 3000);
    if (!pix_in_ready) begin
      fail("pix_in_ready did not rise for the first descriptor of the second case");
      finish_run();
    end
    move_reset(1'b1, 1'b0, 0.04);
    fall_cycle = cycle;
    stop_at = -1;
    wait_progress(0, 1, "first descriptor around axi_rst_n");
    hold_first[copy_context] = 1'b1;
    if (accept_cycle[0] != fall_cycle)
      fail($sformatf("first descriptor of %s taken at the edge after cycle %0d, expected after %0d (axi_rst_n fell after edge %0d)",
                     second_case, accept_cycle[0], fall_cycle, fall_cycle));
    release_axi_reset();
    write_contexts("CONTEXT set-up after axi_rst_n");
    hold_first[copy_context] = 1'b0;
    wait_case_done(3000);
    check_counters(1, "counters after both copy loads");
  endtask

  // Judge one access of the reset sweep against the cycles that the rules give.
  task automatic expect_access(input string what, input int ready_cycle, input logic [1:0] write_answer, input logic [1:0] read_answer,
                               input int awready_cycle, input int bvalid_cycle, input logic [1:0] bresp,
                               input int arready_cycle, input int rvalid_cycle, input logic [1:0] rresp, input logic [31:0] rdata);
    logic [31:0] want_rdata;
    want_rdata = read_answer == OKAY ? ID_VALUE : 32'h0;
    if (awready_cycle != ready_cycle || bvalid_cycle != ready_cycle + 4 || bresp != write_answer)
      fail($sformatf("%s: awready in cycle %0d, bvalid in %0d with %0d, expected %0d, %0d and %0d",
                     what, awready_cycle, bvalid_cycle, bresp, ready_cycle, ready_cycle + 4, write_answer));
    if (arready_cycle != ready_cycle || rvalid_cycle != ready_cycle + 2 || rresp != read_answer || rdata != want_rdata)
      fail($sformatf("%s: arready in cycle %0d, rvalid in %0d with %0d and %h, expected %0d, %0d, %0d and %h",
                     what, arready_cycle, rvalid_cycle, rresp, rdata, ready_cycle, ready_cycle + 2, read_answer, want_rdata));
  endtask

  task automatic run_reset_sweep;
    real fractions [0:2] = '{0.04, 0.37, 0.96};
    int edge_x;
    int offset;
    int fall_cycle;
    int rise_cycle;
    int core_edge;
    int ready_cycle;
    int awready_cycle;
    int bvalid_cycle;
    int arready_cycle;
    int rvalid_cycle;
    int write_hits [0:1];
    int read_hits [0:1];
    logic control;
    logic taken;
    logic [1:0] bresp;
    logic [1:0] rresp;
    logic [1:0] write_answer;
    logic [1:0] read_answer;
    logic [31:0] rdata;
    logic [31:0] value;
    logic [11:0] address;
    string what;

    write_hits = '{0, 0};
    read_hits = '{0, 0};

    // Stop the core first, since the sweep may follow a case that left it running.
    axi_write(ADDR_CONTROL, 32'h0, 4'h1, OKAY, "stop ahead of the sweep");
    for (int step = 0; step < 18; step++) begin
      offset = step / 2 - 4;
      control = step % 2 == 0;
      address = control ? ADDR_CONTROL : ADDR_CONTEXT + 12'(4 * (step % 16));
      value = control ? 32'h1 : {1'b1, 7'h0, 8'(step + 1), 6'h0, 10'(37 * step)};

      // Start the core ahead of a CONTEXT step, so that pix_in_ready shows the edge at which the
      // clk domain enters reset. A CONTROL step starts from a stopped core to show a lost command.
      if (!control)
        axi_write(ADDR_CONTROL, 32'h1, 4'h1, OKAY, "run ahead of the reset");

      // present the access ahead of axi_clk edge edge_x, drop rst_n after clk edge edge_x + offset
      next_sample();
      while (axi_clk != 1'b1)
        next_sample();
      edge_x = cycle + 6;
      fork
        begin
          while (cycle < edge_x - 2)
            next_sample();
          follow_access(address, value, ADDR_ID, 80, awready_cycle, bvalid_cycle, bresp, arready_cycle, rvalid_cycle, rresp, rdata);
        end
        begin
          while (cycle < edge_x + offset - 1)
            next_sample();
          #(period_ns * (0.25 + fractions[step % 3]));
          rst_n = 1'b0;
          fall_cycle = cycle;
          while (cycle < fall_cycle + 7)
            next_sample();
          #(period_ns * (0.25 + fractions[(step + 1) % 3]));
          rst_n = 1'b1;
          rise_cycle = cycle;
        end
      join

      // The core enters reset at the second clk edge after the fall. An access is taken at
      // edge_x only if the edge saw the core out of reset, else in the first cycle after it.
      core_edge = fall_cycle + 2;
      taken = core_edge >= edge_x;
      ready_cycle = taken ? edge_x : first_edge_after_core_reset(rise_cycle);
      write_answer = (taken && core_edge <= edge_x + 3) ? SLVERR : OKAY;
      read_answer = (taken && core_edge <= edge_x + 1) ? SLVERR : OKAY;
      what = $sformatf("%s write ahead of edge %0d, rst_n falling after edge %0d", control ? "CONTROL" : "CONTEXT", edge_x, fall_cycle);
      if (taken)
        note($sformatf("%s: core in reset from edge %0d, access taken before it, write answer %0d, read answer %0d", what, core_edge, write_answer, read_answer));
      else
        note($sformatf("%s: core in reset from edge %0d to %0d, access held through the reset", what, core_edge, rise_cycle + 2));
      expect_access(what, ready_cycle, write_answer, read_answer, awready_cycle, bvalid_cycle, bresp, arready_cycle, rvalid_cycle, rresp, rdata);
      if (taken) begin
        write_hits[write_answer == SLVERR]++;
        read_hits[read_answer == SLVERR]++;
      end

      // an access in the first cycle after the reset ends is answered normally
      if (taken) begin
        follow_access(ADDR_CONTROL, 32'h0, ADDR_ID, 80, awready_cycle, bvalid_cycle, bresp, arready_cycle, rvalid_cycle, rresp, rdata);
        expect_access({what, ", next access"}, first_edge_after_core_reset(rise_cycle), OKAY, OKAY,
                      awready_cycle, bvalid_cycle, bresp, arready_cycle, rvalid_cycle, rresp, rdata);
      end

      // a CONTEXT write takes effect whatever its answer
      if (!control)
        read_expect(address, value & CONTEXT_BITS, 32'hFFFF_FFFF, OKAY, {what, ", CONTEXT read back"});
    end
    note($sformatf("writes answered OKAY %0d, SLVERR %0d; reads answered OKAY %0d, SLVERR %0d; monitor saw %0d SLVERR writes and %0d SLVERR reads",
                   write_hits[0], write_hits[1], read_hits[0], read_hits[1], slverr_writes, slverr_reads));
    if (write_hits[0] == 0 || write_hits[1] == 0 || read_hits[0] == 0 || read_hits[1] == 0)
      fail("the sweep did not reach both answers for writes and for reads");
  endtask

  // Hold the stream at a first descriptor until the pixel port is idle and ready, then present a
  // CONTEXT write in cycle W and the descriptor in cycle W + delay. The register takes the write at
  // edge W + 3, and the descriptor is accepted at edge W + 1 + delay.
  task automatic write_beside_first(input int beat, input int context_id, input logic [31:0] value, input int delay, input string what);
    int start;
    stop_at = beat;
    hold_first[context_id] = 1'b0;
    wait_progress(0, beat, {what, ": stream up to the first descriptor"});
    start = cycle;
    do
      next_sample();
    while (!(pix_in_ready && !pix_in_valid) && cycle - start < 3000);
    if (cycle - start >= 3000) begin
      fail($sformatf("%s: pix_in_ready did not rise for first descriptor %0d", what, beat));
      finish_run();
    end
    fork
      axi_write(ADDR_CONTEXT + 12'(4 * context_id), value, 4'hF, OKAY, what);
      begin
        wait (s_axi_awvalid);
        repeat (delay)
          next_sample();
        stop_at = -1;
      end
    join
    hold_first[context_id] = 1'b1;
    if (accept_cycle[beat] != write_present_cycle + delay)
      fail($sformatf("%s: first descriptor %0d accepted at the edge after cycle %0d, expected after %0d (write presented in cycle %0d)",
                     what, beat, accept_cycle[beat], write_present_cycle + delay, write_present_cycle));
    else
      note($sformatf("%s: first descriptor %0d accepted at edge %0d, CONTEXT[%0d] written at edge %0d",
                     what, beat, accept_cycle[beat] + 1, context_id, write_present_cycle + 3));
  endtask

  task automatic run_context_write;
    int mid_frame;
    int target_context;
    int next_first;
    int other_first;
    int other_context;
    logic [31:0] original;
    logic [31:0] garbage;
    logic [15:0] started;

    // find a frame in progress and the context's next frame
    load_case(case_name);
    mid_frame = -1;
    target_context = 0;
    started = 16'h0;
    for (int i = 0; i < in_count && mid_frame < 0; i++)
      if (beat_is_descriptor[i]) begin
        if (in_mem[i][31])
          started[in_mem[i][3:0]] = 1'b1;
        else if (started[in_mem[i][3:0]]) begin
          mid_frame = i;
          target_context = int'(in_mem[i][3:0]);
        end
      end
    next_first = -1;
    for (int i = mid_frame + 1; i < in_count && mid_frame >= 0 && next_first < 0; i++)
      if (beat_is_descriptor[i] && in_mem[i][31] && int'(in_mem[i][3:0]) == target_context)
        next_first = i;

    // find a first descriptor of another context after the write and before that frame
    other_first = -1;
    other_context = 0;
    for (int i = mid_frame + 1; i < next_first && other_first < 0; i++)
      if (beat_is_descriptor[i] && in_mem[i][31]) begin
        other_first = i;
        other_context = int'(in_mem[i][3:0]);
      end
    if (mid_frame < 0 || next_first < 0 || other_first < 0) begin
      fail($sformatf("case %s has no context with a frame in progress followed by first descriptors of another context and its own", case_name));
      return;
    end
    original = cfg_value[target_context];
    garbage = (original ^ 32'h8001_0155) & CONTEXT_BITS;
    note($sformatf("context %0d: write in mid-frame after beat %0d, next first descriptor at beat %0d; context %0d: first descriptor at beat %0d",
                   target_context, mid_frame, next_first, other_context, other_first));

    write_contexts("CONTEXT set-up");
    outputs_open = 1'b1;
    start_core();
    pix_enable = 1'b1;

    // overwrite the configuration while the frame runs, and keep it until the next frame
    wait_progress(0, mid_frame + 1, "before the mid-frame write");
    hold_first[target_context] = 1'b1;
    axi_write(ADDR_CONTEXT + 12'(4 * target_context), garbage, 4'hF, OKAY, "CONTEXT write in mid-frame");
    read_expect(ADDR_CONTEXT + 12'(4 * target_context), garbage, 32'hFFFF_FFFF, OKAY, "CONTEXT in mid-frame");

    // take a write at the edge that loads the other context's copy, which keeps the old value
    write_beside_first(other_first, other_context, (cfg_value[other_context] ^ 32'h8001_0155) & CONTEXT_BITS, 1,
                       "CONTEXT write at the copy's loading edge");
    axi_write(ADDR_CONTEXT + 12'(4 * other_context), cfg_value[other_context], 4'hF, OKAY, "CONTEXT restored");
    hold_first[other_context] = 1'b0;

    // restore the target at the edge that accepts its first descriptor, so its copy takes the new value
    write_beside_first(next_first, target_context, original, 2, "CONTEXT write at the accepting edge");
    hold_first = 16'h0;
    wait_case_done(3000);
    check_counters(0, "counters");
  endtask

  // main sequence
  initial begin : main
    logic vector_run;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("gaps=%d", gap_percent))
      gap_percent = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("slot=%d", slot_cycles) && slot_cycles == 12) begin
      pair_cycles = 384;
      coef_delay = 14;
      recon_delay = 17;
      window_open = 250;
      limit_cycles_per_mb = 192;
      limit_pair_latency = 538;
      limit_recon_loop = 24;
    end else if (slot_cycles != 8) begin
      fail($sformatf("slot of %0d cycles, expected 8 or 12", slot_cycles));
      finish_run();
    end
    test_mode = $test$plusargs("test_mode");
    random_state = 32'h9E37_79B9 ^ 32'(seed);
    if (random_state == 32'h0)
      random_state = 32'h1;
    if (test_name == "axi")
      case_name = "dependent";
    else if (test_name == "context_write")
      case_name = "b_then_a";
    else if (test_name == "core_reset" || test_name == "axi_reset")
      case_name = "workload";
    else
      case_name = test_name;
    second_case = "one_context";
    if ($value$plusargs("case=%s", case_name))
      note($sformatf("case %s from the command line", case_name));
    if ($value$plusargs("second_case=%s", second_case))
      note($sformatf("second case %s from the command line", second_case));
    if (!$value$plusargs("then=%s", then_case))
      then_case = "";
    vector_run = test_name == "workload" || test_name == "one_context" || test_name == "slices" || test_name == "b_then_a"
                 || test_name == "qp_sweep" || test_name == "errors" || test_name == "wide_frame" || test_name == "slice_start";
    $display("run %s: case %s%s, gaps %0d%%, seed %0d, test_mode %0d, %0d-cycle slots", test_name, case_name,
             then_case == "" ? "" : {" then ", then_case}, gap_percent, seed, test_mode, slot_cycles);
    if (then_case != "" && !vector_run) begin
      fail($sformatf("+then=%s needs a run of vectors, and %s is not one", then_case, test_name));
      finish_run();
    end

    apply_resets();
    if (vector_run) begin
      run_vectors(case_name);
      if (then_case != "")
        run_vectors(then_case);
    end else if (test_name == "axi")
      run_axi();
    else if (test_name == "core_reset")
      run_core_reset();
    else if (test_name == "axi_reset")
      run_axi_reset();
    else if (test_name == "context_write")
      run_context_write();
    else if (test_name == "reset_sweep")
      run_reset_sweep();
    else
      fail($sformatf("unknown test %s", test_name));
    finish_run();
  end

endmodule
