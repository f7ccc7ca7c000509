// Register file and core status
module axi_regs (
  input  logic             axi_clk,
  input  logic             axi_rst_n,
  input  logic             clk,
  input  logic             rst_n,

  input  logic             s_axi_awvalid,
  output logic             s_axi_awready,
  input  logic [11:0]      s_axi_awaddr,
  input  logic             s_axi_wvalid,
  output logic             s_axi_wready,
  input  logic [31:0]      s_axi_wdata,
  input  logic [3:0]       s_axi_wstrb,
  output logic             s_axi_bvalid,
  input  logic             s_axi_bready,
  output logic [1:0]       s_axi_bresp,
  input  logic             s_axi_arvalid,
  output logic             s_axi_arready,
  input  logic [11:0]      s_axi_araddr,
  output logic             s_axi_rvalid,
  input  logic             s_axi_rready,
  output logic [31:0]      s_axi_rdata,
  output logic [1:0]       s_axi_rresp,

  output logic [15:0][9:0] cfg_base,
  output logic [15:0][7:0] cfg_width,
  output logic [15:0]      cfg_enable,

  output logic             run,
  input  logic             core_busy,
  input  logic             framing_event,
  input  logic             config_event,
  input  logic             mb_done
);

  localparam logic [31:0] ID_VALUE = 32'h5A49_4D44;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // AXI handshake
  logic        core_reset_seen_q;
  logic        aw_ready_q;
  logic        write_answer_q;
  logic        write_error_q;
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic        ar_ready_q;
  logic        rvalid_q;
  logic [31:0] rdata_q;
  logic [1:0]  rresp_q;
  logic        write_taken;
  logic        read_taken;
  logic        read_ok;

  // Register file
  logic [15:0][9:0] base_q;
  logic [15:0][7:0] width_q;
  logic [15:0]      enable_q;
  logic             command_q;
  logic             command_run_q;
  logic             command_clear_q;

  // Address decode
  logic        write_control;
  logic        write_context;
  logic [3:0]  write_index;
  logic        read_context;
  logic [3:0]  read_index;
  logic        read_hit;
  logic [31:0] read_value;

  // Core side on clk
  logic        command_seen_q;
  logic        pulse_q;
  logic        pulse_run_q;
  logic        pulse_clear_q;
  logic        run_q;
  logic        clear;
  logic [31:0] mb_count_q;
  logic [31:0] framing_count_q;
  logic [31:0] config_count_q;
  logic        framing_flag_q;
  logic        config_flag_q;

  // Decode the write address
  assign write_control = (s_axi_awaddr == 12'h004);
  assign write_context = (s_axi_awaddr[11:6] == 6'b000100) && (s_axi_awaddr[1:0] == 2'b00);
  assign write_index = s_axi_awaddr[5:2];

  // Sample the core's reset at every edge, and count it as seen while this domain is in reset
  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      core_reset_seen_q <= 1'b1;
    end else begin
      core_reset_seen_q <= !rst_n;
    end
  end

  // Raise both write readies for one cycle once address and data are there. Ready rises only
  // at an edge that samples the core out of reset, so it is never 1 while the reset is seen.
  assign write_taken = aw_ready_q && s_axi_awvalid && s_axi_wvalid;

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      aw_ready_q <= 1'b0;
      write_answer_q <= 1'b0;
      write_error_q <= 1'b0;
      bvalid_q <= 1'b0;
      bresp_q <= OKAY;
    end else begin
      aw_ready_q <= s_axi_awvalid && s_axi_wvalid && !aw_ready_q && !write_answer_q && !bvalid_q && rst_n;
      write_answer_q <= write_taken;
      if (write_taken) begin
        write_error_q <= !(write_control || write_context);
      end
      if (write_answer_q) begin
        bvalid_q <= 1'b1;
        bresp_q <= (write_error_q || core_reset_seen_q || !rst_n) ? SLVERR : OKAY;
      end else if (s_axi_bready) begin
        bvalid_q <= 1'b0;
      end
    end
  end

  // Write the selected bytes of a context register
  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      base_q <= '0;
      width_q <= '0;
      enable_q <= '0;
    end else if (write_taken && write_context) begin
      if (s_axi_wstrb[0]) begin
        base_q[write_index][7:0] <= s_axi_wdata[7:0];
      end
      if (s_axi_wstrb[1]) begin
        base_q[write_index][9:8] <= s_axi_wdata[9:8];
      end
      if (s_axi_wstrb[2]) begin
        width_q[write_index] <= s_axi_wdata[23:16];
      end
      if (s_axi_wstrb[3]) begin
        enable_q[write_index] <= s_axi_wdata[31];
      end
    end
  end

  // Hold a CONTROL command for exactly one axi_clk cycle
  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      command_q <= 1'b0;
      command_run_q <= 1'b0;
      command_clear_q <= 1'b0;
    end else begin
      command_q <= write_taken && write_control && s_axi_wstrb[0];
      if (write_taken && write_control && s_axi_wstrb[0]) begin
        command_run_q <= s_axi_wdata[0];
        command_clear_q <= s_axi_wdata[1];
      end
    end
  end

  // Decode the read address
  assign read_context = (s_axi_araddr[11:6] == 6'b000100) && (s_axi_araddr[1:0] == 2'b00);
  assign read_index = s_axi_araddr[5:2];

  always_comb begin
    read_hit = 1'b1;
    read_value = 32'h0;
    case (s_axi_araddr)
      12'h000: read_value = ID_VALUE;
      12'h004: read_value = {31'h0, run_q};
      12'h008: read_value = {29'h0, config_flag_q, framing_flag_q, core_busy};
      12'h00C: read_value = mb_count_q;
      12'h010: read_value = framing_count_q;
      12'h014: read_value = config_count_q;
      default: begin
        if (read_context) begin
          read_value = {enable_q[read_index], 7'h00, width_q[read_index], 6'h00, base_q[read_index]};
        end else begin
          read_hit = 1'b0;
        end
      end
    endcase
  end

  // Take a read and answer it in the next cycle, with data 0 when the core is in reset at that edge
  assign read_taken = ar_ready_q && s_axi_arvalid;
  assign read_ok = read_hit && rst_n;

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      ar_ready_q <= 1'b0;
      rvalid_q <= 1'b0;
      rresp_q <= OKAY;
    end else begin
      ar_ready_q <= s_axi_arvalid && !ar_ready_q && !rvalid_q && rst_n;
      if (read_taken) begin
        rvalid_q <= 1'b1;
        rresp_q <= read_ok ? OKAY : SLVERR;
      end else if (s_axi_rready) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (read_taken) begin
      rdata_q <= read_ok ? read_value : 32'h0;
    end
  end

  // Act once on the rising edge of the command register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_seen_q <= 1'b1;
      pulse_q <= 1'b0;
      run_q <= 1'b0;
    end else begin
      command_seen_q <= command_q;
      pulse_q <= command_q && !command_seen_q;
      if (pulse_q) begin
        run_q <= pulse_run_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    pulse_run_q <= command_run_q;
    pulse_clear_q <= command_clear_q;
  end

  assign clear = pulse_q && pulse_clear_q;

  // Counters and sticky flags; a clear wins over an event in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mb_count_q <= 32'h0;
      framing_count_q <= 32'h0;
      config_count_q <= 32'h0;
      framing_flag_q <= 1'b0;
      config_flag_q <= 1'b0;
    end else if (clear) begin
      mb_count_q <= 32'h0;
      framing_count_q <= 32'h0;
      config_count_q <= 32'h0;
      framing_flag_q <= 1'b0;
      config_flag_q <= 1'b0;
    end else begin
      if (mb_done) begin
        mb_count_q <= mb_count_q + 32'h1;
      end
      if (framing_event && (framing_count_q != 32'hFFFF_FFFF)) begin
        framing_count_q <= framing_count_q + 32'h1;
      end
      if (config_event && (config_count_q != 32'hFFFF_FFFF)) begin
        config_count_q <= config_count_q + 32'h1;
      end
      if (framing_event) begin
        framing_flag_q <= 1'b1;
      end
      if (config_event) begin
        config_flag_q <= 1'b1;
      end
    end
  end

  assign s_axi_awready = aw_ready_q;
  assign s_axi_wready = aw_ready_q;
  assign s_axi_bvalid = bvalid_q;
  assign s_axi_bresp = bresp_q;
  assign s_axi_arready = ar_ready_q;
  assign s_axi_rvalid = rvalid_q;
  assign s_axi_rdata = rdata_q;
  assign s_axi_rresp = rresp_q;
  assign cfg_base = base_q;
  assign cfg_width = width_q;
  assign cfg_enable = enable_q;
  assign run = run_q;

endmodule
