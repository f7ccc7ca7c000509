// Control unit test
`timescale 1ns/1ps
module ctl_unit_tb;

  parameter int LANES = 9;
  localparam int SLOT = (LANES >= 9) ? 8 : 12;
  localparam int WINDOW = (SLOT == 8) ? 122 : 250;
  localparam int PAIR_CYCLES = 32 * SLOT;
  localparam int WRITE_DELAY = (SLOT == 8) ? 14 : 18;
  localparam int MAX_BEATS = 4096;
  localparam int MAX_MBS = 48;
  localparam int MAX_PAIRS = 32;

  // Ports
  logic        clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        axi_rst_n = 1'b0;
  logic        pix_in_valid = 1'b0;
  logic        pix_in_ready;
  logic [31:0] pix_in_data = '0;
  logic        pix_in_last = 1'b0;
  logic        coef_out_valid;
  logic [63:0] coef_out_data;
  logic [3:0]  coef_out_mode;
  logic        coef_out_coded;
  logic [3:0]  coef_out_context;
  logic [3:0]  coef_out_block;
  logic [1:0]  coef_out_row;
  logic        recon_out_valid;
  logic [31:0] recon_out_data;
  logic [3:0]  recon_out_context;
  logic [3:0]  recon_out_block;
  logic [1:0]  recon_out_row;
  logic [7:0]  scan_out;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [11:0] awaddr = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        bvalid;
  logic        bready = 1'b0;
  logic [1:0]  bresp;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [11:0] araddr = '0;
  logic        rvalid;
  logic        rready = 1'b0;
  logic [31:0] rdata;
  logic [1:0]  rresp;

  zunyite_imd #(.MODE_LANES(LANES)) dut (
    .clk(clk), .rst_n(rst_n), .axi_clk(axi_clk), .axi_rst_n(axi_rst_n),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(8'h00), .scan_out(scan_out),
    .pix_in_valid(pix_in_valid), .pix_in_ready(pix_in_ready), .pix_in_data(pix_in_data), .pix_in_last(pix_in_last),
    .coef_out_valid(coef_out_valid), .coef_out_data(coef_out_data), .coef_out_mode(coef_out_mode),
    .coef_out_coded(coef_out_coded), .coef_out_context(coef_out_context), .coef_out_block(coef_out_block),
    .coef_out_row(coef_out_row),
    .recon_out_valid(recon_out_valid), .recon_out_data(recon_out_data), .recon_out_context(recon_out_context),
    .recon_out_block(recon_out_block), .recon_out_row(recon_out_row),
    .s_axi_awvalid(awvalid), .s_axi_awready(awready), .s_axi_awaddr(awaddr),
    .s_axi_wvalid(wvalid), .s_axi_wready(wready), .s_axi_wdata(wdata), .s_axi_wstrb(wstrb),
    .s_axi_bvalid(bvalid), .s_axi_bready(bready), .s_axi_bresp(bresp),
    .s_axi_arvalid(arvalid), .s_axi_arready(arready), .s_axi_araddr(araddr),
    .s_axi_rvalid(rvalid), .s_axi_rready(rready), .s_axi_rdata(rdata), .s_axi_rresp(rresp)
  );

  // Clocks, axi_clk rising with every second clk edge in the same step
  int cyc = 0;
  initial begin
    forever begin
      #3.75;
      clk = 1'b1;
      axi_clk = !axi_clk;
      #3.75;
      clk = 1'b0;
    end
  end

  always @(posedge clk) cyc <= cyc + 1;

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("FAIL cycle %0d: %s", cyc, message);
  endfunction

  // Stimulus
  logic [31:0] beat_data [MAX_BEATS];
  logic        beat_last [MAX_BEATS];
  int          beat_gap [MAX_BEATS];
  int          accept_cycle [MAX_BEATS];
  int          beat_count = 0;
  logic [31:0] mb_desc [MAX_MBS];
  logic [31:0] mb_pix [MAX_MBS][64];
  int          mb_column [MAX_MBS];
  int          mb_first_beat [MAX_MBS];
  int          mb_last_beat [MAX_MBS];
  int          exp_a [MAX_PAIRS];
  int          exp_b [MAX_PAIRS];
  int          exp_close [MAX_PAIRS];
  int          pair_total = 0;
  int          base_of [16];

  function automatic logic [31:0] descriptor(input int context_id, input int mb_x, input int mb_y, input int qp,
                                             input logic left, input logic top, input logic topright, input logic topleft,
                                             input logic single, input logic first);
    return {first, single, topleft, topright, top, left, 6'(qp), 8'(mb_y), 8'(mb_x), 4'(context_id)};
  endfunction

  function automatic void push_beat(input logic [31:0] data, input logic last);
    beat_data[beat_count] = data;
    beat_last[beat_count] = last;
    beat_gap[beat_count] = 0;
    accept_cycle[beat_count] = -1;
    beat_count++;
  endfunction

  // A well-formed macroblock with random pixels
  function automatic void push_mb(input int id, input logic [31:0] desc);
    mb_desc[id] = desc;
    mb_column[id] = base_of[desc[3:0]] + int'(desc[11:4]);
    mb_first_beat[id] = beat_count;
    push_beat(desc, 1'b0);
    for (int i = 0; i < 64; i++) begin
      mb_pix[id][i] = $urandom;
      push_beat(mb_pix[id][i], i == 63);
    end
    mb_last_beat[id] = beat_count - 1;
  endfunction

  function automatic void expect_pair(input int a, input int b, input int close_beat);
    exp_a[pair_total] = a;
    exp_b[pair_total] = b;
    exp_close[pair_total] = close_beat;
    pair_total++;
  endfunction

  // Beat source, always valid while beats remain
  int beat_ptr = 0;

  always @(posedge clk) begin
    if (pix_in_valid && pix_in_ready) begin
      accept_cycle[beat_ptr] = cyc;
      beat_ptr = beat_ptr + 1;
    end
  end

  logic feed = 1'b0;
  int idle = 0;

  always @(negedge clk) begin
    if (feed && beat_ptr < beat_count && idle < beat_gap[beat_ptr]) begin
      idle <= idle + 1;
      pix_in_valid <= 1'b0;
    end else if (feed && beat_ptr < beat_count) begin
      idle <= 0;
      pix_in_valid <= 1'b1;
      pix_in_data <= beat_data[beat_ptr];
      pix_in_last <= beat_last[beat_ptr];
    end else begin
      pix_in_valid <= 1'b0;
    end
  end

  // Reference of the neighbor memories, with known-bit masks
  logic [63:0] bank_value [int];
  logic [63:0] bank_known [int];
  logic [63:0] ctx_value [int];
  logic [63:0] ctx_known [int];
  logic [15:0] mode_value [int];
  logic [15:0] mode_known [int];
  logic [31:0] edge_bottom_of [MAX_MBS][16];
  logic [31:0] edge_right_of [MAX_MBS][16];
  logic [3:0]  edge_mode_of [MAX_MBS][16];
  logic [7:0]  corner_of [MAX_MBS];
  logic        corner_known [MAX_MBS];

  function automatic void put_bank(input int word, input logic [63:0] value);
    bank_value[word] = value;
    bank_known[word] = '1;
  endfunction

  function automatic void put_ctx(input int word, input logic [63:0] value, input logic [63:0] known);
    ctx_value[word] = value;
    ctx_known[word] = known;
  endfunction

  function automatic void put_modes(input int column, input logic [7:0] value, input logic high);
    if (!mode_value.exists(column)) begin
      mode_value[column] = '0;
      mode_known[column] = '0;
    end
    if (high) begin
      mode_value[column][15:8] = value;
      mode_known[column][15:8] = '1;
    end else begin
      mode_value[column][7:0] = value;
      mode_known[column][7:0] = '1;
    end
  endfunction

  function automatic void compare(input string what, input logic [63:0] got, input logic [63:0] want, input logic [63:0] known);
    if (((got ^ want) & known) != 0)
      fail($sformatf("%s: got %h, expected %h (known bits %h)", what, got, want, known));
  endfunction

  // Apply the write-back of a finished block to the reference
  function automatic void write_back(input int id, input int block);
    int g;
    int c;
    g = mb_column[id];
    c = int'(mb_desc[id][3:0]);
    case (block)
      7: begin
        put_ctx(4 * c, {edge_right_of[id][7], edge_right_of[id][5]}, '1);
        put_ctx(4 * c + 2, {48'h0, edge_mode_of[id][7], edge_mode_of[id][5], corner_of[id]},
                {48'hFFFF_FFFF_FFFF, 8'hFF, corner_known[id] ? 8'hFF : 8'h00});
      end
      11: begin
        put_bank(2 * g, {edge_bottom_of[id][11], edge_bottom_of[id][10]});
        put_modes(g, {edge_mode_of[id][11], edge_mode_of[id][10]}, 1'b0);
      end
      15: begin
        put_bank(2 * g + 1, {edge_bottom_of[id][15], edge_bottom_of[id][14]});
        put_modes(g, {edge_mode_of[id][15], edge_mode_of[id][14]}, 1'b1);
        put_ctx(4 * c + 1, {edge_right_of[id][15], edge_right_of[id][13]}, '1);
        put_ctx(4 * c + 3, {56'h0, edge_mode_of[id][15], edge_mode_of[id][13]}, '1);
      end
      default: begin
      end
    endcase
  endfunction

  // Loads seen at the block path, kept by cycle
  typedef struct {
    int          cycle;
    logic        valid;
    logic        mb;
    logic [1:0]  field;
    logic [63:0] data;
  } load_t;

  load_t bank_seen [64];
  load_t ctx_seen [64];
  load_t mode_seen [64];
  int loads_seen = 0;
  int loads_expected = 0;

  always @(posedge clk) begin
    bank_seen[cyc % 64] = '{cyc, dut.bank_load_valid, dut.bank_load_mb, dut.bank_load_field, dut.bank_load_data};
    ctx_seen[cyc % 64] = '{cyc, dut.ctx_load_valid, dut.ctx_load_mb, dut.ctx_load_field, dut.ctx_load_data};
    mode_seen[cyc % 64] = '{cyc, dut.mode_load_valid, dut.mode_load_mb, {1'b0, dut.mode_load_field}, {48'h0, dut.mode_load_data}};
    loads_seen = loads_seen + int'(dut.bank_load_valid) + int'(dut.ctx_load_valid) + int'(dut.mode_load_valid);
  end

  function automatic void expect_load(input string kind, input load_t seen, input int at, input logic mb, input int field,
                                      input logic [63:0] want, input logic [63:0] known);
    loads_expected++;
    if (seen.cycle != at || !seen.valid || seen.mb != mb || int'(seen.field) != field)
      fail($sformatf("%s load for cycle %0d: valid %0d mb %0d field %0d, expected mb %0d field %0d",
                     kind, at, seen.valid, seen.mb, seen.field, mb, field));
    else
      compare($sformatf("%s load field %0d in cycle %0d", kind, field, at), seen.data, want, known);
  endfunction

  // Check the loads that prepared a block starting in cycle t
  function automatic void check_loads(input int t, input int id, input logic mb, input int index);
    int g;
    int c;
    logic [63:0] value;
    logic [63:0] known;
    g = mb_column[id];
    c = int'(mb_desc[id][3:0]);
    case (index)
      0: begin
        value = bank_value.exists(2 * g) ? bank_value[2 * g] : '0;
        known = bank_known.exists(2 * g) ? bank_known[2 * g] : '0;
        expect_load("bank", bank_seen[(t - 2) % 64], t - 2, mb, 0, value, known);
        // The block path takes only modes 10 and 11 from this load
        value = mode_value.exists(g) ? {48'h0, mode_value[g]} : '0;
        known = mode_known.exists(g) ? {56'h0, mode_known[g][7:0]} : '0;
        expect_load("mode", mode_seen[(t - 2) % 64], t - 2, mb, 0, value, known);
        value = ctx_value.exists(4 * c) ? ctx_value[4 * c] : '0;
        known = ctx_known.exists(4 * c) ? ctx_known[4 * c] : '0;
        expect_load("context", ctx_seen[(t - 2) % 64], t - 2, mb, 0, value, known);
        value = ctx_value.exists(4 * c + 2) ? ctx_value[4 * c + 2] : '0;
        known = ctx_known.exists(4 * c + 2) ? ctx_known[4 * c + 2] : '0;
        expect_load("context", ctx_seen[(t - 1) % 64], t - 1, mb, 2, value, known);
      end
      1: begin
        value = bank_value.exists(2 * g + 1) ? bank_value[2 * g + 1] : '0;
        known = bank_known.exists(2 * g + 1) ? bank_known[2 * g + 1] : '0;
        expect_load("bank", bank_seen[(t - 2) % 64], t - 2, mb, 1, value, known);
        corner_of[id] = bank_seen[(t - 2) % 64].data[63:56];
        corner_known[id] = known[63];
      end
      4: begin
        value = mode_value.exists(g) ? {48'h0, mode_value[g]} : '0;
        known = mode_known.exists(g) ? {48'h0, mode_known[g][15:8], 8'h00} : '0;
        expect_load("mode", mode_seen[(t - 2) % 64], t - 2, mb, 1, value, known);
      end
      5: begin
        value = bank_value.exists(2 * g + 2) ? bank_value[2 * g + 2] : '0;
        known = bank_known.exists(2 * g + 2) ? bank_known[2 * g + 2] : '0;
        expect_load("bank", bank_seen[(t - 2) % 64], t - 2, mb, 2, value, known);
      end
      8: begin
        value = ctx_value.exists(4 * c + 1) ? ctx_value[4 * c + 1] : '0;
        known = ctx_known.exists(4 * c + 1) ? ctx_known[4 * c + 1] : '0;
        expect_load("context", ctx_seen[(t - 2) % 64], t - 2, mb, 1, value, known);
        value = ctx_value.exists(4 * c + 3) ? ctx_value[4 * c + 3] : '0;
        known = ctx_known.exists(4 * c + 3) ? ctx_known[4 * c + 3] : '0;
        expect_load("context", ctx_seen[(t - 1) % 64], t - 1, mb, 3, value, known);
      end
      default: begin
      end
    endcase
  endfunction

  // Block starts: pair order, start cycles, slots and source pixels
  int pair_ptr = 0;
  int pair_start [MAX_PAIRS];
  int next_slot = 32;
  int blocks_started = 0;
  int edge_queue_id [$];
  int edge_queue_block [$];
  int edge_queue_start [$];

  function automatic logic [127:0] source_of(input int id, input int index);
    int bx;
    int by;
    logic [127:0] value;
    bx = (index & 1) + 2 * ((index >> 2) & 1);
    by = ((index >> 1) & 1) + 2 * ((index >> 3) & 1);
    for (int r = 0; r < 4; r++)
      value[32 * r +: 32] = mb_pix[id][4 * (4 * by + r) + bx];
    return value;
  endfunction

  always @(posedge clk) begin
    int id;
    int slot;
    int expected;
    if (dut.blk_start) begin
      blocks_started++;
      if (next_slot >= 32) begin
        if (dut.blk_mb !== 1'b0 || dut.blk_index !== 4'd0) begin
          fail($sformatf("pair starts with mb %0d block %0d", dut.blk_mb, dut.blk_index));
        end
        if (pair_ptr >= pair_total) begin
          fail("a pair starts that was not expected");
        end else begin
          expected = accept_cycle[exp_close[pair_ptr]] + 5;
          if (pair_ptr > 0 && expected < pair_start[pair_ptr - 1] + PAIR_CYCLES)
            expected = pair_start[pair_ptr - 1] + PAIR_CYCLES;
          if (cyc != expected)
            fail($sformatf("pair %0d starts in cycle %0d, expected %0d", pair_ptr, cyc, expected));
          else
            $display("pair %0d: A %0d B %0d starts in cycle %0d", pair_ptr, exp_a[pair_ptr], exp_b[pair_ptr], cyc);
          pair_start[pair_ptr] = cyc;
          pair_ptr++;
          next_slot = 0;
        end
      end
      if (pair_ptr > 0) begin
        while (next_slot < 32 && next_slot % 2 == 1 && exp_b[pair_ptr - 1] < 0)
          next_slot++;
        slot = next_slot;
        id = (slot % 2 == 0) ? exp_a[pair_ptr - 1] : exp_b[pair_ptr - 1];
        if (cyc != pair_start[pair_ptr - 1] + SLOT * slot)
          fail($sformatf("slot %0d of pair %0d starts in cycle %0d, expected %0d", slot, pair_ptr - 1, cyc, pair_start[pair_ptr - 1] + SLOT * slot));
        if (dut.blk_mb != 1'(slot % 2) || int'(dut.blk_index) != slot / 2)
          fail($sformatf("slot %0d: mb %0d block %0d", slot, dut.blk_mb, dut.blk_index));
        if (dut.blk_src !== source_of(id, slot / 2))
          fail($sformatf("slot %0d of pair %0d: source %h, expected %h", slot, pair_ptr - 1, dut.blk_src, source_of(id, slot / 2)));
        check_loads(cyc, id, 1'(slot % 2), slot / 2);
        edge_queue_id.push_back(id);
        edge_queue_block.push_back(slot / 2);
        edge_queue_start.push_back(cyc);
        next_slot++;
        while (next_slot < 32 && next_slot % 2 == 1 && exp_b[pair_ptr - 1] < 0)
          next_slot++;
      end
    end
  end

  // Edge bus: record the block's edges and apply its write-back
  int bank_writes = 0;
  int ctx_writes = 0;
  int mode_writes = 0;
  int bank_event_cycle [$];
  int ctx_event_cycle [$];
  int bank_late = 0;
  int ctx_late = 0;
  int late_most = 0;

  always @(posedge clk) begin
    int id;
    int block;
    if (dut.edge_valid) begin
      if (edge_queue_id.size() == 0) begin
        fail("edge bus without a block");
      end else begin
        id = edge_queue_id.pop_front();
        block = edge_queue_block.pop_front();
        void'(edge_queue_start.pop_front());
        if (int'(dut.edge_block) != block)
          fail($sformatf("edge of block %0d, expected %0d", dut.edge_block, block));
        edge_bottom_of[id][block] = dut.edge_bottom;
        edge_right_of[id][block] = dut.edge_right;
        edge_mode_of[id][block] = dut.edge_mode;
        write_back(id, block);
      end
    end
    // Writes go in the cycle after the edge bus (context words in the two cycles after), unless a read holds the memory
    if (dut.edge_valid && (dut.edge_block == 4'd11 || dut.edge_block == 4'd15))
      bank_event_cycle.push_back(cyc);
    if (dut.edge_valid && (dut.edge_block == 4'd7 || dut.edge_block == 4'd15)) begin
      ctx_event_cycle.push_back(cyc);
      ctx_event_cycle.push_back(cyc + 1);
    end
    if (dut.u_nbr_store.bank_write_now && bank_event_cycle.size() > 0) begin
      int late;
      late = cyc - bank_event_cycle.pop_front() - 1;
      if (late > 0)
        bank_late++;
      if (late > late_most)
        late_most = late;
    end
    if (dut.u_nbr_store.ctx_write_now && ctx_event_cycle.size() > 0) begin
      int late;
      late = cyc - ctx_event_cycle.pop_front() - 1;
      if (late > 0)
        ctx_late++;
      if (late > late_most)
        late_most = late;
    end
    bank_writes = bank_writes + int'(dut.u_nbr_store.bank_write_now);
    ctx_writes = ctx_writes + int'(dut.u_nbr_store.ctx_write_now);
    mode_writes = mode_writes + int'(dut.u_nbr_store.mode_write_now);
  end

  // Window: the beat after each closing beat is taken when the window opens
  task automatic check_windows;
    int first;
    for (int p = 1; p < pair_ptr; p++) begin
      first = exp_close[p - 1] + 1;
      if (beat_gap[first] == 0 && accept_cycle[first] != pair_start[p - 1] + WINDOW)
        fail($sformatf("window after pair %0d: beat %0d taken in cycle %0d, expected %0d",
                       p - 1, first, accept_cycle[first], pair_start[p - 1] + WINDOW));
    end
  endtask

  // AXI4-Lite
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, input logic [1:0] response);
    @(negedge clk);
    awaddr = address;
    wdata = data;
    wstrb = strobe;
    awvalid = 1'b1;
    wvalid = 1'b1;
    bready = 1'b1;
    forever begin
      @(posedge axi_clk);
      #1;
      if (awready && wready)
        break;
    end
    @(posedge axi_clk);
    #1;
    awvalid = 1'b0;
    wvalid = 1'b0;
    if (bvalid)
      fail($sformatf("write %h: response one edge after the handshake", address));
    @(posedge axi_clk);
    #1;
    if (!bvalid)
      fail($sformatf("write %h: no response", address));
    else if (bresp != response)
      fail($sformatf("write %h: response %0d, expected %0d", address, bresp, response));
    @(posedge axi_clk);
    #1;
    bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    @(negedge clk);
    araddr = address;
    arvalid = 1'b1;
    rready = 1'b1;
    forever begin
      @(posedge axi_clk);
      #1;
      if (arready)
        break;
    end
    @(posedge axi_clk);
    #1;
    arvalid = 1'b0;
    data = rdata;
    response = rresp;
    if (!rvalid)
      fail($sformatf("read %h: no data", address));
    @(posedge axi_clk);
    #1;
    rready = 1'b0;
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input logic [1:0] response);
    logic [31:0] data;
    logic [1:0] got;
    axi_read(address, data, got);
    if (data !== expected || got !== response)
      fail($sformatf("read %h: %h response %0d, expected %h response %0d", address, data, got, expected, response));
    else
      $display("read %h: %h response %0d", address, data, got);
  endtask

  // No AXI ready while the core's reset is seen
  always @(posedge axi_clk) begin
    if ((awready || wready || arready) && dut.u_axi_regs.core_reset_seen_q)
      fail("AXI ready while the core's reset is seen");
  end

  // Drop the core's reset pin at time from_now and hold it for six cycles. The synchronized
  // reset must follow two clk edges after each change of the pin.
  task automatic pulse_core_reset(input realtime from_now);
    #(from_now);
    rst_n = 1'b0;
    @(posedge clk);
    #1;
    if (!dut.core_rst_n)
      fail("core reset asserted one edge after its pin");
    @(posedge clk);
    #1;
    if (dut.core_rst_n)
      fail("core reset not asserted two edges after its pin");
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    #1;
    if (dut.core_rst_n)
      fail("core reset released one edge after its pin");
    @(posedge clk);
    #1;
    if (!dut.core_rst_n)
      fail("core reset not released two edges after its pin");
  endtask

  // Start a write or read so that its ready rises at axi edge E, and drop the core's reset pin
  // just after clk edge E + 7.5 ns x shift, then check the response
  task automatic transfer_with_core_reset(input logic write, input int shift, input logic [1:0] response,
                                          input logic [31:0] data);
    realtime base;
    realtime handshake;
    @(posedge axi_clk);
    @(posedge axi_clk);
    @(negedge clk);
    base = $realtime;
    fork
      pulse_core_reset(30.0 + 7.5 * shift);
      begin
        #15.0;
        if (write) begin
          awaddr = 12'h004;
          wdata = 32'h1;
          wstrb = 4'h1;
          awvalid = 1'b1;
          wvalid = 1'b1;
          bready = 1'b1;
        end else begin
          araddr = 12'h000;
          arvalid = 1'b1;
          rready = 1'b1;
        end
        forever begin
          @(posedge axi_clk);
          #1;
          if (write ? awready : arready)
            break;
        end
        handshake = $realtime - 1.0;
        @(posedge axi_clk);
        #1;
        awvalid = 1'b0;
        wvalid = 1'b0;
        arvalid = 1'b0;
        if (write) begin
          if (bvalid)
            fail("write response one edge after the handshake");
          @(posedge axi_clk);
          #1;
          if (!bvalid || bresp !== response)
            fail($sformatf("write with core reset at clk edge %0d: bvalid %0d response %0d, expected %0d",
                           shift, bvalid, bresp, response));
        end else begin
          if (!rvalid || rresp !== response || rdata !== data)
            fail($sformatf("read with core reset at clk edge %0d: rvalid %0d response %0d data %h, expected %0d %h",
                           shift, rvalid, rresp, rdata, response, data));
        end
        @(posedge axi_clk);
        #1;
        bready = 1'b0;
        rready = 1'b0;
      end
    join
    $display("%s with core reset at clk edge %0d: taken %0d axi cycles from E, response %0d",
             write ? "write" : "read", shift, int'((handshake - base - 26.25) / 15.0), write ? bresp : rresp);
    if (shift >= -2 && handshake != base + 26.25)
      fail($sformatf("transfer not taken at E (clk edge %0d)", shift));
    if (shift < -2 && handshake <= base + 26.25)
      fail($sformatf("transfer taken while the core reset was seen (clk edge %0d)", shift));
    repeat (8) @(posedge clk);
  endtask

  // Scenario
  int gap_of [8] = '{0, 1, 2, 3, 9, 10, 11, 5};

  task automatic build_case;
    base_of[0] = 0;
    base_of[1] = 100;
    base_of[2] = 700;
    base_of[3] = 300;
    base_of[4] = 760;
    base_of[5] = 400;
    base_of[6] = 402;
    base_of[7] = 500;
    base_of[8] = 767;
    for (int c = 9; c < 16; c++)
      base_of[c] = 0;

    // Two contexts side by side, then a second row
    push_mb(0, descriptor(0, 0, 0, 26, 0, 0, 0, 0, 0, 1));
    push_mb(1, descriptor(1, 0, 0, 30, 0, 0, 0, 0, 0, 1));
    expect_pair(0, 1, mb_last_beat[1]);
    push_mb(2, descriptor(0, 1, 0, 26, 1, 0, 0, 0, 0, 0));
    push_mb(3, descriptor(1, 1, 0, 30, 1, 0, 0, 0, 0, 0));
    expect_pair(2, 3, mb_last_beat[3]);

    // A candidate in A's context closes the window on its descriptor, neighbor or not
    push_mb(4, descriptor(0, 2, 0, 26, 1, 0, 0, 0, 0, 0));
    push_mb(5, descriptor(0, 0, 1, 26, 0, 1, 1, 0, 0, 0));
    expect_pair(4, -1, mb_first_beat[5]);
    push_mb(6, descriptor(0, 1, 1, 26, 1, 1, 1, 1, 0, 0));
    expect_pair(5, -1, mb_first_beat[6]);
    push_mb(7, descriptor(0, 2, 1, 26, 1, 1, 0, 1, 0, 0));
    expect_pair(6, -1, mb_first_beat[7]);
    push_mb(8, descriptor(2, 5, 0, 20, 0, 0, 0, 0, 1, 1));
    expect_pair(7, 8, mb_last_beat[8]);
    push_mb(9, descriptor(2, 6, 0, 20, 1, 0, 0, 0, 1, 0));
    expect_pair(9, -1, mb_last_beat[9]);

    // Framing errors: last on the descriptor, early, and missing
    push_beat(descriptor(0, 0, 0, 10, 0, 0, 0, 0, 0, 0), 1'b1);
    push_beat(descriptor(0, 0, 0, 10, 0, 0, 0, 0, 0, 0), 1'b0);
    for (int i = 0; i < 11; i++)
      push_beat(32'h1111_0000 + i, i == 10);
    push_beat(descriptor(0, 0, 0, 10, 0, 0, 0, 0, 0, 0), 1'b0);
    for (int i = 0; i < 69; i++)
      push_beat(32'h2222_0000 + i, i == 68);

    // Descriptor errors as A candidates
    push_mb(10, descriptor(3, 0, 0, 20, 0, 0, 0, 0, 0, 1));
    push_mb(12, descriptor(4, 0, 0, 20, 0, 0, 0, 0, 0, 1));
    push_mb(13, descriptor(2, 67, 0, 20, 0, 0, 1, 0, 0, 0));

    // A, a dropped B candidate, then a candidate in A's context that closes the pair even
    // though its descriptor is bad, and is dropped after its beats
    push_mb(14, descriptor(2, 7, 0, 20, 1, 0, 0, 0, 0, 0));
    push_mb(11, descriptor(0, 0, 2, 60, 0, 1, 0, 0, 0, 0));
    push_mb(17, descriptor(2, 8, 0, 55, 1, 0, 0, 0, 0, 0));
    expect_pair(14, -1, mb_first_beat[17]);
    push_mb(15, descriptor(0, 0, 2, 26, 0, 1, 0, 0, 0, 0));
    push_mb(16, descriptor(1, 2, 0, 40, 1, 0, 0, 0, 1, 0));
    expect_pair(15, 16, mb_last_beat[16]);

    // Pairs a few cycles apart, so that trailing writes meet the next pair's reads
    for (int k = 0; k < 8; k++) begin
      int x;
      int y;
      x = k % 2;
      y = k / 2;
      push_mb(18 + 2 * k, descriptor(5, x, y, 22, x == 1, y > 0, y > 0 && x == 0, y > 0 && x == 1, 0, k == 0));
      push_mb(19 + 2 * k, descriptor(6, x, y, 33, x == 1, y > 0, y > 0 && x == 0, y > 0 && x == 1, 0, k == 0));
      beat_gap[mb_last_beat[19 + 2 * k]] = gap_of[k];
      expect_pair(18 + 2 * k, 19 + 2 * k, mb_last_beat[19 + 2 * k]);
    end

    // Frames one macroblock wide, where the macroblock above was B of the previous pair
    for (int k = 0; k < 4; k++) begin
      int upper;
      int lower;
      upper = (k % 2 == 0) ? 7 : 8;
      lower = (k % 2 == 0) ? 8 : 7;
      push_mb(34 + 2 * k, descriptor(upper, 0, k, 28, 0, k > 0, 0, 0, 0, k == 0));
      push_mb(35 + 2 * k, descriptor(lower, 0, k, 36, 0, k > 0, 0, 0, 0, k == 0));
      beat_gap[mb_last_beat[35 + 2 * k]] = (k == 2) ? 2 : k;
      expect_pair(34 + 2 * k, 35 + 2 * k, mb_last_beat[35 + 2 * k]);
    end

    // Single macroblocks that arrive after the scheduler has gone idle
    push_mb(42, descriptor(7, 0, 4, 28, 0, 1, 0, 0, 1, 0));
    beat_gap[mb_first_beat[42]] = 400;
    expect_pair(42, -1, mb_last_beat[42]);
    push_mb(43, descriptor(8, 0, 4, 36, 0, 1, 0, 0, 1, 0));
    beat_gap[mb_first_beat[43]] = 300;
    expect_pair(43, -1, mb_last_beat[43]);
    push_mb(44, descriptor(7, 0, 5, 28, 0, 1, 0, 0, 0, 0));
    beat_gap[mb_first_beat[44]] = 300;
    push_mb(45, descriptor(7, 0, 6, 28, 0, 1, 0, 0, 1, 0));
    expect_pair(44, -1, mb_first_beat[45]);
    expect_pair(45, -1, mb_last_beat[45]);
  endtask

  initial begin
    logic [31:0] data;
    logic [1:0] response;
    $display("control unit test, %0d lanes, %0d-cycle slots", LANES, SLOT);
    build_case();

    // Release both resets
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (8) @(posedge clk);

    // Register file
    read_expect(12'h000, 32'h5A49_4D44, 2'b00);
    read_expect(12'h018, 32'h0, 2'b10);
    axi_write(12'h000, 32'h1234_5678, 4'hF, 2'b10);
    axi_write(12'h200, 32'h1234_5678, 4'hF, 2'b10);
    axi_write(12'h100, 32'h8003_0000 | base_of[0], 4'hF, 2'b00);
    axi_write(12'h104, 32'h8003_0000 | base_of[1], 4'hF, 2'b00);
    axi_write(12'h108, 32'h8044_0000 | base_of[2], 4'hF, 2'b00);
    axi_write(12'h10C, 32'h0004_0000 | base_of[3], 4'hF, 2'b00);
    axi_write(12'h114, 32'h8002_0000 | base_of[5], 4'hF, 2'b00);
    axi_write(12'h118, 32'h8002_0000 | base_of[6], 4'hF, 2'b00);
    axi_write(12'h11C, 32'h8001_0000 | base_of[7], 4'hF, 2'b00);
    axi_write(12'h120, 32'h8001_0000 | base_of[8], 4'hF, 2'b00);
    axi_write(12'h110, 32'hFFFF_FFFF, 4'hF, 2'b00);
    axi_write(12'h110, 32'h000A_0000 | base_of[4], 4'h7, 2'b00);
    read_expect(12'h110, 32'h800A_0000 | base_of[4], 2'b00);
    read_expect(12'h108, 32'h8044_0000 | base_of[2], 2'b00);
    read_expect(12'h004, 32'h0, 2'b00);
    if (pix_in_ready)
      fail("pix_in_ready before run");

    // Run and feed every beat back to back
    axi_write(12'h004, 32'h1, 4'h1, 2'b00);
    read_expect(12'h004, 32'h1, 2'b00);
    feed = 1'b1;
    fork
      begin
        wait (beat_ptr == beat_count);
      end
      begin
        repeat (40000) @(posedge clk);
        fail("beats not all taken");
      end
    join_any
    disable fork;
    wait (pair_ptr == pair_total);
    repeat (PAIR_CYCLES + 60) @(posedge clk);
    if (pair_ptr != pair_total)
      fail($sformatf("%0d pairs started, expected %0d", pair_ptr, pair_total));
    check_windows();

    // Counters and sticky bits, then clear
    read_expect(12'h00C, 32'd41, 2'b00);
    read_expect(12'h010, 32'd3, 2'b00);
    read_expect(12'h014, 32'd5, 2'b00);
    read_expect(12'h008, 32'h6, 2'b00);
    axi_write(12'h004, 32'h3, 4'h1, 2'b00);
    read_expect(12'h00C, 32'd0, 2'b00);
    read_expect(12'h010, 32'd0, 2'b00);
    read_expect(12'h008, 32'h0, 2'b00);
    read_expect(12'h004, 32'h1, 2'b00);
    axi_write(12'h004, 32'h0, 4'h1, 2'b00);
    repeat (4) @(posedge clk);
    if (pix_in_ready)
      fail("pix_in_ready after stop");

    // Transfers caught by a core reset, from before E to after E + 2
    $display("AXI transfers around a core reset");
    for (int shift = -4; shift <= 3; shift++)
      transfer_with_core_reset(1'b1, shift, (shift >= -2 && shift <= 1) ? 2'b10 : 2'b00, 32'h0);
    for (int shift = -4; shift <= 1; shift++)
      transfer_with_core_reset(1'b0, shift, (shift == -2 || shift == -1) ? 2'b10 : 2'b00,
                               (shift == -2 || shift == -1) ? 32'h0 : 32'h5A49_4D44);
    read_expect(12'h004, 32'h0, 2'b00);
    if (pix_in_ready)
      fail("pix_in_ready after a core reset");

    // Axi reset: two axi edges to the register file, and the core's copy no later
    $display("axi reset");
    @(negedge clk);
    axi_rst_n = 1'b0;
    begin
      int axi_edges;
      int cfg_edges;
      axi_edges = 0;
      cfg_edges = -1;
      while (dut.axi_sync_rst_n) begin
        @(posedge clk);
        #1;
        if (axi_clk)
          axi_edges++;
        if (!dut.cfg_rst_n && cfg_edges < 0)
          cfg_edges = axi_edges;
      end
      $display("axi reset asserted %0d axi edges after its pin, its clk copy by edge %0d", axi_edges, cfg_edges);
      if (axi_edges != 2)
        fail($sformatf("axi reset asserted %0d axi edges after its pin", axi_edges));
      if (cfg_edges < 0)
        fail("the core's copy of the axi reset asserts after the register file clears");
      if (!dut.u_axi_regs.core_reset_seen_q)
        fail("core reset not counted as seen during the axi reset");
      if (dut.u_axi_regs.enable_q != 16'h0)
        fail("context registers not cleared by the axi reset");
    end
    repeat (4) @(posedge clk);
    @(negedge clk);
    axi_rst_n = 1'b1;
    repeat (8) @(posedge clk);
    read_expect(12'h110, 32'h0, 2'b00);

    $display("blocks %0d, loads %0d seen %0d expected, writes: banks %0d, modes %0d, contexts %0d",
             blocks_started, loads_seen, loads_expected, bank_writes, mode_writes, ctx_writes);
    $display("writes held back by a read: banks %0d, contexts %0d, at most %0d cycles", bank_late, ctx_late, late_most);
    if (late_most > 3)
      fail("a write waited more than three cycles");
    if (loads_seen != loads_expected)
      fail("loads seen and expected differ");
    if (bank_writes != 82 || mode_writes != 82 || ctx_writes != 164)
      fail("write counts differ from two bank, two mode and four context writes per macroblock");
    if (errors == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #10ms;
    $display("UNIT FAIL: watchdog");
    $finish;
  end

endmodule
