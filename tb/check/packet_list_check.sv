// ============================================================================
// packet_list_check.sv : packet list entry, head and read port checker
// ============================================================================
module packet_list_check
  import wme_pkg::*;
#(
  parameter int PL_PORTS = 5
) (
  input logic                               clk,
  input logic                               clear,
  input logic [SLOT_W-1:0]                  now_slot,

  input logic                               wr_valid,
  input logic                               wr_first,
  input logic                               wr_last,
  input logic [PL_IDX_W-1:0]                tail_idx,

  input logic                               set_valid,
  input logic [PL_IDX_W-1:0]                set_idx,
  input logic                               set_marked,
  input logic [PID_IDX_W-1:0]               set_pid_idx,
  input logic [7:0]                         set_es_start,
  input logic                               set_linked,
  input logic                               link_valid,
  input logic [PL_IDX_W-1:0]                link_from,
  input logic [PL_IDX_W-1:0]                link_to,

  input logic                               pop,
  input logic [PL_IDX_W-1:0]                head_idx,
  input logic                               empty,

  input logic [PL_PORTS-1:0]                rd_req,
  input logic [PL_PORTS-1:0][PL_IDX_W-1:0]  rd_idx,
  input logic [PL_PORTS-1:0]                rd_gnt,
  input pl_entry_t                          rd_entry
);

  localparam int LANES       = PL_PORTS - 1;
  localparam int MAX_SHOWN   = 20;

  int failures = 0;
  int cycle = 0;
  int entry_checks = 0;
  int listed_checks = 0;
  int open_checks = 0;
  int withdrawals = 0;

  function automatic void report(string rule, string values);
    failures++;
    if (failures <= MAX_SHOWN) begin
      $display("CHECK FAILED packet_list %s: cycle %0d, %s", rule, cycle, values);
    end
  endfunction

  function automatic logic [PL_IDX_W-1:0] step(input logic [PL_IDX_W-1:0] idx);
    return (idx == PL_IDX_W'(PL_DEPTH - 1)) ? '0 : idx + 1'b1;
  endfunction

  // --------------------------------------------------------------------------
  // Reference entries
  // --------------------------------------------------------------------------
  logic [SLOT_W-1:0]    ref_slot      [PL_DEPTH];
  logic [5:0]           ref_beats     [PL_DEPTH];
  logic                 ref_last      [PL_DEPTH];
  logic                 ref_known     [PL_DEPTH];
  logic                 ref_marked    [PL_DEPTH];
  logic [PID_IDX_W-1:0] ref_pid       [PL_DEPTH];
  logic [7:0]           ref_es_start  [PL_DEPTH];
  logic                 ref_linked    [PL_DEPTH];
  logic [PL_IDX_W-1:0]  ref_next      [PL_DEPTH];
  logic                 ref_next_valid[PL_DEPTH];

  bit                   started = 0;
  logic [PL_IDX_W-1:0]  ref_alloc = '0;
  logic [PL_IDX_W-1:0]  ref_tail = '0;
  logic [PL_IDX_W-1:0]  ref_head = '0;
  int                   ref_count = 0;
  bit                   ref_open = 0;

  // Read port history
  logic [PL_PORTS-1:0]               req_before = '0;
  logic [PL_PORTS-1:0][PL_IDX_W-1:0] idx_before = '0;
  logic [PL_PORTS-1:0]               gnt_before = '0;
  bit                                judged_before = 0;
  int                                last_lane = 0;
  bit                                last_lane_known = 0;

  // Entry expected in the cycle after a grant
  bit                   due = 0;
  bit                   due_listed;
  bit                   due_open;
  logic [PL_IDX_W-1:0]  due_idx;
  pl_entry_t            due_entry;

  function automatic bit listed(input logic [PL_IDX_W-1:0] idx);
    int age;
    age = (int'(idx) - int'(ref_head) + PL_DEPTH) % PL_DEPTH;
    return age < ref_count;
  endfunction

  function automatic string show(input pl_entry_t e);
    return $sformatf("slot %0d beats %0d closed %0d last %0d marked %0d pid %0d known %0d es %0d linked %0d next %0d/%0d",
                     e.start_slot, e.beats, e.closed, e.last, e.marked, e.pid_idx, e.es_known,
                     e.es_start, e.linked, e.next, e.next_valid);
  endfunction

  always @(posedge clk) begin
    int        granted;
    int        lanes_asked;
    int        pick;
    bit        judge;
    pl_entry_t shown;

    cycle++;
    judge = started && !clear;

    // ------------------------------------------------------------------------
    // Entry shown after the grant
    // ------------------------------------------------------------------------
    if (due && judge) begin
      shown = rd_entry;
      entry_checks++;
      if (!due_listed) begin
        if (shown.beats != 0 || shown.closed) begin
          report("entry", $sformatf("entry %0d not listed shows beats %0d closed %0d", due_idx,
                 shown.beats, shown.closed));
        end
      end else begin
        bit good;
        listed_checks++;
        open_checks += int'(due_open);
        good = shown.start_slot == due_entry.start_slot && shown.beats == due_entry.beats
               && shown.closed == due_entry.closed && shown.last == due_entry.last
               && shown.es_known == due_entry.es_known && shown.next_valid == due_entry.next_valid;
        if (due_entry.es_known) begin
          good = good && shown.marked == due_entry.marked && shown.pid_idx == due_entry.pid_idx
                 && shown.es_start == due_entry.es_start && shown.linked == due_entry.linked;
        end
        if (due_entry.next_valid) begin
          good = good && shown.next == due_entry.next;
        end
        if (!good) begin
          report("entry", $sformatf("entry %0d shows %s, expected %s", due_idx, show(shown),
                 show(due_entry)));
        end
      end
    end
    due = 0;

    // ------------------------------------------------------------------------
    // Head, tail, empty
    // ------------------------------------------------------------------------
    if (judge) begin
      if (head_idx != ref_head || empty != (ref_count == 0)
          || (ref_count > 0 && tail_idx != ref_tail)) begin
        report("head", $sformatf("head %0d empty %0d tail %0d, expected head %0d with %0d entries, tail %0d",
               head_idx, empty, tail_idx, ref_head, ref_count, ref_tail));
      end
      if (pop && ref_count == 0) begin
        report("head", "pop of an empty list");
      end
    end

    // ------------------------------------------------------------------------
    // Grant
    // ------------------------------------------------------------------------
    granted = -1;
    for (int p = 0; p < PL_PORTS; p++) begin
      if (rd_gnt[p]) begin
        granted = p;
      end
    end
    if (judge && judged_before) begin
      logic [PL_PORTS-1:0] asked;
      asked = req_before & ~gnt_before;
      lanes_asked = 0;
      for (int l = 0; l < LANES; l++) begin
        lanes_asked += int'(asked[l]);
      end
      pick = -1;
      if (asked[LANES]) begin
        pick = LANES;
      end else if (lanes_asked > 0) begin
        for (int n = 1; n <= LANES && pick < 0; n++) begin
          int l;
          l = (last_lane + n) % LANES;
          if (asked[l]) begin
            pick = l;
          end
        end
      end
      if ($countones(rd_gnt) > 1) begin
        report("grant", $sformatf("grants %b in one cycle", rd_gnt));
      end else if ((rd_gnt & ~asked) != '0) begin
        report("grant", $sformatf("grant %b without a request waiting, requests %b", rd_gnt, asked));
      end else if (asked != '0 && rd_gnt == '0) begin
        report("grant", $sformatf("no grant with requests %b waiting", asked));
      end else if (pick == LANES && granted != LANES) begin
        report("grant", $sformatf("port %0d granted before the splicer, requests %b", granted, asked));
      end else if (last_lane_known && granted != pick) begin
        report("grant", $sformatf("lane %0d granted, lane %0d was next after lane %0d, requests %b",
               granted, pick, last_lane, asked));
      end
    end
    if (granted >= 0 && granted < LANES) begin
      last_lane       = granted;
      last_lane_known = 1;
    end

    // ------------------------------------------------------------------------
    // Hold
    // ------------------------------------------------------------------------
    // A reader may withdraw a waiting request and leave the grant that then
    // arrives unused. An index that moves under a request still up would
    // take that grant for the old entry.
    if (judge && judged_before) begin
      for (int p = 0; p < PL_PORTS; p++) begin
        if (req_before[p] && !gnt_before[p]) begin
          if (!rd_req[p]) begin
            withdrawals++;
          end else if (rd_idx[p] != idx_before[p]) begin
            report("hold", $sformatf("port %0d index %0d %0s, was index %0d", p, rd_idx[p],
                   rd_gnt[p] ? "in its grant cycle" : "before its grant", idx_before[p]));
          end
        end
      end
    end

    // Entry for the cycle after, as it stands before this cycle's writes
    if (granted >= 0 && judge) begin
      due_idx              = rd_idx[granted];
      due_listed           = listed(due_idx);
      due_open             = ref_open && due_idx == ref_tail;
      due_entry.start_slot = ref_slot[due_idx];
      due_entry.beats      = ref_beats[due_idx];
      due_entry.closed     = !due_open;
      due_entry.last       = ref_last[due_idx];
      due_entry.marked     = ref_marked[due_idx];
      due_entry.pid_idx    = ref_pid[due_idx];
      due_entry.es_known   = ref_known[due_idx];
      due_entry.es_start   = ref_es_start[due_idx];
      due_entry.linked     = ref_linked[due_idx];
      due_entry.next       = ref_next[due_idx];
      due_entry.next_valid = ref_next_valid[due_idx];
      due                  = 1;
    end

    req_before    = rd_req;
    idx_before    = rd_idx;
    gnt_before    = rd_gnt;
    judged_before = judge;

    // ------------------------------------------------------------------------
    // Reference update: open, beats, set, link, pop
    // ------------------------------------------------------------------------
    if (wr_valid && wr_first) begin
      ref_slot[ref_alloc]       = now_slot;
      ref_beats[ref_alloc]      = 6'd1;
      ref_last[ref_alloc]       = wr_last;
      ref_known[ref_alloc]      = 1'b0;
      ref_next_valid[ref_alloc] = 1'b0;
      ref_tail                  = ref_alloc;
      ref_alloc                 = step(ref_alloc);
      ref_count++;
      ref_open                  = !wr_last;
    end else if (wr_valid && ref_open) begin
      ref_beats[ref_tail] = ref_beats[ref_tail] + 1'b1;
      ref_last[ref_tail]  = wr_last;
      ref_open            = !wr_last;
    end else begin
      ref_open = 0;
    end
    if (set_valid) begin
      ref_marked[set_idx]   = set_marked;
      ref_pid[set_idx]      = set_pid_idx;
      ref_known[set_idx]    = 1'b1;
      ref_es_start[set_idx] = set_es_start;
      ref_linked[set_idx]   = set_linked;
    end
    if (link_valid) begin
      ref_next[link_from]       = link_to;
      ref_next_valid[link_from] = 1'b1;
    end
    if (pop) begin
      ref_head = step(ref_head);
      if (ref_count > 0) begin
        ref_count--;
      end
    end

    // The clear empties the list and numbers from entry 0 again
    if (clear) begin
      started         = 1;
      ref_alloc       = '0;
      ref_tail        = '0;
      ref_head        = '0;
      ref_count       = 0;
      last_lane_known = 0;
    end
  end

  final begin
    if (failures > 0) begin
      $error("packet_list_check %m: %0d failures", failures);
      $display("BENCH FAIL");
    end
  end

endmodule

bind packet_list packet_list_check #(.PL_PORTS(PL_PORTS)) u_packet_list_check (.*);
