// ============================================================================
// lane_elem_check.sv : element stream into the lane encoder
// ============================================================================
// The lane unit benches include this file, so that they carry the checker
// also when it is left off the command line. The guard keeps one copy.
`ifndef LANE_ELEM_CHECK_SV
`define LANE_ELEM_CHECK_SV

module lane_elem_check
  import wme_pkg::*;
(
  input logic        clk,
  input logic        rst,
  input logic        slice_start,
  input slice_info_t slice_info,
  input logic        elem_valid,
  input logic        elem_ready,
  input elem_kind_t  elem_kind,
  input logic        elem_first,
  input logic        elem_last,
  input logic [2:0]  elem_block,
  input logic [4:0]  elem_len,
  input logic        elem_column,
  input logic [23:0] elem_code
);

  // --------------------------------------------------------------------------
  // Code lengths
  // --------------------------------------------------------------------------
  // A DC element is the dct_dc_size code of table B-12 (luminance) or B-13
  // (chrominance) and the differential together, indexed by the size.
  localparam int LUMA_DC [12]   = '{3, 3, 4, 6, 7, 9, 11, 13, 15, 17, 19, 20};
  localparam int CHROMA_DC [12] = '{2, 3, 4, 6, 8, 10, 12, 14, 16, 18, 20, 21};

  localparam logic [15:0] MB_ESCAPE = 16'h0008;

  function automatic int dc_length(input logic chroma, input logic [11:0] differential);
    logic [11:0] magnitude;
    int          size;
    magnitude = differential[11] ? -differential : differential;
    size = 0;
    for (int b = 0; b < 12; b++) begin
      if (magnitude[b]) begin
        size = b + 1;
      end
    end
    if (size > 11) begin
      return -1;
    end
    return chroma ? CHROMA_DC[size] : LUMA_DC[size];
  endfunction

  // --------------------------------------------------------------------------
  // Reporting
  // --------------------------------------------------------------------------
  // Failures name the lane of the top, or the unit's instance in a unit bench
  int    failures = 0;
  int    cycle = 0;
  string path;
  string lane;

  initial begin
    path = $sformatf("%m");
    lane = path;
    for (int i = path.len() - 1; i > 0; i--) begin
      if (path[i] == ".") begin
        lane = path.substr(0, i - 1);
        break;
      end
    end
    for (int i = 0; i + 7 < path.len(); i++) begin
      if (path.substr(i, i + 6) == "g_lane[") begin
        for (int j = i + 7; j < path.len(); j++) begin
          if (path[j] == "]") begin
            lane = {"lane ", path.substr(i + 7, j - 1)};
            break;
          end
        end
      end
    end
  end

  function automatic void fail(input string rule, input string values);
    failures++;
    if (failures <= 20) begin
      $display("CHECK FAILED %s %s: cycle %0d, %s, %s", "lane_encoder", rule, cycle, lane, values);
    end
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // --------------------------------------------------------------------------
  // Element on the port
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] {
    AT_HEADER,
    AT_ESCAPES,
    AT_MACROBLOCK
  } place_t;

  logic [37:0] element;
  logic        handshake;
  logic        ends_slice;
  logic        escape;

  assign element    = {elem_kind, elem_first, elem_last, elem_block, elem_len, elem_column,
                       elem_code};
  assign handshake  = elem_valid && elem_ready;
  assign ends_slice = elem_kind == EL_ABORT || elem_last;
  assign escape     = elem_kind == EL_COPY && !elem_column && elem_len == 5'd11
                      && elem_code[15:0] == MB_ESCAPE;

  // --------------------------------------------------------------------------
  // Rules
  // --------------------------------------------------------------------------
  // The content rules judge an element once, in the first cycle it is shown.
  // The order rules follow the handshakes.
  logic        open;
  logic        table_one;
  place_t      place;
  logic        waiting;
  logic [37:0] waiting_element;
  logic        fresh;

  assign fresh = elem_valid && !(waiting && element == waiting_element);

  always @(posedge clk) begin
    if (rst) begin
      open      <= 1'b0;
      table_one <= 1'b0;
      place     <= AT_HEADER;
      waiting   <= 1'b0;
    end else begin

      // Hold
      if (waiting && (!elem_valid || element != waiting_element)) begin
        fail("hold", $sformatf("element %h held, then %h with elem_valid %0b", waiting_element,
                               element, elem_valid));
      end
      waiting         <= elem_valid && !elem_ready;
      waiting_element <= element;

      // Kind, abort, last and block
      if (fresh && 3'(elem_kind) > 3'(EL_ABORT)) begin
        fail("kind", $sformatf("kind %0d", 3'(elem_kind)));
      end
      if (fresh && elem_kind == EL_ABORT && elem_code != 24'd0) begin
        fail("abort", $sformatf("abort with elem_code %h", elem_code));
      end
      if (fresh && elem_last && !(elem_kind == EL_EOB && elem_block == 3'd5)) begin
        fail("last", $sformatf("elem_last on kind %0d block %0d", 3'(elem_kind), elem_block));
      end
      if (fresh && elem_block > 3'd5) begin
        fail("block", $sformatf("block %0d on kind %0d", elem_block, 3'(elem_kind)));
      end

      // Length
      if (fresh) begin
        unique case (elem_kind)
          EL_COPY: begin
            if (elem_column ? !(elem_len inside {5'd1, 5'd3, 5'd4, 5'd5, 5'd7, 5'd8, 5'd10, 5'd11})
                            : (elem_len < 5'd1 || elem_len > 5'd16)) begin
              fail("len", $sformatf("copy of %0d bits, column %0b", elem_len, elem_column));
            end
          end
          EL_DC: begin
            if (int'(elem_len) != dc_length(elem_block[2], elem_code[11:0])) begin
              fail("len", $sformatf("DC of %0d bits in block %0d, differential %0d", elem_len,
                                    elem_block, $signed(elem_code[11:0])));
            end
          end
          EL_AC: begin
            if (elem_code[23:18] == 6'b000001 ? elem_len != 5'd24
                                              : (elem_len < 5'd3 || elem_len > 5'd17)) begin
              fail("len", $sformatf("AC of %0d bits, code %h", elem_len, elem_code));
            end
          end
          EL_EOB: begin
            if (elem_len != (table_one ? 5'd4 : 5'd2)) begin
              fail("len", $sformatf("end of block of %0d bits, intra_vlc_format %0b", elem_len,
                                    table_one));
            end
          end
          default: begin
          end
        endcase
      end

      // Macroblock start: the first escape or the address increment carries
      // elem_first, and the increment alone carries elem_column
      if (fresh && elem_kind != EL_ABORT) begin
        if ((elem_first || elem_column) && elem_kind != EL_COPY) begin
          fail("first", $sformatf("first %0b column %0b on kind %0d", elem_first, elem_column,
                                  3'(elem_kind)));
        end else if (elem_first && place == AT_ESCAPES) begin
          fail("first", "elem_first again before the address increment");
        end else if (elem_first && !elem_column && !escape) begin
          fail("first", $sformatf("elem_first on a copy of %0d bits (%h), no escape or increment",
                                  elem_len, elem_code));
        end else if (!elem_first && elem_column && place != AT_ESCAPES) begin
          fail("first", "address increment without elem_first on its macroblock");
        end else if (!elem_first && !elem_column && place == AT_ESCAPES && !escape) begin
          fail("first", $sformatf("kind %0d len %0d between the first escape and the increment",
                                  3'(elem_kind), elem_len));
        end else if (!elem_first && place == AT_HEADER && elem_kind != EL_COPY) begin
          fail("first", $sformatf("kind %0d before the first macroblock", 3'(elem_kind)));
        end
      end
      if (handshake && elem_kind != EL_ABORT) begin
        if (elem_column) begin
          place <= AT_MACROBLOCK;
        end else if (elem_first) begin
          place <= AT_ESCAPES;
        end
      end

      // End
      if (fresh && !open) begin
        fail("end", $sformatf("kind %0d (%h) with no slice open", 3'(elem_kind), element));
      end
      if (slice_start && open) begin
        fail("end", "slice_start before the slice before ended with an abort or elem_last");
      end
      if (slice_start) begin
        open      <= 1'b1;
        table_one <= slice_info.intra_vlc_format;
        place     <= AT_HEADER;
      end else if (handshake && ends_slice) begin
        open <= 1'b0;
      end
    end
  end

  final if (failures > 0) begin
    $error("lane_elem_check %m: %0d failures", failures);
    $display("BENCH FAIL");
  end

endmodule

bind lane_encoder lane_elem_check u_lane_elem_check (.*);

`endif
