// ============================================================================
// tb_photon.sv : unit testbench of the photon path
// ============================================================================

`timescale 1ns/1ps

module tb_photon;

  logic clk = 1'b0;
  logic dp_rst_n = 1'b0;

  always #4.1665 clk = ~clk;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        ent_valid = 1'b0;
  logic        ent_sync = 1'b0;
  logic        ent_photon = 1'b0;
  logic [8:0]  ent_mt = '0;
  logic        ent_ready;
  logic        fe_flush = 1'b0;
  logic        clear_active = 1'b0;
  logic [8:0]  clear_addr = '0;
  logic        hclr_start = 1'b0;
  logic        hclr_busy, busy, mem_active;
  logic        push_valid;
  logic [15:0] push_s1, push_s2;
  logic        queue_stall = 1'b0;
  logic        hold_en = 1'b0;
  logic [15:0] hold_bin = '0;
  logic [15:0] bin_index;
  logic        held;
  logic        eng_req = 1'b0;
  logic [8:0]  eng_addr = '0;
  logic        eng_gnt, eng_rvalid;
  logic [31:0] eng_rdata;
  logic        cpy_req = 1'b0;
  logic [8:0]  cpy_addr = '0;
  logic [31:0] cpy_wdata = '0;
  logic        cpy_gnt;
  logic        host_req = 1'b0;
  logic        host_we = 1'b0;
  logic [11:0] host_addr = '0;
  logic [31:0] host_wdata = '0;
  logic        host_gnt, host_rvalid;
  logic [31:0] host_rdata;
  logic        bist_en_hist = 1'b0;
  logic        bist_en_wgt = 1'b0;
  logic        bist_men = 1'b0;
  logic        bist_wen = 1'b0;
  logic [8:0]  bist_addr = '0;
  logic [63:0] bist_wdata = '0;
  logic [31:0] bist_rdata_hist, bist_rdata_wgt;

  flcs_photon #(.DETECTOR(0)) dut (
    .clk, .dp_rst_n, .scan_en(1'b0),
    .ent_valid, .ent_sync, .ent_photon, .ent_mt, .ent_ready,
    .fe_flush, .clear_active, .clear_addr, .hclr_start, .hclr_busy, .busy, .mem_active,
    .push_valid, .push_s1, .push_s2, .queue_stall, .hold_en, .hold_bin, .bin_index, .held,
    .eng_req, .eng_addr, .eng_gnt, .eng_rvalid, .eng_rdata,
    .cpy_req, .cpy_addr, .cpy_wdata, .cpy_gnt,
    .host_req, .host_we, .host_addr, .host_wdata, .host_gnt, .host_rvalid, .host_rdata,
    .bist_en_hist, .bist_en_wgt, .bist_men, .bist_wen, .bist_addr, .bist_wdata,
    .bist_rdata_hist, .bist_rdata_wgt
  );

  int errors = 0;
  int cycle = 0;

  task automatic fail(input string text);
    $display("BENCH FAIL %0t %s", $time, text);
    errors++;
  endtask

  // cycle numbers change on the falling edge, so every check on the rising
  // edge sees the number of the cycle that ends there
  always @(negedge clk) cycle++;

  int last_sweep_cycle = 0;

  always @(posedge clk) begin
    if (hclr_busy) last_sweep_cycle = cycle;
  end

  // ==========================================================================
  // Reference model
  // ==========================================================================

  logic [31:0] hist_model [512];
  logic [31:0] wgt_model [512];
  logic [15:0] sum_model [2];
  logic [15:0] push_expected [$];
  int          strobe_cycle [$];
  int          photon_mt [$];
  int          photon_cycle [$];
  int          pushes = 0;
  bit          counting = 1'b1;

  function automatic logic [15:0] add_saturated(input logic [15:0] sum, input logic [15:0] weight);
    int total;
    total = int'($signed(sum)) + int'($signed(weight));
    if (total > 32767) return 16'h7FFF;
    if (total < -32768) return 16'h8000;
    return 16'(total);
  endfunction

  task automatic model_accept(input logic sync, input logic photon, input logic [8:0] mt);
    if (photon) begin
      if (counting && hist_model[mt] != 32'hFFFF_FFFF) hist_model[mt]++;
      photon_mt.push_back(mt);
      photon_cycle.push_back(cycle);
      sum_model[0] = add_saturated(sum_model[0], wgt_model[mt][15:0]);
      sum_model[1] = add_saturated(sum_model[1], wgt_model[mt][31:16]);
    end
    if (sync) begin
      push_expected.push_back(sum_model[0]);
      push_expected.push_back(sum_model[1]);
      strobe_cycle.push_back(cycle);
      sum_model = '{16'h0, 16'h0};
    end
  endtask

  // ==========================================================================
  // Entry source
  // ==========================================================================

  typedef struct {
    logic sync;
    logic photon;
    logic [8:0] mt;
    int gap;
  } entry_t;

  entry_t source [$];
  int     source_wait = 0;

  always @(posedge clk) begin
    if (ent_valid && ent_ready) begin
      model_accept(ent_sync, ent_photon, ent_mt);
      void'(source.pop_front());
      if (source.size() > 0) source_wait = source[0].gap;
    end else if (!ent_valid && source_wait > 0) begin
      source_wait--;
    end
  end

  always @(negedge clk) begin
    ent_valid = (source.size() > 0) && (source_wait == 0);
    if (ent_valid) begin
      ent_sync   = source[0].sync;
      ent_photon = source[0].photon;
      ent_mt     = source[0].mt;
    end else begin
      ent_sync   = 1'bx;
      ent_photon = 1'bx;
      ent_mt     = 'x;
    end
  end

  task automatic queue_entry(input logic sync, input logic photon, input int mt, input int gap);
    entry_t entry;
    entry.sync = sync;
    entry.photon = photon;
    entry.mt = 9'(mt);
    entry.gap = gap;
    if (source.size() == 0) source_wait = gap;
    source.push_back(entry);
  endtask

  task automatic wait_source_empty();
    while (source.size() > 0) @(negedge clk);
    repeat (8) @(negedge clk);
  endtask

  // ==========================================================================
  // Push and latency checks
  // ==========================================================================

  always @(posedge clk) begin
    if (dp_rst_n && push_valid) begin
      if (push_expected.size() < 2 || strobe_cycle.size() == 0) begin
        fail("push without a strobe");
      end else begin
        logic [15:0] s1, s2;
        int          latency;
        s1 = push_expected.pop_front();
        s2 = push_expected.pop_front();
        latency = cycle - strobe_cycle.pop_front();
        if (push_s1 !== s1 || push_s2 !== s2) begin
          fail($sformatf("push %0d: sums %h %h, expected %h %h", pushes, push_s1, push_s2, s1, s2));
        end
        if (latency > 6) fail($sformatf("push %0d: %0d cycles after its strobe", pushes, latency));
      end
      pushes++;
    end
  end

  // ==========================================================================
  // Memory shadows from the wrapper pins, for reads that meet a write
  // ==========================================================================

  logic [31:0] hist_shadow [512];
  logic [31:0] wgt_shadow [512];
  logic [31:0] host_expected [$];
  logic [31:0] eng_expected [$];
  int          host_grant_cycle [$];
  int          eng_grant_cycle [$];
  int          read_meets_write = 0;

  always @(posedge clk) begin
    if (dut.u_hist.b_men) begin
      hist_shadow[dut.u_hist.b_addr] = dut.u_hist.b_wdata;
      if (dut.port_a_read && dut.u_hist.b_addr == dut.port_a_addr) read_meets_write++;
    end
    if (dut.u_wgt.men && dut.u_wgt.wen) wgt_shadow[dut.u_wgt.addr] = dut.u_wgt.wdata;
    if (host_gnt && !host_we) begin
      host_expected.push_back(host_addr[9] ? wgt_shadow[host_addr[8:0]] : hist_shadow[host_addr[8:0]]);
      host_grant_cycle.push_back(cycle);
    end
    if (eng_gnt) begin
      eng_expected.push_back(hist_shadow[eng_addr]);
      eng_grant_cycle.push_back(cycle);
    end
    if (dp_rst_n && host_rvalid) begin
      if (host_expected.size() == 0) fail("host_rvalid without a read");
      else begin
        logic [31:0] value;
        value = host_expected.pop_front();
        if (host_rdata !== value) fail($sformatf("host read %h, expected %h", host_rdata, value));
        if (cycle - host_grant_cycle.pop_front() != 2) fail("host read latency");
      end
    end
    if (dp_rst_n && eng_rvalid) begin
      if (eng_expected.size() == 0) fail("eng_rvalid without a read");
      else begin
        logic [31:0] value;
        value = eng_expected.pop_front();
        if (eng_rdata !== value) fail($sformatf("engine read %h, expected %h", eng_rdata, value));
        if (cycle - eng_grant_cycle.pop_front() != 2) fail("engine read latency");
      end
    end
  end

  // ==========================================================================
  // Bus tasks
  // ==========================================================================

  int host_wait_max = 0;

  task automatic host_access(input logic write, input int addr, input logic [31:0] data, output logic [31:0] value);
    int waited = 0;
    @(negedge clk);
    host_req = 1'b1;
    host_we = write;
    host_addr = 12'(addr);
    host_wdata = data;
    @(posedge clk);
    while (!host_gnt) begin
      @(posedge clk);
      waited++;
    end
    if (waited > host_wait_max) host_wait_max = waited;
    @(negedge clk);
    host_req = 1'b0;
    if (!write) begin
      @(posedge clk);
      while (!host_rvalid) @(posedge clk);
      value = host_rdata;
    end
  endtask

  task automatic host_write(input int addr, input logic [31:0] data);
    logic [31:0] unused;
    host_access(1'b1, addr, data, unused);
  endtask

  task automatic host_read(input int addr, output logic [31:0] value);
    host_access(1'b0, addr, 32'h0, value);
  endtask

  task automatic clear_sequence();
    for (int addr = 0; addr < 512; addr++) begin
      @(negedge clk);
      clear_active = 1'b1;
      clear_addr = 9'(addr);
    end
    @(negedge clk);
    clear_active = 1'b0;
    for (int addr = 0; addr < 512; addr++) begin
      hist_model[addr] = '0;
      wgt_model[addr] = '0;
    end
  endtask

  task automatic load_weights(input int low, input int high, input int range);
    for (int addr = low; addr <= high; addr++) begin
      logic [31:0] weight;
      weight = {16'($signed($urandom_range(2 * range)) - range), 16'($signed($urandom_range(2 * range)) - range)};
      host_write(512 + addr, weight);
      wgt_model[addr] = weight;
    end
  endtask

  task automatic check_histogram(input string what);
    int mismatches = 0;
    for (int addr = 0; addr < 512; addr++) begin
      logic [31:0] value;
      host_read(addr, value);
      if (value !== hist_model[addr]) begin
        if (mismatches < 5) fail($sformatf("%s: hist[%0d] = %0d, expected %0d", what, addr, value, hist_model[addr]));
        mismatches++;
      end
    end
    if (mismatches > 0) fail($sformatf("%s: %0d histogram words wrong", what, mismatches));
  endtask

  task automatic check_pushes(input string what);
    repeat (10) @(negedge clk);
    if (push_expected.size() != 0) fail($sformatf("%s: %0d sums never pushed", what, push_expected.size() / 2));
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // same microtime back to back, one apart, two apart and three apart
  task automatic test_forward();
    load_weights(0, 15, 3000);
    for (int spacing = 1; spacing <= 4; spacing++) begin
      for (int index = 0; index < 48; index++) begin
        queue_entry(index % 12 == 11, 1'b1, index % spacing, 0);
      end
    end
    for (int index = 0; index < 2000; index++) begin
      queue_entry($urandom_range(9) == 0, $urandom_range(5) != 0, $urandom_range(7), $urandom_range(3) == 0 ? $urandom_range(3) : 0);
    end
    queue_entry(1'b1, 1'b0, 0, 0);
    wait_source_empty();
    check_pushes("forward");
    check_histogram("forward");
  endtask

  // host and engine reads on the bins that photons write
  task automatic test_collide();
    int engine_reads = 0;
    load_weights(30, 45, 500);
    for (int index = 0; index < 3000; index++) begin
      queue_entry($urandom_range(15) == 0, 1'b1, 37 + $urandom_range(1), $urandom_range(7) == 0 ? 1 : 0);
    end
    queue_entry(1'b1, 1'b0, 0, 0);
    fork
      begin
        while (source.size() > 0) begin
          @(negedge clk);
          eng_req = 1'b1;
          eng_addr = 9'(37 + $urandom_range(1));
          @(posedge clk);
          while (!eng_gnt) @(posedge clk);
          engine_reads++;
        end
        @(negedge clk);
        eng_req = 1'b0;
      end
      begin
        while (source.size() > 0) begin
          logic [31:0] value;
          host_read($urandom_range(3) == 0 ? 512 + 37 : 37 + $urandom_range(1), value);
          repeat ($urandom_range(4)) @(negedge clk);
        end
      end
      begin
        // the copy writes words that no photon uses while the host cuts in
        for (int addr = 300; addr < 400; addr++) begin
          @(negedge clk);
          cpy_req = 1'b1;
          cpy_addr = 9'(addr);
          cpy_wdata = 32'(addr * 7);
          @(posedge clk);
          while (!cpy_gnt) @(posedge clk);
          wgt_model[addr] = 32'(addr * 7);
        end
        @(negedge clk);
        cpy_req = 1'b0;
      end
    join
    wait_source_empty();
    check_pushes("collide");
    check_histogram("collide");
    for (int addr = 300; addr < 400; addr++) begin
      logic [31:0] value;
      host_read(512 + addr, value);
      if (value !== wgt_model[addr]) fail($sformatf("copied weight %0d = %h", addr, value));
    end
    if (read_meets_write < 20) fail($sformatf("only %0d reads met a write", read_meets_write));
    if (host_wait_max > 1) fail($sformatf("host waited %0d cycles for a grant", host_wait_max));
    $display("collide: %0d engine reads, %0d met a write", engine_reads, read_meets_write);
  endtask

  // saturation of counts and sums, counts preloaded through BIST
  task automatic test_saturate();
    @(negedge clk);
    bist_en_hist = 1'b1;
    repeat (3) @(negedge clk);
    for (int addr = 4; addr < 8; addr++) begin
      bist_men = 1'b1;
      bist_wen = 1'b1;
      bist_addr = 9'(addr);
      bist_wdata = {32'h0, 32'hFFFF_FFFC};
      hist_model[addr] = 32'hFFFF_FFFC;
      @(negedge clk);
    end
    bist_men = 1'b1;
    bist_wen = 1'b0;
    bist_addr = 9'd5;
    @(negedge clk);
    bist_men = 1'b0;
    repeat (3) @(negedge clk);
    if (bist_rdata_hist !== 32'hFFFF_FFFC) fail($sformatf("BIST read %h", bist_rdata_hist));
    bist_en_hist = 1'b0;
    repeat (3) @(negedge clk);
    host_write(512 + 4, {16'h7FFF, 16'h8000});
    host_write(512 + 5, {16'h4000, 16'hC000});
    host_write(512 + 6, {16'h8001, 16'h7FFE});
    host_write(512 + 7, {16'h0001, 16'hFFFF});
    wgt_model[4] = {16'h7FFF, 16'h8000};
    wgt_model[5] = {16'h4000, 16'hC000};
    wgt_model[6] = {16'h8001, 16'h7FFE};
    wgt_model[7] = {16'h0001, 16'hFFFF};
    for (int index = 0; index < 400; index++) begin
      queue_entry(index % 20 == 19, 1'b1, 4 + (index / 20) % 4, 0);
    end
    wait_source_empty();
    check_pushes("saturate");
    check_histogram("saturate");
    for (int addr = 4; addr < 8; addr++) begin
      if (hist_model[addr] != 32'hFFFF_FFFF) fail("saturation case not reached");
    end
  endtask

  // hold at a target bin and resume
  task automatic test_hold();
    int target;
    load_weights(0, 31, 200);
    for (int index = 0; index < 600; index++) begin
      queue_entry(index % 7 == 6, $urandom_range(3) != 0, $urandom_range(31), 0);
    end
    repeat (30) @(negedge clk);
    target = bin_index + 3;
    hold_en = 1'b1;
    hold_bin = 16'(target);
    repeat (60) @(negedge clk);
    if (bin_index != 16'(target)) fail($sformatf("held at bin %0d, target %0d", bin_index, target));
    if (!held) fail("held not asserted");
    if (busy) fail("busy while held");
    if (ent_ready) fail("entry accepted while held");
    if (push_expected.size() != 0) fail("held before the bin was pushed");
    if (source.size() == 0) fail("hold case not set up");
    @(negedge clk);
    hold_en = 1'b0;
    @(negedge clk);
    if (held) fail("held after hold_en fell");
    wait_source_empty();
    queue_entry(1'b1, 1'b0, 0, 0);
    wait_source_empty();
    check_pushes("hold");
    check_histogram("hold");
  endtask

  // histogram clear with photons arriving; photons inside it are not counted
  task automatic test_hclr();
    load_weights(0, 15, 300);
    for (int index = 0; index < 1500; index++) begin
      queue_entry(index % 11 == 10, 1'b1, $urandom_range(15), $urandom_range(1));
    end
    repeat (200) @(negedge clk);
    hclr_start = 1'b1;
    @(negedge clk);
    hclr_start = 1'b0;
    @(negedge clk);
    while (hclr_busy) @(negedge clk);
    if (source.size() < 100) fail("sweep case not set up");
    wait_source_empty();
    queue_entry(1'b1, 1'b0, 0, 0);
    wait_source_empty();
    check_pushes("hclr");
    // only photons whose increment stage came after the sweep count
    for (int addr = 0; addr < 512; addr++) hist_model[addr] = '0;
    foreach (photon_mt[index]) begin
      if (photon_cycle[index] + 3 > last_sweep_cycle) hist_model[photon_mt[index]]++;
    end
    check_histogram("hclr");
  endtask

  // lone strobes through a closed clock gate, and a flush of a partial bin
  task automatic test_sparse();
    load_weights(0, 7, 1000);
    for (int index = 0; index < 40; index++) begin
      queue_entry(1'b1, index % 3 == 0, $urandom_range(7), 90);
      queue_entry(1'b0, 1'b1, $urandom_range(7), 50);
    end
    wait_source_empty();
    queue_entry(1'b0, 1'b1, 3, 0);
    queue_entry(1'b0, 1'b1, 4, 0);
    wait_source_empty();
    if (bin_index == 0) fail("no bins counted");
    @(negedge clk);
    fe_flush = 1'b1;
    @(negedge clk);
    fe_flush = 1'b0;
    sum_model = '{16'h0, 16'h0};
    repeat (4) @(negedge clk);
    if (bin_index != 0) fail("bin_index not cleared by fe_flush");
    queue_entry(1'b1, 1'b1, 2, 5);
    wait_source_empty();
    check_pushes("sparse");
    check_histogram("sparse");
    if (bin_index != 1) fail("bin_index after flush");
  endtask

  // queue stall toggled under traffic, then held across a strobe
  int stalled_photons = 0;
  int stalled_strobe_cycles = 0;

  always @(posedge clk) begin
    if (dp_rst_n && queue_stall && ent_valid) begin
      if (ent_sync && ent_ready) fail("strobe accepted while the queue stalls");
      if (ent_sync) stalled_strobe_cycles++;
      if (!ent_sync && ent_photon && ent_ready) stalled_photons++;
    end
  end

  task automatic test_stall();
    int strobes;
    load_weights(0, 63, 2000);
    for (int index = 0; index < 3000; index++) begin
      queue_entry(index % 9 == 8 || $urandom_range(40) == 0, $urandom_range(4) != 0, $urandom_range(63),
                  $urandom_range(5) == 0 ? $urandom_range(2) : 0);
    end
    while (source.size() > 100) begin
      @(negedge clk);
      queue_stall = $urandom_range(2) == 0;
      repeat ($urandom_range(12)) @(negedge clk);
    end

    // a long stall: the open bin drains, its strobe waits at the head
    strobes = strobe_cycle.size();
    queue_stall = 1'b1;
    repeat (200) @(negedge clk);
    if (strobe_cycle.size() != strobes) fail("strobe taken during the long stall");
    if (source.size() == 0 || !ent_sync) fail("long stall does not hold a strobe at the head");
    if (busy) fail("pipeline still busy after 200 stalled cycles");
    if (push_expected.size() != 0) fail("bin accepted before the stall not pushed");
    queue_stall = 1'b0;
    wait_source_empty();
    queue_entry(1'b1, 1'b0, 0, 0);
    wait_source_empty();
    check_pushes("stall");
    check_histogram("stall");
    if (stalled_photons < 100) fail($sformatf("only %0d photons taken while stalled", stalled_photons));
    if (stalled_strobe_cycles < 300) fail($sformatf("strobes waited only %0d cycles", stalled_strobe_cycles));
    $display("stall: %0d photons taken while stalled, strobes waited %0d cycles", stalled_photons,
             stalled_strobe_cycles);
  endtask

  // stimulus and results written by the reference model
  logic [31:0] case_weights [512];
  logic [19:0] case_entries [3000];
  logic [31:0] case_pushes [$];
  logic [31:0] case_hist [512];
  bit          case_loaded = 1'b0;
  int          case_push_index = 0;

  always @(posedge clk) begin
    if (case_loaded && dp_rst_n && push_valid) begin
      if (case_push_index >= case_pushes.size()) fail("more bins than the model");
      else if ({push_s2, push_s1} !== case_pushes[case_push_index]) begin
        fail($sformatf("bin %0d: %h, model %h", case_push_index, {push_s2, push_s1}, case_pushes[case_push_index]));
      end
      case_push_index++;
    end
  end

  task automatic test_model();
    string       name;
    logic [31:0] pushes_file [1024];
    if (!$value$plusargs("case=%s", name)) name = "narrow";
    pushes_file[0] = '0;
    $readmemh({"tests/cases/photon/", name, ".wgt.hex"}, case_weights);
    $readmemh({"tests/cases/photon/", name, ".ent.hex"}, case_entries);
    $readmemh({"tests/cases/photon/", name, ".push.hex"}, pushes_file);
    $readmemh({"tests/cases/photon/", name, ".hist.hex"}, case_hist);
    for (int index = 1; index <= int'(pushes_file[0]) && index < 1024; index++) begin
      case_pushes.push_back(pushes_file[index]);
    end
    if (case_pushes.size() == 0) fail({"case files missing for ", name});
    for (int addr = 0; addr < 512; addr++) begin
      host_write(512 + addr, case_weights[addr]);
      wgt_model[addr] = case_weights[addr];
    end
    case_loaded = 1'b1;
    for (int index = 0; index < 3000; index++) begin
      queue_entry(case_entries[index][10], case_entries[index][9], case_entries[index][8:0], case_entries[index][19:11]);
    end
    wait_source_empty();
    check_pushes("model");
    if (case_push_index != case_pushes.size()) fail($sformatf("%0d bins, model %0d", case_push_index, case_pushes.size()));
    for (int addr = 0; addr < 512; addr++) begin
      if (hist_model[addr] !== case_hist[addr]) fail($sformatf("model hist[%0d] %0d, bench %0d", addr, case_hist[addr], hist_model[addr]));
    end
    check_histogram("model");
    $display("model %s: %0d bins match", name, case_push_index);
  endtask

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) test = "forward";
    for (int addr = 0; addr < 512; addr++) begin
      hist_shadow[addr] = '0;
      wgt_shadow[addr] = '0;
    end
    sum_model = '{16'h0, 16'h0};
    #50;
    @(negedge clk);
    dp_rst_n = 1'b1;
    clear_sequence();
    case (test)
      "forward":  test_forward();
      "collide":  test_collide();
      "saturate": test_saturate();
      "hold":     test_hold();
      "hclr":     test_hclr();
      "sparse":   test_sparse();
      "stall":    test_stall();
      "model":    test_model();
      default:    fail({"unknown test ", test});
    endcase
    if (pushes == 0) fail("no bin pushed");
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
