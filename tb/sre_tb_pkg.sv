package sre_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import sre_tb_model_pkg::*;

  typedef class sre_tb_scoreboard;

  localparam int CREDITS = 8;

  // RING IMAGE
  localparam int CONTROL_BASE = 48;
  localparam int FRONT_BASE   = 0;

  function automatic int slice_base(int slice);
    return 216 - 40 * slice;
  endfunction

  function automatic bit [255:0] settings_image(bit [15:0] target, bit [7:0] enable, bit start, bit abort);
    bit [255:0] image;
    image = '0;
    image[CONTROL_BASE +: 16] = target;
    image[CONTROL_BASE + 16 +: 8] = enable;
    image[CONTROL_BASE + 24] = start;
    image[CONTROL_BASE + 25] = abort;
    return image;
  endfunction

  // MODEL MEMORY RESPONDER
  // One write port. It takes a write in every cycle, checks the credit and
  // bank rules, stores the data and returns each credit after a random delay.
  class sre_tb_memory;
    virtual sre_tb_if  vif;
    sre_tb_scoreboard  board;
    sre_tb_random      random;
    int                port;
    int                delay_low = 1;
    int                delay_high = 24;
    int unsigned       spacing = 1;        // least edges between two credits
    bit                hold;               // keep the credit line low
    bit                credit_out;
    int unsigned       inject_edge;        // unowed credit at this edge, 0 for none
    bit                probe_surplus;      // unowed credit with the next write that finds nothing owed
    int unsigned       hold_until;         // credit line low up to this edge
    int unsigned       due[$];
    int unsigned       last_due;
    int                outstanding;
    int unsigned       bank_edge[8];
    bit [7:0]          bank_used;
    logic [255:0]      cells[2048];

    function new(virtual sre_tb_if vif, sre_tb_scoreboard board, sre_tb_random random, int port);
      this.vif = vif;
      this.board = board;
      this.random = random;
      this.port = port;
      foreach (cells[i])
        cells[i] = '0;
    endfunction

    function void forget();
      due.delete();
      last_due = 0;
      outstanding = 0;
      bank_used = '0;
    endfunction

    function void step(int unsigned edge_no, bit in_reset);
      bit credit;
      bit injected;
      int bank;
      int row;
      int unsigned when;

      credit = 1'b0;
      injected = 1'b0;
      if (inject_edge == edge_no) begin
        credit = 1'b1;
        injected = 1'b1;
        inject_edge = 0;
      end

      // reset: owe nothing, take nothing
      if (in_reset) begin
        forget();
        credit_out = credit;
        return;
      end

      // An unowed credit at the same edge as a write is still an error, so
      // the next writes are held back to see that the count did not take it.
      if (probe_surplus && !credit && outstanding == 0 && vif.mw_valid[port] === 1'b1) begin
        credit = 1'b1;
        injected = 1'b1;
        probe_surplus = 1'b0;
        hold_until = edge_no + 120;
        board.exp_credit_error[port] = 1'b1;
      end

      if (!credit && !hold && edge_no > hold_until && due.size() != 0 && due[0] <= edge_no) begin
        credit = 1'b1;
        void'(due.pop_front());
      end
      credit_out = credit;

      if (vif.mw_valid[port] === 1'b1) begin
        check(!$isunknown({vif.mw_bank[port], vif.mw_row[port], vif.mw_data[port]}),
              $sformatf("port %0d: write at edge %0d with unknown bank, row or data", port, edge_no));
        bank = int'(vif.mw_bank[port]);
        row = int'(vif.mw_row[port]);
        check(outstanding < CREDITS,
              $sformatf("port %0d: write at edge %0d with all %0d credits owed", port, edge_no, CREDITS));
        check(!(bank_used[bank] && edge_no - bank_edge[bank] <= 2),
              $sformatf("port %0d: bank %0d written at edge %0d and again at edge %0d",
                        port, bank, bank_edge[bank], edge_no));
        bank_used[bank] = 1'b1;
        bank_edge[bank] = edge_no;
        cells[{row[7:0], bank[2:0]}] = vif.mw_data[port];
        outstanding++;
        when = edge_no + random.range(delay_low, delay_high);
        if (when < last_due + spacing)
          when = last_due + spacing;
        last_due = when;
        due.push_back(when);
        board.write(port, bank, row, vif.mw_data[port], edge_no);
      end

      if (credit && !injected)
        outstanding--;
    endfunction
  endclass

  // CLOCK CONTROLLER RESPONDER
  // Four-phase partner of frz_req. A test can drop frz_ack early.
  class sre_tb_freeze;
    virtual sre_tb_if  vif;
    sre_tb_scoreboard  board;
    int                rise_delay = 3;
    int                fall_delay = 3;
    bit                drop_request;
    bit                dropped;
    bit                ack;
    bit                request_seen;
    int                high_edges;
    int                low_edges;

    function new(virtual sre_tb_if vif, sre_tb_scoreboard board);
      this.vif = vif;
      this.board = board;
    endfunction

    function void step(int unsigned edge_no);
      if (request_seen) begin
        high_edges++;
        low_edges = 0;
      end
      else begin
        low_edges++;
        high_edges = 0;
        dropped = 1'b0;
      end

      if (drop_request && ack && request_seen) begin
        ack = 1'b0;
        dropped = 1'b1;
        drop_request = 1'b0;
        board.ack_dropped_at(edge_no);
      end
      else if (!ack && request_seen && !dropped && high_edges >= rise_delay)
        ack = 1'b1;
      else if (ack && !request_seen && low_edges >= fall_delay)
        ack = 1'b0;

      request_seen = vif.frz_req === 1'b1;
    endfunction
  endclass

  // JOURNAL DRIVER
  // Offers beats in order and holds each one until it is accepted.
  class sre_tb_driver;
    virtual sre_tb_if  vif;
    sre_tb_scoreboard  board;
    sre_tb_random      random;
    beat_t             queue[$];
    beat_t             current;
    bit                offering;
    bit                valid_out;
    logic [63:0]       hdr_out;
    logic [255:0]      data_out;
    int                gap_percent;
    int unsigned       spacing;            // idle edges after each accepted beat
    int unsigned       start_edge;         // first edge at which a beat may be offered
    int unsigned       pause_edge;         // no beat offered at this edge, 0 for none
    int unsigned       accept_edges[$];    // edge of each beat taken since the last flush
    int unsigned       accepted;
    int unsigned       last_accept_edge;
    int unsigned       ready_low_run;      // edges in a row with a beat offered and not taken
    int unsigned       window_length;
    bit                window_armed;
    int unsigned       window_start;
    int unsigned       window_accepted;
    int unsigned       window_stalls;

    function new(virtual sre_tb_if vif, sre_tb_scoreboard board, sre_tb_random random);
      this.vif = vif;
      this.board = board;
      this.random = random;
    endfunction

    function void load(sre_tb_journal journal);
      foreach (journal.beats[i])
        queue.push_back(journal.beats[i]);
    endfunction

    function void flush();
      queue.delete();
      accept_edges.delete();
      offering = 1'b0;
      ready_low_run = 0;
    endfunction

    function void arm_window(int unsigned length);
      window_length = length;
      window_armed = 1'b1;
      window_accepted = 0;
      window_stalls = 0;
    endfunction

    function void step(int unsigned edge_no, bit in_reset);
      bit go;
      bit ready;

      // offer
      if (!offering && queue.size() != 0 && edge_no >= start_edge) begin
        if (spacing != 0)
          go = accepted == 0 || edge_no > last_accept_edge + spacing;
        else
          go = !random.chance(gap_percent);
        if (go) begin
          current = queue.pop_front();
          offering = 1'b1;
        end
      end
      valid_out = offering && edge_no != pause_edge;
      hdr_out = valid_out ? current.hdr : '0;
      data_out = valid_out ? current.data : '0;

      // transfer
      ready = vif.jin_ready === 1'b1;
      if (valid_out && ready && !in_reset) begin
        if (window_armed) begin
          window_armed = 1'b0;
          window_start = edge_no;
        end
        if (window_length != 0 && edge_no >= window_start && edge_no < window_start + window_length)
          window_accepted++;
        accepted++;
        last_accept_edge = edge_no;
        accept_edges.push_back(edge_no);
        ready_low_run = 0;
        offering = 1'b0;
        board.accept(current, edge_no);
      end
      else if (valid_out) begin
        ready_low_run++;
        if (window_length != 0 && !window_armed && edge_no < window_start + window_length)
          window_stalls++;
      end
    endfunction
  endclass

  // SCOREBOARD
  typedef enum int {PHASE_IDLE, PHASE_WAIT_ACK, PHASE_RUNNING} phase_e;

  class sre_tb_expected_status;
    bit [31:0] settings;
    bit        done;
    bit        error;
    bit        aborted;
    bit        refused;
    bit        owed_known;
    bit [3:0]  owed;
    bit        counters_exact;
    bit        counters_after_abort;
    int unsigned abort_writes[PORTS];
    bit        applied_exact;
    int unsigned applied_limit[PORTS];
    bit [7:0]  stream_error;
    bit [7:0]  stream_ended;
    bit [15:0] dropped;
    bit [15:0] forwarded;
    bit [15:0] applied[PORTS];
    bit [15:0] filtered[PORTS];
    int        credits[PORTS];
    bit [3:0]  credit_error;
  endclass

  class sre_tb_scoreboard;
    virtual sre_tb_if  vif;
    sre_ref_model      model;
    sre_tb_memory      memory[PORTS];

    // test intent
    bit                start_expected;     // the next start update is to be taken

    // restore state
    phase_e            phase;
    bit                start_pending;      // start sent, frz_req not risen yet
    bit [15:0]         start_target;
    bit [7:0]          start_enable;
    bit                abort_sent;
    bit                abort_before_ack;
    bit                ack_dropped;
    bit                abort_exact;        // the test keeps every record judged in time
    int unsigned       ack_edge;
    int unsigned       abort_edge;
    int unsigned       abort_seen_edge;    // latest edge at which the core can see the abort
    int unsigned       update_first_edge;  // first clk edge after the last update's ring edge
    int unsigned       done_edge;
    int unsigned       done_count;
    int unsigned       writes_after_abort[PORTS];
    int unsigned       restore_writes[PORTS];   // writes of the running restore

    // outputs at the previous edge
    bit                reset_seen;
    bit                req_last;
    bit                ack_last;
    bit                done_last;
    bit                error_last;
    bit                req_now;

    // expected status
    bit [31:0]         ring_settings;
    bit                exp_done;
    bit                exp_error;
    bit                exp_aborted;
    bit                exp_refused;
    bit                exp_owed_known;
    bit [3:0]          exp_owed;
    bit                exp_counters_exact;
    bit                exp_counters_after_abort;
    int unsigned       exp_abort_writes[PORTS];
    bit                exp_applied_exact;
    int unsigned       exp_applied_limit[PORTS];
    bit [3:0]          exp_credit_error;

    // summary
    int unsigned       restores;
    int unsigned       aborts;
    int unsigned       writes_checked;
    int unsigned       beats_checked;
    int unsigned       status_reads;
    int unsigned       max_latency;
    int unsigned       min_latency;
    int unsigned       core_resets;

    function new(virtual sre_tb_if vif, sre_ref_model model);
      this.vif = vif;
      this.model = model;
      phase = PHASE_IDLE;
      min_latency = '1;
      exp_owed_known = 1'b1;
      exp_counters_exact = 1'b1;
    endfunction

    function bit running();
      return phase != PHASE_IDLE || start_pending;
    endfunction

    // image compare
    function logic [255:0] memory_page(int page);
      return memory[page % PORTS].cells[page >> 2];
    endfunction

    function void resync_image();
      foreach (model.image[p])
        model.image[p] = memory_page(p);
    endfunction

    function void check_image(string when);
      int wrong;
      wrong = 0;
      for (int p = 0; p < PAGES; p++)
        if (memory_page(p) !== model.image[p]) begin
          wrong++;
          if (wrong <= 4)
            fail($sformatf("%s: page %0d holds %h..., expected %h...", when, p,
                           memory_page(p)[255:192], model.image[p][255:192]));
        end
      check(wrong == 0, $sformatf("%s: %0d pages differ from the reference image", when, wrong));
    endfunction

    function void check_pending(string when);
      int shown;
      shown = 0;
      for (int p = 0; p < PAGES; p++)
        if (model.pending[p].size() != 0) begin
          shown++;
          if (shown <= 4)
            fail($sformatf("%s: page %0d still owes %0d writes (first accepted at edge %0d)",
                           when, p, model.pending[p].size(), model.pending[p][0].accepted));
        end
      check(model.pending_count == 0, $sformatf("%s: %0d writes missing", when, model.pending_count));
    endfunction

    // ring updates
    function void ring_update(bit [31:0] value, int unsigned edge_no);
      bit start;
      bit abort;
      ring_settings = value;
      start = value[24];
      abort = value[25];
      if (abort) begin
        if (phase == PHASE_WAIT_ACK) begin
          abort_sent = 1'b1;
          abort_before_ack = 1'b1;
          abort_edge = edge_no;
        end
        else if (phase == PHASE_RUNNING) begin
          abort_sent = 1'b1;
          abort_edge = edge_no;
        end
        else if (start_pending) begin
          abort_sent = 1'b1;
          abort_before_ack = 1'b1;
          abort_edge = edge_no;
        end
      end
      else if (start) begin
        if (start_expected) begin
          start_expected = 1'b0;
          start_pending = 1'b1;
          start_target = value[15:0];
          start_enable = value[23:16];
        end
        else
          exp_refused = 1'b1;
      end
    endfunction

    function void ring_reset();
      ring_settings = '0;
    endfunction

    // Called once the ring edge that loads an update has passed. The core
    // takes the toggle 2 edges after first_edge, or 3 where its synchronizer
    // resolves late, so an abort counts as seen at the later one.
    function void update_sampled(int unsigned first_edge);
      update_first_edge = first_edge;
      if (abort_sent && !abort_before_ack && abort_seen_edge == 0)
        abort_seen_edge = first_edge + 3;
    endfunction

    function void ack_dropped_at(int unsigned edge_no);
      if (phase == PHASE_RUNNING && !ack_dropped) begin
        ack_dropped = 1'b1;
        abort_edge = edge_no;
        if (abort_seen_edge == 0)
          abort_seen_edge = edge_no;
      end
    endfunction

    // core-side monitor, once for every clk edge
    function void monitor(int unsigned edge_no, bit in_reset, bit in_reset_prev, bit ack_driven);
      bit req;
      bit ack;
      bit done;
      bit error;
      logic [7:0] controls;

      controls = {vif.frz_req, vif.frz_done, vif.frz_error, vif.jin_ready, vif.mw_valid};
      if (reset_seen && !in_reset_prev)
        check(!$isunknown(controls), $sformatf("control output unknown at edge %0d: %b", edge_no, controls));
      if (in_reset_prev)
        check(controls === 8'h00,
              $sformatf("outputs not held low in the cycle after a reset edge (edge %0d: req done error ready valid = %b)",
                        edge_no, controls));

      req = vif.frz_req === 1'b1;
      ack = ack_driven;
      done = vif.frz_done === 1'b1;
      error = vif.frz_error === 1'b1;
      req_now = req;

      if (in_reset) begin
        if (!in_reset_prev)
          core_reset_begins(edge_no);
        reset_seen = 1'b1;
        req_last = req;
        ack_last = ack;
        done_last = done;
        error_last = error;
        return;
      end

      // four-phase handshake
      if (req && !req_last) begin
        check(!ack_last, $sformatf("frz_req rose at edge %0d while frz_ack was high", edge_no));
        check(start_pending, $sformatf("frz_req rose at edge %0d with no start taken", edge_no));
        start_pending = 1'b0;
        phase = PHASE_WAIT_ACK;
        exp_refused = 1'b0;
      end
      if (phase == PHASE_WAIT_ACK && req && ack) begin
        ack_edge = edge_no;
        phase = PHASE_RUNNING;
        if (!abort_before_ack)
          model.clear(start_target, start_enable);
        foreach (writes_after_abort[n]) begin
          writes_after_abort[n] = 0;
          restore_writes[n] = 0;
        end
      end
      if (!req && req_last) begin
        check(ack_last || ack_dropped, $sformatf("frz_req fell at edge %0d while frz_ack was low", edge_no));
        check(done, $sformatf("frz_done did not rise with the fall of frz_req at edge %0d", edge_no));
        restore_ended(edge_no, error);
      end

      // outcome lines
      // An abort while the start still waits for frz_ack to fall ends the
      // restore with no handshake at all.
      if (done && !done_last && !req && !req_last && start_pending && abort_before_ack) begin
        start_pending = 1'b0;
        exp_refused = 1'b0;
        restore_ended(edge_no, error);
      end
      else if (done && !done_last)
        check(!req && req_last, $sformatf("frz_done rose at edge %0d without frz_req falling", edge_no));
      if (!done && done_last)
        check(start_pending || req, $sformatf("frz_done fell at edge %0d with no start taken", edge_no));
      if (done && done_last && error != error_last)
        fail($sformatf("frz_error changed at edge %0d while frz_done was high", edge_no));

      req_last = req;
      ack_last = ack;
      done_last = done;
      error_last = error;
    endfunction

    function void core_reset_begins(int unsigned edge_no);
      core_resets++;
      model.discard_pending();
      resync_image();
      model.reset_counters();
      model.enable = '0;
      phase = PHASE_IDLE;
      start_pending = 1'b0;
      start_expected = 1'b0;
      abort_sent = 1'b0;
      abort_before_ack = 1'b0;
      ack_dropped = 1'b0;
      abort_exact = 1'b0;
      abort_seen_edge = 0;
      exp_done = 1'b0;
      exp_error = 1'b0;
      exp_aborted = 1'b0;
      exp_refused = 1'b0;
      exp_owed_known = 1'b1;
      exp_owed = '0;
      exp_counters_exact = 1'b1;
      exp_counters_after_abort = 1'b0;
      exp_applied_exact = 1'b0;
      exp_credit_error = '0;
    endfunction

    function void restore_ended(int unsigned edge_no, bit error);
      string when;
      restores++;
      done_edge = edge_no;
      when = $sformatf("restore %0d ended at edge %0d", restores, edge_no);
      if (abort_sent || ack_dropped || abort_before_ack) begin
        aborts++;
        check(error, $sformatf("%s: aborted, but frz_error is low", when));
        for (int n = 0; n < PORTS; n++) begin
          exp_owed[n] = memory[n].outstanding != 0;
          check(writes_after_abort[n] <= 1,
                $sformatf("%s: port %0d sent %0d writes well after the abort", when, n, writes_after_abort[n]));
        end
        exp_owed_known = 1'b1;
        model.discard_pending();
        resync_image();
        exp_aborted = 1'b1;
        exp_error = 1'b1;
        if (!abort_before_ack) begin
          exp_counters_exact = 1'b0;
          exp_counters_after_abort = 1'b1;
          exp_applied_exact = abort_exact && abort_seen_edge != 0;
          check(abort_seen_edge != 0 || !abort_exact, $sformatf("%s: the abort's edge is not known (bench)", when));
          foreach (restore_writes[n]) begin
            exp_abort_writes[n] = restore_writes[n];
            exp_applied_limit[n] = abort_seen_edge != 0 ? model.applied_at_abort(n, abort_seen_edge)
                                                        : model.applied_edges[n].size();
          end
        end
      end
      else begin
        check(error == model.error(),
              $sformatf("%s: frz_error is %0d, expected %0d (stream flags %b)", when, error, model.error(), model.flagged));
        check(model.all_ended(),
              $sformatf("%s before every enabled stream sent its end record (ended %b, enabled %b)",
                        when, model.ended, model.enable));
        check_pending(when);
        check_image(when);
        for (int n = 0; n < PORTS; n++)
          check(memory[n].outstanding == 0,
                $sformatf("%s while port %0d still owed %0d credits", when, n, memory[n].outstanding));
        exp_aborted = 1'b0;
        exp_error = model.error();
        exp_owed_known = 1'b0;
        exp_counters_exact = 1'b1;
        exp_counters_after_abort = 1'b0;
      end
      exp_done = 1'b1;
      phase = PHASE_IDLE;
      abort_sent = 1'b0;
      abort_before_ack = 1'b0;
      ack_dropped = 1'b0;
      abort_exact = 1'b0;
      abort_seen_edge = 0;
      done_count++;
    endfunction

    // journal acceptance
    function void accept(beat_t beat, int unsigned edge_no);
      beats_checked++;
      if (phase != PHASE_RUNNING || abort_before_ack) begin
        fail($sformatf("beat accepted at edge %0d with no restore accepting beats (%s)", edge_no, describe(beat.hdr)));
        return;
      end
      if (abort_sent || ack_dropped) begin
        void'(model.accept(beat, edge_no));
        return;
      end
      check(edge_no >= ack_edge + 2,
            $sformatf("beat accepted at edge %0d, less than 2 cycles after frz_ack at edge %0d", edge_no, ack_edge));
      if (model.all_ended()) begin
        fail($sformatf("DR-05: beat accepted at edge %0d after the last end record (%s)", edge_no, describe(beat.hdr)));
        return;
      end
      void'(model.accept(beat, edge_no));
    endfunction

    // model writes
    function void write(int port, int bank, int row, logic [255:0] data, int unsigned edge_no);
      int page;
      int found;
      expected_write_t entry;
      page = page_of(port, bank, row);
      writes_checked++;
      check(req_now, $sformatf("port %0d: write to page %0d at edge %0d while frz_req is low", port, page, edge_no));
      if (phase != PHASE_RUNNING || edge_no <= ack_edge) begin
        fail($sformatf("port %0d: write to page %0d at edge %0d before frz_ack was sampled high", port, page, edge_no));
        return;
      end
      if ((abort_sent && edge_no > abort_edge + 32) || (ack_dropped && edge_no > abort_edge + 32))
        writes_after_abort[port]++;
      restore_writes[port]++;
      if (model.pending[page].size() == 0) begin
        fail($sformatf("port %0d: unexpected write to page %0d at edge %0d (data %h...)", port, page, edge_no, data[255:192]));
        return;
      end
      entry = model.pending[page].pop_front();
      model.pending_count--;
      if (entry.data !== data) begin
        found = -1;
        foreach (model.pending[page][i])
          if (model.pending[page][i].data === data && found < 0)
            found = i;
        if (found >= 0)
          fail($sformatf("port %0d: page %0d written at edge %0d with the record accepted at edge %0d while the one accepted at edge %0d is unwritten",
                         port, page, edge_no, model.pending[page][found].accepted, entry.accepted));
        else
          fail($sformatf("port %0d: page %0d written at edge %0d with %h, expected %h (accepted at edge %0d)",
                         port, page, edge_no, data, entry.data, entry.accepted));
        return;
      end
      if (edge_no - entry.accepted > max_latency)
        max_latency = edge_no - entry.accepted;
      if (edge_no - entry.accepted < min_latency)
        min_latency = edge_no - entry.accepted;
    endfunction

    // ring status
    function sre_tb_expected_status expected_status();
      sre_tb_expected_status status;
      status = new();
      status.settings = ring_settings;
      status.done = exp_done;
      status.error = exp_error;
      status.aborted = exp_aborted;
      status.refused = exp_refused;
      status.owed_known = exp_owed_known;
      status.owed = exp_owed;
      status.counters_exact = exp_counters_exact;
      status.counters_after_abort = exp_counters_after_abort;
      status.applied_exact = exp_applied_exact;
      foreach (exp_abort_writes[n]) begin
        status.abort_writes[n] = exp_abort_writes[n];
        status.applied_limit[n] = exp_applied_limit[n];
      end
      status.stream_error = model.flagged;
      status.stream_ended = model.ended;
      status.dropped = model.dropped;
      status.forwarded = model.forwarded;
      for (int n = 0; n < PORTS; n++) begin
        status.applied[n] = model.applied[n];
        status.filtered[n] = model.filtered[n];
        status.credits[n] = CREDITS - memory[n].outstanding;
      end
      status.credit_error = exp_credit_error;
      return status;
    endfunction

    function void field(string when, string name, logic [255:0] ring, int lsb, int width, bit [63:0] expected);
      logic [63:0] actual;
      actual = '0;
      for (int i = 0; i < width; i++)
        actual[i] = ring[lsb + i];
      check(actual === expected,
            $sformatf("%s: status %s reads %0h, expected %0h", when, name, actual, expected));
    endfunction

    function void check_status(logic [255:0] ring, sre_tb_expected_status status, string when);
      int base;
      int unsigned reached;
      status_reads++;
      check(!$isunknown(ring), $sformatf("%s: status image has unknown bits", when));

      // controller segment
      base = CONTROL_BASE;
      field(when, "target_version", ring, base, 16, status.settings[15:0]);
      field(when, "stream_enable", ring, base + 16, 8, status.settings[23:16]);
      field(when, "start", ring, base + 24, 1, 0);
      field(when, "abort", ring, base + 25, 1, 0);
      field(when, "controller reserved bits 31:26", ring, base + 26, 6, 0);
      field(when, "running", ring, base + 32, 1, 0);
      field(when, "done", ring, base + 33, 1, status.done);
      field(when, "error", ring, base + 34, 1, status.error);
      field(when, "aborted", ring, base + 35, 1, status.aborted);
      field(when, "start_refused", ring, base + 36, 1, status.refused);
      if (status.owed_known)
        field(when, "credits_owed", ring, base + 37, 4, status.owed);
      field(when, "frz_req", ring, base + 41, 1, 0);
      field(when, "controller bits 47:42", ring, base + 42, 6, 0);

      // front-end segment
      if (status.counters_exact) begin
        field(when, "stream_error", ring, FRONT_BASE, 8, status.stream_error);
        field(when, "stream_ended", ring, FRONT_BASE + 8, 8, status.stream_ended);
        field(when, "dropped", ring, FRONT_BASE + 16, 16, status.dropped);
        field(when, "forwarded", ring, FRONT_BASE + 32, 16, status.forwarded);
      end

      // After an abort a record that reached a slice was either written or
      // counted as filtered. applied counts the records judged before the
      // abort stopped judging, which the bench knows exactly only where it kept
      // every record before the abort from waiting in the front end.
      if (status.counters_after_abort) begin
        reached = 0;
        for (int n = 0; n < PORTS; n++) begin
          base = slice_base(n);
          check(ring[base +: 16] >= status.abort_writes[n] % 65536,
                $sformatf("%s: slice %0d applied reads %0d, below the %0d writes seen", when, n,
                          ring[base +: 16], status.abort_writes[n]));
          if (status.applied_exact)
            check(ring[base +: 16] == status.applied_limit[n] % 65536,
                  $sformatf("%s: slice %0d applied reads %0d, expected the %0d records judged before the abort",
                            when, n, ring[base +: 16], status.applied_limit[n]));
          else if (status.applied_limit[n] < 65536)
            check(ring[base +: 16] <= status.applied_limit[n],
                  $sformatf("%s: slice %0d applied reads %0d, above the %0d records accepted early enough to be judged before the abort",
                            when, n, ring[base +: 16], status.applied_limit[n]));
          reached += status.abort_writes[n] + ring[base + 16 +: 16];
        end
        check(reached % 65536 == ring[FRONT_BASE + 32 +: 16],
              $sformatf("%s: slices wrote or filtered %0d records, the front end forwarded %0d",
                        when, reached % 65536, ring[FRONT_BASE + 32 +: 16]));
      end

      // slice segments
      for (int n = 0; n < PORTS; n++) begin
        base = slice_base(n);
        if (status.counters_exact) begin
          field(when, $sformatf("slice %0d applied", n), ring, base, 16, status.applied[n]);
          field(when, $sformatf("slice %0d filtered", n), ring, base + 16, 16, status.filtered[n]);
        end
        field(when, $sformatf("slice %0d credits", n), ring, base + 32, 4, status.credits[n]);
        field(when, $sformatf("slice %0d credit_error", n), ring, base + 36, 1, status.credit_error[n]);
        field(when, $sformatf("slice %0d bits 39:37", n), ring, base + 37, 3, 0);
      end
    endfunction

    // A capture while a restore runs, with every counter known. The core takes
    // its image within 4 clk cycles of the ring edge that drives ring_capture,
    // so a change after that must not show.
    function void check_window_status(logic [255:0] ring, sre_tb_expected_status status, string when);
      int base;
      status_reads++;
      check(!$isunknown(ring), $sformatf("%s: status image has unknown bits", when));
      field(when, "target_version", ring, CONTROL_BASE, 16, status.settings[15:0]);
      field(when, "stream_enable", ring, CONTROL_BASE + 16, 8, status.settings[23:16]);
      field(when, "command and reserved bits", ring, CONTROL_BASE + 24, 8, 0);
      field(when, "running, done, error, aborted and start_refused", ring, CONTROL_BASE + 32, 5, 5'b00001);
      field(when, "credits_owed", ring, CONTROL_BASE + 37, 4, 0);
      field(when, "frz_req", ring, CONTROL_BASE + 41, 1, 1);
      field(when, "stream_error", ring, FRONT_BASE, 8, status.stream_error);
      field(when, "stream_ended", ring, FRONT_BASE + 8, 8, status.stream_ended);
      field(when, "dropped", ring, FRONT_BASE + 16, 16, status.dropped);
      field(when, "forwarded", ring, FRONT_BASE + 32, 16, status.forwarded);
      for (int n = 0; n < PORTS; n++) begin
        base = slice_base(n);
        field(when, $sformatf("slice %0d applied", n), ring, base, 16, status.applied[n]);
        field(when, $sformatf("slice %0d filtered", n), ring, base + 16, 16, status.filtered[n]);
        field(when, $sformatf("slice %0d credits", n), ring, base + 32, 4, status.credits[n]);
        field(when, $sformatf("slice %0d credit_error", n), ring, base + 36, 1, status.credit_error[n]);
      end
    endfunction

    // A capture while a restore runs, where only steady bits are judged.
    function void check_running_status(logic [255:0] ring, bit [31:0] settings, string when);
      status_reads++;
      field(when, "target_version", ring, CONTROL_BASE, 16, settings[15:0]);
      field(when, "stream_enable", ring, CONTROL_BASE + 16, 8, settings[23:16]);
      field(when, "start", ring, CONTROL_BASE + 24, 1, 0);
      field(when, "running", ring, CONTROL_BASE + 32, 1, 1);
      field(when, "done", ring, CONTROL_BASE + 33, 1, 0);
      field(when, "error", ring, CONTROL_BASE + 34, 1, 0);
      field(when, "frz_req", ring, CONTROL_BASE + 41, 1, 1);
    endfunction

    // A capture at a ring edge at which the core is in reset. The core's
    // snapshots are held at 0, and only the settings come from the ring side.
    function void check_reset_capture(logic [255:0] ring, string when);
      status_reads++;
      check(!$isunknown(ring), $sformatf("%s: status image has unknown bits", when));
      field(when, "target_version", ring, CONTROL_BASE, 16, ring_settings[15:0]);
      field(when, "stream_enable", ring, CONTROL_BASE + 16, 8, ring_settings[23:16]);
      field(when, "controller bits 47:24", ring, CONTROL_BASE + 24, 24, 0);
      field(when, "front-end segment", ring, FRONT_BASE, 48, 0);
      for (int n = 0; n < PORTS; n++)
        field(when, $sformatf("slice %0d segment", n), ring, slice_base(n), 40, 0);
    endfunction
  endclass

  // RING DRIVER
  // Tasks queue one action for each ring_clk cycle. The testbench calls step
  // 2 ns after every ring_clk edge, where ring_so is read and the action for
  // the next edge is driven.
  typedef struct packed {
    bit reset_n;
    bit capture;
    bit shift;
    bit update;
    bit si;
    bit record;   // keep the ring_so sample taken as this action is driven
  } ring_action_t;

  class sre_tb_ring;
    virtual sre_tb_if  vif;
    sre_tb_scoreboard  board;
    ring_action_t      actions[$];
    ring_action_t      out;
    logic              samples[$];
    logic [255:0]      shadow;             // the shift registers as far as known
    int unsigned       driven;
    int unsigned       queued;
    int unsigned       transfers;
    int unsigned       updates;
    int unsigned       last_update_edge;   // clk edge count at the last update
    bit                update_driven;      // the last action driven was an update
    int unsigned       captures;
    int unsigned       capture_cycle;      // clk edge count when the last capture was driven

    function new(virtual sre_tb_if vif, sre_tb_scoreboard board);
      this.vif = vif;
      this.board = board;
      shadow = 'x;
      out = '0;
      out.reset_n = 1'b0;
    endfunction

    function void step();
      bit [31:0] value;
      if (update_driven) begin
        update_driven = 1'b0;
        board.update_sampled(vif.ring_edge_cycle + 1);
      end
      if (actions.size() == 0) begin
        out = '0;
        out.reset_n = 1'b1;
        return;
      end
      out = actions.pop_front();
      driven++;
      if (out.record)
        samples.push_back(vif.ring_so);
      if (!out.reset_n) begin
        shadow = 'x;
        shadow[CONTROL_BASE +: 32] = '0;
        board.ring_reset();
      end
      else if (out.capture) begin
        captures++;
        capture_cycle = vif.cycle;
        shadow = 'x;
        shadow[CONTROL_BASE +: 32] = {8'h00, board.ring_settings[23:0]};
      end
      else if (out.shift)
        shadow = {out.si, shadow[255:1]};
      else if (out.update) begin
        value = shadow[CONTROL_BASE +: 32];
        if ($isunknown(shadow[CONTROL_BASE +: 32]))
          fail("ring driver: update with unknown settings in the shift register");
        last_update_edge = vif.cycle;
        updates++;
        update_driven = 1'b1;
        board.ring_update(value, vif.cycle);
      end
    endfunction

    function void push(bit reset_n, bit capture, bit shift, bit update, bit si, bit record);
      ring_action_t action;
      action.reset_n = reset_n;
      action.capture = capture;
      action.shift = shift;
      action.update = update;
      action.si = si;
      action.record = record;
      actions.push_back(action);
      queued++;
    endfunction

    // Returns at the edge that applies the last queued action.
    task finish();
      while (driven < queued)
        @(posedge vif.ring_clk);
    endtask

    task tick();
      @(posedge vif.ring_clk);
    endtask

    task shift(logic [255:0] image, int count);
      for (int k = 0; k < count; k++)
        push(1, 0, 1, 0, image[k], 0);
      finish();
    endtask

    task update();
      push(1, 0, 0, 1, 0, 0);
      finish();
    endtask

    function logic [255:0] readout();
      logic [255:0] image;
      for (int k = 0; k < 256; k++)
        image[k] = samples[k];
      return image;
    endfunction

    // One full pass: optional capture, 256 shifts, optional update. The
    // sample before each shift and the one after the last are kept.
    task transfer(logic [255:0] image, output logic [255:0] image_out, input bit with_capture, input bit with_update);
      transfers++;
      samples.delete();
      if (with_capture)
        push(1, 1, 0, 0, 0, 0);
      for (int k = 0; k < 256; k++)
        push(1, 0, 1, 0, image[k], 1);
      push(1, 0, 0, with_update, 0, 1);
      finish();
      image_out = readout();
    endtask

    task write(logic [255:0] image);
      logic [255:0] ignored;
      transfer(image, ignored, 0, 1);
    endtask

    // Hold ring_rst_n low for edges edges with every control high, so that
    // the next action lands on the first edge after the ring leaves reset.
    task reset(int edges);
      for (int k = 0; k < edges; k++)
        push(0, 1, 1, 1, 1, 0);
      push(1, 1, 1, 1, 1, 0);
      finish();
    endtask

    // Shift a known pattern through the ring. ring_so is R[0] itself, so the
    // pattern comes back after exactly 256 shifts, behind the reset image.
    task calibrate(sre_tb_random random);
      logic [255:0] pattern;
      logic [15:0] seen;
      pattern = random.word();
      samples.delete();
      for (int k = 0; k < 272; k++)
        push(1, 0, 1, 0, k < 256 ? pattern[k % 256] : 1'b0, 1);
      push(1, 0, 0, 0, 0, 1);
      finish();
      for (int k = 0; k < 16; k++)
        seen[k] = samples[256 + k];
      check(seen === pattern[15:0],
            $sformatf("ring: pattern %h shifted in reads %h at ring_so 256 shifts later", pattern[15:0], seen));
      check_reset_image(readout(), "first ring reset");
    endtask

    // Every shift register is 0 after a ring reset. The reset ends with
    // capture, shift and update high at the first edge with ring_rst_n high,
    // which the ring must still ignore, so a segment that leaves reset one edge
    // early shows its capture image here.
    function void check_reset_image(logic [255:0] image, string when);
      for (int k = 0; k < 256; k++)
        if (image[k] !== 1'b0) begin
          fail($sformatf("%s: ring bit %0d reads %b after the ring reset, expected 0", when, k, image[k]));
          break;
        end
    endfunction
  endclass

  // ENVIRONMENT
  class sre_tb_env;
    virtual sre_tb_if  vif;
    sre_tb_random      random;
    sre_ref_model      model;
    sre_tb_scoreboard  board;
    sre_tb_memory      memory[PORTS];
    sre_tb_freeze      freeze;
    sre_tb_driver      driver;
    sre_tb_ring        ring;
    int unsigned       reset_edges;
    int unsigned       reset_exit_edge;    // first edge after a reset that takes a transfer
    bit                probe_reset_exit;   // unowed credits on ports 0 and 1 around that edge
    bit                rst_n_out;
    bit                in_reset_prev;
    int unsigned       tag;

    function new(virtual sre_tb_if vif, int unsigned seed);
      this.vif = vif;
      random = new(seed);
      model = new();
      board = new(vif, model);
      foreach (memory[n]) begin
        memory[n] = new(vif, board, random, n);
        board.memory[n] = memory[n];
      end
      freeze = new(vif, board);
      driver = new(vif, board, random);
      ring = new(vif, board);
    endfunction

    // Called on every falling clk edge. The testbench drives the ports from
    // the fields that it leaves behind.
    function void step();
      int unsigned edge_no;
      bit in_reset;
      edge_no = vif.cycle + 1;
      if (reset_edges != 0 && rst_n_out) begin
        reset_exit_edge = edge_no + reset_edges + 1;
        if (probe_reset_exit) begin
          memory[0].inject_edge = reset_exit_edge;
          memory[1].inject_edge = reset_exit_edge - 1;
          probe_reset_exit = 1'b0;
        end
      end
      rst_n_out = reset_edges == 0;
      if (reset_edges != 0)
        reset_edges--;
      in_reset = !rst_n_out || !vif.rst_n_sampled;
      freeze.step(edge_no);
      board.monitor(edge_no, in_reset, in_reset_prev, freeze.ack);
      driver.step(edge_no, in_reset);
      foreach (memory[n])
        memory[n].step(edge_no, in_reset);
      in_reset_prev = in_reset;
    endfunction

    task edges(int unsigned count);
      repeat (count) @(posedge vif.clk);
    endtask

    function sre_tb_journal journal();
      sre_tb_journal result;
      tag++;
      result = new(random, tag);
      return result;
    endfunction

    function void credit_delay(int low, int high);
      foreach (memory[n]) begin
        memory[n].delay_low = low;
        memory[n].delay_high = high;
      end
    endfunction

    // Hold rst_n low for count edges. Returns the first edge at which the
    // core takes a transfer again.
    task core_reset(int unsigned count, output int unsigned first_edge);
      @(posedge vif.clk);
      reset_edges = count;
      repeat (count + 3)
        @(posedge vif.clk);
      first_edge = reset_exit_edge;
    endtask

    task wait_done(int unsigned count, int unsigned timeout, string when);
      int unsigned waited;
      waited = 0;
      while (board.done_count < count && waited < timeout) begin
        @(posedge vif.clk);
        waited++;
      end
      if (board.done_count < count)
        fail($sformatf("%s: frz_done did not rise within %0d cycles, with %0d writes missing and %0d %0d %0d %0d credits owed",
                       when, timeout, model.pending_count, memory[0].outstanding, memory[1].outstanding,
                       memory[2].outstanding, memory[3].outstanding));
    endtask

    // Start a restore with one ring pass, reading the status that the last
    // restore left behind on the way.
    task start(bit [15:0] target, bit [7:0] enable, bit read_status, string when);
      logic [255:0] image;
      sre_tb_expected_status expected;
      expected = board.expected_status();
      board.start_expected = 1'b1;
      ring.transfer(settings_image(target, enable, 1, 0), image, read_status, 1);
      if (read_status)
        board.check_status(image, expected, when);
    endtask

    task run(sre_tb_journal journal, bit [15:0] target, bit [7:0] enable, string when,
             int unsigned timeout = 30000);
      int unsigned count;
      count = board.done_count + 1;
      driver.load(journal);
      start(target, enable, 1, {"status before ", when});
      wait_done(count, timeout, when);
      driver.flush();
    endtask

    // Start again with the image that the last start left in the shift
    // registers, by an update alone.
    task restart(sre_tb_journal journal, string when, int unsigned timeout = 30000);
      int unsigned count;
      count = board.done_count + 1;
      driver.load(journal);
      board.start_expected = 1'b1;
      ring.update();
      wait_done(count, timeout, when);
      driver.flush();
    endtask

    task read_status(string when);
      logic [255:0] image;
      sre_tb_expected_status expected;
      expected = board.expected_status();
      ring.transfer(settings_image(board.ring_settings[15:0], board.ring_settings[23:16], 0, 0), image, 1, 0);
      board.check_status(image, expected, when);
    endtask

    task abort(bit with_start = 0);
      ring.write(settings_image(board.ring_settings[15:0], board.ring_settings[23:16], with_start, 1));
    endtask

    task wait_accepted(int unsigned count, int unsigned timeout, string when);
      int unsigned waited;
      waited = 0;
      while (driver.accepted < count && waited < timeout) begin
        @(posedge vif.clk);
        waited++;
      end
      check(driver.accepted >= count, $sformatf("%s: only %0d beats accepted", when, driver.accepted));
    endtask

    // Wait until every applied record is written and every credit is home.
    task wait_written(int unsigned timeout, string when);
      int unsigned waited;
      int owed;
      waited = 0;
      do begin
        @(posedge vif.clk);
        waited++;
        owed = 0;
        foreach (memory[n])
          owed += memory[n].outstanding;
      end while ((model.pending_count != 0 || owed != 0) && waited < timeout);
      check(model.pending_count == 0 && owed == 0,
            $sformatf("%s: %0d writes and %0d credits still out", when, model.pending_count, owed));
    endtask

    task wait_stall(int unsigned length, int unsigned timeout, string when);
      int unsigned waited;
      int unsigned taken;
      waited = 0;
      taken = driver.accepted;
      while ((driver.accepted == taken || driver.ready_low_run < length) && waited < timeout) begin
        @(posedge vif.clk);
        waited++;
      end
      check(driver.accepted != taken && driver.ready_low_run >= length,
            $sformatf("%s: jin_ready never stayed low for %0d cycles after taking beats", when, length));
    endtask

    // Watch for frz_req staying low, as after a start that must be refused.
    task expect_quiet(int unsigned count, string when);
      repeat (count) begin
        @(posedge vif.clk);
        if (vif.frz_req === 1'b1) begin
          fail($sformatf("%s: frz_req rose", when));
          break;
        end
      end
    endtask

    function void summary(string test);
      $display("summary %s: %0d restores (%0d aborted), %0d beats and %0d writes checked, %0d status reads, %0d core resets",
               test, board.restores, board.aborts, board.beats_checked, board.writes_checked,
               board.status_reads, board.core_resets);
      if (board.writes_checked != 0)
        $display("summary %s: accept-to-write latency %0d to %0d cycles", test, board.min_latency, board.max_latency);
    endfunction
  endclass

endpackage
