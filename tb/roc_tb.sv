// ==========================================================================
// roc_tb.sv : self-checking testbench of roc_top
// ==========================================================================

`timescale 1ns/1ps

module roc_tb;

  import roc_pkg::*;
  import roc_ref_pkg::*;
  import roc_link_pkg::*;
  import roc_home_pkg::*;
  import roc_traffic_pkg::*;

  // ========================================================================
  // Design ports
  // ========================================================================

  logic                   clk = 1'b0;
  logic                   rst_n;
  logic                   axil_rst_n;

  logic                   lnk_req0_valid;
  logic                   lnk_req0_ready;
  logic [REQ_W-1:0]       lnk_req0_data;
  logic                   lnk_req1_valid;
  logic                   lnk_req1_ready;
  logic [REQ_W-1:0]       lnk_req1_data;
  logic [1:0]             lnk_gnt0_valid;
  logic [2*GNT_SLOT_W-1:0] lnk_gnt0_data;
  logic [1:0]             lnk_gnt1_valid;
  logic [2*GNT_SLOT_W-1:0] lnk_gnt1_data;
  logic                   lnk_snp_valid;
  logic                   lnk_snp_ready;
  logic [SNP_W-1:0]       lnk_snp_data;
  logic                   lnk_active;
  logic                   lnk_flush_done;

  logic                   ha_req_valid;
  logic [HA_REQ_W-1:0]    ha_req_data;
  logic                   ha_req_credit;
  logic                   ha_rsp_valid;
  logic [HA_RSP_W-1:0]    ha_rsp_data;
  logic                   ha_rsp_credit;
  logic                   ha_snp_valid;
  logic [HA_SNP_W-1:0]    ha_snp_data;
  logic                   ha_snp_credit;
  logic                   ha_srsp_valid;
  logic [HA_SRSP_W-1:0]   ha_srsp_data;
  logic                   ha_srsp_credit;
  logic                   ha_active;

  logic                   s_axil_awvalid;
  logic                   s_axil_awready;
  logic [11:0]            s_axil_awaddr;
  logic                   s_axil_wvalid;
  logic                   s_axil_wready;
  logic [31:0]            s_axil_wdata;
  logic [3:0]             s_axil_wstrb;
  logic                   s_axil_bvalid;
  logic                   s_axil_bready;
  logic [1:0]             s_axil_bresp;
  logic                   s_axil_arvalid;
  logic                   s_axil_arready;
  logic [11:0]            s_axil_araddr;
  logic                   s_axil_rvalid;
  logic                   s_axil_rready;
  logic [31:0]            s_axil_rdata;
  logic [1:0]             s_axil_rresp;
  logic                   axil_clk_out;

  logic                   pt_in_valid;
  logic [575:0]           pt_in_data;
  logic                   pt_out_valid;
  logic [575:0]           pt_out_data;

  logic                   test_mode;
  logic                   scan_en;
  logic [9:0]             scan_in;
  logic [9:0]             scan_out;
  logic                   bist_en;
  logic                   bist_done;
  logic                   bist_fail;

  roc_top dut (.*);

  // ========================================================================
  // Clock, run selection, watchdog
  // ========================================================================

  real    period_ns = 1.0;
  string  test_name = "workload";
  int     seed = 1;
  bit     verbose = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ========================================================================
  // Environment
  // ========================================================================

  roc_ref_model  model;
  roc_link_agent link;
  roc_home_agent home;
  roc_traffic    traffic;

  bit     checking = 0;            // reset has acted on the outputs
  bit     core_in_reset = 0;       // synchronized core reset is known to be low
  bit     core_dropped = 0;
  bit     axil_in_reset = 0;
  bit     axil_valid_watch = 0;    // both resets, up to the first axil_clk edge after them
  bit     axil_valid_released = 0;
  bit     axil_valid_failed = 0;
  longint core_reset_at = 0;
  longint core_release_at = 0;
  longint axil_reset_at = 0;
  longint axil_release_at = 0;
  bit     lnk_active_seen = 0;
  bit     ha_active_seen = 0;
  longint lnk_active_rose = 0;
  longint ha_active_rose = 0;
  bit     after_core_reset = 1;
  int     answer_limit = 4000;
  bit     pt_enable = 0;
  logic   pt_valid_history[3];
  logic [575:0] pt_data_history[3];
  longint pt_quiet_until = 0;
  int     stall_cycles[2] = '{0, 0};
  bit     count_stalls = 0;
  int     stall_run[2] = '{0, 0};
  int     stall_longest[2] = '{0, 0};
  int     invalidates_sent = 0;
  logic [1:0] first_access_ports = 0;

  task automatic fail(string text);
    model.fail(text);
  endtask

  // Reset-value check of one output while the core domain is in reset
  function automatic void expect_low(string name, logic value);
    if (value !== 1'b0)
      model.fail($sformatf("%s is %b during the core reset, not 0 (8.1)", name, value));
  endfunction

  // Response valids during both resets and at the first axil_clk edge after them
  localparam int AXIL_VALID_FROM = 8;

  function automatic void check_response_valids();
    string when;
    if (axil_valid_failed || model.cycle < axil_reset_at + AXIL_VALID_FROM)
      return;
    if (s_axil_bvalid === 1'b0 && s_axil_rvalid === 1'b0)
      return;
    axil_valid_failed = 1;
    when = axil_valid_released ? "at the first axil_clk_out edge after both resets"
                               : $sformatf("in cycle %0d of both resets", model.cycle - axil_reset_at);
    model.fail($sformatf("s_axil_bvalid %b and s_axil_rvalid %b %s, not 0 (8.2, 8.3)",
                         s_axil_bvalid, s_axil_rvalid, when));
  endfunction

  always @(posedge axil_clk_out)
    if (axil_valid_released)
      axil_valid_watch = 0;

  // ========================================================================
  // One cycle of every agent, at the falling edge
  // ========================================================================

  always @(negedge clk) begin
    if (model != null) begin
      model.cycle++;
      if (axil_valid_watch)
        check_response_valids();
      if (checking)
        cycle_step();
      if (model.error_count >= model.max_errors)
        finish_run();
    end
  end

  task automatic cycle_step();
    bit   core_window;
    logic [HA_RSP_W-1:0] response_data;
    logic [HA_SNP_W-1:0] snoop_data;
    bit   response_valid;
    bit   snoop_valid;
    bit   request_credit;
    bit   response_credit;

    core_window = core_in_reset && model.cycle >= core_reset_at + 5 && model.cycle <= core_release_at + 1;

    // Outputs held at reset values
    if (core_window) begin
      expect_low("lnk_req0_ready", lnk_req0_ready);
      expect_low("lnk_req1_ready", lnk_req1_ready);
      expect_low("lnk_gnt0_valid", |lnk_gnt0_valid);
      expect_low("lnk_gnt1_valid", |lnk_gnt1_valid);
      expect_low("lnk_snp_valid", lnk_snp_valid);
      expect_low("lnk_active", lnk_active);
      expect_low("ha_active", ha_active);
      expect_low("ha_req_valid", ha_req_valid);
      expect_low("ha_srsp_valid", ha_srsp_valid);
      expect_low("ha_rsp_credit", ha_rsp_credit);
      expect_low("ha_snp_credit", ha_snp_credit);
      expect_low("pt_out_valid", pt_out_valid);
      expect_low("bist_done", bist_done);
      expect_low("bist_fail", bist_fail);
      if (!core_dropped) begin
        core_dropped = 1;
        partners_drop(1);
      end
    end

    // Activity of both partners
    if (lnk_active !== ha_active)
      fail($sformatf("lnk_active %b and ha_active %b differ (3.4)", lnk_active, ha_active));
    if (lnk_active_seen && lnk_active !== 1'b1) begin
      lnk_active_seen = 0;
      if (!core_window)
        partners_drop(0);
    end
    if (!lnk_active_seen && lnk_active === 1'b1 && !core_window) begin
      lnk_active_seen = 1;
      lnk_active_rose = model.cycle;
      if (!link.flush_done)
        fail("lnk_active rose before lnk_flush_done (3.4)");
      if (lnk_req0_ready !== 1'b1 || lnk_req1_ready !== 1'b1)
        fail($sformatf("request ports ready %b %b in the first cycle of lnk_active, not both (3.4)",
                       lnk_req0_ready, lnk_req1_ready));
      first_access_ports = {link.word_valid[1] && link.word_command[1] != null, link.word_valid[0] && link.word_command[0] != null};
    end
    if (!ha_active_seen && ha_active === 1'b1 && !core_window) begin
      ha_active_seen = 1;
      ha_active_rose = model.cycle;
      home.became_active(after_core_reset);
      after_core_reset = 0;
    end
    if (ha_active !== 1'b1)
      ha_active_seen = 0;

    if (!lnk_active_seen) begin
      if (lnk_req0_ready === 1'b1 || lnk_req1_ready === 1'b1)
        fail("a request port is ready while lnk_active is low (3.4)");
      if (lnk_gnt0_valid !== 2'b00 || lnk_gnt1_valid !== 2'b00)
        fail("a grant is valid while lnk_active is low (3.4)");
      if (lnk_snp_valid === 1'b1)
        fail("a snoop is valid while lnk_active is low (3.4)");
    end
    if (!ha_active_seen) begin
      if (ha_req_valid === 1'b1 || ha_srsp_valid === 1'b1)
        fail("a home-agent word is valid while ha_active is low (4.2)");
      if (ha_rsp_credit === 1'b1 || ha_snp_credit === 1'b1)
        fail("a credit is returned while ha_active is low (4.2)");
    end else if (model.cycle < ha_active_rose + 4) begin
      if (ha_rsp_credit !== 1'b1 || ha_snp_credit !== 1'b1)
        fail($sformatf("cycle %0d of ha_active returns credits %b %b, not one each (4.2)",
                       model.cycle - ha_active_rose, ha_rsp_credit, ha_snp_credit));
    end

    // Answers on both grant ports
    check_grant_port(0, lnk_gnt0_valid, lnk_gnt0_data);
    check_grant_port(1, lnk_gnt1_valid, lnk_gnt1_data);

    // Back-invalidate snoops
    link.choose_snoop_ready();
    lnk_snp_ready = link.snoop_ready;
    if (lnk_snp_valid === 1'b1 && lnk_snp_ready) begin
      int delay;
      model.note($sformatf("snoop id %h line %h", lnk_snp_data[49:40], lnk_snp_data[39:0]));
      delay = link.between(link.invalidate_min, link.invalidate_max);
      invalidates_sent++;
      link.snoop(lnk_snp_data[49:40], lnk_snp_data[39:0], delay);
      home.invalidate_seen(lnk_snp_data[39:0]);
    end

    // Home-agent words from the block
    if (ha_req_valid === 1'b1) begin
      model.note($sformatf("ha_req %h", ha_req_data));
      home.request(ha_req_data);
    end
    if (ha_srsp_valid === 1'b1) begin
      model.note($sformatf("ha_srsp %h", ha_srsp_data));
      home.snoop_answer(ha_srsp_data);
    end

    // Home-agent words and credits to the block
    if (ha_active_seen) begin
      home.drive(response_valid, response_data, snoop_valid, snoop_data, request_credit, response_credit);
    end else begin
      response_valid = 0;
      response_data = '0;
      snoop_valid = 0;
      snoop_data = '0;
      request_credit = 0;
      response_credit = 0;
    end
    if (response_valid)
      model.note($sformatf("ha_rsp %h", response_data));
    if (snoop_valid)
      model.note($sformatf("ha_snp %h", snoop_data));
    ha_rsp_valid = response_valid;
    ha_rsp_data = response_data;
    ha_snp_valid = snoop_valid;
    ha_snp_data = snoop_data;
    ha_req_credit = request_credit;
    ha_srsp_credit = response_credit;
    if (ha_rsp_credit === 1'b1 && ha_active_seen)
      model.credit_returned(0);
    if (ha_snp_credit === 1'b1 && ha_active_seen)
      model.credit_returned(1);

    // Request words
    traffic.step();
    link.flush_step();
    lnk_flush_done = link.flush_done;
    for (int port = 0; port < 2; port++)
      link.build_word(port, lnk_active_seen);
    lnk_req0_valid = link.word_valid[0];
    lnk_req0_data = link.word[0];
    lnk_req1_valid = link.word_valid[1];
    lnk_req1_data = link.word[1];
    if (count_stalls) begin
      if (lnk_req0_valid && lnk_req0_ready !== 1'b1)
        stall_cycles[0]++;
      if (lnk_req1_valid && lnk_req1_ready !== 1'b1)
        stall_cycles[1]++;
    end
    stall_run[0] = (lnk_req0_valid && lnk_req0_ready !== 1'b1) ? stall_run[0] + 1 : 0;
    stall_run[1] = (lnk_req1_valid && lnk_req1_ready !== 1'b1) ? stall_run[1] + 1 : 0;
    foreach (stall_run[port])
      if (stall_run[port] > stall_longest[port])
        stall_longest[port] = stall_run[port];
    if (lnk_req0_valid && lnk_req0_ready === 1'b1) begin
      model.note($sformatf("request port 0 word %h", lnk_req0_data));
      link.word_taken(0);
    end
    if (lnk_req1_valid && lnk_req1_ready === 1'b1) begin
      model.note($sformatf("request port 1 word %h", lnk_req1_data));
      link.word_taken(1);
    end

    pass_through_step(core_window);
    model.check_cycle(answer_limit);
  endtask

  task automatic check_grant_port(int port, logic [1:0] valid, logic [2*GNT_SLOT_W-1:0] data);
    if (valid === 2'b10)
      fail($sformatf("grant port %0d has slot 1 valid without slot 0 (3.2)", port));
    if ($isunknown(valid)) begin
      fail($sformatf("grant port %0d valid is unknown", port));
      return;
    end
    for (int slot = 0; slot < 2; slot++) begin
      if (valid[slot]) begin
        model.note($sformatf("answer port %0d tag %h status %0d id %h", port, data[GNT_SLOT_W*slot+12 +: 16],
                             data[GNT_SLOT_W*slot+10 +: 2], data[GNT_SLOT_W*slot +: 10]));
        link.answer(port, data[GNT_SLOT_W*slot +: GNT_SLOT_W]);
      end
    end
  endtask

  // The link layer and the home agent drop everything outstanding with the block.
  task automatic partners_drop(bit core_reset);
    link.link_closed();
    home.went_inactive();
    if (core_reset) begin
      model.core_reset();
      after_core_reset = 1;
    end else begin
      model.link_dropped();
    end
  endtask

  task automatic pass_through_step(bit core_window);
    logic [575:0] data;
    bit valid;
    if (pt_valid_history[1] !== 1'bx && !core_in_reset && model.cycle > pt_quiet_until + 2) begin
      if (pt_out_valid !== pt_valid_history[1])
        fail($sformatf("pt_out_valid %b, pt_in_valid two cycles before %b (6)", pt_out_valid, pt_valid_history[1]));
      else if (pt_out_valid && pt_out_data !== pt_data_history[1])
        fail("pt_out_data differs from pt_in_data two cycles before (6)");
    end
    if (model.cycle <= pt_quiet_until && model.cycle > core_release_at && pt_out_valid !== 1'b0)
      fail("pt_out_valid is high in the first two cycles after the core reset (6)");
    valid = pt_enable && ($urandom_range(3) != 0);
    for (int word = 0; word < 18; word++)
      data[32*word +: 32] = $urandom();
    pt_valid_history[1] = pt_valid_history[0];
    pt_data_history[1] = pt_data_history[0];
    pt_valid_history[0] = valid;
    pt_data_history[0] = data;
    pt_in_valid = valid;
    pt_in_data = data;
  endtask

  // ========================================================================
  // AXI4-Lite master on axil_clk_out
  // ========================================================================

  int     axil_edges = 0;
  longint axil_last_edge = 0;
  bit     axil_watch_stopped = 0;

  always @(posedge axil_clk_out) begin
    if (model != null && checking) begin
      if (axil_last_edge > 0 && model.cycle - axil_last_edge < 2 && test_mode !== 1'b1)
        fail("axil_clk_out runs faster than half the core clock (8.3)");
      if (axil_watch_stopped)
        fail("axil_clk_out runs while both resets are applied (8.3)");
      axil_last_edge = model.cycle;
    end
    axil_edges++;
  end

  // AXI reset-value checks on the slave's outputs
  always @(negedge axil_clk_out) begin
    if (model != null && checking && axil_in_reset && model.cycle >= axil_reset_at + 6) begin
      if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0)
        fail("an AXI4-Lite ready is high during the AXI reset (8.2)");
      if (s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0)
        fail("an AXI4-Lite response is valid during the AXI reset (8.2)");
    end
  end

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            input int order, input int response_delay, output logic [1:0] response);
    bit address_done;
    bit data_done;
    bit address_now;
    bit data_now;
    address_done = 0;
    data_done = 0;
    @(negedge axil_clk_out);
    while (!(address_done && data_done)) begin
      s_axil_awvalid = !address_done && (order != 2 || data_done);
      s_axil_awaddr = address;
      s_axil_wvalid = !data_done && (order != 1 || address_done);
      s_axil_wdata = data;
      s_axil_wstrb = strobe;
      if (s_axil_bvalid === 1'b1)
        fail("s_axil_bvalid before the write address and data were both taken (5)");
      address_now = s_axil_awvalid && s_axil_awready === 1'b1;
      data_now = s_axil_wvalid && s_axil_wready === 1'b1;
      @(negedge axil_clk_out);
      address_done |= address_now;
      data_done |= data_now;
    end
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    repeat (response_delay) @(negedge axil_clk_out);
    s_axil_bready = 1;
    while (s_axil_bvalid !== 1'b1)
      @(negedge axil_clk_out);
    response = s_axil_bresp;
    @(negedge axil_clk_out);
    s_axil_bready = 0;
  endtask

  task automatic axil_read(input logic [11:0] address, input int response_delay,
                           output logic [31:0] data, output logic [1:0] response);
    @(negedge axil_clk_out);
    s_axil_arvalid = 1;
    s_axil_araddr = address;
    while (s_axil_arready !== 1'b1)
      @(negedge axil_clk_out);
    @(negedge axil_clk_out);
    s_axil_arvalid = 0;
    repeat (response_delay) @(negedge axil_clk_out);
    s_axil_rready = 1;
    while (s_axil_rvalid !== 1'b1)
      @(negedge axil_clk_out);
    data = s_axil_rdata;
    response = s_axil_rresp;
    @(negedge axil_clk_out);
    s_axil_rready = 0;
  endtask

  task automatic check_read(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input logic [1:0] expected_response, input string what);
    logic [31:0] data;
    logic [1:0] response;
    axil_read(address, $urandom_range(2), data, response);
    if (response !== expected_response)
      fail($sformatf("%s: read of %h answered %b, expected %b (5)", what, address, response, expected_response));
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: read of %h gave %h, expected %h under mask %h (5)", what, address, data, expected, mask));
  endtask

  task automatic check_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             input int order, input logic [1:0] expected_response, input string what);
    logic [1:0] response;
    axil_write(address, data, strobe, order, $urandom_range(2), response);
    if (response !== expected_response)
      fail($sformatf("%s: write of %h to %h answered %b, expected %b (5)", what, data, address, response, expected_response));
  endtask

  // Every register against the model, at a quiet moment
  task automatic check_registers(string what);
    logic [31:0] value;
    logic [31:0] mask;
    logic [1:0] response;
    logic [11:0] addresses[11];
    addresses = '{REG_ID, REG_STATUS, REG_IDLE_EN, REG_BIST_FAIL0, REG_BIST_FAIL1, REG_GRANTS,
                  REG_RETRIES, REG_DENIALS, REG_ACQUIRES, REG_RECALLS, REG_ERRORS};
    foreach (addresses[index]) begin
      model.register_expected(addresses[index], lnk_active_seen, ha_active_seen, value, mask, response);
      if (addresses[index] == REG_ERRORS) begin
        logic [31:0] data;
        axil_read(REG_ERRORS, 0, data, response);
        if (response !== RESP_OKAY || data < model.errors_least || data > model.errors)
          fail($sformatf("%s: ERRORS reads %0d, expected %0d to %0d protocol errors (9.9)",
                         what, data, model.errors_least, model.errors));
      end else begin
        check_read(addresses[index], value, mask, response, what);
      end
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axil_read(address, 0, data, response);
  endtask

  // ========================================================================
  // Reset and BIST drivers
  // ========================================================================

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Pins change between edges, as asynchronous inputs do.
  task automatic apply_core_reset(int length);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 0;
    core_in_reset = 1;
    core_dropped = 0;
    core_reset_at = model.cycle;
    core_release_at = 64'h7FFF_FFFF_FFFF;
    repeat (length) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1;
    core_release_at = model.cycle;
    pt_quiet_until = model.cycle + 3;
    @(posedge clk);
    core_in_reset = 0;
  endtask

  task automatic wait_active(int limit, string what);
    longint start;
    start = model.cycle;
    while (!lnk_active_seen && model.cycle - start < limit)
      @(posedge clk);
    if (!lnk_active_seen)
      fail($sformatf("%s: lnk_active did not rise within %0d cycles", what, limit));
  endtask

  task automatic startup();
    rst_n = 0;
    axil_rst_n = 0;
    lnk_req0_valid = 0;
    lnk_req1_valid = 0;
    lnk_req0_data = '0;
    lnk_req1_data = '0;
    lnk_snp_ready = 0;
    lnk_flush_done = 1;
    ha_req_credit = 0;
    ha_rsp_valid = 0;
    ha_rsp_data = '0;
    ha_snp_valid = 0;
    ha_snp_data = '0;
    ha_srsp_credit = 0;
    s_axil_awvalid = 0;
    s_axil_awaddr = '0;
    s_axil_wvalid = 0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_bready = 0;
    s_axil_arvalid = 0;
    s_axil_araddr = '0;
    s_axil_rready = 0;
    pt_in_valid = 0;
    pt_in_data = '0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    bist_en = 0;

    // Both resets for 12 edges from the first; the outputs are judged once they have acted.
    core_in_reset = 1;
    core_reset_at = 0;
    core_release_at = 64'h7FFF_FFFF_FFFF;
    axil_in_reset = 1;
    axil_reset_at = 0;
    axil_valid_watch = 1;
    axil_valid_released = 0;
    axil_valid_failed = 0;
    pt_valid_history[0] = 1'bx;
    pt_valid_history[1] = 1'bx;
    cycles(4);
    checking = 1;
    cycles(8);
    #(period_ns * 0.3);
    rst_n = 1;
    axil_rst_n = 1;
    axil_valid_released = 1;
    axil_valid_failed = 0;
    core_release_at = model.cycle;
    axil_release_at = model.cycle;
    pt_quiet_until = model.cycle + 3;
    @(posedge clk);
    core_in_reset = 0;
    axil_in_reset = 0;
    wait_active(400, "startup");
    if (lnk_active_rose - core_release_at < 256)
      fail($sformatf("lnk_active rose %0d cycles after the reset, before the tag arrays were written (3.4)",
                     lnk_active_rose - core_release_at));
    cycles(8);
  endtask

  // ========================================================================
  // Helpers for directed runs
  // ========================================================================

  task automatic wait_answer(int handle, int limit, string what);
    longint start;
    start = model.cycle;
    while (!link.answered(handle) && model.cycle - start < limit)
      @(posedge clk);
    if (!link.answered(handle))
      fail($sformatf("%s: command %0d not answered within %0d cycles", what, handle, limit));
  endtask

  task automatic expect_status(int handle, int status, string what);
    if (!link.answered(handle))
      fail($sformatf("%s: command %0d has no answer", what, handle));
    else if (link.status[handle] != status)
      fail($sformatf("%s: command %0d answered %0d, expected %0d", what, handle, link.status[handle], status));
  endtask

  task automatic wait_quiet(int limit, string what);
    longint start;
    start = model.cycle;
    while (model.cycle - start < limit &&
           (link.pending_total() != 0 || model.commands.num() != 0 || model.snoop_lines.num() != 0 ||
            !home.quiet() || model.granted_lines.num() != 0 || pending_snoops() != 0 || release_pending() ||
            model.ended_snoops.num() != 0))
      @(posedge clk);
    if (model.cycle - start >= limit)
      fail($sformatf("%s: not quiet after %0d cycles (%0d queued, %0d unanswered, %0d snoops, %0d grants, %0d home snoops)",
                     what, limit, link.pending_total(), model.commands.num(), model.snoop_lines.num(),
                     model.granted_lines.num(), pending_snoops()));
    cycles(20);
  endtask

  function automatic int pending_snoops();
    int count;
    count = 0;
    foreach (model.regions[key])
      if (model.regions[key].snoop_pending)
        count++;
    return count;
  endfunction

  function automatic bit release_pending();
    foreach (model.regions[key])
      if (model.regions[key].release_expected)
        return 1;
    return 0;
  endfunction

  // A region of a slice that the block owns, found by sending one command and waiting for its grant.
  task automatic own_region(input int port, input logic [REGION_W-1:0] region, input string what);
    int handle;
    handle = link.send(port, OP_WRITE, {region, 6'd63});
    wait_answer(handle, 600, what);
    expect_status(handle, int'(STATUS_GRANTED), what);
  endtask

  task automatic wait_idle_clocks(int limit, string what);
    logic [31:0] status;
    longint start;
    start = model.cycle;
    status = '0;
    while (status[15:8] != 8'hFF && model.cycle - start < limit) begin
      read_register(REG_STATUS, status);
      cycles(10);
    end
    if (status[15:8] != 8'hFF)
      fail($sformatf("%s: STATUS reads %h, not every slice clock stopped while idle (5)", what, status));
  endtask

  // Bounds of the steps in one set, in cycles
  localparam int SET_ANSWER_LIMIT     = 500;
  localparam int SET_GRANT_LIMIT      = 1000;
  localparam int SET_STALL_LIMIT      = 40;
  localparam int REPLAY_ANSWER_LIMIT  = 400;
  localparam int REPLAY_GRANT_LIMIT   = 500;
  localparam int REPLAY_SNOOP_LIMIT   = 300;

  // Partner latencies held fixed, so a step in one set repeats exactly
  task automatic fixed_latencies(int line_done, int invalidate, int retry, int response);
    link.line_done_min = line_done;
    link.line_done_max = line_done;
    link.invalidate_min = invalidate;
    link.invalidate_max = invalidate;
    link.retry_delay_min = retry;
    link.retry_delay_max = retry;
    home.response_min = response;
    home.response_max = response;
    home.credit_min = 1;
    home.credit_max = 1;
  endtask

  task automatic usual_latencies();
    link.line_done_min = 20;
    link.line_done_max = 60;
    link.invalidate_min = 4;
    link.invalidate_max = 20;
    link.retry_delay_min = 4;
    link.retry_delay_max = 16;
    home.response_min = 8;
    home.response_max = 30;
    home.credit_min = 1;
    home.credit_max = 4;
    home.other_owner_cycles = 30;
    answer_limit = 4000;
  endtask

  // Commands and snoops whose progress a step bounds
  int     tracked_handles[$];
  longint tracked_sent[$];
  bit     tracked_late[$];
  int     tracked_tags[$];
  longint tracked_tag_sent[$];
  bit     tracked_tag_late[$];
  bit     tracked_overdue;

  function automatic void track_start();
    tracked_handles.delete();
    tracked_sent.delete();
    tracked_late.delete();
    tracked_tags.delete();
    tracked_tag_sent.delete();
    tracked_tag_late.delete();
    tracked_overdue = 0;
    stall_longest = '{0, 0};
  endfunction

  function automatic int track_send(int port, logic [LINE_W-1:0] line);
    int handle;
    handle = link.send(port, OP_WRITE, line, 0, 1);
    tracked_handles.push_back(handle);
    tracked_sent.push_back(model.cycle);
    tracked_late.push_back(0);
    return handle;
  endfunction

  function automatic void track_snoop(int tag);
    tracked_tags.push_back(tag);
    tracked_tag_sent.push_back(model.cycle);
    tracked_tag_late.push_back(0);
  endfunction

  // Reports each command or snoop that passes its limit, and counts those still open within it.
  function automatic int track_open(int grant_limit, int snoop_limit, string what);
    int open;
    open = 0;
    foreach (tracked_handles[index]) begin
      if (link.answered(tracked_handles[index]) || tracked_late[index])
        continue;
      if (model.cycle - tracked_sent[index] > grant_limit) begin
        tracked_late[index] = 1;
        tracked_overdue = 1;
        model.fail($sformatf("%s: command for line %h not granted %0d cycles after it was first sent, %0d retries (3.2, 9.2)",
                             what, link.by_handle[tracked_handles[index]].line, grant_limit,
                             link.by_handle[tracked_handles[index]].retries));
      end else begin
        open++;
      end
    end
    foreach (tracked_tags[index]) begin
      if (home.answered_tag.exists(tracked_tags[index]) || tracked_tag_late[index])
        continue;
      if (model.cycle - tracked_tag_sent[index] > snoop_limit) begin
        tracked_tag_late[index] = 1;
        tracked_overdue = 1;
        model.fail($sformatf("%s: snoop tag %0d not answered %0d cycles after it was sent, home agent holds %0d snoop credits (4.3)",
                             what, tracked_tags[index], snoop_limit, model.snp_credits));
      end else begin
        open++;
      end
    end
    return open;
  endfunction

  // Every tracked command granted, and no request word kept waiting too long
  task automatic track_finish(int stall_limit, string what);
    foreach (tracked_handles[index])
      if (link.answered(tracked_handles[index]))
        expect_status(tracked_handles[index], int'(STATUS_GRANTED), what);
    foreach (stall_longest[port])
      if (stall_longest[port] > stall_limit)
        fail($sformatf("%s: request port %0d held a word without ready for %0d cycles, over %0d (9.4)",
                       what, port, stall_longest[port], stall_limit));
  endtask

  task automatic final_checks(string what);
    traffic.enabled = 0;
    wait_quiet(6000, what);
    if (model.rsp_credits != HA_INBOUND_CREDITS || model.snp_credits != HA_INBOUND_CREDITS)
      fail($sformatf("%s: home agent holds %0d response and %0d snoop credits when quiet, not 4 (4.2)",
                     what, model.rsp_credits, model.snp_credits));
    check_registers(what);
  endtask

  task automatic finish_run();
    $display("run %s: %0d cycles", test_name, model.cycle);
    if (model.error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in run %s", model.error_count, test_name);
    end
    $finish;
  endtask

  // ========================================================================
  // Runs
  // ========================================================================

  `include "roc_tests.svh"
  `include "roc_cases.svh"

  initial begin
    int watchdog_cycles;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    model = new();
    model.verbose = verbose;
    link = new(model);
    home = new(model);
    traffic = new(model, link, home);
    watchdog_cycles = 100000;
    fork
      begin
        #(period_ns * watchdog_cycles);
        fail($sformatf("watchdog: run %s did not end within %0d cycles", test_name, watchdog_cycles));
        finish_run();
      end
    join_none

    startup();
    case (test_name)
      "workload":    run_workload();
      "quarter":     run_quarter();
      "idle":        run_idle();
      "latency":     run_latency();
      "core_reset":  run_core_reset();
      "axil_reset":  run_axil_reset();
      "registers":   run_registers();
      "crossings":   run_crossings();
      "gather":      run_gather();
      "bist":        run_bist();
      "bist_rerun":  run_bist_rerun();
      "short_reset": run_short_reset();
      "errors":      run_errors();
      "cases":       run_cases();
      default:       fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
