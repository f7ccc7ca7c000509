// Neighbor store
module nbr_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        bank_read_issue,
  input  logic [10:0] bank_read_word,
  input  logic [1:0]  bank_read_field,
  input  logic        mode_read_issue,
  input  logic [9:0]  mode_read_column,
  input  logic        mode_read_half,
  input  logic        ctx_read_issue,
  input  logic [5:0]  ctx_read_word,
  input  logic        read_mb,
  input  logic        read_live,

  input  logic        blk_start,
  input  logic        blk_mb,
  input  logic [3:0]  blk_index,
  input  logic [9:0]  blk_column,
  input  logic [3:0]  blk_context,

  input  logic        edge_valid,
  input  logic        edge_mb,
  input  logic [3:0]  edge_block,
  input  logic [3:0]  edge_mode,
  input  logic [31:0] edge_bottom,
  input  logic [31:0] edge_right,

  output logic        bank_load_valid,
  output logic        bank_load_mb,
  output logic [1:0]  bank_load_field,
  output logic [63:0] bank_load_data,
  output logic        ctx_load_valid,
  output logic        ctx_load_mb,
  output logic [1:0]  ctx_load_field,
  output logic [63:0] ctx_load_data,
  output logic        mode_load_valid,
  output logic        mode_load_mb,
  output logic        mode_load_field,
  output logic [15:0] mode_load_data
);

  // Column and context of each macroblock, for its write-back
  logic [1:0]       ident_load;
  logic [1:0]       ident_clk;
  logic [1:0][9:0]  ident_column_q;
  logic [1:0][3:0]  ident_context_q;

  // Halves of words waiting for their second block
  logic [1:0]       bank_low_load;
  logic [1:0]       bank_low_clk;
  logic [1:0][31:0] bank_low_q;
  logic [1:0][3:0]  mode_low_q;
  logic [1:0]       ctx_low_load;
  logic [1:0]       ctx_low_clk;
  logic [1:0][31:0] ctx_right_q;
  logic [1:0][3:0]  ctx_mode_q;
  logic [1:0]       corner_load;
  logic [1:0]       corner_clk;
  logic [1:0][7:0]  corner_q;
  logic [1:0]       bank_part_q;
  logic [1:0]       bank_part_high_q;
  logic [1:0]       ctx_part_q;
  logic [1:0]       ctx_part_high_q;

  // Edge bus events
  logic edge_low_bank;
  logic edge_high_bank;
  logic edge_low_ctx;
  logic edge_high_ctx;

  // Banks: staged write
  logic        bank_din_clk;
  logic [63:0] bank_din_q;
  logic [10:0] bank_wword_q;
  logic        bank_wait_q;
  logic [10:0] bank_event_word;
  logic [2:0]  bank_read_index;
  logic [2:0]  bank_write_index;

  // Banks: pins and read path
  logic [7:0]       bank_row_q;
  logic [5:0]       bank_enable_q;
  logic             bank_read_q;
  logic             bank_read_now;
  logic             bank_write_now;
  logic [5:0]       bank_select;
  logic [7:0]       bank_address;
  logic [1:0]       bank_pair_q;
  logic             bank_lower_q;
  logic             bank_acc_valid_q;
  logic             bank_acc_mb_q;
  logic [1:0]       bank_acc_field_q;
  logic [10:0]      bank_acc_word_q;
  logic             bank_data_valid_q;
  logic             bank_data_mb_q;
  logic [1:0]       bank_data_field_q;
  logic [1:0]       bank_data_pair_q;
  logic [5:0][63:0] bank_dout;
  logic [2:0][63:0] pair_out;
  logic [63:0]      bank_selected;
  logic             bank_rd_clk;
  logic [63:0]      bank_rd_q;
  logic             bank_load_valid_q;
  logic             bank_load_mb_q;
  logic [1:0]       bank_load_field_q;

  // Mode memory
  logic [7:0]  mode_din_q;
  logic [9:0]  mode_wcolumn_q;
  logic        mode_whalf_q;
  logic        mode_wait_q;
  logic [2:0]  mode_lane;
  logic [7:0]  mode_address_q;
  logic        mode_read_q;
  logic        mode_read_now;
  logic        mode_write_now;
  logic [5:0]  mode_mask_q;
  logic [47:0] mode_bit_mask;
  logic [47:0] mode_dout;
  logic [1:0]  mode_field_q;
  logic        mode_acc_valid_q;
  logic        mode_acc_mb_q;
  logic        mode_acc_half_q;
  logic [9:0]  mode_acc_column_q;
  logic        mode_data_valid_q;
  logic        mode_data_mb_q;
  logic        mode_data_half_q;
  logic [1:0]  mode_data_field_q;
  logic [15:0] mode_selected;
  logic        mode_rd_clk;
  logic [15:0] mode_rd_q;
  logic        mode_load_valid_q;
  logic        mode_load_mb_q;
  logic        mode_load_half_q;

  // Context memory
  logic        ctx_din_load;
  logic        ctx_din_clk;
  logic [63:0] ctx_din_q;
  logic [15:0] ctx_second_q;
  logic [5:0]  ctx_wword_q;
  logic [1:0]  ctx_count_q;
  logic [1:0]  ctx_count_left;
  logic [5:0]  ctx_event_word;
  logic        ctx_read_q;
  logic        ctx_read_now;
  logic        ctx_write_now;
  logic [63:0] ctx_dout;
  logic        ctx_acc_valid_q;
  logic        ctx_acc_mb_q;
  logic [5:0]  ctx_acc_word_q;
  logic        ctx_data_valid_q;
  logic        ctx_data_mb_q;
  logic [1:0]  ctx_data_field_q;
  logic        ctx_rd_clk;
  logic [63:0] ctx_rd_q;
  logic        ctx_load_valid_q;
  logic        ctx_load_mb_q;
  logic [1:0]  ctx_load_field_q;

  // Capture each macroblock's column and context at its block 0
  for (genvar m = 0; m < 2; m++) begin : gen_mb
    assign ident_load[m] = blk_start && (blk_index == 4'd0) && (blk_mb == 1'(m));
    assign bank_low_load[m] = edge_low_bank && (edge_mb == 1'(m));
    assign ctx_low_load[m] = edge_low_ctx && (edge_mb == 1'(m));
    assign corner_load[m] = bank_load_valid_q && (bank_load_field_q == 2'd1) && (bank_load_mb_q == 1'(m));

    clock_gate u_gate_ident (
      .clk(clk),
      .enable(ident_load[m]),
      .test_enable(scan_en),
      .gated_clk(ident_clk[m])
    );

    logic [9:0] column_q;
    logic [3:0] context_q;

    always_ff @(posedge ident_clk[m]) begin
      column_q <= blk_column;
      context_q <= blk_context;
    end

    assign ident_column_q[m] = column_q;
    assign ident_context_q[m] = context_q;

    // Keep the first block's half of each word
    clock_gate u_gate_bank_low (
      .clk(clk),
      .enable(bank_low_load[m]),
      .test_enable(scan_en),
      .gated_clk(bank_low_clk[m])
    );

    logic [31:0] bottom_q;
    logic [3:0]  bottom_mode_q;

    always_ff @(posedge bank_low_clk[m]) begin
      bottom_q <= edge_bottom;
      bottom_mode_q <= edge_mode;
    end

    assign bank_low_q[m] = bottom_q;
    assign mode_low_q[m] = bottom_mode_q;

    clock_gate u_gate_ctx_low (
      .clk(clk),
      .enable(ctx_low_load[m]),
      .test_enable(scan_en),
      .gated_clk(ctx_low_clk[m])
    );

    logic [31:0] right_q;
    logic [3:0]  right_mode_q;

    always_ff @(posedge ctx_low_clk[m]) begin
      right_q <= edge_right;
      right_mode_q <= edge_mode;
    end

    assign ctx_right_q[m] = right_q;
    assign ctx_mode_q[m] = right_mode_q;

    // Take the corner from pixel 15 of the top row
    clock_gate u_gate_corner (
      .clk(clk),
      .enable(corner_load[m]),
      .test_enable(scan_en),
      .gated_clk(corner_clk[m])
    );

    logic [7:0] pixel_q;

    always_ff @(posedge corner_clk[m]) begin
      pixel_q <= bank_rd_q[63:56];
    end

    assign corner_q[m] = pixel_q;

    // Track half-filled words for the read check
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_part_q[m] <= 1'b0;
        bank_part_high_q[m] <= 1'b0;
        ctx_part_q[m] <= 1'b0;
        ctx_part_high_q[m] <= 1'b0;
      end else begin
        if (bank_low_load[m]) begin
          bank_part_q[m] <= 1'b1;
          bank_part_high_q[m] <= edge_block[2];
        end else if (edge_high_bank && (edge_mb == 1'(m))) begin
          bank_part_q[m] <= 1'b0;
        end
        if (ctx_low_load[m]) begin
          ctx_part_q[m] <= 1'b1;
          ctx_part_high_q[m] <= edge_block[3];
        end else if (edge_high_ctx && (edge_mb == 1'(m))) begin
          ctx_part_q[m] <= 1'b0;
        end
      end
    end
  end

  // Blocks 10 and 14 give the left half of a row word, 11 and 15 complete it
  assign edge_low_bank = edge_valid && ((edge_block == 4'd10) || (edge_block == 4'd14));
  assign edge_high_bank = edge_valid && ((edge_block == 4'd11) || (edge_block == 4'd15));
  assign edge_low_ctx = edge_valid && ((edge_block == 4'd5) || (edge_block == 4'd13));
  assign edge_high_ctx = edge_valid && ((edge_block == 4'd7) || (edge_block == 4'd15));

  // Stage the finished row word straight into the banks' write data
  clock_gate u_gate_bank_din (
    .clk(clk),
    .enable(edge_high_bank),
    .test_enable(scan_en),
    .gated_clk(bank_din_clk)
  );

  assign bank_event_word = {ident_column_q[edge_mb], edge_block[2]};

  always_ff @(posedge bank_din_clk) begin
    bank_din_q <= {edge_bottom, bank_low_q[edge_mb]};
    bank_wword_q <= bank_event_word;
    mode_din_q <= {edge_mode, mode_low_q[edge_mb]};
    mode_wcolumn_q <= ident_column_q[edge_mb];
    mode_whalf_q <= edge_block[2];
    for (int lane = 0; lane < 6; lane++) begin
      mode_mask_q[lane] <= (mode_lane == 3'(lane));
    end
  end

  // Offer each read one cycle ahead of its access
  assign bank_read_index = {bank_read_word[10:9], bank_read_word[8]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_wait_q <= 1'b0;
      bank_enable_q <= 6'd0;
      bank_read_q <= 1'b0;
      bank_acc_valid_q <= 1'b0;
      bank_data_valid_q <= 1'b0;
      bank_load_valid_q <= 1'b0;
    end else begin
      bank_wait_q <= edge_high_bank || (bank_wait_q && !bank_write_now);
      for (int b = 0; b < 6; b++) begin
        bank_enable_q[b] <= bank_read_issue && (bank_read_index == 3'(b));
      end
      bank_read_q <= bank_read_issue;
      bank_acc_valid_q <= bank_read_issue;
      bank_data_valid_q <= bank_acc_valid_q && read_live;
      bank_load_valid_q <= bank_data_valid_q;
    end
  end

  // Give the access to the read when its pair has started, else to the staged write. The first
  // reads of a pair are offered before its last beat is known, so the pixel port reaches the
  // banks only through the ingest's registered pair decision (read_live).
  assign bank_read_now = bank_read_q && read_live;
  assign bank_write_now = bank_wait_q && !bank_read_now;
  assign bank_write_index = {bank_wword_q[10:9], bank_wword_q[8]};
  assign bank_address = bank_read_now ? bank_row_q : bank_wword_q[7:0];

  always_comb begin
    for (int b = 0; b < 6; b++) begin
      bank_select[b] = bank_read_now ? bank_enable_q[b] : (bank_write_now && (bank_write_index == 3'(b)));
    end
  end

  // Register the pair and bank select with the address
  always_ff @(posedge clk) begin
    if (bank_read_issue) begin
      bank_row_q <= bank_read_word[7:0];
      bank_pair_q <= bank_read_word[10:9];
      bank_lower_q <= bank_read_word[8];
      bank_acc_mb_q <= read_mb;
      bank_acc_field_q <= bank_read_field;
      bank_acc_word_q <= bank_read_word;
    end
    bank_data_pair_q <= bank_pair_q;
    bank_data_mb_q <= bank_acc_mb_q;
    bank_data_field_q <= bank_acc_field_q;
    bank_load_mb_q <= bank_data_mb_q;
    bank_load_field_q <= bank_data_field_q;
  end

  // Neighbor banks, upper bank of each pair first
  sram_1p_256x64 u_bank0 (
    .clk(clk),
    .chip_enable(bank_select[0]),
    .write_enable(bank_write_now),
    .read_enable(bank_read_now),
    .address(bank_address),
    .write_data(bank_din_q),
    .read_data(bank_dout[0])
  );

  sram_1p_256x64 u_bank1 (
    .clk(clk),
    .chip_enable(bank_select[1]),
    .write_enable(bank_write_now),
    .read_enable(bank_read_now),
    .address(bank_address),
    .write_data(bank_din_q),
    .read_data(bank_dout[1])
  );

  sram_1p_256x64 u_bank2 (
    .clk(clk),
    .chip_enable(bank_select[2]),
    .write_enable(bank_write_now),
    .read_enable(bank_read_now),
    .address(bank_address),
    .write_data(bank_din_q),
    .read_data(bank_dout[2])
  );

  sram_1p_256x64 u_bank3 (
    .clk(clk),
    .chip_enable(bank_select[3]),
    .write_enable(bank_write_now),
    .read_enable(bank_read_now),
    .address(bank_address),
    .write_data(bank_din_q),
    .read_data(bank_dout[3])
  );

  sram_1p_256x64 u_bank4 (
    .clk(clk),
    .chip_enable(bank_select[4]),
    .write_enable(bank_write_now),
    .read_enable(bank_read_now),
    .address(bank_address),
    .write_data(bank_din_q),
    .read_data(bank_dout[4])
  );

  sram_1p_256x64 u_bank5 (
    .clk(clk),
    .chip_enable(bank_select[5]),
    .write_enable(bank_write_now),
    .read_enable(bank_read_now),
    .address(bank_address),
    .write_data(bank_din_q),
    .read_data(bank_dout[5])
  );

  // Only the two selects may follow a bank output before the read register: each pair's
  // 2:1 select, with its own copy of the registered bank select, and the 3:1 select below
  bank_pair_select u_pair0_select (
    .clk(clk),
    .lower(bank_lower_q),
    .upper_data(bank_dout[0]),
    .lower_data(bank_dout[1]),
    .data(pair_out[0])
  );

  bank_pair_select u_pair1_select (
    .clk(clk),
    .lower(bank_lower_q),
    .upper_data(bank_dout[2]),
    .lower_data(bank_dout[3]),
    .data(pair_out[1])
  );

  bank_pair_select u_pair2_select (
    .clk(clk),
    .lower(bank_lower_q),
    .upper_data(bank_dout[4]),
    .lower_data(bank_dout[5]),
    .data(pair_out[2])
  );

  always_comb begin
    case (bank_data_pair_q)
      2'd0: bank_selected = pair_out[0];
      2'd1: bank_selected = pair_out[1];
      default: bank_selected = pair_out[2];
    endcase
  end

  clock_gate u_gate_bank_rd (
    .clk(clk),
    .enable(bank_data_valid_q),
    .test_enable(scan_en),
    .gated_clk(bank_rd_clk)
  );

  always_ff @(posedge bank_rd_clk) begin
    bank_rd_q <= bank_selected;
  end

  // Mode memory: one 16-bit field per column, written by byte lane
  assign mode_lane = {ident_column_q[edge_mb][9:8], edge_block[2]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_wait_q <= 1'b0;
      mode_read_q <= 1'b0;
      mode_acc_valid_q <= 1'b0;
      mode_data_valid_q <= 1'b0;
      mode_load_valid_q <= 1'b0;
    end else begin
      mode_wait_q <= edge_high_bank || (mode_wait_q && !mode_write_now);
      mode_read_q <= mode_read_issue;
      mode_acc_valid_q <= mode_read_issue;
      mode_data_valid_q <= mode_acc_valid_q && read_live;
      mode_load_valid_q <= mode_data_valid_q;
    end
  end

  // Arbitrate as for the banks
  assign mode_read_now = mode_read_q && read_live;
  assign mode_write_now = mode_wait_q && !mode_read_now;

  always_ff @(posedge clk) begin
    if (mode_read_issue) begin
      mode_address_q <= mode_read_column[7:0];
      mode_field_q <= mode_read_column[9:8];
      mode_acc_mb_q <= read_mb;
      mode_acc_half_q <= mode_read_half;
      mode_acc_column_q <= mode_read_column;
    end
    mode_data_field_q <= mode_field_q;
    mode_data_mb_q <= mode_acc_mb_q;
    mode_data_half_q <= mode_acc_half_q;
    mode_load_mb_q <= mode_data_mb_q;
    mode_load_half_q <= mode_data_half_q;
  end

  always_comb begin
    for (int lane = 0; lane < 6; lane++) begin
      mode_bit_mask[8 * lane +: 8] = {8{mode_mask_q[lane]}};
    end
  end

  sram_1p_256x48 u_mode_mem (
    .clk(clk),
    .chip_enable(mode_read_now || mode_write_now),
    .write_enable(mode_write_now),
    .read_enable(mode_read_now),
    .address(mode_read_now ? mode_address_q : mode_wcolumn_q[7:0]),
    .write_data({6{mode_din_q}}),
    .bit_mask(mode_bit_mask),
    .read_data(mode_dout)
  );

  always_comb begin
    case (mode_data_field_q)
      2'd0: mode_selected = mode_dout[15:0];
      2'd1: mode_selected = mode_dout[31:16];
      default: mode_selected = mode_dout[47:32];
    endcase
  end

  clock_gate u_gate_mode_rd (
    .clk(clk),
    .enable(mode_data_valid_q),
    .test_enable(scan_en),
    .gated_clk(mode_rd_clk)
  );

  always_ff @(posedge mode_rd_clk) begin
    mode_rd_q <= mode_selected;
  end

  // Context memory: two words after blocks 7 and 15, arbitrated as for the banks
  assign ctx_event_word = {ident_context_q[edge_mb], 1'b0, edge_block[3]};
  assign ctx_read_now = ctx_read_q && read_live;
  assign ctx_write_now = (ctx_count_q != 2'd0) && !ctx_read_now;
  assign ctx_count_left = ctx_count_q - 2'(ctx_write_now);

  // Swap in the second word once the first is written
  assign ctx_din_load = edge_high_ctx || (ctx_write_now && !ctx_wword_q[1]);

  clock_gate u_gate_ctx_din (
    .clk(clk),
    .enable(ctx_din_load),
    .test_enable(scan_en),
    .gated_clk(ctx_din_clk)
  );

  always_ff @(posedge ctx_din_clk) begin
    if (edge_high_ctx) begin
      ctx_din_q <= {edge_right, ctx_right_q[edge_mb]};
      if (edge_block[3]) begin
        ctx_second_q <= {8'h00, edge_mode, ctx_mode_q[edge_mb]};
      end else begin
        ctx_second_q <= {edge_mode, ctx_mode_q[edge_mb], corner_q[edge_mb]};
      end
    end else begin
      ctx_din_q <= {48'h0, ctx_second_q};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_count_q <= 2'd0;
      ctx_wword_q <= 6'd0;
      ctx_read_q <= 1'b0;
      ctx_acc_valid_q <= 1'b0;
      ctx_data_valid_q <= 1'b0;
      ctx_load_valid_q <= 1'b0;
    end else begin
      if (edge_high_ctx) begin
        ctx_count_q <= 2'd2;
        ctx_wword_q <= ctx_event_word;
      end else begin
        ctx_count_q <= ctx_count_left;
        if (ctx_write_now) begin
          ctx_wword_q[1] <= 1'b1;
        end
      end
      ctx_read_q <= ctx_read_issue;
      ctx_acc_valid_q <= ctx_read_issue;
      ctx_data_valid_q <= ctx_acc_valid_q && read_live;
      ctx_load_valid_q <= ctx_data_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (ctx_read_issue) begin
      ctx_acc_mb_q <= read_mb;
      ctx_acc_word_q <= ctx_read_word;
    end
    ctx_data_mb_q <= ctx_acc_mb_q;
    ctx_data_field_q <= ctx_acc_word_q[1:0];
    ctx_load_mb_q <= ctx_data_mb_q;
    ctx_load_field_q <= ctx_data_field_q;
  end

  sram_1p_64x64 u_ctx_mem (
    .clk(clk),
    .chip_enable(ctx_read_now || ctx_write_now),
    .write_enable(ctx_write_now),
    .read_enable(ctx_read_now),
    .address(ctx_read_now ? ctx_acc_word_q : ctx_wword_q),
    .write_data(ctx_din_q),
    .read_data(ctx_dout)
  );

  clock_gate u_gate_ctx_rd (
    .clk(clk),
    .enable(ctx_data_valid_q),
    .test_enable(scan_en),
    .gated_clk(ctx_rd_clk)
  );

  always_ff @(posedge ctx_rd_clk) begin
    ctx_rd_q <= ctx_dout;
  end

  // No word may be read while its write is staged
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (bank_read_now) begin
        assert (!(bank_wait_q && (bank_wword_q == bank_acc_word_q)))
          else $error("nbr_store: bank word %0d read while its write is pending", bank_acc_word_q);
        for (int m = 0; m < 2; m++) begin
          assert (!(bank_part_q[m] && ({ident_column_q[m], bank_part_high_q[m]} == bank_acc_word_q)))
            else $error("nbr_store: bank word %0d read while half of it is staged", bank_acc_word_q);
        end
      end
      if (mode_read_now) begin
        assert (!(mode_wait_q && (mode_wcolumn_q == mode_acc_column_q) && (mode_whalf_q == mode_acc_half_q)))
          else $error("nbr_store: mode field of column %0d read while its write is pending", mode_acc_column_q);
        for (int m = 0; m < 2; m++) begin
          assert (!(bank_part_q[m] && (ident_column_q[m] == mode_acc_column_q) && (bank_part_high_q[m] == mode_acc_half_q)))
            else $error("nbr_store: mode field of column %0d read while half of it is staged", mode_acc_column_q);
        end
      end
      if (ctx_read_now) begin
        assert (!((ctx_count_q != 2'd0) && (ctx_wword_q == ctx_acc_word_q)))
          else $error("nbr_store: context word %0d read while its write is pending", ctx_acc_word_q);
        assert (!((ctx_count_q == 2'd2) && ({ctx_wword_q[5:2], 1'b1, ctx_wword_q[0]} == ctx_acc_word_q)))
          else $error("nbr_store: context word %0d read while its write is pending", ctx_acc_word_q);
        for (int m = 0; m < 2; m++) begin
          assert (!(ctx_part_q[m] && (ident_context_q[m] == ctx_acc_word_q[5:2]) && (ctx_part_high_q[m] == ctx_acc_word_q[0])))
            else $error("nbr_store: context word %0d read while half of it is staged", ctx_acc_word_q);
        end
      end
      assert (!(edge_high_bank && bank_wait_q && !bank_write_now))
        else $error("nbr_store: bank write staged over a pending one");
      assert (!(edge_high_bank && mode_wait_q && !mode_write_now))
        else $error("nbr_store: mode write staged over a pending one");
      assert (!(edge_high_ctx && (ctx_count_left != 2'd0)))
        else $error("nbr_store: context write staged over a pending one");
    end
  end

  assign bank_load_valid = bank_load_valid_q;
  assign bank_load_mb = bank_load_mb_q;
  assign bank_load_field = bank_load_field_q;
  assign bank_load_data = bank_rd_q;
  assign ctx_load_valid = ctx_load_valid_q;
  assign ctx_load_mb = ctx_load_mb_q;
  assign ctx_load_field = ctx_load_field_q;
  assign ctx_load_data = ctx_rd_q;
  assign mode_load_valid = mode_load_valid_q;
  assign mode_load_mb = mode_load_mb_q;
  assign mode_load_field = mode_load_half_q;
  assign mode_load_data = mode_rd_q;

endmodule
