// ============================================================================
// cobalt_wme_tb_pkg.sv : test-case data and slice checks
// ============================================================================
package cobalt_wme_tb_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int DELAY       = 4096;
  localparam int MAX_BEATS   = 1 << 18;
  localparam int MAX_WORDS   = 1 << 19;
  localparam int MAX_SLICES  = 1 << 13;
  localparam int MAX_CONFIG  = 1 << 11;
  localparam int MAX_MBS     = 128;
  localparam int MAX_REPORTS = 60;

  typedef enum int {
    AHB_OKAY,
    AHB_ERROR,
    AHB_RESET,
    AHB_HUNG
  } ahb_result_t;

  // --------------------------------------------------------------------------
  // Failure count
  // --------------------------------------------------------------------------
  int unsigned failures = 0;
  int unsigned reports  = 0;

  function automatic void fail(string message);
    failures++;
    if (reports < MAX_REPORTS) begin
      $display("CHECK FAILED %s", message);
      reports++;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------
  logic [127:0] counts_word [1];
  logic [43:0]  config_line [MAX_CONFIG];
  logic [40:0]  input_beat  [MAX_BEATS];
  logic [51:0]  expect_beat [MAX_BEATS];
  logic [63:0]  slice_word  [MAX_WORDS];
  logic [31:0]  slice_index [MAX_SLICES];
  logic [127:0] ideal_line  [MAX_SLICES];

  int beats;
  int slices;
  int config_writes;
  int slice_words;

  function automatic bit load_case(string folder);
    bit ok = 1;

    counts_word[0] = '0;
    foreach (config_line[i]) config_line[i] = '1;
    foreach (input_beat[i]) input_beat[i] = '1;
    foreach (expect_beat[i]) expect_beat[i] = '1;
    foreach (slice_word[i]) slice_word[i] = '1;
    foreach (slice_index[i]) slice_index[i] = '1;
    foreach (ideal_line[i]) ideal_line[i] = '1;

    $readmemh({folder, "/counts.hex"}, counts_word);
    beats         = int'(counts_word[0][127:96]);
    slices        = int'(counts_word[0][95:64]);
    config_writes = int'(counts_word[0][63:32]);
    slice_words   = int'(counts_word[0][31:0]);
    if (beats <= 0 || beats > MAX_BEATS || slices < 0 || slices > MAX_SLICES ||
        config_writes <= 0 || config_writes > MAX_CONFIG || slice_words < 0 ||
        slice_words > MAX_WORDS) begin
      fail($sformatf("case %s: counts.hex missing or out of the bench's range", folder));
      return 0;
    end

    $readmemh({folder, "/config.hex"}, config_line);
    $readmemh({folder, "/input.hex"}, input_beat);
    $readmemh({folder, "/expect.hex"}, expect_beat);
    if (slices > 0) begin
      $readmemh({folder, "/slices.hex"}, slice_word);
      $readmemh({folder, "/slice_index.hex"}, slice_index);
      $readmemh({folder, "/ideal.hex"}, ideal_line);
    end

    // Line counts against counts.hex
    if (config_line[config_writes-1] === '1 ||
        (config_writes < MAX_CONFIG && config_line[config_writes] !== '1)) begin
      fail("config.hex does not hold the number of lines that counts.hex gives");
      ok = 0;
    end
    if (input_beat[beats-1] === '1 || (beats < MAX_BEATS && input_beat[beats] !== '1)) begin
      fail("input.hex does not hold the number of lines that counts.hex gives");
      ok = 0;
    end
    if (expect_beat[beats-1] === '1 || (beats < MAX_BEATS && expect_beat[beats] !== '1)) begin
      fail("expect.hex does not hold the number of lines that counts.hex gives");
      ok = 0;
    end
    if (slices > 0 && (slice_index[slices-1] === '1 || ideal_line[slices-1] === '1 ||
                       slice_word[slice_words-1] === '1)) begin
      fail("slices.hex, slice_index.hex or ideal.hex is shorter than counts.hex gives");
      ok = 0;
    end
    return ok;
  endfunction

  // --------------------------------------------------------------------------
  // Beat records
  // --------------------------------------------------------------------------
  // Stamps count core clock edges from the start of the run.
  int        stamp       [MAX_BEATS];
  logic [31:0] out_data  [MAX_BEATS];
  bit        out_seen    [MAX_BEATS];
  bit        lossable    [MAX_BEATS];
  logic [5:0] packet_pos [MAX_BEATS];
  int        slice_first [MAX_SLICES];
  int        slice_last  [MAX_SLICES];

  function automatic logic [7:0] beat_byte(logic [31:0] data, int k);
    return data[31-8*k -: 8];
  endfunction

  function automatic bit index_case();
    bit ok = 1;
    int position = 0;

    foreach (stamp[i]) stamp[i] = -1;
    foreach (out_seen[i]) out_seen[i] = 0;
    foreach (lossable[i]) lossable[i] = 0;
    for (int s = 0; s < slices; s++) begin
      slice_first[s] = -1;
      slice_last[s]  = -1;
    end

    for (int i = 0; i < beats; i++) begin
      packet_pos[i] = 6'(position);
      position = input_beat[i][32] ? 0 : position + 1;
      if (position > 46) begin
        fail($sformatf("input.hex beat %0d: packet longer than 47 beats", i));
        ok = 0;
        position = 0;
      end
      if (expect_beat[i][31:0] !== input_beat[i][31:0]) begin
        fail($sformatf("expect.hex beat %0d differs from input.hex", i));
        ok = 0;
      end
      if (expect_beat[i][51:48] != 4'h0) begin
        int s = int'(expect_beat[i][47:32]);
        if (s >= slices) begin
          fail($sformatf("expect.hex beat %0d names slice %0d, beyond slice_index.hex", i, s));
          ok = 0;
        end else begin
          if (slice_first[s] < 0) slice_first[s] = i;
          slice_last[s] = i;
        end
      end
    end
    return ok;
  endfunction

  // --------------------------------------------------------------------------
  // Slice layout
  // --------------------------------------------------------------------------
  // Versions: 0 = U0, 1 = U1, 2 = M0, 3 = M1
  int unsigned payload_bits;
  int          mb_count;
  logic [7:0]  slice_flags;
  int          end_bit;
  int          orig_start [MAX_MBS];
  int          orig_len   [MAX_MBS];
  bit          markable   [MAX_MBS];
  int          version_word [MAX_MBS][4];
  int          version_len  [MAX_MBS][4];

  function automatic bit parse_slice(int s);
    int w = int'(slice_index[s]);

    if (w < 0 || w >= slice_words) begin
      fail($sformatf("slice %0d: start word %0d outside slices.hex", s, w));
      return 0;
    end
    payload_bits = slice_word[w][63:32];
    mb_count     = int'(slice_word[w][31:16]);
    slice_flags  = slice_word[w][15:8];
    w++;
    if (mb_count > MAX_MBS) begin
      fail($sformatf("slice %0d: %0d macroblocks, beyond the bench's %0d", s, mb_count, MAX_MBS));
      return 0;
    end
    for (int n = 0; n < mb_count; n++) begin
      orig_start[n] = int'(slice_word[w][63:47]);
      orig_len[n]   = int'(slice_word[w][46:34]);
      markable[n]   = slice_word[w][33];
      w++;
      for (int v = 0; v < 4; v++) begin
        version_len[n][v]  = int'(slice_word[w][31:0]);
        version_word[n][v] = w + 1;
        w += 1 + (version_len[n][v] + 63) / 64;
      end
      if (w >= slice_words) begin
        fail($sformatf("slice %0d: macroblock %0d runs past the end of slices.hex", s, n));
        return 0;
      end
    end
    end_bit = int'(slice_word[w][63:47]);
    if (mb_count > 0 && end_bit != orig_start[mb_count-1] + orig_len[mb_count-1]) begin
      fail($sformatf("slice %0d: end word disagrees with the last macroblock", s));
      return 0;
    end
    return 1;
  endfunction

  function automatic bit version_bit(int n, int v, int k);
    int w = version_word[n][v] + k / 64;
    return slice_word[w][63 - k % 64];
  endfunction

  // --------------------------------------------------------------------------
  // Slice payload as it entered and as it left
  // --------------------------------------------------------------------------
  byte unsigned payload_in  [$];
  byte unsigned payload_out [$];
  bit           payload_seen[$];
  int           leading_seen;

  function automatic void gather_payload(int s);
    payload_in.delete();
    payload_out.delete();
    payload_seen.delete();
    leading_seen = -1;
    if (slice_first[s] < 0) return;
    for (int i = slice_first[s]; i <= slice_last[s]; i++) begin
      if (int'(expect_beat[i][47:32]) == s) begin
        for (int k = 0; k < 4; k++) begin
          if (expect_beat[i][51-k]) begin
            payload_in.push_back(beat_byte(expect_beat[i][31:0], k));
            payload_out.push_back(beat_byte(out_data[i], k));
            payload_seen.push_back(out_seen[i]);
            if (!out_seen[i] && leading_seen < 0) leading_seen = payload_in.size() - 1;
          end
        end
      end
    end
    if (leading_seen < 0) leading_seen = payload_in.size();
  endfunction

  function automatic bit in_bit(int p);
    return payload_in[p / 8][7 - p % 8];
  endfunction

  function automatic bit out_bit(int p);
    return payload_out[p / 8][7 - p % 8];
  endfunction

  // --------------------------------------------------------------------------
  // Macroblock sequence search
  // --------------------------------------------------------------------------
  // The output of a slice must be its header bits, then one version of each
  // macroblock as the marking rules allow, then zero fill. A depth-first
  // search tries the preferred choice first and backtracks, which only
  // happens when two versions share a prefix.
  bit marked_mb  [MAX_MBS];
  int mb_output  [MAX_MBS + 1];
  int search_depth;
  int search_position;
  int search_end;

  function automatic bit version_matches(int n, int v, int position, int available);
    int length = version_len[n][v];
    if (position + length > int'(payload_bits)) return 0;
    for (int k = 0; k < length; k++) begin
      if (position + k >= available) return 1;
      if (out_bit(position + k) != version_bit(n, v, k)) return 0;
    end
    return 1;
  endfunction

  function automatic bit choice_fits(int n, bit mark, bit allow_mark, int position, int available);
    bit after_marked = (n > 0) && marked_mb[n-1];
    int version = (mark ? 2 : 0) + (after_marked ? 1 : 0);
    int length = version_len[n][version];

    if (mark) begin
      if (!allow_mark || !markable[n] || length == 0) return 0;
      // Condition 1: the output is not ahead of the original at the end of n
      if (position + length > orig_start[n] + orig_len[n]) return 0;
      // Condition 2: n+1 unmarked after a marked n still fits
      if (n + 1 < mb_count &&
          position + length + version_len[n+1][1] > orig_start[n+1] + orig_len[n+1]) return 0;
    end
    return version_matches(n, version, position, available);
  endfunction

  function automatic bit tail_matches(int position, int available);
    for (int p = position; p < int'(payload_bits) && p < available; p++) begin
      int source = end_bit + (p - position);
      bit expected = (source < int'(payload_bits)) ? in_bit(source) : 1'b0;
      if (out_bit(p) != expected) return 0;
    end
    return 1;
  endfunction

  function automatic bit search_sequence(bit allow_mark, bit [127:0] preferred, int available);
    int n = 0;
    int tried [MAX_MBS + 1];
    int steps = 0;

    search_depth = 0;
    search_position = orig_start[0];
    mb_output[0] = orig_start[0];
    tried[0] = 0;
    while (steps < 200000) begin
      steps++;
      if (n == mb_count || mb_output[n] >= available) begin
        if (n < mb_count || tail_matches(mb_output[n], available)) begin
          search_end = n;
          return 1;
        end
        n--;
      end else if (tried[n] < 2) begin
        bit mark = (tried[n] == 0) ? preferred[n] : !preferred[n];
        tried[n]++;
        if (choice_fits(n, mark, allow_mark, mb_output[n], available)) begin
          int version = (mark ? 2 : 0) + ((n > 0 && marked_mb[n-1]) ? 1 : 0);
          marked_mb[n] = mark;
          mb_output[n+1] = mb_output[n] + version_len[n][version];
          n++;
          tried[n] = 0;
          if (n > search_depth) begin
            search_depth = n;
            search_position = mb_output[n];
          end
        end
      end else begin
        if (n == 0) return 0;
        n--;
      end
    end
    return 0;
  endfunction

  // --------------------------------------------------------------------------
  // Slice check
  // --------------------------------------------------------------------------
  // allow_mark: the slice may carry marked macroblocks in this run.
  // Returns the number of marked macroblocks, or -1 on a failure.
  function automatic int check_slice(int s, bit allow_mark, bit compare_ideal);
    int available;
    int marked = 0;
    bit unchanged_only;

    if (!parse_slice(s)) return -1;
    gather_payload(s);

    // An aborted slice may have no bytes marked as payload at all
    if (slice_flags[2] && payload_in.size() == 0) begin
      for (int n = 0; n < mb_count; n++) marked_mb[n] = 0;
      return 0;
    end
    if (payload_in.size() * 8 != int'(payload_bits)) begin
      fail($sformatf("slice %0d: expect.hex masks %0d payload bytes, slices.hex gives %0d bits",
                     s, payload_in.size(), payload_bits));
      return -1;
    end

    // Bytes after the first one that never left (core reset) stay unchanged
    for (int b = leading_seen; b < payload_in.size(); b++) begin
      if (payload_seen[b] && payload_out[b] != payload_in[b]) begin
        fail($sformatf("slice %0d: byte %0d after a lost beat changed from %02h to %02h",
                       s, b, payload_in[b], payload_out[b]));
        return -1;
      end
    end
    available = 8 * leading_seen;

    unchanged_only = !allow_mark || slice_flags[2] || mb_count == 0;
    if (unchanged_only) begin
      for (int b = 0; b < leading_seen; b++) begin
        if (payload_out[b] != payload_in[b]) begin
          fail($sformatf("slice %0d: must leave unchanged, byte %0d changed from %02h to %02h",
                         s, b, payload_in[b], payload_out[b]));
          return -1;
        end
      end
      for (int n = 0; n < mb_count; n++) marked_mb[n] = 0;
    end else begin
      for (int p = 0; p < orig_start[0] && p < available; p++) begin
        if (out_bit(p) != in_bit(p)) begin
          fail($sformatf("slice %0d: slice header bit %0d changed", s, p));
          return -1;
        end
      end
      if (!search_sequence(1'b1, compare_ideal ? ideal_line[s] : '0, available)) begin
        fail($sformatf("slice %0d: no allowed macroblock sequence; it matches up to macroblock %0d of %0d, output bit %0d",
                       s, search_depth, mb_count, search_position));
        return -1;
      end
      for (int n = search_end; n < mb_count; n++) marked_mb[n] = 0;
    end

    for (int n = 0; n < mb_count; n++) marked += marked_mb[n];
    if (compare_ideal) begin
      for (int n = 0; n < mb_count; n++) begin
        if (marked_mb[n] != ideal_line[s][n]) begin
          string went = marked_mb[n] ? "marked" : "unmarked";
          fail($sformatf("slice %0d: macroblock %0d went out %s, ideal.hex differs", s, n, went));
          return -1;
        end
      end
    end
    return marked;
  endfunction

endpackage
