// ============================================================================
// fetch_check.sv : delay buffer fetch, write-back and list full checker
// ============================================================================
module fetch_check
  import wme_pkg::*;
#(
  parameter int PORTS = 5
) (
  input logic                          clk,
  input logic                          rst,
  input logic                          core_rst,
  input logic                          read_rst,
  input logic                          test_scan_en,
  input logic                          bist_en,
  input logic [SLOT_W-1:0]             now_slot,

  input logic                          wr_valid,
  input logic [31:0]                   wr_data,
  input logic                          wr_first,
  input logic                          list_full,
  input logic [PL_IDX_W-1:0]           pl_head_idx,

  input logic [PORTS-1:0]              fetch_req,
  input logic [PORTS-1:0][ENTRY_W-1:0] fetch_entry,
  input logic [PORTS-1:0]              fetch_gnt,
  input logic [PORTS-1:0]              fetch_rvalid,
  input logic [PORTS-1:0][127:0]       fetch_rdata,

  input logic                          wb_req,
  input logic [ENTRY_W-1:0]            wb_entry,
  input logic [127:0]                  wb_data,
  input logic                          wb_gnt
);

  localparam int LANES      = PORTS - 1;
  localparam int ENTRIES    = SLOTS / 4;
  localparam int MAX_SHOWN  = 20;
  localparam int FETCH_GAP  = 3;
  // Six cycles of a bank hold at most two grants of each splicer source and
  // one fixed cycle, so a lane is served within three such windows
  localparam int WAIT_LIMIT = 19;
  localparam int FULL_LEVEL = 94;

  int failures = 0;
  int cycle = 0;
  int withdrawals = 0;
  int wb_withdrawals = 0;

  function automatic void report(string rule, string values);
    failures++;
    if (failures <= MAX_SHOWN) begin
      $display("CHECK FAILED delay_buffer %s: cycle %0d, %s", rule, cycle, values);
    end
  endfunction

  // Bank cycles taken by the entry write and the egress read
  function automatic bit fixed_cycle(input int bank, input logic [SLOT_W-1:0] slot);
    int phase;
    phase = int'(slot[3:0]);
    return phase == (4 * bank + 4) % 16 || phase == (4 * bank + 11) % 16;
  endfunction

  // The entry collected in this cycle, and the one written to its bank now
  function automatic bit collecting(input logic [ENTRY_W-1:0] entry, input logic [SLOT_W-1:0] slot);
    return entry == slot[SLOT_W-1:2]
           || (slot[1:0] == 2'd0 && entry == slot[SLOT_W-1:2] - 1'b1);
  endfunction

  // --------------------------------------------------------------------------
  // Reference entries
  // --------------------------------------------------------------------------
  // A slot is defined once written with wr_valid in the current epoch; the
  // epoch moves on at a read-side reset and in BIST
  logic [127:0]       ref_data  [ENTRIES];
  logic [3:0]         ref_mask  [ENTRIES];
  int                 ref_epoch [ENTRIES];
  int                 epoch = 1;

  // Fetches in flight, per port
  typedef struct {
    logic [ENTRY_W-1:0] entry;
    logic [127:0]       data;
    logic [3:0]         mask;
    int                 epoch;
    int                 granted;
  } fetch_t;

  fetch_t               flight [PORTS][FETCH_GAP+1];
  logic [FETCH_GAP-1:0] gnt_history [PORTS];

  // Request start, for the wait and the beats collected by then
  int                 asked_at [PORTS];
  logic [SLOT_W-1:0]  asked_slot [PORTS];
  int                 wb_asked_at = -1;

  // Port history
  logic [PORTS-1:0]              req_1 = '0, req_2 = '0;
  logic [PORTS-1:0]              gnt_1 = '0, gnt_2 = '0;
  logic [PORTS-1:0][ENTRY_W-1:0] entry_1 = '0, entry_2 = '0;
  logic                          wb_req_1 = 0, wb_req_2 = 0;
  logic                          wb_gnt_1 = 0, wb_gnt_2 = 0;
  logic [ENTRY_W-1:0]            wb_entry_1 = '0, wb_entry_2 = '0;
  logic [127:0]                  wb_data_1 = '0;
  logic [SLOT_W-1:0]             slot_1 = '0;
  bit                            quiet_1 = 1, quiet_2 = 1;
  int                            last_lane [4];
  bit                            last_lane_known [4];

  // List count and owed reset
  bit                 started = 0;
  int                 in_use = 0;
  bit                 owed = 0;
  bit                 open_1 = 0;
  bit                 list_clear_1 = 0;
  bit                 bist_1 = 0;
  logic [PL_IDX_W-1:0] head_1 = '0;

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      asked_at[p]    = -1;
      gnt_history[p] = '0;
    end
    for (int b = 0; b < 4; b++) begin
      last_lane_known[b] = 0;
      last_lane[b]       = 0;
    end
  end

  always @(posedge clk) begin
    bit quiet;
    bit judge;
    bit judge_grant;
    cycle++;

    // Judge nothing in a reset, a BIST or shift, nor in the two cycles after
    quiet       = rst || core_rst || read_rst || bist_en || bist_1 || test_scan_en || !started;
    judge       = !quiet && !quiet_1;
    judge_grant = judge && !quiet_2;

    // ------------------------------------------------------------------------
    // List full
    // ------------------------------------------------------------------------
    if (list_clear_1) begin
      in_use = 0;
    end else begin
      in_use = in_use + int'(open_1) - int'(pl_head_idx != head_1);
    end
    if (started && !test_scan_en && !read_rst && !(core_rst && !owed)) begin
      if (list_full != ((in_use >= FULL_LEVEL) || owed)) begin
        report("full", $sformatf("list_full %0d with %0d entries in use, reset owed %0d", list_full,
               in_use, owed));
      end
    end

    // ------------------------------------------------------------------------
    // Grants, decided in the cycle before
    // ------------------------------------------------------------------------
    if (judge_grant) begin
      logic [PORTS-1:0] asked;
      bit               wb_asked;
      asked    = req_2 & ~gnt_2 & ~gnt_1;
      wb_asked = wb_req_2 && !wb_gnt_2 && !wb_gnt_1 && !collecting(wb_entry_2, slot_1 + 1'b1);
      for (int b = 0; b < 4; b++) begin
        int  granted;
        int  count;
        int  pick;
        bit  splicer_asked;
        bit  lanes_asked;
        bit  busy;
        busy          = fixed_cycle(b, slot_1 + 1'b1);
        granted       = -1;
        count         = 0;
        splicer_asked = wb_asked && wb_entry_2[1:0] == 2'(b);
        lanes_asked   = 0;
        for (int p = 0; p < PORTS; p++) begin
          if (asked[p] && entry_2[p][1:0] == 2'(b)) begin
            if (p == LANES) splicer_asked = 1;
            else lanes_asked = 1;
          end
          if (fetch_gnt[p] && fetch_entry[p][1:0] == 2'(b)) begin
            granted = p;
            count++;
            if (!asked[p] || entry_2[p] != fetch_entry[p]) begin
              report("grant", $sformatf("port %0d granted entry %0d without a request waiting",
                     p, fetch_entry[p]));
            end
          end
        end
        if (wb_gnt && wb_entry[1:0] == 2'(b)) begin
          granted = PORTS;
          count++;
          if (!(wb_req_2 && !wb_gnt_2 && !wb_gnt_1) || wb_entry_2 != wb_entry) begin
            report("grant", $sformatf("write-back of entry %0d granted without a request waiting",
                   wb_entry));
          end
        end
        pick = -1;
        if (!busy && !splicer_asked && lanes_asked) begin
          for (int n = 1; n <= LANES && pick < 0; n++) begin
            int l;
            l = last_lane_known[b] ? (last_lane[b] + n) % LANES : n - 1;
            if (asked[l] && entry_2[l][1:0] == 2'(b)) begin
              pick = l;
            end
          end
        end
        if (count > 1) begin
          report("grant", $sformatf("bank %0d: %0d grants in one cycle", b, count));
        end else if (count > 0 && busy) begin
          report("grant", $sformatf("bank %0d: grant to port %0d in its fixed cycle, slot %0d", b,
                 granted, slot_1 + 1'b1));
        end else if (!busy && (splicer_asked || lanes_asked) && count == 0) begin
          report("grant", $sformatf("bank %0d: no grant with requests %b, write-back %0d waiting", b,
                 asked, wb_asked));
        end else if (!busy && splicer_asked && granted < LANES) begin
          report("grant", $sformatf("bank %0d: lane %0d granted before the splicer", b, granted));
        end else if (last_lane_known[b] && pick >= 0 && granted != pick) begin
          report("grant", $sformatf("bank %0d: lane %0d granted, lane %0d was next after lane %0d",
                 b, granted, pick, last_lane[b]));
        end
      end
    end
    for (int p = 0; p < LANES; p++) begin
      if (fetch_gnt[p]) begin
        last_lane[fetch_entry[p][1:0]]       = p;
        last_lane_known[fetch_entry[p][1:0]] = 1;
      end
    end

    // Request starts; a request that began in a quiet cycle has no known start
    for (int p = 0; p < PORTS; p++) begin
      if (quiet || !fetch_req[p]) begin
        asked_at[p] = fetch_req[p] ? -2 : -1;
      end else if (!req_1[p] || gnt_1[p]) begin
        asked_at[p]   = cycle;
        asked_slot[p] = now_slot;
      end
    end
    if (quiet || !wb_req) begin
      wb_asked_at = wb_req ? -2 : -1;
    end else if (!wb_req_1 || wb_gnt_1) begin
      wb_asked_at = cycle;
    end

    // Every request served in time
    if (judge) begin
      for (int p = 0; p < PORTS; p++) begin
        if (fetch_req[p] && asked_at[p] >= 0) begin
          if (!fetch_gnt[p] && cycle - asked_at[p] == WAIT_LIMIT) begin
            report("grant", $sformatf("port %0d waits %0d cycles for entry %0d", p, WAIT_LIMIT,
                   fetch_entry[p]));
          end
        end
      end
      if (wb_req && wb_asked_at >= 0 && !wb_gnt && cycle - wb_asked_at == WAIT_LIMIT) begin
        report("grant", $sformatf("write-back waits %0d cycles for entry %0d", WAIT_LIMIT, wb_entry));
      end
    end

    // ------------------------------------------------------------------------
    // Hold until the grant
    // ------------------------------------------------------------------------
    // A requester may withdraw a waiting request and leave the grant that
    // then arrives unused. An entry or data that moves under a request still
    // up would take that grant for the old one.
    if (judge) begin
      for (int p = 0; p < PORTS; p++) begin
        if (req_1[p] && !gnt_1[p]) begin
          if (!fetch_req[p]) begin
            withdrawals++;
          end else if (fetch_entry[p] != entry_1[p]) begin
            report("hold", $sformatf("port %0d entry %0d %0s, was entry %0d", p, fetch_entry[p],
                   fetch_gnt[p] ? "in its grant cycle" : "before its grant", entry_1[p]));
          end
        end
      end
      if (wb_req_1 && !wb_gnt_1) begin
        if (!wb_req) begin
          wb_withdrawals++;
        end else if (wb_entry != wb_entry_1 || wb_data != wb_data_1) begin
          report("hold", $sformatf("write-back entry %0d %0s, was entry %0d, data %0s", wb_entry,
                 wb_gnt ? "in its grant cycle" : "before its grant", wb_entry_1,
                 wb_data == wb_data_1 ? "held" : "changed"));
        end
      end
    end

    // ------------------------------------------------------------------------
    // Collection
    // ------------------------------------------------------------------------
    if (judge_grant && wb_gnt && collecting(wb_entry, slot_1 + 1'b1)) begin
      report("collect", $sformatf("write-back of entry %0d granted at slot %0d", wb_entry,
             slot_1 + 1'b1));
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------
    for (int p = 0; p < PORTS; p++) begin
      if (judge && fetch_rvalid[p] != gnt_history[p][FETCH_GAP-1]) begin
        report("data", $sformatf("port %0d: fetch_rvalid %0d, grant %0d cycles before %0d", p,
               fetch_rvalid[p], FETCH_GAP, gnt_history[p][FETCH_GAP-1]));
      end
      if (fetch_rvalid[p]) begin
        fetch_t f;
        f = flight[p][(cycle - FETCH_GAP) % (FETCH_GAP + 1)];
        if (judge && f.epoch == epoch && f.granted == cycle - FETCH_GAP) begin
          for (int k = 0; k < 4; k++) begin
            if (f.mask[k] && fetch_rdata[p][32*k +: 32] != f.data[32*k +: 32]) begin
              report("data", $sformatf("port %0d entry %0d beat %0d granted at cycle %0d: %h, expected %h",
                     p, f.entry, k, f.granted, fetch_rdata[p][32*k +: 32], f.data[32*k +: 32]));
            end
          end
        end
      end
      gnt_history[p] = {gnt_history[p][FETCH_GAP-2:0], fetch_gnt[p]};
    end

    // Entry at the grant, less the beats written after the request began:
    // up to the read data the unit may return either value for those
    for (int p = 0; p < PORTS; p++) begin
      if (fetch_gnt[p]) begin
        fetch_t f;
        int     late;
        f.entry   = fetch_entry[p];
        f.data    = ref_data[f.entry];
        f.mask    = (ref_epoch[f.entry] == epoch) ? ref_mask[f.entry] : 4'b0000;
        f.epoch   = quiet ? -1 : epoch;
        f.granted = cycle;
        late      = (asked_at[p] >= 0) ? cycle + FETCH_GAP - 1 - asked_at[p] : SLOTS;
        if (asked_at[p] < 0) begin
          f.mask = 4'b0000;
        end
        for (int k = 0; k < 4; k++) begin
          int since;
          since = (4 * int'(f.entry) + k - int'(asked_slot[p]) + SLOTS) % SLOTS;
          if (since >= 1 && since <= late) begin
            f.mask[k] = 1'b0;
          end
        end
        flight[p][cycle % (FETCH_GAP + 1)] = f;
      end
    end

    // ------------------------------------------------------------------------
    // Reference update
    // ------------------------------------------------------------------------
    if (read_rst || bist_en) begin
      epoch++;
    end
    begin
      int entry;
      int beat;
      entry = int'(now_slot[SLOT_W-1:2]);
      beat  = int'(now_slot[1:0]);
      if (ref_epoch[entry] != epoch) begin
        ref_epoch[entry] = epoch;
        ref_mask[entry]  = 4'b0000;
      end
      ref_data[entry][32*beat +: 32] = wr_data;
      ref_mask[entry][beat]          = wr_valid;
    end
    if (wb_gnt) begin
      ref_data[wb_entry]  = wb_data;
      ref_mask[wb_entry]  = 4'b1111;
      ref_epoch[wb_entry] = epoch;
    end

    if (read_rst || bist_en) begin
      for (int b = 0; b < 4; b++) begin
        last_lane_known[b] = 0;
      end
    end

    // List count: the list is cleared at read_rst and in the cycle after bist_en
    owed         = core_rst ? 1'b1 : read_rst ? 1'b0 : owed;
    list_clear_1 = read_rst || bist_1;
    open_1       = wr_valid && wr_first;
    head_1       = pl_head_idx;
    bist_1       = bist_en;
    started      = started || read_rst;

    req_2      = req_1;       req_1      = fetch_req;
    gnt_2      = gnt_1;       gnt_1      = fetch_gnt;
    entry_2    = entry_1;     entry_1    = fetch_entry;
    wb_req_2   = wb_req_1;    wb_req_1   = wb_req;
    wb_gnt_2   = wb_gnt_1;    wb_gnt_1   = wb_gnt;
    wb_entry_2 = wb_entry_1;  wb_entry_1 = wb_entry;
    wb_data_1  = wb_data;
    slot_1     = now_slot;
    quiet_2    = quiet_1;
    quiet_1    = quiet;
  end

  final begin
    if (failures > 0) begin
      $error("fetch_check %m: %0d failures", failures);
      $display("BENCH FAIL");
    end
  end

endmodule

bind delay_buffer fetch_check #(.PORTS(PORTS)) u_fetch_check (.*);
