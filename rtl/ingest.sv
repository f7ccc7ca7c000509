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
  output logic             pair_closing,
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

  // Control state
  logic [1:0]  state_q;
  logic [1:0]  state_d;
  logic [5:0]  count_q;
  logic [5:0]  count_d;
  logic        role_q;
  logic        role_d;
  logic        cur_ok_q;
  logic        a_done_q;
  logic        a_done_d;
  logic        window_q;
  logic        window_d;
  logic        ready_q;
  logic        waiting_q;
  logic        b_present_q;
  logic        half_q;
  logic        cur_load_q;
  logic        framing_d;
  logic        config_d;
  logic        framing_q;
  logic        config_q;
  logic        write_enable_q;
  logic [7:0]  write_address_q;
  logic        buffer_enable_q;
  logic [7:0]  buffer_address_q;
  logic [31:0] buffer_data_q;
  logic [31:0] beat_q;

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
  logic [3:0] cur_context_q;
  logic [5:0] cur_qp_q;
  logic [3:0] cur_avail_q;
  logic       cur_single_q;
  logic [9:0] cur_column_q;
  logic [3:0] a_context_q;
  logic [5:0] a_qp_q;
  logic [3:0] a_avail_q;
  logic [9:0] a_column_q;
  logic [3:0] b_context_q;
  logic [5:0] b_qp_q;
  logic [3:0] b_avail_q;
  logic [9:0] b_column_q;
  logic       cur_clk;
  logic       a_clk;
  logic       b_clk;

  // Port beat
  logic       accept;
  logic       take_descriptor;
  logic       take_pixel;
  logic       take_discard;
  logic [3:0] desc_context;
  logic [7:0] desc_mb_x;
  logic [5:0] desc_qp;
  logic       desc_left;
  logic       desc_topright;
  logic       desc_topleft;
  logic       desc_first;
  logic [7:0] fresh_width;
  logic [7:0] kept_width;
  logic       fresh_fits;
  logic       kept_fits;
  logic       cand_ok;
  logic [3:0] late_context;
  logic [7:0] late_mb_x;
  logic       late_ok;
  logic       dependent;
  logic       mb_end;
  logic       mb_complete;
  logic       close_by_end;
  logic       close_by_candidate;
  logic       a_in_progress;

  // Name the descriptor fields
  assign desc_context = pix_in_data[3:0];
  assign desc_mb_x = pix_in_data[11:4];
  assign desc_qp = pix_in_data[25:20];
  assign desc_left = pix_in_data[26];
  assign desc_topright = pix_in_data[28];
  assign desc_topleft = pix_in_data[29];
  assign desc_first = pix_in_data[31];

  assign accept = pix_in_valid && ready_q;
  assign take_descriptor = accept && (state_q == STATE_DESCRIPTOR);
  assign take_pixel = accept && (state_q == STATE_PIXELS);
  assign take_discard = accept && (state_q == STATE_DISCARD);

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

  // Check a candidate for B against the register and against the copy, and let its first bit
  // choose only at the end. Only a candidate in A's context can close the pair, so A's context
  // selects both, and the port's bits meet nothing but comparators.
  assign fresh_width = cfg_width[a_context_q];
  assign kept_width = copy_width_q[a_context_q];

  assign fresh_fits = cfg_usable[a_context_q] && cfg_ok
                      && (desc_mb_x < fresh_width)
                      && !(desc_topright && (desc_mb_x == fresh_width - 8'd1));
  assign kept_fits = copy_usable_q[a_context_q]
                     && (desc_mb_x < kept_width)
                     && !(desc_topright && (desc_mb_x == kept_width - 8'd1));

  assign cand_ok = (desc_first ? fresh_fits : kept_fits)
                   && (desc_qp <= 6'd51)
                   && !((desc_left || desc_topleft) && (desc_mb_x == 8'd0));

  // Check every descriptor again in the next cycle, when its copy is loaded
  assign late_context = beat_q[3:0];
  assign late_mb_x = beat_q[11:4];

  assign late_ok = copy_usable_q[late_context]
                   && (late_mb_x < copy_width_q[late_context])
                   && (beat_q[25:20] <= 6'd51)
                   && !((beat_q[26] || beat_q[29]) && (late_mb_x == 8'd0))
                   && !(beat_q[28] && (({1'b0, late_mb_x} + 9'd1) == {1'b0, copy_width_q[late_context]}));

  // Keep two macroblocks of one context out of a pair, since the east sidebands cannot tell them apart
  assign dependent = desc_context == a_context_q;

  // Find the beat that ends the pair
  assign mb_end = take_pixel && (count_q == 6'd63) && pix_in_last;
  assign mb_complete = mb_end && cur_ok_q;
  assign close_by_end = mb_complete && (role_q || cur_single_q);
  assign close_by_candidate = take_descriptor && !pix_in_last && a_done_q && dependent && cand_ok;
  assign pair_closing = close_by_end || close_by_candidate;

  // Offer the beat that may end the pair to the scheduler from registered state alone. Its first
  // neighbor reads go out in this cycle, and the start decides in the next whether they are used.
  assign pair_may_close = ready_q
                          && (((state_q == STATE_PIXELS) && (count_q == 6'd63) && cur_ok_q && (role_q || cur_single_q))
                              || ((state_q == STATE_DESCRIPTOR) && a_done_q));

  // Framing and pair formation
  always_comb begin
    state_d = state_q;
    count_d = count_q;
    role_d = role_q;
    a_done_d = a_done_q;
    framing_d = 1'b0;
    config_d = 1'b0;

    if (take_descriptor) begin
      if (pix_in_last) begin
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
      if (pix_in_last) begin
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

    if (take_discard && pix_in_last) begin
      state_d = STATE_DESCRIPTOR;
    end
  end

  // Close the window with the pair's last beat, open it when the scheduler says
  always_comb begin
    window_d = window_q;
    if (pair_closing) begin
      window_d = 1'b0;
    end else if (window_reopen) begin
      window_d = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= STATE_DESCRIPTOR;
      count_q <= 6'd0;
      role_q <= 1'b0;
      a_done_q <= 1'b0;
      window_q <= 1'b1;
      ready_q <= 1'b0;
      waiting_q <= 1'b0;
      b_present_q <= 1'b0;
      half_q <= 1'b0;
      cur_load_q <= 1'b0;
      framing_q <= 1'b0;
      config_q <= 1'b0;
      write_enable_q <= 1'b0;
      write_address_q <= 8'h00;
      buffer_enable_q <= 1'b0;
      buffer_address_q <= 8'h00;
    end else begin
      state_q <= state_d;
      count_q <= count_d;
      role_q <= role_d;
      a_done_q <= a_done_d;
      window_q <= window_d;
      ready_q <= window_d && run;
      waiting_q <= pair_closing || (waiting_q && !pair_taken);
      if (close_by_end) begin
        b_present_q <= role_q;
      end else if (close_by_candidate) begin
        b_present_q <= 1'b0;
      end
      if (pair_taken) begin
        half_q <= !half_q;
      end
      cur_load_q <= take_descriptor && !pix_in_last;
      framing_q <= framing_d;
      config_q <= config_d;
      write_enable_q <= take_pixel;
      write_address_q <= {half_q, role_q, count_q};
      buffer_enable_q <= write_enable_q;
      buffer_address_q <= write_address_q;
    end
  end

  // Register every beat next to the port
  always_ff @(posedge clk) begin
    beat_q <= pix_in_data;
  end

  // Give the long way to the input buffer a cycle of its own. A pair's last pixel beat
  // belongs to block 15, which is read many slots later, so the extra cycle is free.
  always_ff @(posedge clk) begin
    buffer_data_q <= beat_q;
  end

  // Load a working copy from its register on a first descriptor
  for (genvar c = 0; c < 16; c++) begin : gen_copy
    assign copy_load[c] = take_descriptor && desc_first && (desc_context == 4'(c));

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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_ok_q <= 1'b0;
    end else if (cur_load_q) begin
      cur_ok_q <= late_ok;
    end
  end

  // Record the descriptor in the cycle after it
  clock_gate u_gate_cur (
    .clk(clk),
    .enable(cur_load_q),
    .test_enable(scan_en),
    .gated_clk(cur_clk)
  );

  always_ff @(posedge cur_clk) begin
    cur_context_q <= beat_q[3:0];
    cur_qp_q <= beat_q[25:20];
    cur_avail_q <= beat_q[29:26];
    cur_single_q <= beat_q[30];
    cur_column_q <= copy_base_q[beat_q[3:0]] + {2'b00, beat_q[11:4]};
  end

  // Keep A and B of the pair being filled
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

  clock_gate u_gate_b (
    .clk(clk),
    .enable(mb_complete && role_q),
    .test_enable(scan_en),
    .gated_clk(b_clk)
  );

  always_ff @(posedge b_clk) begin
    b_context_q <= cur_context_q;
    b_qp_q <= cur_qp_q;
    b_avail_q <= cur_avail_q;
    b_column_q <= cur_column_q;
  end

  assign pix_in_ready = ready_q;
  assign buf_write_enable = buffer_enable_q;
  assign buf_write_address = buffer_address_q;
  assign buf_write_data = buffer_data_q;
  assign pair_waiting = waiting_q;
  // A single A closes its own pair before its record is taken, so offer the one in progress
  assign a_in_progress = !a_done_q && !waiting_q;
  assign next_a_context = a_in_progress ? cur_context_q : a_context_q;
  assign next_a_qp = a_in_progress ? cur_qp_q : a_qp_q;
  assign next_a_avail = a_in_progress ? cur_avail_q : a_avail_q;
  assign next_a_column = a_in_progress ? cur_column_q : a_column_q;
  assign next_b_present = b_present_q;
  assign next_b_context = b_context_q;
  assign next_b_qp = b_qp_q;
  assign next_b_avail = b_avail_q;
  assign next_b_column = b_column_q;
  assign next_half = half_q;
  assign framing_event = framing_q;
  assign config_event = config_q;
  assign busy = (state_q != STATE_DESCRIPTOR) || a_done_q || waiting_q;

endmodule
