// ============================================================================
// es_scanner.sv : start codes and picture fields of marked PIDs
// ============================================================================
module es_scanner
  import wme_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic [PIDS-1:0]            pid_changed,
  input  logic [PIDS-1:0]            pid_reset,

  input  logic                       es_valid,
  input  logic [31:0]                es_data,
  input  logic [2:0]                 es_count,
  input  logic                       es_packet_first,
  input  logic                       es_packet_end,
  input  logic                       es_parse,
  input  logic [PID_IDX_W-1:0]       es_pid,
  input  logic                       es_gap,
  input  logic [PL_IDX_W-1:0]        es_entry,
  input  logic [5:0]                 es_run_beat,

  output logic                       event_end,
  output logic [15:0]                event_bytes,
  output logic [1:0]                 event_end_at,
  output logic                       event_abort,
  output logic                       event_offer,
  output logic [PID_IDX_W-1:0]       event_pid,
  output logic [7:0]                 event_position,
  output logic [PL_IDX_W-1:0]        event_entry,
  output logic [7:0]                 event_offset,
  output logic [1:0]                 event_dc_precision,
  output logic                       event_vlc_format,
  output logic                       event_dct_type
);

  typedef enum logic [2:0] {
    HDR_NONE     = 3'd0,
    HDR_PICTURE  = 3'd1,
    HDR_EXT      = 3'd2,
    HDR_SEQ_EXT  = 3'd3,
    HDR_PIC_EXT  = 3'd4
  } header_t;

  // Parse context of one PID
  typedef struct packed {
    logic [23:0] recent;
    logic [1:0]  recent_count;
    header_t     header;
    logic [2:0]  header_byte;
    logic [2:0]  coding_type;
    logic [1:0]  chroma_format;
    logic [1:0]  dc_precision;
    logic [1:0]  picture_structure;
    logic        frame_pred_frame_dct;
    logic        concealment;
    logic        vlc_format;
    logic [15:0] slice_count;
  } context_t;

  context_t              contexts [PIDS];
  context_t              work;
  context_t              next;

  logic [1:0]            es_first;
  logic [31:0]           aligned;
  logic [6:0][7:0]       window;
  logic [6:0]            window_ok;
  logic [3:0]            prefix_end;
  logic [3:0]            code_value;
  logic                  end_found;
  logic [1:0]            end_at;
  logic                  code_found;
  logic [1:0]            code_at;
  logic [7:0]            code;
  logic                  slice_code;
  logic                  offer;
  logic                  active;
  logic [2:0]            slice_rest;

  assign active = es_valid & es_parse & ~es_packet_first;

  // --------------------------------------------------------------------------
  // Window of the last three bytes and this beat's stream bytes
  // --------------------------------------------------------------------------
  assign es_first = 2'(3'd4 - es_count);
  assign aligned  = es_data << (8 * es_first);

  always_comb begin
    window[0] = work.recent[23:16];
    window[1] = work.recent[15:8];
    window[2] = work.recent[7:0];
    for (int i = 0; i < 4; i++) begin
      window[3+i] = aligned[31-8*i -: 8];
    end
    for (int k = 0; k < 3; k++) begin
      window_ok[k] = (2'(k) >= 2'(3 - work.recent_count));
    end
    for (int i = 0; i < 4; i++) begin
      window_ok[3+i] = (3'(i) < es_count);
    end
  end

  // A prefix ends on its 01 byte, and the code value follows it
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      prefix_end[i] = window_ok[i+1] & window_ok[i+3]
                    & (window[i+1] == 8'h00) & (window[i+2] == 8'h00) & (window[i+3] == 8'h01);
      code_value[i] = window_ok[i] & window_ok[i+3]
                    & (window[i] == 8'h00) & (window[i+1] == 8'h00) & (window[i+2] == 8'h01);
    end
  end

  always_comb begin
    end_found  = 1'b0;
    end_at     = 2'd0;
    code_found = 1'b0;
    code_at    = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (prefix_end[i]) begin
        end_found = 1'b1;
        end_at    = 2'(i);
      end
      if (code_value[i]) begin
        code_found = 1'b1;
        code_at    = 2'(i);
      end
    end
  end

  assign code       = aligned[31 - 8*code_at -: 8];
  assign slice_rest = es_count - 3'(code_at) - 3'd1;
  assign slice_code = code_found & (code >= 8'h01) & (code <= 8'hAF);

  // --------------------------------------------------------------------------
  // Header fields, byte by byte
  // --------------------------------------------------------------------------
  always_comb begin
    logic [7:0] value;
    logic [2:0] recent_sum;
    next = work;
    for (int i = 0; i < 4; i++) begin
      value = aligned[31-8*i -: 8];
      if (3'(i) < es_count) begin
        if (code_value[i]) begin
          next.header_byte = 3'd0;
          case (value)
            8'h00:   next.header = HDR_PICTURE;
            8'hB5:   next.header = HDR_EXT;
            default: next.header = HDR_NONE;
          endcase
        end else if (next.header != HDR_NONE) begin
          next.header_byte = next.header_byte + 1'b1;
          case (next.header)
            HDR_PICTURE: begin
              if (next.header_byte == 3'd2) begin
                next.coding_type = value[5:3];
                next.header      = HDR_NONE;
              end
            end
            HDR_EXT: begin
              if (value[7:4] == 4'h1) begin
                next.header = HDR_SEQ_EXT;
              end else if (value[7:4] == 4'h8) begin
                next.header = HDR_PIC_EXT;
              end else begin
                next.header = HDR_NONE;
              end
            end
            HDR_SEQ_EXT: begin
              if (next.header_byte == 3'd2) begin
                next.chroma_format = value[2:1];
                next.header        = HDR_NONE;
              end
            end
            default: begin
              if (next.header_byte == 3'd3) begin
                next.dc_precision      = value[3:2];
                next.picture_structure = value[1:0];
              end
              if (next.header_byte == 3'd4) begin
                next.frame_pred_frame_dct = value[6];
                next.concealment          = value[5];
                next.vlc_format           = value[3];
                next.header               = HDR_NONE;
              end
            end
          endcase
        end
      end
    end

    // Last three stream bytes
    case (es_count)
      3'd0:    next.recent = work.recent;
      3'd1:    next.recent = {work.recent[15:0], aligned[31:24]};
      3'd2:    next.recent = {work.recent[7:0], aligned[31:16]};
      3'd3:    next.recent = aligned[31:8];
      default: next.recent = aligned[23:0];
    endcase
    recent_sum        = 3'(work.recent_count) + es_count;
    next.recent_count = (recent_sum >= 3'd3) ? 2'd3 : 2'(recent_sum);

    // Stream bytes after the byte that holds slice_vertical_position
    if (slice_code) begin
      next.slice_count = 16'(slice_rest);
    end else begin
      next.slice_count = work.slice_count + 16'(es_count);
    end
  end

  // Fields in force at the slice start code
  assign offer = slice_code & (work.coding_type == 3'd1) & (work.chroma_format == 2'b01)
               & ~work.concealment;

  // --------------------------------------------------------------------------
  // Context load and store
  // --------------------------------------------------------------------------
  function automatic context_t context_reset();
    context_t value;
    value                   = '0;
    value.header            = HDR_NONE;
    value.picture_structure = 2'b11;
    return value;
  endfunction

  always_ff @(posedge clk) begin
    if (es_valid && es_parse) begin
      if (es_packet_first) begin
        work <= contexts[es_pid];
      end else begin
        work <= next;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < PIDS; i++) begin
      if (rst || pid_reset[i]) begin
        contexts[i] <= context_reset();
      end else if (active && es_packet_end && es_pid == PID_IDX_W'(i)) begin
        contexts[i] <= next;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    event_end          <= active & end_found & ~pid_changed[es_pid];
    event_abort        <= es_valid & es_packet_first & es_gap & ~pid_changed[es_pid];
    event_offer        <= active & offer & ~pid_changed[es_pid];
    event_pid          <= es_pid;
    event_bytes        <= work.slice_count - 16'd2;
    event_end_at       <= end_at;
    event_position     <= code;
    event_entry        <= es_entry;
    event_offset       <= {es_run_beat, 2'b00} + 8'(es_first) + 8'(code_at);
    event_dc_precision <= work.dc_precision;
    event_vlc_format   <= work.vlc_format;
    event_dct_type     <= (work.picture_structure == 2'b11) & ~work.frame_pred_frame_dct;
  end

endmodule
