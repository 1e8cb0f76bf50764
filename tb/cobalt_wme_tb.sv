// ============================================================================
// cobalt_wme_tb.sv : self-checking top-level testbench
// ============================================================================
module cobalt_wme_tb;
  import cobalt_wme_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------
  localparam real AHB_PERIOD_NS   = 2.0;
  localparam real AHB_OFFSET_NS   = 0.3;
  localparam int  PL_DEPTH        = 96;
  localparam int  MARK_SLACK      = 256;
  localparam int  LANE_SAMPLE     = 8192;

  // The design builds three lanes. The register map has room for four, and
  // the registers of the lane that is not built must read 0.
  localparam int  LANES           = 3;
  localparam int  LANE_SLOTS      = 4;

  // Longest wait from a slice's end to the splicer's decisions that the
  // exact comparison accepts; the specification gives no figure for it.
  localparam int  DECIDE_ALLOWANCE = 1024;

  // A beat may still be taken at the first three edges after core_rst_n
  // falls, because ts_in_tready is a register behind the synchronized reset.
  localparam int  TREADY_FALL_EDGES = 3;
  localparam int  TREADY_RISE_EDGES = 8;

  // After a short core reset ts_in_tready also waits for the egress to end
  // the packet it is sending. The egress can start one at the fourth edge
  // after the assertion and send its 47th beat 46 edges later, and the
  // read-side reset and the ts_in_tready register add three, so the bound
  // counts from the first edge, as rst_assert_cycle does.
  localparam int  TREADY_EGRESS_EDGES = 52;
  localparam int  PACKET_BEATS        = 47;

  // The silence check of a PID runs on its turn every eight cycles, a few
  // cycles behind the packet header, so a silence is judged with this margin.
  localparam int  SILENCE_MARGIN = 32;

  // The duplicate run moves its program to PID table entry 1, sets SILENCE
  // to 2 (512 to 768 cycles) and pauses the source for longer inside one
  // slice, which must then be aborted.
  localparam int  SILENCE_ENTRY  = 1;
  localparam logic [15:0] SILENCE_SHORT = 16'd2;
  localparam int  SILENCE_PAUSE  = 1200;
  localparam int  SILENCE_SLICE  = 5;

  // Code words that the 12-entry element queue takes while the store holds
  // the lane back are not busy cycles, so a lane's code words may exceed its
  // busy cycles by that much at every stall.
  localparam int  QUEUE_SLACK_PCT = 1;
  localparam int  QUEUE_DEPTH     = 12;

  localparam logic [11:0] REG_CTRL             = 12'h000;
  localparam logic [11:0] REG_SILENCE          = 12'h004;
  localparam logic [11:0] REG_BIST_CTRL        = 12'h008;
  localparam logic [11:0] REG_BIST_STATUS      = 12'h00C;
  localparam logic [11:0] REG_PACKETS          = 12'h020;
  localparam logic [11:0] REG_DUPLICATES       = 12'h024;
  localparam logic [11:0] REG_SLICES_OFFERED   = 12'h028;
  localparam logic [11:0] REG_SLICES_NO_LANE   = 12'h02C;
  localparam logic [11:0] REG_SLICES_MARKED    = 12'h030;
  localparam logic [11:0] REG_SLICES_DROPPED   = 12'h034;
  localparam logic [11:0] REG_MB_TOTAL         = 12'h038;
  localparam logic [11:0] REG_MB_MARKED        = 12'h03C;
  localparam logic [11:0] REG_SLICES_LATE      = 12'h060;
  localparam logic [11:0] REG_LANE_CODE_WORDS  = 12'h040;
  localparam logic [11:0] REG_LANE_BUSY_CYCLES = 12'h050;
  localparam logic [11:0] REG_PID              = 12'h100;
  localparam logic [11:0] REG_SUB              = 12'h140;
  localparam logic [11:0] REG_PATTERN          = 12'h800;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  real  core_period_ns = 1.0;
  logic core_clk   = 1'b0;
  logic ahb_clk    = 1'b0;
  logic core_rst_n = 1'b0;
  logic ahb_rst_n  = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(AHB_OFFSET_NS);
    forever #(AHB_PERIOD_NS / 2.0) ahb_clk = ~ahb_clk;
  end

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------
  logic [31:0] ts_in_tdata  = '0;
  logic        ts_in_tvalid = 1'b0;
  logic        ts_in_tlast  = 1'b0;
  logic        ts_in_tready;
  logic [31:0] ts_out_tdata;
  logic        ts_out_tvalid;
  logic        ts_out_tlast;

  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [2:0]  ahb_hburst;
  logic [3:0]  ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  logic [15:0] test_scan_out;

  cobalt_wme dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ahb_clk       (ahb_clk),
    .ahb_rst_n     (ahb_rst_n),
    .ts_in_tdata   (ts_in_tdata),
    .ts_in_tvalid  (ts_in_tvalid),
    .ts_in_tlast   (ts_in_tlast),
    .ts_in_tready  (ts_in_tready),
    .ts_out_tdata  (ts_out_tdata),
    .ts_out_tvalid (ts_out_tvalid),
    .ts_out_tlast  (ts_out_tlast),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .test_mode     (1'b0),
    .test_scan_en  (1'b0),
    .test_scan_in  (16'h0000),
    .test_scan_out (test_scan_out),
    .test_clk0     (1'b0),
    .test_clk1     (1'b0),
    .test_clk2     (1'b0),
    .test_clk3     (1'b0)
  );

  ahb_lite_master u_ahb (
    .clk       (ahb_clk),
    .bus_rst_n (ahb_rst_n),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hwdata    (ahb_hwdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata)
  );

  // --------------------------------------------------------------------------
  // Run state
  // --------------------------------------------------------------------------
  string test_name = "workload";
  string case_name = "";
  bit    compare_ideal = 0;

  // cycle is the index of the next core clock edge
  int cycle          = 0;
  int watchdog_limit = 0;

  always @(posedge core_clk) cycle <= cycle + 1;

  always @(posedge core_clk) begin
    if (watchdog_limit > 0 && cycle > watchdog_limit) begin
      fail($sformatf("watchdog: run %s still going at core edge %0d", test_name, cycle));
      finish_run();
    end
  end

  // --------------------------------------------------------------------------
  // TS source
  // --------------------------------------------------------------------------
  // Drives on the falling edge. A beat stays offered until it is taken.
  bit src_enable = 0;
  bit src_taken  = 0;
  bit src_loaded = 0;
  int src_index  = 0;
  int src_gap    = 0;
  int src_pause_beat   = -1;
  int src_pause_cycles = 0;

  // With src_hold set the source offers no new packet, and once released it
  // offers beat 0 at once. A beat already offered stays offered.
  bit src_hold    = 0;
  bit src_offered = 0;
  bit src_holding = 0;

  always @(negedge core_clk) begin
    if (src_taken) begin
      src_taken   = 0;
      src_loaded  = 0;
      src_offered = 0;
      src_index++;
    end
    src_holding = 0;
    if (!src_enable || src_index >= beats) begin
      ts_in_tvalid = 1'b0;
      ts_in_tlast  = 1'b0;
    end else begin
      if (!src_loaded) begin
        src_gap    = int'(input_beat[src_index][40:33]);
        if (src_index == src_pause_beat) src_gap += src_pause_cycles;
        src_loaded = 1;
      end
      if (src_hold && !src_offered && packet_pos[src_index] == 0) begin
        ts_in_tvalid = 1'b0;
        ts_in_tlast  = 1'b0;
        src_gap      = 0;
        src_holding  = 1;
      end else if (src_gap > 0) begin
        ts_in_tvalid = 1'b0;
        src_gap--;
      end else begin
        ts_in_tvalid = 1'b1;
        ts_in_tdata  = input_beat[src_index][31:0];
        ts_in_tlast  = input_beat[src_index][32];
        src_offered  = 1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // TS in monitor
  // --------------------------------------------------------------------------
  int line_beats[$];
  int packets_taken     = 0;
  int packets_after_rst = 0;
  bit drop_window       = 0;
  bit drop_pending      = 0;
  bit rst_released      = 0;
  int rst_assert_cycle  = 0;

  // Packet-list occupancy as the bench sees it: a run of consecutive beats
  // holds one entry until its last beat has left.
  bit run_open          = 0;
  int run_last_stamp    = 0;
  int runs_live         = 0;
  int run_release[$];
  int list_full_cycle   = -100;

  // A packet is open at the port from a beat without tlast to its tlast. A
  // beat inside a packet that waits on a low ts_in_tready is a stall, and is
  // excused only by a full list.
  bit port_open         = 0;
  bit stalled [MAX_BEATS];

  always @(posedge core_clk) begin
    // A core reset drops the beats after it up to the first tlast only if a
    // packet was open at the port when ts_in_tready fell for it. From that
    // cycle on, an idle cycle proves a packet boundary.
    if (drop_pending && !ts_in_tready && cycle > rst_assert_cycle) begin
      drop_window  = drop_window | port_open;
      drop_pending = 0;
    end
    if (drop_window && !drop_pending && !ts_in_tvalid) begin
      drop_window = 0;
    end
    if (rst_asserted && !drop_pending && !rst_released && ts_in_tvalid && ts_in_tready) begin
      fail($sformatf("beat %0d taken at core edge %0d after ts_in_tready fell for the core reset",
                     src_index, cycle));
    end
    if (ts_in_tvalid && !ts_in_tready && port_open && cycle > list_full_cycle + 2) begin
      stalled[src_index] = 1;
    end

    if (ts_in_tvalid && ts_in_tready) begin
      port_open = !ts_in_tlast;
      stamp[src_index] = cycle;
      line_beats.push_back(src_index);
      src_taken = 1;
      if (drop_window || drop_pending) begin
        lossable[src_index] = 1;
        if (rst_released && ts_in_tlast) drop_window = 0;
      end
      if (ts_in_tlast) begin
        packets_taken++;
        packets_after_rst++;
      end

      if (!run_open) begin
        run_open = 1;
        runs_live++;
      end
      run_last_stamp = cycle;
      if (ts_in_tlast) begin
        run_open = 0;
        run_release.push_back(cycle + DELAY + 1);
      end
    end else if (run_open) begin
      run_open = 0;
      run_release.push_back(run_last_stamp + DELAY + 1);
    end
    while (run_release.size() > 0 && run_release[0] <= cycle) begin
      void'(run_release.pop_front());
      runs_live--;
    end
    if (runs_live >= PL_DEPTH) list_full_cycle = cycle;
  end

  // --------------------------------------------------------------------------
  // TS in ready checker
  // --------------------------------------------------------------------------
  // ts_in_tready may be low only in a core reset, while BIST is requested or
  // running, or while the packet list is full.
  bit tready_check     = 0;
  int excuse_until     = 0;
  bit rst_asserted     = 0;
  bit bist_requested   = 0;
  bit inside_low       = 0;

  // A BIST request excuses a low ts_in_tready only between packets.
  always @(posedge core_clk) begin
    if (tready_check && !ts_in_tready && cycle > excuse_until && !bist_requested &&
        cycle > list_full_cycle + 2) begin
      fail($sformatf("ts_in_tready low at core edge %0d with no reset, BIST or full list", cycle));
    end
    if (tready_check && !ts_in_tready && cycle > excuse_until && bist_requested && port_open &&
        cycle > list_full_cycle + 2) begin
      if (!inside_low) begin
        fail($sformatf("ts_in_tready low from core edge %0d inside a packet while BIST was requested",
                       cycle));
      end
      inside_low = 1;
    end else begin
      inside_low = 0;
    end
    if (rst_asserted && !core_rst_n && cycle >= rst_assert_cycle + TREADY_FALL_EDGES &&
        ts_in_tready) begin
      fail($sformatf("ts_in_tready high at core edge %0d, %0d edges into the core reset",
                     cycle, cycle - rst_assert_cycle));
    end
  end

  // --------------------------------------------------------------------------
  // TS out checker
  // --------------------------------------------------------------------------
  // A beat taken at edge t must be on TS out from edge t + 4096, sampled at
  // the edge after. Beats flushed by a core reset may be missing, but only
  // as whole packets.
  int  latency_worst = DELAY;
  int  beats_out     = 0;
  bit  out_open      = 0;
  int  out_previous  = -1;
  int  out_beats     = 0;
  bit  head_reported = 0;

  function automatic int due(int i);
    return stamp[i] + DELAY + 1;
  endfunction

  int packets_dropped = 0;
  int last_dropped    = -2;

  // A run of missing beats is reported at its first beat
  function automatic void drop_beat(int i);
    if (input_beat[i][32]) packets_dropped++;
    if (!lossable[i] && !head_reported && i != last_dropped + 1) begin
      fail($sformatf("beat %0d taken at edge %0d never left", i, stamp[i]));
    end
    last_dropped = i;
    if (out_open && i == out_previous + 1) begin
      fail($sformatf("packet cut on TS out: beat %0d missing after beat %0d", i, out_previous));
      out_open = 0;
    end
    head_reported = 0;
  endfunction

  function automatic void take_output(int i);
    int delay = cycle - 1 - stamp[i];
    logic [3:0] mask = expect_beat[i][51:48];

    beats_out++;
    if (delay != DELAY) begin
      fail($sformatf("beat %0d left %0d cycles after it was taken", i, delay));
      if ((delay > DELAY ? delay - DELAY : DELAY - delay) >
          (latency_worst > DELAY ? latency_worst - DELAY : DELAY - latency_worst)) begin
        latency_worst = delay;
      end
    end
    if (ts_out_tlast !== input_beat[i][32]) begin
      fail($sformatf("beat %0d left with tlast %b, it entered with %b", i, ts_out_tlast,
                     input_beat[i][32]));
    end
    for (int k = 0; k < 4; k++) begin
      if (!mask[3-k] && beat_byte(ts_out_tdata, k) !== beat_byte(input_beat[i][31:0], k)) begin
        fail($sformatf("beat %0d byte %0d changed from %02h to %02h outside a slice payload",
                       i, k, beat_byte(input_beat[i][31:0], k), beat_byte(ts_out_tdata, k)));
      end
    end
    if (out_open && i != out_previous + 1) begin
      fail($sformatf("packet cut on TS out: beat %0d follows beat %0d", i, out_previous));
    end
    if (!out_open && packet_pos[i] != 0) begin
      fail($sformatf("TS out starts a packet at beat %0d, inside an input packet", i));
    end

    // Whole packets only: 47 beats, the last with tlast, and no gap inside
    // but the source's own
    out_beats = out_open ? out_beats + 1 : 1;
    if (out_open && i == out_previous + 1 && stalled[i]) begin
      fail($sformatf("packet cut on TS out: a gap of %0d cycles before beat %0d, which waited on ts_in_tready inside its packet",
                     stamp[i] - stamp[out_previous] - 1, i));
    end
    if (ts_out_tlast === 1'b1 && out_beats != PACKET_BEATS) begin
      fail($sformatf("packet of %0d beats on TS out, ending with beat %0d", out_beats, i));
    end
    if (ts_out_tlast !== 1'b1 && out_beats >= PACKET_BEATS) begin
      fail($sformatf("packet cut on TS out: %0d beats without tlast at beat %0d", out_beats, i));
    end
    out_open     = !ts_out_tlast;
    out_previous = i;
    out_data[i]  = ts_out_tdata;
    out_seen[i]  = 1;
    head_reported = 0;
  endfunction

  function automatic bit unmasked_equal(int i, logic [31:0] data);
    logic [3:0] mask = expect_beat[i][51:48];
    for (int k = 0; k < 4; k++) begin
      if (!mask[3-k] && beat_byte(data, k) !== beat_byte(input_beat[i][31:0], k)) return 0;
    end
    return 1;
  endfunction

  // A beat that is not the one due is matched to a later beat of the line:
  // first to the one due now, up to a packet and more ahead, then by its
  // content to one of the next few, so that a missing or shifted beat is
  // reported as such and with its delay.
  function automatic int match_output();
    int limit = (line_beats.size() < 8) ? line_beats.size() : 8;
    int reach = (line_beats.size() < 64) ? line_beats.size() : 64;
    if (unmasked_equal(line_beats[0], ts_out_tdata)) return 0;
    for (int j = 1; j < reach; j++) begin
      if (due(line_beats[j]) == cycle && unmasked_equal(line_beats[j], ts_out_tdata) &&
          input_beat[line_beats[j]][32] === ts_out_tlast) return j;
    end
    for (int j = 1; j < limit; j++) begin
      if (unmasked_equal(line_beats[j], ts_out_tdata) &&
          input_beat[line_beats[j]][32] === ts_out_tlast) return j;
    end
    return 0;
  endfunction

  // TS out is judged only once the power-up reset has acted, because the
  // egress may first finish a packet from its random start state.
  bit out_check = 0;

  always @(posedge core_clk) if (out_check) begin
    while (line_beats.size() > 0 && lossable[line_beats[0]] && due(line_beats[0]) < cycle) begin
      drop_beat(line_beats.pop_front());
    end
    if (ts_out_tvalid === 1'b1) begin
      if (line_beats.size() == 0) begin
        fail($sformatf("TS out beat at core edge %0d with no beat in the line", cycle - 1));
      end else begin
        repeat (match_output()) drop_beat(line_beats.pop_front());
        take_output(line_beats.pop_front());
      end
    end else if (line_beats.size() > 0) begin
      if (due(line_beats[0]) == cycle && !lossable[line_beats[0]]) begin
        fail($sformatf("beat %0d missing on TS out at edge %0d", line_beats[0], cycle - 1));
        head_reported = 1;
      end
      if (due(line_beats[0]) + 64 < cycle) drop_beat(line_beats.pop_front());
    end
    if (tready_check && ts_out_tvalid !== 1'b1 && ts_out_tvalid !== 1'b0) begin
      fail($sformatf("ts_out_tvalid unknown at core edge %0d", cycle - 1));
    end
  end

  // --------------------------------------------------------------------------
  // Configuration shadow
  // --------------------------------------------------------------------------
  logic [31:0] shadow_ctrl;
  logic [31:0] shadow_silence;
  logic [31:0] shadow_pid [8];
  logic [31:0] shadow_sub [8];
  logic [63:0] shadow_pattern [256];
  logic [31:0] shadow_low;
  bit          pattern_written = 0;
  logic [31:0] config_ctrl = '0;

  // MARK_EN off intervals, in core edges, used to judge which slices may be
  // marked in runs that change CTRL or reset the AHB side.
  int mark_off_from [$];
  int mark_off_to   [$];

  function automatic void shadow_defaults();
    shadow_ctrl    = 32'h0;
    shadow_silence = 32'h0400;
    for (int p = 0; p < 8; p++) begin
      shadow_pid[p] = 32'h1FFF;
      shadow_sub[p] = 32'h0;
    end
  endfunction

  function automatic bit is_config(logic [11:0] addr);
    return addr == REG_CTRL || addr == REG_SILENCE ||
           (addr >= REG_PID && addr < REG_PID + 12'h20) ||
           (addr >= REG_SUB && addr < REG_SUB + 12'h20);
  endfunction

  function automatic logic [31:0] config_mask(logic [11:0] addr);
    if (addr == REG_CTRL) return 32'h0000_0001;
    if (addr == REG_SILENCE) return 32'h0000_FFFF;
    if (addr >= REG_PID && addr < REG_PID + 12'h20) return 32'h0001_1FFF;
    return 32'hFFFF_FFFF;
  endfunction

  function automatic logic [31:0] shadow_value(logic [11:0] addr);
    if (addr == REG_CTRL) return shadow_ctrl;
    if (addr == REG_SILENCE) return shadow_silence;
    if (addr >= REG_PID && addr < REG_PID + 12'h20) return shadow_pid[addr[4:2]];
    if (addr >= REG_SUB && addr < REG_SUB + 12'h20) return shadow_sub[addr[4:2]];
    if (addr >= REG_PATTERN) begin
      return addr[2] ? shadow_pattern[addr[10:3]][63:32] : shadow_pattern[addr[10:3]][31:0];
    end
    return 32'h0;
  endfunction

  function automatic void shadow_write(logic [11:0] addr, logic [31:0] data);
    if (addr == REG_CTRL) begin
      if (shadow_ctrl[0] && !data[0]) mark_off_from.push_back(cycle);
      if (!shadow_ctrl[0] && data[0] && mark_off_from.size() > mark_off_to.size()) begin
        mark_off_to.push_back(cycle);
      end
      shadow_ctrl = data & config_mask(addr);
    end else if (addr == REG_SILENCE) begin
      shadow_silence = data & config_mask(addr);
    end else if (addr >= REG_PID && addr < REG_PID + 12'h20) begin
      shadow_pid[addr[4:2]] = data & config_mask(addr);
    end else if (addr >= REG_SUB && addr < REG_SUB + 12'h20) begin
      shadow_sub[addr[4:2]] = data;
    end else if (addr >= REG_PATTERN) begin
      if (!addr[2]) shadow_low = data;
      else shadow_pattern[addr[10:3]] = {data, shadow_low};
    end
  endfunction

  // --------------------------------------------------------------------------
  // Bus access helpers
  // --------------------------------------------------------------------------
  task automatic bus_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output ahb_result_t result,
                            output int waits);
    u_ahb.transfer(write, addr, 3'd2, 2'b10, wdata, rdata, result, waits);
    if (write && result == AHB_OKAY) shadow_write(addr, wdata);
  endtask

  task automatic bus_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    ahb_result_t result;
    int waits;
    bus_access(1'b1, addr, data, unused, result, waits);
    if (result != AHB_OKAY) fail($sformatf("AHB write %03h got %s", addr, result.name()));
  endtask

  task automatic bus_read(input logic [11:0] addr, output logic [31:0] data);
    ahb_result_t result;
    int waits;
    bus_access(1'b0, addr, 32'h0, data, result, waits);
    if (result != AHB_OKAY) fail($sformatf("AHB read %03h got %s", addr, result.name()));
    if (result == AHB_OKAY && is_config(addr) && waits != 0) begin
      fail($sformatf("AHB read of configuration register %03h took %0d wait states", addr, waits));
    end
  endtask

  task automatic bus_expect(input logic [11:0] addr, input logic [31:0] expected,
                            input logic [31:0] mask);
    logic [31:0] data;
    bus_read(addr, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("AHB read %03h gave %08h, expected %08h (mask %08h)", addr, data,
                     expected, mask));
    end
  endtask

  task automatic bus_expect_result(input bit write, input logic [11:0] addr,
                                   input logic [2:0] size, input logic [1:0] trans,
                                   input ahb_result_t expected, input bit no_wait);
    logic [31:0] unused;
    ahb_result_t result;
    int waits;
    string kind = write ? "write" : "read";
    u_ahb.transfer(write, addr, size, trans, 32'hFFFF_FFFF, unused, result, waits);
    if (result != expected) begin
      fail($sformatf("AHB %s %03h size %0d htrans %0d got %s, expected %s",
                     kind, addr, size, trans, result.name(), expected.name()));
    end
    if (no_wait && waits != 0) begin
      fail($sformatf("AHB htrans %0d at %03h took %0d wait states", trans, addr, waits));
    end
  endtask

  task automatic check_config_registers();
    bus_expect(REG_CTRL, shadow_ctrl, config_mask(REG_CTRL));
    bus_expect(REG_SILENCE, shadow_silence, config_mask(REG_SILENCE));
    for (int p = 0; p < 8; p++) begin
      bus_expect(REG_PID + 12'(4 * p), shadow_pid[p], config_mask(REG_PID));
      bus_expect(REG_SUB + 12'(4 * p), shadow_sub[p], 32'hFFFF_FFFF);
    end
  endtask

  task automatic check_pattern_rows();
    int rows [4] = '{0, 1, 128, 255};
    if (!pattern_written) return;
    foreach (rows[k]) begin
      bus_expect(REG_PATTERN + 12'(8 * rows[k]), shadow_pattern[rows[k]][31:0], 32'hFFFF_FFFF);
      bus_expect(REG_PATTERN + 12'(8 * rows[k] + 4), shadow_pattern[rows[k]][63:32],
                 32'hFFFF_FFFF);
    end
  endtask

  task automatic wait_core(input int edges);
    repeat (edges) @(posedge core_clk);
  endtask

  // --------------------------------------------------------------------------
  // Reset after power-up
  // --------------------------------------------------------------------------
  task automatic power_up_reset();
    core_rst_n = 1'b0;
    ahb_rst_n  = 1'b0;
    shadow_defaults();
    wait_core(64);
    @(negedge ahb_clk);
    ahb_rst_n = 1'b1;
    @(posedge core_clk);
    #(core_period_ns * 0.3);
    core_rst_n   = 1'b1;
    out_check    = 1;
    drop_window  = 1;
    rst_released = 1;
    excuse_until = cycle + TREADY_RISE_EDGES;
    tready_check = 1;
    wait_core(TREADY_RISE_EDGES + 8);
  endtask

  // --------------------------------------------------------------------------
  // Register defaults and bus responses
  // --------------------------------------------------------------------------
  task automatic check_defaults();
    check_config_registers();
    bus_expect(REG_BIST_STATUS, 32'h0, 32'hFFFF_FFFF);
    bus_expect(REG_BIST_CTRL, 32'h0, 32'hFFFF_FFFF);
    for (logic [11:0] a = REG_PACKETS; a <= REG_MB_MARKED; a += 12'h4) begin
      bus_expect(a, 32'h0, 32'h0000_FFFF);
    end
    bus_expect(REG_SLICES_LATE, 32'h0, 32'h0000_FFFF);
    for (int l = 0; l < LANE_SLOTS; l++) begin
      bus_expect(REG_LANE_CODE_WORDS + 12'(4 * l), 32'h0, 32'h0000_FFFF);
      bus_expect(REG_LANE_BUSY_CYCLES + 12'(4 * l), 32'h0, 32'h0000_FFFF);
    end
  endtask

  task automatic check_bus_responses();
    logic [11:0] unmapped [8] = '{12'h010, 12'h01C, 12'h064, 12'h0FC,
                                  12'h120, 12'h13C, 12'h160, 12'h7FC};
    logic [31:0] unused;
    ahb_result_t result;
    int waits;

    // Sizes other than a word, and unaligned words
    bus_expect_result(1'b0, REG_CTRL, 3'd0, 2'b10, AHB_ERROR, 0);
    bus_expect_result(1'b0, REG_SILENCE, 3'd1, 2'b10, AHB_ERROR, 0);
    bus_expect_result(1'b1, REG_SILENCE, 3'd1, 2'b10, AHB_ERROR, 0);
    bus_expect_result(1'b0, REG_PID + 12'h2, 3'd2, 2'b10, AHB_ERROR, 0);
    bus_expect_result(1'b1, REG_SUB + 12'h1, 3'd2, 2'b10, AHB_ERROR, 0);
    bus_expect_result(1'b0, REG_PACKETS, 3'd1, 2'b10, AHB_ERROR, 0);

    // Unmapped addresses
    foreach (unmapped[k]) begin
      bus_expect_result(1'b0, unmapped[k], 3'd2, 2'b10, AHB_ERROR, 0);
      bus_expect_result(1'b1, unmapped[k], 3'd2, 2'b10, AHB_ERROR, 0);
    end

    // IDLE and BUSY
    bus_expect_result(1'b1, REG_CTRL, 3'd2, 2'b00, AHB_OKAY, 1);
    bus_expect_result(1'b1, REG_SILENCE, 3'd2, 2'b01, AHB_OKAY, 1);
    bus_expect_result(1'b0, REG_PACKETS, 3'd2, 2'b00, AHB_OKAY, 1);

    // Read-only and write-only registers
    bus_write(REG_PACKETS, 32'hFFFF_FFFF);
    bus_write(REG_MB_MARKED, 32'h0000_5A5A);
    bus_write(REG_LANE_CODE_WORDS, 32'h0000_1234);
    bus_write(REG_BIST_STATUS, 32'hFFFF_FFFF);
    bus_write(REG_SLICES_LATE, 32'hFFFF_FFFF);
    bus_expect(REG_PACKETS, 32'h0, 32'hFFFF_FFFF);
    bus_expect(REG_SLICES_LATE, 32'h0, 32'hFFFF_FFFF);
    bus_expect(REG_MB_MARKED, 32'h0, 32'hFFFF_FFFF);
    bus_expect(REG_LANE_CODE_WORDS, 32'h0, 32'hFFFF_FFFF);
    bus_expect(REG_BIST_STATUS, 32'h0, 32'hFFFF_FFFF);
    bus_expect(REG_BIST_CTRL, 32'h0, 32'hFFFF_FFFF);

    // A transfer without HSEL does nothing
    u_ahb.hsel_off = 1;
    u_ahb.transfer(1'b1, REG_SILENCE, 3'd2, 2'b10, 32'h0000_7777, unused, result, waits);
    u_ahb.hsel_off = 0;
    if (result != AHB_OKAY || waits != 0) begin
      fail("AHB: a transfer without HSEL got a wait state or an ERROR");
    end

    // Every configuration bit, then back to the reset values
    bus_write(REG_CTRL, 32'hFFFF_FFFF);
    bus_write(REG_SILENCE, 32'hFFFF_FFFF);
    bus_write(REG_PID + 12'h1C, 32'hFFFF_FFFF);
    bus_write(REG_SUB + 12'h1C, 32'hFFFF_FFFF);
    check_config_registers();
    bus_write(REG_CTRL, 32'h0);
    bus_write(REG_SILENCE, 32'h0400);
    bus_write(REG_PID + 12'h1C, 32'h1FFF);
    bus_write(REG_SUB + 12'h1C, 32'h0);
    check_config_registers();
    mark_off_from.delete();
    mark_off_to.delete();
  endtask

  // --------------------------------------------------------------------------
  // Configuration from config.hex
  // --------------------------------------------------------------------------
  // Configuration registers are written with a read of the same register in
  // the write's data phase, which must return the new value.
  task automatic configure();
    int pattern_writes = 0;

    for (int k = 0; k < config_writes; k++) begin
      logic [11:0] addr = config_line[k][43:32];
      logic [31:0] data = config_line[k][31:0];
      if (is_config(addr)) begin
        logic [31:0] readback;
        ahb_result_t write_result;
        ahb_result_t read_result;
        u_ahb.write_then_read(addr, data, addr, readback, write_result, read_result);
        if (write_result == AHB_OKAY) shadow_write(addr, data);
        if (write_result != AHB_OKAY || read_result != AHB_OKAY) begin
          fail($sformatf("AHB write and read of %03h got %s and %s", addr,
                         write_result.name(), read_result.name()));
        end else if ((readback & config_mask(addr)) !== (data & config_mask(addr))) begin
          fail($sformatf("AHB read of %03h right after its write gave %08h, written %08h",
                         addr, readback, data));
        end
      end else begin
        bus_write(addr, data);
        if (addr >= REG_PATTERN) pattern_writes++;
      end
    end
    pattern_written = pattern_writes == 512;
    config_ctrl = shadow_ctrl;
    mark_off_from.delete();
    mark_off_to.delete();
    wait_core(128);
  endtask

  // --------------------------------------------------------------------------
  // Lane counters
  // --------------------------------------------------------------------------
  // The 16-bit lane counters wrap, so they are read often and summed.
  longint      lane_words [LANE_SLOTS];
  longint      lane_busy  [LANE_SLOTS];
  logic [15:0] lane_words_last [LANE_SLOTS];
  logic [15:0] lane_busy_last  [LANE_SLOTS];
  bit          lane_sampling = 0;

  task automatic sample_lanes();
    logic [31:0] data;
    for (int l = 0; l < LANE_SLOTS; l++) begin
      bus_read(REG_LANE_CODE_WORDS + 12'(4 * l), data);
      lane_words[l] += longint'(16'(data[15:0] - lane_words_last[l]));
      lane_words_last[l] = data[15:0];
      if (l >= LANES && data !== 32'h0) begin
        fail($sformatf("LANE_CODE_WORDS of lane %0d, which is not built, read %08h", l, data));
      end
      bus_read(REG_LANE_BUSY_CYCLES + 12'(4 * l), data);
      lane_busy[l] += longint'(16'(data[15:0] - lane_busy_last[l]));
      lane_busy_last[l] = data[15:0];
      if (l >= LANES && data !== 32'h0) begin
        fail($sformatf("LANE_BUSY_CYCLES of lane %0d, which is not built, read %08h", l, data));
      end
    end
  endtask

  initial begin
    for (int l = 0; l < LANE_SLOTS; l++) begin
      lane_words[l] = 0;
      lane_busy[l] = 0;
      lane_words_last[l] = '0;
      lane_busy_last[l] = '0;
    end
    wait (lane_sampling);
    while (lane_sampling) begin
      wait_core(LANE_SAMPLE);
      if (lane_sampling) sample_lanes();
    end
  end

  // --------------------------------------------------------------------------
  // Pattern reads under lane traffic
  // --------------------------------------------------------------------------
  // Longest wait of a pattern access while the lanes read the memory
  // (doc/interface.rst section 4.1). An access that starts less than two AHB
  // cycles after the previous transfer ended may wait one cycle more for
  // each cycle short, for the acknowledge of that transfer to fall.
  localparam int PATTERN_WAIT_LIMIT = 9;
  localparam int PATTERN_SETTLE     = 2;
  localparam int PATTERN_POLL_GAP   = 37;

  bit pattern_polling    = 0;
  int pattern_reads      = 0;
  int pattern_wait_worst = 0;
  int pattern_wait_count [int];

  task automatic poll_pattern_row();
    logic [11:0] addr = REG_PATTERN + 12'(4 * (pattern_reads % 512));
    logic [31:0] data;
    ahb_result_t result;
    int waits;
    int gap;
    int limit;

    u_ahb.transfer(1'b0, addr, 3'd2, 2'b10, 32'h0, data, result, waits);
    gap = $rtoi(u_ahb.address_gap / AHB_PERIOD_NS + 0.5);
    limit = PATTERN_WAIT_LIMIT + ((gap < PATTERN_SETTLE) ? PATTERN_SETTLE - gap : 0);
    pattern_reads++;
    if (result != AHB_OKAY) begin
      fail($sformatf("pattern read %03h in traffic got %s", addr, result.name()));
      return;
    end
    if (data !== shadow_value(addr)) begin
      fail($sformatf("pattern read %03h in traffic gave %08h, expected %08h", addr, data,
                     shadow_value(addr)));
    end
    if (waits > limit) begin
      fail($sformatf("pattern read %03h in traffic took %0d wait states, limit %0d (%0d idle cycles before it)",
                     addr, waits, limit, gap));
    end
    if (gap >= PATTERN_SETTLE && waits > pattern_wait_worst) pattern_wait_worst = waits;
    if (pattern_wait_count.exists(waits)) pattern_wait_count[waits]++;
    else pattern_wait_count[waits] = 1;
  endtask

  initial begin
    wait (pattern_polling);
    while (pattern_polling) begin
      repeat (PATTERN_POLL_GAP) @(posedge ahb_clk);
      if (pattern_polling) poll_pattern_row();
    end
  end

  task automatic report_pattern_polls();
    string counts = "";
    if (test_name != "workload") return;
    if (pattern_reads == 0) begin
      fail("no pattern read was made in traffic");
      return;
    end
    foreach (pattern_wait_count[w]) counts = {counts, $sformatf(" %0d:%0d", w, pattern_wait_count[w])};
    $display("pattern reads in traffic: %0d, longest wait %0d wait states (limit %0d), waits:reads%s",
             pattern_reads, pattern_wait_worst, PATTERN_WAIT_LIMIT, counts);
  endtask

  // --------------------------------------------------------------------------
  // Counters across a core reset
  // --------------------------------------------------------------------------
  // The bist run's core reset meets an empty line with marking off, so the
  // counts read before it are added to those read at the end. The short
  // resets of the core_reset run keep SLICES_OFFERED the same way.
  localparam int COUNTERS = 9;
  localparam logic [11:0] COUNTER_ADDR [COUNTERS] = '{
    REG_PACKETS, REG_DUPLICATES, REG_SLICES_OFFERED, REG_SLICES_NO_LANE, REG_SLICES_MARKED,
    REG_SLICES_DROPPED, REG_MB_TOTAL, REG_MB_MARKED, REG_SLICES_LATE};
  logic [15:0] counter_base [COUNTERS] = '{default: 16'h0};

  task automatic save_counters();
    logic [31:0] data;
    foreach (COUNTER_ADDR[k]) begin
      bus_read(COUNTER_ADDR[k], data);
      counter_base[k] = data[15:0];
    end
  endtask

  task automatic read_counter(input logic [11:0] addr, output logic [31:0] data);
    bus_read(addr, data);
    foreach (COUNTER_ADDR[k]) begin
      if (COUNTER_ADDR[k] == addr) data = {16'h0, data[15:0] + counter_base[k]};
    end
  endtask

  // --------------------------------------------------------------------------
  // Run: core reset in mid-traffic
  // --------------------------------------------------------------------------
  int          rst_release_cycle = -1;
  ahb_result_t flight_result;
  logic [31:0] flight_data;
  bit          flight_done = 0;

  task automatic start_flight_read(input logic [11:0] addr);
    flight_done = 0;
    fork
      begin
        int waits;
        u_ahb.transfer(1'b0, addr, 3'd2, 2'b10, 32'h0, flight_data, flight_result, waits);
        flight_done = 1;
      end
    join_none
    wait (u_ahb.in_wait || flight_done);
    if (flight_done) fail($sformatf("AHB read of %03h ended before it could be cut by a reset", addr));
  endtask

  task automatic wait_mid_packet(input int beat);
    while (src_index < beat || packet_pos[src_index] < 8 || packet_pos[src_index] > 30 ||
           !ts_in_tvalid) begin
      @(negedge core_clk);
      if (src_index >= beats) begin
        fail("the case ended before the reset point");
        return;
      end
    end
  endtask

  // No macroblock can be decided in the first few hundred cycles after a core
  // reset, because the parse contexts restart at the next sequence header, so
  // the counters of decisions must still read zero.
  task automatic check_counters_cleared();
    logic [11:0] cleared [5] = '{REG_SLICES_MARKED, REG_MB_MARKED, REG_MB_TOTAL,
                                 REG_SLICES_DROPPED, REG_SLICES_LATE};
    logic [31:0] data;
    int started = 0;

    foreach (cleared[k]) begin
      bus_read(cleared[k], data);
      if (data[15:0] != 16'h0) begin
        fail($sformatf("counter %03h read %0d right after the core reset", cleared[k], data[15:0]));
      end
    end

    // A slice offered since the release has its first payload beat taken by
    // now, or it is the beat being offered
    for (int s = 0; s < slices; s++) begin
      if (slice_first[s] >= 0 && stamp[slice_first[s]] >= rst_release_cycle) started++;
    end
    bus_read(REG_SLICES_OFFERED, data);
    if (int'(data[15:0]) > started + 1) begin
      fail($sformatf("SLICES_OFFERED read %0d after the core reset, %0d slices started since",
                     data[15:0], started));
    end
  endtask

  task automatic run_core_reset();
    logic [31:0] data;
    ahb_result_t result;
    int waits;

    wait_mid_packet(beats / 3);

    // Core reset between edges, with a core-domain read in flight
    start_flight_read(REG_PATTERN + 12'h8);
    @(posedge core_clk);
    #(core_period_ns * 0.3);
    core_rst_n       = 1'b0;
    rst_asserted     = 1;
    rst_assert_cycle = cycle;
    excuse_until     = 32'h7FFF_FFFF;
    drop_pending     = 1;
    rst_released     = 0;
    foreach (line_beats[k]) lossable[line_beats[k]] = 1;
    wait (flight_done);
    if (flight_result != AHB_ERROR) begin
      fail($sformatf("core-domain read in flight at the core reset got %s, expected ERROR",
                     flight_result.name()));
    end

    // Accesses during the reset
    bus_access(1'b0, REG_BIST_STATUS, 32'h0, data, result, waits);
    if (result != AHB_ERROR) begin
      fail($sformatf("core-domain read during the core reset got %s, expected ERROR",
                     result.name()));
    end
    check_config_registers();
    wait_core(16);

    // Release, then a core-domain access in the first AHB cycle after it
    @(negedge ahb_clk);
    core_rst_n        = 1'b1;
    rst_released      = 1;
    rst_release_cycle = cycle;
    packets_after_rst = 0;
    excuse_until      = cycle + TREADY_RISE_EDGES;
    bus_access(1'b0, REG_PACKETS, 32'h0, data, result, waits);
    if (result != AHB_OKAY) begin
      fail($sformatf("first core-domain read after the core reset got %s", result.name()));
    end else if (int'(data[15:0]) > packets_after_rst) begin
      fail($sformatf("PACKETS read %0d right after the core reset", data[15:0]));
    end
    check_counters_cleared();
    rst_asserted = 0;
    check_config_registers();
    check_pattern_rows();

    // Three short resets between packets, the second while the egress sends
    // and before the third part of the case, whose sequence headers let
    // marking resume
    wait_core(512);
    idle_reset(1, 8);
    wait_core(DELAY + 512);
    idle_reset(3, 12);

    // The third, with the next packet offered from the first cycle in which
    // ts_in_tready is low
    wait_core(DELAY + 512);
    idle_reset(2, 11, 1);
  endtask

  // The source ends a packet and idles. core_rst_n falls after_edges later
  // and stays low for low_edges. One cycle after the release, or with
  // offer_at_fall in the first cycle in which ts_in_tready is low, the
  // source offers beat 0 of a new packet and holds it until it is taken.
  // That packet must leave whole, each beat 4,096 cycles after it was taken.
  int idle_packet_first [$];
  int idle_late_first [$];

  task automatic idle_reset(input int after_edges, input int low_edges, input bit offer_at_fall = 0);
    int fall_cycle;
    int hold_cycle;
    int low_cycle = -1;
    logic [31:0] offered;

    // SLICES_OFFERED restarts here, so its count so far is kept
    bus_read(REG_SLICES_OFFERED, offered);
    counter_base[2] += offered[15:0];

    src_hold = 1;
    wait (src_holding);
    if (offer_at_fall) begin
      // The reset meets a packet that the egress has just started, so that
      // ts_in_tready rises only once the egress has sent it. The source
      // idles until the egress starts a packet and then sends one packet,
      // which brings it to its next packet end at that phase.
      for (int waited = 0; waited < 256 && !(out_open && out_beats <= 4); waited++) begin
        @(negedge core_clk);
      end
      src_hold = 0;
      wait (!src_holding);
      src_hold = 1;
      wait (src_holding);
    end
    hold_cycle = cycle;
    repeat (after_edges) @(posedge core_clk);
    #(core_period_ns * 0.3);
    core_rst_n       = 1'b0;
    fall_cycle       = cycle;
    rst_asserted     = 1;
    rst_assert_cycle = cycle;
    excuse_until     = 32'h7FFF_FFFF;
    drop_pending     = 1;
    rst_released     = 0;
    foreach (line_beats[k]) lossable[line_beats[k]] = 1;
    if (offer_at_fall) begin
      do begin
        @(posedge core_clk);
        #(core_period_ns * 0.1);
      end while (ts_in_tready);
      low_cycle = cycle;
      idle_packet_first.push_back(src_index);
      idle_late_first.push_back(fall_cycle);
      src_hold = 0;
    end
    while (cycle < fall_cycle + low_edges) @(posedge core_clk);
    #(core_period_ns * 0.3);
    core_rst_n        = 1'b1;
    rst_released      = 1;
    packets_after_rst = 0;
    $display("idle reset %0d: ts_in_tvalid low at edges %0d to %0d, core_rst_n low at edges %0d to %0d%s",
             idle_packet_first.size() - offer_at_fall, hold_cycle + 1, offer_at_fall ? low_cycle : cycle + 1,
             fall_cycle + 1, cycle,
             offer_at_fall ? $sformatf(", ts_in_tready low and beat 0 offered from edge %0d", low_cycle + 1) : "");
    excuse_until      = (cycle + TREADY_RISE_EDGES > fall_cycle + TREADY_EGRESS_EDGES) ?
                        cycle + TREADY_RISE_EDGES : fall_cycle + TREADY_EGRESS_EDGES;
    @(posedge core_clk);
    if (!offer_at_fall) begin
      idle_packet_first.push_back(src_index);
      src_hold = 0;
    end
    wait (cycle > excuse_until);
    rst_asserted = 0;
  endtask

  task automatic check_idle_packets();
    // The packet offered as ts_in_tready fell must wait for the egress to
    // send its last packet, as in the input this reset stands for
    foreach (idle_late_first[k]) begin
      int first = idle_packet_first[idle_packet_first.size() - idle_late_first.size() + k];
      if (stamp[first] < idle_late_first[k] + 40) begin
        fail($sformatf("beat %0d was taken %0d edges after core_rst_n fell, so the egress was not sending",
                       first, stamp[first] - idle_late_first[k]));
      end
    end
    foreach (idle_packet_first[k]) begin
      int first = idle_packet_first[k];
      int left = 0;
      for (int i = first; i < first + PACKET_BEATS; i++) begin
        if (out_seen[i]) left++;
      end
      if (left != PACKET_BEATS || lossable[first]) begin
        fail($sformatf("packet of beats %0d to %0d, offered after a core reset between packets, left %0d of %0d beats",
                       first, first + PACKET_BEATS - 1, left, PACKET_BEATS));
      end else begin
        $display("idle reset %0d: packet of beats %0d to %0d taken at edges %0d to %0d left whole",
                 k, first, first + PACKET_BEATS - 1, stamp[first], stamp[first + PACKET_BEATS - 1]);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Run: AHB reset in mid-access
  // --------------------------------------------------------------------------
  logic [31:0] offered_after_ahb_reset;

  task automatic run_ahb_reset();
    logic [31:0] data;
    ahb_result_t result;
    int waits;
    int row = 77;
    logic [63:0] new_row;

    wait_mid_packet(beats / 2);
    start_flight_read(REG_PATTERN + 12'h28);
    @(posedge ahb_clk);
    #(AHB_PERIOD_NS * 0.25);
    ahb_rst_n = 1'b0;
    if (shadow_ctrl[0]) mark_off_from.push_back(cycle);
    shadow_defaults();
    wait (flight_done);
    if (flight_result != AHB_RESET) begin
      fail($sformatf("read cut by HRESETn ended as %s", flight_result.name()));
    end
    repeat (8) @(posedge ahb_clk);

    // Write in the first cycle after HRESETn rises, then read it back
    @(negedge ahb_clk);
    ahb_rst_n = 1'b1;
    bus_access(1'b1, REG_SILENCE, 32'h0000_0123, data, result, waits);
    if (result != AHB_OKAY) begin
      fail($sformatf("write in the first cycle after HRESETn got %s", result.name()));
    end
    if (mark_off_from.size() > mark_off_to.size()) mark_off_from[$] = cycle;
    bus_expect(REG_SILENCE, 32'h0000_0123, 32'h0000_FFFF);
    check_config_registers();

    // The core-domain handshake is in step: a row reads as written, and a
    // new row written now reads back
    check_pattern_rows();
    new_row = ~shadow_pattern[row];
    bus_write(REG_PATTERN + 12'(8 * row), new_row[31:0]);
    bus_write(REG_PATTERN + 12'(8 * row + 4), new_row[63:32]);
    bus_expect(REG_PATTERN + 12'(8 * row), new_row[31:0], 32'hFFFF_FFFF);
    bus_expect(REG_PATTERN + 12'(8 * row + 4), new_row[63:32], 32'hFFFF_FFFF);

    wait_core(MARK_SLACK);
    bus_read(REG_SLICES_OFFERED, offered_after_ahb_reset);

    // PID entries back with MARK_EN still clear, so no later slice is offered
    for (int k = 0; k < config_writes; k++) begin
      logic [11:0] addr = config_line[k][43:32];
      if ((addr >= REG_PID && addr < REG_PID + 12'h20) || (addr >= REG_SUB && addr < REG_SUB + 12'h20)) begin
        bus_write(addr, config_line[k][31:0]);
      end
    end
    check_config_registers();
  endtask

  // --------------------------------------------------------------------------
  // Run: memory BIST in mid-traffic
  // --------------------------------------------------------------------------
  // The first BIST meets a core reset of BIST_RESET_EDGES, inside the march
  localparam int BIST_RESET_AFTER = 6000;
  localparam int BIST_RESET_EDGES = 20;

  int bist_write_cycle   = 0;
  int bist_start_cycle   = 0;
  int bist_busy_cycle    = 0;
  int bist_end_cycle     = -1;
  int bist_first_ready   = -1;
  bit bist_watch         = 0;

  // The packet being taken at START ends at bist_end_cycle, and ts_in_tready
  // must be low from the next edge on
  always @(posedge core_clk) begin
    if (bist_watch && bist_end_cycle >= 0 && ts_in_tready && bist_first_ready < 0) begin
      bist_first_ready = cycle;
    end
    if (bist_watch && bist_end_cycle < 0 && ts_in_tvalid && ts_in_tready && ts_in_tlast &&
        cycle >= bist_write_cycle) begin
      bist_end_cycle = cycle;
    end
  end

  // Waits until the source offers the given beat of a packet
  task automatic wait_packet_beat(input int beat);
    do @(negedge core_clk);
    while (!(ts_in_tvalid && packet_pos[src_index] == beat) && src_index < beats);
    if (src_index >= beats) fail("the case ended before the BIST start point");
  endtask

  // START while beat 20 of a packet is being taken. The port must close at
  // the end of that packet.
  task automatic bist_start();
    logic [31:0] data;
    ahb_result_t result;
    int waits;

    wait_packet_beat(20);
    bist_requested   = 1;
    bist_write_cycle = cycle;
    bist_end_cycle   = -1;
    bist_first_ready = -1;
    bist_watch       = 1;
    bus_write(REG_BIST_CTRL, 32'h1);
    bist_start_cycle = cycle;
    bus_expect(REG_BIST_STATUS, 32'h1, 32'h1);
    bus_access(1'b0, REG_PATTERN, 32'h0, data, result, waits);
    if (result != AHB_ERROR) fail($sformatf("pattern read after START got %s", result.name()));
  endtask

  task automatic check_bist_closed(input int until_cycle);
    if (bist_end_cycle < 0 || bist_end_cycle > bist_write_cycle + PACKET_BEATS) begin
      fail($sformatf("no packet end within %0d edges of the START write at edge %0d",
                     PACKET_BEATS, bist_write_cycle));
    end
    if (bist_first_ready >= 0 && bist_first_ready <= until_cycle) begin
      fail($sformatf("ts_in_tready high at core edge %0d while BIST was requested or running",
                     bist_first_ready));
    end
  endtask

  task automatic run_bist();
    logic [31:0] data;
    ahb_result_t result;
    int waits;
    int polls = 0;

    wait_mid_packet(beats / 3);

    // Marking off, because the pattern memory is cleared by the BIST
    bus_write(REG_CTRL, 32'h0);

    // A core reset inside the march ends the BIST
    bist_start();
    wait (cycle >= bist_write_cycle + BIST_RESET_AFTER - 1024);
    save_counters();
    wait (cycle >= bist_write_cycle + BIST_RESET_AFTER);
    @(posedge core_clk);
    #(core_period_ns * 0.3);
    core_rst_n       = 1'b0;
    rst_asserted     = 1;
    rst_assert_cycle = cycle;
    excuse_until     = 32'h7FFF_FFFF;
    drop_pending     = 1;
    rst_released     = 0;
    foreach (line_beats[k]) lossable[line_beats[k]] = 1;
    wait_core(BIST_RESET_EDGES);
    #(core_period_ns * 0.3);
    core_rst_n        = 1'b1;
    rst_released      = 1;
    check_bist_closed(cycle);
    bist_requested    = 0;
    bist_watch        = 0;
    excuse_until      = cycle + TREADY_RISE_EDGES;
    wait_core(TREADY_RISE_EDGES + 8);
    rst_asserted = 0;
    bus_expect(REG_BIST_STATUS, 32'h0, 32'h3);
    wait_core(1024);

    // A whole BIST
    bist_start();

    // Past the drain, the BIST owns the memories
    wait_core(DELAY + 256);
    bus_access(1'b0, REG_PATTERN + 12'h00C, 32'h0, data, result, waits);
    if (result != AHB_ERROR) fail($sformatf("pattern read during BIST got %s", result.name()));
    bus_access(1'b1, REG_PATTERN + 12'h010, 32'h1234_5678, data, result, waits);
    if (result != AHB_ERROR) fail($sformatf("pattern write during BIST got %s", result.name()));

    do begin
      int poll_cycle = cycle;
      bus_read(REG_BIST_STATUS, data);
      if (data[0]) bist_busy_cycle = poll_cycle;
      polls++;
      if (data[0]) wait_core(512);
    end while (data[0] && polls < 200);
    if (data[0]) fail("BIST still busy after 100,000 core cycles");
    if (data[2:0] != 3'b110) begin
      fail($sformatf("BIST_STATUS %08h at the end of the BIST, expected DONE and PASS", data));
    end
    check_bist_closed(bist_busy_cycle);
    excuse_until = cycle + 16;
    bist_requested = 0;
    bist_watch = 0;

    // The pattern memory holds zeros and is written again
    bus_expect(REG_PATTERN, 32'h0, 32'hFFFF_FFFF);
    bus_expect(REG_PATTERN + 12'h7FC, 32'h0, 32'hFFFF_FFFF);
    for (int k = 0; k < config_writes; k++) begin
      if (config_line[k][43:32] >= REG_PATTERN) begin
        bus_write(config_line[k][43:32], config_line[k][31:0]);
      end
    end
    check_pattern_rows();
    bus_write(REG_CTRL, config_ctrl);
  endtask

  // --------------------------------------------------------------------------
  // End of traffic
  // --------------------------------------------------------------------------
  task automatic wait_traffic_done();
    wait (src_index >= beats);
    while (line_beats.size() > 0) wait_core(64);
    wait_core(64);
  endtask

  // --------------------------------------------------------------------------
  // Silence inside a slice
  // --------------------------------------------------------------------------
  // A slice whose PID sends no packet for more than SILENCE x 256 cycles
  // while the slice is open is aborted. silenced marks the slices for which
  // two packets that both carry its payload lie further apart than the limit
  // can explain, and silence_doubt those with any gap that may reach it.
  bit silenced      [MAX_SLICES];
  bit silence_doubt [MAX_SLICES];

  task automatic classify_silence();
    int limit = 256 * int'(shadow_silence[15:0]);
    for (int s = 0; s < slices; s++) begin
      silenced[s] = 0;
      silence_doubt[s] = 0;
      if (slice_first[s] >= 0) begin
        int first_head = slice_first[s] - int'(packet_pos[slice_first[s]]);
        int last_head  = slice_last[s] - int'(packet_pos[slice_last[s]]);
        logic [12:0] pid = input_beat[first_head][20:8];
        int from = first_head;
        int to = last_head;
        int previous = -1;

        // One packet of the PID before and after the payload
        for (int h = first_head - 47; h >= 0; h -= 47) begin
          if (input_beat[h][20:8] == pid) begin
            from = h;
            break;
          end
        end
        for (int h = last_head + 47; h < beats; h += 47) begin
          if (input_beat[h][20:8] == pid) begin
            to = h;
            break;
          end
        end

        for (int h = from; h <= to; h += 47) begin
          if (input_beat[h][20:8] == pid && stamp[h] >= 0) begin
            if (previous >= 0) begin
              int gap = stamp[h] - stamp[previous];
              if (gap > limit - SILENCE_MARGIN) silence_doubt[s] = 1;
              if (previous >= first_head && h <= last_head &&
                  gap > limit + 256 + SILENCE_MARGIN) silenced[s] = 1;
            end
            previous = h;
          end
        end
      end
    end
  endtask

  // The duplicate run pauses before the second packet of one slice
  function automatic int silence_pause_beat(int s);
    int first_head;
    if (s >= slices || slice_first[s] < 0) return -1;
    first_head = slice_first[s] - int'(packet_pos[slice_first[s]]);
    for (int h = first_head + 47; h + 46 < beats && h <= slice_last[s]; h += 47) begin
      if (input_beat[h][20:8] == input_beat[first_head][20:8]) return h;
    end
    return -1;
  endfunction

  // --------------------------------------------------------------------------
  // Slice checks and marked share
  // --------------------------------------------------------------------------
  int slices_handed    = 0;
  int slices_marked    = 0;
  int slices_unjudged  = 0;
  int mbs_handed       = 0;
  int mbs_marked       = 0;
  int mbs_unjudged     = 0;
  int marked_after_rst = 0;
  bit slices_aborted   = 0;
  int lead_late_worst  = 0;
  int slices_overflow  = 0;
  int slices_crowded   = 0;
  int mbs_crowded      = 0;

  // Per slice, for the lane rule: the slice end, and whether the slice left
  // with a marked macroblock, so that it held its lane until that end.
  int slice_end_edge   [MAX_SLICES];
  bit slice_marked_out [MAX_SLICES];

  function automatic bit mark_window_open(int s);
    int arrival = stamp[slice_first[s]];
    for (int k = 0; k < mark_off_from.size(); k++) begin
      int off_from = mark_off_from[k] + MARK_SLACK;
      int off_to = (k < mark_off_to.size()) ? mark_off_to[k] : 32'h7FFF_FFFF;
      if (arrival >= off_from && arrival <= off_to) return 0;
    end
    return 1;
  endfunction

  // The edge at which the byte holding slice_vertical_position was taken,
  // when the start code lies in the packet of the first payload byte, else -1
  function automatic int offer_edge(int s);
    int beat = slice_first[s];
    int head;
    int address;
    int k = 0;
    if (beat < 0) return -1;
    while (k < 3 && !expect_beat[beat][51-k]) k++;
    address = 4 * beat + k;
    head = beat - int'(packet_pos[beat]);
    if (address - 4 < 4 * head + 4) return -1;
    if (input_byte(address - 4) != 8'h00 || input_byte(address - 3) != 8'h00 ||
        input_byte(address - 2) != 8'h01) return -1;
    return stamp[(address - 1) / 4];
  endfunction

  // A slice that left marked was decided after its end, and a lane takes
  // one slice at a time, so a slice offered while LANES such slices are
  // open finds no lane and must leave unchanged.
  function automatic bit crowded_out(int s);
    int offer = offer_edge(s);
    int holders = 0;
    if (offer < 0) return 0;
    for (int h = 0; h < s; h++) begin
      if (slice_marked_out[h] && stamp[slice_first[h]] >= 0 && stamp[slice_first[h]] < offer &&
          slice_end_edge[h] > offer) holders++;
    end
    return holders >= LANES;
  endfunction

  // +show_slices prints every slice's decisions
  task automatic check_slices();
    bit show = $test$plusargs("show_slices");
    for (int s = 0; s < slices; s++) begin
      bit open = ((slice_first[s] < 0) || mark_window_open(s)) && !silenced[s];
      bit crowded = open && slice_word[slice_index[s]][9] && crowded_out(s);
      int marked = check_slice(s, open && !crowded, compare_ideal && !silence_doubt[s]);
      slice_end_edge[s] = (payload_beat.size() > 0) ? end_stamp : -1;
      slice_marked_out[s] = marked > 0;
      if (!slice_parsed) continue;
      if (test_name == "linerate") judge_line_rate(s, marked);
      if (slice_flags[2] || silence_doubt[s]) slices_aborted = 1;
      if (crowded) begin
        slices_crowded++;
        mbs_crowded += mb_count;
        $display("slice %0d: offered while every lane held a slice that marks, so it must find no lane",
                 s);
      end
      if (slice_flags[1]) begin
        slices_handed++;
        mbs_handed += mb_count;
        if (!crowded && !slice_flags[2] && mb_count > 0 && record_words > STORE_WORDS) begin
          slices_overflow++;
        end
      end

      // A failed slice leaves its share of the marking counters open
      if (marked < 0) begin
        slices_unjudged++;
        mbs_unjudged += mb_count;
        continue;
      end
      if (show && mb_count > 0 && payload_beat.size() > 0) begin
        string decisions = "";
        for (int n = 0; n < mb_count; n++) decisions = {decisions, marked_mb[n] ? "M" : "u"};
        $display("slice %0d: edges %0d to %0d, end %0d, lead from %0d (deadline %0d), flags %0h, %s",
                 s, stamp[payload_beat[0]], stamp[payload_beat[payload_beat.size() - 1]], end_stamp,
                 lead_first, lead_deadline(0), slice_flags, decisions);
      end
      if (lead_boundary > lead_first) begin
        $display("slice %0d: marking starts at macroblock %0d, the lead allowed macroblock %0d on at the slice end, so the splicer decided at least %0d cycles after the slice end",
                 s, lead_boundary, lead_first, lead_late);
        if (lead_late > lead_late_worst) lead_late_worst = lead_late;
        if (lead_late > DECIDE_ALLOWANCE) begin
          fail($sformatf("slice %0d: macroblock %0d went out unmarked although the lead allowed it until %0d cycles after the slice end",
                         s, lead_boundary - 1, lead_late - 1));
        end
      end
      if (marked > 0) begin
        slices_marked++;
        mbs_marked += marked;
        if (rst_release_cycle >= 0 && slice_first[s] >= 0 &&
            stamp[slice_first[s]] > rst_release_cycle) begin
          marked_after_rst += marked;
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Line rate
  // --------------------------------------------------------------------------
  // Every slice of the linerate case marks under rules 1 to 3 from its first
  // macroblock on (tests/cases/README.rst), so a slice handed to a lane must
  // leave with exactly the marks of ideal.hex, and a slice that leaves
  // unmarked found no lane or lost every mark.
  int rate_slices_marked  = 0;
  int rate_mbs_marked     = 0;
  int rate_mbs_allowed    = 0;
  int rate_unmarked [$];
  int rate_lane_free [MAX_SLICES];

  task automatic judge_line_rate(int s, int marked);
    int allowed = 0;
    int first_marked = -1;
    bit differs = 0;

    rate_lane_free[s] = -1;
    if (marked < 0) return;
    for (int n = 0; n < mb_count; n++) allowed += ideal_line[s][n];
    if (allowed == 0 || lead_first != 0) begin
      fail($sformatf("slice %0d: the linerate case must mark from the first macroblock on (ideal %0d, lead from %0d)",
                     s, allowed, lead_first));
      return;
    end
    if (marked == 0) begin
      rate_unmarked.push_back(s);
      return;
    end
    rate_slices_marked++;
    rate_mbs_allowed += allowed;
    for (int n = 0; n < mb_count; n++) begin
      rate_mbs_marked += marked_mb[n] && ideal_line[s][n];
      if (marked_mb[n] && first_marked < 0) first_marked = n;
      if (marked_mb[n] != ideal_line[s][n] && !differs) begin
        differs = 1;
        if (marked_mb[n]) fail($sformatf("slice %0d: macroblock %0d left marked, ideal.hex leaves it unmarked", s, n));
        else fail($sformatf("slice %0d: macroblock %0d left unmarked, ideal.hex marks it", s, n));
      end
    end

    // The slice was taken only after its END record, so its lane was idle
    // again by the deadline of its first marked macroblock.
    rate_lane_free[s] = lead_deadline(first_marked);
  endtask

  // A slice without a lane that was offered while fewer than three slices
  // that left marked may still have held their lanes found an idle lane
  // without a free context.
  task automatic check_line_rate(logic [31:0] offered, logic [31:0] no_lane, logic [31:0] late);
    int handed = int'(offered[15:0]) - int'(no_lane[15:0]);
    int lost = handed - rate_slices_marked;
    int idle_refused = 0;
    int unjudged = 0;

    foreach (rate_unmarked[k]) begin
      int s = rate_unmarked[k];
      int offer = offer_edge(s);
      int holders = 0;
      if (offer < 0) begin
        unjudged++;
        continue;
      end
      for (int h = 0; h < s; h++) begin
        if (rate_lane_free[h] >= offer && slice_first[h] >= 0 && stamp[slice_first[h]] < offer) holders++;
      end
      if (holders < LANES) begin
        idle_refused++;
        fail($sformatf("slice %0d: offered at edge %0d while %0d slices held a lane, and left unmarked",
                       s, offer, holders));
      end
    end

    $display("linerate: %0d of %0d allowed macroblocks marked in %0d slices handed to a lane, %0d handed slices left unmarked",
             rate_mbs_marked, rate_mbs_allowed, handed, lost > 0 ? lost : 0);
    $display("linerate: %0d slices without a lane, %0d of them offered while a lane was idle, %0d not judged, SLICES_LATE %0d",
             no_lane[15:0], idle_refused, unjudged, late[15:0]);
    if (rate_mbs_marked != rate_mbs_allowed) begin
      fail($sformatf("linerate: %0d of %0d allowed macroblocks marked", rate_mbs_marked, rate_mbs_allowed));
    end
    if (lost > 0) begin
      fail($sformatf("linerate: %0d slices handed to a lane left unmarked (SLICES_OFFERED %0d, SLICES_NO_LANE %0d, %0d left marked)",
                     lost, offered[15:0], no_lane[15:0], rate_slices_marked));
    end
    if (late[15:0] != 16'h0) fail($sformatf("linerate: SLICES_LATE %0d", late[15:0]));
  endtask

  // --------------------------------------------------------------------------
  // Duplicate packets in the input
  // --------------------------------------------------------------------------
  int         duplicates_enabled = 0;
  int         duplicates_all     = 0;
  logic [3:0] last_cc [8192];
  bit         seen    [8192];

  task automatic count_duplicates();
    foreach (seen[p]) seen[p] = 0;
    for (int i = 0; i < beats; i++) begin
      if (packet_pos[i] == 0) begin
        logic [31:0] header = input_beat[i][31:0];
        logic [12:0] pid = header[20:8];
        bit payload = header[4];
        // Packets without payload keep no counter (the next one repeats it)
        if (pid != 13'h1FFF && payload) begin
          if (seen[pid] && header[3:0] == last_cc[pid]) begin
            bit enabled = 0;
            for (int p = 0; p < 8; p++) begin
              if (shadow_pid[p][16] && shadow_pid[p][12:0] == pid) enabled = 1;
            end
            duplicates_all++;
            if (enabled) duplicates_enabled++;
          end
          seen[pid] = 1;
          last_cc[pid] = header[3:0];
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Counters at the end of a run
  // --------------------------------------------------------------------------
  task automatic check_counters();
    logic [31:0] packets;
    logic [31:0] duplicates;
    logic [31:0] offered;
    logic [31:0] no_lane;
    logic [31:0] marked;
    logic [31:0] dropped;
    logic [31:0] mb_total;
    logic [31:0] mb_marked;
    logic [31:0] late;
    bit exact = test_name != "ahb_reset" && test_name != "bist";

    read_counter(REG_PACKETS, packets);
    read_counter(REG_DUPLICATES, duplicates);
    read_counter(REG_SLICES_OFFERED, offered);
    read_counter(REG_SLICES_NO_LANE, no_lane);
    read_counter(REG_SLICES_MARKED, marked);
    read_counter(REG_SLICES_DROPPED, dropped);
    read_counter(REG_MB_TOTAL, mb_total);
    read_counter(REG_MB_MARKED, mb_marked);
    read_counter(REG_SLICES_LATE, late);
    $display("counters: packets %0d duplicates %0d offered %0d no_lane %0d marked %0d dropped %0d mb_total %0d mb_marked %0d late %0d",
             packets[15:0], duplicates[15:0], offered[15:0], no_lane[15:0], marked[15:0],
             dropped[15:0], mb_total[15:0], mb_marked[15:0], late[15:0]);

    if (rst_release_cycle >= 0) begin
      // Counters restarted at the core reset
      if (int'(packets[15:0]) > packets_after_rst || int'(packets[15:0]) + 1 < packets_after_rst) begin
        fail($sformatf("PACKETS %0d after the core reset, %0d packets were taken since",
                       packets[15:0], packets_after_rst));
      end
      if (config_ctrl[0] && (offered[15:0] == 0 || marked_after_rst == 0)) begin
        fail("no slice offered or marked after the core reset; the configuration was not kept");
      end
      return;
    end

    // The first packet after a reset may be dropped, and then counted or not
    if (packets[15:0] != 16'(packets_taken) &&
        !(packets_dropped > 0 && packets[15:0] == 16'(packets_taken - packets_dropped))) begin
      fail($sformatf("PACKETS %0d, %0d packets were taken", packets[15:0], packets_taken));
    end
    if (int'(duplicates[15:0]) < duplicates_enabled || int'(duplicates[15:0]) > duplicates_all) begin
      fail($sformatf("DUPLICATES %0d, the input holds %0d on enabled PIDs and %0d in all",
                     duplicates[15:0], duplicates_enabled, duplicates_all));
    end
    if (int'(mb_marked[15:0]) < mbs_marked || int'(mb_marked[15:0]) > mbs_marked + mbs_unjudged) begin
      fail($sformatf("MB_MARKED %0d, %0d macroblocks left marked (and %0d in failed slices)",
                     mb_marked[15:0], mbs_marked, mbs_unjudged));
    end
    if (int'(marked[15:0]) < slices_marked || int'(marked[15:0]) > slices_marked + slices_unjudged) begin
      fail($sformatf("SLICES_MARKED %0d, %0d slices left with a marked macroblock (and %0d failed)",
                     marked[15:0], slices_marked, slices_unjudged));
    end
    if (no_lane[15:0] > offered[15:0] || dropped[15:0] > offered[15:0] ||
        late[15:0] > offered[15:0] || mb_marked[15:0] > mb_total[15:0]) begin
      fail("counters out of order: NO_LANE, DROPPED or LATE above OFFERED, or MB_MARKED above MB_TOTAL");
    end

    // A slice that left marked had a lane, and a crowded slice had none
    if (int'(no_lane[15:0]) < slices_crowded || int'(no_lane[15:0]) + slices_marked > int'(offered[15:0])) begin
      fail($sformatf("SLICES_NO_LANE %0d, %0d slices were offered while every lane was held, %0d of %0d offered left marked",
                     no_lane[15:0], slices_crowded, slices_marked, offered[15:0]));
    end
    if (compare_ideal && int'(no_lane[15:0]) != slices_crowded) begin
      fail($sformatf("SLICES_NO_LANE %0d, the case has %0d slices offered while every lane was held and no other without a lane",
                     no_lane[15:0], slices_crowded));
    end

    // Where every slice without a lane is known, the rest were handed over
    if (exact) begin
      bit lanes_known = int'(no_lane[15:0]) == slices_crowded;
      if (lanes_known && int'(dropped[15:0]) < slices_overflow) begin
        fail($sformatf("SLICES_DROPPED %0d, %0d slices with a lane have more record words than its store holds",
                       dropped[15:0], slices_overflow));
      end
      if (offered[15:0] != 16'(slices_handed)) begin
        fail($sformatf("SLICES_OFFERED %0d, the case offers %0d with MARK_EN set",
                       offered[15:0], slices_handed));
      end
      if (lanes_known && dropped[15:0] == 0 && !slices_aborted &&
          mb_total[15:0] != 16'(mbs_handed - mbs_crowded)) begin
        fail($sformatf("MB_TOTAL %0d, the handed-over slices hold %0d macroblocks",
                       mb_total[15:0], mbs_handed - mbs_crowded));
      end
    end
    if (test_name == "ahb_reset" && offered !== offered_after_ahb_reset) begin
      fail($sformatf("SLICES_OFFERED rose from %0d to %0d with marking off after the AHB reset",
                     offered_after_ahb_reset[15:0], offered[15:0]));
    end
    if (test_name == "linerate") check_line_rate(offered, no_lane, late);
    if (test_name == "duplicate" && duplicates[15:0] == 0) begin
      fail("DUPLICATES is 0 in the duplicate run");
    end
  endtask

  // --------------------------------------------------------------------------
  // Lane registers
  // --------------------------------------------------------------------------
  // A lane decodes at most one code word in a cycle in which it has input and
  // room, apart from the queue slack above.
  task automatic check_lanes();
    sample_lanes();
    for (int l = 0; l < LANES; l++) begin
      longint allowed = lane_busy[l] + lane_busy[l] * QUEUE_SLACK_PCT / 100 + QUEUE_DEPTH;
      $display("lane %0d: %0d code words in %0d busy cycles", l, lane_words[l], lane_busy[l]);
      if (lane_words[l] > allowed) begin
        fail($sformatf("lane %0d: %0d code words in %0d busy cycles", l, lane_words[l],
                       lane_busy[l]));
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Figures
  // --------------------------------------------------------------------------
  task automatic print_figures();
    real slice_share = (slices_handed > 0) ? 100.0 * slices_marked / slices_handed : 0.0;
    real mb_share = (mbs_handed > 0) ? 100.0 * mbs_marked / mbs_handed : 0.0;

    $display("FIGURE latency_cycles %0d", latency_worst);
    $display("FIGURE marked_slices_pct %0.1f", slice_share);
    $display("FIGURE marked_macroblocks_pct %0.1f", mb_share);
    $display("FIGURE cycles %0d", cycle);
    if (compare_ideal) begin
      $display("lead: the longest wait from a slice end to a decision that the output implies is %0d cycles",
               lead_late_worst);
    end

    if (test_name == "workload") begin
      int  lanes_busy = 0;
      longint slowest = -1;
      for (int l = 0; l < LANES; l++) begin
        if (lane_busy[l] > 0) begin
          longint rate = 1000 * lane_words[l] / lane_busy[l];
          lanes_busy++;
          if (slowest < 0 || rate < slowest) slowest = rate;
        end
      end
      if (lanes_busy < LANES) begin
        fail($sformatf("only %0d of the %0d lanes were busy in the workload run", lanes_busy, LANES));
      end
      if (slowest < 0) slowest = 0;
      $display("FIGURE lane_code_words_per_kcycle %0d", slowest);
    end
  endtask

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------
  bit finished = 0;

  function automatic void finish_run();
    if (finished) return;
    finished = 1;
    $display("run %s on case %s: %0d beats, %0d out, %0d slices, %0d handed over, %0d marked, %0d failures",
             test_name, case_name, beats, beats_out, slices, slices_handed, slices_marked, failures);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

  task automatic stop_run();
    finish_run();
    forever @(posedge core_clk);
  endtask

  // --------------------------------------------------------------------------
  // PID move
  // --------------------------------------------------------------------------
  // The light run carries its second program on a PID with bit 12 set, in
  // the input, in the expected output and in the PID table, so that every
  // PID bit of an entry is matched. Only the packet headers change.
  localparam logic [12:0] MOVED_FROM = 13'h0101;
  localparam logic [12:0] MOVED_TO   = 13'h1101;

  function automatic void move_pid(logic [12:0] from, logic [12:0] to);
    int position = 0;
    for (int i = 0; i < beats; i++) begin
      if (position == 0 && input_beat[i][20:8] == from) begin
        input_beat[i][20:8]  = to;
        expect_beat[i][20:8] = to;
      end
      position = input_beat[i][32] ? 0 : position + 1;
    end
    for (int k = 0; k < config_writes; k++) begin
      logic [11:0] addr = config_line[k][43:32];
      if (addr >= REG_PID && addr < REG_PID + 12'h20 && config_line[k][12:0] == from) begin
        config_line[k][12:0] = to;
      end
    end
  endfunction

  // Moves the PID and subscriber ID written to one table entry to another
  function automatic void move_entry(int from, int to);
    for (int k = 0; k < config_writes; k++) begin
      logic [11:0] addr = config_line[k][43:32];
      if (addr == REG_PID + 12'(4 * from)) config_line[k][43:32] = REG_PID + 12'(4 * to);
      if (addr == REG_SUB + 12'(4 * from)) config_line[k][43:32] = REG_SUB + 12'(4 * to);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Main sequence
  // --------------------------------------------------------------------------
  initial begin
    int traffic_cycles;

    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "workload", "cadence48", "cadence60", "bubbles", "sparse",
      "split_headers":                      case_name = test_name;
      "light", "dr07", "duplicate",
      "short_runs", "dense_runs":           begin case_name = test_name; compare_ideal = 1; end
      "linerate":                           case_name = test_name;
      "core_reset", "ahb_reset", "bist":    case_name = "short";
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    void'($value$plusargs("case=%s", case_name));
    if (failures > 0) stop_run();
    traffic_cycles = 0;

    if (!load_case({"tests/cases/", case_name})) stop_run();
    if (test_name == "light") move_pid(MOVED_FROM, MOVED_TO);
    if (test_name == "duplicate") move_entry(0, SILENCE_ENTRY);
    if (!index_case()) stop_run();
    for (int i = 0; i < beats; i++) traffic_cycles += 1 + int'(input_beat[i][40:33]);
    watchdog_limit = 60000 + 40 * config_writes + traffic_cycles + DELAY +
                     ((test_name == "bist") ? 120000 : 20000);

    power_up_reset();
    check_defaults();
    if (test_name == "light") check_bus_responses();
    configure();
    check_pattern_rows();
    if (test_name == "duplicate") begin
      src_pause_beat = silence_pause_beat(SILENCE_SLICE);
      if (src_pause_beat < 0) fail($sformatf("slice %0d has no second packet to pause before", SILENCE_SLICE));
      src_pause_cycles = SILENCE_PAUSE;
      watchdog_limit += SILENCE_PAUSE;
      bus_write(REG_SILENCE, 32'(SILENCE_SHORT));
      wait_core(128);
    end
    src_enable = 1;
    if (test_name == "workload") begin
      lane_sampling = 1;
      pattern_polling = 1;
    end

    case (test_name)
      "core_reset": run_core_reset();
      "ahb_reset":  run_ahb_reset();
      "bist":       run_bist();
      default: ;
    endcase

    wait_traffic_done();
    if (out_open) fail($sformatf("TS out ended inside a packet after beat %0d", out_previous));
    if (test_name == "core_reset") check_idle_packets();
    lane_sampling = 0;
    pattern_polling = 0;
    count_duplicates();
    classify_silence();
    if (test_name == "duplicate" && !silenced[SILENCE_SLICE]) begin
      fail($sformatf("the pause did not make slice %0d silent for longer than the limit", SILENCE_SLICE));
    end
    check_slices();
    check_counters();
    check_lanes();
    report_pattern_polls();
    print_figures();
    finish_run();
  end

endmodule
