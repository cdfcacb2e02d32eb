// ==========================================================================
// roc_pkg.sv : field widths and encodings shared by all units
// ==========================================================================

package roc_pkg;

  // Address fields
  localparam int LINE_W       = 40;
  localparam int REGION_W     = 34;
  localparam int OFFSET_W     = 6;
  localparam int SET_W        = 8;
  localparam int STORED_TAG_W = 26;
  localparam int SLICES       = 8;
  localparam int SLICE_W      = 3;

  // Link request word
  localparam int REQ_W        = 96;
  localparam int CMD_W        = 58;
  localparam int REQ_TAG_W    = 16;
  localparam int SLOT_W       = 19;
  localparam int ID_W         = 10;
  localparam int SLICE_ID_W   = 7;
  localparam int SLICE_SLOT_W = 15;

  localparam logic [1:0] OP_NONE  = 2'd0;
  localparam logic [1:0] OP_READ  = 2'd1;
  localparam logic [1:0] OP_WRITE = 2'd2;

  localparam logic [1:0] CPL_LINE_DONE = 2'd0;
  localparam logic [1:0] CPL_BI_CLEAN  = 2'd1;
  localparam logic [1:0] CPL_BI_DIRTY  = 2'd2;

  // Grant slots
  localparam int GNT_SLOT_W   = 28;
  localparam logic [1:0] STATUS_GRANTED = 2'd0;
  localparam logic [1:0] STATUS_RETRY   = 2'd1;
  localparam logic [1:0] STATUS_DENIED  = 2'd2;

  // Snoop word and slice answer
  localparam int SNP_W        = 50;
  localparam int SLICE_SNP_W  = 47;
  localparam int SLICE_RSP_W  = 26;

  // Home-agent channels
  localparam int HA_REQ_W     = 36;
  localparam int HA_RSP_W     = 36;
  localparam int HA_SNP_W     = 42;
  localparam int HA_SRSP_W    = 43;
  localparam int HA_SNP_TAG_W = 8;

  localparam logic [1:0] HA_ACQUIRE  = 2'd1;
  localparam logic [1:0] HA_RELEASE  = 2'd2;
  localparam logic [1:0] HA_GRANTED  = 2'd1;
  localparam logic [1:0] HA_REFUSED  = 2'd2;

  // Slice events
  localparam int EVENT_W      = 6;
  localparam int EV_GRANT     = 0;
  localparam int EV_RETRY     = 1;
  localparam int EV_DENY      = 2;
  localparam int EV_ACQUIRE   = 3;
  localparam int EV_RECALL    = 4;
  localparam int EV_ERROR     = 5;

  // Region to slice hash
  function automatic logic [SLICE_W-1:0] slice_of(input logic [REGION_W-1:0] region);
    logic [35:0] padded;
    logic [SLICE_W-1:0] folded;
    padded = {2'b00, region};
    folded = '0;
    for (int group = 0; group < 12; group++) begin
      folded = folded ^ padded[group*3 +: 3];
    end
    return folded;
  endfunction

endpackage
