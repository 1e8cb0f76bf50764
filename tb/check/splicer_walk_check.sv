// ============================================================================
// splicer_walk_check.sv : slice runs and byte lookups of the walk
// ============================================================================
module splicer_walk_check
  import wme_pkg::*;
(
  input logic                clk,
  input logic                rst,
  input logic                clear,
  input logic                start,
  input logic [PL_IDX_W-1:0] start_entry,
  input logic [7:0]          start_offset,
  input logic [15:0]         slice_bytes,
  input logic                pl_rd_req,
  input logic [PL_IDX_W-1:0] pl_rd_idx,
  input logic                pl_rd_gnt,
  input pl_entry_t           pl_rd_entry,
  input logic [2:0][15:0]    keep_byte,
  input logic [2:0]          keep_valid,
  input logic [15:0]         lookup_byte,
  input logic                lookup_hit,
  input logic [13:0]         lookup_addr,
  input logic [7:0]          lookup_left
);

  localparam int RUNS = 4;

  // --------------------------------------------------------------------------
  // Reporting
  // --------------------------------------------------------------------------
  int failures = 0;
  int cycle = 0;

  function automatic void fail(input string rule, input string values);
    failures++;
    if (failures <= 20) begin
      $display("CHECK FAILED %s %s: cycle %0d, %s", "splicer_walk", rule, cycle, values);
    end
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // --------------------------------------------------------------------------
  // Reference runs
  // --------------------------------------------------------------------------
  // A run found from an entry waits in found until the cycle after the entry
  // was shown, or until fewer than four runs are held, then sits in held
  // until it is released.
  typedef struct {
    logic [13:0] addr;
    logic [7:0]  count;
    logic [15:0] base;
    int          ready;
  } run_t;

  run_t found[$];
  run_t held[$];

  logic                walking;
  logic                first_run;
  logic                no_link;
  logic [PL_IDX_W-1:0] want_idx;
  logic [7:0]          first_lo;
  logic [15:0]         walked;

  logic                shown_due;
  logic [PL_IDX_W-1:0] shown_idx;
  logic                hold_due;
  logic [PL_IDX_W-1:0] hold_idx;

  int hits = 0;
  int misses = 0;
  int reads_again = 0;
  int queued = 0;
  int waits = 0;

  // Entry shown in the cycle after a grant
  task automatic take_entry(input logic [PL_IDX_W-1:0] idx, input pl_entry_t entry);
    logic [7:0] lo;
    logic [7:0] hi;
    run_t       run;
    if (!walking || idx != want_idx) begin
      return;
    end
    // An entry read again for its link gives no second run
    if (no_link) begin
      reads_again++;
      if (entry.next_valid) begin
        want_idx = entry.next;
        no_link  = 1'b0;
      end
      return;
    end
    lo = first_run ? first_lo : entry.es_start;
    hi = {entry.beats, 2'b00};
    run.addr  = {entry.start_slot, 2'b00} + 14'(lo);
    run.count = (hi > lo) ? hi - lo : 8'd0;
    run.base  = walked;
    run.ready = cycle + 1;
    if (run.count != 8'd0) begin
      found.push_back(run);
    end
    walked    = walked + 16'(run.count);
    first_run = 1'b0;
    if (walked >= slice_bytes) begin
      walking = 1'b0;
    end else if (entry.next_valid) begin
      want_idx = entry.next;
    end else begin
      no_link = 1'b1;
    end
  endtask

  // --------------------------------------------------------------------------
  // Rules
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    logic        expect_hit;
    logic [13:0] expect_addr;
    logic [7:0]  expect_left;
    logic        release_head;
    logic        queue_next;

    if (rst || clear) begin
      found.delete();
      held.delete();
      shown_due = 1'b0;
      hold_due  = 1'b0;
      walking   = 1'b0;
      if (!rst && start) begin
        walking   = 1'b1;
        first_run = 1'b1;
        no_link   = 1'b0;
        want_idx  = start_entry;
        first_lo  = start_offset + 8'd1;
        walked    = '0;
      end
    end else begin
      // Lookup
      expect_hit  = 1'b0;
      expect_addr = '0;
      expect_left = '0;
      foreach (held[r]) begin
        logic [15:0] offset;
        offset = lookup_byte - held[r].base;
        if (lookup_byte >= held[r].base && offset < 16'(held[r].count)) begin
          expect_hit  = 1'b1;
          expect_addr = held[r].addr + offset[13:0];
          expect_left = held[r].count - offset[7:0];
        end
      end
      if (lookup_hit && lookup_left == 8'd0) begin
        fail("lookup", $sformatf("byte %0d hits at address %0d with no byte left", lookup_byte,
                                 lookup_addr));
      end else if (lookup_hit && !expect_hit) begin
        fail("lookup", $sformatf("byte %0d hits at address %0d with %0d left, no held run holds it (%0d held)",
                                 lookup_byte, lookup_addr, lookup_left, held.size()));
      end else if (!lookup_hit && expect_hit) begin
        fail("lookup", $sformatf("byte %0d misses, held at address %0d with %0d left", lookup_byte,
                                 expect_addr, expect_left));
      end else if (lookup_hit && (lookup_addr != expect_addr || lookup_left != expect_left)) begin
        fail("lookup", $sformatf("byte %0d at address %0d with %0d left, expected %0d with %0d left",
                                 lookup_byte, lookup_addr, lookup_left, expect_addr, expect_left));
      end
      if (lookup_hit) begin
        hits++;
      end else begin
        misses++;
      end

      // Request held until its grant
      if (hold_due && (!pl_rd_req || pl_rd_idx != hold_idx)) begin
        fail("hold", $sformatf("request %b index %0d, held index %0d", pl_rd_req, pl_rd_idx, hold_idx));
      end
      hold_due = pl_rd_req && !pl_rd_gnt;
      hold_idx = pl_rd_idx;

      // Release and queueing
      release_head = held.size() > 0;
      if (release_head) begin
        for (int u = 0; u < 3; u++) begin
          if (keep_valid[u] && keep_byte[u] < held[0].base + 16'(held[0].count)) begin
            release_head = 1'b0;
          end
        end
      end
      queue_next = found.size() > 0 && found[0].ready <= cycle && held.size() < RUNS;
      if (found.size() > 0 && found[0].ready <= cycle && held.size() == RUNS) begin
        waits++;
      end
      if (release_head) begin
        void'(held.pop_front());
      end
      if (queue_next) begin
        queued++;
        held.push_back(found.pop_front());
      end

      if (shown_due) begin
        take_entry(shown_idx, pl_rd_entry);
      end
      shown_due = pl_rd_req && pl_rd_gnt;
      shown_idx = pl_rd_idx;
    end
  end

  final if (failures > 0) begin
    $display("splicer_walk_check %m: %0d runs queued, %0d cycles with four held, %0d lookups hit, %0d missed, %0d entries read again",
             queued, waits, hits, misses, reads_again);
    $error("splicer_walk_check %m: %0d failures", failures);
    $display("BENCH FAIL");
  end

endmodule

bind splicer_walk splicer_walk_check u_splicer_walk_check (.*);
