// ==========================================================================
// roc_ha_port.sv : credited home-agent channels and slice arbitration
// ==========================================================================

module roc_ha_port
  import roc_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 core_rst_n,
  input  logic                                 test_mode,
  input  logic                                 active_next,
  output logic                                 ha_active,

  output logic                                 ha_req_valid,
  output logic [HA_REQ_W-1:0]                  ha_req_data,
  input  logic                                 ha_req_credit,
  input  logic                                 ha_rsp_valid,
  input  logic [HA_RSP_W-1:0]                  ha_rsp_data,
  output logic                                 ha_rsp_credit,
  input  logic                                 ha_snp_valid,
  input  logic [HA_SNP_W-1:0]                  ha_snp_data,
  output logic                                 ha_snp_credit,
  output logic                                 ha_srsp_valid,
  output logic [HA_SRSP_W-1:0]                 ha_srsp_data,
  input  logic                                 ha_srsp_credit,

  input  logic [SLICES-1:0]                    hareq_valid,
  output logic [SLICES-1:0]                    hareq_ready,
  input  logic [SLICES-1:0][HA_REQ_W-1:0]      hareq_data,
  input  logic [SLICES-1:0]                    hasrsp_valid,
  output logic [SLICES-1:0]                    hasrsp_ready,
  input  logic [SLICES-1:0][HA_SRSP_W-1:0]     hasrsp_data,
  output logic [SLICES-1:0]                    harsp_valid,
  output logic [1:0][HA_RSP_W-1:0]             harsp_row_data,
  output logic [SLICES-1:0]                    hasnp_valid,
  input  logic [SLICES-1:0]                    hasnp_ready,
  output logic [1:0][HA_SNP_W-1:0]             hasnp_row_data,

  output logic [SLICES-1:0]                    wake_request,
  output logic                                 rsp_error
);

  localparam int ROWS            = 2;
  localparam int ROW_SLICES      = SLICES / ROWS;
  localparam int INBOUND_CREDITS = 4;

  logic [1:0][SLICES-1:0] outbound_valid;
  logic [1:0][SLICES-1:0] outbound_grant;
  logic [1:0]             outbound_credit_in;
  logic [1:0]             outbound_send;
  logic [SLICES-1:0]      harsp_valid_next;
  logic [SLICES-1:0]      hasnp_valid_next;
  logic [1:0]             inbound_returned;
  logic [1:0]             inbound_credit;

  function automatic logic [SLICES-1:0] lowest_set(input logic [SLICES-1:0] bits);
    return bits & (~bits + SLICES'(1));
  endfunction


  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ha_active <= 1'b0;
    end else begin
      ha_active <= active_next;
    end
  end

  // --------------------------------------------------------------------------
  // Outbound arbitration and credits
  // --------------------------------------------------------------------------

  assign outbound_valid[0]     = hareq_valid;
  assign outbound_valid[1]     = hasrsp_valid;
  assign outbound_credit_in[0] = ha_req_credit;
  assign outbound_credit_in[1] = ha_srsp_credit;

  // Channel 0 is ha_req, channel 1 ha_srsp. The ready to a slice is a grant
  // registered one cycle ahead for a word that is already waiting, and the
  // credit is spent when the grant is given.
  for (genvar channel = 0; channel < 2; channel++) begin : g_outbound

    logic [SLICES-1:0] waiting;
    logic [SLICES-1:0] upper;
    logic [SLICES-1:0] pick;
    logic              granting;
    logic [SLICES-1:0] after_last;
    logic [4:0]        credit;

    // Round robin from the slice after the last one granted
    assign waiting  = outbound_valid[channel] & ~outbound_grant[channel];
    assign upper    = waiting & after_last;
    assign granting = waiting != '0 && credit != 5'd0;
    assign pick     = (upper != '0 ? lowest_set(upper) : lowest_set(waiting)) & {SLICES{granting}};

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        outbound_grant[channel] <= '0;
        after_last              <= '1;
        outbound_send[channel]  <= 1'b0;
      end else begin
        outbound_grant[channel] <= pick;
        if (granting) begin
          after_last <= ~((pick << 1) - SLICES'(1));
        end
        outbound_send[channel] <= (outbound_valid[channel] & outbound_grant[channel]) != '0 && active_next;
      end
    end

    always_ff @(posedge clk) begin
      if (!core_rst_n || !ha_active) begin
        credit <= 5'd0;
      end else begin
        credit <= credit - 5'(granting) + 5'(outbound_credit_in[channel]);
      end
    end

  end

  assign hareq_ready   = outbound_grant[0];
  assign hasrsp_ready  = outbound_grant[1];
  assign ha_req_valid  = outbound_send[0];
  assign ha_srsp_valid = outbound_send[1];

  // --------------------------------------------------------------------------
  // Outbound shared buses
  // --------------------------------------------------------------------------

  logic [ROWS-1:0][HA_REQ_W-1:0]  req_row_word;
  logic [ROWS-1:0][HA_SRSP_W-1:0] srsp_row_word;
  logic                           req_clk;
  logic                           srsp_clk;

  always_comb begin
    req_row_word  = '0;
    srsp_row_word = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      req_row_word[slice / ROW_SLICES]  = req_row_word[slice / ROW_SLICES]
                                        | (hareq_data[slice] & {HA_REQ_W{outbound_grant[0][slice]}});
      srsp_row_word[slice / ROW_SLICES] = srsp_row_word[slice / ROW_SLICES]
                                        | (hasrsp_data[slice] & {HA_SRSP_W{outbound_grant[1][slice]}});
    end
  end

  roc_clock_gate u_req_gate (
    .clk         (clk),
    .enable      (outbound_grant[0] != '0),
    .test_enable (test_mode),
    .gated_clk   (req_clk)
  );

  always_ff @(posedge req_clk) begin
    ha_req_data <= req_row_word[0] | req_row_word[1];
  end

  roc_clock_gate u_srsp_gate (
    .clk         (clk),
    .enable      (outbound_grant[1] != '0),
    .test_enable (test_mode),
    .gated_clk   (srsp_clk)
  );

  always_ff @(posedge srsp_clk) begin
    ha_srsp_data <= srsp_row_word[0] | srsp_row_word[1];
  end

  // --------------------------------------------------------------------------
  // Acquire responses
  // --------------------------------------------------------------------------

  // Every response is passed on in the cycle after it lands, so one
  // landing register is enough for the four credits.
  logic                rsp_landed;
  logic [HA_RSP_W-1:0] rsp_word;
  logic                rsp_land_clk;
  logic                rsp_known;
  logic [SLICE_W-1:0]  rsp_slice;

  roc_clock_gate u_rsp_land_gate (
    .clk         (clk),
    .enable      (ha_rsp_valid),
    .test_enable (test_mode),
    .gated_clk   (rsp_land_clk)
  );

  always_ff @(posedge rsp_land_clk) begin
    rsp_word <= ha_rsp_data;
  end

  assign rsp_known = rsp_word[35:34] == HA_GRANTED || rsp_word[35:34] == HA_REFUSED;
  assign rsp_slice = slice_of(rsp_word[REGION_W-1:0]);

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_rsp_steer
    assign harsp_valid_next[slice] = rsp_landed && rsp_known && rsp_slice == slice[SLICE_W-1:0];
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      rsp_landed  <= 1'b0;
      harsp_valid <= '0;
      rsp_error   <= 1'b0;
    end else begin
      rsp_landed  <= ha_rsp_valid && ha_active && active_next;
      harsp_valid <= harsp_valid_next;
      rsp_error   <= rsp_landed && !rsp_known;
    end
  end

  assign inbound_returned[0] = rsp_landed;

  for (genvar row = 0; row < ROWS; row++) begin : g_rsp_row

    logic                rsp_row_clk;
    logic [HA_RSP_W-1:0] row_word;

    roc_clock_gate u_rsp_row_gate (
      .clk         (clk),
      .enable      (harsp_valid_next[row*ROW_SLICES +: ROW_SLICES] != '0),
      .test_enable (test_mode),
      .gated_clk   (rsp_row_clk)
    );

    always_ff @(posedge rsp_row_clk) begin
      row_word <= rsp_word;
    end

    assign harsp_row_data[row] = row_word;

  end

  // --------------------------------------------------------------------------
  // Conflict snoops
  // --------------------------------------------------------------------------

  logic [INBOUND_CREDITS-1:0]                 snp_entry_valid;
  logic [INBOUND_CREDITS-1:0][HA_SNP_W-1:0]   snp_entry_data;
  logic [1:0]                                 snp_write_pointer;
  logic [1:0]                                 snp_read_pointer;
  logic                                       snp_write;
  logic                                       snp_head_valid;
  logic [HA_SNP_W-1:0]                        snp_head;
  logic [SLICE_W-1:0]                         snp_slice;
  logic                                       snp_stage_free;
  logic                                       snp_pop;

  assign snp_write = ha_snp_valid && ha_active;

  for (genvar entry = 0; entry < INBOUND_CREDITS; entry++) begin : g_snp_entry

    logic                snp_entry_clk;
    logic [HA_SNP_W-1:0] word;

    roc_clock_gate u_snp_entry_gate (
      .clk         (clk),
      .enable      (snp_write && snp_write_pointer == entry[1:0]),
      .test_enable (test_mode),
      .gated_clk   (snp_entry_clk)
    );

    always_ff @(posedge snp_entry_clk) begin
      word <= ha_snp_data;
    end

    assign snp_entry_data[entry] = word;

  end

  assign snp_head_valid = snp_entry_valid[snp_read_pointer];
  assign snp_head       = snp_entry_data[snp_read_pointer];
  assign snp_slice      = slice_of(snp_head[REGION_W-1:0]);

  // A snoop waits in the stage until its slice has room
  assign snp_stage_free = (hasnp_valid & ~hasnp_ready) == '0;
  assign snp_pop        = snp_head_valid && snp_stage_free;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_snp_steer
    assign hasnp_valid_next[slice] = (hasnp_valid[slice] && !hasnp_ready[slice])
                                  || (snp_pop && snp_slice == slice[SLICE_W-1:0]);
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n || !active_next) begin
      snp_entry_valid   <= '0;
      snp_write_pointer <= '0;
      snp_read_pointer  <= '0;
      hasnp_valid       <= '0;
    end else begin
      for (int entry = 0; entry < INBOUND_CREDITS; entry++) begin
        if (snp_write && snp_write_pointer == 2'(entry)) begin
          snp_entry_valid[entry] <= 1'b1;
        end else if (snp_pop && snp_read_pointer == 2'(entry)) begin
          snp_entry_valid[entry] <= 1'b0;
        end
      end
      snp_write_pointer <= snp_write_pointer + 2'(snp_write);
      snp_read_pointer  <= snp_read_pointer + 2'(snp_pop);
      hasnp_valid       <= hasnp_valid_next;
    end
  end

  assign inbound_returned[1] = snp_pop;

  for (genvar row = 0; row < ROWS; row++) begin : g_snp_row

    logic                snp_row_clk;
    logic [HA_SNP_W-1:0] row_word;

    roc_clock_gate u_snp_row_gate (
      .clk         (clk),
      .enable      (snp_pop && snp_slice[SLICE_W-1] == row[0]),
      .test_enable (test_mode),
      .gated_clk   (snp_row_clk)
    );

    always_ff @(posedge snp_row_clk) begin
      row_word <= snp_head;
    end

    assign hasnp_row_data[row] = row_word;

  end

  // --------------------------------------------------------------------------
  // Inbound credit return
  // --------------------------------------------------------------------------

  // Channel 0 is ha_rsp, channel 1 ha_snp. The owed count starts at the full
  // four, so the first four cycles of ha_active return them one per cycle,
  // and entries freed meanwhile are returned after them.
  for (genvar channel = 0; channel < 2; channel++) begin : g_inbound

    logic [2:0] owed;

    always_ff @(posedge clk) begin
      if (!core_rst_n || !active_next) begin
        owed                    <= 3'(INBOUND_CREDITS);
        inbound_credit[channel] <= 1'b0;
      end else begin
        owed                    <= owed - 3'(owed != 3'd0) + 3'(inbound_returned[channel]);
        inbound_credit[channel] <= owed != 3'd0;
      end
    end

  end

  assign ha_rsp_credit = inbound_credit[0];
  assign ha_snp_credit = inbound_credit[1];

  // --------------------------------------------------------------------------
  // Wake requests
  // --------------------------------------------------------------------------

  assign wake_request = harsp_valid_next | hasnp_valid_next;

endmodule
