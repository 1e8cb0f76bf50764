// ============================================================================
// lane_store.sv : circular record store of one lane
// ============================================================================
module lane_store
  import wme_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_scan_en,

  input  logic                  slice_start,
  output logic                  enc_idle,

  input  logic                  push_valid,
  input  logic                  push_tag,
  input  logic [8:0]            push_ptr,
  input  logic [63:0]           push_data,
  input  logic                  push_last,
  output logic                  queue_full,

  input  logic                  header_open,
  input  logic                  header_close,
  input  logic                  discard_start,
  output logic                  header_pending,
  output logic                  header_ready,
  input  logic                  header_tag,
  input  logic [7:0]            header_ptr,
  input  logic [8:0]            record_end,
  input  logic [2:0][63:0]      header_words,

  input  logic                  st_rd_req,
  input  logic [7:0]            st_rd_addr,
  output logic                  st_rd_gnt,
  output logic                  st_rd_valid,
  output logic [63:0]           st_rd_data,
  output logic [8:0]            rec_commit_ptr,

  input  logic                  bist_en,
  input  logic [1:0]            bist_sel,
  input  logic                  bist_we,
  input  logic [6:0]            bist_addr,
  input  logic                  bist_data,
  output logic [1:0]            bist_zero,
  output logic [1:0]            bist_ones
);

  // --------------------------------------------------------------------------
  // Write queue
  // --------------------------------------------------------------------------
  logic [1:0]  count;
  logic        queue_empty;
  logic        head_tag;
  logic [8:0]  head_ptr;
  logic [63:0] head_data;
  logic        head_last;
  logic        second_tag;
  logic [8:0]  second_ptr;
  logic [63:0] second_data;
  logic        second_last;
  logic        pop;

  assign queue_empty = count == 2'd0;
  assign queue_full  = count == 2'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
    end else begin
      count <= count + {1'b0, push_valid} - {1'b0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (pop & (count == 2'd2)) begin
      head_tag  <= second_tag;
      head_ptr  <= second_ptr;
      head_data <= second_data;
      head_last <= second_last;
    end else if (push_valid & (pop | queue_empty)) begin
      head_tag  <= push_tag;
      head_ptr  <= push_ptr;
      head_data <= push_data;
      head_last <= push_last;
    end
    if (push_valid & ~pop & ~queue_empty) begin
      second_tag  <= push_tag;
      second_ptr  <= push_ptr;
      second_data <= push_data;
      second_last <= push_last;
    end
  end

  // --------------------------------------------------------------------------
  // Header words and write port
  // --------------------------------------------------------------------------
  // The header goes after the literal words of its own macroblock and before
  // any later word, so the commit pointer only ever passes whole records.
  logic [1:0]  header_index;
  logic        header_turn;
  logic        header_done;
  logic [7:0]  write_addr;
  logic [63:0] write_data;
  logic        write_want;
  logic        write_go;
  logic        read_valid;
  logic [7:0]  read_addr;

  assign header_turn = header_ready & (queue_empty | (head_tag != header_tag));
  assign write_addr  = header_turn ? header_ptr + {6'd0, header_index} : head_ptr[7:0];
  always_comb begin
    if (~header_turn) begin
      write_data = head_data;
    end else if (header_index == 2'd0) begin
      write_data = header_words[0];
    end else if (header_index == 2'd1) begin
      write_data = header_words[1];
    end else begin
      write_data = header_words[2];
    end
  end

  assign write_want  = header_turn | ~queue_empty;
  assign write_go    = write_want & ~(read_valid & (read_addr[0] == write_addr[0]));
  assign pop         = write_go & ~header_turn;
  assign header_done = write_go & header_turn & (header_index == 2'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      header_pending <= 1'b0;
      header_ready   <= 1'b0;
      header_index   <= 2'd0;
    end else begin
      if (discard_start) begin
        header_pending <= 1'b0;
      end else if (header_open) begin
        header_pending <= 1'b1;
      end else if (header_done) begin
        header_pending <= 1'b0;
      end
      if (header_close) begin
        header_ready <= 1'b1;
      end else if (header_done) begin
        header_ready <= 1'b0;
      end
      if (header_done) begin
        header_index <= 2'd0;
      end else if (write_go & header_turn) begin
        header_index <= header_index + 2'd1;
      end
    end
  end

  // Commit
  logic slice_open;

  assign enc_idle = ~slice_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      rec_commit_ptr <= 9'd0;
      slice_open     <= 1'b0;
    end else begin
      if (header_done) begin
        rec_commit_ptr <= record_end;
      end else if (pop & head_last) begin
        rec_commit_ptr <= head_ptr + 9'd1;
      end
      if (slice_start) begin
        slice_open <= 1'b1;
      end else if (pop & head_last) begin
        slice_open <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Splicer reads
  // --------------------------------------------------------------------------
  // A read is always granted and takes its macro in the next cycle, so a
  // write waits only when it needs the same macro. The data leaves four
  // cycles after the grant.
  logic [1:0]       read_sel;
  logic [1:0]       read_busy;
  logic [1:0][63:0] macro_rdata;

  assign st_rd_gnt = st_rd_req & ~rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid  <= 1'b0;
      read_busy   <= 2'd0;
      st_rd_valid <= 1'b0;
    end else begin
      read_valid  <= st_rd_gnt;
      read_busy   <= {read_busy[0], read_valid};
      st_rd_valid <= read_busy[1];
    end
  end

  always_ff @(posedge clk) begin
    if (st_rd_gnt) begin
      read_addr <= st_rd_addr;
    end
    read_sel <= {read_sel[0], read_addr[0]};
    if (read_busy[1]) begin
      st_rd_data <= macro_rdata[read_sel[1]];
    end
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------
  // Word address bit 0 selects the macro, so consecutive words alternate and
  // a read of one word leaves the neighbouring word free for a write.
  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic       macro_read;
    logic       macro_write;
    logic [6:0] macro_addr;

    assign macro_read  = read_valid & (read_addr[0] == m[0]);
    assign macro_write = write_go & (write_addr[0] == m[0]);
    assign macro_addr  = macro_read ? read_addr[7:1] : write_addr[7:1];

    sram_128x64 u_sram (
      .clk          (clk),
      .test_scan_en (test_scan_en),
      .ce           (macro_read | macro_write),
      .we           (macro_write),
      .addr         (macro_addr),
      .wdata        (write_data),
      .rdata        (macro_rdata[m]),
      .bist_en      (bist_en),
      .bist_sel     (bist_sel[m]),
      .bist_we      (bist_we),
      .bist_addr    (bist_addr),
      .bist_data    (bist_data),
      .bist_zero    (bist_zero[m]),
      .bist_ones    (bist_ones[m])
    );
  end

endmodule
