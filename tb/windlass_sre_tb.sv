module windlass_sre_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import sre_tb_model_pkg::*;
  import sre_tb_pkg::*;

  sre_tb_if bus ();

  windlass_sre dut (
    .clk          (bus.clk),
    .rst_n        (bus.rst_n),
    .jin_valid    (bus.jin_valid),
    .jin_ready    (bus.jin_ready),
    .jin_data     (bus.jin_data),
    .jin_hdr      (bus.jin_hdr),
    .mw0_valid    (bus.mw_valid[0]),
    .mw0_data     (bus.mw_data[0]),
    .mw0_row      (bus.mw_row[0]),
    .mw0_bank     (bus.mw_bank[0]),
    .mw0_credit   (bus.mw_credit[0]),
    .mw1_valid    (bus.mw_valid[1]),
    .mw1_data     (bus.mw_data[1]),
    .mw1_row      (bus.mw_row[1]),
    .mw1_bank     (bus.mw_bank[1]),
    .mw1_credit   (bus.mw_credit[1]),
    .mw2_valid    (bus.mw_valid[2]),
    .mw2_data     (bus.mw_data[2]),
    .mw2_row      (bus.mw_row[2]),
    .mw2_bank     (bus.mw_bank[2]),
    .mw2_credit   (bus.mw_credit[2]),
    .mw3_valid    (bus.mw_valid[3]),
    .mw3_data     (bus.mw_data[3]),
    .mw3_row      (bus.mw_row[3]),
    .mw3_bank     (bus.mw_bank[3]),
    .mw3_credit   (bus.mw_credit[3]),
    .frz_req      (bus.frz_req),
    .frz_ack      (bus.frz_ack),
    .frz_done     (bus.frz_done),
    .frz_error    (bus.frz_error),
    .ring_clk     (bus.ring_clk),
    .ring_rst_n   (bus.ring_rst_n),
    .ring_si      (bus.ring_si),
    .ring_so      (bus.ring_so),
    .ring_capture (bus.ring_capture),
    .ring_shift   (bus.ring_shift),
    .ring_update  (bus.ring_update),
    .scan_en      (bus.scan_en),
    .scan_in      (bus.scan_in),
    .scan_out     (bus.scan_out)
  );

  real         period_ns = 1.25;
  int unsigned period_ps;
  int unsigned low_ps;
  real         ring_phase_ns;
  string       test = "workload";
  int unsigned seed = 1;
  sre_tb_env   env;

  // CLOCKS
  // The period is taken in whole picoseconds, the bench's time precision, and
  // split into a low and a high phase that add up to it exactly. A half
  // period that is no whole number of picoseconds (1.013 ns) would otherwise
  // be rounded at every edge, and the clock would drift from the period that
  // the edge arithmetic below assumes.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    low_ps = period_ps - period_ps / 2;
    bus.clk = 1'b0;
    forever begin
      #(low_ps / 1000.0) bus.clk = 1'b1;
      #((period_ps - low_ps) / 1000.0) bus.clk = 1'b0;
    end
  end

  // The ring clock starts at an offset that is no multiple of the core's
  // half period, so the two never share an edge.
  initial begin
    void'($value$plusargs("seed=%d", seed));
    ring_phase_ns = 7.3 + 0.11 * (seed % 7);
    bus.ring_clk = 1'b0;
    #(ring_phase_ns);
    forever #10 bus.ring_clk = ~bus.ring_clk;
  end

  // PORT DRIVE
  // The environment's classes only read the ports. Their drive is copied here,
  // in module code, so that every simulator sees the inputs change.
  always @(negedge bus.clk)
    if (env != null) begin
      env.step();
      bus.rst_n = env.rst_n_out;
      bus.jin_valid = env.driver.valid_out;
      bus.jin_hdr = env.driver.hdr_out;
      bus.jin_data = env.driver.data_out;
      bus.frz_ack = env.freeze.ack;
      for (int n = 0; n < 4; n++)
        bus.mw_credit[n] = env.memory[n].credit_out;
    end

  always @(posedge bus.ring_clk)
    if (env != null) begin
      #2;
      env.ring.step();
      bus.ring_rst_n = env.ring.out.reset_n;
      bus.ring_capture = env.ring.out.capture;
      bus.ring_shift = env.ring.out.shift;
      bus.ring_update = env.ring.out.update;
      bus.ring_si = env.ring.out.si;
    end

  // QUIET INPUTS
  initial begin
    bus.rst_n = 1'b0;
    bus.ring_rst_n = 1'b0;
    bus.jin_valid = 1'b0;
    bus.jin_hdr = '0;
    bus.jin_data = '0;
    bus.mw_credit = '0;
    bus.frz_ack = 1'b0;
    bus.ring_si = 1'b0;
    bus.ring_capture = 1'b0;
    bus.ring_shift = 1'b0;
    bus.ring_update = 1'b0;
    bus.scan_en = 1'b0;
    bus.scan_in = '0;
  end

  // WATCHDOG
  real watchdog_us = 400.0;

  initial begin
    #1;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: %s still running after %0.0f us", test, watchdog_us));
    finish_run();
  end

  task automatic finish_run();
    env.summary(test);
    $display("summary %s: %0d checks, %0d failed", test, checks_done, checks_failed);
    if (checks_failed == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d of %0d checks failed", test, checks_failed, checks_done);
    $finish;
  endtask

  // HELPERS
  // Rising clk edge n comes at low_ps + (n - 1) * period_ps. Returns the
  // first rising edge after time_ns.
  function automatic int unsigned clk_edge_after(real time_ns);
    longint time_ps;
    time_ps = longint'($rtoi(time_ns * 1000.0 + 0.5));
    if (time_ps < longint'(low_ps))
      return 1;
    return int'((time_ps - longint'(low_ps)) / longint'(period_ps)) + 2;
  endfunction

  function automatic int random_page_on(int port);
    return page_of(port, env.random.below(8), env.random.below(256));
  endfunction

  // A start image that eight shifts turn into an abort image, so that the
  // abort lands a few ring cycles after the start.
  function automatic logic [255:0] start_then_abort_image(bit [15:0] target, bit [7:0] enable);
    logic [255:0] image;
    image = settings_image(target, enable, 1, 0);
    image[CONTROL_BASE + 33] = 1'b1;
    return image;
  endfunction

  // A journal with every kind of fault at a low rate.
  function automatic sre_tb_journal faulty_journal(int count, bit [7:0] enable, int page_base, int page_count,
                                                   int low, int high, int fault_percent);
    sre_tb_journal journal;
    int stream;
    int page;
    int version;
    journal = env.journal();
    journal.noisy_header = 1'b1;
    for (int i = 0; i < count; i++) begin
      stream = env.random.below(8);
      if (!enable[stream] && !env.random.chance(fault_percent))
        continue;
      page = (page_base + env.random.below(page_count)) % PAGES;
      version = env.random.range(low, high);
      if (!env.random.chance(fault_percent))
        journal.page(stream, page, version);
      else
        case (env.random.below(4))
          0: journal.raw(stream, journal.next_seq[stream] + 1 + env.random.below(3), page, version, KIND_PAGE);
          1: journal.raw(stream, journal.next_seq[stream] - 1, page, version, KIND_PAGE);
          2: begin
            journal.raw(stream, journal.next_seq[stream], page, version, 2 + env.random.below(2));
            journal.next_seq[stream]++;
          end
          default: journal.raw(stream, journal.next_seq[stream], page, version, KIND_PAGE);
        endcase
    end
    for (int s = 0; s < STREAMS; s++)
      if (enable[s]) begin
        if (env.random.chance(fault_percent))
          journal.raw(s, journal.next_seq[s] + 2, 0, 0, KIND_END);
        else
          journal.finish(s);
      end
    return journal;
  endfunction

  // WORKLOAD
  task automatic test_workload();
    sre_tb_journal journal;
    int unsigned figure;
    journal = env.journal();
    journal.traffic(16384 + 512, 8'hFF, 0, PAGES, 0, 16'hFFFF);
    journal.finish_all(8'hFF);
    env.credit_delay(1, 24);
    env.driver.arm_window(16384);
    env.run(journal, 16'hC000, 8'hFF, "workload restore");
    figure = env.driver.window_accepted * 1000 / 16384;
    check(env.driver.window_stalls == 0,
          $sformatf("workload: jin_ready low in %0d cycles of the window with a beat offered", env.driver.window_stalls));
    $display("FIGURE records_per_kcycle %0d", figure);
    env.read_status("after the workload restore");
    $display("run workload: one restore of %0d beats over 8 streams, uniform pages, credits back in 1 to 24 cycles",
             journal.beats.size());
  endtask

  // LATENCY
  task automatic test_latency();
    sre_tb_journal journal;
    journal = env.journal();
    for (int i = 0; i < 64; i++)
      journal.page(i % 3, page_of(i % 4, (i / 4) % 8, env.random.below(256)), 100 + i);
    journal.finish_all(8'h07);
    env.credit_delay(1, 24);
    env.driver.spacing = 40;
    env.run(journal, 16'hFFFF, 8'h07, "latency restore");
    env.driver.spacing = 0;
    check(env.board.min_latency == 9 && env.board.max_latency == 9,
          $sformatf("latency: isolated records took %0d to %0d cycles, expected 9",
                    env.board.min_latency, env.board.max_latency));
    $display("FIGURE latency_cycles %0d", env.board.max_latency);
    $display("run latency: 64 isolated records on every port and bank, 40 idle cycles apart");
  endtask

  // MERGE
  task automatic test_merge();
    sre_tb_journal journal;
    sre_tb_expected_status expected;
    logic [255:0] captured;
    int unsigned count;
    int page;
    int other;
    int last;

    // same page, duplicates, filter at the target
    journal = env.journal();
    for (int n = 0; n < 4; n++) begin
      page = page_of(n, 2 * n, 10 + n);
      other = page_of(n, 2 * n + 1, 20 + n);
      last = page_of(n, 2 * n, 30 + n);
      journal.page(0, page, 100);
      journal.page(1, page, 101);
      journal.page(0, page, 100);
      journal.page(2, page, 101);
      journal.page(0, page, 150);
      journal.page(1, other, 5);
      journal.page(0, page, 149);
      journal.page(2, other, 6);
      journal.page(0, page, 200);
      journal.page(1, other, 6);
      journal.page(0, page, 1000);
      journal.page(2, page, 1001);
      journal.page(0, page, 16'hFFFF);
      journal.page(1, other, 999);
      journal.page(2, other, 1000);
      journal.page(0, other, 1001);
      journal.page(1, last, 0);
      journal.page(2, last, 0);
      journal.page(0, last, 1);
      journal.page(1, last, 1);
    end
    journal.traffic(800, 8'h07, 100 + env.random.below(64), 12, 980, 1005);
    journal.finish_all(8'h07);
    env.credit_delay(1, 24);
    env.run(journal, 1000, 8'h07, "merge restore with the filter at 1000");

    // filter at both ends of the version range
    journal = env.journal();
    journal.traffic(300, 8'hFF, env.random.below(PAGES), 40, 16'hFFF0, 16'hFFFF);
    journal.traffic(300, 8'hFF, env.random.below(PAGES), 40, 0, 16'hFFFF);
    journal.finish_all(8'hFF);
    env.run(journal, 16'hFFFF, 8'hFF, "merge restore with the filter at 65535");
    journal = env.journal();
    journal.traffic(200, 8'h30, env.random.below(PAGES), 24, 0, 3);
    journal.finish_all(8'h30);
    env.run(journal, 0, 8'h30, "merge restore with the filter at 0");

    // DR-11 two restores back to back touching one page
    journal = env.journal();
    journal.traffic(200, 8'h01, 0, 64, 0, 80);
    journal.page(0, 5, 90);
    journal.finish(0);
    env.freeze.fall_delay = 4500;
    env.run(journal, 100, 8'h01, "DR-11 first restore, page 5 at version 90 last");
    journal = env.journal();
    journal.page(0, 5, 40);
    journal.traffic(200, 8'h01, 0, 64, 0, 80);
    journal.finish(0);
    env.run(journal, 100, 8'h01, "DR-11 second restore, page 5 at version 40 first");

    // abort while a taken start waits for frz_ack to fall
    env.freeze.fall_delay = 9000;
    count = env.board.done_count + 1;
    expected = env.board.expected_status();
    env.board.start_expected = 1'b1;
    env.ring.transfer(start_then_abort_image(100, 8'h01), captured, 1, 1);
    env.board.check_status(captured, expected, "after DR-11");
    env.ring.shift('0, 8);
    env.ring.update();
    check(env.freeze.ack, "abort while waiting for frz_ack to fall: frz_ack fell too early (bench)");
    env.wait_done(count, 400, "abort while the start waits for frz_ack to fall");
    env.freeze.fall_delay = 3;
    env.read_status("after an abort while the start waited for frz_ack to fall");
    $display("run merge: back-to-back and two-apart records to one page, duplicates, older versions, filter at 0, 1000 and 65535; DR-11 with frz_ack still high at the next start, then an abort while a start waits for it");
  endtask

  // JOURNAL CHECKS
  localparam int DROPPED_BEATS = 33000;
  // A page record accepted at edge t that waited for no credit is counted in
  // forwarded and in its slice's applied or filtered in a snapshot loaded at
  // edge t+8 or later. The snapshot loads 3 edges after the edge at which
  // ring_capture is driven (see the interface's status capture).
  localparam int COUNTED_EDGES = 8;
  localparam int SNAPSHOT_LOAD_EDGES = 3;

  task automatic test_journal();
    sre_tb_journal journal;
    sre_tb_journal late;
    sre_tb_expected_status expected;
    logic [255:0] captured;
    int unsigned count;
    int unsigned taken;
    int unsigned captures;
    int unsigned counted_edge;
    int page;

    // faults of every kind, stream 5 masked (DR-05, DR-09)
    journal = env.journal();
    journal.page(0, 40, 10);
    journal.page(1, 41, 10);
    journal.page(5, 40, 60000);
    journal.page(2, 42, 10);
    journal.page(0, 43, 11);
    journal.raw(1, 3, 44, 12, KIND_PAGE);
    journal.next_seq[1] = 4;
    journal.page(1, 45, 12);
    journal.raw(1, 4, 46, 13, KIND_PAGE);
    journal.raw(2, 1, 47, 13, 2);
    journal.raw(2, 2, 48, 13, 3);
    journal.next_seq[2] = 3;
    journal.page(2, 49, 14);
    journal.page(3, 50, 14);
    journal.page(3, 51, 15);
    journal.raw(3, 3, 0, 0, KIND_END);
    journal.page(4, 52, 15);
    journal.finish(4);
    journal.page(4, 53, 16);
    journal.finish(4);
    journal.page(5, 54, 16);
    journal.finish(5);
    journal.raw(6, 7, 0, 0, KIND_END);
    journal.page(7, 55, 17);
    journal.page(0, 40, 9);
    journal.finish(7);
    journal.page(0, 56, 18);
    journal.finish(1);
    journal.finish(2);
    journal.finish(0);
    journal.page(0, 57, 19);
    journal.page(2, 58, 19);
    journal.finish(3);
    env.credit_delay(1, 24);
    env.run(journal, 16'hFFFF, 8'hDF, "journal restore with faults, stream 5 masked (DR-05, DR-09)");
    check(env.model.flagged == 8'h7E,
          $sformatf("journal: reference flags are %b (bench)", env.model.flagged));

    // empty enable mask
    journal = env.journal();
    journal.page(0, 60, 1);
    journal.finish(0);
    env.run(journal, 16'hFFFF, 8'h00, "restore with an empty enable mask");
    check(env.model.beats_seen == 0, "empty mask: a beat was accepted");

    // clean journal after faults, with the ignored header bits set
    journal = env.journal();
    journal.noisy_header = 1'b1;
    journal.traffic(300, 8'h81, 0, 512, 0, 2000);
    journal.finish_all(8'h81);
    env.run(journal, 1500, 8'h81, "clean restore after a faulty one");

    // random faults at a high rate
    journal = faulty_journal(600, 8'h6B, 0, 128, 0, 3000, 15);
    env.run(journal, 2500, 8'h6B, "restore with random journal faults");

    // each stream in turn the last one live, with a beat offered right behind
    // its end record (DR-05)
    for (int last = 0; last < STREAMS; last++) begin
      journal = env.journal();
      for (int stream = 0; stream < STREAMS; stream++)
        journal.page(stream, random_page_on(stream % 4), 100 + stream);
      for (int stream = 0; stream < STREAMS; stream++)
        if (stream != last)
          journal.finish(stream);
      journal.page(last, random_page_on(last % 4), 200);
      journal.page(last, random_page_on((last + 1) % 4), 201);
      journal.finish(last);
      journal.page((last + 1) % STREAMS, random_page_on(2), 300);
      if (last == 0)
        env.run(journal, 16'hFFFF, 8'hFF, "stream 0 ending last");
      else
        env.restart(journal, $sformatf("stream %0d ending last", last));
    end

    // capture in mid-restore, with a page record and a dropped beat taken 2
    // and 3 edges after ring_capture is driven, too late for the image
    journal = env.journal();
    for (int stream = 0; stream < STREAMS; stream++)
      journal.page(stream, random_page_on(stream % 4), 400 + stream);
    count = env.board.done_count + 1;
    taken = env.driver.accepted + journal.beats.size();
    env.driver.load(journal);
    env.board.start_expected = 1'b1;
    env.ring.update();
    env.wait_accepted(taken, 2000, "capture window restore");
    env.wait_written(2000, "capture window restore");
    // A filtered record leaves no write to wait for. The capture is driven
    // late enough for the snapshot to count every record accepted so far.
    counted_edge = env.driver.last_accept_edge;
    while (bus.cycle + SNAPSHOT_LOAD_EDGES < counted_edge + COUNTED_EDGES)
      @(posedge bus.clk);
    late = env.journal();
    late.next_seq = journal.next_seq;
    late.page(0, random_page_on(0), 500);
    late.raw(1, late.next_seq[1] + 5, random_page_on(1), 501, KIND_PAGE);
    env.driver.start_edge = '1;
    env.driver.load(late);
    expected = env.board.expected_status();
    captures = env.ring.captures;
    fork
      env.ring.transfer(settings_image(16'hFFFF, 8'hFF, 0, 0), captured, 1, 0);
      begin
        while (env.ring.captures == captures)
          @(posedge bus.clk);
        env.driver.start_edge = env.ring.capture_cycle + 2;
      end
    join
    check(env.driver.accepted == taken + 2 && env.driver.last_accept_edge == env.ring.capture_cycle + 3,
          "capture window: the late beats were not taken 2 and 3 edges after ring_capture (bench)");
    check(env.ring.capture_cycle + SNAPSHOT_LOAD_EDGES >= counted_edge + COUNTED_EDGES,
          $sformatf("capture window: snapshot loaded %0d edges after the last counted beat (bench)",
                    env.ring.capture_cycle + SNAPSHOT_LOAD_EDGES - counted_edge));
    $display("- capture window: snapshot loaded %0d edges after the last counted beat",
             env.ring.capture_cycle + SNAPSHOT_LOAD_EDGES - counted_edge);
    env.board.check_window_status(captured, expected, "capture with beats taken just after ring_capture");
    env.driver.start_edge = 0;
    journal = env.journal();
    journal.next_seq = late.next_seq;
    journal.finish_all(8'hFF);
    env.driver.load(journal);
    env.wait_done(count, 2000, "capture window restore");
    env.driver.flush();

    // dropped count past bit 15, with masked-stream beats at one a cycle
    journal = env.journal();
    for (int i = 0; i < DROPPED_BEATS; i++) begin
      if (i % 1024 == 0)
        journal.page(0, random_page_on(i / 1024 % 4), 600 + i / 1024);
      journal.page(1, i % PAGES, 1);
    end
    journal.finish(0);
    env.run(journal, 16'hFFFF, 8'h01, "restore with a dropped count past 32,768", 40000);
    check(env.model.dropped == 16'(DROPPED_BEATS),
          $sformatf("dropped count: the reference counts %0d (bench)", env.model.dropped));
    env.read_status("after the journal restores");
    $display("run journal: order errors, gaps before an end record (DR-09), reserved kinds, records after end, masked streams, each stream ending last with a beat right behind (DR-05), empty mask, capture window, 33,000 beats dropped in one restore");
  endtask

  // DRAIN
  task automatic test_drain();
    sre_tb_journal journal;
    int page;
    env.credit_delay(24, 24);

    // DR-01 page record then its end record back to back
    // Every restore here has the same settings, so after the first one each
    // starts by an update alone.
    journal = env.journal();
    journal.page(0, random_page_on(0), 7);
    journal.finish(0);
    env.run(journal, 16'hFFFF, 8'h01, "DR-01 one record and its end on port 0");
    journal = env.journal();
    journal.page(0, random_page_on(3), 7);
    journal.finish(0);
    env.restart(journal, "DR-01 one record and its end on port 3");

    // a queue of one bank still draining at the end record, with an unowed
    // credit at the edge of the first write
    journal = env.journal();
    for (int i = 0; i < 12; i++)
      journal.page(0, page_of(0, 6, i), 7);
    journal.finish(0);
    env.memory[0].probe_surplus = 1'b1;
    env.restart(journal, "DR-01 twelve records to one bank and the end record");
    check(!env.memory[0].probe_surplus, "drain: no write found port 0 with nothing owed (bench)");

    // an older record dropped right before its end record
    journal = env.journal();
    page = random_page_on(2);
    journal.page(0, page, 9);
    journal.page(0, page, 8);
    journal.finish(0);
    env.restart(journal, "DR-01 dropped record and its end");
    env.read_status("after the drain restores");
    $display("run drain: end record right behind the last page record (DR-01), credits back after 24 cycles, unowed credit with a write");
  endtask

  // STORMS
  task automatic test_storm();
    sre_tb_journal journal;
    int unsigned count;

    // One bank of port 0 at a time, with credits at least 8 cycles apart. The
    // queue stays full between writes, so it is full once at every position.
    journal = env.journal();
    for (int bank = 0; bank < 8; bank++)
      for (int row = 0; row < 68; row++)
        journal.page(row % 8, page_of(0, bank, row), env.random.below(65536));
    journal.finish_all(8'hFF);
    env.credit_delay(1, 24);
    env.memory[0].spacing = 8;
    env.run(journal, 16'hFFFF, 8'hFF, "bank storms on port 0 with full queues");
    env.memory[0].spacing = 1;

    // one slice, slow credits
    journal = env.journal();
    for (int i = 0; i < 400; i++)
      journal.page(i % 2, random_page_on(2), 1 + i);
    journal.finish_all(8'h03);
    env.credit_delay(24, 24);
    env.run(journal, 16'hFFFF, 8'h03, "slice storm on port 2 with credits after 24 cycles");

    // two banks in turn on one port
    journal = env.journal();
    for (int i = 0; i < 200; i++)
      journal.page(0, page_of(0, 3 + i % 2, env.random.below(256)), i);
    journal.finish(0);
    env.credit_delay(1, 24);
    env.run(journal, 16'hFFFF, 8'h01, "banks 3 and 4 in turn on port 0");

    // every port, credits back at once
    journal = env.journal();
    journal.traffic(600, 8'hFF, 0, PAGES, 0, 16'hFFFF);
    journal.finish_all(8'hFF);
    env.credit_delay(1, 1);
    env.run(journal, 16'hFFFF, 8'hFF, "uniform traffic with credits after one cycle");

    // Each bank of each port in turn gets more records than its queue holds
    // while the port's credits are held, so the front end must stop at the
    // bank credit. The port is let go once the FIFO stalls behind it. Uniform
    // traffic follows, with each port held in turn until the FIFO stalls, so
    // that the slots of that slice come free out of order.
    journal = env.journal();
    for (int pair = 0; pair < 32; pair++)
      for (int row = 0; row < 44; row++)
        journal.page(row % 8, page_of(pair % 4, pair / 4, row), env.random.below(65536));
    journal.traffic(3200, 8'hFF, 0, PAGES, 0, 16'hFFFF);
    journal.finish_all(8'hFF);
    env.credit_delay(1, 24);
    env.memory[0].hold = 1'b1;
    env.driver.load(journal);
    count = env.board.done_count + 1;
    env.board.start_expected = 1'b1;
    env.ring.update();
    for (int pair = 0; pair < 32; pair++) begin
      env.wait_stall(16, 4000, $sformatf("bank credits of port %0d bank %0d", pair % 4, pair / 4));
      env.memory[(pair + 1) % 4].hold = pair < 31;
      env.memory[pair % 4].hold = 1'b0;
    end
    for (int n = 0; n < 4; n++) begin
      env.memory[n].hold = 1'b1;
      env.wait_stall(32, 4000, $sformatf("credit storm on port %0d", n));
      env.memory[n].hold = 1'b0;
    end
    env.wait_done(count, 40000, "credit storm");
    env.driver.flush();
    env.read_status("after the storms");
    $display("run storm: full bank queues of port 0 at every position, one slice with slow credits, two banks in turn, fast credits, every bank of every port past its queue depth, each port held in turn");
  endtask

  // CORE RESET
  task automatic core_reset_with_probes(int unsigned count, string when);
    int unsigned first_edge;
    sre_tb_journal probe;
    probe = env.journal();
    probe.page(0, 1, 1);
    env.driver.flush();
    env.driver.load(probe);
    env.probe_reset_exit = 1'b1;
    env.core_reset(count, first_edge);
    env.edges(16);
    env.driver.flush();
    env.board.exp_credit_error[0] = 1'b1;
    env.read_status(when);
  endtask

  // Outcomes of an update at the end of a core reset
  localparam int UPDATE_DISCARDED = 0;
  localparam int UPDATE_TAKEN     = 1;
  localparam int UPDATE_EITHER    = 2;
  localparam int EXIT_RESET_EDGES = 6;

  // Repeat the last start by an update alone, timed so that the core first
  // samples the new toggle offset edges after the edge at which a core reset
  // ends. The reset is placed against the update, because an update can only
  // land on a ring_clk edge.
  task automatic update_at_reset_exit(int offset, int outcome, output bit taken);
    sre_tb_journal journal;
    bit [7:0] enable;
    bit [15:0] target;
    int streams[$];
    int unsigned count;
    int unsigned sample_edge;
    int unsigned seen_edge;
    int unsigned exit_edge;
    real ring_period;
    real flip_time;
    int lead;
    string when;

    when = $sformatf("R2-3 toggle first sampled at reset exit %s%0d", offset < 0 ? "-" : "+",
                     offset < 0 ? -offset : offset);
    // Each port gets one record above the default target of 0 and at or
    // below the update's, and one beyond the update's. A slice that kept the
    // default target filters the first, and a front end that kept the default
    // mask takes no beat at all.
    enable = env.board.ring_settings[23:16];
    target = env.board.ring_settings[15:0];
    check(enable != 0 && target != 0 && target != 16'hFFFF,
          $sformatf("%s: settings %h and %h leave no record to tell them from the defaults (bench)", when, target, enable));
    for (int stream = 0; stream < STREAMS; stream++)
      if (enable[stream])
        streams.push_back(stream);
    journal = env.journal();
    for (int n = 0; n < PORTS; n++) begin
      journal.page(streams[n % streams.size()], random_page_on(n), 1 + env.random.below(target));
      journal.page(streams[(n + 1) % streams.size()], random_page_on(n), target + 1 + env.random.below(16'hFFFF - target));
    end
    journal.finish_all(enable);
    env.driver.load(journal);
    count = env.board.done_count + 1;

    // ring_clk period
    env.ring.tick();
    ring_period = $realtime;
    env.ring.tick();
    ring_period = $realtime - ring_period;

    // An update queued now is driven 2 ns after this ring_clk edge and flips
    // the toggle at the next one. A core reset begun now ends
    // EXIT_RESET_EDGES + 3 edges from now.
    flip_time = $realtime + ring_period;
    lead = int'(clk_edge_after(flip_time)) - offset - int'(bus.cycle) - EXIT_RESET_EDGES - 3;
    while (lead < 0) begin
      env.ring.push(1, 0, 0, 0, 0, 0);
      flip_time += ring_period;
      lead = int'(clk_edge_after(flip_time)) - offset - int'(bus.cycle) - EXIT_RESET_EDGES - 3;
    end
    sample_edge = clk_edge_after(flip_time);

    env.board.start_expected = 1'b0;
    fork
      begin
        env.ring.push(1, 0, 0, 1, 0, 0);
        env.ring.finish();
        seen_edge = bus.cycle + 1;
      end
      begin
        env.edges(lead);
        env.core_reset(EXIT_RESET_EDGES, exit_edge);
      end
    join
    check(seen_edge == sample_edge && exit_edge == sample_edge - offset,
          $sformatf("%s: toggle sampled at edge %0d with the reset left at edge %0d, aimed at %0d and %0d (bench)",
                    when, seen_edge, exit_edge, sample_edge, sample_edge - offset));

    // The scoreboard took the update when it was driven, and the reset then
    // cleared it. Where the core may take it, it is entered again.
    env.board.exp_refused = 1'b0;
    if (outcome != UPDATE_DISCARDED) begin
      env.board.start_expected = 1'b1;
      env.board.ring_update(env.board.ring_settings, bus.cycle);
    end

    // The bench allows 32 cycles from the update to frz_req, as after an abort.
    env.edges(32);
    taken = env.board.phase != PHASE_IDLE || env.board.done_count >= count;
    if (outcome == UPDATE_DISCARDED)
      check(!taken, $sformatf("%s: frz_req rose, the update was taken", when));
    if (outcome == UPDATE_TAKEN)
      check(taken, $sformatf("%s: frz_req stayed low, the update was discarded", when));
    if (taken) begin
      $display("%s: taken", when);
      env.wait_done(count, 4000, when);
      for (int n = 0; n < PORTS; n++)
        check(env.board.restore_writes[n] == 1,
              $sformatf("%s: port %0d wrote %0d records, expected 1 under the update's target", when, n,
                        env.board.restore_writes[n]));
    end
    else begin
      $display("%s: discarded", when);
      env.board.start_expected = 1'b0;
      env.board.start_pending = 1'b0;
      env.expect_quiet(200, when);
    end
    env.driver.flush();
  endtask

  // Status captures around a core reset. A capture held high through the
  // reset is taken again when the reset ends, so it shows the status after
  // the reset. A capture at a ring edge inside the reset shows 0 in every
  // status bit.
  task automatic captures_around_reset();
    logic [255:0] image;
    logic [255:0] captured;
    sre_tb_expected_status expected;
    int unsigned first_edge;

    image = settings_image(env.board.ring_settings[15:0], env.board.ring_settings[23:16], 0, 0);
    env.ring.tick();
    for (int k = 0; k < 5; k++)
      env.ring.push(1, 1, 0, 0, 0, 0);
    fork
      env.ring.transfer(image, captured, 0, 0);
      begin
        env.edges(8);
        env.core_reset(6, first_edge);
      end
    join
    expected = env.board.expected_status();
    env.board.check_status(captured, expected, "capture held high through a core reset");

    env.ring.tick();
    fork
      env.ring.transfer(image, captured, 1, 0);
      env.core_reset(40, first_edge);
    join
    env.board.check_reset_capture(captured, "capture at a ring edge inside a core reset");
  endtask

  task automatic test_core_reset();
    sre_tb_journal journal;
    int unsigned owed;
    int unsigned first_edge;
    int exit_offsets[8] = '{-2, -1, 0, 1, 2, 3, 4, 7};
    int exit_outcomes[8] = '{UPDATE_DISCARDED, UPDATE_DISCARDED, UPDATE_DISCARDED, UPDATE_EITHER,
                             UPDATE_EITHER, UPDATE_EITHER, UPDATE_EITHER, UPDATE_TAKEN};
    bit taken;
    bit any_taken;
    sre_tb_expected_status expected;
    logic [255:0] captured;

    // DR-03 core reset in mid-traffic with credits outstanding
    journal = env.journal();
    journal.traffic(4000, 8'hFF, 0, PAGES, 0, 16'hFFFF);
    journal.finish_all(8'hFF);
    env.credit_delay(20, 24);
    env.driver.load(journal);
    env.start(16'h8000, 8'hFF, 1, "status at the start");
    env.wait_accepted(300, 20000, "DR-03 traffic");
    owed = 0;
    foreach (env.memory[n])
      owed += env.memory[n].outstanding;
    check(owed != 0, "DR-03: no credit outstanding when the core reset came (bench)");
    core_reset_with_probes(6, "after a core reset in mid-traffic, credit at the first edge on port 0 and the last reset edge on port 1");

    // DR-03 full restore after it
    journal = env.journal();
    journal.traffic(1500, 8'hFF, 0, PAGES, 0, 16'hFFFF);
    journal.finish_all(8'hFF);
    env.credit_delay(1, 24);
    env.run(journal, 16'hFFFF, 8'hFF, "DR-03 full restore after the core reset");

    // DR-02 core reset after an odd number of updates
    env.core_reset(6, first_edge);
    env.expect_quiet(400, "DR-02 after one update and a core reset");

    // DR-02 core reset after an even number of updates
    journal = env.journal();
    env.run(journal, 0, 8'h00, "empty restore, first update after the reset");
    env.restart(journal, "empty restore, second update after the reset");
    env.core_reset(6, first_edge);
    env.expect_quiet(400, "DR-02 after two updates and a core reset");

    // DR-02 update during reset
    env.ring.shift(settings_image(16'hFFFF, 8'hFF, 1, 0), 256);
    fork
      env.core_reset(300, first_edge);
      begin
        env.edges(60);
        env.board.start_expected = 1'b0;
        env.ring.update();
        env.board.exp_refused = 1'b0;
      end
    join
    env.expect_quiet(400, "DR-02 after an update during the core reset");

    // the next update is taken
    journal = env.journal();
    journal.traffic(600, 8'h0F, 0, PAGES, 0, 16'hFFFF);
    journal.finish_all(8'h0F);
    env.run(journal, 16'h7FFF, 8'h0F, "restore after an update during the core reset");

    // R2-3 updates at the end of a core reset
    // From 1 to 6 edges after the reset ends the bench takes either outcome,
    // but an update must never be discarded when an earlier one was taken,
    // and a taken one must hold in the front end and every slice.
    any_taken = 1'b0;
    foreach (exit_offsets[i]) begin
      update_at_reset_exit(exit_offsets[i], exit_outcomes[i], taken);
      check(taken || !any_taken,
            $sformatf("R2-3: update at reset exit %0d discarded, but an earlier one was taken", exit_offsets[i]));
      any_taken |= taken;

      // status after the discarded updates, shifting the start image back in
      if (exit_offsets[i] == 0) begin
        expected = env.board.expected_status();
        env.ring.transfer(settings_image(env.board.ring_settings[15:0], env.board.ring_settings[23:16], 1, 0),
                          captured, 1, 0);
        env.board.check_status(captured, expected, "R2-3 after the updates discarded at the reset exit");
      end
    end
    env.read_status("after the updates at the reset exit");
    captures_around_reset();
    $display("run core_reset: core reset in mid-traffic with credits owed (DR-03), after odd and even updates and with an update during reset (DR-02), credit and beat at the first edges after reset, updates sampled 2 edges before to 7 edges after the reset ends (R2-3), captures held through and taken inside a core reset");
  endtask

  // RING RESET
  task automatic test_ring_reset();
    sre_tb_journal journal;
    int unsigned count;
    logic [255:0] captured;
    logic [255:0] image;
    sre_tb_expected_status expected;

    // ring reset alone in mid-traffic
    journal = env.journal();
    journal.traffic(2500, 8'hFF, 0, PAGES, 0, 16'hFFFF);
    journal.finish_all(8'hFF);
    env.credit_delay(1, 24);
    env.driver.gap_percent = 50;
    env.driver.load(journal);
    env.start(16'hA000, 8'hFF, 1, "status before the ring reset run");
    env.wait_accepted(200, 20000, "ring reset traffic");
    // The end of this restore is counted from here: at a short core period
    // it can come before the reset and the transfer behind it are through.
    count = env.board.done_count + 1;
    env.ring.reset(5);
    env.ring.transfer('0, image, 0, 0);
    env.ring.check_reset_image(image, "ring reset in mid-traffic");
    env.wait_done(count, 40000, "restore across a ring reset");
    env.driver.flush();
    env.driver.gap_percent = 0;
    env.read_status("after a ring reset in mid-traffic");

    // a shift at the first edge after the ring reset
    env.ring.reset(4);
    journal = env.journal();
    journal.traffic(400, 8'h5A, 0, PAGES, 0, 16'hFFFF);
    journal.finish_all(8'h5A);
    env.driver.load(journal);
    env.board.start_expected = 1'b1;
    count = env.board.done_count + 1;
    env.ring.transfer(settings_image(16'h1234, 8'h5A, 1, 0), image, 0, 1);
    env.ring.check_reset_image(image, "ring reset while idle");
    env.wait_done(count, 20000, "restore set up right after a ring reset");
    env.driver.flush();

    // DR-10 capture and write back after a restore
    expected = env.board.expected_status();
    image = settings_image(env.board.ring_settings[15:0], env.board.ring_settings[23:16], 0, 0);
    env.ring.transfer(image, captured, 1, 0);
    env.board.check_status(captured, expected, "after the restore set up right after a ring reset");
    check(captured[CONTROL_BASE + 24] === 1'b0 && captured[CONTROL_BASE + 25] === 1'b0,
          "DR-10: start or abort read back as 1");
    env.ring.write(captured);
    env.expect_quiet(400, "DR-10 after writing back a captured image");

    // start and abort together with no restore running, sent with the status
    // read: an abort that does nothing, and no refused start
    expected = env.board.expected_status();
    env.ring.transfer(settings_image(env.board.ring_settings[15:0], env.board.ring_settings[23:16], 1, 1),
                      captured, 1, 1);
    env.board.check_status(captured, expected, "DR-10 after writing back a captured image");
    check(!env.board.exp_refused, "abort while idle: start_refused already expected (bench)");
    env.expect_quiet(300, "start and abort while idle");
    env.read_status("after start and abort while idle");
    $display("run ring_reset: ring reset in mid-traffic, a shift at the first edge after a ring reset, capture and write back (DR-10), start and abort while idle");
  endtask

  // ABORT
  task automatic test_abort();
    sre_tb_journal journal;
    sre_tb_expected_status expected;
    logic [255:0] image;
    logic [255:0] next_image;
    logic [255:0] captured;
    bit [31:0] settings;
    int unsigned count;
    int unsigned abort_first;
    int pages[$];

    env.credit_delay(1, 24);
    journal = env.journal();
    journal.traffic(300, 8'hFF, 0, PAGES, 0, 16'hFFFF);
    journal.finish_all(8'hFF);
    env.run(journal, 16'hFFFF, 8'hFF, "restore before the aborts");

    // abort before frz_ack rises
    // Eight shifts after the start update turn its image into an abort image,
    // so the abort lands while frz_ack is still held back.
    env.freeze.rise_delay = 800;
    journal = env.journal();
    journal.traffic(50, 8'hFF, 0, PAGES, 0, 16'hFFFF);
    journal.finish_all(8'hFF);
    env.driver.load(journal);
    image = start_then_abort_image(16'h00FF, 8'hFF);
    count = env.board.done_count + 1;
    env.board.start_expected = 1'b1;
    env.ring.transfer(image, captured, 0, 1);
    env.ring.shift('0, 8);
    env.ring.update();
    check(env.board.abort_before_ack, "abort before frz_ack: the abort did not reach the waiting restore (bench)");
    env.wait_done(count, 4000, "abort before frz_ack");
    env.freeze.rise_delay = 3;
    env.driver.flush();

    // Records in flight at an abort. Beats are taken one an edge with none at
    // abort_first - 2, the one edge where a late synchronizer moves the
    // boundary, so each slice's applied count is exact. The records taken at
    // abort_first - 1 and abort_first reach slices 2 and 3 during the abort.
    journal = env.journal();
    for (int i = 0; i < 40; i++)
      journal.page(0, random_page_on((i + 2) % 4), 2000 + i);
    count = env.board.done_count + 1;
    expected = env.board.expected_status();
    env.board.start_expected = 1'b1;
    env.ring.transfer(start_then_abort_image(16'hFFFF, 8'h01), captured, 1, 1);
    env.board.check_status(captured, expected, "status after an abort before frz_ack");
    // The abort's update is the ninth ring action from this edge, so it loads
    // 9 ring periods of 20 ns later.
    env.ring.tick();
    abort_first = clk_edge_after($realtime + 9 * 20.0);
    env.driver.start_edge = abort_first - 30;
    env.driver.pause_edge = abort_first - 2;
    env.driver.load(journal);
    env.board.abort_exact = 1'b1;
    for (int k = 0; k < 8; k++)
      env.ring.push(1, 0, 1, 0, 0, 0);
    env.ring.push(1, 0, 0, 1, 0, 0);
    env.ring.finish();
    env.wait_done(count, 4000, "abort with records in flight");
    check(env.board.update_first_edge == abort_first,
          $sformatf("abort in flight: update first sampled at edge %0d, aimed at %0d (bench)",
                    env.board.update_first_edge, abort_first));
    check(env.driver.accept_edges.size() >= 30 && env.driver.accept_edges[0] == abort_first - 30
          && env.driver.accept_edges[27] == abort_first - 3 && env.driver.accept_edges[28] == abort_first - 1
          && env.driver.accept_edges[29] == abort_first,
          "abort in flight: beats not taken one an edge around the abort (bench)");
    env.driver.flush();
    env.driver.start_edge = 0;
    env.driver.pause_edge = 0;

    // abort command mid-restore, with a start refused on the way
    journal = env.journal();
    journal.traffic(4500, 8'hFF, 0, PAGES, 0, 16'hFFFF);
    journal.finish_all(8'hFF);
    env.driver.gap_percent = 70;
    env.driver.load(journal);
    count = env.board.done_count + 1;
    env.start(16'hFFFF, 8'hFF, 1, "status after an abort with records in flight");
    env.wait_accepted(150, 20000, "abort command traffic");
    settings = env.board.ring_settings;
    env.ring.transfer(settings_image(16'h0100, 8'h0F, 1, 0), captured, 1, 1);
    env.board.check_running_status(captured, settings, "capture in mid-restore");
    env.abort(1);
    env.wait_done(count, 6000, "abort command");
    env.driver.flush();
    env.driver.gap_percent = 0;

    // DR-13 frz_ack dropped mid-restore
    journal = env.journal();
    journal.traffic(3000, 8'hFF, 0, PAGES, 0, 16'hFFFF);
    journal.finish_all(8'hFF);
    env.driver.load(journal);
    count = env.board.done_count + 1;
    env.start(16'hFFFF, 8'hFF, 1, "status after an abort command with a refused start");
    env.wait_accepted(400, 20000, "DR-13 traffic");
    env.freeze.drop_request = 1'b1;
    env.wait_done(count, 4000, "DR-13 frz_ack dropped");
    env.driver.flush();

    // abort with slice 2 queues full, then a start at once
    env.memory[2].hold = 1'b1;
    journal = env.journal();
    for (int i = 0; i < 600; i++) begin
      pages.push_back(random_page_on(2));
      journal.page(0, pages[i], 1000 + i);
    end
    journal.finish(0);
    env.driver.load(journal);
    count = env.board.done_count + 1;
    env.start(16'hFFFF, 8'h01, 1, "status after DR-13");
    env.wait_stall(64, 20000, "slice 2 queues filling");
    // The abort image is the next start image moved up one place, so one
    // shift after the abort leaves the start ready for an update.
    next_image = settings_image(16'hFFFF, 8'h03, 1, 0);
    env.ring.transfer(next_image << 1, captured, 0, 1);
    env.memory[2].hold = 1'b0;
    env.ring.shift({255'b0, next_image[255]}, 1);
    while (env.board.done_count < count)
      @(posedge bus.ring_clk);
    env.driver.flush();
    journal = env.journal();
    for (int i = 0; i < 300; i++)
      journal.page(i % 2, pages[env.random.below(pages.size())], i);
    journal.finish_all(8'h03);
    env.driver.load(journal);
    count = env.board.done_count + 1;
    env.board.start_expected = 1'b1;
    env.ring.update();
    env.wait_done(count, 20000, "restore started at once after an abort with full queues");
    env.driver.flush();
    env.read_status("after the restore that followed the abort with full queues");
    $display("run abort: abort before frz_ack, records in flight at an abort, abort command with a start refused while running, frz_ack dropped (DR-13), abort with full queues and a start at once");
  endtask

  // CREDIT HOLD
  // Beats taken while one port's credits are held and every record goes to
  // its slice: 8 writes, 128 staging slots and 62 FIFO entries. jin_ready falls
  // once fewer than 4 of the 64 entries are free and, being a register, lets one
  // more beat in.
  localparam int STALL_BEATS = CREDITS + 128 + 64 - 4 + 2;

  task automatic test_credit_hold();
    sre_tb_journal journal;
    int unsigned count;
    int unsigned accepted;
    int unsigned first_edge;
    sre_tb_expected_status expected;
    logic [255:0] captured;

    // DR-04 credit line held low, then abort
    // The journal opens with records for port 1 alone, spread evenly over its
    // banks, so the staging slots of slice 1 run out before any bank queue
    // fills and the front end then stalls at a known count.
    env.credit_delay(1, 24);
    env.memory[1].hold = 1'b1;
    journal = env.journal();
    for (int i = 0; i < 2 * STALL_BEATS; i++)
      journal.page(i % 8, page_of(1, i % 8, i / 8), env.random.below(65536));
    journal.traffic(2600, 8'hFF, 0, PAGES, 0, 16'hFFFF);
    journal.finish_all(8'hFF);
    env.driver.load(journal);
    count = env.board.done_count + 1;
    accepted = env.driver.accepted;
    env.start(16'hFFFF, 8'hFF, 1, "status before DR-04");
    env.wait_stall(200, 30000, "DR-04 port 1 credits held");
    check(env.driver.accepted - accepted == STALL_BEATS,
          $sformatf("DR-04: %0d beats taken before jin_ready stayed low, expected %0d",
                    env.driver.accepted - accepted, STALL_BEATS));
    env.abort();
    env.wait_done(count, 4000, "DR-04 abort with a credit owed");
    check(env.board.done_edge >= env.ring.last_update_edge + 256,
          $sformatf("DR-04: frz_done rose %0d cycles after the abort, before the 256-cycle credit wait",
                    env.board.done_edge - env.ring.last_update_edge));
    env.driver.flush();

    // a start while the credit is owed is refused
    expected = env.board.expected_status();
    env.ring.transfer(settings_image(16'hFFFF, 8'hFF, 1, 0), captured, 1, 1);
    env.board.check_status(captured, expected, "DR-04 after the abort");
    env.expect_quiet(600, "DR-04 start with credits owed");
    env.read_status("DR-04 after the refused start");

    // a core reset brings the credits back
    env.core_reset(6, first_edge);
    env.memory[1].hold = 1'b0;
    journal = env.journal();
    journal.traffic(1200, 8'hFF, 0, PAGES, 0, 16'hFFFF);
    journal.finish_all(8'hFF);
    env.run(journal, 16'hFFFF, 8'hFF, "DR-04 restore after the core reset");
    env.read_status("after the credit hold run");
    $display("run credit_hold: credit line held low then abort (DR-04), start refused with credits owed, core reset, full restore");
  endtask

  // RANDOM
  // Hold one port's credit line low now and then.
  bit holds_stop;
  bit holds_running;

  task automatic hold_credits();
    int port;
    while (!holds_stop) begin
      env.edges(env.random.range(50, 400));
      if (holds_stop)
        break;
      port = env.random.below(4);
      env.memory[port].hold = 1'b1;
      env.edges(env.random.range(20, 500));
      env.memory[port].hold = 1'b0;
    end
    holds_running = 1'b0;
  endtask

  task automatic test_random();
    sre_tb_journal journal;
    int high;
    bit [7:0] enable;
    bit [15:0] target;
    int sizes[3] = '{16, 256, PAGES};
    for (int r = 0; r < 3; r++) begin
      enable = env.random.chance(90) ? env.random.range(1, 255) : 8'h00;
      target = env.random.chance(30) ? 16'hFFFF : env.random.below(65536);
      env.credit_delay(env.random.range(1, 12), env.random.range(12, 24));
      env.freeze.rise_delay = env.random.range(1, 12);
      env.freeze.fall_delay = env.random.range(1, 12);
      env.driver.gap_percent = env.random.below(40);
      high = target + 1 + target / 8 > 16'hFFFF ? 16'hFFFF : target + 1 + target / 8;
      journal = faulty_journal(env.random.range(400, 1200), enable, env.random.below(PAGES),
                               sizes[env.random.below(3)], 0, high, env.random.below(6));
      holds_stop = 1'b0;
      holds_running = 1'b1;
      fork
        hold_credits();
      join_none
      env.run(journal, target, enable, $sformatf("random restore %0d", r));
      holds_stop = 1'b1;
      while (holds_running)
        env.edges(1);
    end
    env.driver.gap_percent = 0;
    env.read_status("after the random restores");
    $display("run random: three restores with random masks, targets, page sets, delays, credit holds and journal faults (seed %0d)", seed);
  endtask

  // MAIN
  initial begin
    int unsigned first_edge;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    case (test)
      "workload":  watchdog_us = 80.0;
      "journal":   watchdog_us = 150.0;
      "abort":     watchdog_us = 120.0;
      default:     watchdog_us = 100.0;
    endcase
    env = new(bus, seed * 7919 + test.len());
    env.reset_edges = 8;

    // resets, then find where ring_so shows the ring
    env.ring.reset(5);
    env.ring.calibrate(env.random);
    env.edges(8);

    case (test)
      "workload":    test_workload();
      "latency":     test_latency();
      "merge":       test_merge();
      "journal":     test_journal();
      "drain":       test_drain();
      "storm":       test_storm();
      "core_reset":  test_core_reset();
      "ring_reset":  test_ring_reset();
      "abort":       test_abort();
      "credit_hold": test_credit_hold();
      "random":      test_random();
      default:       fail($sformatf("unknown test %s", test));
    endcase
    env.edges(20);
    finish_run();
  end

endmodule
