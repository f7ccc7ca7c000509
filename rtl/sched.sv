// Slot scheduler
module sched #(
  parameter int MODE_LANES = 9
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        pair_waiting,
  input  logic        pair_may_close,
  input  logic [3:0]  next_a_context,
  input  logic [5:0]  next_a_qp,
  input  logic [3:0]  next_a_avail,
  input  logic [9:0]  next_a_column,
  input  logic        next_b_present,
  input  logic [3:0]  next_b_context,
  input  logic [5:0]  next_b_qp,
  input  logic [3:0]  next_b_avail,
  input  logic [9:0]  next_b_column,
  input  logic        next_half,
  output logic        pair_taken,
  output logic        window_reopen,
  output logic        busy,

  output logic        buf_read_enable,
  output logic [7:0]  buf_read_address,
  output logic [1:0]  buf_read_row,

  output logic        bank_read_issue,
  output logic [10:0] bank_read_word,
  output logic [1:0]  bank_read_field,
  output logic        mode_read_issue,
  output logic [9:0]  mode_read_column,
  output logic        mode_read_half,
  output logic        ctx_read_issue,
  output logic [5:0]  ctx_read_word,
  output logic        read_mb,
  output logic        read_live,

  output logic        mb_setup_valid,
  output logic        mb_setup_mb,
  output logic [3:0]  mb_setup_context,
  output logic [5:0]  mb_setup_qp,
  output logic [3:0]  mb_setup_avail,

  output logic        blk_start,
  output logic        blk_mb,
  output logic [3:0]  blk_index,
  output logic [9:0]  blk_column,
  output logic [3:0]  blk_context
);

  // Slot length and window opening follow the number of lanes
  localparam int SLOT = (MODE_LANES >= 9) ? 8 : 12;
  localparam int WINDOW_OPEN = (SLOT == 8) ? 122 : 250;
  // The span runs from S - 4, and the reopen flag is set one cycle ahead of the window
  localparam int REOPEN_CYCLE = WINDOW_OPEN + 3;
  localparam logic [4:0] REOPEN_EPOCH = 5'(REOPEN_CYCLE / SLOT);
  localparam logic [3:0] REOPEN_STEP = 4'(REOPEN_CYCLE % SLOT);
  localparam logic [3:0] LAST_STEP = 4'(SLOT - 1);

  // Span counters: epoch e prepares and starts slot e, step k counts its cycles
  logic       active_q;
  logic       live;
  logic [4:0] epoch_q;
  logic [3:0] step_q;
  logic [2:0] tail_q;
  logic       span_last;
  logic       span_continues;
  logic       start_early;
  logic       first_step;

  // Running pair
  logic       run_half_q;
  logic [3:0] run_a_context_q;
  logic [9:0] run_a_column_q;
  logic       run_b_present_q;
  logic [3:0] run_b_context_q;
  logic [5:0] run_b_qp_q;
  logic [3:0] run_b_avail_q;
  logic [9:0] run_b_column_q;
  logic       run_clk;

  // Next cycle
  logic [4:0] next_epoch;
  logic [3:0] next_step;
  logic       next_live;
  logic       next_mb;
  logic [3:0] next_block;
  logic       next_present;
  logic       use_waiting;
  logic       view_half;
  logic [3:0] view_context;
  logic [9:0] view_column;
  logic [5:0] beat;

  // Registered outputs
  logic       buf_read_enable_q;
  logic [7:0] buf_read_address_q;
  logic [1:0] buf_read_row_q;
  logic       setup_valid_q;
  logic       setup_mb_q;
  logic [3:0] setup_context_q;
  logic [5:0] setup_qp_q;
  logic [3:0] setup_avail_q;
  logic       blk_start_q;
  logic       blk_mb_q;
  logic [3:0] blk_index_q;
  logic [9:0] blk_column_q;
  logic [3:0] blk_context_q;
  logic       present_now;
  logic       setup_now;
  logic       start_now;
  logic       setup_clk;
  logic       block_clk;

  // Run the span from the cycle after the pair's last beat, or from the cycle after the
  // previous span ends. The ingest registers its decision at the port, so a waiting pair
  // already counts in that first cycle and active_q follows from the second.
  assign live = active_q || pair_waiting;
  assign span_last = live && (epoch_q == 5'd31) && (step_q == LAST_STEP);
  assign span_continues = live && !span_last;
  assign first_step = live && (epoch_q == 5'd0) && (step_q == 4'd0);

  // Send the first reads a cycle before the start is known, whenever the last beat may come
  assign start_early = !span_continues && (pair_waiting || pair_may_close);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      epoch_q <= 5'd0;
      step_q <= 4'd0;
      tail_q <= 3'd0;
    end else begin
      if (span_continues) begin
        if (step_q == LAST_STEP) begin
          epoch_q <= epoch_q + 5'd1;
          step_q <= 4'd0;
        end else begin
          step_q <= step_q + 4'd1;
        end
      end else begin
        epoch_q <= 5'd0;
        step_q <= 4'd0;
      end
      active_q <= span_continues;
      if (span_last) begin
        tail_q <= 3'd4;
      end else if (tail_q != 3'd0) begin
        tail_q <= tail_q - 3'd1;
      end
    end
  end

  // Take the pair over in its first cycle
  clock_gate u_gate_run (
    .clk(clk),
    .enable(first_step),
    .test_enable(scan_en),
    .gated_clk(run_clk)
  );

  always_ff @(posedge run_clk) begin
    run_half_q <= next_half;
    run_a_context_q <= next_a_context;
    run_a_column_q <= next_a_column;
    run_b_present_q <= next_b_present;
    run_b_context_q <= next_b_context;
    run_b_qp_q <= next_b_qp;
    run_b_avail_q <= next_b_avail;
    run_b_column_q <= next_b_column;
  end

  // Look one cycle ahead
  always_comb begin
    if (span_continues) begin
      if (step_q == LAST_STEP) begin
        next_epoch = epoch_q + 5'd1;
        next_step = 4'd0;
      end else begin
        next_epoch = epoch_q;
        next_step = step_q + 4'd1;
      end
    end else begin
      next_epoch = 5'd0;
      next_step = 4'd0;
    end
  end

  assign next_live = span_continues || start_early;
  assign next_mb = next_epoch[0];
  assign next_block = next_epoch[4:1];
  assign next_present = !next_mb || run_b_present_q;

  // Until the running copy is taken, A comes from the waiting pair
  assign use_waiting = !span_continues || first_step;
  assign view_half = use_waiting ? next_half : run_half_q;
  assign view_context = next_mb ? run_b_context_q : (use_waiting ? next_a_context : run_a_context_q);
  assign view_column = next_mb ? run_b_column_q : (use_waiting ? next_a_column : run_a_column_q);

  // Read beat 16 by + 4 row + bx of the block
  assign beat = {next_block[3], next_block[1], next_step[1:0], next_block[2], next_block[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_read_enable_q <= 1'b0;
      buf_read_address_q <= 8'h00;
      buf_read_row_q <= 2'd0;
    end else begin
      buf_read_enable_q <= next_live && next_present && (next_step < 4'd4);
      buf_read_address_q <= {view_half, next_mb, beat};
      buf_read_row_q <= next_step[1:0];
    end
  end

  // Neighbor reads in the first two cycles of the epoch
  always_comb begin
    bank_read_issue = 1'b0;
    bank_read_word = {view_column, 1'b0};
    bank_read_field = 2'd0;
    mode_read_issue = 1'b0;
    mode_read_half = 1'b0;
    ctx_read_issue = 1'b0;
    ctx_read_word = {view_context, next_step[0], 1'b0};
    if (next_live && next_present && (next_step == 4'd0)) begin
      case (next_block)
        4'd0: begin
          bank_read_issue = 1'b1;
          mode_read_issue = 1'b1;
          ctx_read_issue = 1'b1;
        end
        4'd1: begin
          bank_read_issue = 1'b1;
          bank_read_word = {view_column, 1'b1};
          bank_read_field = 2'd1;
        end
        4'd4: begin
          mode_read_issue = 1'b1;
          mode_read_half = 1'b1;
        end
        4'd5: begin
          bank_read_issue = 1'b1;
          bank_read_word = {view_column + 10'd1, 1'b0};
          bank_read_field = 2'd2;
        end
        4'd8: begin
          ctx_read_issue = 1'b1;
          ctx_read_word = {view_context, 2'b01};
        end
        default: begin
        end
      endcase
    end
    if (next_live && next_present && (next_step == 4'd1)) begin
      if (next_block == 4'd0) begin
        ctx_read_issue = 1'b1;
        ctx_read_word = {view_context, 2'b10};
      end else if (next_block == 4'd8) begin
        ctx_read_issue = 1'b1;
        ctx_read_word = {view_context, 2'b11};
      end
    end
  end

  assign mode_read_column = view_column;
  assign read_mb = next_mb;

  // A read issued ahead of a start that did not come leaves its memory to a write
  assign read_live = live;

  // Set up the macroblock after the first reads, start the block in step 4
  assign present_now = !epoch_q[0] || run_b_present_q;
  assign setup_now = live && (step_q == 4'd0) && (epoch_q[4:1] == 4'd0) && present_now;
  assign start_now = active_q && (step_q == 4'd3) && present_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_valid_q <= 1'b0;
      blk_start_q <= 1'b0;
    end else begin
      setup_valid_q <= setup_now;
      blk_start_q <= start_now;
    end
  end

  clock_gate u_gate_setup (
    .clk(clk),
    .enable(setup_now),
    .test_enable(scan_en),
    .gated_clk(setup_clk)
  );

  always_ff @(posedge setup_clk) begin
    setup_mb_q <= epoch_q[0];
    setup_context_q <= epoch_q[0] ? run_b_context_q : next_a_context;
    setup_qp_q <= epoch_q[0] ? run_b_qp_q : next_a_qp;
    setup_avail_q <= epoch_q[0] ? run_b_avail_q : next_a_avail;
  end

  clock_gate u_gate_block (
    .clk(clk),
    .enable(start_now),
    .test_enable(scan_en),
    .gated_clk(block_clk)
  );

  always_ff @(posedge block_clk) begin
    blk_mb_q <= epoch_q[0];
    blk_index_q <= epoch_q[4:1];
    blk_column_q <= epoch_q[0] ? run_b_column_q : run_a_column_q;
    blk_context_q <= epoch_q[0] ? run_b_context_q : run_a_context_q;
  end

  assign pair_taken = first_step;
  assign window_reopen = active_q && (epoch_q == REOPEN_EPOCH) && (step_q == REOPEN_STEP);
  assign busy = live || (tail_q != 3'd0);

  assign buf_read_enable = buf_read_enable_q;
  assign buf_read_address = buf_read_address_q;
  assign buf_read_row = buf_read_row_q;
  assign mb_setup_valid = setup_valid_q;
  assign mb_setup_mb = setup_mb_q;
  assign mb_setup_context = setup_context_q;
  assign mb_setup_qp = setup_qp_q;
  assign mb_setup_avail = setup_avail_q;
  assign blk_start = blk_start_q;
  assign blk_mb = blk_mb_q;
  assign blk_index = blk_index_q;
  assign blk_column = blk_column_q;
  assign blk_context = blk_context_q;

endmodule
