// ============================================================================
// cobalt_wme.sv : MPEG-2 forensic watermark embedder, block top
// ============================================================================
module cobalt_wme
  import wme_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ahb_clk,
  input  logic        ahb_rst_n,

  input  logic [31:0] ts_in_tdata,
  input  logic        ts_in_tvalid,
  input  logic        ts_in_tlast,
  output logic        ts_in_tready,

  output logic [31:0] ts_out_tdata,
  output logic        ts_out_tvalid,
  output logic        ts_out_tlast,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  input  logic        test_mode,
  input  logic        test_scan_en,
  input  logic [15:0] test_scan_in,
  output logic [15:0] test_scan_out,
  input  logic        test_clk0,
  input  logic        test_clk1,
  input  logic        test_clk2,
  input  logic        test_clk3
);

  // --------------------------------------------------------------------------
  // Clock selects
  // --------------------------------------------------------------------------
  // Group 0: ingress and delay buffer. Group 1: lanes 0 and 1.
  // Group 2: lanes 2 and 3. Group 3: splicer, egress, pattern memory,
  // counters and BIST. The AHB domain shifts on test_clk0.
  logic clk_g0;
  logic clk_g1;
  logic clk_g2;
  logic clk_g3;
  logic clk_ahb;

  clock_select u_clk_sel0 (.clk_func(core_clk), .clk_test(test_clk0), .test_mode(test_mode), .clk_out(clk_g0));
  clock_select u_clk_sel1 (.clk_func(core_clk), .clk_test(test_clk1), .test_mode(test_mode), .clk_out(clk_g1));
  clock_select u_clk_sel2 (.clk_func(core_clk), .clk_test(test_clk2), .test_mode(test_mode), .clk_out(clk_g2));
  clock_select u_clk_sel3 (.clk_func(core_clk), .clk_test(test_clk3), .test_mode(test_mode), .clk_out(clk_g3));
  clock_select u_clk_sel_ahb (.clk_func(ahb_clk), .clk_test(test_clk0), .test_mode(test_mode), .clk_out(clk_ahb));

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  logic core_rst_req;
  logic ahb_rst_sync_n;
  logic ahb_rst_in_core;
  logic core_rst_in_ahb;
  logic ingress_rst;
  logic core_rst;
  logic read_rst;

  core_reset_ctl u_core_reset (
    .clk         (clk_g0),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .rst_req     (core_rst_req),
    .ingress_rst (ingress_rst),
    .core_rst    (core_rst)
  );

  reset_sync u_ahb_reset (
    .clk       (clk_ahb),
    .rst_n     (ahb_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ahb_rst_sync_n)
  );

  // Each domain's reset as seen by the other, for the handshakes
  sync_2ff u_sync_ahb_rst_to_core (.clk(clk_g3), .d(~ahb_rst_sync_n), .q(ahb_rst_in_core));
  sync_2ff u_sync_core_rst_to_ahb (.clk(clk_ahb), .d(core_rst_req), .q(core_rst_in_ahb));

  // --------------------------------------------------------------------------
  // Configuration from the register block (core domain copies)
  // --------------------------------------------------------------------------
  logic                        cfg_mark_enable;
  logic [PIDS-1:0]             cfg_pid_enable;
  logic [PIDS-1:0][12:0]       cfg_pid;
  logic [PIDS-1:0][31:0]       cfg_subscriber_id;
  logic [15:0]                 cfg_silence_limit;

  // --------------------------------------------------------------------------
  // Ingress and delay buffer
  // --------------------------------------------------------------------------
  logic                        wr_valid;
  logic [31:0]                 wr_data;
  logic                        wr_last;
  logic                        wr_first;
  logic [SLOT_W-1:0]           now_slot;
  logic                        list_full;
  logic                        bist_hold;
  logic                        bist_closed;

  logic                        pl_set_valid;
  logic [PL_IDX_W-1:0]         pl_set_idx;
  logic                        pl_set_marked;
  logic [PID_IDX_W-1:0]        pl_set_pid_idx;
  logic [7:0]                  pl_set_es_start;
  logic                        pl_set_linked;
  logic                        pl_link_valid;
  logic [PL_IDX_W-1:0]         pl_link_from;
  logic [PL_IDX_W-1:0]         pl_link_to;
  logic [PL_IDX_W-1:0]         pl_tail_idx;

  logic [LANES-1:0]            slice_start;
  slice_info_t                 slice_info;
  logic [LANES-1:0]            slice_end;
  logic                        slice_end_abort;
  logic [15:0]                 slice_bytes;
  logic [LANES-1:0]            lane_idle;
  logic [LANES-1:0]            ctx_free;

  logic [15:0]                 cnt_slices_offered;
  logic [15:0]                 cnt_slices_no_lane;
  logic [15:0]                 cnt_packets;
  logic [15:0]                 cnt_duplicates;

  ts_ingress #(.LANES(LANES)) u_ingress (
    .clk                (clk_g0),
    .rst                (ingress_rst),
    .rst_req            (core_rst_req),
    .ahb_rst            (ahb_rst_in_core),
    .test_scan_en       (test_scan_en),
    .ts_in_tdata        (ts_in_tdata),
    .ts_in_tvalid       (ts_in_tvalid),
    .ts_in_tlast        (ts_in_tlast),
    .ts_in_tready       (ts_in_tready),
    .cfg_mark_enable    (cfg_mark_enable),
    .cfg_pid_enable     (cfg_pid_enable),
    .cfg_pid            (cfg_pid),
    .cfg_subscriber_id  (cfg_subscriber_id),
    .cfg_silence_limit  (cfg_silence_limit),
    .list_full          (list_full),
    .bist_hold          (bist_hold),
    .bist_closed        (bist_closed),
    .now_slot           (now_slot),
    .wr_valid           (wr_valid),
    .wr_data            (wr_data),
    .wr_last            (wr_last),
    .wr_first           (wr_first),
    .pl_tail_idx        (pl_tail_idx),
    .pl_set_valid       (pl_set_valid),
    .pl_set_idx         (pl_set_idx),
    .pl_set_marked      (pl_set_marked),
    .pl_set_pid_idx     (pl_set_pid_idx),
    .pl_set_es_start    (pl_set_es_start),
    .pl_set_linked      (pl_set_linked),
    .pl_link_valid      (pl_link_valid),
    .pl_link_from       (pl_link_from),
    .pl_link_to         (pl_link_to),
    .lane_idle          (lane_idle),
    .ctx_free           (ctx_free),
    .slice_start        (slice_start),
    .slice_info         (slice_info),
    .slice_end          (slice_end),
    .slice_end_abort    (slice_end_abort),
    .slice_bytes        (slice_bytes),
    .cnt_slices_offered (cnt_slices_offered),
    .cnt_slices_no_lane (cnt_slices_no_lane),
    .cnt_packets        (cnt_packets),
    .cnt_duplicates     (cnt_duplicates)
  );

  // Packet list read ports: one per lane, then the splicer's
  localparam int PL_PORTS = LANES + 1;
  localparam int FETCH_PORTS = LANES + 1;

  logic [PL_PORTS-1:0]               pl_rd_req;
  logic [PL_PORTS-1:0][PL_IDX_W-1:0] pl_rd_idx;
  logic [PL_PORTS-1:0]               pl_rd_gnt;
  pl_entry_t                         pl_rd_entry;
  logic [PL_IDX_W-1:0]               pl_head_idx;
  logic                              pl_empty;

  logic [FETCH_PORTS-1:0]              fetch_req;
  logic [FETCH_PORTS-1:0][ENTRY_W-1:0] fetch_entry;
  logic [FETCH_PORTS-1:0]              fetch_gnt;
  logic [FETCH_PORTS-1:0]              fetch_rvalid;
  logic [FETCH_PORTS-1:0][127:0]       fetch_rdata;

  logic                        rd_valid;
  logic [31:0]                 rd_data;
  logic                        rd_last;
  logic [SLOT_W-1:0]           rd_slot;

  logic                        wb_req;
  logic [ENTRY_W-1:0]          wb_entry;
  logic [127:0]                wb_data;
  logic                        wb_gnt;

  logic [3:0]                  db_bist_sel;
  logic [3:0]                  db_bist_zero;
  logic [3:0]                  db_bist_ones;
  logic                        bist_en;
  logic                        bist_we;
  logic [7:0]                  bist_addr;
  logic                        bist_data;

  delay_buffer #(.PORTS(FETCH_PORTS), .PL_PORTS(PL_PORTS)) u_delay_buffer (
    .clk            (clk_g0),
    .rst            (ingress_rst),
    .core_rst       (core_rst),
    .read_rst       (read_rst),
    .test_scan_en   (test_scan_en),
    .now_slot       (now_slot),
    .wr_valid       (wr_valid),
    .wr_data        (wr_data),
    .wr_last        (wr_last),
    .wr_first       (wr_first),
    .list_full      (list_full),
    .pl_tail_idx    (pl_tail_idx),
    .pl_set_valid   (pl_set_valid),
    .pl_set_idx     (pl_set_idx),
    .pl_set_marked  (pl_set_marked),
    .pl_set_pid_idx (pl_set_pid_idx),
    .pl_set_es_start(pl_set_es_start),
    .pl_set_linked  (pl_set_linked),
    .pl_link_valid  (pl_link_valid),
    .pl_link_from   (pl_link_from),
    .pl_link_to     (pl_link_to),
    .pl_rd_req      (pl_rd_req),
    .pl_rd_idx      (pl_rd_idx),
    .pl_rd_gnt      (pl_rd_gnt),
    .pl_rd_entry    (pl_rd_entry),
    .pl_head_idx    (pl_head_idx),
    .pl_empty       (pl_empty),
    .fetch_req      (fetch_req),
    .fetch_entry    (fetch_entry),
    .fetch_gnt      (fetch_gnt),
    .fetch_rvalid   (fetch_rvalid),
    .fetch_rdata    (fetch_rdata),
    .wb_req         (wb_req),
    .wb_entry       (wb_entry),
    .wb_data        (wb_data),
    .wb_gnt         (wb_gnt),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data),
    .rd_last        (rd_last),
    .rd_slot        (rd_slot),
    .bist_en        (bist_en),
    .bist_sel       (db_bist_sel),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_zero      (db_bist_zero),
    .bist_ones      (db_bist_ones)
  );

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------
  logic [LANES-1:0]                    pat_req;
  logic [LANES-1:0][7:0]               pat_row;
  logic [LANES-1:0]                    pat_gnt;
  logic [LANES-1:0]                    pat_rvalid;
  logic [63:0]                         pat_rdata;

  logic [LANES-1:0]                    st_rd_req;
  logic [LANES-1:0][STORE_ADDR_W-1:0]  st_rd_addr;
  logic [LANES-1:0]                    st_rd_gnt;
  logic [LANES-1:0]                    st_rd_valid;
  logic [LANES-1:0][63:0]              st_rd_data;
  logic [LANES-1:0][STORE_ADDR_W:0]    rec_commit_ptr;
  logic [LANES-1:0][STORE_ADDR_W:0]    rec_free_ptr;
  logic [LANES-1:0]                    rec_base_valid;
  logic [LANES-1:0][STORE_ADDR_W:0]    rec_base;
  logic [LANES-1:0]                    lane_drop;

  logic [LANES-1:0][1:0]               lane_bist_sel;
  logic [LANES-1:0][1:0]               lane_bist_zero;
  logic [LANES-1:0][1:0]               lane_bist_ones;

  logic [LANES-1:0][15:0]              lane_code_words;
  logic [LANES-1:0][15:0]              lane_busy_cycles;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic lane_clk;
    logic lane_rst;
    if (l < 2) begin : g_grp1
      assign lane_clk = clk_g1;
    end else begin : g_grp2
      assign lane_clk = clk_g2;
    end
    assign lane_rst = core_rst;

    wm_lane #(.LANE(l)) u_lane (
      .clk              (lane_clk),
      .rst              (lane_rst),
      .test_scan_en     (test_scan_en),
      .slice_start      (slice_start[l]),
      .slice_info       (slice_info),
      .slice_end        (slice_end[l]),
      .slice_end_abort  (slice_end_abort),
      .slice_bytes      (slice_bytes),
      .lane_idle        (lane_idle[l]),
      .lane_drop        (lane_drop[l]),
      .pl_rd_req        (pl_rd_req[l]),
      .pl_rd_idx        (pl_rd_idx[l]),
      .pl_rd_gnt        (pl_rd_gnt[l]),
      .pl_rd_entry      (pl_rd_entry),
      .fetch_req        (fetch_req[l]),
      .fetch_entry      (fetch_entry[l]),
      .fetch_gnt        (fetch_gnt[l]),
      .fetch_rvalid     (fetch_rvalid[l]),
      .fetch_rdata      (fetch_rdata[l]),
      .pat_req          (pat_req[l]),
      .pat_row          (pat_row[l]),
      .pat_gnt          (pat_gnt[l]),
      .pat_rvalid       (pat_rvalid[l]),
      .pat_rdata        (pat_rdata),
      .st_rd_req        (st_rd_req[l]),
      .st_rd_addr       (st_rd_addr[l]),
      .st_rd_gnt        (st_rd_gnt[l]),
      .st_rd_valid      (st_rd_valid[l]),
      .st_rd_data       (st_rd_data[l]),
      .rec_commit_ptr   (rec_commit_ptr[l]),
      .rec_free_ptr     (rec_free_ptr[l]),
      .rec_base_valid   (rec_base_valid[l]),
      .rec_base         (rec_base[l]),
      .cnt_code_words   (lane_code_words[l]),
      .cnt_busy_cycles  (lane_busy_cycles[l]),
      .bist_en          (bist_en),
      .bist_sel         (lane_bist_sel[l]),
      .bist_we          (bist_we),
      .bist_addr        (bist_addr),
      .bist_data        (bist_data),
      .bist_zero        (lane_bist_zero[l]),
      .bist_ones        (lane_bist_ones[l])
    );
  end

  // --------------------------------------------------------------------------
  // Splicer and egress
  // --------------------------------------------------------------------------
  logic [15:0] cnt_mb_total;
  logic [15:0] cnt_mb_marked;
  logic [15:0] cnt_slices_marked;
  logic [15:0] cnt_slices_dropped;
  logic [15:0] cnt_slices_late;

  splicer #(.LANES(LANES)) u_splicer (
    .clk               (clk_g3),
    .rst               (core_rst),
    .test_scan_en      (test_scan_en),
    .cfg_mark_enable   (cfg_mark_enable),
    .slice_start       (slice_start),
    .slice_info        (slice_info),
    .slice_end         (slice_end),
    .slice_end_abort   (slice_end_abort),
    .slice_bytes       (slice_bytes),
    .ctx_free          (ctx_free),
    .lane_drop         (lane_drop),
    .pl_set_valid      (pl_set_valid),
    .pl_set_pid_idx    (pl_set_pid_idx),
    .pl_set_es_start   (pl_set_es_start),
    .pl_set_linked     (pl_set_linked),
    .pl_rd_req         (pl_rd_req[LANES]),
    .pl_rd_idx         (pl_rd_idx[LANES]),
    .pl_rd_gnt         (pl_rd_gnt[LANES]),
    .pl_rd_entry       (pl_rd_entry),
    .fetch_req         (fetch_req[LANES]),
    .fetch_entry       (fetch_entry[LANES]),
    .fetch_gnt         (fetch_gnt[LANES]),
    .fetch_rvalid      (fetch_rvalid[LANES]),
    .fetch_rdata       (fetch_rdata[LANES]),
    .st_rd_req         (st_rd_req),
    .st_rd_addr        (st_rd_addr),
    .st_rd_gnt         (st_rd_gnt),
    .st_rd_valid       (st_rd_valid),
    .st_rd_data        (st_rd_data),
    .rec_commit_ptr    (rec_commit_ptr),
    .rec_free_ptr      (rec_free_ptr),
    .rec_base_valid    (rec_base_valid),
    .rec_base          (rec_base),
    .wb_req            (wb_req),
    .wb_entry          (wb_entry),
    .wb_data           (wb_data),
    .wb_gnt            (wb_gnt),
    .rd_slot           (rd_slot),
    .cnt_mb_total      (cnt_mb_total),
    .cnt_mb_marked     (cnt_mb_marked),
    .cnt_slices_marked (cnt_slices_marked),
    .cnt_slices_dropped(cnt_slices_dropped),
    .cnt_slices_late   (cnt_slices_late)
  );

  ts_egress u_egress (
    .clk           (clk_g3),
    .rst           (read_rst),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data),
    .rd_last       (rd_last),
    .ts_out_tdata  (ts_out_tdata),
    .ts_out_tvalid (ts_out_tvalid),
    .ts_out_tlast  (ts_out_tlast)
  );

  // --------------------------------------------------------------------------
  // Pattern memory
  // --------------------------------------------------------------------------
  logic        csr_pat_req;
  logic        csr_pat_we;
  logic [7:0]  csr_pat_row;
  logic [63:0] csr_pat_wdata;
  logic        csr_pat_gnt;
  logic        csr_pat_rvalid;
  logic        pm_bist_sel;
  logic        pm_bist_zero;
  logic        pm_bist_ones;

  pattern_mem #(.LANES(LANES)) u_pattern_mem (
    .clk          (clk_g3),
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
    .bist_sel     (pm_bist_sel),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_zero    (pm_bist_zero),
    .bist_ones    (pm_bist_ones)
  );

  // --------------------------------------------------------------------------
  // Memory BIST
  // --------------------------------------------------------------------------
  localparam int MEMS = 4 + 2 * LANES + 1;

  logic [MEMS-1:0] mem_bist_sel;
  logic [MEMS-1:0] mem_bist_zero;
  logic [MEMS-1:0] mem_bist_ones;
  logic            bist_start;
  logic            bist_done;
  logic            bist_pass;
  logic [3:0]      bist_fail_mem;
  logic            bist_busy;

  // Memory order: delay banks 0..3, lane stores (lane 0 low, lane 0 high, ...), pattern
  assign db_bist_sel = mem_bist_sel[3:0];
  assign mem_bist_zero[3:0] = db_bist_zero;
  assign mem_bist_ones[3:0] = db_bist_ones;
  for (genvar l = 0; l < LANES; l++) begin : g_lane_bist
    assign lane_bist_sel[l] = mem_bist_sel[4+2*l +: 2];
    assign mem_bist_zero[4+2*l +: 2] = lane_bist_zero[l];
    assign mem_bist_ones[4+2*l +: 2] = lane_bist_ones[l];
  end
  assign pm_bist_sel = mem_bist_sel[MEMS-1];
  assign mem_bist_zero[MEMS-1] = pm_bist_zero;
  assign mem_bist_ones[MEMS-1] = pm_bist_ones;

  mbist #(.MEMS(MEMS)) u_mbist (
    .clk       (clk_g3),
    .rst       (core_rst),
    .start     (bist_start),
    .closed    (bist_closed),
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
  // Register block
  // --------------------------------------------------------------------------
  logic        creq_req;
  logic        creq_write;
  logic [11:0] creq_addr;
  logic [31:0] creq_wdata;
  logic        creq_ack;
  logic        cack_error;
  logic [31:0] cack_rdata;
  logic        cfg_req;
  logic [31:0] cfg_word_ctrl;
  logic [PIDS-1:0][13:0] cfg_word_pid;
  logic [PIDS-1:0][31:0] cfg_word_sub;
  logic [15:0] cfg_word_silence;
  logic        cfg_ack;

  ahb_slave u_ahb_slave (
    .clk             (clk_ahb),
    .rst_n           (ahb_rst_sync_n),
    .bus_rst_n       (ahb_rst_n),
    .core_rst        (core_rst_in_ahb),
    .hsel            (ahb_hsel),
    .haddr           (ahb_haddr),
    .htrans          (ahb_htrans),
    .hwrite          (ahb_hwrite),
    .hsize           (ahb_hsize),
    .hburst          (ahb_hburst),
    .hprot           (ahb_hprot),
    .hwdata          (ahb_hwdata),
    .hready          (ahb_hready),
    .hreadyout       (ahb_hreadyout),
    .hresp           (ahb_hresp),
    .hrdata          (ahb_hrdata),
    .creq_req     (creq_req),
    .creq_write      (creq_write),
    .creq_addr       (creq_addr),
    .creq_wdata      (creq_wdata),
    .creq_ack     (creq_ack),
    .cack_error      (cack_error),
    .cack_rdata      (cack_rdata),
    .cfg_req      (cfg_req),
    .cfg_ctrl        (cfg_word_ctrl),
    .cfg_pid         (cfg_word_pid),
    .cfg_sub         (cfg_word_sub),
    .cfg_silence     (cfg_word_silence),
    .cfg_ack  (cfg_ack)
  );

  csr #(.LANES(LANES)) u_csr (
    .clk                (clk_g3),
    .rst                (core_rst),
    .ahb_rst            (ahb_rst_in_core),
    .creq_req        (creq_req),
    .creq_write         (creq_write),
    .creq_addr          (creq_addr),
    .creq_wdata         (creq_wdata),
    .creq_ack        (creq_ack),
    .cack_error         (cack_error),
    .cack_rdata         (cack_rdata),
    .cfg_req         (cfg_req),
    .cfg_ctrl           (cfg_word_ctrl),
    .cfg_pid            (cfg_word_pid),
    .cfg_sub            (cfg_word_sub),
    .cfg_silence        (cfg_word_silence),
    .cfg_ack     (cfg_ack),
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
    .cnt_packets        (cnt_packets),
    .cnt_duplicates     (cnt_duplicates),
    .cnt_slices_offered (cnt_slices_offered),
    .cnt_slices_no_lane (cnt_slices_no_lane),
    .cnt_slices_marked  (cnt_slices_marked),
    .cnt_slices_dropped (cnt_slices_dropped),
    .cnt_mb_total       (cnt_mb_total),
    .cnt_mb_marked      (cnt_mb_marked),
    .cnt_slices_late    (cnt_slices_late),
    .lane_code_words    (lane_code_words),
    .lane_busy_cycles   (lane_busy_cycles)
  );

  // Scan chains are stitched after synthesis
  assign test_scan_out = '0;

endmodule
