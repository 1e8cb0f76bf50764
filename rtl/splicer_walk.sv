// ============================================================================
// splicer_walk.sv : slice run list and byte address lookup
// ============================================================================
module splicer_walk
  import wme_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     clear,

  input  logic                     start,
  input  logic [PL_IDX_W-1:0]      start_entry,
  input  logic [7:0]               start_offset,
  input  logic [15:0]              slice_bytes,

  output logic                     pl_rd_req,
  output logic [PL_IDX_W-1:0]      pl_rd_idx,
  input  logic                     pl_rd_gnt,
  // Only the run's place, length, payload start and link are used
  /* verilator lint_off UNUSEDSIGNAL */
  input  pl_entry_t                pl_rd_entry,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [2:0][15:0]         keep_byte,
  input  logic [2:0]               keep_valid,

  input  logic [15:0]              lookup_byte,
  output logic                     lookup_hit,
  output logic [13:0]              lookup_addr,
  output logic [7:0]               lookup_left
);

  localparam int RUNS = 4;

  typedef enum logic [2:0] {
    W_IDLE,
    W_REQ,
    W_READ,
    W_PUSH,
    W_PAUSE
  } walk_state_t;

  walk_state_t         state;
  logic                first_run;
  logic [7:0]          first_lo;
  logic [15:0]         walked;
  logic [2:0]          pause;

  logic [RUNS-1:0]             run_valid;
  logic [RUNS-1:0][13:0]       run_addr;
  logic [RUNS-1:0][7:0]        run_count;
  logic [RUNS-1:0][15:0]       run_base;
  logic [RUNS-1:0][15:0]       run_end;
  logic [1:0]                  head;
  logic [1:0]                  tail;

  logic [13:0]         next_addr;
  logic [7:0]          next_count;
  logic [7:0]          run_lo;
  logic [7:0]          run_hi;
  logic                has_next;
  logic [PL_IDX_W-1:0] next_idx;
  logic                push;
  logic                pop;

  // --------------------------------------------------------------------------
  // Run of the entry just read
  // --------------------------------------------------------------------------
  assign run_hi = {pl_rd_entry.beats, 2'b00};
  assign run_lo = first_run ? first_lo : pl_rd_entry.es_start;

  always_ff @(posedge clk) begin
    if (state == W_READ) begin
      next_addr  <= {pl_rd_entry.start_slot, 2'b00} + 14'(run_lo);
      next_count <= (run_hi > run_lo) ? run_hi - run_lo : 8'd0;
      has_next   <= pl_rd_entry.next_valid;
      next_idx   <= pl_rd_entry.next;
    end
  end

  // --------------------------------------------------------------------------
  // Walk over the linked entries
  // --------------------------------------------------------------------------
  // An entry whose link is not yet set is read again after a pause, so that
  // the shared read port is not held by polling.
  assign push = state == W_PUSH && next_count != 8'd0 && !run_valid[tail];

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= W_IDLE;
    end else if (clear) begin
      state <= start ? W_REQ : W_IDLE;
    end else begin
      case (state)
        W_IDLE: begin
          if (start) begin
            state <= W_REQ;
          end
        end
        W_REQ: begin
          if (pl_rd_gnt) begin
            state <= W_READ;
          end
        end
        W_READ: begin
          state <= W_PUSH;
        end
        W_PUSH: begin
          if (next_count == 8'd0 || !run_valid[tail]) begin
            if (walked + 16'(next_count) >= slice_bytes) begin
              state <= W_IDLE;
            end else if (has_next) begin
              state <= W_REQ;
            end else begin
              state <= W_PAUSE;
            end
          end
        end
        default: begin
          if (pause == 3'd7) begin
            state <= W_REQ;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pl_rd_idx <= start_entry;
      first_run <= 1'b1;
      first_lo  <= start_offset + 8'd1;
      walked    <= '0;
    end else if (state == W_PUSH && (next_count == 8'd0 || !run_valid[tail])) begin
      walked <= walked + 16'(next_count);
      if (has_next) begin
        pl_rd_idx <= next_idx;
        first_run <= 1'b0;
      end
    end
    if (state == W_PAUSE) begin
      pause <= pause + 3'd1;
    end else begin
      pause <= '0;
    end
  end

  assign pl_rd_req = (state == W_REQ);

  // --------------------------------------------------------------------------
  // Run queue
  // --------------------------------------------------------------------------
  // The oldest run leaves once no unit needs a byte below its end. The end
  // byte is summed when the run is queued, and each unit's lowest byte is
  // compared on its own, to keep the adder and the minimum off this path.
  always_comb begin
    pop = run_valid[head];
    for (int u = 0; u < 3; u++) begin
      if (keep_valid[u] && keep_byte[u] < run_end[head]) begin
        pop = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      run_valid <= '0;
      head      <= '0;
      tail      <= '0;
    end else begin
      if (push) begin
        run_valid[tail] <= 1'b1;
        tail            <= tail + 2'd1;
      end
      if (pop) begin
        run_valid[head] <= 1'b0;
        head            <= head + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      run_addr[tail]  <= next_addr;
      run_count[tail] <= next_count;
      run_base[tail]  <= walked;
      run_end[tail]   <= walked + 16'(next_count);
    end
  end

  // --------------------------------------------------------------------------
  // Byte lookup
  // --------------------------------------------------------------------------
  always_comb begin
    lookup_hit  = 1'b0;
    lookup_addr = '0;
    lookup_left = '0;
    for (int r = 0; r < RUNS; r++) begin
      logic [15:0] offset;
      offset = lookup_byte - run_base[r];
      if (run_valid[r] && lookup_byte >= run_base[r] && offset < 16'(run_count[r])) begin
        lookup_hit  = 1'b1;
        lookup_addr = run_addr[r] + offset[13:0];
        lookup_left = run_count[r] - offset[7:0];
      end
    end
  end

endmodule
