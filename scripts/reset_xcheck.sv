// ==========================================================================
// reset_xcheck.sv : four-state reset bench of roc_top
// ==========================================================================

`timescale 1ns/1ps

module roc_reset_xcheck;

  import roc_pkg::*;

  logic                    clk = 1'b0;
  logic                    rst_n;
  logic                    axil_rst_n;

  logic                    lnk_req0_valid;
  logic                    lnk_req0_ready;
  logic [REQ_W-1:0]        lnk_req0_data;
  logic                    lnk_req1_valid;
  logic                    lnk_req1_ready;
  logic [REQ_W-1:0]        lnk_req1_data;
  logic [1:0]              lnk_gnt0_valid;
  logic [2*GNT_SLOT_W-1:0] lnk_gnt0_data;
  logic [1:0]              lnk_gnt1_valid;
  logic [2*GNT_SLOT_W-1:0] lnk_gnt1_data;
  logic                    lnk_snp_valid;
  logic                    lnk_snp_ready;
  logic [SNP_W-1:0]        lnk_snp_data;
  logic                    lnk_active;
  logic                    lnk_flush_done;

  logic                    ha_req_valid;
  logic [HA_REQ_W-1:0]     ha_req_data;
  logic                    ha_req_credit;
  logic                    ha_rsp_valid;
  logic [HA_RSP_W-1:0]     ha_rsp_data;
  logic                    ha_rsp_credit;
  logic                    ha_snp_valid;
  logic [HA_SNP_W-1:0]     ha_snp_data;
  logic                    ha_snp_credit;
  logic                    ha_srsp_valid;
  logic [HA_SRSP_W-1:0]    ha_srsp_data;
  logic                    ha_srsp_credit;
  logic                    ha_active;

  logic                    s_axil_awvalid;
  logic                    s_axil_awready;
  logic [11:0]             s_axil_awaddr;
  logic                    s_axil_wvalid;
  logic                    s_axil_wready;
  logic [31:0]             s_axil_wdata;
  logic [3:0]              s_axil_wstrb;
  logic                    s_axil_bvalid;
  logic                    s_axil_bready;
  logic [1:0]              s_axil_bresp;
  logic                    s_axil_arvalid;
  logic                    s_axil_arready;
  logic [11:0]             s_axil_araddr;
  logic                    s_axil_rvalid;
  logic                    s_axil_rready;
  logic [31:0]             s_axil_rdata;
  logic [1:0]              s_axil_rresp;
  logic                    axil_clk_out;

  logic                    pt_in_valid;
  logic [575:0]            pt_in_data;
  logic                    pt_out_valid;
  logic [575:0]            pt_out_data;

  logic                    test_mode;
  logic                    scan_en;
  logic [9:0]              scan_in;
  logic [9:0]              scan_out;
  logic                    bist_en;
  logic                    bist_done;
  logic                    bist_fail;

  roc_top dut (.*);

  always #0.5 clk = ~clk;

  // ========================================================================
  // Unknown-value monitors
  // ========================================================================

  string phase = "power-up";
  int    errors = 0;
  int    unknown_samples = 0;
  bit    control_watch = 0;
  bit    axil_watch = 0;
  string reported[$];

  task automatic fail(input string text);
    $display("FAIL reset-xcheck %s: %s", phase, text);
    errors++;
  endtask

  // Each signal is reported once per phase
  task automatic known(input string name, input logic [63:0] value);
    string key;
    if (!$isunknown(value))
      return;
    unknown_samples++;
    key = {phase, ":", name};
    foreach (reported[index])
      if (reported[index] == key)
        return;
    reported.push_back(key);
    fail($sformatf("%s is unknown (%b) at %0.1f ns", name, value, $realtime));
  endtask

  always @(negedge clk) begin
    if (control_watch) begin
      known("lnk_req0_ready", lnk_req0_ready);
      known("lnk_req1_ready", lnk_req1_ready);
      known("lnk_gnt0_valid", lnk_gnt0_valid);
      known("lnk_gnt1_valid", lnk_gnt1_valid);
      known("lnk_snp_valid", lnk_snp_valid);
      known("lnk_active", lnk_active);
      known("ha_req_valid", ha_req_valid);
      known("ha_rsp_credit", ha_rsp_credit);
      known("ha_snp_credit", ha_snp_credit);
      known("ha_srsp_valid", ha_srsp_valid);
      known("ha_active", ha_active);
      known("pt_out_valid", pt_out_valid);
      known("bist_done", bist_done);
      known("bist_fail", bist_fail);
      known("axil_clk_out", axil_clk_out);
      known("s_axil_awready", s_axil_awready);
      known("s_axil_wready", s_axil_wready);
      known("s_axil_bvalid", s_axil_bvalid);
      known("s_axil_arready", s_axil_arready);
      known("s_axil_rvalid", s_axil_rvalid);
    end
    if (axil_watch) begin
      known("s_axil_bresp", s_axil_bresp);
      known("s_axil_rdata", s_axil_rdata);
      known("s_axil_rresp", s_axil_rresp);
    end
  end

  // A gated clock reads low at the falling edge even when its enable is
  // unknown, so the forwarded clock is also sampled just after the rising edge.
  always @(posedge clk) begin
    #0.1;
    if (control_watch)
      known("axil_clk_out", axil_clk_out);
  end

  // Response valids must be 0, not unknown, from the eighth cycle of both
  // resets up to the first axil_clk_out edge after their release, where the
  // register master samples them.
  bit    valid_watch = 0;
  bit    valid_released = 0;
  string valid_reported[$];

  task automatic low(input string name, input logic value);
    string key;
    string when;
    if (value === 1'b0)
      return;
    when = "while both resets are applied";
    if (valid_released)
      when = "at the first axil_clk_out edge after both resets";
    key = {phase, ":", name, ":", when};
    foreach (valid_reported[index])
      if (valid_reported[index] == key)
        return;
    valid_reported.push_back(key);
    fail($sformatf("%s is %b at %0.1f ns, %s", name, value, $realtime, when));
  endtask

  always @(negedge clk) begin
    if (valid_watch) begin
      low("s_axil_bvalid", s_axil_bvalid);
      low("s_axil_rvalid", s_axil_rvalid);
    end
  end

  always @(posedge axil_clk_out) begin
    if (valid_released) begin
      valid_watch = 0;
      valid_released = 0;
    end
  end

  // ========================================================================
  // Clock edges and watchdog
  // ========================================================================

  int axil_edges = 0;

  always @(posedge axil_clk_out)
    axil_edges++;

  initial begin
    #20000;
    fail("watchdog: the run did not end within 20,000 cycles");
    $display("FAIL reset-xcheck: %0d errors", errors);
    $finish;
  end

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Pins change between edges, as asynchronous inputs do
  task automatic set_resets(input logic core, input logic axil);
    @(posedge clk);
    #0.3;
    rst_n = core;
    axil_rst_n = axil;
  endtask

  // ========================================================================
  // Home agent that grants every acquire
  // ========================================================================

  int  request_credits_due = 0;
  int  answer_credits_due = 0;
  bit  ha_seen_active = 0;
  logic [HA_RSP_W-1:0] response_queue[$];
  int  response_delay = 0;

  always @(negedge clk) begin
    ha_req_credit = 0;
    ha_srsp_credit = 0;
    ha_rsp_valid = 0;
    if (ha_active === 1'b1 && !ha_seen_active) begin
      request_credits_due = 8;
      answer_credits_due = 4;
    end
    ha_seen_active = ha_active === 1'b1;
    if (ha_seen_active) begin
      if (request_credits_due > 0) begin
        ha_req_credit = 1;
        request_credits_due--;
      end
      if (answer_credits_due > 0) begin
        ha_srsp_credit = 1;
        answer_credits_due--;
      end
      if (ha_req_valid === 1'b1) begin
        request_credits_due++;
        if (ha_req_data[HA_REQ_W-1 -: 2] == HA_ACQUIRE) begin
          response_queue.push_back({HA_GRANTED, ha_req_data[REGION_W-1:0]});
          response_delay = 10;
        end
      end
      if (ha_srsp_valid === 1'b1)
        answer_credits_due++;
      if (response_queue.size() > 0) begin
        if (response_delay > 0) begin
          response_delay--;
        end else begin
          ha_rsp_valid = 1;
          ha_rsp_data = response_queue.pop_front();
        end
      end
    end else begin
      response_queue.delete();
    end
  end

  // ========================================================================
  // Link layer, with the flush and one command after each core reset
  // ========================================================================

  // The flush ends this many cycles after lnk_active was seen low
  task automatic flush_after(input int delay);
    lnk_flush_done = 0;
    cycles(delay);
    @(negedge clk);
    lnk_flush_done = 1;
  endtask

  // The word waits on port 0 before lnk_active rises, so it is offered in
  // the first cycle that the port can take it.
  task automatic command_at_open(input logic [LINE_W-1:0] line);
    int waited;
    @(negedge clk);
    lnk_req0_valid = 1;
    lnk_req0_data = {OP_READ, 16'h00A5, line, 38'd0};
    waited = 0;
    while (!(lnk_req0_ready === 1'b1) && waited < 800) begin
      @(negedge clk);
      waited++;
    end
    if (lnk_active !== 1'b1)
      fail($sformatf("lnk_active did not rise within %0d cycles of the flush", waited));
    @(negedge clk);
    lnk_req0_valid = 0;
    waited = 0;
    while (lnk_gnt0_valid !== 2'b01 && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    if (lnk_gnt0_valid !== 2'b01)
      fail("the command offered at lnk_active was not answered within 400 cycles");
    else if ($isunknown(lnk_gnt0_data[GNT_SLOT_W-1:0]))
      fail($sformatf("the answer slot is unknown (%h)", lnk_gnt0_data[GNT_SLOT_W-1:0]));
  endtask

  // Every tag set and presence row is known once the ports have opened
  task automatic check_arrays();
    int unknown_words;
    unknown_words = 0;
`ifdef ROC_NETLIST
`define ROC_WAY(slice, way) dut.slice.\g_presence[way].u_presence .u_macro.mem[set]
`else
`define ROC_WAY(slice, way) dut.slice.g_presence[way].u_presence.u_macro.mem[set]
`endif
`define ROC_ARRAYS(slice) \
    for (int set = 0; set < 256; set++) begin \
      unknown_words += $isunknown(dut.slice.u_tag_array.u_macro.mem[set]); \
      unknown_words += $isunknown(`ROC_WAY(slice, 0)); \
      unknown_words += $isunknown(`ROC_WAY(slice, 1)); \
      unknown_words += $isunknown(`ROC_WAY(slice, 2)); \
      unknown_words += $isunknown(`ROC_WAY(slice, 3)); \
    end
    `ROC_ARRAYS(u_slice0)
    `ROC_ARRAYS(u_slice1)
    `ROC_ARRAYS(u_slice2)
    `ROC_ARRAYS(u_slice3)
    `ROC_ARRAYS(u_slice4)
    `ROC_ARRAYS(u_slice5)
    `ROC_ARRAYS(u_slice6)
    `ROC_ARRAYS(u_slice7)
`undef ROC_ARRAYS
`undef ROC_WAY
    if (unknown_words != 0)
      fail($sformatf("%0d tag and presence words are unknown after initialization", unknown_words));
  endtask

  // ========================================================================
  // AXI4-Lite read, offered from the first axil_clk edge after a reset
  // ========================================================================

  int ready_edges[$];

  // Returns the axil_clk edges counted from start until arready was seen
  task automatic axil_read(input logic [11:0] address, input int start, output logic [31:0] data);
    int waited;
    @(negedge clk);
    s_axil_arvalid = 1;
    s_axil_araddr = address;
    waited = 0;
    @(posedge axil_clk_out);
    while (s_axil_arready !== 1'b1 && waited < 40) begin
      @(posedge axil_clk_out);
      waited++;
    end
    ready_edges.push_back(axil_edges - start - 1);
    @(negedge axil_clk_out);
    s_axil_arvalid = 0;
    s_axil_rready = 1;
    waited = 0;
    while (s_axil_rvalid !== 1'b1 && waited < 40) begin
      @(negedge axil_clk_out);
      waited++;
    end
    data = s_axil_rdata;
    if (s_axil_rvalid !== 1'b1)
      fail($sformatf("read of %h not answered", address));
    else if ($isunknown({s_axil_rdata, s_axil_rresp}))
      fail($sformatf("read of %h answered %b with unknown data %h", address, s_axil_rresp, s_axil_rdata));
    @(negedge axil_clk_out);
    s_axil_rready = 0;
  endtask

  // The read is offered from the first axil_clk edge after the release, and
  // arready must rise within eight edges.
  task automatic read_after_release(input string what);
    int start;
    logic [31:0] data;
    start = axil_edges;
    axil_read(12'h008, start, data);
    if (ready_edges[$] > 8)
      fail($sformatf("%s: arready rose %0d axil_clk edges after the release, limit 8", what, ready_edges[$]));
    if (data !== 32'h0000_00FF)
      fail($sformatf("%s: IDLE_EN reads %h, not its reset value", what, data));
  endtask

  // The stretch must give the AXI registers four axil_clk edges in reset
  // after the synchronized pin rises, even when the divider was held.
  int stretch_edges[$];
  int edges_in_reset = 0;
  bit stretch_seen = 0;

  always @(posedge axil_clk_out) begin
    if (dut.u_reset_sync.axil_rst_n_sync === 1'b1 && dut.u_reset_sync.axil_domain_rst_n === 1'b0) begin
      edges_in_reset++;
      stretch_seen = 1;
    end
  end

  always @(posedge clk) begin
    if (stretch_seen && dut.u_reset_sync.axil_domain_rst_n === 1'b1) begin
      stretch_edges.push_back(edges_in_reset);
      if (edges_in_reset < 4)
        fail($sformatf("the AXI domain saw %0d axil_clk edges in reset after the synchronized release, limit 4",
                       edges_in_reset));
      stretch_seen = 0;
      edges_in_reset = 0;
    end
  end

  // ========================================================================
  // Phases
  // ========================================================================

  initial begin
    logic [31:0] data;
    int edges_before;

    // Power-up: both resets from time zero, every other input known
    rst_n = 0;
    axil_rst_n = 0;
    lnk_req0_valid = 0;
    lnk_req0_data = '0;
    lnk_req1_valid = 0;
    lnk_req1_data = '0;
    lnk_snp_ready = 1;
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

    // Two synchronizer flops and one output register. The register port's
    // readies and valids are watched from here too, while axil_clk is still
    // stopped, since they must be cleared without it.
    cycles(5);
    control_watch = 1;
    edges_before = axil_edges;
    @(negedge clk);
    lnk_flush_done = 0;
    cycles(3);
    valid_watch = 1;
    cycles(9);
    if (axil_edges != edges_before)
      fail($sformatf("axil_clk_out made %0d edges while both resets were applied", axil_edges - edges_before));
    set_resets(1, 1);
    valid_released = 1;
    fork
      begin
        cycles(12);
        axil_watch = 1;
        cycles(20);
        axil_read(12'h008, axil_edges, data);
        if (data !== 32'h0000_00FF)
          fail($sformatf("IDLE_EN reads %h, not its reset value", data));
      end
      flush_after(40);
      command_at_open(40'h00_1234_5600);
    join
    check_arrays();

    // Core reset alone, with a register read while it is applied
    phase = "core reset";
    set_resets(0, 1);
    fork
      begin
        cycles(5);
        axil_read(12'h004, axil_edges, data);
      end
      cycles(20);
    join
    if (data !== 32'h0)
      fail($sformatf("STATUS reads %h during the core reset, not zero", data));
    set_resets(1, 1);
    fork
      flush_after(40);
      command_at_open(40'h00_2345_6700);
    join
    check_arrays();

    // AXI reset alone, traffic and the flush left alone
    phase = "AXI reset";
    edges_before = axil_edges;
    set_resets(1, 0);
    cycles(10);
    if (axil_edges - edges_before < 4)
      fail($sformatf("axil_clk_out made %0d edges in 10 cycles of the AXI reset alone", axil_edges - edges_before));
    set_resets(1, 1);
    read_after_release("AXI reset");
    if (lnk_active !== 1'b1)
      fail("lnk_active fell during the AXI reset alone");

    // Both resets, released in one instant
    phase = "both resets";
    set_resets(0, 0);
    cycles(5);
    edges_before = axil_edges;
    cycles(3);
    valid_watch = 1;
    cycles(8);
    if (axil_edges != edges_before)
      fail($sformatf("axil_clk_out made %0d edges while both resets were applied", axil_edges - edges_before));
    set_resets(1, 1);
    valid_released = 1;
    fork
      read_after_release("both resets");
      flush_after(40);
      command_at_open(40'h00_3456_7800);
    join
    check_arrays();
    cycles(20);

    $display("reset-xcheck: AXI stretch of %0d axil_clk edges at power-up, %0d after the AXI reset, %0d after both resets",
             stretch_edges[0], stretch_edges[1], stretch_edges[2]);
    $display("reset-xcheck: arready %0d axil_clk edges after the AXI reset, %0d after both resets",
             ready_edges[2], ready_edges[3]);
    if (stretch_edges.size() != 3)
      fail($sformatf("%0d AXI stretches seen, 3 expected", stretch_edges.size()));
    if (errors == 0 && unknown_samples == 0)
      $display("PASS reset-xcheck: 0 unknown outputs after reset in 4 phases (limit 0), stretch at least 4 and ready within 8 axil_clk edges");
    else
      $display("FAIL reset-xcheck: %0d errors, %0d unknown output samples (limit 0)", errors, unknown_samples);
    $finish;
  end

endmodule
