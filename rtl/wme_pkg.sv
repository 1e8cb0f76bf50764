// ============================================================================
// wme_pkg.sv : shared sizes, list entries and record formats
// ============================================================================
package wme_pkg;

  // Delay line
  localparam int SLOTS        = 4096;
  localparam int SLOT_W       = 12;
  localparam int ENTRY_W      = 10;
  localparam int BYTE_ADDR_W  = 14;
  localparam int EGRESS_DEPTH = 1;

  // Packet list
  localparam int PL_DEPTH = 96;
  localparam int PL_IDX_W = 7;

  // PID table
  localparam int PIDS      = 8;
  localparam int PID_IDX_W = 3;

  // Lane store and slice contexts
  localparam int STORE_WORDS  = 256;
  localparam int STORE_ADDR_W = 8;
  localparam int CTX_PER_LANE = 2;

  // Packet list entry
  typedef struct packed {
    logic [SLOT_W-1:0]    start_slot;
    logic [5:0]           beats;
    logic                 closed;
    logic                 last;
    logic                 marked;
    logic [PID_IDX_W-1:0] pid_idx;
    logic                 es_known;
    logic [7:0]           es_start;
    logic                 linked;
    logic [PL_IDX_W-1:0]  next;
    logic                 next_valid;
  } pl_entry_t;

  // Slice handed from the ingress to a lane
  typedef struct packed {
    logic [PID_IDX_W-1:0] pid_idx;
    logic [31:0]          subscriber_id;
    logic [1:0]           intra_dc_precision;
    logic                 intra_vlc_format;
    logic                 dct_type_present;
    logic [7:0]           vertical_position;
    logic [PL_IDX_W-1:0]  start_entry;
    logic [7:0]           start_offset;
  } slice_info_t;

  // Decoded elements from the lane decoder to the lane encoder
  typedef enum logic [2:0] {
    EL_COPY  = 3'd0,
    EL_DC    = 3'd1,
    EL_AC    = 3'd2,
    EL_EOB   = 3'd3,
    EL_ABORT = 3'd4
  } elem_kind_t;

  typedef struct packed {
    elem_kind_t    kind;
    logic          mb_first;
    logic          slice_last;
    logic [2:0]    block;
    logic [16:0]   pos;
    logic [23:0]   bits;
    logic [4:0]    len;
    logic [5:0]    run;
    logic [11:0]   level;
    logic [3:0]    dc_size;
    logic [7:0]    mb_col;
  } lane_elem_t;

  // Splicer rewriting limits
  localparam int D_MAX         = 511;
  localparam int REWRITE_LEAD  = 64;
  localparam int SPLIT_LEAD    = 32;
  localparam int SPLITS_W      = 7;

  // Record word types in the lane store
  localparam logic [3:0] REC_MB        = 4'h1;
  localparam logic [3:0] REC_END       = 4'h2;
  localparam logic [3:0] REC_END_ABORT = 4'h3;

endpackage
