// ==========================================================================
// roc_regs.sv : AXI4-Lite register slave and event counters
// ==========================================================================

module roc_regs
  import roc_pkg::*;
#(
  parameter int TOP_ERRORS = 3
) (
  input  logic                            clk,
  input  logic                            core_rst_n,
  input  logic                            test_mode,

  input  logic                            axil_clk,
  input  logic                            axil_handshake_clk,
  input  logic                            axil_rst_n,
  input  logic                            axil_open,
  input  logic                            s_axil_awvalid,
  output logic                            s_axil_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]                     s_axil_awaddr,
  input  logic                            s_axil_wvalid,
  output logic                            s_axil_wready,
  input  logic [31:0]                     s_axil_wdata,
  input  logic [3:0]                      s_axil_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                            s_axil_bvalid,
  input  logic                            s_axil_bready,
  output logic [1:0]                      s_axil_bresp,
  input  logic                            s_axil_arvalid,
  output logic                            s_axil_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]                     s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                            s_axil_rvalid,
  input  logic                            s_axil_rready,
  output logic [31:0]                     s_axil_rdata,
  output logic [1:0]                      s_axil_rresp,

  input  logic                            lnk_active,
  input  logic                            ha_active,
  input  logic                            bist_done,
  input  logic                            bist_fail,
  input  logic [SLICES-1:0]               clock_stopped,
  input  logic [SLICES-1:0]               init_done,
  input  logic [6*SLICES-1:0]             sram_fail,
  input  logic [SLICES-1:0][EVENT_W-1:0]  events,
  input  logic [TOP_ERRORS-1:0]           top_error,
  output logic [SLICES-1:0]               idle_enable
);

  localparam logic [31:0] ID_VALUE     = 32'h524F_0100;
  localparam logic [1:0]  RESP_OKAY    = 2'b00;
  localparam logic [1:0]  RESP_SLVERR  = 2'b10;

  localparam logic [9:0]  WORD_ID         = 10'h000;
  localparam logic [9:0]  WORD_STATUS     = 10'h001;
  localparam logic [9:0]  WORD_IDLE_EN    = 10'h002;
  localparam logic [9:0]  WORD_BIST_FAIL0 = 10'h004;
  localparam logic [9:0]  WORD_BIST_FAIL1 = 10'h005;
  localparam logic [9:0]  WORD_GRANTS     = 10'h008;
  localparam logic [9:0]  WORD_ERRORS     = 10'h00D;

  // --------------------------------------------------------------------------
  // Event counters, core clock
  // --------------------------------------------------------------------------

  logic [EVENT_W-1:0][3:0]  event_sum;
  logic [EVENT_W-1:0][3:0]  increment;
  logic [EVENT_W-1:0][31:0] counter;

  function automatic logic [3:0] count_ones(input logic [SLICES+TOP_ERRORS-1:0] bits);
    logic [3:0] ones;
    ones = '0;
    for (int index = 0; index < SLICES + TOP_ERRORS; index++) begin
      ones = ones + 4'(bits[index]);
    end
    return ones;
  endfunction

  // Pulses are summed in one cycle and added in the next
  for (genvar event_index = 0; event_index < EVENT_W; event_index++) begin : g_event

    logic [SLICES-1:0] pulses;

    for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
      assign pulses[slice] = events[slice][event_index];
    end

    if (event_index == EV_ERROR) begin : g_error
      assign event_sum[event_index] = count_ones({top_error, pulses});
    end else begin : g_other
      assign event_sum[event_index] = count_ones({{TOP_ERRORS{1'b0}}, pulses});
    end

  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      increment <= '0;
    end else begin
      increment <= event_sum;
    end
  end

  for (genvar event_index = 0; event_index < EVENT_W; event_index++) begin : g_counter

    logic        counter_clk;
    logic [31:0] count;

    roc_clock_gate u_counter_gate (
      .clk         (clk),
      .enable      (increment[event_index] != 4'd0 || !core_rst_n),
      .test_enable (test_mode),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!core_rst_n) begin
        count <= '0;
      end else begin
        count <= count + 32'(increment[event_index]);
      end
    end

    assign counter[event_index] = count;

  end

  // --------------------------------------------------------------------------
  // Write channel, AXI clock
  // --------------------------------------------------------------------------

  logic       aw_ready;
  logic       w_ready;
  logic       aw_held;
  logic       w_held;
  logic       aw_accept;
  logic       w_accept;
  logic       write_do;
  logic       aw_held_next;
  logic       w_held_next;
  logic       bvalid_next;
  logic [9:0] write_word;
  logic [7:0] write_byte;
  logic       write_strobe;
  logic       aw_clk;
  logic       w_clk;
  logic       idle_clk;
  logic       idle_write;

  assign aw_accept    = s_axil_awvalid && aw_ready;
  assign w_accept     = s_axil_wvalid && w_ready;
  assign write_do     = aw_held && w_held;
  assign aw_held_next = (aw_held || aw_accept) && !write_do;
  assign w_held_next  = (w_held || w_accept) && !write_do;
  assign bvalid_next  = write_do || (s_axil_bvalid && !s_axil_bready);

  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      aw_held <= 1'b0;
      w_held  <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held  <= w_held_next;
    end
  end

  // The port's valid and ready registers are on axil_handshake_clk, which
  // also runs while the divider is held, so they are cleared during a
  // power-up reset. Readies follow axil_open rather than the reset.
  always_ff @(posedge axil_handshake_clk) begin
    if (!axil_rst_n) begin
      s_axil_bvalid <= 1'b0;
    end else begin
      s_axil_bvalid <= bvalid_next;
    end
  end

  always_ff @(posedge axil_handshake_clk) begin
    aw_ready <= axil_open && !aw_held_next && !bvalid_next;
    w_ready  <= axil_open && !w_held_next && !bvalid_next;
  end

  assign s_axil_awready = aw_ready;
  assign s_axil_wready  = w_ready;

  roc_clock_gate u_aw_gate (
    .clk         (axil_clk),
    .enable      (aw_accept),
    .test_enable (test_mode),
    .gated_clk   (aw_clk)
  );

  always_ff @(posedge aw_clk) begin
    write_word <= s_axil_awaddr[11:2];
  end

  roc_clock_gate u_w_gate (
    .clk         (axil_clk),
    .enable      (w_accept),
    .test_enable (test_mode),
    .gated_clk   (w_clk)
  );

  always_ff @(posedge w_clk) begin
    write_byte   <= s_axil_wdata[7:0];
    write_strobe <= s_axil_wstrb[0];
  end

  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      s_axil_bresp <= RESP_OKAY;
    end else if (write_do) begin
      s_axil_bresp <= write_word == WORD_IDLE_EN ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // Idle enables
  assign idle_write = write_do && write_word == WORD_IDLE_EN && write_strobe;

  roc_clock_gate u_idle_gate (
    .clk         (axil_clk),
    .enable      (idle_write || !axil_rst_n),
    .test_enable (test_mode),
    .gated_clk   (idle_clk)
  );

  always_ff @(posedge idle_clk) begin
    if (!axil_rst_n) begin
      idle_enable <= '1;
    end else begin
      idle_enable <= write_byte;
    end
  end

  // --------------------------------------------------------------------------
  // Read channel, AXI clock
  // --------------------------------------------------------------------------

  logic        ar_ready;
  logic        ar_held;
  logic        ar_accept;
  logic        read_do;
  logic        ar_held_next;
  logic        rvalid_next;
  logic [9:0]  read_word;
  logic [31:0] read_value;
  logic        read_known;
  logic [31:0] status;
  logic        ar_clk;
  logic        r_clk;

  assign ar_accept    = s_axil_arvalid && ar_ready;
  assign read_do      = ar_held;
  assign ar_held_next = ar_accept;
  assign rvalid_next  = read_do || (s_axil_rvalid && !s_axil_rready);

  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      ar_held <= 1'b0;
    end else begin
      ar_held <= ar_held_next;
    end
  end

  always_ff @(posedge axil_handshake_clk) begin
    if (!axil_rst_n) begin
      s_axil_rvalid <= 1'b0;
    end else begin
      s_axil_rvalid <= rvalid_next;
    end
  end

  always_ff @(posedge axil_handshake_clk) begin
    ar_ready <= axil_open && !ar_held_next && !rvalid_next;
  end

  assign s_axil_arready = ar_ready;

  roc_clock_gate u_ar_gate (
    .clk         (axil_clk),
    .enable      (ar_accept),
    .test_enable (test_mode),
    .gated_clk   (ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    read_word <= s_axil_araddr[11:2];
  end

  // Core-domain values are sampled directly. axil_clk is clk gated, so this
  // is a synchronous path of one core cycle.
  assign status = {8'h00, init_done, clock_stopped, 4'h0, bist_fail, bist_done, ha_active, lnk_active};

  always_comb begin
    read_value = '0;
    read_known = 1'b1;
    case (read_word)
      WORD_ID:         read_value = ID_VALUE;
      WORD_STATUS:     read_value = status;
      WORD_IDLE_EN:    read_value = {24'h000000, idle_enable};
      WORD_BIST_FAIL0: read_value = sram_fail[31:0];
      WORD_BIST_FAIL1: read_value = {16'h0000, sram_fail[47:32]};
      default: begin
        if (read_word >= WORD_GRANTS && read_word <= WORD_ERRORS) begin
          read_value = counter[read_word[2:0]];
        end else begin
          read_known = 1'b0;
        end
      end
    endcase
  end

  roc_clock_gate u_r_gate (
    .clk         (axil_clk),
    .enable      (read_do || !axil_rst_n),
    .test_enable (test_mode),
    .gated_clk   (r_clk)
  );

  always_ff @(posedge r_clk) begin
    s_axil_rdata <= read_value;
    if (!axil_rst_n) begin
      s_axil_rresp <= RESP_OKAY;
    end else begin
      s_axil_rresp <= read_known ? RESP_OKAY : RESP_SLVERR;
    end
  end

endmodule
