// ============================================================================
// tb_update.sv : unit testbench of the weight update engine
// ============================================================================

`timescale 1ns/1ps

module tb_update #(
  parameter int MULTIPLIERS = 2
);

  localparam int    BINS       = 512;
  localparam int    CASES      = 4;
  localparam int    HOLD_LIMIT = 520;
  localparam string CASE_DIR   = "tests/cases/update";

  logic clk   = 1'b0;
  // Reset is low from time zero, as at power-up, so that no falling edge
  // resets the flops behind the engine clock gate.
  logic rst_n = 1'b0;
  int   errors = 0;

  always #4.1665 clk = ~clk;

  // The tasks drive the engine's inputs a little after the clock edge, as a
  // register would. Registers behind the engine's clock gates would
  // otherwise race a change made exactly at the edge.
  localparam real DRIVE_DELAY = 0.5;

  // ==========================================================================
  // Engine
  // ==========================================================================

  logic        upd_start = 1'b0;
  logic        upd_auto  = 1'b0;
  logic        upd_busy, upd_switch, upd_done, upd_singular, mem_active;
  logic [15:0] upd_snap0, upd_snap1, upd_switch0, upd_switch1;
  logic [1:0]  upd_kept;
  logic [1:0]  eng_req, eng_gnt, eng_rvalid;
  logic [8:0]  eng_addr;
  logic [31:0] eng_rdata0, eng_rdata1;
  logic [1:0]  cpy_req, cpy_gnt;
  logic [8:0]  cpy_addr;
  logic [31:0] cpy_wdata;
  logic        hold_en;
  logic [15:0] hold_bin, bin_index0, bin_index1;
  logic        held0, held1;
  logic        clear_active = 1'b0;
  logic [8:0]  clear_addr   = '0;
  logic        host_req     = 1'b0;
  logic        host_we      = 1'b0;
  logic [11:0] host_addr    = '0;
  logic [31:0] host_wdata   = '0;
  logic        host_gnt, host_rvalid;
  logic [31:0] host_rdata;
  logic [63:0] bist_rdata;

  flcs_update #(
    .UPDATE_MULTIPLIERS (MULTIPLIERS)
  ) dut (
    .clk          (clk),
    .dp_rst_n     (rst_n),
    .scan_en      (1'b0),
    .upd_start    (upd_start),
    .upd_auto     (upd_auto),
    .upd_busy     (upd_busy),
    .upd_switch   (upd_switch),
    .upd_done     (upd_done),
    .upd_singular (upd_singular),
    .mem_active   (mem_active),
    .upd_snap0    (upd_snap0),
    .upd_snap1    (upd_snap1),
    .upd_switch0  (upd_switch0),
    .upd_switch1  (upd_switch1),
    .upd_kept     (upd_kept),
    .eng_req      (eng_req),
    .eng_addr     (eng_addr),
    .eng_gnt      (eng_gnt),
    .eng_rvalid   (eng_rvalid),
    .eng_rdata0   (eng_rdata0),
    .eng_rdata1   (eng_rdata1),
    .cpy_req      (cpy_req),
    .cpy_addr     (cpy_addr),
    .cpy_wdata    (cpy_wdata),
    .cpy_gnt      (cpy_gnt),
    .hold_en      (hold_en),
    .hold_bin     (hold_bin),
    .bin_index0   (bin_index0),
    .bin_index1   (bin_index1),
    .held0        (held0),
    .held1        (held1),
    .clear_active (clear_active),
    .clear_addr   (clear_addr),
    .host_req     (host_req),
    .host_we      (host_we),
    .host_addr    (host_addr),
    .host_wdata   (host_wdata),
    .host_gnt     (host_gnt),
    .host_rvalid  (host_rvalid),
    .host_rdata   (host_rdata),
    .bist_en      (1'b0),
    .bist_men     (1'b0),
    .bist_wen     (1'b0),
    .bist_addr    (9'd0),
    .bist_wdata   (64'd0),
    .bist_rdata   (bist_rdata)
  );

  // ==========================================================================
  // Photon paths
  // ==========================================================================

  // An SPI transfer moves one word in 32 clocks of 50 ns, so the host reaches
  // the memories at most once in 192 cycles. One access slot every 200 cycles
  // goes in turn to path 0, path 1 and the pattern memory.
  localparam int HOST_PERIOD = 200;

  logic [1:0] host_path  = 2'b00;
  logic       host_pat   = 1'b0;
  int         host_cycle = 0;
  int         host_turn  = 0;

  always @(posedge clk) begin
    host_path <= 2'b00;
    host_pat  <= 1'b0;
    host_cycle = host_cycle + 1;
    if (host_cycle == HOST_PERIOD) begin
      host_cycle = 0;
      host_turn  = (host_turn + 1) % 3;
      if (host_turn == 2) begin
        host_pat <= 1'b1;
      end else begin
        host_path[host_turn] <= 1'b1;
      end
    end
  end

  tb_update_path #(.DETECTOR(0)) u_path0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .hold_en    (hold_en),
    .hold_bin   (hold_bin),
    .bin_index  (bin_index0),
    .held       (held0),
    .eng_req    (eng_req[0]),
    .eng_addr   (eng_addr),
    .eng_gnt    (eng_gnt[0]),
    .eng_rvalid (eng_rvalid[0]),
    .eng_rdata  (eng_rdata0),
    .cpy_req    (cpy_req[0]),
    .cpy_addr   (cpy_addr),
    .cpy_wdata  (cpy_wdata),
    .cpy_gnt    (cpy_gnt[0]),
    .host_access (host_path[0])
  );

  tb_update_path #(.DETECTOR(1)) u_path1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .hold_en    (hold_en),
    .hold_bin   (hold_bin),
    .bin_index  (bin_index1),
    .held       (held1),
    .eng_req    (eng_req[1]),
    .eng_addr   (eng_addr),
    .eng_gnt    (eng_gnt[1]),
    .eng_rvalid (eng_rvalid[1]),
    .eng_rdata  (eng_rdata1),
    .cpy_req    (cpy_req[1]),
    .cpy_addr   (cpy_addr),
    .cpy_wdata  (cpy_wdata),
    .cpy_gnt    (cpy_gnt[1]),
    .host_access (host_path[1])
  );

  // ==========================================================================
  // Hold monitor
  // ==========================================================================

  logic [15:0] last_index0, last_index1;
  logic        last_hold_en = 1'b0;
  logic        hold_timing  = 1'b0;
  int          hold_cycles  = 0;
  int          longest_hold = 0;
  int          holds        = 0;
  logic [15:0] hold_log [8];
  int          singular_pulses = 0;
  int          done_pulses     = 0;

  function automatic logic [15:0] later_index(logic [15:0] first, logic [15:0] second);
    logic [15:0] difference;
    difference = first - second;
    return difference[15] ? second : first;
  endfunction

  always @(posedge clk) begin
    last_index0  <= bin_index0;
    last_index1  <= bin_index1;
    last_hold_en <= hold_en;

    if (hold_en && !last_hold_en) begin
      if (hold_bin !== later_index(last_index0, last_index1) + 16'd1) begin
        $error("hold_bin %h after bin indices %h and %h", hold_bin, last_index0, last_index1);
        errors++;
      end
      if (holds < 8) begin
        hold_log[holds] = hold_bin;
      end
      holds++;
    end

    if (held0 && held1 && (bin_index0 !== hold_bin || bin_index1 !== hold_bin)) begin
      $error("paths held at bins %h and %h, hold_bin %h", bin_index0, bin_index1, hold_bin);
      errors++;
    end

    if ((held0 || held1) && hold_en && !hold_timing) begin
      hold_timing = 1'b1;
      hold_cycles = 0;
    end
    if (hold_timing) begin
      hold_cycles++;
      if (!hold_en) begin
        hold_timing = 1'b0;
        if (hold_cycles > longest_hold) begin
          longest_hold = hold_cycles;
        end
        if (hold_cycles > HOLD_LIMIT) begin
          $error("hold lasted %0d cycles from the first held path", hold_cycles);
          errors++;
        end
      end
    end

    if (upd_singular) begin
      singular_pulses++;
    end
    if (upd_done) begin
      done_pulses++;
    end
  end

  // ==========================================================================
  // Host accesses
  // ==========================================================================

  task automatic host_write(input logic [11:0] address, input logic [31:0] data);
    host_req   <= #DRIVE_DELAY 1'b1;
    host_we    <= #DRIVE_DELAY 1'b1;
    host_addr  <= #DRIVE_DELAY address;
    host_wdata <= #DRIVE_DELAY data;
    @(posedge clk);
    while (!host_gnt) begin
      @(posedge clk);
    end
    host_req <= #DRIVE_DELAY 1'b0;
    host_we  <= #DRIVE_DELAY 1'b0;
  endtask

  task automatic host_read(input logic [11:0] address, output logic [31:0] data);
    host_req  <= #DRIVE_DELAY 1'b1;
    host_we   <= #DRIVE_DELAY 1'b0;
    host_addr <= #DRIVE_DELAY address;
    @(posedge clk);
    while (!host_gnt) begin
      @(posedge clk);
    end
    host_req <= #DRIVE_DELAY 1'b0;
    @(posedge clk);
    while (!host_rvalid) begin
      @(posedge clk);
    end
    data = host_rdata;
  endtask

  task automatic run_clear();
    clear_active <= #DRIVE_DELAY 1'b1;
    for (int j = 0; j < BINS; j++) begin
      clear_addr <= #DRIVE_DELAY 9'(j);
      @(posedge clk);
    end
    clear_active <= #DRIVE_DELAY 1'b0;
    @(posedge clk);
  endtask

  // ==========================================================================
  // Case data
  // ==========================================================================

  logic [31:0] case_data [5 * BINS + 2];
  logic [31:0] patterns  [BINS];
  logic [31:0] staged    [2][BINS];
  logic [31:0] old_table [2][BINS];
  logic        singular  [2];

  task automatic load_case(input int index);
    string file;
    file = $sformatf("%s/case%0d.hex", CASE_DIR, index);
    for (int j = 0; j < 5 * BINS + 2; j++) begin
      case_data[j] = 'x;
    end
    $readmemh(file, case_data);
    if ($isunknown(case_data[5 * BINS + 1])) begin
      $error("case file %s incomplete", file);
      errors++;
    end
    for (int j = 0; j < BINS; j++) begin
      patterns[j]     = case_data[j];
      u_path0.hist[j] = case_data[BINS + j];
      u_path1.hist[j] = case_data[2 * BINS + j];
      staged[0][j]    = case_data[3 * BINS + j];
      staged[1][j]    = case_data[4 * BINS + j];
    end
    singular[0] = case_data[5 * BINS][0];
    singular[1] = case_data[5 * BINS + 1][0];
  endtask

  task automatic load_patterns();
    for (int j = 0; j < BINS; j++) begin
      host_write(12'(j), patterns[j]);
    end
  endtask

  task automatic mark_tables(input int index);
    for (int j = 0; j < BINS; j++) begin
      old_table[0][j] = {8'hA0, 8'(index), 16'(j)};
      old_table[1][j] = {8'hB1, 8'(index), 16'(j)};
      u_path0.wgt[j]  = old_table[0][j];
      u_path1.wgt[j]  = old_table[1][j];
    end
  endtask

  // ==========================================================================
  // Host traffic during the copy
  // ==========================================================================

  // While a table copy runs, each pattern-memory slot reads a pattern word,
  // reads a staged word or rewrites a pattern with its own value, in turn.
  // Each path slot reads back a copied word and a word not yet copied.
  int copy_probes = 0;
  int table_probes = 0;
  int probe_kind  = 0;
  logic probe_enable = 1'b0;

  initial begin
    logic [31:0] data;
    int          bin;
    int          detector;
    forever begin
      @(posedge clk);
      if (probe_enable && host_pat && (cpy_req != 2'b00)) begin
        detector = int'(cpy_req[1]);
        bin      = (int'(cpy_addr) + 40) % BINS;
        case (probe_kind)
          0: begin
            host_read(12'(bin), data);
            if (data !== patterns[bin]) begin
              $error("pattern read %0d during copy: %h, expected %h", bin, data, patterns[bin]);
              errors++;
            end
          end
          1: begin
            host_read(12'h200 | 12'(bin), data);
            if (data !== staged[detector][bin]) begin
              $error("staged read %0d during copy: %h, expected %h", bin, data, staged[detector][bin]);
              errors++;
            end
          end
          default: begin
            host_write(12'(bin), patterns[bin]);
          end
        endcase
        probe_kind = (probe_kind + 1) % 3;
        copy_probes++;
      end
    end
  end

  always @(posedge clk) begin
    int detector;
    int bin;
    logic [31:0] data;
    if (probe_enable && (host_path & cpy_req) != 2'b00) begin
      detector = host_path[1] ? 1 : 0;
      for (int offset = -1; offset <= 5; offset += 6) begin
        bin = int'(cpy_addr) + offset;
        if (bin >= 0 && bin < BINS) begin
          data = (detector == 0) ? u_path0.wgt[bin] : u_path1.wgt[bin];
          if (data !== ((offset < 0) ? staged[detector][bin] : old_table[detector][bin])) begin
            $error("weight table %0d word %0d during copy: %h", detector, bin, data);
            errors++;
          end
        end
      end
      table_probes++;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  task automatic check_tables(input int index);
    logic [31:0] expected;
    logic [31:0] data;
    int          mismatches;
    for (int detector = 0; detector < 2; detector++) begin
      mismatches = 0;
      for (int j = 0; j < BINS; j++) begin
        expected = singular[detector] ? old_table[detector][j] : staged[detector][j];
        data     = (detector == 0) ? u_path0.wgt[j] : u_path1.wgt[j];
        if (data !== expected) begin
          if (mismatches < 5) begin
            $error("case %0d detector %0d weight %0d: %h, expected %h", index, detector, j, data, expected);
          end
          mismatches++;
        end
      end
      errors += mismatches;
    end
    if (!singular[1]) begin
      for (int j = 0; j < BINS; j += 37) begin
        host_read(12'h200 | 12'(j), data);
        if (data !== staged[1][j]) begin
          $error("case %0d staged word %0d: %h, expected %h", index, j, data, staged[1][j]);
          errors++;
        end
      end
    end
  endtask

  task automatic check_results(input int index, input int first_hold);
    logic [15:0] snap[2];
    logic [15:0] switched[2];
    int          next;
    next = first_hold;
    for (int detector = 0; detector < 2; detector++) begin
      snap[detector] = hold_log[next];
      next++;
      if (singular[detector]) begin
        switched[detector] = snap[detector];
      end else begin
        switched[detector] = hold_log[next];
        next++;
      end
    end
    if (holds - first_hold != next - first_hold) begin
      $error("case %0d: %0d holds, expected %0d", index, holds - first_hold, next - first_hold);
      errors++;
    end
    if (upd_kept !== {singular[1], singular[0]}) begin
      $error("case %0d: upd_kept %b, expected %b%b", index, upd_kept, singular[1], singular[0]);
      errors++;
    end
    if (upd_snap0 !== snap[0] || upd_snap1 !== snap[1]) begin
      $error("case %0d: snapshot bins %h %h, expected %h %h", index, upd_snap0, upd_snap1, snap[0], snap[1]);
      errors++;
    end
    if (upd_switch0 !== switched[0] || upd_switch1 !== switched[1]) begin
      $error("case %0d: switch bins %h %h, expected %h %h", index, upd_switch0, upd_switch1,
             switched[0], switched[1]);
      errors++;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int update_cycles;

  task automatic run_update(input int index);
    int first_hold;
    int singular_before;
    holds           = 0;
    first_hold      = 0;
    singular_before = singular_pulses;
    update_cycles   = 0;
    upd_start <= #DRIVE_DELAY 1'b1;
    @(posedge clk);
    upd_start <= #DRIVE_DELAY 1'b0;
    while (!upd_done) begin
      @(posedge clk);
      update_cycles++;
    end
    @(posedge clk);
    if (upd_busy) begin
      $error("case %0d: upd_busy still set after upd_done", index);
      errors++;
    end
    if (singular_pulses - singular_before != int'(singular[0]) + int'(singular[1])) begin
      $error("case %0d: %0d singular pulses", index, singular_pulses - singular_before);
      errors++;
    end
    check_results(index, first_hold);
    check_tables(index);
    $display("case %0d: %0d cycles per update, longest hold %0d, %0d cycles withheld",
             index, update_cycles, longest_hold, u_path0.withheld_cycles + u_path1.withheld_cycles);
  endtask

  initial begin
    logic [31:0] data;
    int          cycles_normal;

    u_path0.start_index = 16'hFFE8;
    u_path1.start_index = 16'hFFE7;
    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    if (upd_busy || hold_en || upd_switch || eng_req != 2'b00 || cpy_req != 2'b00) begin
      $error("engine not idle after reset");
      errors++;
    end

    run_clear();
    for (int j = 0; j < BINS; j += 51) begin
      host_read(12'h200 | 12'(j), data);
      if (data !== 32'd0) begin
        $error("staged word %0d is %h after the clear", j, data);
        errors++;
      end
    end

    // Start the first update while detector 1 is still one bin behind the
    // wrap of the bin index, so that hold_bin needs the signed comparison.
    load_case(0);
    load_patterns();
    mark_tables(0);
    while (!(bin_index0 == 16'h0000 && bin_index1 == 16'hFFFF)) begin
      @(posedge clk);
    end
    probe_enable = 1'b1;
    run_update(0);
    cycles_normal = update_cycles;

    for (int index = 1; index < CASES; index++) begin
      load_case(index);
      load_patterns();
      mark_tables(index);
      run_update(index);
    end
    probe_enable = 1'b0;

    // Back-to-back updates: the second starts without upd_start.
    load_case(0);
    load_patterns();
    mark_tables(0);
    done_pulses = 0;
    upd_auto <= #DRIVE_DELAY 1'b1;
    while (done_pulses == 0) begin
      @(posedge clk);
    end
    mark_tables(0);
    @(posedge clk);
    if (!upd_busy) begin
      $error("upd_auto did not start a second update");
      errors++;
    end
    upd_auto <= #DRIVE_DELAY 1'b0;
    while (done_pulses == 1) begin
      @(posedge clk);
    end
    repeat (3) @(posedge clk);
    if (upd_busy) begin
      $error("an update started after upd_auto fell");
      errors++;
    end
    check_tables(4);

    $display("host accesses during copies: %0d on pat, %0d on weight tables, longest hold %0d",
             copy_probes, table_probes, longest_hold);
    $display("FIGURE cycles %0d", cycles_normal);
    if (copy_probes == 0 || table_probes == 0) begin
      $error("no host access landed in a table copy");
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #4ms;
    $error("watchdog expired");
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
