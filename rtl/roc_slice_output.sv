// ==========================================================================
// roc_slice_output.sv : response queue and outbound message registers
// ==========================================================================

module roc_slice_output
  import roc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    response_push,
  input  logic [SLICE_RSP_W-1:0]  response_data,
  output logic [2:0]              response_free,

  input  logic                    release_request,
  input  logic [REGION_W-1:0]     release_region,
  output logic                    release_taken,
  input  logic                    acquire_request,
  input  logic [REGION_W-1:0]     acquire_region,
  output logic                    acquire_taken,

  input  logic                    answer_request,
  input  logic                    answer_held,
  input  logic [HA_SNP_TAG_W-1:0] answer_tag,
  input  logic [REGION_W-1:0]     answer_region,
  output logic                    answer_taken,

  input  logic [EVENT_W-1:0]      event_pulses,

  output logic                    rsp_valid,
  input  logic                    rsp_ready,
  output logic [SLICE_RSP_W-1:0]  rsp_data,
  output logic                    hareq_valid,
  input  logic                    hareq_ready,
  output logic [HA_REQ_W-1:0]     hareq_data,
  output logic                    hasrsp_valid,
  input  logic                    hasrsp_ready,
  output logic [HA_SRSP_W-1:0]    hasrsp_data,
  output logic [EVENT_W-1:0]      events,
  output logic                    busy
);

  // ------------------------------------------------------------------------
  // Response queue
  // ------------------------------------------------------------------------

  // Entry 0 drives rsp_data, so an answer leaves the slice from a register.
  localparam int RESPONSE_DEPTH = 4;

  logic [SLICE_RSP_W-1:0] response_entry [RESPONSE_DEPTH];
  logic [2:0]             response_count;
  logic                   response_pop;

  assign response_pop  = rsp_valid && rsp_ready;
  assign response_free = 3'(RESPONSE_DEPTH) - response_count;

  always_ff @(posedge clk) begin
    if (!rst_n || response_push != response_pop) begin
      if (!rst_n) begin
        response_count <= 3'd0;
      end else begin
        response_count <= response_push ? response_count + 3'd1 : response_count - 3'd1;
      end
    end
  end

  for (genvar slot = 0; slot < RESPONSE_DEPTH; slot++) begin : g_response
    logic push_here;

    assign push_here = response_push && (response_pop ? 3'(slot + 1) == response_count : 3'(slot) == response_count);

    if (slot + 1 < RESPONSE_DEPTH) begin : g_shift
      logic shift_in;

      assign shift_in = response_pop && 3'(slot + 1) < response_count;

      always_ff @(posedge clk) begin
        if (shift_in) begin
          response_entry[slot] <= response_entry[slot + 1];
        end else if (push_here) begin
          response_entry[slot] <= response_data;
        end
      end
    end else begin : g_last
      always_ff @(posedge clk) begin
        if (push_here) begin
          response_entry[slot] <= response_data;
        end
      end
    end
  end

  assign rsp_valid = response_count != 3'd0;
  assign rsp_data  = response_entry[0];

  // ------------------------------------------------------------------------
  // Home-agent requests
  // ------------------------------------------------------------------------

  // A release goes ahead of any acquire, so a victim's release always
  // reaches the home agent before the acquire that reuses its way.
  logic request_load;

  assign request_load  = (!hareq_valid || hareq_ready) && (release_request || acquire_request);
  assign release_taken = request_load && release_request;
  assign acquire_taken = request_load && !release_request;

  always_ff @(posedge clk) begin
    if (!rst_n || request_load || hareq_ready) begin
      if (!rst_n) begin
        hareq_valid <= 1'b0;
      end else begin
        hareq_valid <= request_load;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_load) begin
      hareq_data <= release_request ? {HA_RELEASE, release_region} : {HA_ACQUIRE, acquire_region};
    end
  end

  // ------------------------------------------------------------------------
  // Snoop responses
  // ------------------------------------------------------------------------

  logic answer_load;

  assign answer_load  = (!hasrsp_valid || hasrsp_ready) && answer_request;
  assign answer_taken = answer_load;

  always_ff @(posedge clk) begin
    if (!rst_n || answer_load || hasrsp_ready) begin
      if (!rst_n) begin
        hasrsp_valid <= 1'b0;
      end else begin
        hasrsp_valid <= answer_load;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (answer_load) begin
      hasrsp_data <= {answer_held, answer_tag, answer_region};
    end
  end

  // ------------------------------------------------------------------------
  // Event pulses
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n || event_pulses != '0 || events != '0) begin
      if (!rst_n) begin
        events <= '0;
      end else begin
        events <= event_pulses;
      end
    end
  end

  assign busy = rsp_valid || hareq_valid || hasrsp_valid || events != '0;

endmodule
