// ============================================================================
// regs_tb.sv : register block, pattern memory and BIST unit testbench
// ============================================================================
`timescale 1ns/1ps

module regs_tb
  import wme_pkg::*;
#(
  parameter int LANES = 3
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [11:0] ADDR_CTRL        = 12'h000;
  localparam logic [11:0] ADDR_SILENCE     = 12'h004;
  localparam logic [11:0] ADDR_BIST_CTRL   = 12'h008;
  localparam logic [11:0] ADDR_BIST_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_COUNTERS    = 12'h020;
  localparam logic [11:0] ADDR_SLICES_LATE = 12'h060;
  localparam logic [11:0] ADDR_LANE_WORDS  = 12'h040;
  localparam logic [11:0] ADDR_LANE_BUSY   = 12'h050;
  localparam logic [11:0] ADDR_PID         = 12'h100;
  localparam logic [11:0] ADDR_SUB         = 12'h140;
  localparam logic [11:0] ADDR_PATTERN     = 12'h800;

  localparam logic [2:0] SIZE_WORD = 3'd2;
  localparam logic [1:0] TRANS_IDLE   = 2'b00;
  localparam logic [1:0] TRANS_BUSY   = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;

  // Busy time of one BIST run in core cycles: the idle port closing, the
  // drain, ten operations per word over four 256-word banks, two 128-word
  // stores a lane and the pattern memory, then the compare flush
  localparam int BIST_CYCLES = 1 + 4096 + 10 * (4 * 256 + 2 * LANES * 128 + 256) + 4;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  real  ahb_half_ns  = 1.0;
  real  core_half_ns = 0.5;
  logic ahb_clk_src  = 1'b0;
  logic core_clk_src = 1'b0;
  logic test_clk     = 1'b0;
  logic ahb_rst_n    = 1'b0;
  logic core_rst_n   = 1'b0;
  logic test_mode    = 1'b0;
  logic test_scan_en = 1'b0;

  initial begin
    int half_ps;
    if ($value$plusargs("ahb_half_ps=%d", half_ps)) ahb_half_ns = half_ps / 1000.0;
    if ($value$plusargs("core_half_ps=%d", half_ps)) core_half_ns = half_ps / 1000.0;
    #0.3;
    forever #(ahb_half_ns) ahb_clk_src = ~ahb_clk_src;
  end

  initial begin
    forever #(core_half_ns) core_clk_src = ~core_clk_src;
  end

  // 200 MHz shift clock
  initial begin
    forever #2.5 test_clk = ~test_clk;
  end

  logic ahb_clk;
  logic core_clk;
  logic ahb_rst_sync_n;
  logic core_rst_sync_n;
  logic core_rst;
  logic ahb_rst_in_core;
  logic core_rst_in_ahb;

  clock_select u_clk_sel_ahb (.clk_func(ahb_clk_src), .clk_test(test_clk), .test_mode(test_mode), .clk_out(ahb_clk));
  clock_select u_clk_sel_core (.clk_func(core_clk_src), .clk_test(test_clk), .test_mode(test_mode), .clk_out(core_clk));

  reset_sync u_ahb_reset (.clk(ahb_clk), .rst_n(ahb_rst_n), .test_mode(test_mode), .rst_n_out(ahb_rst_sync_n));
  reset_sync u_core_reset (.clk(core_clk), .rst_n(core_rst_n), .test_mode(test_mode), .rst_n_out(core_rst_sync_n));
  assign core_rst = ~core_rst_sync_n;

  sync_2ff u_sync_ahb_rst_to_core (.clk(core_clk), .d(~ahb_rst_sync_n), .q(ahb_rst_in_core));
  sync_2ff u_sync_core_rst_to_ahb (.clk(ahb_clk), .d(core_rst), .q(core_rst_in_ahb));

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = TRANS_IDLE;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = SIZE_WORD;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;

  logic                  creq_req;
  logic                  creq_write;
  logic [11:0]           creq_addr;
  logic [31:0]           creq_wdata;
  logic                  creq_ack;
  logic                  cack_error;
  logic [31:0]           cack_rdata;
  logic                  cfg_req;
  logic [31:0]           cfg_word_ctrl;
  logic [PIDS-1:0][13:0] cfg_word_pid;
  logic [PIDS-1:0][31:0] cfg_word_sub;
  logic [15:0]           cfg_word_silence;
  logic                  cfg_ack;

  logic                  cfg_mark_enable;
  logic [PIDS-1:0]       cfg_pid_enable;
  logic [PIDS-1:0][12:0] cfg_pid;
  logic [PIDS-1:0][31:0] cfg_subscriber_id;
  logic [15:0]           cfg_silence_limit;

  logic                  csr_pat_req;
  logic                  csr_pat_we;
  logic [7:0]            csr_pat_row;
  logic [63:0]           csr_pat_wdata;
  logic                  csr_pat_gnt;
  logic                  csr_pat_rvalid;
  logic [63:0]           pat_rdata;

  logic [LANES-1:0]       pat_req = '0;
  logic [LANES-1:0][7:0]  pat_row = '0;
  logic [LANES-1:0]       pat_gnt;
  logic [LANES-1:0]       pat_rvalid;

  logic                  bist_start;
  logic                  bist_busy;
  logic                  bist_hold;
  logic                  bist_done;
  logic                  bist_pass;
  logic [3:0]            bist_fail_mem;
  logic                  bist_en;
  localparam int MEMS = 4 + 2 * LANES + 1;

  logic [MEMS-1:0]       mem_bist_sel;
  logic                  bist_we;
  logic [7:0]            bist_addr;
  logic                  bist_data;
  logic [MEMS-1:0]       mem_bist_zero;
  logic [MEMS-1:0]       mem_bist_ones;

  logic [7:0][15:0]       counters;
  logic [15:0]            slices_late = 16'h1888;
  logic [LANES-1:0][15:0] lane_code_words;
  logic [LANES-1:0][15:0] lane_busy_cycles;

  for (genvar i = 0; i < 8; i++) begin : g_counter_value
    assign counters[i] = 16'h1000 + 16'(i * 16'h0111);
  end
  for (genvar l = 0; l < LANES; l++) begin : g_lane_value
    assign lane_code_words[l]  = 16'h4000 + 16'(l);
    assign lane_busy_cycles[l] = 16'h5000 + 16'(l);
  end

  ahb_slave u_ahb_slave (
    .clk         (ahb_clk),
    .rst_n       (ahb_rst_sync_n),
    .bus_rst_n   (ahb_rst_n),
    .core_rst    (core_rst_in_ahb),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hburst      (3'b000),
    .hprot       (4'b0011),
    .hwdata      (hwdata),
    .hready      (hreadyout),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .hrdata      (hrdata),
    .creq_req    (creq_req),
    .creq_write  (creq_write),
    .creq_addr   (creq_addr),
    .creq_wdata  (creq_wdata),
    .creq_ack    (creq_ack),
    .cack_error  (cack_error),
    .cack_rdata  (cack_rdata),
    .cfg_req     (cfg_req),
    .cfg_ctrl    (cfg_word_ctrl),
    .cfg_pid     (cfg_word_pid),
    .cfg_sub     (cfg_word_sub),
    .cfg_silence (cfg_word_silence),
    .cfg_ack     (cfg_ack)
  );

  csr #(.LANES(LANES)) u_csr (
    .clk                (core_clk),
    .rst                (core_rst),
    .ahb_rst            (ahb_rst_in_core),
    .creq_req           (creq_req),
    .creq_write         (creq_write),
    .creq_addr          (creq_addr),
    .creq_wdata         (creq_wdata),
    .creq_ack           (creq_ack),
    .cack_error         (cack_error),
    .cack_rdata         (cack_rdata),
    .cfg_req            (cfg_req),
    .cfg_ctrl           (cfg_word_ctrl),
    .cfg_pid            (cfg_word_pid),
    .cfg_sub            (cfg_word_sub),
    .cfg_silence        (cfg_word_silence),
    .cfg_ack            (cfg_ack),
    .cfg_mark_enable    (cfg_mark_enable),
    .cfg_pid_enable     (cfg_pid_enable),
    .cfg_pid_value      (cfg_pid),
    .cfg_subscriber_id  (cfg_subscriber_id),
    .cfg_silence_limit  (cfg_silence_limit),
    .pat_req            (csr_pat_req),
    .pat_we             (csr_pat_we),
    .pat_row            (csr_pat_row),
    .pat_wdata          (csr_pat_wdata),
    .pat_gnt            (csr_pat_gnt),
    .pat_rvalid         (csr_pat_rvalid),
    .pat_rdata          (pat_rdata),
    .bist_start         (bist_start),
    .bist_busy          (bist_busy),
    .bist_done          (bist_done),
    .bist_pass          (bist_pass),
    .bist_fail_mem      (bist_fail_mem),
    .cnt_packets        (counters[0]),
    .cnt_duplicates     (counters[1]),
    .cnt_slices_offered (counters[2]),
    .cnt_slices_no_lane (counters[3]),
    .cnt_slices_marked  (counters[4]),
    .cnt_slices_dropped (counters[5]),
    .cnt_mb_total       (counters[6]),
    .cnt_mb_marked      (counters[7]),
    .cnt_slices_late    (slices_late),
    .lane_code_words    (lane_code_words),
    .lane_busy_cycles   (lane_busy_cycles)
  );

  pattern_mem #(.LANES(LANES)) u_pattern_mem (
    .clk          (core_clk),
    .rst          (core_rst),
    .test_scan_en (test_scan_en),
    .lane_req     (pat_req),
    .lane_row     (pat_row),
    .lane_gnt     (pat_gnt),
    .lane_rvalid  (pat_rvalid),
    .rdata        (pat_rdata),
    .csr_req      (csr_pat_req),
    .csr_we       (csr_pat_we),
    .csr_row      (csr_pat_row),
    .csr_wdata    (csr_pat_wdata),
    .csr_gnt      (csr_pat_gnt),
    .csr_rvalid   (csr_pat_rvalid),
    .bist_en      (bist_en),
    .bist_sel     (mem_bist_sel[MEMS-1]),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_zero    (mem_bist_zero[MEMS-1]),
    .bist_ones    (mem_bist_ones[MEMS-1])
  );

  // An idle ingress closes its port one cycle after the hold
  logic port_closed;

  always_ff @(posedge core_clk) begin
    port_closed <= bist_hold;
  end

  mbist #(.MEMS(MEMS)) u_mbist (
    .clk       (core_clk),
    .rst       (core_rst),
    .start     (bist_start),
    .closed    (port_closed),
    .busy      (bist_busy),
    .hold      (bist_hold),
    .done      (bist_done),
    .pass      (bist_pass),
    .fail_mem  (bist_fail_mem),
    .bist_en   (bist_en),
    .bist_sel  (mem_bist_sel),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .bist_zero (mem_bist_zero),
    .bist_ones (mem_bist_ones)
  );

  // --------------------------------------------------------------------------
  // Other memories, reached by the BIST only
  // --------------------------------------------------------------------------
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [127:0] rdata;
    sram_256x128 u_bank (
      .clk          (core_clk),
      .test_scan_en (1'b0),
      .ce           (1'b0),
      .we           (1'b0),
      .addr         (8'd0),
      .wdata        (128'd0),
      .rdata        (rdata),
      .bist_en      (bist_en),
      .bist_sel     (mem_bist_sel[b]),
      .bist_we      (bist_we),
      .bist_addr    (bist_addr),
      .bist_data    (bist_data),
      .bist_zero    (mem_bist_zero[b]),
      .bist_ones    (mem_bist_ones[b])
    );
  end

  for (genvar m = 4; m < 4 + 2 * LANES; m++) begin : g_store
    logic [63:0] rdata;
    sram_128x64 u_store (
      .clk          (core_clk),
      .test_scan_en (1'b0),
      .ce           (1'b0),
      .we           (1'b0),
      .addr         (7'd0),
      .wdata        (64'd0),
      .rdata        (rdata),
      .bist_en      (bist_en),
      .bist_sel     (mem_bist_sel[m]),
      .bist_we      (bist_we),
      .bist_addr    (bist_addr[6:0]),
      .bist_data    (bist_data),
      .bist_zero    (mem_bist_zero[m]),
      .bist_ones    (mem_bist_ones[m])
    );
  end

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------
  int checks = 0;
  int failures = 0;

  function automatic void check(input logic ok, input string what);
    checks++;
    if (!ok) begin
      failures++;
      $display("FAIL %t: %s", $realtime, what);
    end
  endfunction

  // --------------------------------------------------------------------------
  // AHB master
  // --------------------------------------------------------------------------
  // Inputs change and outputs are sampled on the falling edge. A transfer
  // starts on the falling edge where the previous one ends, so calls in a row
  // are pipelined back to back.
  logic release_ahb_reset = 1'b0;

  task automatic ahb_transfer(
    input  logic        write,
    input  logic [11:0] addr,
    input  logic [31:0] wdata,
    input  logic [2:0]  size,
    output logic [31:0] rdata,
    output logic        error,
    output int          waits
  );
    logic error_first;
    while (!hreadyout) @(negedge ahb_clk);
    hsel   = 1'b1;
    htrans = TRANS_NONSEQ;
    haddr  = addr;
    hwrite = write;
    hsize  = size;
    if (release_ahb_reset) begin
      ahb_rst_n         = 1'b1;
      release_ahb_reset = 1'b0;
    end
    @(negedge ahb_clk);
    hsel        = 1'b0;
    htrans      = TRANS_IDLE;
    hwdata      = wdata;
    waits       = 0;
    error_first = 1'b0;
    while (!hreadyout && waits < 2000) begin
      error_first = hresp;
      waits++;
      @(negedge ahb_clk);
    end
    check(waits < 2000, $sformatf("transfer at 0x%03h has no response", addr));
    rdata = hrdata;
    error = hresp;
    if (hresp) begin
      check(error_first, $sformatf("ERROR at 0x%03h lacks its first cycle", addr));
    end
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] wdata, output logic error, output int waits);
    logic [31:0] unused_rdata;
    ahb_transfer(1'b1, addr, wdata, SIZE_WORD, unused_rdata, error, waits);
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] rdata, output logic error, output int waits);
    ahb_transfer(1'b0, addr, 32'h0, SIZE_WORD, rdata, error, waits);
  endtask

  // Configuration access: OKAY with no wait state
  task automatic cfg_write(input logic [11:0] addr, input logic [31:0] wdata);
    logic error;
    int   waits;
    ahb_write(addr, wdata, error, waits);
    check(!error && waits == 0, $sformatf("config write 0x%03h: error %0d, %0d waits", addr, error, waits));
  endtask

  task automatic cfg_expect(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] rdata;
    logic        error;
    int          waits;
    ahb_read(addr, rdata, error, waits);
    check(!error && waits == 0 && rdata == expected,
          $sformatf("config read 0x%03h: %08h, error %0d, %0d waits, expected %08h", addr, rdata, error, waits, expected));
  endtask

  // Core-domain access with its expected response
  task automatic core_write(input logic [11:0] addr, input logic [31:0] wdata, input logic expect_error);
    logic error;
    int   waits;
    ahb_write(addr, wdata, error, waits);
    check(error == expect_error, $sformatf("core write 0x%03h: error %0d, expected %0d", addr, error, expect_error));
  endtask

  task automatic core_expect(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] rdata;
    logic        error;
    int          waits;
    ahb_read(addr, rdata, error, waits);
    check(!error && rdata == expected,
          $sformatf("core read 0x%03h: %08h, error %0d, expected %08h", addr, rdata, error, expected));
  endtask

  task automatic core_expect_error(input logic write, input logic [11:0] addr);
    logic [31:0] rdata;
    logic        error;
    int          waits;
    ahb_transfer(write, addr, 32'h0, SIZE_WORD, rdata, error, waits);
    check(error, $sformatf("access 0x%03h (write %0d) should end with ERROR", addr, write));
  endtask

  task automatic ahb_idle(input int cycles);
    repeat (cycles) @(negedge ahb_clk);
  endtask

  // --------------------------------------------------------------------------
  // Pattern memory model
  // --------------------------------------------------------------------------
  logic [63:0] pattern_model [256];

  task automatic pattern_write(input logic [7:0] row, input logic [63:0] value);
    core_write(ADDR_PATTERN + {row, 3'b000}, value[31:0], 1'b0);
    core_write(ADDR_PATTERN + {row, 3'b100}, value[63:32], 1'b0);
    pattern_model[row] = value;
  endtask

  task automatic pattern_expect(input logic [7:0] row);
    core_expect(ADDR_PATTERN + {row, 3'b000}, pattern_model[row][31:0]);
    core_expect(ADDR_PATTERN + {row, 3'b100}, pattern_model[row][63:32]);
  endtask

  // --------------------------------------------------------------------------
  // Lane requesters
  // --------------------------------------------------------------------------
  // Each lane reads random rows and checks the data and that it arrives
  // exactly two cycles after the grant.
  logic lanes_on = 1'b0;
  logic lane_data_checks = 1'b1;
  int   core_cycle = 0;
  int   lane_grants [LANES];

  always @(negedge core_clk) core_cycle <= core_cycle + 1;

  for (genvar l = 0; l < LANES; l++) begin : g_lane_model
    int          due [$];
    logic [63:0] data [$];
    logic        checked [$];
    logic        req_next = 1'b0;
    logic [7:0]  row_next = '0;

    initial lane_grants[l] = 0;

    always @(negedge core_clk) begin
      if (pat_rvalid[l]) begin
        check(due.size() != 0 && due[0] == core_cycle,
              $sformatf("lane %0d read valid in cycle %0d without a grant two cycles before", l, core_cycle));
        if (data.size() != 0) begin
          if (checked[0]) begin
            check(pat_rdata == data[0], $sformatf("lane %0d row data %016h, expected %016h", l, pat_rdata, data[0]));
          end
          void'(due.pop_front());
          void'(data.pop_front());
          void'(checked.pop_front());
        end
      end
      if (due.size() != 0) begin
        check(due[0] >= core_cycle, $sformatf("lane %0d read valid missing", l));
      end
      req_next = pat_req[l];
      row_next = pat_row[l];
      if (pat_req[l] && pat_gnt[l]) begin
        lane_grants[l]++;
        due.push_back(core_cycle + 2);
        data.push_back(pattern_model[pat_row[l]]);
        checked.push_back(lane_data_checks);
        req_next = 1'b0;
      end
      if (lanes_on && (!pat_req[l] || pat_gnt[l]) && ($urandom_range(3) != 0)) begin
        req_next = 1'b1;
        row_next = 8'($urandom);
      end
    end

    // Requests change on the rising edge, as from a lane register
    always @(posedge core_clk) begin
      pat_req[l] <= req_next;
      pat_row[l] <= row_next;
    end
  end

  // Row data changes only when a read completes. A reset drops the valid of
  // a read in flight, and BIST reads have none.
  logic [63:0] pat_rdata_last;
  int          quiet_cycles = 0;

  always @(negedge core_clk) begin
    if (pat_rdata != pat_rdata_last && quiet_cycles > 2 && !core_rst && !bist_busy) begin
      check(pat_rvalid != '0 || csr_pat_rvalid, "pattern read data changed without a read");
    end
    pat_rdata_last <= pat_rdata;
    quiet_cycles   <= (core_rst || bist_busy) ? 0 : quiet_cycles + 1;
  end

  // Synchronizer latency is two clock edges
  logic [1:0] core_rst_history = '0;

  always @(posedge ahb_clk) begin
    core_rst_history <= {core_rst_history[0], core_rst};
  end

  always @(negedge ahb_clk) begin
    if (!test_mode) begin
      check(core_rst_in_ahb == core_rst_history[1], "synchronizer output is not its input two edges later");
    end
  end

  // --------------------------------------------------------------------------
  // Handshake rules
  // --------------------------------------------------------------------------
  logic        creq_req_last = 1'b0;
  logic [44:0] creq_words_last;
  logic        cfg_req_last = 1'b0;
  logic [31:0] cfg_words_last;

  always @(negedge ahb_clk) begin
    if (creq_req && creq_req_last) begin
      check({creq_write, creq_addr, creq_wdata} == creq_words_last,
            $sformatf("creq words changed from %011h to %011h while creq_req was high", creq_words_last, {creq_write, creq_addr, creq_wdata}));
    end
    if (creq_req && !creq_req_last) begin
      check(!creq_ack, "creq_req rose while creq_ack was high");
    end
    if (cfg_req && cfg_req_last) begin
      check(cfg_word_sub[3] == cfg_words_last, "configuration words changed while cfg_req was high");
    end
    if (cfg_req && !cfg_req_last) begin
      check(!cfg_ack, "cfg_req rose while cfg_ack was high");
    end
    creq_req_last   <= creq_req;
    creq_words_last <= {creq_write, creq_addr, creq_wdata};
    cfg_req_last    <= cfg_req;
    cfg_words_last  <= cfg_word_sub[3];
  end

  logic        creq_ack_last = 1'b0;
  logic [32:0] cack_last;

  always @(negedge core_clk) begin
    if (creq_ack && creq_ack_last) begin
      check({cack_error, cack_rdata} == cack_last, "cack words changed while creq_ack was high");
    end
    creq_ack_last <= creq_ack;
    cack_last     <= {cack_error, cack_rdata};
  end

  // --------------------------------------------------------------------------
  // Configuration as seen by the core
  // --------------------------------------------------------------------------
  logic                  model_mark_enable;
  logic [15:0]           model_silence;
  logic [PIDS-1:0]       model_pid_enable;
  logic [PIDS-1:0][12:0] model_pid;
  logic [PIDS-1:0][31:0] model_sub;

  task automatic model_defaults();
    model_mark_enable = 1'b0;
    model_silence     = 16'h0400;
    model_pid_enable  = '0;
    model_pid         = {PIDS{13'h1FFF}};
    model_sub         = '0;
  endtask

  task automatic config_expect_all();
    cfg_expect(ADDR_CTRL, {31'b0, model_mark_enable});
    cfg_expect(ADDR_SILENCE, {16'b0, model_silence});
    for (int p = 0; p < PIDS; p++) begin
      cfg_expect(ADDR_PID + 12'(4 * p), {15'b0, model_pid_enable[p], 3'b0, model_pid[p]});
      cfg_expect(ADDR_SUB + 12'(4 * p), model_sub[p]);
    end
  endtask

  task automatic core_config_expect(input string when);
    ahb_idle(30);
    check(cfg_mark_enable == model_mark_enable, {when, ": core mark enable"});
    check(cfg_silence_limit == model_silence, {when, ": core silence limit"});
    check(cfg_pid_enable == model_pid_enable, {when, ": core PID enables"});
    check(cfg_pid == model_pid, {when, ": core PIDs"});
    check(cfg_subscriber_id == model_sub, {when, ": core subscriber IDs"});
  endtask

  task automatic config_write_all();
    logic [31:0] value;
    value = $urandom;
    cfg_write(ADDR_CTRL, value);
    model_mark_enable = value[0];
    value = $urandom;
    cfg_write(ADDR_SILENCE, value);
    model_silence = value[15:0];
    for (int p = 0; p < PIDS; p++) begin
      value = $urandom;
      cfg_write(ADDR_PID + 12'(4 * p), value);
      model_pid_enable[p] = value[16];
      model_pid[p]        = value[12:0];
      value = $urandom;
      cfg_write(ADDR_SUB + 12'(4 * p), value);
      model_sub[p] = value;
    end
  endtask

  // Requests answered as stale after a reset. The stale-request state is the
  // first state of the csr access machine.
  int stale_answers = 0;

  always @(negedge core_clk) begin
    if (u_csr.access == 3'd0 && u_csr.creq_req_sync && !u_csr.handshake_rst) begin
      stale_answers <= stale_answers + 1;
    end
  end

  // --------------------------------------------------------------------------
  // BIST
  // --------------------------------------------------------------------------
  int bist_busy_cycles = 0;

  always @(negedge core_clk) begin
    if (bist_busy) begin
      bist_busy_cycles <= bist_busy_cycles + 1;
      check(bist_hold, "BIST busy without hold");
    end
  end

  task automatic bist_run(input logic expect_pass, input logic [3:0] expect_fail_mem);
    logic [31:0] status;
    logic        error;
    int          waits;
    int          polls;
    bist_busy_cycles = 0;
    core_write(ADDR_BIST_CTRL, 32'h1, 1'b0);
    core_expect(ADDR_BIST_STATUS, 32'h1);
    core_expect_error(1'b0, ADDR_PATTERN);
    core_expect_error(1'b1, ADDR_PATTERN + 12'h004);

    // A second start while busy is ignored, which the busy time shows
    core_write(ADDR_BIST_CTRL, 32'h1, 1'b0);
    polls = 0;
    do begin
      ahb_idle(500);
      ahb_read(ADDR_BIST_STATUS, status, error, waits);
      polls++;
    end while (!error && status[0] && polls < 100);
    check(!error && status[1:0] == 2'b10, $sformatf("BIST status %08h after the run", status));
    check(status[2] == expect_pass, $sformatf("BIST pass %0d, expected %0d", status[2], expect_pass));
    check(status[7:4] == expect_fail_mem,
          $sformatf("BIST failing memory %0d, expected %0d", status[7:4], expect_fail_mem));
    check(bist_busy_cycles == BIST_CYCLES, $sformatf("BIST busy for %0d cycles, expected %0d", bist_busy_cycles, BIST_CYCLES));
    check(!bist_en && !bist_hold, "BIST still owns the memories");
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------
  task automatic test_defaults();
    model_defaults();
    config_expect_all();
    core_config_expect("after reset");
  endtask

  task automatic test_config();
    logic [31:0] rdata;
    logic        error;
    int          waits;
    config_write_all();
    config_expect_all();
    core_config_expect("after configuration writes");

    // A read right behind a write to the same register sees the new value
    cfg_write(ADDR_SUB + 12'h014, 32'hCAFE_F00D);
    model_sub[5] = 32'hCAFE_F00D;
    cfg_expect(ADDR_SUB + 12'h014, 32'hCAFE_F00D);
    cfg_write(ADDR_PID + 12'h008, 32'hFFFF_FFFF);
    model_pid_enable[2] = 1'b1;
    model_pid[2]        = 13'h1FFF;
    cfg_expect(ADDR_PID + 12'h008, 32'h0001_1FFF);

    // Writes in a row land during transfers, and the last value wins
    for (int i = 0; i < 20; i++) begin
      cfg_write(ADDR_SUB + 12'h00C, 32'h1000_0000 + 32'(i));
    end
    model_sub[3] = 32'h1000_0013;
    cfg_write(ADDR_CTRL, 32'h1);
    model_mark_enable = 1'b1;
    core_config_expect("after writes during transfers");

    // Wrong size, misalignment and unmapped addresses
    ahb_transfer(1'b0, ADDR_CTRL, 32'h0, 3'd0, rdata, error, waits);
    check(error, "byte read should end with ERROR");
    ahb_transfer(1'b1, ADDR_SILENCE, 32'h0, 3'd1, rdata, error, waits);
    check(error, "halfword write should end with ERROR");
    ahb_transfer(1'b0, ADDR_SILENCE + 12'h002, 32'h0, SIZE_WORD, rdata, error, waits);
    check(error, "misaligned read should end with ERROR");
    core_expect_error(1'b0, 12'h010);
    core_expect_error(1'b1, 12'h064);
    core_expect_error(1'b0, 12'h0FC);
    core_expect_error(1'b0, 12'h120);
    core_expect_error(1'b1, 12'h160);
    core_expect_error(1'b0, 12'h7FC);
    cfg_expect(ADDR_SILENCE, {16'b0, model_silence});

    // IDLE and BUSY transfers get OKAY with no wait
    @(negedge ahb_clk);
    hsel   = 1'b1;
    htrans = TRANS_IDLE;
    haddr  = 12'h010;
    repeat (3) begin
      @(negedge ahb_clk);
      check(hreadyout && !hresp, "IDLE transfer should get OKAY with no wait");
    end
    htrans = TRANS_BUSY;
    repeat (3) begin
      @(negedge ahb_clk);
      check(hreadyout && !hresp, "BUSY transfer should get OKAY with no wait");
    end
    hsel   = 1'b0;
    htrans = TRANS_IDLE;
  endtask

  task automatic test_core_registers();
    core_expect(ADDR_BIST_STATUS, 32'h0);
    core_expect(ADDR_BIST_CTRL, 32'h0);
    for (int i = 0; i < 8; i++) begin
      core_expect(ADDR_COUNTERS + 12'(4 * i), {16'b0, counters[i]});
    end
    for (int l = 0; l < 4; l++) begin
      core_expect(ADDR_LANE_WORDS + 12'(4 * l), l < LANES ? 32'h4000 + 32'(l) : 32'h0);
      core_expect(ADDR_LANE_BUSY + 12'(4 * l), l < LANES ? 32'h5000 + 32'(l) : 32'h0);
    end

    // Writes to read-only registers are ignored
    core_write(ADDR_COUNTERS + 12'h008, 32'hFFFF_FFFF, 1'b0);
    core_expect(ADDR_COUNTERS + 12'h008, {16'b0, counters[2]});
    core_write(ADDR_BIST_STATUS, 32'hFFFF_FFFF, 1'b0);
    core_expect(ADDR_BIST_STATUS, 32'h0);
    core_expect(ADDR_SLICES_LATE, {16'b0, slices_late});
    core_write(ADDR_SLICES_LATE, 32'hFFFF_FFFF, 1'b0);
    core_expect(ADDR_SLICES_LATE, {16'b0, slices_late});
  endtask

  task automatic test_pattern();
    logic [63:0] value;
    int          total;
    for (int r = 0; r < 256; r++) begin
      value = {$urandom, $urandom};
      pattern_write(8'(r), value);
    end
    pattern_expect(8'd0);
    pattern_expect(8'd255);
    pattern_expect(8'd77);

    // A low-word write alone leaves the row as it is
    core_write(ADDR_PATTERN + 12'h018, 32'h1234_5678, 1'b0);
    pattern_expect(8'd3);
    core_write(ADDR_PATTERN + 12'h01C, 32'h9ABC_DEF0, 1'b0);
    pattern_model[3] = 64'h9ABC_DEF0_1234_5678;
    pattern_expect(8'd3);

    // Register reads while every lane reads
    lanes_on = 1'b1;
    for (int i = 0; i < 40; i++) begin
      pattern_expect(8'($urandom));
    end

    // Scan enable holds the macro idle under lane traffic and under the BIST
    lane_data_checks = 1'b0;
    repeat (5) @(negedge core_clk);
    test_scan_en = 1'b1;
    repeat (50) begin
      @(negedge core_clk);
      check(!u_pattern_mem.u_sram.u_macro.ce_in, "pattern memory enabled while test_scan_en is high");
    end
    force bist_en = 1'b1;
    force mem_bist_sel = '1;
    repeat (5) begin
      @(negedge core_clk);
      check(!u_pattern_mem.u_sram.u_macro.ce_in, "pattern memory enabled by the BIST while test_scan_en is high");
    end
    release bist_en;
    release mem_bist_sel;
    test_scan_en = 1'b0;
    repeat (5) @(negedge core_clk);
    lanes_on = 1'b0;
    repeat (10) @(negedge core_clk);
    lane_data_checks = 1'b1;
    ahb_idle(10);
    total = 0;
    for (int l = 0; l < LANES; l++) begin
      check(lane_grants[l] > 100, $sformatf("lane %0d got only %0d grants", l, lane_grants[l]));
      total += lane_grants[l];
    end
    $display("lane grants during register reads: %0d", total);
  endtask

  task automatic test_core_reset();
    int cut_errors = 0;
    int cut_reads  = 0;

    // Accesses while the core is in reset
    core_rst_n = 1'b0;
    wait (core_rst_in_ahb);
    @(negedge ahb_clk);
    core_expect_error(1'b0, ADDR_BIST_STATUS);
    core_expect_error(1'b0, ADDR_COUNTERS);
    core_expect_error(1'b1, ADDR_PATTERN + 12'h00C);
    core_expect_error(1'b1, ADDR_PATTERN + 12'h008);
    cfg_expect(ADDR_SUB + 12'h00C, model_sub[3]);
    check(cfg_mark_enable == model_mark_enable && cfg_pid_enable == model_pid_enable,
          "core configuration should be kept in core reset");

    // Access in the first cycle after the reset ends, as the AHB side sees it
    core_rst_n = 1'b1;
    @(negedge core_rst_in_ahb);
    @(negedge ahb_clk);
    core_expect(ADDR_PATTERN + 12'h00C, pattern_model[1][63:32]);
    core_config_expect("after a core reset");

    // Core reset while a transfer is in flight: a new one follows the reset
    cfg_write(ADDR_SUB + 12'h01C, 32'h7777_0001);
    model_sub[7] = 32'h7777_0001;
    core_rst_n = 1'b0;
    #30;
    core_rst_n = 1'b1;
    core_config_expect("after a core reset that cut a transfer");

    // Core reset at every point of a pattern read and of a row write
    for (int delay = 0; delay < 40; delay += 3) begin
      logic [31:0] rdata;
      logic        error;
      int          waits;
      fork
        ahb_read(ADDR_PATTERN + 12'h010, rdata, error, waits);
        begin
          #(delay * 1.0);
          core_rst_n = 1'b0;
          #20;
          core_rst_n = 1'b1;
        end
      join
      check(error || rdata == pattern_model[2][31:0], $sformatf("read cut by a core reset returned %08h", rdata));
      cut_reads++;
      cut_errors += int'(error);
      wait (!core_rst_in_ahb && !core_rst);
      @(negedge ahb_clk);
      core_expect(ADDR_PATTERN + 12'h014, pattern_model[2][63:32]);

      fork
        ahb_write(ADDR_PATTERN + 12'h024, 32'h5555_0000 + 32'(delay), error, waits);
        begin
          #(delay * 1.0);
          core_rst_n = 1'b0;
          #20;
          core_rst_n = 1'b1;
        end
      join
      wait (!core_rst_in_ahb && !core_rst);
      @(negedge ahb_clk);
      pattern_write(8'd4, {32'h5555_1000 + 32'(delay), 32'(delay)});
      pattern_expect(8'd4);
    end
    // Resets of a few core cycles, which the AHB side may not see
    for (int delay = 0; delay < 40; delay += 2) begin
      logic [31:0] rdata;
      logic        error;
      int          waits;
      fork
        ahb_read(ADDR_PATTERN + 12'h010, rdata, error, waits);
        begin
          #(delay * 1.0 + 0.2);
          core_rst_n = 1'b0;
          #0.3;
          core_rst_n = 1'b1;
        end
      join
      check(error || rdata == pattern_model[2][31:0], $sformatf("read cut by a short core reset returned %08h", rdata));
      cut_reads++;
      cut_errors += int'(error);
      ahb_idle(4);
      core_expect(ADDR_PATTERN + 12'h014, pattern_model[2][63:32]);
    end
    core_config_expect("after core resets in mid-access");
    $display("reads cut by a core reset: %0d, ended with ERROR: %0d", cut_reads, cut_errors);
    check(cut_errors > 0 && cut_errors < cut_reads, "core resets should land both before and after reads complete");
  endtask

  task automatic test_ahb_reset();
    logic [31:0] rdata;
    logic        error;
    int          waits;

    // Reset in the middle of a core-domain read
    fork
      ahb_read(ADDR_PATTERN + 12'h018, rdata, error, waits);
      begin
        #7.1;
        ahb_rst_n = 1'b0;
      end
    join_any
    @(posedge ahb_clk);
    @(negedge ahb_clk);
    check(hreadyout && !hresp, "HREADYOUT must be high from the first clock edge in reset");
    disable fork;
    hsel   = 1'b0;
    htrans = TRANS_IDLE;
    repeat (10) begin
      @(negedge ahb_clk);
      check(hreadyout && !hresp, "HREADYOUT must stay high in reset");
    end
    check(cfg_mark_enable == model_mark_enable && cfg_pid_enable == model_pid_enable,
          "core configuration should be kept in AHB reset");
    model_defaults();

    // Configuration read in the first cycle after HRESETn rises
    release_ahb_reset = 1'b1;
    ahb_read(ADDR_SILENCE, rdata, error, waits);
    check(!error && waits == 2 && rdata == 32'h0000_0400,
          $sformatf("first read after AHB reset: %08h, error %0d, %0d waits", rdata, error, waits));
    config_expect_all();
    core_config_expect("after an AHB reset");

    // Configuration write in the first cycle
    ahb_idle(3);
    ahb_rst_n = 1'b0;
    ahb_idle(6);
    release_ahb_reset = 1'b1;
    ahb_write(ADDR_CTRL, 32'h1, error, waits);
    check(!error && waits > 0, "first write after AHB reset");
    model_mark_enable = 1'b1;
    config_expect_all();
    core_config_expect("after a write in the first cycle");

    // Core-domain read in the first cycle
    ahb_idle(3);
    ahb_rst_n = 1'b0;
    ahb_idle(6);
    release_ahb_reset = 1'b1;
    core_expect(ADDR_PATTERN + 12'h01C, pattern_model[3][63:32]);
    model_defaults();
    core_config_expect("after a core read in the first cycle");

    // AHB reset at every point of a pattern write, then the first-cycle access
    for (int delay = 0; delay < 30; delay += 3) begin
      fork
        ahb_write(ADDR_PATTERN + 12'h02C, 32'hAAAA_0000 + 32'(delay), error, waits);
        begin
          #(delay * 1.0 + 0.7);
          ahb_rst_n = 1'b0;
        end
      join_any
      wait (!ahb_rst_n);
      disable fork;
      hsel   = 1'b0;
      htrans = TRANS_IDLE;
      ahb_idle(8);
      release_ahb_reset = 1'b1;
      pattern_write(8'd5, {32'hAAAA_1000 + 32'(delay), 32'(delay)});
      pattern_expect(8'd5);
    end
  endtask

  task automatic test_bist();
    bist_run(1'b1, 4'd0);

    // The memories are cleared by the run, and the pattern memory works again
    pattern_model[9] = '0;
    pattern_expect(8'd9);
    pattern_write(8'd9, 64'h0123_4567_89AB_CDEF);
    pattern_expect(8'd9);

    // Stuck cells: the first failing memory is reported
    g_store[7].u_store.u_macro.stuck_ones[41] = 1'b1;
    u_pattern_mem.u_sram.u_macro.stuck_zeros[0] = 1'b1;
    bist_run(1'b0, 4'd7);
    g_store[7].u_store.u_macro.stuck_ones[41] = 1'b0;
    bist_run(1'b0, 4'(MEMS - 1));
    u_pattern_mem.u_sram.u_macro.stuck_zeros[0] = 1'b0;
    g_bank[2].u_bank.u_macro.stuck_zeros[100] = 1'b1;
    bist_run(1'b0, 4'd2);
    g_bank[2].u_bank.u_macro.stuck_zeros[100] = 1'b0;
    bist_run(1'b1, 4'd0);
  endtask

  // In test mode both groups run on the shift clock and resets stay released
  task automatic test_test_mode();
    int   edges;
    realtime first;
    ahb_idle(5);
    test_mode = 1'b1;
    ahb_rst_n  = 1'b0;
    core_rst_n = 1'b0;
    repeat (2) @(posedge test_clk);
    @(posedge ahb_clk);
    first = $realtime;
    edges = 0;
    repeat (20) begin
      @(posedge core_clk);
      edges++;
      check(ahb_rst_sync_n && core_rst_sync_n, "resets must stay released in test mode");
    end
    check($realtime - first > 99.0 && $realtime - first < 101.0,
          $sformatf("20 core clock edges in test mode took %0.1f ns, expected 100", $realtime - first));
    test_mode = 1'b0;
    #10;
    check(!ahb_rst_sync_n && !core_rst_sync_n, "resets must assert once test mode ends");
    ahb_rst_n  = 1'b1;
    core_rst_n = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    $timeformat(-9, 1, " ns", 10);
    #40;
    ahb_rst_n  = 1'b1;
    core_rst_n = 1'b1;
    ahb_idle(4);
    test_defaults();
    test_config();
    test_core_registers();
    test_pattern();
    test_core_reset();
    test_ahb_reset();
    test_bist();
    test_test_mode();
    ahb_idle(10);
    $display("stale requests answered with ERROR: %0d", stale_answers);

    // The pattern grant order, the register block's wait and the read data
    // are judged by pattern_check, bound to u_pattern_mem. Its counts are read
    // here, so the bench does not build without tb/check/pattern_check.sv.
    $display("pattern decisions with the register block among two or more requests: %0d",
             u_pattern_mem.u_pattern_check.contests);
    $display("register block pattern requests timed: %0d, longest wait %0d cycles, dropped before the grant: %0d",
             u_pattern_mem.u_pattern_check.timed_requests, u_pattern_mem.u_pattern_check.longest_wait,
             u_pattern_mem.u_pattern_check.withdrawals);
    check(u_pattern_mem.u_pattern_check.contests > 0, "the register block never met a lane request at the pattern memory");
    check(u_pattern_mem.u_pattern_check.failures == 0,
          $sformatf("pattern_check failed %0d times", u_pattern_mem.u_pattern_check.failures));
    $display("regs_tb LANES=%0d: %0d checks, %0d failures", LANES, checks, failures);
    if (failures != 0) begin
      $fatal(1, "regs_tb failed");
    end
    $display("regs_tb passed");
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "regs_tb timed out");
  end

endmodule
