package sre_tb_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PAGES   = 8192;
  localparam int PORTS   = 4;
  localparam int STREAMS = 8;

  localparam int KIND_PAGE = 0;
  localparam int KIND_END  = 1;

  // CHECK ACCOUNTING
  int unsigned checks_done   = 0;
  int unsigned checks_failed = 0;
  localparam int unsigned PRINTED_FAILURES = 60;

  function automatic void check(bit ok, string what);
    checks_done++;
    if (!ok) begin
      checks_failed++;
      if (checks_failed <= PRINTED_FAILURES)
        $display("BENCH FAIL %0t: %s", $realtime, what);
      else if (checks_failed == PRINTED_FAILURES + 1)
        $display("BENCH FAIL further failures are counted but not printed");
    end
  endfunction

  function automatic void fail(string what);
    check(1'b0, what);
  endfunction

  // RANDOM NUMBERS
  // A generator of our own gives the same stimulus in every simulator.
  class sre_tb_random;
    bit [63:0] state;

    function new(int unsigned seed);
      state = 64'h5DEECE66D1234567 ^ {seed, ~seed};
    endfunction

    function bit [31:0] next();
      bit [63:0] z;
      state = state + 64'h9E3779B97F4A7C15;
      z = state;
      z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
      z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
      z = z ^ (z >> 31);
      return z[63:32];
    endfunction

    function int unsigned below(int unsigned count);
      if (count == 0)
        return 0;
      return next() % count;
    endfunction

    function int range(int low, int high);
      return low + int'(below(high - low + 1));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [255:0] word();
      logic [255:0] value;
      for (int i = 0; i < 8; i++)
        value[32*i +: 32] = next();
      return value;
    endfunction
  endclass

  // RECORDS
  typedef struct packed {
    logic [63:0]  hdr;
    logic [255:0] data;
  } beat_t;

  function automatic logic [63:0] make_header(int page, int version, int stream, int seq, int kind);
    logic [63:0] header;
    header        = '0;
    header[12:0]  = page[12:0];
    header[28:13] = version[15:0];
    header[31:29] = stream[2:0];
    header[47:32] = seq[15:0];
    header[49:48] = kind[1:0];
    return header;
  endfunction

  function automatic int header_page(logic [63:0] header);
    return int'(header[12:0]);
  endfunction

  function automatic int header_version(logic [63:0] header);
    return int'(header[28:13]);
  endfunction

  function automatic int header_stream(logic [63:0] header);
    return int'(header[31:29]);
  endfunction

  function automatic int header_seq(logic [63:0] header);
    return int'(header[47:32]);
  endfunction

  function automatic int header_kind(logic [63:0] header);
    return int'(header[49:48]);
  endfunction

  function automatic string describe(logic [63:0] header);
    return $sformatf("stream %0d seq %0d kind %0d page %0d version %0d",
                     header_stream(header), header_seq(header), header_kind(header),
                     header_page(header), header_version(header));
  endfunction

  function automatic int page_of(int port, int bank, int row);
    return (row << 5) | (bank << 2) | port;
  endfunction

  // JOURNAL BUILDER
  // Data carries the restore tag, page and version, so a write from the wrong
  // record or an earlier restore never matches by accident.
  class sre_tb_journal;
    beat_t       beats[$];
    bit [15:0]   next_seq[STREAMS];
    int unsigned tag;
    sre_tb_random random;
    bit          noisy_header;   // fill the ignored header bits

    function new(sre_tb_random random, int unsigned tag);
      this.random = random;
      this.tag = tag;
      foreach (next_seq[s])
        next_seq[s] = 0;
    endfunction

    function logic [255:0] page_data(int page, int version);
      logic [255:0] data;
      data = random.word();
      data[255:240] = tag[15:0];
      data[239:224] = version[15:0];
      data[220:208] = page[12:0];
      return data;
    endfunction

    function void raw(int stream, int seq, int page, int version, int kind);
      beat_t beat;
      beat.hdr = make_header(page, version, stream, seq, kind);
      if (noisy_header)
        beat.hdr[63:50] = random.next();
      beat.data = page_data(page, version);
      beats.push_back(beat);
    endfunction

    function void page(int stream, int page, int version);
      raw(stream, next_seq[stream], page, version, KIND_PAGE);
      next_seq[stream]++;
    endfunction

    function void finish(int stream);
      raw(stream, next_seq[stream], 0, 0, KIND_END);
      next_seq[stream]++;
    endfunction

    function void finish_all(bit [7:0] mask);
      for (int s = 0; s < STREAMS; s++)
        if (mask[s])
          finish(s);
    endfunction

    // Uniform traffic over the streams in mask, pages drawn from page_count
    // pages starting at page_base, versions from low to high.
    function void traffic(int count, bit [7:0] mask, int page_base, int page_count, int low, int high);
      int streams[$];
      for (int s = 0; s < STREAMS; s++)
        if (mask[s])
          streams.push_back(s);
      for (int i = 0; i < count; i++)
        page(streams[random.below(streams.size())],
             (page_base + random.below(page_count)) % PAGES,
             random.range(low, high));
    endfunction
  endclass

  // REFERENCE MODEL
  typedef enum int {OUTCOME_APPLIED, OUTCOME_FILTERED, OUTCOME_DROPPED, OUTCOME_END} outcome_e;

  typedef struct packed {
    logic [255:0] data;
    int unsigned  accepted;
  } expected_write_t;

  typedef expected_write_t write_queue_t[$];

  // One restore at a time, fed with beats in the order in which the port
  // accepted them. It predicts the journal checks, the merge, the writes of
  // every page in order, the final image and the status counters.
  class sre_ref_model;
    bit [15:0]    target;
    bit [7:0]     enable;
    bit [15:0]    expected_seq[STREAMS];
    bit [7:0]     ended;
    bit [7:0]     flagged;
    bit [15:0]    dropped;
    bit [15:0]    forwarded;
    bit [15:0]    applied[PORTS];
    bit [15:0]    filtered[PORTS];
    int unsigned  applied_edges[PORTS][$];   // acceptance edges of the applied records
    bit [15:0]    version[PAGES];
    bit           valid[PAGES];
    logic [255:0] image[PAGES];
    write_queue_t pending[PAGES];
    int unsigned  pending_count;
    int unsigned  beats_seen;

    function new();
      foreach (image[p])
        image[p] = '0;
      reset_counters();
    endfunction

    function void reset_counters();
      foreach (expected_seq[s])
        expected_seq[s] = 0;
      ended = '0;
      flagged = '0;
      dropped = '0;
      forwarded = '0;
      foreach (applied[n]) begin
        applied[n] = '0;
        filtered[n] = '0;
        applied_edges[n].delete();
      end
      beats_seen = 0;
    endfunction

    function void clear(bit [15:0] target, bit [7:0] enable);
      this.target = target;
      this.enable = enable;
      reset_counters();
      foreach (valid[p])
        valid[p] = 1'b0;
      discard_pending();
    endfunction

    function void discard_pending();
      foreach (pending[p])
        pending[p].delete();
      pending_count = 0;
    endfunction

    // Most records that one slice can have applied when the core sees an
    // abort at edge abort_edge. Judging stops from the cycle before edge
    // abort_edge + 2, so a record accepted at abort_edge - 4 or later is never
    // applied. An earlier one is applied only if its slice judged it in time,
    // and a slice judges its records in acceptance order.
    function int unsigned applied_at_abort(int slice, int unsigned abort_edge);
      int unsigned count;
      count = 0;
      foreach (applied_edges[slice][i])
        if (applied_edges[slice][i] + 4 < abort_edge)
          count++;
      return count;
    endfunction

    function bit all_ended();
      return (ended & enable) == enable;
    endfunction

    function bit error();
      return flagged != 0;
    endfunction

    function outcome_e accept(beat_t beat, int unsigned accepted_edge);
      int stream;
      int page;
      int slice;
      bit [15:0] record_version;
      bit seq_good;
      expected_write_t entry;

      stream = header_stream(beat.hdr);
      page = header_page(beat.hdr);
      slice = page % PORTS;
      record_version = header_version(beat.hdr);
      beats_seen++;

      // journal checks
      if (!enable[stream] || ended[stream]) begin
        flagged[stream] = 1'b1;
        dropped++;
        return OUTCOME_DROPPED;
      end
      seq_good = header_seq(beat.hdr) == expected_seq[stream];
      expected_seq[stream] = header_seq(beat.hdr) + 1;
      if (header_kind(beat.hdr) == KIND_END) begin
        ended[stream] = 1'b1;
        if (!seq_good)
          flagged[stream] = 1'b1;
        return OUTCOME_END;
      end
      if (header_kind(beat.hdr) != KIND_PAGE || !seq_good) begin
        flagged[stream] = 1'b1;
        dropped++;
        return OUTCOME_DROPPED;
      end
      forwarded++;

      // checkpoint filter and newest wins
      if (record_version > target || (valid[page] && record_version <= version[page])) begin
        filtered[slice]++;
        return OUTCOME_FILTERED;
      end
      valid[page] = 1'b1;
      version[page] = record_version;
      applied[slice]++;
      applied_edges[slice].push_back(accepted_edge);
      image[page] = beat.data;
      entry.data = beat.data;
      entry.accepted = accepted_edge;
      pending[page].push_back(entry);
      pending_count++;
      return OUTCOME_APPLIED;
    endfunction
  endclass

endpackage
