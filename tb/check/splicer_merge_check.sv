// ============================================================================
// splicer_merge_check.sv : write-backs, fetches and lookups of the merge
// ============================================================================
module splicer_merge_check
  import wme_pkg::*;
(
  input logic               clk,
  input logic               rst,
  input logic               clear,
  input logic               cmd_pop,
  input logic [1:0]         cmd_kind,
  input logic [15:0]        slice_bytes,
  input logic               lk_req,
  input logic [15:0]        lk_byte,
  input logic               lk_gnt,
  input logic               lk_hit,
  input logic [13:0]        lk_addr,
  input logic [7:0]         lk_left,
  input logic               fetch_req,
  input logic [ENTRY_W-1:0] fetch_entry,
  input logic               fetch_gnt,
  input logic               fetch_rvalid,
  input logic [127:0]       fetch_rdata,
  input logic               wb_req,
  input logic [ENTRY_W-1:0] wb_entry,
  input logic [127:0]       wb_data,
  input logic               wb_gnt,
  input logic               near,
  input logic [SLOT_W-1:0]  rd_slot,
  input logic [15:0]        position,
  input logic               idle
);

  localparam int ENTRIES = 1 << ENTRY_W;
  localparam logic [1:0] CMD_END = 2'd2;

  // --------------------------------------------------------------------------
  // Reporting
  // --------------------------------------------------------------------------
  int failures = 0;
  int cycle = 0;

  function automatic void fail(input string rule, input string values);
    failures++;
    if (failures <= 20) begin
      $display("CHECK FAILED %s %s: cycle %0d, %s", "splicer_merge", rule, cycle, values);
    end
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Byte m of an entry in the beat layout of the delay buffer
  function automatic logic [7:0] entry_byte(input logic [127:0] data, input int m);
    return data[32 * (m / 4) + 8 * (3 - m % 4) +: 8];
  endfunction

  // --------------------------------------------------------------------------
  // Slice state
  // --------------------------------------------------------------------------
  // Every clear starts a slice. The per-entry tables carry the number of
  // the slice that set them, so that a new slice needs no sweep.
  int           slice = 0;
  logic [15:0]  in_slice    [ENTRIES];
  int           in_slice_of [ENTRIES];
  logic [127:0] fetched     [ENTRIES];
  int           fetched_of  [ENTRIES];
  int           written_of  [ENTRIES];

  // Fetches in flight, in grant order, with the slice that made them
  logic [ENTRY_W-1:0] flight_entry [$];
  int                 flight_slice [$];

  logic               fetch_due;
  logic [ENTRY_W-1:0] fetch_held;
  logic               wb_due;
  logic [ENTRY_W-1:0] wb_held;
  logic [127:0]       wb_data_held;
  logic               lk_due;
  logic [15:0]        lk_held;
  logic               written;
  logic               ended;
  logic [SLOT_W-1:0]  start_slot;

  int writebacks = 0;
  int whole = 0;
  int kept_bytes = 0;
  int lookups = 0;

  initial begin
    written = 1'b0;
    ended   = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      in_slice_of[e] = -1;
      fetched_of[e]  = -1;
      written_of[e]  = -1;
    end
  end

  // Slice bytes from b, of the run that a hit gives, up to the slice end
  task automatic mark_run(input logic [15:0] b, input logic [13:0] addr, input logic [7:0] left);
    for (int k = 0; k < int'(left) && int'(b) + k < int'(slice_bytes); k++) begin
      logic [13:0] a;
      a = addr + 14'(k);
      if (in_slice_of[a[13:4]] != slice) begin
        in_slice[a[13:4]]    = '0;
        in_slice_of[a[13:4]] = slice;
      end
      in_slice[a[13:4]][a[3:0]] = 1'b1;
    end
  endtask

  task automatic judge_writeback(input logic [ENTRY_W-1:0] e, input logic [127:0] data);
    logic [15:0] outside;
    outside = (in_slice_of[e] == slice) ? ~in_slice[e] : 16'hffff;
    if (written_of[e] == slice) begin
      fail("writeback", $sformatf("entry %0d written back again in the slice", e));
    end
    written_of[e] = slice;
    writebacks++;
    if (outside == 16'd0) begin
      whole++;
    end
    if (outside != 16'd0 && fetched_of[e] != slice) begin
      fail("writeback", $sformatf("entry %0d written back unfetched, bytes %04x outside the slice",
                                  e, outside));
    end else begin
      for (int m = 0; m < 16; m++) begin
        kept_bytes += int'(outside[m]);
        if (outside[m] && entry_byte(data, m) != entry_byte(fetched[e], m)) begin
          fail("outside", $sformatf("entry %0d byte %0d written %02x, fetched %02x", e, m,
                                    entry_byte(data, m), entry_byte(fetched[e], m)));
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Rules
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    // A fetch granted with the clear still returns its data, which is then
    // dropped, so it is counted in flight for the slice that asked for it
    if (rst) begin
      flight_entry.delete();
      flight_slice.delete();
    end else if (fetch_req && fetch_gnt) begin
      flight_entry.push_back(fetch_entry);
      flight_slice.push_back(slice);
    end

    if (rst || clear) begin
      // A slice whose write-back has begun runs to its END command
      if (!rst && written && !ended) begin
        fail("cut", $sformatf("slice cleared after a write-back and before its end (%0d bytes)",
                              slice_bytes));
      end
      written    = 1'b0;
      ended      = 1'b0;
      start_slot = rd_slot;
      slice++;
      fetch_due = 1'b0;
      wb_due    = 1'b0;
      lk_due    = 1'b0;
    end else begin
      // Requests held until their grants
      if (fetch_due && (!fetch_req || fetch_entry != fetch_held)) begin
        fail("hold", $sformatf("fetch request %b entry %0d, held entry %0d", fetch_req, fetch_entry,
                               fetch_held));
      end
      if (wb_due && (!wb_req || wb_entry != wb_held || wb_data != wb_data_held)) begin
        fail("hold", $sformatf("write-back request %b entry %0d, held entry %0d, data changed %b", wb_req,
                               wb_entry, wb_held, wb_data != wb_data_held));
      end
      if (lk_due && (!lk_req || lk_byte != lk_held)) begin
        fail("hold", $sformatf("lookup request %b byte %0d, held byte %0d", lk_req, lk_byte, lk_held));
      end
      fetch_due    = fetch_req && !fetch_gnt;
      fetch_held   = fetch_entry;
      wb_due       = wb_req && !wb_gnt;
      wb_held      = wb_entry;
      wb_data_held = wb_data;
      lk_due       = lk_req && !lk_gnt;
      lk_held      = lk_byte;

      // Lookups
      if (lk_req && lk_byte < position) begin
        fail("lookup", $sformatf("byte %0d looked up below position %0d", lk_byte, position));
      end
      if (lk_req && lk_byte >= slice_bytes) begin
        fail("lookup", $sformatf("byte %0d looked up at or after the slice end %0d", lk_byte, slice_bytes));
      end
      if (lk_req && lk_gnt && lk_hit) begin
        lookups++;
        mark_run(lk_byte, lk_addr, lk_left);
      end

      // Write-backs, none after the egress has read the entry's last slot
      if (wb_req && wb_gnt) begin
        logic [SLOT_W-1:0] last_slot;
        last_slot = {wb_entry, 2'b11};
        if (SLOT_W'(last_slot - start_slot) < SLOT_W'(rd_slot - start_slot)) begin
          fail("behind", $sformatf("entry %0d written back %0d slots after the egress read its last slot",
                                   wb_entry, SLOT_W'(rd_slot - last_slot)));
        end
        judge_writeback(wb_entry, wb_data);
        written = 1'b1;
      end
      if (cmd_pop && cmd_kind == CMD_END) begin
        ended = 1'b1;
      end

      // Idle
      if (idle && (lk_req || fetch_req || wb_req || near
                   || flight_slice.size() > 0 && flight_slice[flight_slice.size() - 1] == slice)) begin
        fail("idle", $sformatf("idle with lookup %b fetch %b write-back %b near %b, %0d fetches in flight",
                               lk_req, fetch_req, wb_req, near, flight_slice.size()));
      end
    end

    // Fetch data, in grant order; data of a slice already cleared is dropped
    if (!rst && fetch_rvalid && flight_entry.size() > 0) begin
      if (flight_slice[0] == slice) begin
        fetched[flight_entry[0]]    = fetch_rdata;
        fetched_of[flight_entry[0]] = slice;
      end
      void'(flight_entry.pop_front());
      void'(flight_slice.pop_front());
    end
  end

  // A slice whose write-back has begun is not left open at the end of the run
  final begin
    if (written && !ended) begin
      fail("cut", $sformatf("slice still open after a write-back at the end of the run (%0d bytes)",
                            slice_bytes));
    end
    if (failures > 0) begin
      $display("splicer_merge_check %m: %0d write-backs, %0d of whole entries, %0d bytes kept, %0d lookups hit",
               writebacks, whole, kept_bytes, lookups);
      $error("splicer_merge_check %m: %0d failures", failures);
      $display("BENCH FAIL");
    end
  end

endmodule

bind splicer_merge splicer_merge_check u_splicer_merge_check (.*);
