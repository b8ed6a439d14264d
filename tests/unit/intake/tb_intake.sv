// ============================================================================
// tb_intake.sv : unit testbench of the intake FIFOs
// ============================================================================

`timescale 1ns/1ps

module tb_intake;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk = 1'b0;
  logic fe_clk = 1'b0;
  int   phase_ps;

  always #4.1665 clk = ~clk;

  initial begin
    if (!$value$plusargs("phase_ps=%d", phase_ps)) phase_ps = 0;
    #(phase_ps * 1ps);
    forever #10 fe_clk = ~fe_clk;
  end

  logic       rst_n = 1'b0;
  logic       dp_rst_n = 1'b0;
  logic       fe_reset = 1'b0;
  logic       fe_reset_any_n;
  logic [1:0] fe_release_reg;
  logic       fe_rst_n;

  // same release as the clock unit: asserted at once, released on fe_clk
  assign fe_reset_any_n = rst_n & ~fe_reset;

  always_ff @(posedge fe_clk or negedge fe_reset_any_n) begin
    if (!fe_reset_any_n) fe_release_reg <= 2'b00;
    else fe_release_reg <= {fe_release_reg[0], 1'b1};
  end

  assign fe_rst_n = fe_release_reg[1];

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        fe_sync = 1'b0;
  logic [1:0]  fe_valid = 2'b00;
  logic [8:0]  fe_mt0 = '0;
  logic [8:0]  fe_mt1 = '0;
  logic        run = 1'b0;
  logic        clear_active = 1'b0;
  logic [8:0]  offset0 = 9'd37;
  logic [8:0]  offset1 = 9'd500;
  logic        fe_busy;
  logic [1:0]  ent_valid, ent_sync, ent_photon;
  logic [8:0]  ent_mt0, ent_mt1;
  logic [1:0]  ent_ready = 2'b00;
  logic        fe_flush;
  logic [15:0] lost0, lost1, lost_bins, dropped;
  logic        photon_lost_evt, bin_lost_evt;

  flcs_intake dut (
    .fe_clk, .fe_rst_n, .fe_sync, .fe_valid, .fe_mt0, .fe_mt1,
    .clk, .rst_n, .dp_rst_n, .scan_en(1'b0),
    .fe_reset, .run, .clear_active, .offset0, .offset1,
    .fe_busy, .ent_valid, .ent_sync, .ent_photon, .ent_mt0, .ent_mt1, .ent_ready,
    .fe_flush, .lost0, .lost1, .lost_bins, .dropped, .photon_lost_evt, .bin_lost_evt
  );

  int errors = 0;

  task automatic fail(input string text);
    $display("BENCH FAIL %0t %s", $time, text);
    errors++;
  endtask

  // ==========================================================================
  // Record source
  // ==========================================================================

  localparam int MAX_RECORDS = 200000;

  // Each record carries its own number in the microtimes, so every entry
  // read from a FIFO names the record that wrote it.
  logic [1:0] record_valid [MAX_RECORDS];
  logic       record_sync [MAX_RECORDS];
  logic [1:0] record_admitted [MAX_RECORDS];
  int         record_count = 0;

  bit  sending = 1'b0;
  bit  all_photons = 1'b0;
  int  photon_permille [2] = '{400, 400};
  int  strobe_period = 27;
  int  strobe_phase = 0;
  int  fe_cycle = 0;

  // admission model, exact while the core is stopped
  bit  model_on = 1'b0;
  int  model_used [2];
  int  model_lost [3];
  int  model_photon_events = 0;
  int  model_bin_events = 0;

  function automatic logic [8:0] tag(input int record, input int detector);
    return 9'((record + 100 * detector) % 512);
  endfunction

  always @(posedge fe_clk) begin
    fe_cycle++;
    #3;
    fe_sync  = 1'b0;
    fe_valid = 2'b00;
    if (sending) begin
      logic       strobe;
      logic [1:0] valid;
      strobe = (strobe_period > 0) && ((fe_cycle + strobe_phase) % strobe_period == 0);
      for (int detector = 0; detector < 2; detector++) begin
        valid[detector] = all_photons || ($urandom_range(999) < photon_permille[detector]);
      end
      if (strobe || valid != 2'b00) begin
        record_sync[record_count]     = strobe;
        record_valid[record_count]    = valid;
        record_admitted[record_count] = 2'b11;
        if (model_on) model_admit(record_count);
        fe_sync  = strobe;
        fe_valid = valid;
        fe_mt0   = tag(record_count, 0);
        fe_mt1   = tag(record_count, 1);
        record_count++;
      end
    end
  end

  task automatic model_admit(input int record);
    logic [1:0] write;
    bit         lost_photon = 1'b0;
    if (record_sync[record]) begin
      write = (model_used[0] < 256 && model_used[1] < 256) ? 2'b11 : 2'b00;
      if (write == 2'b00) begin
        model_lost[2]++;
        model_bin_events++;
      end
    end else begin
      for (int detector = 0; detector < 2; detector++) begin
        write[detector] = record_valid[record][detector] && model_used[detector] < 255;
      end
    end
    for (int detector = 0; detector < 2; detector++) begin
      if (write[detector]) model_used[detector]++;
      if (record_valid[record][detector] && !write[detector]) begin
        model_lost[detector]++;
        lost_photon = 1'b1;
      end
    end
    if (lost_photon) model_photon_events++;
    record_admitted[record] = write;
  endtask

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  int  last_record [2] = '{-1, -1};
  int  delivered [2] = '{0, 0};
  bit  resync [2] = '{1'b0, 1'b0};
  int  first_after_resync [2];
  int  skip_allowed_below = 0;
  int  skipped [2] = '{0, 0};
  int  syncs [2][$];
  int  flush_count = 0;
  int  photon_evt_count = 0;
  int  bin_evt_count = 0;

  function automatic bit writes(input int record, input int detector);
    return record_sync[record] || record_valid[record][detector];
  endfunction

  always @(posedge clk) begin
    if (fe_flush) flush_count++;
    if (photon_lost_evt) photon_evt_count++;
    if (bin_lost_evt) bin_evt_count++;
    for (int detector = 0; detector < 2; detector++) begin
      if (ent_valid[detector] && ent_ready[detector]) begin
        logic [8:0] mt;
        int         record;
        mt = (detector == 0) ? ent_mt0 - offset0 : ent_mt1 - offset1;
        record = last_record[detector] + 1 + ((int'(mt) - tag(last_record[detector] + 1, detector) + 512) % 512);
        if (record >= record_count) begin
          fail($sformatf("FIFO %0d delivered record %0d after %0d, only %0d sent", detector, record,
                         last_record[detector], record_count));
        end else begin
          if (ent_sync[detector] !== record_sync[record] || ent_photon[detector] !== record_valid[record][detector]) begin
            fail($sformatf("FIFO %0d record %0d flags %b%b", detector, record, ent_sync[detector], ent_photon[detector]));
          end
          if (resync[detector]) begin
            resync[detector] = 1'b0;
            first_after_resync[detector] = record;
          end else begin
            for (int skip = last_record[detector] + 1; skip < record; skip++) begin
              if (writes(skip, detector) && record_admitted[skip][detector]) begin
                if (skip < skip_allowed_below) skipped[detector]++;
                else fail($sformatf("FIFO %0d lost record %0d", detector, skip));
              end
            end
          end
          if (ent_sync[detector]) syncs[detector].push_back(record);
          last_record[detector] = record;
          delivered[detector]++;
        end
      end
    end
  end

  // reads must stop at once when any reset starts
  always @(posedge clk) begin
    if ((fe_reset || !rst_n || !dp_rst_n) && ent_valid != 2'b00) fail("entry presented during a reset");
  end

  // ==========================================================================
  // Sequences
  // ==========================================================================

  bit random_ready = 1'b0;

  always @(negedge clk) begin
    if (random_ready) ent_ready = 2'($urandom_range(3));
  end

  // controls change on the falling edge, away from the sampling edge
  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic drain(input int limit);
    int idle = 0;
    for (int cycle = 0; cycle < limit && idle < 40; cycle++) begin
      @(posedge clk);
      idle = (ent_valid == 2'b00) ? idle + 1 : 0;
    end
  endtask

  task automatic expect_drained(input string what);
    for (int detector = 0; detector < 2; detector++) begin
      for (int record = last_record[detector] + 1; record < record_count; record++) begin
        if (writes(record, detector) && record_admitted[record][detector]) begin
          fail($sformatf("%s: FIFO %0d never delivered record %0d", what, detector, record));
          break;
        end
      end
    end
  endtask

  // both FIFOs restart from one record: nothing between the two first
  // entries after a reset was meant for the FIFO that started later
  task automatic expect_same_start(input string what, input int reset_record);
    int early;
    int late;
    int late_detector;
    early = (first_after_resync[0] < first_after_resync[1]) ? first_after_resync[0] : first_after_resync[1];
    late  = (first_after_resync[0] < first_after_resync[1]) ? first_after_resync[1] : first_after_resync[0];
    late_detector = (first_after_resync[0] < first_after_resync[1]) ? 1 : 0;
    if (early < reset_record) fail($sformatf("%s: stale record %0d after reset", what, early));
    for (int record = early; record < late; record++) begin
      if (writes(record, late_detector)) begin
        fail($sformatf("%s: FIFOs restart at records %0d and %0d", what, first_after_resync[0], first_after_resync[1]));
        break;
      end
    end
  endtask

  task automatic expect_paired(input string what);
    if (syncs[0] != syncs[1]) begin
      fail($sformatf("%s: strobes differ, %0d and %0d", what, syncs[0].size(), syncs[1].size()));
    end
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    dp_rst_n = 1'b0;
    #100;
    @(negedge clk);
    rst_n = 1'b1;
    dp_rst_n = 1'b1;
    wait (fe_busy == 1'b0);
    core_cycles(2);
    if (flush_count != 1) fail($sformatf("%0d flushes after rst_n", flush_count));
    repeat (4) @(posedge fe_clk);
  endtask

  // order and no loss at the port's full rate, core stopped for 520 cycles
  task automatic test_order(input int permille);
    photon_permille = '{permille, permille};
    strobe_period = 27;
    run = 1'b1;
    random_ready = 1'b1;
    sending = 1'b1;
    core_cycles(3000);
    run = 1'b0;
    core_cycles(520);
    run = 1'b1;
    core_cycles(3000);
    random_ready = 1'b0;
    ent_ready = 2'b11;
    run = 1'b0;
    core_cycles(520);
    run = 1'b1;
    core_cycles(2000);
    sending = 1'b0;
    drain(2000);
    expect_drained("order");
    expect_paired("order");
    if (lost0 != 0 || lost1 != 0 || lost_bins != 0) fail("losses without overflow");
    if (delivered[0] < 1000 || delivered[1] < 1000) fail("too few entries delivered");
    $display("order: %0d records, %0d and %0d entries", record_count, delivered[0], delivered[1]);
  endtask

  // overflow with the core stopped
  task automatic test_overflow(input int permille0, input int permille1, input int stop_us);
    run = 1'b1;
    ent_ready = 2'b11;
    core_cycles(20);
    run = 1'b0;
    core_cycles(20);
    model_used = '{0, 0};
    model_lost = '{0, 0, 0};
    model_on = 1'b1;
    photon_permille = '{permille0, permille1};
    strobe_period = 27;
    sending = 1'b1;
    #(stop_us * 1us);
    sending = 1'b0;
    model_on = 1'b0;
    core_cycles(20);
    if (lost0 != 16'(model_lost[0]) || lost1 != 16'(model_lost[1]) || lost_bins != 16'(model_lost[2])) begin
      fail($sformatf("lost %0d %0d %0d, expected %0d %0d %0d", lost0, lost1, lost_bins,
                     model_lost[0], model_lost[1], model_lost[2]));
    end
    if (photon_evt_count != model_photon_events || bin_evt_count != model_bin_events) begin
      fail($sformatf("events %0d %0d, expected %0d %0d", photon_evt_count, bin_evt_count,
                     model_photon_events, model_bin_events));
    end
    if (model_lost[0] + model_lost[1] == 0 || model_lost[2] == 0) fail("overflow test lost no photon or strobe");
    run = 1'b1;
    drain(2000);
    expect_drained("overflow");
    expect_paired("overflow");
    $display("overflow %0d %0d: lost %0d %0d %0d, %0d strobes", permille0, permille1, lost0, lost1, lost_bins, syncs[0].size());

    // the write-side reset clears the counters without events
    photon_evt_count = 0;
    bin_evt_count = 0;
    pulse_fe_reset(8);
    core_cycles(20);
    if (lost0 != 0 || lost1 != 0 || lost_bins != 0) fail("loss counters not cleared by fe_reset");
    if (photon_evt_count != 0 || bin_evt_count != 0) fail("loss event at fe_reset");
  endtask

  task automatic pulse_fe_reset(input int fe_cycles);
    int flushes;
    flushes = flush_count;
    @(posedge clk);
    #0.5;
    fe_reset = 1'b1;
    resync = '{1'b1, 1'b1};
    repeat (fe_cycles) @(posedge fe_clk);
    @(posedge clk);
    #0.5;
    fe_reset = 1'b0;
    wait (fe_busy == 1'b0);
    core_cycles(2);
    if (flush_count != flushes + 1) fail("no single fe_flush after fe_reset");
  endtask

  // resets asserted in every core cycle of a pointer crossing
  task automatic test_resets();
    all_photons = 1'b1;
    strobe_period = 5;
    run = 1'b1;
    ent_ready = 2'b11;
    sending = 1'b1;
    core_cycles(200);
    for (int trial = 0; trial < 36; trial++) begin
      int start_record;
      int kind;
      kind = trial % 3;
      @(posedge fe_clk);
      repeat (trial / 3) @(posedge clk);
      start_record = record_count;
      if (kind == 0) begin
        pulse_fe_reset(8);
      end else if (kind == 1) begin
        #(1.3 * (trial / 3));
        rst_n = 1'b0;
        dp_rst_n = 1'b0;
        resync = '{1'b1, 1'b1};
        #100;
        rst_n = 1'b1;
        dp_rst_n = 1'b1;
        wait (fe_busy == 1'b0);
      end else begin
        // the data-path reset leaves the FIFOs alone
        @(negedge clk);
        dp_rst_n = 1'b0;
        core_cycles(16);
        dp_rst_n = 1'b1;
      end
      core_cycles(300);
      if (kind != 2) begin
        expect_same_start($sformatf("trial %0d", trial), start_record);
        syncs[0].delete();
        syncs[1].delete();
      end
    end
    sending = 1'b0;
    drain(2000);
    expect_drained("resets");
    if (lost0 != 0 || lost1 != 0 || lost_bins != 0) fail("losses in the reset test");
  endtask

  // fe_reset while FIFO 1 still holds strobes that FIFO 0 has delivered
  task automatic test_flush();
    int count0, count1, reset_record;
    all_photons = 1'b0;
    photon_permille = '{0, 1000};
    strobe_period = 4;
    run = 1'b1;
    ent_ready = 2'b11;
    sending = 1'b1;
    core_cycles(100);
    // detector 1 reads one entry in three, as after a table switch
    for (int cycle = 0; cycle < 400; cycle++) begin
      @(negedge clk);
      ent_ready[1] = (cycle % 3 == 0);
    end
    ent_ready = 2'b11;
    count0 = syncs[0].size();
    count1 = syncs[1].size();
    if (count0 - count1 < 3) fail($sformatf("flush case not set up, strobes %0d and %0d", count0, count1));
    reset_record = record_count;
    pulse_fe_reset(8);
    syncs[0].delete();
    syncs[1].delete();
    core_cycles(600);
    sending = 1'b0;
    drain(2000);
    expect_drained("flush");
    expect_paired("flush");
    expect_same_start("flush", reset_record);
    if (syncs[0].size() < 10) fail("too few strobes after the flush");
    $display("flush: strobes %0d and %0d before, %0d paired after", count0, count1, syncs[0].size());
  endtask

  // losses after a full FIFO resumes end within three fe_clk cycles
  bit resume_started = 1'b0;
  int resume_fe_edges = 0;
  int resume_losses = 0;
  int resume_last_loss = 0;

  always @(posedge clk) begin
    if (run && ent_valid != 2'b00 && ent_ready != 2'b00) resume_started <= 1'b1;
  end

  always @(posedge fe_clk) begin
    if (resume_started) resume_fe_edges++;
  end

  // sampled mid-cycle, for the admission at the next edge
  always @(negedge fe_clk) begin
    if (resume_started && dut.fe_writing && (dut.photon_lost != 2'b00 || dut.strobe_lost)) begin
      resume_losses++;
      resume_last_loss = resume_fe_edges + 1;
    end
  end

  task automatic test_resume();
    run = 1'b1;
    ent_ready = 2'b11;
    core_cycles(20);
    run = 1'b0;
    core_cycles(20);
    all_photons = 1'b1;
    strobe_period = 27;
    sending = 1'b1;
    #15us;
    if (lost0 == 0 || lost1 == 0) fail("resume case not set up, no photon lost");
    @(negedge clk);
    skip_allowed_below = record_count + 6;
    run = 1'b1;
    core_cycles(2000);
    sending = 1'b0;
    drain(2000);
    expect_drained("resume");
    expect_paired("resume");
    if (resume_losses < 2) fail($sformatf("%0d losses after the resume, the FIFO was not full", resume_losses));
    if (resume_last_loss > 3) fail($sformatf("loss at fe_clk edge %0d after the resume", resume_last_loss));
    $display("resume: %0d losses, the last at fe_clk edge %0d", resume_losses, resume_last_loss);
  endtask

  // entries wait through a data-path reset, then are dropped by the clear
  task automatic test_clear();
    all_photons = 1'b0;
    photon_permille = '{500, 300};
    strobe_period = 9;
    run = 1'b1;
    ent_ready = 2'b11;
    sending = 1'b1;
    core_cycles(300);
    @(negedge clk);
    dp_rst_n = 1'b0;
    core_cycles(100);
    dp_rst_n = 1'b1;
    @(negedge clk);
    clear_active = 1'b1;
    core_cycles(512);
    @(negedge clk);
    clear_active = 1'b0;
    skip_allowed_below = record_count;
    syncs[0].delete();
    syncs[1].delete();
    core_cycles(2000);
    sending = 1'b0;
    drain(2000);
    expect_drained("clear");
    expect_paired("clear");
    if (dropped != 16'(skipped[0] + skipped[1])) fail($sformatf("dropped %0d, expected %0d", dropped, skipped[0] + skipped[1]));
    if (dropped < 100) fail("too few entries dropped");
    @(negedge clk);
    dp_rst_n = 1'b0;
    @(negedge clk);
    dp_rst_n = 1'b1;
    if (dropped != 0) fail("dropped not cleared by dp_rst_n");
    $display("clear: %0d dropped, %0d strobes paired after", skipped[0] + skipped[1], syncs[0].size());
  endtask

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) test = "order";
    start_up();
    case (test)
      "order":      test_order(1000);
      "order20":    test_order(400);
      "overflow20": test_overflow(400, 200, 15);
      "overflow5":  test_overflow(50, 100, 80);
      "resets":     test_resets();
      "flush":      test_flush();
      "clear":      test_clear();
      "resume":     test_resume();
      default:      fail({"unknown test ", test});
    endcase
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
