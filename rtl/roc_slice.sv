// ==========================================================================
// roc_slice.sv : one region ownership cache slice
// ==========================================================================

module roc_slice
  import roc_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 32
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,
  input  logic                    scan_en,
  input  logic                    scan_in,
  output logic                    scan_out,
  input  logic                    bist_en,
  output logic                    bist_done,
  output logic [5:0]              bist_fail,
  input  logic                    idle_en,
  input  logic                    wake,
  output logic                    clock_stopped,
  output logic                    init_done,

  input  logic                    cmd0_valid,
  input  logic [CMD_W-1:0]        cmd0_data,
  input  logic                    cmd1_valid,
  input  logic [CMD_W-1:0]        cmd1_data,
  output logic [1:0]              cmd_credit,
  input  logic [1:0]              cpl0_valid,
  input  logic [2*SLICE_SLOT_W-1:0] cpl0_data,
  input  logic [1:0]              cpl1_valid,
  input  logic [2*SLICE_SLOT_W-1:0] cpl1_data,

  output logic                    rsp_valid,
  input  logic                    rsp_ready,
  output logic [SLICE_RSP_W-1:0]  rsp_data,
  output logic                    snp_valid,
  input  logic                    snp_ready,
  output logic [SLICE_SNP_W-1:0]  snp_data,

  output logic                    hareq_valid,
  input  logic                    hareq_ready,
  output logic [HA_REQ_W-1:0]     hareq_data,
  output logic                    hasrsp_valid,
  input  logic                    hasrsp_ready,
  output logic [HA_SRSP_W-1:0]    hasrsp_data,
  input  logic                    harsp_valid,
  input  logic [HA_RSP_W-1:0]     harsp_data,
  input  logic                    hasnp_valid,
  output logic                    hasnp_ready,
  input  logic [HA_SNP_W-1:0]     hasnp_data,

  output logic [EVENT_W-1:0]      events
);

  // ------------------------------------------------------------------------
  // Root clock gate
  // ------------------------------------------------------------------------

  logic slice_clk;
  logic root_enable;
  logic busy;
  logic busy_next;
  logic unit_busy;

  assign root_enable = busy || wake || bist_en || !rst_n || !idle_en;

  roc_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (root_enable),
    .test_enable (test_mode),
    .gated_clk   (slice_clk)
  );

  // The busy and stopped flags run on the ungated clock, so a word that
  // arrives while the gate is closed still opens it for the next cycle.
  assign busy_next = wake
                     || cmd0_valid
                     || cmd1_valid
                     || cpl0_valid != 2'b00
                     || cpl1_valid != 2'b00
                     || harsp_valid
                     || hasnp_valid
                     || unit_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= busy_next;
    end
  end

  always_ff @(posedge clk) begin
    clock_stopped <= !(root_enable || test_mode);
  end

  // ------------------------------------------------------------------------
  // Scan
  // ------------------------------------------------------------------------

  // The chain is stitched by the flow after synthesis
  assign scan_out = 1'b0;

  // ------------------------------------------------------------------------
  // Array initialization
  // ------------------------------------------------------------------------

  logic [SET_W-1:0] init_set;
  logic             init_running;

  assign init_running = !init_done;

  always_ff @(posedge slice_clk) begin
    if (!rst_n) begin
      init_set  <= '0;
      init_done <= 1'b0;
    end else if (init_running) begin
      init_set  <= init_set + 1'b1;
      init_done <= init_set == '1;
    end
  end

  // ------------------------------------------------------------------------
  // Memory BIST
  // ------------------------------------------------------------------------

  logic         bist_array_enable;
  logic         bist_array_write;
  logic [7:0]   bist_array_address;
  logic         bist_pending_read;
  logic         bist_pending_write;
  logic [5:0]   bist_pending_address;
  logic         bist_pattern;
  logic [127:0] tag_read_data;
  logic [63:0]  presence_read_data [4];
  logic [63:0]  pending_read_data;

  roc_slice_mbist u_mbist (
    .clk                (slice_clk),
    .rst_n              (rst_n),
    .bist_en            (bist_en),
    .array_enable       (bist_array_enable),
    .array_write        (bist_array_write),
    .array_address      (bist_array_address),
    .pending_read       (bist_pending_read),
    .pending_write      (bist_pending_write),
    .pending_address    (bist_pending_address),
    .pattern            (bist_pattern),
    .tag_read_data      (tag_read_data),
    .presence_read_data (presence_read_data),
    .pending_read_data  (pending_read_data),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail)
  );

  // ------------------------------------------------------------------------
  // SRAMs
  // ------------------------------------------------------------------------

  roc_sram_tag u_tag_array (
    .clk          (slice_clk),
    .bist_en      (bist_en),
    .enable       (init_running),
    .write_enable (init_running),
    .address      (init_set),
    .write_data   ('0),
    .bist_enable  (bist_array_enable),
    .bist_write   (bist_array_write),
    .bist_address (bist_array_address),
    .bist_data    (bist_pattern),
    .read_data    (tag_read_data)
  );

  for (genvar way = 0; way < 4; way++) begin : g_presence
    roc_sram_presence u_presence (
      .clk          (slice_clk),
      .bist_en      (bist_en),
      .enable       (init_running),
      .write_enable (init_running),
      .address      (init_set),
      .write_data   ('0),
      .bist_enable  (bist_array_enable),
      .bist_write   (bist_array_write),
      .bist_address (bist_array_address),
      .bist_data    (bist_pattern),
      .read_data    (presence_read_data[way])
    );
  end

  roc_sram_pending u_pending_array (
    .clk           (slice_clk),
    .bist_en       (bist_en),
    .read_enable   (1'b0),
    .read_address  ('0),
    .write_enable  (1'b0),
    .write_address ('0),
    .write_data    ('0),
    .bist_read     (bist_pending_read),
    .bist_write    (bist_pending_write),
    .bist_address  (bist_pending_address),
    .bist_data     (bist_pattern),
    .read_data     (pending_read_data)
  );

  // ------------------------------------------------------------------------
  // Outbound registers
  // ------------------------------------------------------------------------

  logic output_busy;

  roc_slice_output u_output (
    .clk                    (slice_clk),
    .rst_n                  (rst_n),
    .response_push          (1'b0),
    .response_data          ('0),
    .response_free          (),
    .release_request        (1'b0),
    .release_region         ('0),
    .release_taken          (),
    .acquire_request        (1'b0),
    .acquire_region         ('0),
    .acquire_taken          (),
    .recall_answer_request  (1'b0),
    .recall_answer_tag      ('0),
    .recall_answer_region   ('0),
    .recall_answer_taken    (),
    .refusal_answer_request (1'b0),
    .refusal_answer_tag     ('0),
    .refusal_answer_region  ('0),
    .refusal_answer_taken   (),
    .snoop_answer_request   (1'b0),
    .snoop_answer_tag       ('0),
    .snoop_answer_region    ('0),
    .snoop_answer_taken     (),
    .event_pulses           ('0),
    .rsp_valid              (rsp_valid),
    .rsp_ready              (rsp_ready),
    .rsp_data               (rsp_data),
    .hareq_valid            (hareq_valid),
    .hareq_ready            (hareq_ready),
    .hareq_data             (hareq_data),
    .hasrsp_valid           (hasrsp_valid),
    .hasrsp_ready           (hasrsp_ready),
    .hasrsp_data            (hasrsp_data),
    .events                 (events),
    .busy                   (output_busy)
  );

  assign unit_busy = init_running || output_busy;

  // Lookup, tracker, pending list, acquire table and recall engine are
  // not connected yet
  assign cmd_credit  = 2'b00;
  assign snp_valid   = 1'b0;
  assign snp_data    = '0;
  assign hasnp_ready = 1'b0;

endmodule
