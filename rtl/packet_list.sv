// ============================================================================
// packet_list.sv : circular list of beat runs in the delay line
// ============================================================================
module packet_list
  import wme_pkg::*;
#(
  parameter int PL_PORTS = 5
) (
  input  logic                               clk,
  input  logic                               clear,
  input  logic [SLOT_W-1:0]                  now_slot,

  input  logic                               wr_valid,
  input  logic                               wr_first,
  input  logic                               wr_last,
  output logic [PL_IDX_W-1:0]                tail_idx,

  input  logic                               set_valid,
  input  logic [PL_IDX_W-1:0]                set_idx,
  input  logic                               set_marked,
  input  logic [PID_IDX_W-1:0]               set_pid_idx,
  input  logic [7:0]                         set_es_start,
  input  logic                               set_linked,
  input  logic                               link_valid,
  input  logic [PL_IDX_W-1:0]                link_from,
  input  logic [PL_IDX_W-1:0]                link_to,

  input  logic                               pop,
  output logic [PL_IDX_W-1:0]                head_idx,
  output logic [SLOT_W-1:0]                  head_slot,
  output logic [5:0]                         head_beats,
  output logic                               head_last,
  output logic                               empty,
  output logic                               full,

  input  logic [PL_PORTS-1:0]                rd_req,
  input  logic [PL_PORTS-1:0][PL_IDX_W-1:0]  rd_idx,
  output logic [PL_PORTS-1:0]                rd_gnt,
  output pl_entry_t                          rd_entry
);

  // The last read port is the splicer's
  localparam int LANES  = PL_PORTS - 1;
  localparam int PORT_W = (LANES > 1) ? $clog2(LANES) : 1;

  // Two beats can still arrive after full rises, and each can open a run
  localparam int FULL_LEVEL = PL_DEPTH - 2;

  pl_entry_t             entries [PL_DEPTH];
  logic [PL_IDX_W-1:0]   alloc_idx;
  logic [PL_IDX_W:0]     count;
  logic                  write_open;
  logic                  open_now;
  logic                  append_now;
  logic                  popped;
  logic [PL_IDX_W-1:0]   head_after;
  logic [SLOT_W-1:0]     head_now_slot;
  logic [5:0]            head_now_beats;
  logic                  head_now_last;
  logic [SLOT_W-1:0]     head_next_slot;
  logic [5:0]            head_next_beats;
  logic                  head_next_last;

  function automatic logic [PL_IDX_W-1:0] next_idx(input logic [PL_IDX_W-1:0] idx);
    if (idx == PL_IDX_W'(PL_DEPTH - 1)) begin
      return '0;
    end
    return idx + 1'b1;
  endfunction

  // The ingress sends no beat while either reset is on, so the entry writes
  // need no gating by them
  assign open_now   = wr_valid & wr_first;
  assign append_now = wr_valid & ~wr_first & write_open;

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (clear) begin
      alloc_idx <= '0;
      tail_idx  <= '0;
      head_idx  <= '0;
      count     <= '0;
    end else begin
      if (open_now) begin
        alloc_idx <= next_idx(alloc_idx);
        tail_idx  <= alloc_idx;
      end
      if (pop) begin
        head_idx <= next_idx(head_idx);
      end
      count <= count + (PL_IDX_W+1)'(open_now) - (PL_IDX_W+1)'(pop);
    end
  end

  // A run ends at its last beat, at an idle cycle or at the next first beat
  always_ff @(posedge clk) begin
    if (open_now) begin
      write_open <= ~wr_last;
    end else if (!wr_valid || wr_last) begin
      write_open <= 1'b0;
    end
  end

  assign empty = (count == '0);
  assign full  = (count >= (PL_IDX_W+1)'(FULL_LEVEL));

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    for (int i = 0; i < PL_DEPTH; i++) begin
      if (open_now && alloc_idx == PL_IDX_W'(i)) begin
        entries[i].start_slot <= now_slot;
        entries[i].beats      <= 6'd1;
        entries[i].last       <= wr_last;
        entries[i].es_known   <= 1'b0;
        entries[i].next_valid <= 1'b0;
      end else if (append_now && tail_idx == PL_IDX_W'(i)) begin
        entries[i].beats <= entries[i].beats + 1'b1;
        entries[i].last  <= wr_last;
      end
      if (set_valid && set_idx == PL_IDX_W'(i)) begin
        entries[i].marked   <= set_marked;
        entries[i].pid_idx  <= set_pid_idx;
        entries[i].es_known <= 1'b1;
        entries[i].es_start <= set_es_start;
        entries[i].linked   <= set_linked;
      end
      if (link_valid && link_from == PL_IDX_W'(i)) begin
        entries[i].next       <= link_to;
        entries[i].next_valid <= 1'b1;
      end
    end
  end

  assign head_after = next_idx(head_idx);

  // The entry at the head and the one after it are registered every cycle,
  // and the second is used in the cycle after a pop. An entry opened in the
  // same cycle passes its start slot straight in, because a stale slot that
  // happened to match the read slot would start a run that is not due.
  always_ff @(posedge clk) begin
    popped          <= pop;
    head_now_slot   <= (open_now && alloc_idx == head_idx) ? now_slot
                                                           : entries[head_idx].start_slot;
    head_now_beats  <= entries[head_idx].beats;
    head_now_last   <= entries[head_idx].last;
    head_next_slot  <= (open_now && alloc_idx == head_after) ? now_slot
                                                             : entries[head_after].start_slot;
    head_next_beats <= entries[head_after].beats;
    head_next_last  <= entries[head_after].last;
  end

  assign head_slot  = popped ? head_next_slot  : head_now_slot;
  assign head_beats = popped ? head_next_beats : head_now_beats;
  assign head_last  = popped ? head_next_last  : head_now_last;

  // --------------------------------------------------------------------------
  // Shared read port
  // --------------------------------------------------------------------------
  // The grant and the chosen index are registered, and the entry follows
  // from the registered index one cycle later. A reader changes its request
  // in the cycle after its grant, so a port is not granted twice in a row.
  logic [PL_PORTS-1:0]   candidate;
  logic [PL_PORTS-1:0]   pick;
  logic [PORT_W-1:0]     last_port;
  logic [PL_IDX_W-1:0]   read_idx;
  logic [PL_IDX_W-1:0]   read_age;
  logic                  read_listed;

  assign candidate = rd_req & ~rd_gnt;

  // The splicer first, then the lanes round robin after the last lane served
  always_comb begin
    logic found;
    found = candidate[LANES];
    pick  = '0;
    pick[LANES] = candidate[LANES];
    for (int l = 0; l < LANES; l++) begin
      if (!found && candidate[l] && PORT_W'(l) > last_port) begin
        pick[l] = 1'b1;
        found   = 1'b1;
      end
    end
    for (int l = 0; l < LANES; l++) begin
      if (!found && candidate[l]) begin
        pick[l] = 1'b1;
        found   = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    rd_gnt <= pick;
    for (int l = 0; l < LANES; l++) begin
      if (pick[l]) begin
        last_port <= PORT_W'(l);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PL_PORTS; p++) begin
      if (pick[p]) begin
        read_idx <= rd_idx[p];
      end
    end
  end

  // Position behind the head, modulo the list depth
  always_comb begin
    if (read_idx >= head_idx) begin
      read_age = read_idx - head_idx;
    end else begin
      read_age = read_idx + PL_IDX_W'(PL_DEPTH) - head_idx;
    end
  end

  assign read_listed = ({1'b0, read_age} < count);

  // Only the run being written is open, so the closed bit is not stored. An
  // entry outside the list shows no beats and is not closed.
  always_ff @(posedge clk) begin
    rd_entry <= entries[read_idx];
    if (!read_listed) begin
      rd_entry.beats  <= '0;
      rd_entry.closed <= 1'b0;
    end else begin
      rd_entry.closed <= ~(write_open & (read_idx == tail_idx));
    end
  end

endmodule
