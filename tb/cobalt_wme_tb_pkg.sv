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

  // Marking rule of the splicer
  localparam int REWRITE_LEAD = 64;
  localparam int SPLIT_LEAD   = 32;
  localparam int D_MAX        = 511;

  // A slice is taken by the splicer only once its END record is in the
  // lane store, so a slice with more record words than the store holds is
  // always dropped and leaves unchanged.
  localparam int STORE_WORDS  = 256;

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
  int          record_words;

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
    record_words = 1;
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
      record_words += 3 + (markable[n] ? (version_len[n][2] + 63) / 64 : 0);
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
  int           payload_beat[$];
  int           payload_lane[$];
  int           leading_seen;

  function automatic void gather_payload(int s);
    payload_in.delete();
    payload_out.delete();
    payload_seen.delete();
    payload_beat.delete();
    payload_lane.delete();
    leading_seen = -1;
    if (slice_first[s] < 0) return;
    for (int i = slice_first[s]; i <= slice_last[s]; i++) begin
      if (int'(expect_beat[i][47:32]) == s) begin
        for (int k = 0; k < 4; k++) begin
          if (expect_beat[i][51-k]) begin
            payload_in.push_back(beat_byte(expect_beat[i][31:0], k));
            payload_out.push_back(beat_byte(out_data[i], k));
            payload_seen.push_back(out_seen[i]);
            payload_beat.push_back(i);
            payload_lane.push_back(k);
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
  // Slice end
  // --------------------------------------------------------------------------
  // The slice ends with the start code prefix that follows its payload on the
  // same PID, in the rest of the packet or in the next packet of the PID that
  // carries a payload and is not a duplicate. end_stamp is the edge at which
  // the beat holding the prefix's last byte was taken. Where the prefix is not
  // found there, the edge of the slice's last payload byte is used, which is
  // never later.
  int end_stamp;

  function automatic logic [7:0] input_byte(int address);
    return beat_byte(input_beat[address / 4][31:0], address % 4);
  endfunction

  function automatic void find_end();
    int last_beat = payload_beat[payload_beat.size() - 1];
    int head = last_beat - int'(packet_pos[last_beat]);
    int address = 4 * last_beat + payload_lane[payload_lane.size() - 1] + 1;
    int prefix = 0;
    logic [12:0] pid = {input_beat[head][20:16], input_beat[head][15:8]};
    logic [3:0] cc = input_beat[head][3:0];

    end_stamp = stamp[last_beat];
    while (prefix < 3) begin
      if (address >= 4 * head + 188) begin
        // Next packet of the PID with a payload
        int offset;
        head += 47;
        while (head < beats && !(input_beat[head][20:8] == pid && input_beat[head][4] &&
                                  input_beat[head][3:0] != cc)) head += 47;
        if (head >= beats) return;
        cc = input_beat[head][3:0];
        offset = 4;
        if (input_beat[head][5]) offset += 1 + int'(input_byte(4 * head + 4));
        if (input_beat[head][22]) begin
          if (offset + 8 >= 188) return;
          offset += 9 + int'(input_byte(4 * head + offset + 8));
        end
        if (offset >= 188) return;
        address = 4 * head + offset;
      end
      if (input_byte(address) != ((prefix == 2) ? 8'h01 : 8'h00)) return;
      prefix++;
      address++;
    end
    end_stamp = stamp[(address - 1) / 4];
  endfunction

  // --------------------------------------------------------------------------
  // Lead rule
  // --------------------------------------------------------------------------
  // The splicer decides a macroblock no earlier than end_stamp. In the cycle
  // after edge c the egress reads the slot taken at edge c - 4095, so
  // macroblock n may be marked only if it is decided by lead_deadline(n).
  // A payload beat after the first that follows an idle cycle inside its
  // packet begins a split run, and each split run adds SPLIT_LEAD slots.
  int lead_first;
  int lead_splits;

  function automatic int lead_deadline(int n);
    int first_byte = orig_start[n] / 8;
    int rest = int'(payload_bits / 8) - first_byte;
    return stamp[payload_beat[first_byte]] + DELAY - 1 - REWRITE_LEAD - rest
           - SPLIT_LEAD * lead_splits;
  endfunction

  function automatic void count_splits();
    lead_splits = 0;
    for (int k = 1; k < payload_beat.size(); k++) begin
      int b = payload_beat[k];
      if (b != payload_beat[k - 1] && b % 47 != 0 && stamp[b] != stamp[b - 1] + 1) lead_splits++;
    end
  endfunction

  function automatic void find_lead();
    lead_first = 0;
    lead_splits = 0;
    if (payload_beat.size() == 0) return;
    count_splits();
    find_end();
    while (lead_first < mb_count && lead_deadline(lead_first) < end_stamp) lead_first++;
  endfunction

  // --------------------------------------------------------------------------
  // Macroblock sequence search
  // --------------------------------------------------------------------------
  // The output of a slice must be its header bits, then one version of each
  // macroblock as the marking rules allow, then zero fill. A depth-first
  // search tries the preferred choice first and backtracks, which only
  // happens when two versions share a prefix.
  bit marked_mb  [MAX_MBS];
  bit deep_mb    [MAX_MBS];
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

  // Conditions 1 to 3 of the rule, for n marked after the decision on n-1
  function automatic bit rule_allows(int n, bit after_marked, int position);
    int length = version_len[n][after_marked ? 3 : 2];
    int d_after = orig_start[n] + orig_len[n] - (position + length);
    int d_next;
    if (!markable[n] || length == 0) return 0;
    if (n + 1 < mb_count && !markable[n+1]) return 0;
    if (d_after < 0 || d_after > D_MAX) return 0;
    if (n + 1 < mb_count) begin
      d_next = d_after + orig_len[n+1] - version_len[n+1][1];
      if (d_next < 0 || d_next > D_MAX) return 0;
    end
    return 1;
  endfunction

  function automatic bit choice_fits(int n, bit mark, bit allow_mark, int position, int available);
    bit after_marked = (n > 0) && marked_mb[n-1];
    int version = (mark ? 2 : 0) + (after_marked ? 1 : 0);

    if (mark) begin
      if (!allow_mark || n < lead_first || !rule_allows(n, after_marked, position)) return 0;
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
            for (int m = 0; m < n; m++) deep_mb[m] = marked_mb[m];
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
  // Decisions of the rule
  // --------------------------------------------------------------------------
  // rule_mb holds the decisions of the rule with every record on time and
  // every macroblock before first held unmarked by the lead rule.
  bit rule_mb [MAX_MBS];

  function automatic void apply_rule(int first);
    int position = orig_start[0];
    bit previous = 0;
    for (int n = 0; n < mb_count; n++) begin
      bit mark = n >= first && rule_allows(n, previous, position);
      position += version_len[n][(mark ? 2 : 0) + (previous ? 1 : 0)];
      rule_mb[n] = mark;
      previous = mark;
    end
  endfunction

  function automatic bit rule_matches(int available);
    int position = orig_start[0];
    bit previous = 0;
    search_depth = 0;
    search_position = position;
    for (int n = 0; n < mb_count; n++) begin
      int version = (rule_mb[n] ? 2 : 0) + (previous ? 1 : 0);
      if (position >= available) return 1;
      if (!version_matches(n, version, position, available)) return 0;
      position += version_len[n][version];
      previous = rule_mb[n];
      deep_mb[n] = rule_mb[n];
      search_depth = n + 1;
      search_position = position;
    end
    return tail_matches(position, available);
  endfunction

  // --------------------------------------------------------------------------
  // Failure detail
  // --------------------------------------------------------------------------
  // Prints, for the first macroblock that no allowed choice explains, where
  // each of its versions first differs from the output.
  function automatic string bit_window(bit from_output, int n, int v, int base, int start);
    string text = "";
    for (int k = start; k < start + 24; k++) begin
      if (from_output) text = {text, (k < int'(payload_bits)) ? (out_bit(k) ? "1" : "0") : "."};
      else text = {text, (k - base < version_len[n][v]) ? (version_bit(n, v, k - base) ? "1" : "0") : "."};
    end
    return text;
  endfunction

  function automatic void explain_failure(int s, int available);
    int n = search_depth;
    int position = search_position;
    bit after_marked = (n > 0) && deep_mb[n-1];
    string path = "";

    for (int m = 0; m < n; m++) path = {path, deep_mb[m] ? "M" : "u"};
    $display("  slice %0d: taken at edges %0d to %0d, lead allows from macroblock %0d, decisions so far %s",
             s, stamp[payload_beat[0]], end_stamp, lead_first, path);
    if (n == mb_count) begin
      string seen = "";
      string original = "";
      for (int p = position - 16; p < int'(payload_bits); p++) begin
        seen = {seen, out_bit(p) ? "1" : "0"};
        original = {original, in_bit(p) ? "1" : "0"};
      end
      $display("  slice %0d: after the last macroblock (output bit %0d, end bit %0d of %0d) zero fill expected",
               s, position, end_bit, payload_bits);
      $display("    from output bit %0d: seen %s, original %s", position - 16, seen, original);
      return;
    end
    for (int mark = 0; mark < 2; mark++) begin
      int v = (mark ? 2 : 0) + (after_marked ? 1 : 0);
      int length = version_len[n][v];
      int k = 0;
      string names [4] = '{"U0", "U1", "M0", "M1"};
      string note = "";
      if (length == 0) continue;
      if (mark && !rule_allows(n, after_marked, position)) note = ", and the rule forbids it";
      while (k < length && position + k < available &&
             out_bit(position + k) == version_bit(n, v, k)) k++;
      $display("  slice %0d macroblock %0d at output bit %0d (original %0d): %s (%0d bits) differs at its bit %0d%s",
               s, n, position, orig_start[n], names[v], length, k, note);
      if (k < length) begin
        int start = position + k - ((k >= 8) ? 8 : k);
        $display("    expected %s", bit_window(0, n, v, position, start));
        $display("    seen     %s", bit_window(1, n, v, position, start));
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Slice check
  // --------------------------------------------------------------------------
  // allow_mark: the slice may carry marked macroblocks in this run.
  // compare_ideal: the decisions must be those of the rule, with only the
  // lead rule's boundary free.
  // Returns the number of marked macroblocks, or -1 on a failure.
  bit slice_parsed;
  int lead_boundary;
  int lead_late;

  function automatic int check_slice(int s, bit allow_mark, bit compare_ideal);
    int available;
    int marked = 0;
    bit unchanged_only;

    lead_boundary = -1;
    lead_late = 0;
    slice_parsed = parse_slice(s);
    if (!slice_parsed) return -1;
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
    find_lead();

    // Bytes after the first one that never left (core reset) stay unchanged
    for (int b = leading_seen; b < payload_in.size(); b++) begin
      if (payload_seen[b] && payload_out[b] != payload_in[b]) begin
        fail($sformatf("slice %0d: byte %0d after a lost beat changed from %02h to %02h",
                       s, b, payload_in[b], payload_out[b]));
        return -1;
      end
    end
    available = 8 * leading_seen;

    unchanged_only = !allow_mark || slice_flags[2] || mb_count == 0 || record_words > STORE_WORDS;
    if (unchanged_only) begin
      for (int b = 0; b < leading_seen; b++) begin
        if (payload_out[b] != payload_in[b]) begin
          fail($sformatf("slice %0d: must leave unchanged, byte %0d changed from %02h to %02h",
                         s, b, payload_in[b], payload_out[b]));
          return -1;
        end
      end
      for (int n = 0; n < mb_count; n++) marked_mb[n] = 0;
      return 0;
    end

    for (int p = 0; p < orig_start[0] && p < available; p++) begin
      if (out_bit(p) != in_bit(p)) begin
        fail($sformatf("slice %0d: slice header bit %0d changed", s, p));
        return -1;
      end
    end

    // Decisions can be compared only where every payload byte left
    if (compare_ideal && available == int'(payload_bits)) begin
      // The rule without the lead must give ideal.hex
      apply_rule(0);
      for (int n = 0; n < mb_count; n++) begin
        if (rule_mb[n] != ideal_line[s][n]) begin
          string ideal = ideal_line[s][n] ? "marked" : "unmarked";
          fail($sformatf("slice %0d: ideal.hex has macroblock %0d %s, the rule of the bench differs",
                         s, n, ideal));
          return -1;
        end
      end

      // The output must be the rule's decisions from some boundary on
      for (lead_boundary = lead_first; lead_boundary <= mb_count; lead_boundary++) begin
        apply_rule(lead_boundary);
        if (rule_matches(available)) break;
      end
      if (lead_boundary > mb_count) begin
        apply_rule(lead_first);
        void'(rule_matches(available));
        fail($sformatf("slice %0d: output differs from the rule's decisions at macroblock %0d of %0d, output bit %0d",
                       s, search_depth, mb_count, search_position));
        explain_failure(s, available);
        return -1;
      end
      if (lead_boundary > lead_first) lead_late = lead_deadline(lead_boundary - 1) + 1 - end_stamp;
      for (int n = 0; n < mb_count; n++) marked_mb[n] = rule_mb[n];
    end else begin
      if (!search_sequence(1'b1, '0, available)) begin
        fail($sformatf("slice %0d: no allowed macroblock sequence; it matches up to macroblock %0d of %0d, output bit %0d",
                       s, search_depth, mb_count, search_position));
        explain_failure(s, available);
        return -1;
      end
      for (int n = search_end; n < mb_count; n++) marked_mb[n] = 0;
    end

    for (int n = 0; n < mb_count; n++) marked += marked_mb[n];
    return marked;
  endfunction

endpackage
