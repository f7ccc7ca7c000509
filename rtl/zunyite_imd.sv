// Zunyite-IMD top
module zunyite_imd #(
  parameter int MODE_LANES = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic        pix_in_valid,
  output logic        pix_in_ready,
  input  logic [31:0] pix_in_data,
  input  logic        pix_in_last,

  output logic        coef_out_valid,
  output logic [63:0] coef_out_data,
  output logic [3:0]  coef_out_mode,
  output logic        coef_out_coded,
  output logic [3:0]  coef_out_context,
  output logic [3:0]  coef_out_block,
  output logic [1:0]  coef_out_row,

  output logic        recon_out_valid,
  output logic [31:0] recon_out_data,
  output logic [3:0]  recon_out_context,
  output logic [3:0]  recon_out_block,
  output logic [1:0]  recon_out_row,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp
);

  // Resets
  logic core_rst_n;
  logic axi_sync_rst_n;
  logic cfg_rst_n;

  // Register file to core
  logic [15:0][9:0] cfg_base;
  logic [15:0][7:0] cfg_width;
  logic [15:0]      cfg_enable;
  logic             run;
  logic             framing_event;
  logic             config_event;
  logic             ingest_busy;
  logic             sched_busy;
  logic             mb_done;

  // Ingest to input buffer and scheduler
  logic        buf_write_enable;
  logic [7:0]  buf_write_address;
  logic [31:0] buf_write_data;
  logic        pair_waiting;
  logic        pair_may_close;
  logic [3:0]  next_a_context;
  logic [5:0]  next_a_qp;
  logic [3:0]  next_a_avail;
  logic [9:0]  next_a_column;
  logic        next_b_present;
  logic [3:0]  next_b_context;
  logic [5:0]  next_b_qp;
  logic [3:0]  next_b_avail;
  logic [9:0]  next_b_column;
  logic        next_half;
  logic        pair_taken;
  logic        window_reopen;

  // Scheduler to input buffer and neighbor store
  logic        buf_read_enable;
  logic [7:0]  buf_read_address;
  logic [1:0]  buf_read_row;
  logic        bank_read_issue;
  logic [10:0] bank_read_word;
  logic [1:0]  bank_read_field;
  logic        mode_read_issue;
  logic [9:0]  mode_read_column;
  logic        mode_read_half;
  logic        ctx_read_issue;
  logic [5:0]  ctx_read_word;
  logic        read_mb;
  logic        read_live;

  // Block path inputs
  logic         mb_setup_valid;
  logic         mb_setup_mb;
  logic [3:0]   mb_setup_context;
  logic [5:0]   mb_setup_qp;
  logic [3:0]   mb_setup_avail;
  logic         bank_load_valid;
  logic         bank_load_mb;
  logic [1:0]   bank_load_field;
  logic [63:0]  bank_load_data;
  logic         ctx_load_valid;
  logic         ctx_load_mb;
  logic [1:0]   ctx_load_field;
  logic [63:0]  ctx_load_data;
  logic         mode_load_valid;
  logic         mode_load_mb;
  logic         mode_load_field;
  logic [15:0]  mode_load_data;
  logic         blk_start;
  logic         blk_mb;
  logic [3:0]   blk_index;
  logic [9:0]   blk_column;
  logic [3:0]   blk_context;
  logic [127:0] blk_src;

  // Edge bus
  logic        edge_valid;
  logic        edge_mb;
  logic [3:0]  edge_block;
  logic [3:0]  edge_mode;
  logic [31:0] edge_bottom;
  logic [31:0] edge_right;

  // Scan chains are stitched by the flow
  assign scan_out = 8'h00;

  reset_sync u_rst_sync_core (
    .clk(clk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  reset_sync u_rst_sync_axi (
    .clk(axi_clk),
    .rst_in_n(axi_rst_n),
    .test_mode(test_mode),
    .rst_out_n(axi_sync_rst_n)
  );

  // The core's own view of the axi reset, for loading working copies
  reset_sync u_rst_sync_cfg (
    .clk(clk),
    .rst_in_n(axi_rst_n),
    .test_mode(test_mode),
    .rst_out_n(cfg_rst_n)
  );

  ingest u_ingest (
    .clk(clk),
    .rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .scan_en(scan_en),
    .run(run),
    .pix_in_valid(pix_in_valid),
    .pix_in_ready(pix_in_ready),
    .pix_in_data(pix_in_data),
    .pix_in_last(pix_in_last),
    .cfg_base(cfg_base),
    .cfg_width(cfg_width),
    .cfg_enable(cfg_enable),
    .buf_write_enable(buf_write_enable),
    .buf_write_address(buf_write_address),
    .buf_write_data(buf_write_data),
    .window_reopen(window_reopen),
    .pair_taken(pair_taken),
    .pair_waiting(pair_waiting),
    .pair_may_close(pair_may_close),
    .next_a_context(next_a_context),
    .next_a_qp(next_a_qp),
    .next_a_avail(next_a_avail),
    .next_a_column(next_a_column),
    .next_b_present(next_b_present),
    .next_b_context(next_b_context),
    .next_b_qp(next_b_qp),
    .next_b_avail(next_b_avail),
    .next_b_column(next_b_column),
    .next_half(next_half),
    .framing_event(framing_event),
    .config_event(config_event),
    .busy(ingest_busy)
  );

  inbuf u_inbuf (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .write_enable(buf_write_enable),
    .write_address(buf_write_address),
    .write_data(buf_write_data),
    .read_enable(buf_read_enable),
    .read_address(buf_read_address),
    .read_row(buf_read_row),
    .blk_src(blk_src)
  );

  sched #(
    .MODE_LANES(MODE_LANES)
  ) u_sched (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .pair_waiting(pair_waiting),
    .pair_may_close(pair_may_close),
    .next_a_context(next_a_context),
    .next_a_qp(next_a_qp),
    .next_a_avail(next_a_avail),
    .next_a_column(next_a_column),
    .next_b_present(next_b_present),
    .next_b_context(next_b_context),
    .next_b_qp(next_b_qp),
    .next_b_avail(next_b_avail),
    .next_b_column(next_b_column),
    .next_half(next_half),
    .pair_taken(pair_taken),
    .window_reopen(window_reopen),
    .busy(sched_busy),
    .buf_read_enable(buf_read_enable),
    .buf_read_address(buf_read_address),
    .buf_read_row(buf_read_row),
    .bank_read_issue(bank_read_issue),
    .bank_read_word(bank_read_word),
    .bank_read_field(bank_read_field),
    .mode_read_issue(mode_read_issue),
    .mode_read_column(mode_read_column),
    .mode_read_half(mode_read_half),
    .ctx_read_issue(ctx_read_issue),
    .ctx_read_word(ctx_read_word),
    .read_mb(read_mb),
    .read_live(read_live),
    .mb_setup_valid(mb_setup_valid),
    .mb_setup_mb(mb_setup_mb),
    .mb_setup_context(mb_setup_context),
    .mb_setup_qp(mb_setup_qp),
    .mb_setup_avail(mb_setup_avail),
    .blk_start(blk_start),
    .blk_mb(blk_mb),
    .blk_index(blk_index),
    .blk_column(blk_column),
    .blk_context(blk_context)
  );

  nbr_store u_nbr_store (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .bank_read_issue(bank_read_issue),
    .bank_read_word(bank_read_word),
    .bank_read_field(bank_read_field),
    .mode_read_issue(mode_read_issue),
    .mode_read_column(mode_read_column),
    .mode_read_half(mode_read_half),
    .ctx_read_issue(ctx_read_issue),
    .ctx_read_word(ctx_read_word),
    .read_mb(read_mb),
    .read_live(read_live),
    .blk_start(blk_start),
    .blk_mb(blk_mb),
    .blk_index(blk_index),
    .blk_column(blk_column),
    .blk_context(blk_context),
    .edge_valid(edge_valid),
    .edge_mb(edge_mb),
    .edge_block(edge_block),
    .edge_mode(edge_mode),
    .edge_bottom(edge_bottom),
    .edge_right(edge_right),
    .bank_load_valid(bank_load_valid),
    .bank_load_mb(bank_load_mb),
    .bank_load_field(bank_load_field),
    .bank_load_data(bank_load_data),
    .ctx_load_valid(ctx_load_valid),
    .ctx_load_mb(ctx_load_mb),
    .ctx_load_field(ctx_load_field),
    .ctx_load_data(ctx_load_data),
    .mode_load_valid(mode_load_valid),
    .mode_load_mb(mode_load_mb),
    .mode_load_field(mode_load_field),
    .mode_load_data(mode_load_data)
  );

  axi_regs u_axi_regs (
    .axi_clk(axi_clk),
    .axi_rst_n(axi_sync_rst_n),
    .clk(clk),
    .rst_n(core_rst_n),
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
    .s_axi_rresp(s_axi_rresp),
    .cfg_base(cfg_base),
    .cfg_width(cfg_width),
    .cfg_enable(cfg_enable),
    .run(run),
    .core_busy(ingest_busy || sched_busy),
    .framing_event(framing_event),
    .config_event(config_event),
    .mb_done(mb_done)
  );

  block_path #(
    .MODE_LANES(MODE_LANES)
  ) u_block_path (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .mb_setup_valid(mb_setup_valid),
    .mb_setup_mb(mb_setup_mb),
    .mb_setup_context(mb_setup_context),
    .mb_setup_qp(mb_setup_qp),
    .mb_setup_avail(mb_setup_avail),
    .bank_load_valid(bank_load_valid),
    .bank_load_mb(bank_load_mb),
    .bank_load_field(bank_load_field),
    .bank_load_data(bank_load_data),
    .ctx_load_valid(ctx_load_valid),
    .ctx_load_mb(ctx_load_mb),
    .ctx_load_field(ctx_load_field),
    .ctx_load_data(ctx_load_data),
    .mode_load_valid(mode_load_valid),
    .mode_load_mb(mode_load_mb),
    .mode_load_field(mode_load_field),
    .mode_load_data(mode_load_data),
    .blk_start(blk_start),
    .blk_mb(blk_mb),
    .blk_index(blk_index),
    .blk_src(blk_src),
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
    .edge_valid(edge_valid),
    .edge_mb(edge_mb),
    .edge_block(edge_block),
    .edge_mode(edge_mode),
    .edge_bottom(edge_bottom),
    .edge_right(edge_right)
  );

  // Count a macroblock when row 3 of its block 15 leaves
  assign mb_done = recon_out_valid && (recon_out_block == 4'd15) && (recon_out_row == 2'd3);

endmodule
