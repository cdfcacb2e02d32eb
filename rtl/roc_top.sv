// ==========================================================================
// roc_top.sv : Malachite-ROC region ownership cache top level
// ==========================================================================

module roc_top
  import roc_pkg::*;
(
  // Link layer, west
  input  logic                   lnk_req0_valid,
  output logic                   lnk_req0_ready,
  input  logic [REQ_W-1:0]       lnk_req0_data,
  input  logic                   lnk_req1_valid,
  output logic                   lnk_req1_ready,
  input  logic [REQ_W-1:0]       lnk_req1_data,
  output logic [1:0]             lnk_gnt0_valid,
  output logic [2*GNT_SLOT_W-1:0] lnk_gnt0_data,
  output logic [1:0]             lnk_gnt1_valid,
  output logic [2*GNT_SLOT_W-1:0] lnk_gnt1_data,
  output logic                   lnk_snp_valid,
  input  logic                   lnk_snp_ready,
  output logic [SNP_W-1:0]       lnk_snp_data,
  output logic                   lnk_active,
  input  logic                   lnk_flush_done,

  // Home agent, east
  output logic                   ha_req_valid,
  output logic [HA_REQ_W-1:0]    ha_req_data,
  input  logic                   ha_req_credit,
  input  logic                   ha_rsp_valid,
  input  logic [HA_RSP_W-1:0]    ha_rsp_data,
  output logic                   ha_rsp_credit,
  input  logic                   ha_snp_valid,
  input  logic [HA_SNP_W-1:0]    ha_snp_data,
  output logic                   ha_snp_credit,
  output logic                   ha_srsp_valid,
  output logic [HA_SRSP_W-1:0]   ha_srsp_data,
  input  logic                   ha_srsp_credit,
  output logic                   ha_active,

  // AXI4-Lite registers, north
  input  logic                   s_axil_awvalid,
  output logic                   s_axil_awready,
  input  logic [11:0]            s_axil_awaddr,
  input  logic                   s_axil_wvalid,
  output logic                   s_axil_wready,
  input  logic [31:0]            s_axil_wdata,
  input  logic [3:0]             s_axil_wstrb,
  output logic                   s_axil_bvalid,
  input  logic                   s_axil_bready,
  output logic [1:0]             s_axil_bresp,
  input  logic                   s_axil_arvalid,
  output logic                   s_axil_arready,
  input  logic [11:0]            s_axil_araddr,
  output logic                   s_axil_rvalid,
  input  logic                   s_axil_rready,
  output logic [31:0]            s_axil_rdata,
  output logic [1:0]             s_axil_rresp,
  output logic                   axil_clk_out,

  // Pass-through, south to north
  input  logic                   pt_in_valid,
  input  logic [575:0]           pt_in_data,
  output logic                   pt_out_valid,
  output logic [575:0]           pt_out_data,

  // Clock, reset, test, south
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   axil_rst_n,
  input  logic                   test_mode,
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]             scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [9:0]             scan_out,
  input  logic                   bist_en,
  output logic                   bist_done,
  output logic                   bist_fail
);

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  // Core reset copies: one per slice, then one per unit of the top
  localparam int RESET_ROUTER      = SLICES;
  localparam int RESET_GATHER      = SLICES + 1;
  localparam int RESET_SNOOP_MERGE = SLICES + 2;
  localparam int RESET_HA_PORT     = SLICES + 3;
  localparam int RESET_IDLE_CTRL   = SLICES + 4;
  localparam int RESET_REGS        = SLICES + 5;
  localparam int RESET_MBIST       = SLICES + 6;
  localparam int RESET_PASSTHROUGH = SLICES + 7;
  localparam int RESET_COPIES      = SLICES + 8;

  logic                    core_rst_n_sync;
  logic [RESET_COPIES-1:0] core_rst_n;
  logic                    axil_rst_n_sync;
  logic                    axil_clk;
  logic                    axil_handshake_clk;
  logic                    axil_domain_rst_n;
  logic                    axil_open;

  roc_reset_sync #(
    .CORE_COPIES (RESET_COPIES)
  ) u_reset_sync (
    .clk               (clk),
    .rst_n             (rst_n),
    .axil_rst_n        (axil_rst_n),
    .core_rst_n_sync   (core_rst_n_sync),
    .core_rst_n        (core_rst_n),
    .axil_rst_n_sync   (axil_rst_n_sync),
    .axil_domain_rst_n (axil_domain_rst_n),
    .axil_open         (axil_open)
  );

  // The divider is held while both synchronizers read reset, so it takes
  // the synchronizer output and not a copy
  roc_clock_divider u_clock_divider (
    .clk                (clk),
    .core_rst_n         (core_rst_n_sync),
    .axil_rst_n_sync    (axil_rst_n_sync),
    .axil_domain_rst_n  (axil_domain_rst_n),
    .test_mode          (test_mode),
    .axil_clk           (axil_clk),
    .axil_handshake_clk (axil_handshake_clk),
    .axil_clk_out       (axil_clk_out)
  );

  // --------------------------------------------------------------------------
  // Slice-side nets
  // --------------------------------------------------------------------------

  logic                                 active_next;
  logic [1:0][SLICES-1:0]               cmd_valid;
  logic [1:0][1:0][CMD_W-1:0]           cmd_row_data;
  logic [1:0][SLICES-1:0][1:0]          cpl_valid;
  logic [1:0][1:0][2*SLICE_SLOT_W-1:0]  cpl_row_data;
  logic [SLICES-1:0][1:0]               cmd_credit;
  logic [SLICES-1:0]                    rsp_valid;
  logic [SLICES-1:0]                    rsp_ready;
  logic [SLICES-1:0][SLICE_RSP_W-1:0]   rsp_data;
  logic [SLICES-1:0]                    snp_valid;
  logic [SLICES-1:0]                    snp_ready;
  logic [SLICES-1:0][SLICE_SNP_W-1:0]   snp_data;
  logic [SLICES-1:0]                    hareq_valid;
  logic [SLICES-1:0]                    hareq_ready;
  logic [SLICES-1:0][HA_REQ_W-1:0]      hareq_data;
  logic [SLICES-1:0]                    hasrsp_valid;
  logic [SLICES-1:0]                    hasrsp_ready;
  logic [SLICES-1:0][HA_SRSP_W-1:0]     hasrsp_data;
  logic [SLICES-1:0]                    harsp_valid;
  logic [1:0][HA_RSP_W-1:0]             harsp_row_data;
  logic [SLICES-1:0]                    hasnp_valid;
  logic [SLICES-1:0]                    hasnp_ready;
  logic [1:0][HA_SNP_W-1:0]             hasnp_row_data;
  logic [SLICES-1:0]                    router_wake;
  logic [SLICES-1:0]                    ha_wake;
  logic [SLICES-1:0]                    wake;
  logic [SLICES-1:0]                    idle_en;
  logic [SLICES-1:0]                    idle_enable;
  logic [SLICES-1:0]                    slice_clock_stopped;
  logic [SLICES-1:0]                    slice_init_done;
  logic [SLICES-1:0]                    clock_stopped;
  logic [SLICES-1:0]                    init_done;
  logic [SLICES-1:0]                    slice_bist_done;
  logic [SLICES-1:0][5:0]               slice_bist_fail;
  logic [6*SLICES-1:0]                  sram_fail;
  logic [SLICES-1:0][EVENT_W-1:0]       slice_events;
  logic [1:0]                           word_error;
  logic                                 rsp_error;

  // --------------------------------------------------------------------------
  // Link side
  // --------------------------------------------------------------------------

  roc_router u_router (
    .clk          (clk),
    .core_rst_n   (core_rst_n[RESET_ROUTER]),
    .test_mode    (test_mode),
    .active_next  (active_next),
    .req_valid    ({lnk_req1_valid, lnk_req0_valid}),
    .req_ready    ({lnk_req1_ready, lnk_req0_ready}),
    .req_data     ({lnk_req1_data, lnk_req0_data}),
    .cmd_valid    (cmd_valid),
    .cmd_row_data (cmd_row_data),
    .cpl_valid    (cpl_valid),
    .cpl_row_data (cpl_row_data),
    .cmd_credit   (cmd_credit),
    .wake_request (router_wake),
    .word_error   (word_error)
  );

  roc_gather u_gather (
    .clk         (clk),
    .core_rst_n  (core_rst_n[RESET_GATHER]),
    .test_mode   (test_mode),
    .active_next (active_next),
    .rsp_valid   (rsp_valid),
    .rsp_ready   (rsp_ready),
    .rsp_data    (rsp_data),
    .gnt_valid   ({lnk_gnt1_valid, lnk_gnt0_valid}),
    .gnt_data    ({lnk_gnt1_data, lnk_gnt0_data})
  );

  roc_snoop_merge u_snoop_merge (
    .clk           (clk),
    .core_rst_n    (core_rst_n[RESET_SNOOP_MERGE]),
    .test_mode     (test_mode),
    .active_next   (active_next),
    .snp_valid     (snp_valid),
    .snp_ready     (snp_ready),
    .snp_data      (snp_data),
    .lnk_snp_valid (lnk_snp_valid),
    .lnk_snp_ready (lnk_snp_ready),
    .lnk_snp_data  (lnk_snp_data)
  );

  // --------------------------------------------------------------------------
  // Home-agent side
  // --------------------------------------------------------------------------

  roc_ha_port u_ha_port (
    .clk            (clk),
    .core_rst_n     (core_rst_n[RESET_HA_PORT]),
    .test_mode      (test_mode),
    .active_next    (active_next),
    .ha_active      (ha_active),
    .ha_req_valid   (ha_req_valid),
    .ha_req_data    (ha_req_data),
    .ha_req_credit  (ha_req_credit),
    .ha_rsp_valid   (ha_rsp_valid),
    .ha_rsp_data    (ha_rsp_data),
    .ha_rsp_credit  (ha_rsp_credit),
    .ha_snp_valid   (ha_snp_valid),
    .ha_snp_data    (ha_snp_data),
    .ha_snp_credit  (ha_snp_credit),
    .ha_srsp_valid  (ha_srsp_valid),
    .ha_srsp_data   (ha_srsp_data),
    .ha_srsp_credit (ha_srsp_credit),
    .hareq_valid    (hareq_valid),
    .hareq_ready    (hareq_ready),
    .hareq_data     (hareq_data),
    .hasrsp_valid   (hasrsp_valid),
    .hasrsp_ready   (hasrsp_ready),
    .hasrsp_data    (hasrsp_data),
    .harsp_valid    (harsp_valid),
    .harsp_row_data (harsp_row_data),
    .hasnp_valid    (hasnp_valid),
    .hasnp_ready    (hasnp_ready),
    .hasnp_row_data (hasnp_row_data),
    .wake_request   (ha_wake),
    .rsp_error      (rsp_error)
  );

  // --------------------------------------------------------------------------
  // Idle control, registers and memory BIST
  // --------------------------------------------------------------------------

  roc_idle_ctrl u_idle_ctrl (
    .clk                 (clk),
    .core_rst_n          (core_rst_n[RESET_IDLE_CTRL]),
    .axil_domain_rst_n   (axil_domain_rst_n),
    .bist_en             (bist_en),
    .lnk_flush_done      (lnk_flush_done),
    .router_wake         (router_wake),
    .ha_wake             (ha_wake),
    .idle_enable         (idle_enable),
    .slice_clock_stopped (slice_clock_stopped),
    .slice_init_done     (slice_init_done),
    .wake                (wake),
    .idle_en             (idle_en),
    .clock_stopped       (clock_stopped),
    .init_done           (init_done),
    .active_next         (active_next),
    .lnk_active          (lnk_active)
  );

  roc_regs u_regs (
    .clk                (clk),
    .core_rst_n         (core_rst_n[RESET_REGS]),
    .test_mode          (test_mode),
    .axil_clk           (axil_clk),
    .axil_handshake_clk (axil_handshake_clk),
    .axil_rst_n         (axil_domain_rst_n),
    .axil_open          (axil_open),
    .s_axil_awvalid     (s_axil_awvalid),
    .s_axil_awready     (s_axil_awready),
    .s_axil_awaddr      (s_axil_awaddr),
    .s_axil_wvalid      (s_axil_wvalid),
    .s_axil_wready      (s_axil_wready),
    .s_axil_wdata       (s_axil_wdata),
    .s_axil_wstrb       (s_axil_wstrb),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (s_axil_bready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_arvalid     (s_axil_arvalid),
    .s_axil_arready     (s_axil_arready),
    .s_axil_araddr      (s_axil_araddr),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (s_axil_rready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .lnk_active         (lnk_active),
    .ha_active          (ha_active),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail),
    .clock_stopped      (clock_stopped),
    .init_done          (init_done),
    .sram_fail          (sram_fail),
    .events             (slice_events),
    .top_error          ({rsp_error, word_error}),
    .idle_enable        (idle_enable)
  );

  roc_mbist_ctrl u_mbist_ctrl (
    .clk             (clk),
    .core_rst_n      (core_rst_n[RESET_MBIST]),
    .test_mode       (test_mode),
    .bist_en         (bist_en),
    .slice_bist_done (slice_bist_done),
    .slice_bist_fail (slice_bist_fail),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .sram_fail       (sram_fail)
  );

  // --------------------------------------------------------------------------
  // Pass-through
  // --------------------------------------------------------------------------

  roc_passthrough u_passthrough (
    .clk          (clk),
    .core_rst_n   (core_rst_n[RESET_PASSTHROUGH]),
    .test_mode    (test_mode),
    .pt_in_valid  (pt_in_valid),
    .pt_in_data   (pt_in_data),
    .pt_out_valid (pt_out_valid),
    .pt_out_data  (pt_out_data)
  );

  // --------------------------------------------------------------------------
  // Slices
  // --------------------------------------------------------------------------

  // Slices 0 to 3 form the south row and 4 to 7 the north row. Each row
  // shares one command, completion, response and snoop bus from the top.

  roc_slice u_slice0 (
    .clk           (clk),
    .rst_n         (core_rst_n[0]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[0]),
    .scan_out      (scan_out[0]),
    .bist_en       (bist_en),
    .bist_done     (slice_bist_done[0]),
    .bist_fail     (slice_bist_fail[0]),
    .idle_en       (idle_en[0]),
    .wake          (wake[0]),
    .clock_stopped (slice_clock_stopped[0]),
    .init_done     (slice_init_done[0]),
    .cmd0_valid    (cmd_valid[0][0]),
    .cmd0_data     (cmd_row_data[0][0]),
    .cmd1_valid    (cmd_valid[1][0]),
    .cmd1_data     (cmd_row_data[1][0]),
    .cmd_credit    (cmd_credit[0]),
    .cpl0_valid    (cpl_valid[0][0]),
    .cpl0_data     (cpl_row_data[0][0]),
    .cpl1_valid    (cpl_valid[1][0]),
    .cpl1_data     (cpl_row_data[1][0]),
    .rsp_valid     (rsp_valid[0]),
    .rsp_ready     (rsp_ready[0]),
    .rsp_data      (rsp_data[0]),
    .snp_valid     (snp_valid[0]),
    .snp_ready     (snp_ready[0]),
    .snp_data      (snp_data[0]),
    .hareq_valid   (hareq_valid[0]),
    .hareq_ready   (hareq_ready[0]),
    .hareq_data    (hareq_data[0]),
    .hasrsp_valid  (hasrsp_valid[0]),
    .hasrsp_ready  (hasrsp_ready[0]),
    .hasrsp_data   (hasrsp_data[0]),
    .harsp_valid   (harsp_valid[0]),
    .harsp_data    (harsp_row_data[0]),
    .hasnp_valid   (hasnp_valid[0]),
    .hasnp_ready   (hasnp_ready[0]),
    .hasnp_data    (hasnp_row_data[0]),
    .events        (slice_events[0])
  );

  roc_slice u_slice1 (
    .clk           (clk),
    .rst_n         (core_rst_n[1]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[1]),
    .scan_out      (scan_out[1]),
    .bist_en       (bist_en),
    .bist_done     (slice_bist_done[1]),
    .bist_fail     (slice_bist_fail[1]),
    .idle_en       (idle_en[1]),
    .wake          (wake[1]),
    .clock_stopped (slice_clock_stopped[1]),
    .init_done     (slice_init_done[1]),
    .cmd0_valid    (cmd_valid[0][1]),
    .cmd0_data     (cmd_row_data[0][0]),
    .cmd1_valid    (cmd_valid[1][1]),
    .cmd1_data     (cmd_row_data[1][0]),
    .cmd_credit    (cmd_credit[1]),
    .cpl0_valid    (cpl_valid[0][1]),
    .cpl0_data     (cpl_row_data[0][0]),
    .cpl1_valid    (cpl_valid[1][1]),
    .cpl1_data     (cpl_row_data[1][0]),
    .rsp_valid     (rsp_valid[1]),
    .rsp_ready     (rsp_ready[1]),
    .rsp_data      (rsp_data[1]),
    .snp_valid     (snp_valid[1]),
    .snp_ready     (snp_ready[1]),
    .snp_data      (snp_data[1]),
    .hareq_valid   (hareq_valid[1]),
    .hareq_ready   (hareq_ready[1]),
    .hareq_data    (hareq_data[1]),
    .hasrsp_valid  (hasrsp_valid[1]),
    .hasrsp_ready  (hasrsp_ready[1]),
    .hasrsp_data   (hasrsp_data[1]),
    .harsp_valid   (harsp_valid[1]),
    .harsp_data    (harsp_row_data[0]),
    .hasnp_valid   (hasnp_valid[1]),
    .hasnp_ready   (hasnp_ready[1]),
    .hasnp_data    (hasnp_row_data[0]),
    .events        (slice_events[1])
  );

  roc_slice u_slice2 (
    .clk           (clk),
    .rst_n         (core_rst_n[2]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[2]),
    .scan_out      (scan_out[2]),
    .bist_en       (bist_en),
    .bist_done     (slice_bist_done[2]),
    .bist_fail     (slice_bist_fail[2]),
    .idle_en       (idle_en[2]),
    .wake          (wake[2]),
    .clock_stopped (slice_clock_stopped[2]),
    .init_done     (slice_init_done[2]),
    .cmd0_valid    (cmd_valid[0][2]),
    .cmd0_data     (cmd_row_data[0][0]),
    .cmd1_valid    (cmd_valid[1][2]),
    .cmd1_data     (cmd_row_data[1][0]),
    .cmd_credit    (cmd_credit[2]),
    .cpl0_valid    (cpl_valid[0][2]),
    .cpl0_data     (cpl_row_data[0][0]),
    .cpl1_valid    (cpl_valid[1][2]),
    .cpl1_data     (cpl_row_data[1][0]),
    .rsp_valid     (rsp_valid[2]),
    .rsp_ready     (rsp_ready[2]),
    .rsp_data      (rsp_data[2]),
    .snp_valid     (snp_valid[2]),
    .snp_ready     (snp_ready[2]),
    .snp_data      (snp_data[2]),
    .hareq_valid   (hareq_valid[2]),
    .hareq_ready   (hareq_ready[2]),
    .hareq_data    (hareq_data[2]),
    .hasrsp_valid  (hasrsp_valid[2]),
    .hasrsp_ready  (hasrsp_ready[2]),
    .hasrsp_data   (hasrsp_data[2]),
    .harsp_valid   (harsp_valid[2]),
    .harsp_data    (harsp_row_data[0]),
    .hasnp_valid   (hasnp_valid[2]),
    .hasnp_ready   (hasnp_ready[2]),
    .hasnp_data    (hasnp_row_data[0]),
    .events        (slice_events[2])
  );

  roc_slice u_slice3 (
    .clk           (clk),
    .rst_n         (core_rst_n[3]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3]),
    .scan_out      (scan_out[3]),
    .bist_en       (bist_en),
    .bist_done     (slice_bist_done[3]),
    .bist_fail     (slice_bist_fail[3]),
    .idle_en       (idle_en[3]),
    .wake          (wake[3]),
    .clock_stopped (slice_clock_stopped[3]),
    .init_done     (slice_init_done[3]),
    .cmd0_valid    (cmd_valid[0][3]),
    .cmd0_data     (cmd_row_data[0][0]),
    .cmd1_valid    (cmd_valid[1][3]),
    .cmd1_data     (cmd_row_data[1][0]),
    .cmd_credit    (cmd_credit[3]),
    .cpl0_valid    (cpl_valid[0][3]),
    .cpl0_data     (cpl_row_data[0][0]),
    .cpl1_valid    (cpl_valid[1][3]),
    .cpl1_data     (cpl_row_data[1][0]),
    .rsp_valid     (rsp_valid[3]),
    .rsp_ready     (rsp_ready[3]),
    .rsp_data      (rsp_data[3]),
    .snp_valid     (snp_valid[3]),
    .snp_ready     (snp_ready[3]),
    .snp_data      (snp_data[3]),
    .hareq_valid   (hareq_valid[3]),
    .hareq_ready   (hareq_ready[3]),
    .hareq_data    (hareq_data[3]),
    .hasrsp_valid  (hasrsp_valid[3]),
    .hasrsp_ready  (hasrsp_ready[3]),
    .hasrsp_data   (hasrsp_data[3]),
    .harsp_valid   (harsp_valid[3]),
    .harsp_data    (harsp_row_data[0]),
    .hasnp_valid   (hasnp_valid[3]),
    .hasnp_ready   (hasnp_ready[3]),
    .hasnp_data    (hasnp_row_data[0]),
    .events        (slice_events[3])
  );

  roc_slice u_slice4 (
    .clk           (clk),
    .rst_n         (core_rst_n[4]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[4]),
    .scan_out      (scan_out[4]),
    .bist_en       (bist_en),
    .bist_done     (slice_bist_done[4]),
    .bist_fail     (slice_bist_fail[4]),
    .idle_en       (idle_en[4]),
    .wake          (wake[4]),
    .clock_stopped (slice_clock_stopped[4]),
    .init_done     (slice_init_done[4]),
    .cmd0_valid    (cmd_valid[0][4]),
    .cmd0_data     (cmd_row_data[0][1]),
    .cmd1_valid    (cmd_valid[1][4]),
    .cmd1_data     (cmd_row_data[1][1]),
    .cmd_credit    (cmd_credit[4]),
    .cpl0_valid    (cpl_valid[0][4]),
    .cpl0_data     (cpl_row_data[0][1]),
    .cpl1_valid    (cpl_valid[1][4]),
    .cpl1_data     (cpl_row_data[1][1]),
    .rsp_valid     (rsp_valid[4]),
    .rsp_ready     (rsp_ready[4]),
    .rsp_data      (rsp_data[4]),
    .snp_valid     (snp_valid[4]),
    .snp_ready     (snp_ready[4]),
    .snp_data      (snp_data[4]),
    .hareq_valid   (hareq_valid[4]),
    .hareq_ready   (hareq_ready[4]),
    .hareq_data    (hareq_data[4]),
    .hasrsp_valid  (hasrsp_valid[4]),
    .hasrsp_ready  (hasrsp_ready[4]),
    .hasrsp_data   (hasrsp_data[4]),
    .harsp_valid   (harsp_valid[4]),
    .harsp_data    (harsp_row_data[1]),
    .hasnp_valid   (hasnp_valid[4]),
    .hasnp_ready   (hasnp_ready[4]),
    .hasnp_data    (hasnp_row_data[1]),
    .events        (slice_events[4])
  );

  roc_slice u_slice5 (
    .clk           (clk),
    .rst_n         (core_rst_n[5]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[5]),
    .scan_out      (scan_out[5]),
    .bist_en       (bist_en),
    .bist_done     (slice_bist_done[5]),
    .bist_fail     (slice_bist_fail[5]),
    .idle_en       (idle_en[5]),
    .wake          (wake[5]),
    .clock_stopped (slice_clock_stopped[5]),
    .init_done     (slice_init_done[5]),
    .cmd0_valid    (cmd_valid[0][5]),
    .cmd0_data     (cmd_row_data[0][1]),
    .cmd1_valid    (cmd_valid[1][5]),
    .cmd1_data     (cmd_row_data[1][1]),
    .cmd_credit    (cmd_credit[5]),
    .cpl0_valid    (cpl_valid[0][5]),
    .cpl0_data     (cpl_row_data[0][1]),
    .cpl1_valid    (cpl_valid[1][5]),
    .cpl1_data     (cpl_row_data[1][1]),
    .rsp_valid     (rsp_valid[5]),
    .rsp_ready     (rsp_ready[5]),
    .rsp_data      (rsp_data[5]),
    .snp_valid     (snp_valid[5]),
    .snp_ready     (snp_ready[5]),
    .snp_data      (snp_data[5]),
    .hareq_valid   (hareq_valid[5]),
    .hareq_ready   (hareq_ready[5]),
    .hareq_data    (hareq_data[5]),
    .hasrsp_valid  (hasrsp_valid[5]),
    .hasrsp_ready  (hasrsp_ready[5]),
    .hasrsp_data   (hasrsp_data[5]),
    .harsp_valid   (harsp_valid[5]),
    .harsp_data    (harsp_row_data[1]),
    .hasnp_valid   (hasnp_valid[5]),
    .hasnp_ready   (hasnp_ready[5]),
    .hasnp_data    (hasnp_row_data[1]),
    .events        (slice_events[5])
  );

  roc_slice u_slice6 (
    .clk           (clk),
    .rst_n         (core_rst_n[6]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[6]),
    .scan_out      (scan_out[6]),
    .bist_en       (bist_en),
    .bist_done     (slice_bist_done[6]),
    .bist_fail     (slice_bist_fail[6]),
    .idle_en       (idle_en[6]),
    .wake          (wake[6]),
    .clock_stopped (slice_clock_stopped[6]),
    .init_done     (slice_init_done[6]),
    .cmd0_valid    (cmd_valid[0][6]),
    .cmd0_data     (cmd_row_data[0][1]),
    .cmd1_valid    (cmd_valid[1][6]),
    .cmd1_data     (cmd_row_data[1][1]),
    .cmd_credit    (cmd_credit[6]),
    .cpl0_valid    (cpl_valid[0][6]),
    .cpl0_data     (cpl_row_data[0][1]),
    .cpl1_valid    (cpl_valid[1][6]),
    .cpl1_data     (cpl_row_data[1][1]),
    .rsp_valid     (rsp_valid[6]),
    .rsp_ready     (rsp_ready[6]),
    .rsp_data      (rsp_data[6]),
    .snp_valid     (snp_valid[6]),
    .snp_ready     (snp_ready[6]),
    .snp_data      (snp_data[6]),
    .hareq_valid   (hareq_valid[6]),
    .hareq_ready   (hareq_ready[6]),
    .hareq_data    (hareq_data[6]),
    .hasrsp_valid  (hasrsp_valid[6]),
    .hasrsp_ready  (hasrsp_ready[6]),
    .hasrsp_data   (hasrsp_data[6]),
    .harsp_valid   (harsp_valid[6]),
    .harsp_data    (harsp_row_data[1]),
    .hasnp_valid   (hasnp_valid[6]),
    .hasnp_ready   (hasnp_ready[6]),
    .hasnp_data    (hasnp_row_data[1]),
    .events        (slice_events[6])
  );

  roc_slice u_slice7 (
    .clk           (clk),
    .rst_n         (core_rst_n[7]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7]),
    .scan_out      (scan_out[7]),
    .bist_en       (bist_en),
    .bist_done     (slice_bist_done[7]),
    .bist_fail     (slice_bist_fail[7]),
    .idle_en       (idle_en[7]),
    .wake          (wake[7]),
    .clock_stopped (slice_clock_stopped[7]),
    .init_done     (slice_init_done[7]),
    .cmd0_valid    (cmd_valid[0][7]),
    .cmd0_data     (cmd_row_data[0][1]),
    .cmd1_valid    (cmd_valid[1][7]),
    .cmd1_data     (cmd_row_data[1][1]),
    .cmd_credit    (cmd_credit[7]),
    .cpl0_valid    (cpl_valid[0][7]),
    .cpl0_data     (cpl_row_data[0][1]),
    .cpl1_valid    (cpl_valid[1][7]),
    .cpl1_data     (cpl_row_data[1][1]),
    .rsp_valid     (rsp_valid[7]),
    .rsp_ready     (rsp_ready[7]),
    .rsp_data      (rsp_data[7]),
    .snp_valid     (snp_valid[7]),
    .snp_ready     (snp_ready[7]),
    .snp_data      (snp_data[7]),
    .hareq_valid   (hareq_valid[7]),
    .hareq_ready   (hareq_ready[7]),
    .hareq_data    (hareq_data[7]),
    .hasrsp_valid  (hasrsp_valid[7]),
    .hasrsp_ready  (hasrsp_ready[7]),
    .hasrsp_data   (hasrsp_data[7]),
    .harsp_valid   (harsp_valid[7]),
    .harsp_data    (harsp_row_data[1]),
    .hasnp_valid   (hasnp_valid[7]),
    .hasnp_ready   (hasnp_ready[7]),
    .hasnp_data    (hasnp_row_data[1]),
    .events        (slice_events[7])
  );

  // The top's own two chains are stitched by the flow
  assign scan_out[9:8] = 2'b00;

endmodule
