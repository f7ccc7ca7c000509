// Pixel stream ingest
module ingest (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             cfg_rst_n,
  input  logic             scan_en,
  input  logic             run,

  input  logic             pix_in_valid,
  output logic             pix_in_ready,
  input  logic [31:0]      pix_in_data,
  input  logic             pix_in_last,

  input  logic [15:0][9:0] cfg_base,
  input  logic [15:0][7:0] cfg_width,
  input  logic [15:0]      cfg_enable,

  output logic             buf_write_enable,
  output logic [7:0]       buf_write_address,
  output logic [31:0]      buf_write_data,

  input  logic             window_reopen,
  input  logic             pair_taken,
  output logic             pair_waiting,
  output logic             pair_may_close,
  output logic [3:0]       next_a_context,
  output logic [5:0]       next_a_qp,
  output logic [3:0]       next_a_avail,
  output logic [9:0]       next_a_column,
  output logic             next_b_present,
  output logic [3:0]       next_b_context,
  output logic [5:0]       next_b_qp,
  output logic [3:0]       next_b_avail,
  output logic [9:0]       next_b_column,
  output logic             next_half,

  output logic             framing_event,
  output logic             config_event,
  output logic             busy
);

  localparam logic [1:0] STATE_DESCRIPTOR = 2'd0;
  localparam logic [1:0] STATE_PIXELS = 2'd1;
  localparam logic [1:0] STATE_DISCARD = 2'd2;
  localparam logic [10:0] COLUMNS = 11'd768;

  // Port stage
  logic        accept;
  logic        context_match;
  logic        closing;
  logic        window_d;
  logic        window_q;
  logic        ready_q;
  logic        closing_q;
  logic        beat_valid_q;
  logic        beat_last_q;
  logic [31:0] beat_q;

  // Framing state, one beat behind the port
  logic [1:0]  state_q;
  logic [1:0]  state_d;
  logic [5:0]  count_q;
  logic [5:0]  count_d;
  logic        role_q;
  logic        role_d;
  logic        a_done_q;
  logic        a_done_d;
  logic        held_q;
  logic        b_present_q;
  logic        b_present_d;
  logic        half_q;
  logic        framing_d;
  logic        config_d;
  logic        take_descriptor;
  logic        take_pixel;
  logic        take_discard;
  logic        mb_end;
  logic        mb_complete;
  logic        close_by_end;
  logic        close_by_candidate;
  logic        end_may_close;
  logic        candidate_may_close;
  logic        a_in_progress;
  logic        buffer_enable_q;
  logic [7:0]  buffer_address_q;
  logic [31:0] buffer_data_q;

  // Working copies
  logic [15:0]      copy_usable_q;
  logic [15:0][9:0] copy_base_q;
  logic [15:0][7:0] copy_width_q;
  logic [15:0]      cfg_usable;
  logic [15:0]      copy_load;
  logic [15:0]      copy_clk;
  logic [1:0]       cfg_live_q;
  logic             cfg_ok;

  // Macroblock records
  logic       cur_load;
  logic       cur_check_q;
  logic       cur_fits;
  logic       cur_ok_q;
  logic [3:0] cur_context_q;
  logic [7:0] cur_mb_x_q;
  logic [5:0] cur_qp_q;
  logic [3:0] cur_avail_q;
  logic       cur_single_q;
  logic [9:0] cur_column_q;
  logic [3:0] a_context_q;
  logic [5:0] a_qp_q;
  logic [3:0] a_avail_q;
  logic [9:0] a_column_q;
  logic       cur_clk;
  logic       check_clk;
  logic       a_clk;

  // Decide at the port only whether the beat ends the pair. The rest of the ingest sees the
  // beat a cycle later from registers, so the port logic stays small enough to sit by the pins.
  assign accept = pix_in_valid && ready_q;
  assign context_match = pix_in_data[3:0] == next_a_context;
  assign closing = accept && (pix_in_last ? end_may_close : (candidate_may_close && context_match));

  // Close the window with the pair's last beat, open it when the scheduler says
  assign window_d = !closing && (window_q || window_reopen);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_q <= 1'b1;
      ready_q <= 1'b0;
      closing_q <= 1'b0;
      beat_valid_q <= 1'b0;
    end else begin
      window_q <= window_d;
      ready_q <= window_d && run;
      closing_q <= closing;
      beat_valid_q <= accept;
    end
  end

  always_ff @(posedge clk) begin
    beat_q <= pix_in_data;
    beat_last_q <= pix_in_last;
  end

  // Classify the registered beat
  assign take_descriptor = beat_valid_q && (state_q == STATE_DESCRIPTOR);
  assign take_pixel = beat_valid_q && (state_q == STATE_PIXELS);
  assign take_discard = beat_valid_q && (state_q == STATE_DISCARD);

  assign mb_end = take_pixel && (count_q == 6'd63) && beat_last_q;
  assign mb_complete = mb_end && cur_ok_q;
  assign close_by_end = take_pixel && closing_q;
  assign close_by_candidate = take_descriptor && closing_q;

  // Framing and pair formation
  always_comb begin
    state_d = state_q;
    count_d = count_q;
    role_d = role_q;
    a_done_d = a_done_q;
    framing_d = 1'b0;
    config_d = 1'b0;

    if (take_descriptor) begin
      if (beat_last_q) begin
        framing_d = 1'b1;
      end else begin
        state_d = STATE_PIXELS;
        count_d = 6'd0;
        if (close_by_candidate) begin
          role_d = 1'b0;
          a_done_d = 1'b0;
        end else begin
          role_d = a_done_q;
        end
      end
    end

    if (take_pixel) begin
      if (beat_last_q) begin
        state_d = STATE_DESCRIPTOR;
        if (count_q != 6'd63) begin
          framing_d = 1'b1;
        end else if (!cur_ok_q) begin
          config_d = 1'b1;
        end else if (role_q) begin
          a_done_d = 1'b0;
        end else if (!cur_single_q) begin
          a_done_d = 1'b1;
        end
      end else if (count_q == 6'd63) begin
        state_d = STATE_DISCARD;
        framing_d = 1'b1;
      end else begin
        count_d = count_q + 6'd1;
      end
    end

    if (take_discard && beat_last_q) begin
      state_d = STATE_DESCRIPTOR;
    end
  end

  // Predict from the updated state which beat at the port may end the pair. The scheduler
  // sends the pair's first neighbor reads on the same prediction.
  assign end_may_close = (state_d == STATE_PIXELS) && (count_d == 6'd63) && cur_ok_q && (role_d || cur_single_q);
  assign candidate_may_close = (state_d == STATE_DESCRIPTOR) && a_done_d;
  assign pair_may_close = ready_q && (end_may_close || candidate_may_close);

  // Track whether the pair has a B. The scheduler can take the pair in the cycle that
  // records it, so it is offered the next value.
  always_comb begin
    b_present_d = b_present_q;
    if (close_by_end) begin
      b_present_d = role_q;
    end else if (close_by_candidate) begin
      b_present_d = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= STATE_DESCRIPTOR;
      count_q <= 6'd0;
      role_q <= 1'b0;
      a_done_q <= 1'b0;
      held_q <= 1'b0;
      b_present_q <= 1'b0;
      half_q <= 1'b0;
      cur_check_q <= 1'b0;
      buffer_enable_q <= 1'b0;
      buffer_address_q <= 8'h00;
    end else begin
      state_q <= state_d;
      count_q <= count_d;
      role_q <= role_d;
      a_done_q <= a_done_d;
      held_q <= pair_waiting && !pair_taken;
      b_present_q <= b_present_d;
      if (pair_taken) begin
        half_q <= !half_q;
      end
      cur_check_q <= cur_load;
      buffer_enable_q <= take_pixel;
      buffer_address_q <= {half_q, role_q, count_q};
    end
  end

  // Give the long way to the input buffer a cycle of its own. A pair's last pixel beat
  // belongs to block 15, which is read many slots later, so the extra cycle is free.
  always_ff @(posedge clk) begin
    buffer_data_q <= beat_q;
  end

  // Count the axi reset as released two cycles after its clk synchronizer lets go
  always_ff @(posedge clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      cfg_live_q <= 2'b00;
    end else begin
      cfg_live_q <= {cfg_live_q[0], 1'b1};
    end
  end

  assign cfg_ok = cfg_live_q[1];

  // Check each register's fields once, ahead of the descriptor
  always_comb begin
    for (int c = 0; c < 16; c++) begin
      cfg_usable[c] = cfg_enable[c] && (cfg_width[c] != 8'd0) && (({1'b0, cfg_base[c]} + {3'b000, cfg_width[c]}) <= COLUMNS);
    end
  end

  // Load a working copy from its register on a first descriptor, one edge after the port took it
  for (genvar c = 0; c < 16; c++) begin : gen_copy
    assign copy_load[c] = take_descriptor && beat_q[31] && (beat_q[3:0] == 4'(c));

    clock_gate u_gate (
      .clk(clk),
      .enable(copy_load[c]),
      .test_enable(scan_en),
      .gated_clk(copy_clk[c])
    );

    logic       usable_q;
    logic [9:0] base_q;
    logic [7:0] width_q;

    always_ff @(posedge copy_clk[c] or negedge rst_n) begin
      if (!rst_n) begin
        usable_q <= 1'b0;
      end else begin
        usable_q <= cfg_usable[c] && cfg_ok;
      end
    end

    always_ff @(posedge copy_clk[c]) begin
      base_q <= cfg_base[c];
      width_q <= cfg_width[c];
    end

    assign copy_usable_q[c] = usable_q;
    assign copy_base_q[c] = base_q;
    assign copy_width_q[c] = width_q;
  end

  // Record the descriptor with its copy
  assign cur_load = take_descriptor && !beat_last_q;

  clock_gate u_gate_cur (
    .clk(clk),
    .enable(cur_load),
    .test_enable(scan_en),
    .gated_clk(cur_clk)
  );

  always_ff @(posedge cur_clk) begin
    cur_context_q <= beat_q[3:0];
    cur_mb_x_q <= beat_q[11:4];
    cur_qp_q <= beat_q[25:20];
    cur_avail_q <= beat_q[29:26];
    cur_single_q <= beat_q[30];
  end

  // Check the descriptor in the next cycle, against the copy that is loaded by then
  assign cur_fits = copy_usable_q[cur_context_q]
                    && (cur_mb_x_q < copy_width_q[cur_context_q])
                    && (cur_qp_q <= 6'd51)
                    && !((cur_avail_q[0] || cur_avail_q[3]) && (cur_mb_x_q == 8'd0))
                    && !(cur_avail_q[2] && (({1'b0, cur_mb_x_q} + 9'd1) == {1'b0, copy_width_q[cur_context_q]}));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_ok_q <= 1'b0;
    end else if (cur_check_q) begin
      cur_ok_q <= cur_fits;
    end
  end

  clock_gate u_gate_check (
    .clk(clk),
    .enable(cur_check_q),
    .test_enable(scan_en),
    .gated_clk(check_clk)
  );

  always_ff @(posedge check_clk) begin
    cur_column_q <= copy_base_q[cur_context_q] + {2'b00, cur_mb_x_q};
  end

  // Keep A while B fills. B stays in the current record until its pair is taken, because
  // the window is closed from B's last beat to the pair's first cycle.
  clock_gate u_gate_a (
    .clk(clk),
    .enable(mb_complete && !role_q),
    .test_enable(scan_en),
    .gated_clk(a_clk)
  );

  always_ff @(posedge a_clk) begin
    a_context_q <= cur_context_q;
    a_qp_q <= cur_qp_q;
    a_avail_q <= cur_avail_q;
    a_column_q <= cur_column_q;
  end

  // A pair waits from the cycle after its last beat until the scheduler takes it
  assign pair_waiting = closing_q || held_q;

  // Offer A from the current record until it moves, which is a cycle after its last beat
  assign a_in_progress = !a_done_q && !held_q;

  assign pix_in_ready = ready_q;
  assign buf_write_enable = buffer_enable_q;
  assign buf_write_address = buffer_address_q;
  assign buf_write_data = buffer_data_q;
  assign next_a_context = a_in_progress ? cur_context_q : a_context_q;
  assign next_a_qp = a_in_progress ? cur_qp_q : a_qp_q;
  assign next_a_avail = a_in_progress ? cur_avail_q : a_avail_q;
  assign next_a_column = a_in_progress ? cur_column_q : a_column_q;
  assign next_b_present = b_present_d;
  assign next_b_context = cur_context_q;
  assign next_b_qp = cur_qp_q;
  assign next_b_avail = cur_avail_q;
  assign next_b_column = cur_column_q;
  assign next_half = half_q;

  // Report events and busy from the updated state, so that they keep their cycle
  assign framing_event = framing_d;
  assign config_event = config_d;
  assign busy = (state_d != STATE_DESCRIPTOR) || a_done_d || pair_waiting;

endmodule
