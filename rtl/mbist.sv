// ============================================================================
// mbist.sv : March C- controller for all SRAMs
// ============================================================================
module mbist
  import wme_pkg::*;
#(
  parameter int MEMS = 11
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            start,
  input  logic            closed,
  output logic            busy,
  output logic            hold,
  output logic            done,
  output logic            pass,
  output logic [3:0]      fail_mem,

  output logic            bist_en,
  output logic [MEMS-1:0] bist_sel,
  output logic            bist_we,
  output logic [7:0]      bist_addr,
  output logic            bist_data,
  input  logic [MEMS-1:0] bist_zero,
  input  logic [MEMS-1:0] bist_ones
);

  // Memory numbers: delay banks, then the 128-word lane stores, then the
  // pattern memory
  localparam int FIRST_STORE  = 4;
  localparam int LAST_STORE   = MEMS - 2;
  localparam int DRAIN_CYCLES = 4096;
  localparam int FLUSH_CYCLES = 4;

  // Encoded so that busy and bist_en are single gates
  typedef enum logic [1:0] {
    STATE_IDLE  = 2'b00,
    STATE_DRAIN = 2'b01,
    STATE_MARCH = 2'b11,
    STATE_FLUSH = 2'b10
  } state_t;

  state_t      state;
  logic [11:0] count;
  logic [3:0]  mem;
  logic [2:0]  element;
  logic        op;
  logic [7:0]  addr;

  logic        middle;
  logic        single_op;
  logic        op_last;
  logic        down;
  logic        store;
  logic [7:0]  last_addr;
  logic        addr_end;
  logic        read;

  logic        read_d1;
  logic        read_d2;
  logic        expect_d1;
  logic        expect_d2;
  logic        expect_d3;
  logic [3:0]  mem_d1;
  logic [3:0]  mem_d2;
  logic [3:0]  mem_d3;
  logic        check;
  logic        zero_seen;
  logic        ones_seen;
  logic        mismatch;
  logic        failed;

  // --------------------------------------------------------------------------
  // March C- elements
  // --------------------------------------------------------------------------
  // 0: up (w0)  1: up (r0,w1)  2: up (r1,w0)  3: down (r0,w1)
  // 4: down (r1,w0)  5: up (r0)
  assign middle    = (element != 3'd0) & (element != 3'd5);
  assign single_op = ~middle;
  assign op_last   = single_op | op;
  assign down      = (element == 3'd3) | (element == 3'd4);
  assign store     = (mem >= 4'(FIRST_STORE)) & (mem <= 4'(LAST_STORE));
  assign last_addr = store ? 8'd127 : 8'd255;
  assign addr_end  = down ? (addr == 8'd0) : (addr == last_addr);

  // Odd elements read 0 and write 1, even ones read 1 and write 0
  assign bist_we   = (element == 3'd0) | (middle & op);
  assign bist_data = middle & (op ^ ~element[0]);
  assign read      = bist_en & ~bist_we;

  assign bist_en   = state == STATE_MARCH;
  assign bist_addr = addr;
  assign busy      = state != STATE_IDLE;
  assign hold      = busy;

  always_comb begin
    bist_sel = '0;
    bist_sel[mem] = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
    end else begin
      unique case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_DRAIN;
          end
        end
        STATE_DRAIN: begin
          if (count == 12'(DRAIN_CYCLES - 1)) begin
            state <= STATE_MARCH;
          end
        end
        STATE_MARCH: begin
          if (op_last & addr_end & (element == 3'd5) & (mem == 4'(MEMS - 1))) begin
            state <= STATE_FLUSH;
          end
        end
        STATE_FLUSH: begin
          if (count[1:0] == 2'(FLUSH_CYCLES - 1)) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Drain and flush share one counter. The drain counts from the cycle in
  // which the ingress closed its port after a whole packet.
  always_ff @(posedge clk) begin
    if (state == STATE_DRAIN) begin
      count <= count + 12'(closed);
    end else if (state == STATE_FLUSH) begin
      count[1:0] <= count[1:0] + 2'd1;
    end else begin
      count <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (state != STATE_MARCH) begin
      mem     <= '0;
      element <= '0;
      op      <= 1'b0;
      addr    <= '0;
    end else if (~op_last) begin
      op <= 1'b1;
    end else begin
      op <= 1'b0;
      if (~addr_end) begin
        addr <= down ? addr - 8'd1 : addr + 8'd1;
      end else if (element == 3'd5) begin
        element <= '0;
        addr    <= '0;
        mem     <= mem + 4'd1;
      end else begin
        element <= element + 3'd1;
        addr    <= ((element == 3'd2) | (element == 3'd3)) ? last_addr : 8'd0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Compare
  // --------------------------------------------------------------------------
  // bist_zero and bist_ones come from the wrapper output registers two
  // cycles after the read, and are checked one cycle later.
  always_ff @(posedge clk) begin
    read_d1   <= read;
    read_d2   <= read_d1;
    check     <= read_d2;
    expect_d1 <= bist_data;
    expect_d2 <= expect_d1;
    expect_d3 <= expect_d2;
    mem_d1    <= mem;
    mem_d2    <= mem_d1;
    mem_d3    <= mem_d2;
    zero_seen <= bist_zero[mem_d2];
    ones_seen <= bist_ones[mem_d2];
  end

  assign mismatch = check & (expect_d3 ? ~ones_seen : ~zero_seen);

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      done     <= 1'b0;
      pass     <= 1'b0;
      fail_mem <= '0;
      failed   <= 1'b0;
    end else if ((state == STATE_IDLE) & start) begin
      done     <= 1'b0;
      pass     <= 1'b0;
      fail_mem <= '0;
      failed   <= 1'b0;
    end else begin
      if (mismatch & ~failed) begin
        fail_mem <= mem_d3;
      end
      failed <= failed | mismatch;
      if ((state == STATE_FLUSH) & (count[1:0] == 2'(FLUSH_CYCLES - 1))) begin
        done <= 1'b1;
        pass <= ~failed;
      end
    end
  end

endmodule
