// ============================================================================
// ahb_slave.sv : AHB-Lite register slave and configuration holder
// ============================================================================
module ahb_slave
  import wme_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  bus_rst_n,
  input  logic                  core_rst,

  input  logic                  hsel,
  input  logic [11:0]           haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  // NONSEQ and SEQ are handled alike
  input  logic [1:0]            htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  hwrite,
  input  logic [2:0]            hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  // Burst type and protection are accepted and ignored
  input  logic [2:0]            hburst,
  input  logic [3:0]            hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]           hwdata,
  input  logic                  hready,
  output logic                  hreadyout,
  output logic                  hresp,
  output logic [31:0]           hrdata,

  output logic                  creq_req,
  output logic                  creq_write,
  output logic [11:0]           creq_addr,
  output logic [31:0]           creq_wdata,
  input  logic                  creq_ack,
  input  logic                  cack_error,
  input  logic [31:0]           cack_rdata,

  output logic                  cfg_req,
  output logic [31:0]           cfg_ctrl,
  output logic [PIDS-1:0][13:0] cfg_pid,
  output logic [PIDS-1:0][31:0] cfg_sub,
  output logic [15:0]           cfg_silence,
  input  logic                  cfg_ack
);

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_CFG_WRITE,
    PHASE_HOLD,
    PHASE_CORE_START,
    PHASE_CORE_WAIT,
    PHASE_ERROR
  } phase_t;

  typedef struct packed {
    logic                  mark_enable;
    logic [15:0]           silence;
    logic [PIDS-1:0]       pid_enable;
    logic [PIDS-1:0][12:0] pid;
    logic [PIDS-1:0][31:0] sub;
  } config_t;

  localparam config_t CONFIG_DEFAULT = '{
    mark_enable: 1'b0,
    silence:     16'h0400,
    pid_enable:  '0,
    pid:         {PIDS{13'h1FFF}},
    sub:         '0
  };

  logic        rst;
  logic        creq_ack_sync;
  logic        cfg_ack_sync;

  phase_t      phase;
  phase_t      phase_next;
  logic        hreadyout_next;
  logic        hresp_next;
  logic        rdata_load;
  logic [31:0] rdata_next;

  logic        take;
  logic        perform;
  logic [3:0]  reset_wait;
  logic        reset_wait_done;
  logic        addr_write;
  logic        addr_size_ok;

  logic [11:2] access_addr;
  logic        access_write;
  logic        access_size_ok;
  logic [2:0]  access_index;
  logic        sel_ctrl;
  logic        sel_silence;
  logic        sel_pid;
  logic        sel_sub;
  logic        sel_core;
  logic        sel_config;
  logic        access_bad;

  logic        write_apply;
  logic [2:0]  write_index;
  logic        write_ctrl;
  logic        write_silence;
  logic        write_pid;
  logic        write_sub;

  config_t     live;
  config_t     live_next;
  config_t     shadow;
  logic        cfg_pending;
  logic        cfg_start;
  logic [31:0] read_value;

  assign rst = ~rst_n;

  // --------------------------------------------------------------------------
  // Handshake synchronizers
  // --------------------------------------------------------------------------
  sync_2ff u_sync_creq_ack (.clk(clk), .d(creq_ack), .q(creq_ack_sync));
  sync_2ff u_sync_cfg_ack (.clk(clk), .d(cfg_ack), .q(cfg_ack_sync));

  // --------------------------------------------------------------------------
  // Address phase
  // --------------------------------------------------------------------------
  assign take    = hsel & hready & htrans[1];
  assign perform = rst_n & (take | (phase == PHASE_HOLD));

  always_ff @(posedge clk) begin
    if (take) begin
      creq_addr    <= haddr;
      addr_write   <= hwrite;
      addr_size_ok <= (hsize == 3'd2) & (haddr[1:0] == 2'b00);
    end
  end

  assign creq_write = addr_write;

  // A held access is decoded from the captured address phase
  always_comb begin
    if (phase == PHASE_HOLD) begin
      access_addr    = creq_addr[11:2];
      access_write   = addr_write;
      access_size_ok = addr_size_ok;
    end else begin
      access_addr    = haddr[11:2];
      access_write   = hwrite;
      access_size_ok = (hsize == 3'd2) & (haddr[1:0] == 2'b00);
    end
  end

  // Register decode
  assign access_index = access_addr[4:2];
  assign sel_ctrl     = access_addr[11:2] == 10'h000;
  assign sel_silence  = access_addr[11:2] == 10'h001;
  assign sel_pid      = access_addr[11:5] == 7'h08;
  assign sel_sub      = access_addr[11:5] == 7'h0A;
  assign sel_config   = sel_ctrl | sel_silence | sel_pid | sel_sub;
  assign sel_core     = (access_addr[11:3] == 9'h001)
                      | (access_addr[11:5] == 7'h01)
                      | (access_addr[11:5] == 7'h02)
                      | (access_addr[11:2] == 10'h018)
                      | access_addr[11];
  assign access_bad   = ~access_size_ok | ~(sel_config | sel_core);

  // --------------------------------------------------------------------------
  // Data phase
  // --------------------------------------------------------------------------
  always_comb begin
    phase_next     = phase;
    hreadyout_next = hreadyout;
    hresp_next     = hresp;
    rdata_load     = 1'b0;
    rdata_next     = read_value;

    unique case (phase)
      PHASE_IDLE, PHASE_CFG_WRITE: begin
        phase_next     = PHASE_IDLE;
        hreadyout_next = 1'b1;
        hresp_next     = 1'b0;
        if (take & ~rst_n) begin
          phase_next     = PHASE_HOLD;
          hreadyout_next = 1'b0;
        end
      end
      PHASE_HOLD: begin
      end
      PHASE_CORE_START: begin
        if (core_rst & reset_wait_done) begin
          phase_next = PHASE_ERROR;
          hresp_next = 1'b1;
        end else if (~core_rst & ~creq_ack_sync) begin
          phase_next = PHASE_CORE_WAIT;
        end
      end
      PHASE_CORE_WAIT: begin
        if (core_rst | (creq_ack_sync & cack_error)) begin
          phase_next = PHASE_ERROR;
          hresp_next = 1'b1;
        end else if (creq_ack_sync) begin
          phase_next     = PHASE_IDLE;
          hreadyout_next = 1'b1;
          rdata_load     = 1'b1;
          rdata_next     = cack_rdata;
        end
      end
      PHASE_ERROR: begin
        phase_next     = PHASE_IDLE;
        hreadyout_next = 1'b1;
      end
      default: begin
      end
    endcase

    if (perform) begin
      hresp_next = 1'b0;
      if (access_bad) begin
        phase_next     = PHASE_ERROR;
        hreadyout_next = 1'b0;
        hresp_next     = 1'b1;
      end else if (sel_core) begin
        phase_next     = PHASE_CORE_START;
        hreadyout_next = 1'b0;
      end else if (access_write) begin
        phase_next     = PHASE_CFG_WRITE;
        hreadyout_next = 1'b1;
      end else begin
        phase_next     = PHASE_IDLE;
        hreadyout_next = 1'b1;
        rdata_load     = 1'b1;
      end
    end
  end

  // Bus-facing state follows HRESETn directly
  always_ff @(posedge clk) begin
    if (!bus_rst_n) begin
      phase     <= PHASE_IDLE;
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
    end else begin
      phase     <= phase_next;
      hreadyout <= hreadyout_next;
      hresp     <= hresp_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rdata_load) begin
      hrdata <= rdata_next;
    end
  end

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------
  assign write_apply   = phase == PHASE_CFG_WRITE;
  assign write_index   = creq_addr[4:2];
  assign write_ctrl    = write_apply & (creq_addr[11:2] == 10'h000);
  assign write_silence = write_apply & (creq_addr[11:2] == 10'h001);
  assign write_pid     = write_apply & (creq_addr[11:5] == 7'h08);
  assign write_sub     = write_apply & (creq_addr[11:5] == 7'h0A);

  // Reads see a write that completes in the same cycle
  always_comb begin
    live_next = live;
    if (write_ctrl) begin
      live_next.mark_enable = hwdata[0];
    end
    if (write_silence) begin
      live_next.silence = hwdata[15:0];
    end
    if (write_pid) begin
      live_next.pid_enable[write_index] = hwdata[16];
      live_next.pid[write_index]        = hwdata[12:0];
    end
    if (write_sub) begin
      live_next.sub[write_index] = hwdata;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      live <= CONFIG_DEFAULT;
    end else begin
      live <= live_next;
    end
  end

  always_comb begin
    read_value = '0;
    if (sel_ctrl) begin
      read_value[0] = live_next.mark_enable;
    end
    if (sel_silence) begin
      read_value[15:0] = live_next.silence;
    end
    if (sel_pid) begin
      read_value[16]   = live_next.pid_enable[access_index];
      read_value[12:0] = live_next.pid[access_index];
    end
    if (sel_sub) begin
      read_value = live_next.sub[access_index];
    end
  end

  // --------------------------------------------------------------------------
  // Core access request
  // --------------------------------------------------------------------------
  // An access that meets a core reset waits up to 15 cycles for it to end,
  // because the core leaves reset a few cycles after its port does. A longer
  // reset ends the access with ERROR.
  always_ff @(posedge clk) begin
    if (phase != PHASE_CORE_START) begin
      reset_wait <= '0;
    end else if (core_rst & ~reset_wait_done) begin
      reset_wait <= reset_wait + 4'd1;
    end
  end

  assign reset_wait_done = &reset_wait;

  always_ff @(posedge clk) begin
    if (rst) begin
      creq_req <= 1'b0;
    end else if (phase == PHASE_CORE_START) begin
      creq_req <= ~core_rst & ~creq_ack_sync;
    end else if (phase == PHASE_CORE_WAIT) begin
      creq_req <= ~core_rst & ~creq_ack_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == PHASE_CORE_START) begin
      creq_wdata <= hwdata;
    end
  end

  // --------------------------------------------------------------------------
  // Configuration transfer
  // --------------------------------------------------------------------------
  // Every configuration write and the end of either reset start a transfer.
  // The transfer copy stays stable while cfg_req is high, so writes are never
  // stalled.
  assign cfg_start = rst_n & cfg_pending & ~cfg_req & ~cfg_ack_sync & ~core_rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_req     <= 1'b0;
      cfg_pending <= 1'b1;
    end else begin
      cfg_req     <= cfg_start | (cfg_req & ~cfg_ack_sync & ~core_rst);
      cfg_pending <= core_rst | write_apply | (cfg_pending & ~cfg_start);
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_start) begin
      shadow <= live;
    end
  end

  assign cfg_ctrl    = {31'b0, shadow.mark_enable};
  assign cfg_silence = shadow.silence;
  assign cfg_sub     = shadow.sub;
  for (genvar p = 0; p < PIDS; p++) begin : g_cfg_pid
    assign cfg_pid[p] = {shadow.pid_enable[p], shadow.pid[p]};
  end

endmodule
