// ============================================================================
// host_tb.sv : SPI, register and clear sequencer test of the host units
// ============================================================================

`timescale 1ns/1ps

module host_tb;

  // ==========================================================================
  // Clocks and pins
  // ==========================================================================

  logic clk_core     = 1'b0;
  logic fe_clk       = 1'b0;
  logic spi_sck      = 1'b0;
  logic spi_csn      = 1'b1;
  logic spi_csn_core = 1'b1;
  logic spi_mosi     = 1'b0;
  logic rst_n        = 1'b1;
  logic test_mode    = 1'b0;
  logic scan_en      = 1'b0;

  always #4.1665 clk_core = ~clk_core;
  always #10     fe_clk   = ~fe_clk;

  logic clk;
  logic fe_clk_int;
  logic spi_sck_int;
  logic core_rst_n;
  logic dp_rst_n;
  logic fe_rst_n;
  logic spi_rst_n;

  // ==========================================================================
  // Stand-in unit outputs
  // ==========================================================================

  // The sequence changes these between core edges, as registers in the core
  // would be seen, because a change on the edge races the clock gates' latch
  // in the simulator.

  logic        upd_busy        = 1'b0;
  logic        upd_switch      = 1'b0;
  logic        upd_done        = 1'b0;
  logic        upd_singular    = 1'b0;
  logic [15:0] upd_snap0       = 16'h0102;
  logic [15:0] upd_snap1       = 16'h0304;
  logic [15:0] upd_switch0     = 16'h0506;
  logic [15:0] upd_switch1     = 16'h0708;
  logic [1:0]  upd_kept        = 2'b10;
  logic        bist_busy       = 1'b0;
  logic        bist_done       = 1'b0;
  logic [8:0]  bist_fail       = '0;
  logic        corr_busy       = 1'b0;
  logic [3:0]  sat_evt         = '0;
  logic [31:0] bin_count       = 32'h0001_2345;
  logic        hclr_busy0      = 1'b0;
  logic        hclr_busy1      = 1'b0;
  logic        fe_busy         = 1'b0;
  logic        photon_busy0    = 1'b0;
  logic        photon_busy1    = 1'b0;
  logic        mem_active      = 1'b0;
  logic        photon_lost_evt = 1'b0;
  logic        bin_lost_evt    = 1'b0;
  logic [15:0] lost0           = 16'h1111;
  logic [15:0] lost1           = 16'h2222;
  logic [15:0] lost_bins       = 16'h3333;
  logic [15:0] dropped         = 16'h4444;

  // ==========================================================================
  // Units under test
  // ==========================================================================

  logic        spi_miso;
  logic        req_toggle;
  logic        req_we;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic [31:0] rsp_rdata;

  logic        run, corr_en, upd_auto, fe_reset, dp_reset;
  logic [8:0]  offset0, offset1;
  logic        upd_start, hclr_start0, hclr_start1, bist_start;
  logic        bin_count_we;
  logic [31:0] bin_count_wdata;
  logic        clear_active;
  logic [8:0]  clear_addr;
  logic        irq;
  logic [2:0]  status;

  logic        p0_host_req, p0_host_we, p0_host_gnt, p0_host_rvalid;
  logic [11:0] p0_host_addr;
  logic [31:0] p0_host_wdata, p0_host_rdata;
  logic        p1_host_req, p1_host_we, p1_host_gnt, p1_host_rvalid;
  logic [11:0] p1_host_addr;
  logic [31:0] p1_host_wdata, p1_host_rdata;
  logic        upd_host_req, upd_host_we, upd_host_gnt, upd_host_rvalid;
  logic [11:0] upd_host_addr;
  logic [31:0] upd_host_wdata, upd_host_rdata;
  logic        corr_host_req, corr_host_we, corr_host_gnt, corr_host_rvalid;
  logic [11:0] corr_host_addr;
  logic [31:0] corr_host_wdata, corr_host_rdata;

  flcs_clkrst u_clkrst (
    .clk_core, .fe_clk, .spi_sck, .rst_n, .test_mode, .scan_en, .fe_reset, .dp_reset,
    .clk, .fe_clk_int, .spi_sck_int, .core_rst_n, .dp_rst_n, .fe_rst_n, .spi_rst_n
  );

  flcs_spi u_spi (
    .spi_sck (spi_sck_int), .spi_csn (spi_csn_core), .spi_mosi, .spi_rst_n, .test_mode, .spi_miso,
    .req_toggle, .req_we, .req_addr, .req_wdata, .rsp_rdata
  );

  flcs_regs u_regs (
    .clk, .rst_n (core_rst_n), .dp_rst_n, .scan_en,
    .req_toggle, .req_we, .req_addr, .req_wdata, .rsp_rdata,
    .run, .corr_en, .upd_auto, .fe_reset, .dp_reset, .offset0, .offset1,
    .upd_start, .hclr_start0, .hclr_start1, .bist_start,
    .upd_busy, .upd_switch, .upd_done, .upd_singular,
    .upd_snap0, .upd_snap1, .upd_switch0, .upd_switch1, .upd_kept,
    .bist_busy, .bist_done, .bist_fail,
    .corr_busy, .sat_evt, .bin_count, .bin_count_we, .bin_count_wdata,
    .hclr_busy0, .hclr_busy1, .fe_busy, .photon_busy0, .photon_busy1, .mem_active,
    .photon_lost_evt, .bin_lost_evt, .lost0, .lost1, .lost_bins, .dropped,
    .clear_active, .clear_addr,
    .p0_host_req, .p0_host_we, .p0_host_addr, .p0_host_wdata, .p0_host_gnt, .p0_host_rvalid, .p0_host_rdata,
    .p1_host_req, .p1_host_we, .p1_host_addr, .p1_host_wdata, .p1_host_gnt, .p1_host_rvalid, .p1_host_rdata,
    .upd_host_req, .upd_host_we, .upd_host_addr, .upd_host_wdata, .upd_host_gnt, .upd_host_rvalid, .upd_host_rdata,
    .corr_host_req, .corr_host_we, .corr_host_addr, .corr_host_wdata, .corr_host_gnt, .corr_host_rvalid,
    .corr_host_rdata,
    .irq, .status
  );

  host_bus_model u_bus_p0 (
    .clk, .rst_n (dp_rst_n), .host_req (p0_host_req), .host_we (p0_host_we), .host_addr (p0_host_addr),
    .host_wdata (p0_host_wdata), .host_gnt (p0_host_gnt), .host_rvalid (p0_host_rvalid), .host_rdata (p0_host_rdata)
  );

  host_bus_model u_bus_p1 (
    .clk, .rst_n (dp_rst_n), .host_req (p1_host_req), .host_we (p1_host_we), .host_addr (p1_host_addr),
    .host_wdata (p1_host_wdata), .host_gnt (p1_host_gnt), .host_rvalid (p1_host_rvalid), .host_rdata (p1_host_rdata)
  );

  host_bus_model u_bus_upd (
    .clk, .rst_n (dp_rst_n), .host_req (upd_host_req), .host_we (upd_host_we), .host_addr (upd_host_addr),
    .host_wdata (upd_host_wdata), .host_gnt (upd_host_gnt), .host_rvalid (upd_host_rvalid),
    .host_rdata (upd_host_rdata)
  );

  host_bus_model u_bus_corr (
    .clk, .rst_n (dp_rst_n), .host_req (corr_host_req), .host_we (corr_host_we), .host_addr (corr_host_addr),
    .host_wdata (corr_host_wdata), .host_gnt (corr_host_gnt), .host_rvalid (corr_host_rvalid),
    .host_rdata (corr_host_rdata)
  );

  // ==========================================================================
  // Bookkeeping
  // ==========================================================================

  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // requests that crossed from the SPI domain
  int requests = 0;

  always @(req_toggle) begin
    if (spi_rst_n === 1'b1 && $time > 0) begin
      requests++;
    end
  end

  // core cycles, command pulses and clear runs
  longint cycle = 0;
  int     upd_starts = 0;
  int     hclr_starts0 = 0;
  int     hclr_starts1 = 0;
  int     bist_starts = 0;
  int     bin_count_writes = 0;
  logic [31:0] bin_count_written;
  int     clear_runs = 0;
  int     clear_length = 0;
  int     clear_expect = 0;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (upd_start === 1'b1)   upd_starts++;
    if (hclr_start0 === 1'b1) hclr_starts0++;
    if (hclr_start1 === 1'b1) hclr_starts1++;
    if (bist_start === 1'b1)  bist_starts++;
    if (bin_count_we === 1'b1) begin
      bin_count_writes++;
      bin_count_written = bin_count_wdata;
    end
    if (clear_active === 1'b1) begin
      if (clear_addr !== 9'(clear_expect)) begin
        check(0, $sformatf("clear address %0d, expected %0d", clear_addr, clear_expect));
      end
      clear_expect = clear_expect + 1;
      clear_length++;
    end else if (clear_length != 0) begin
      check(clear_length == 512, $sformatf("clear ran %0d cycles", clear_length));
      clear_runs++;
      clear_length = 0;
      clear_expect = 0;
    end
    if (core_rst_n !== 1'b1 || dp_rst_n !== 1'b1) begin
      clear_length = 0;
      clear_expect = 0;
    end
  end

  // The 16-cycle rule, checked on the pins independently of the RTL's own
  // assertion.
  logic [3:0] pins;
  logic [3:0] pins_seen;
  longint     pin_changed_at [4];
  int         pin_changes = 0;

  assign pins = {status, irq};

  always @(posedge clk_core) begin
    if (core_rst_n === 1'b1) begin
      for (int index = 0; index < 4; index++) begin
        if (pins[index] !== pins_seen[index]) begin
          check(cycle - pin_changed_at[index] >= 16,
                $sformatf("pin %0d changed %0d cycles after its last change", index, cycle - pin_changed_at[index]));
          pin_changed_at[index] = cycle;
          pin_changes++;
        end
      end
    end else begin
      for (int index = 0; index < 4; index++) begin
        pin_changed_at[index] = cycle - 100;
      end
    end
    pins_seen = pins;
  end

  // read latency, from the request toggle to the held read data
  longint toggle_at;
  int     latency_max = 0;
  logic   read_open = 1'b0;
  logic   toggle_seen = 1'b0;

  always @(posedge clk_core) begin
    if (core_rst_n !== 1'b1) begin
      read_open = 1'b0;
      toggle_seen = 1'b0;
    end else if (req_toggle !== toggle_seen) begin
      toggle_seen = req_toggle;
      read_open = !req_we;
      toggle_at = cycle;
    end else if (read_open && u_regs.rsp_load === 1'b1) begin
      read_open = 1'b0;
      if (cycle - toggle_at + 1 > latency_max) begin
        latency_max = int'(cycle - toggle_at + 1);
      end
    end
  end

  // BIST stand-in: busy for a while, then done with the result set by the test
  logic [8:0] bist_result_next = '0;
  int         bist_count = 0;

  always @(posedge clk_core) begin
    bist_done <= 1'b0;
    if (bist_start === 1'b1) begin
      bist_busy  <= 1'b1;
      bist_count <= 400;
    end else if (bist_count == 1) begin
      bist_busy  <= 1'b0;
      bist_done  <= 1'b1;
      bist_fail  <= bist_result_next;
      bist_count <= 0;
    end else if (bist_count > 1) begin
      bist_count <= bist_count - 1;
    end
  end

  // ==========================================================================
  // SPI host
  // ==========================================================================

  real sck_period = 50.0;
  real mosi_delay = 5.0;
  real csn_delay  = 0.0;
  real miso_delay = 1.3;
  logic miso_board = 1'b0;

  // csn_path_delay stands for the pad, the wire and the reset tree between
  // the spi_csn pin and the frame flops.
  real csn_path_delay = 0.0;

  always @(spi_csn) begin
    spi_csn_core <= #(csn_path_delay) spi_csn;
  end

  // The board sees MISO through the pad and wire delay, at least the 1.3 ns
  // hold that the host needs.
  always @(spi_miso) begin
    miso_board <= #(miso_delay) spi_miso;
  end

  localparam logic [7:0] WRITE = 8'h02;
  localparam logic [7:0] READ  = 8'h03;

  logic [31:0] read_words [$];
  int          miso_stray = 0;

  // MISO while spi_csn is high
  always @(spi_miso) begin
    if (spi_miso === 1'b1 && spi_csn_core === 1'b1) begin
      check(0, "MISO rose while spi_csn is high");
    end
  end

  always @(posedge spi_csn_core) begin
    #0.5;
    if (spi_csn_core === 1'b1) begin
      check(spi_miso === 1'b0, "MISO not 0 after spi_csn rose");
    end
  end

  // One frame: command, address, then data words (writes) or 8 turnaround
  // clocks and data words (reads). A cut frame ends after cut_edges clocks.
  task automatic spi_frame(input logic [7:0] command, input logic [15:0] address, input logic [31:0] words [$],
                           input int read_count = 0, input int cut_edges = 0);
    logic bits [$];
    logic sampled [$];
    int   total;
    int   data_start;

    bits = {};
    for (int bit_index = 7; bit_index >= 0; bit_index--) bits.push_back(command[bit_index]);
    for (int bit_index = 15; bit_index >= 0; bit_index--) bits.push_back(address[bit_index]);
    if (command == READ) begin
      for (int bit_index = 0; bit_index < 8 + 32 * read_count; bit_index++) bits.push_back(1'b0);
      data_start = 32;
    end else begin
      foreach (words[index]) begin
        for (int bit_index = 31; bit_index >= 0; bit_index--) bits.push_back(words[index][bit_index]);
      end
      data_start = bits.size();
    end
    total = (cut_edges > 0) ? cut_edges : bits.size();

    // csn and the first bit are launched together, as on a falling edge, and
    // each later bit on the falling edge before its rising edge. csn_delay is
    // never above mosi_delay here.
    #(csn_delay) spi_csn = 1'b0;
    #(mosi_delay - csn_delay) spi_mosi = bits[0];
    sampled = {};
    for (int edge_index = 0; edge_index < total; edge_index++) begin
      #(sck_period / 2.0 - mosi_delay) spi_sck = 1'b1;
      sampled.push_back(miso_board);
      #(sck_period / 2.0) spi_sck = 1'b0;
      if (edge_index + 1 < total) begin
        #(mosi_delay) spi_mosi = (edge_index + 1 < bits.size()) ? bits[edge_index + 1] : 1'b0;
      end
    end

    // csn rises after the last falling edge and stays high for a period
    #(csn_delay) spi_csn = 1'b1;
    #(sck_period + 0.5);

    // MISO is 0 outside the data of a read. The host samples bit 31 of the
    // first word on the 33rd edge.
    read_words = {};
    for (int edge_index = 0; edge_index < total; edge_index++) begin
      if (command != READ || edge_index < data_start) begin
        if (sampled[edge_index] !== 1'b0) miso_stray++;
      end
    end
    if (command == READ) begin
      for (int word = 0; word < read_count; word++) begin
        logic [31:0] value;
        if (data_start + 32 * (word + 1) > total) break;
        for (int bit_index = 0; bit_index < 32; bit_index++) begin
          value[31 - bit_index] = sampled[data_start + 32 * word + bit_index];
        end
        read_words.push_back(value);
      end
    end
  endtask

  task automatic spi_write(input logic [15:0] address, input logic [31:0] words [$]);
    spi_frame(WRITE, address, words);
  endtask

  task automatic spi_write1(input logic [15:0] address, input logic [31:0] value);
    spi_frame(WRITE, address, '{value});
  endtask

  task automatic spi_read(input logic [15:0] address, input int count);
    spi_frame(READ, address, '{}, count);
  endtask

  function automatic logic [31:0] spi_read1_value();
    return read_words.size() > 0 ? read_words[0] : 32'hxxxx_xxxx;
  endfunction

  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    spi_read(address, 1);
    check(read_words.size() == 1 && read_words[0] === expected,
          $sformatf("%s: read %h at %h, expected %h", what, spi_read1_value(), address, expected));
  endtask

  // ==========================================================================
  // Helpers
  // ==========================================================================

  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_CTRL        = 16'h0001;
  localparam logic [15:0] ADDR_CMD         = 16'h0002;
  localparam logic [15:0] ADDR_STATUS      = 16'h0003;
  localparam logic [15:0] ADDR_FLAGS       = 16'h0004;
  localparam logic [15:0] ADDR_IRQ_EN      = 16'h0005;
  localparam logic [15:0] ADDR_OFFSET0     = 16'h0006;
  localparam logic [15:0] ADDR_OFFSET1     = 16'h0007;
  localparam logic [15:0] ADDR_BIST_RESULT = 16'h000C;
  localparam logic [15:0] ADDR_BIN_COUNT   = 16'h000D;
  localparam logic [15:0] ADDR_UPD_COUNT   = 16'h000E;
  localparam logic [15:0] ADDR_MEM_CYCLES  = 16'h0012;
  localparam logic [31:0] CHIP_ID          = 32'h464C_4353;

  localparam int FLAG_ACCESS_ERR   = 2;
  localparam int FLAG_BIST_DONE    = 3;
  localparam int FLAG_BIST_FAIL    = 4;
  localparam int FLAG_BIST_REFUSED = 5;
  localparam int FLAG_PHOTON_LOST  = 6;

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic chip_reset();
    spi_csn = 1'b1;
    spi_sck = 1'b0;
    #3 rst_n = 1'b0;
    #100 rst_n = 1'b1;
  endtask

  task automatic wait_ready();
    int guard = 0;
    while (!(u_regs.ready === 1'b1) && guard < 5000) begin
      @(posedge clk_core);
      guard++;
    end
    check(guard < 5000, "STATUS.ready never rose");
  endtask

  // A frame starts at a chosen fraction of a core period after a core edge.
  task automatic align_phase(input int phase, input int phases);
    @(posedge clk_core);
    #(8.333 * phase / phases + 0.07);
  endtask

  task automatic clear_flags();
    spi_write1(ADDR_FLAGS, 32'h0000_0FFF);
  endtask

  function automatic logic [31:0] pattern(input int seed);
    return {seed[7:0] ^ 8'h5A, 8'(seed * 37), 8'(seed * 91 + 3), ~seed[7:0]};
  endfunction

  // ==========================================================================
  // Per-phase frame checks
  // ==========================================================================

  task automatic frame_suite(input int phase, input int phases);
    int          count_before;
    int          writes_before;
    logic [31:0] value;
    logic [31:0] words [$];
    logic [11:0] base;
    logic [15:0] address;
    logic [8:0]  offset_a;
    logic [8:0]  offset_b;
    real         csn_saved;

    base = 12'(phase * 24 + 16);
    csn_saved = csn_delay;

    // register write and read back
    align_phase(phase, phases);
    value = pattern(phase) & 32'h0000_0FFF;
    count_before = requests;
    spi_write1(ADDR_IRQ_EN, value);
    check(requests == count_before + 1, $sformatf("IRQ_EN write made %0d requests", requests - count_before));
    align_phase(phase, phases);
    read_expect(ADDR_IRQ_EN, value, "IRQ_EN");
    spi_write1(ADDR_IRQ_EN, 32'h0);

    // even word count to OFFSET0 and OFFSET1, read back as a pair
    align_phase(phase, phases);
    offset_a = 9'(phase * 7 + 1);
    offset_b = 9'(phase * 11 + 300);
    spi_write(ADDR_OFFSET0, '{32'(offset_a), 32'(offset_b)});
    align_phase(phase, phases);
    count_before = requests;
    spi_read(ADDR_OFFSET0, 2);
    check(requests == count_before + 3, $sformatf("two-word read made %0d requests", requests - count_before));
    check(read_words.size() == 2 && read_words[0] == 32'(offset_a) && read_words[1] == 32'(offset_b),
          $sformatf("OFFSET0 and OFFSET1 read back as %p", read_words));
    check(offset0 == offset_a && offset1 == offset_b, "offset outputs");

    // odd word count to wgt0, read back
    align_phase(phase, phases);
    words = '{pattern(phase + 1), pattern(phase + 2), pattern(phase + 3)};
    writes_before = u_bus_p0.writes;
    spi_write(16'h1400 + 16'(base), words);
    check(u_bus_p0.writes == writes_before + 3, "three words written to wgt0");
    check(u_bus_p0.memory[12'h200 + base] == words[0] && u_bus_p0.memory[12'h200 + base + 2] == words[2],
          "wgt0 words at their bus addresses");
    align_phase(phase, phases);
    spi_read(16'h1400 + 16'(base), 3);
    check(read_words.size() == 3 && read_words[0] == words[0] && read_words[1] == words[1] && read_words[2] == words[2],
          "wgt0 read back");

    // single-word write with csn rising at the earliest time: one write, none
    // at the next address
    align_phase(phase, phases);
    csn_delay = 0.0;
    address = 16'h1600 + 16'(base);
    value = pattern(phase + 40);
    writes_before = u_bus_p1.writes;
    u_bus_p1.memory[12'h200 + base + 1] = 32'h0BAD_0BAD;
    spi_write1(address, value);
    wait_cycles(20);
    check(u_bus_p1.writes == writes_before + 1, $sformatf("single write gave %0d writes", u_bus_p1.writes - writes_before));
    check(u_bus_p1.last_write_addr == 12'h200 + base && u_bus_p1.last_write_data == value, "single write address and data");
    check(u_bus_p1.memory[12'h200 + base + 1] == 32'h0BAD_0BAD, "no write at address + 1");
    csn_delay = csn_saved;

    // a burst of reads across registers
    align_phase(phase, phases);
    spi_read(ADDR_ID, 4);
    check(read_words.size() == 4 && read_words[0] == CHIP_ID && read_words[2] == 32'h0, "ID and CMD in a burst");

    // bad commands: nothing crosses and MISO stays 0
    for (int index = 0; index < 3; index++) begin
      logic [7:0] bad_command;
      bad_command = (index == 0) ? 8'h05 : (index == 1) ? 8'h00 : 8'hFF;
      align_phase(phase, phases);
      count_before = requests;
      spi_frame(bad_command, ADDR_IRQ_EN, '{32'hFFFF_FFFF, 32'h1234_5678});
      check(requests == count_before, $sformatf("command %h made a request", bad_command));
    end

    // frames cut short: a partial word is discarded, and so is a header
    align_phase(phase, phases);
    count_before = requests;
    writes_before = u_bus_p0.writes;
    spi_frame(WRITE, 16'h1400 + 16'(base), '{32'hFFFF_FFFF}, 0, 24 + 20 + phase);
    spi_frame(WRITE, 16'h1400 + 16'(base), '{32'hFFFF_FFFF}, 0, 12 + phase);
    check(requests == count_before, "cut write frames made a request");
    check(u_bus_p0.writes == writes_before, "cut write frame wrote");
    align_phase(phase, phases);
    spi_frame(READ, ADDR_ID, '{}, 1, 28 + phase % 4);
    check(requests == count_before + 1, "cut read frame after its address made one request");
    align_phase(phase, phases);
    spi_read(16'h1400 + 16'(base), 1);
    check(read_words.size() == 1 && read_words[0] == words[0], "read after cut frames");
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int          count_before;
    int          writes_before;
    int          reads_before;
    logic [31:0] value;

    u_bus_p0.grant_delay   = 0;
    u_bus_p1.grant_delay   = 1;
    u_bus_upd.grant_delay  = 1;
    u_bus_corr.grant_delay = 0;

    // ------------------------------------------------------------------ reset
    chip_reset();
    csn_delay = 1.0;

    // no control output is unknown once the resets have acted
    wait_cycles(4);
    check(!$isunknown({spi_miso, req_toggle, req_we, req_addr, req_wdata, rsp_rdata, run, corr_en, upd_auto,
                       fe_reset, dp_reset, offset0, offset1, upd_start, hclr_start0, hclr_start1, bist_start,
                       bin_count_we, clear_active, clear_addr, p0_host_req, p1_host_req, upd_host_req,
                       corr_host_req, p0_host_addr, irq, status, core_rst_n, dp_rst_n, fe_rst_n, spi_rst_n}),
          "an output is unknown after reset");

    // the first transfer after rst_n reads ID
    #37;
    read_expect(ADDR_ID, CHIP_ID, "first read after rst_n");
    wait_ready();
    wait_cycles(2);
    check(clear_runs == 1, $sformatf("%0d clear runs after rst_n", clear_runs));
    wait_cycles(20);
    check(status[0] === 1'b1, "status[0] shows ready");

    // --------------------------------------------------------- frame checks
    // Setups 2 to 4 drop spi_csn with the first bit 22 ns after a falling
    // edge, 3 ns before the first rising edge, and release the frame reset
    // 0, 6 or 25 ns later, the last just before the next falling edge.
    for (int setup = 0; setup < 5; setup++) begin
      sck_period     = (setup == 1) ? 130.0 : 50.0;
      csn_delay      = (setup < 2) ? 1.0 : 22.0;
      csn_path_delay = (setup == 3) ? 6.0 : (setup == 4) ? 25.0 : 0.0;
      for (int phase = 0; phase < 8; phase++) begin
        mosi_delay = (phase % 2 == 0) ? 2.0 : 21.5;
        miso_delay = (phase % 4 < 2) ? 1.3 : 29.0;
        if (setup == 1) begin
          mosi_delay = mosi_delay * 2.0;
        end else if (setup >= 2) begin
          mosi_delay = 22.0;
        end
        frame_suite(phase, 8);
      end
    end
    csn_delay      = 1.0;
    csn_path_delay = 0.0;

    sck_period = 50.0;
    mosi_delay = 5.0;
    miso_delay = 1.3;
    check(miso_stray == 0, $sformatf("MISO high %0d times outside read data", miso_stray));

    // ------------------------------------------- read latency with slow grants
    u_bus_p0.grant_delay = 2;
    u_bus_corr.grant_delay = 2;
    for (int index = 0; index < 4; index++) begin
      spi_read(16'h1000 + 16'(index * 5), 4);
      for (int word = 0; word < 4; word++) begin
        check(read_words[word] == u_bus_p0.memory[12'(index * 5 + word)], "hist0 read with a two-cycle grant");
      end
    end
    u_bus_p0.grant_delay = 0;
    u_bus_corr.grant_delay = 0;

    // ---------------------------------------------------------- memory map
    spi_read(16'h2000 + 16'h1F3, 1);
    check(spi_read1_value() == u_bus_upd.memory[12'h1F3], "pat pattern word");
    spi_read(16'h2200 + 16'h004, 1);
    check(spi_read1_value() == u_bus_upd.memory[12'h204], "pat staged word");
    spi_read(16'h3000 + 16'h21D, 1);
    check(spi_read1_value() == u_bus_corr.memory[12'h21D], "accumulator word");
    spi_read(16'h4000 + 16'h1FF, 1);
    check(spi_read1_value() == u_bus_corr.memory[12'h9FF], "hst word");
    spi_read(16'h1200 + 16'h010, 1);
    check(spi_read1_value() == u_bus_p1.memory[12'h010], "hist1 word");

    // the spare words of a lag read 0 without a bus access
    reads_before = u_bus_corr.reads;
    read_expect(16'h3000 + 16'h0E, 32'h0, "spare word 6");
    read_expect(16'h3000 + 16'h0F, 32'h0, "spare word 7");
    check(u_bus_corr.reads == reads_before + 1, "spare words fetched from the bus");

    // unmapped addresses read 0 and raise no flag
    clear_flags();
    read_expect(16'h0013, 32'h0, "unmapped register");
    read_expect(16'h0800, 32'h0, "unmapped window");
    read_expect(16'h3440, 32'h0, "beyond the accumulators");
    read_expect(ADDR_FLAGS, 32'h0, "no flag for unmapped reads");

    // histogram writes are ignored without an error
    writes_before = u_bus_p0.writes;
    spi_write1(16'h1005, 32'hFFFF_FFFF);
    wait_cycles(20);
    check(u_bus_p0.writes == writes_before, "histogram write reached the bus");
    read_expect(ADDR_FLAGS, 32'h0, "no flag for a histogram write");

    // ------------------------------------------------------------ refusals
    // correlator running: accumulator and history refused
    spi_write1(ADDR_CTRL, 32'h0000_0002);
    check(corr_en === 1'b1, "corr_en set");
    reads_before = u_bus_corr.reads;
    writes_before = u_bus_corr.writes;
    read_expect(16'h3000, 32'h0, "accumulator read while corr_en");
    spi_write1(16'h4004, 32'h1234_5678);
    wait_cycles(20);
    check(u_bus_corr.reads == reads_before && u_bus_corr.writes == writes_before, "refused accesses reached the bus");
    read_expect(ADDR_FLAGS, 32'h1 << FLAG_ACCESS_ERR, "access_err after refusal");
    count_before = bin_count_writes;
    spi_write1(ADDR_BIN_COUNT, 32'h0000_8000);
    wait_cycles(20);
    check(bin_count_writes == count_before, "BIN_COUNT written while the correlator runs");
    spi_write1(ADDR_CTRL, 32'h0);
    clear_flags();

    corr_busy = 1'b1;
    read_expect(16'h4010, 32'h0, "history read while corr_busy");
    read_expect(ADDR_FLAGS, 32'h1 << FLAG_ACCESS_ERR, "access_err while corr_busy");
    corr_busy = 1'b0;
    clear_flags();
    spi_write1(ADDR_BIN_COUNT, 32'h0000_8000);
    wait_cycles(20);
    check(bin_count_writes == count_before + 1 && bin_count_written == 32'h0000_8000, "BIN_COUNT written while idle");
    read_expect(ADDR_BIN_COUNT, bin_count, "BIN_COUNT reads the correlator's count");
    read_expect(ADDR_FLAGS, 32'h0, "no error for an allowed access");

    // data-path reset: every memory refused, then the clear
    count_before = clear_runs;
    spi_write1(ADDR_CTRL, 32'h0000_0200);
    wait_cycles(4);
    check(dp_rst_n === 1'b0, "dp_rst_n follows CTRL.dp_reset");
    writes_before = u_bus_p0.writes;
    read_expect(16'h1400, 32'h0, "wgt0 read in data-path reset");
    spi_write1(16'h1401, 32'h5555_AAAA);
    read_expect(ADDR_FLAGS, 32'h1 << FLAG_ACCESS_ERR, "access_err in data-path reset");
    clear_flags();
    spi_write1(ADDR_CTRL, 32'h0);
    read_expect(16'h2003, 32'h0, "pat read during the clear");
    read_expect(ADDR_FLAGS, 32'h1 << FLAG_ACCESS_ERR, "access_err during the clear");
    check(u_bus_p0.writes == writes_before, "write reached the bus in reset");
    wait_ready();
    wait_cycles(5);
    check(clear_runs == count_before + 1, "one clear after the data-path reset");
    clear_flags();

    // ------------------------------------------------------------ commands
    count_before = upd_starts;
    spi_write1(ADDR_CMD, 32'h0000_0007);
    wait_cycles(10);
    check(upd_starts == count_before + 1 && hclr_starts0 == 1 && hclr_starts1 == 1, "command pulses");
    read_expect(ADDR_CMD, 32'h0, "CMD reads 0");

    // BIST refused while running, then taken when idle
    spi_write1(ADDR_CTRL, 32'h0000_0001);
    spi_write1(ADDR_CMD, 32'h0000_0008);
    wait_cycles(10);
    check(bist_starts == 0, "bist_start passed while running");
    read_expect(ADDR_FLAGS, 32'h1 << FLAG_BIST_REFUSED, "bist_refused");
    spi_write1(ADDR_CTRL, 32'h0);
    clear_flags();
    photon_busy1 = 1'b1;
    spi_write1(ADDR_CMD, 32'h0000_0008);
    wait_cycles(10);
    check(bist_starts == 0, "bist_start passed while a photon path is busy");
    photon_busy1 = 1'b0;
    clear_flags();

    count_before = clear_runs;
    bist_result_next = 9'h024;
    spi_write1(ADDR_IRQ_EN, 32'h1 << FLAG_BIST_FAIL);
    spi_write1(ADDR_CMD, 32'h0000_0008);
    wait_cycles(10);
    check(bist_starts == 1, "bist_start when idle");
    read_expect(16'h1400, 32'h0, "memory read during BIST");
    wait_ready();
    wait_cycles(40);
    check(clear_runs == count_before + 1, "one clear after BIST");
    read_expect(ADDR_BIST_RESULT, 32'h0001_0024, "BIST_RESULT");
    check(status[2:1] === 2'b11 && irq === 1'b1, "status pins and irq after a failing BIST");
    spi_write1(ADDR_FLAGS, 32'h0000_0FFF);
    wait_cycles(20);
    check(status[2:1] === 2'b00 && irq === 1'b0, "status pins and irq after FLAGS cleared");
    spi_write1(ADDR_IRQ_EN, 32'h0);

    // ------------------------------------------------------ flags and counts
    @(negedge clk_core);
    photon_lost_evt = 1'b1;
    @(negedge clk_core);
    photon_lost_evt = 1'b0;
    read_expect(ADDR_FLAGS, 32'h1 << FLAG_PHOTON_LOST, "photon_lost set");
    spi_write1(ADDR_FLAGS, 32'h1 << FLAG_PHOTON_LOST);
    read_expect(ADDR_FLAGS, 32'h0, "photon_lost cleared by writing 1");

    for (int index = 0; index < 3; index++) begin
      @(negedge clk_core);
      upd_done = 1'b1;
      @(negedge clk_core);
      upd_done = 1'b0;
    end
    read_expect(ADDR_UPD_COUNT, 32'd3, "UPD_COUNT");
    spi_write1(ADDR_CTRL, 32'h0000_0200);
    spi_write1(ADDR_CTRL, 32'h0);
    read_expect(ADDR_UPD_COUNT, 32'd0, "UPD_COUNT after the data-path reset");
    wait_ready();
    clear_flags();

    spi_read(ADDR_MEM_CYCLES, 1);
    value = spi_read1_value();
    @(negedge clk_core);
    mem_active = 1'b1;
    repeat (100) @(negedge clk_core);
    mem_active = 1'b0;
    read_expect(ADDR_MEM_CYCLES, value + 32'd100, "MEM_CYCLES counts enabled cycles");

    spi_read(16'h0008, 10);
    check(read_words[0] == 32'h1111 && read_words[1] == 32'h2222 && read_words[2] == 32'h3333 &&
          read_words[3] == 32'h4444, "loss counters");
    check(read_words[7] == 32'h0304_0102 && read_words[8] == 32'h0708_0506 && read_words[9] == 32'h2,
          "update results");

    // -------------------------------------------------- 16-cycle rule
    // ready toggles faster than the pin may: the pin keeps 16 cycles between
    // changes and then settles on the final level.
    count_before = pin_changes;
    for (int index = 0; index < 300; index++) begin
      @(negedge clk_core);
      fe_busy = ($urandom_range(0, 5) == 0) ? ~fe_busy : fe_busy;
    end
    fe_busy = 1'b1;
    wait_cycles(40);
    check(status[0] === 1'b0, "status[0] settles low");
    check(pin_changes > count_before + 4, "pins changed during the toggling");
    @(negedge clk_core);
    fe_busy = 1'b0;
    wait_cycles(40);
    check(status[0] === 1'b1, "status[0] settles high");
    for (int index = 0; index < 100; index++) begin
      @(negedge clk_core);
      sat_evt = 4'($urandom_range(0, 15) == 0);
    end
    sat_evt = '0;
    spi_write1(ADDR_IRQ_EN, 32'h0000_0F00);
    spi_write1(ADDR_FLAGS, 32'h0000_0F00);
    spi_write1(ADDR_IRQ_EN, 32'h0);

    // ------------------------------------------------- reset in mid-frame
    // The host drops the frame when the chip resets, and nothing of it may
    // reach the registers.
    spi_write1(ADDR_IRQ_EN, 32'h0000_0555);
    count_before = requests;
    fork
      spi_frame(WRITE, ADDR_IRQ_EN, '{32'h0000_0AAA, 32'h0000_0FFF}, 0, 52);
      begin
        #2400;
        rst_n = 1'b0;
        #300;
        rst_n = 1'b1;
      end
    join
    check(requests == count_before, "a frame cut by rst_n made a request");
    #41;
    read_expect(ADDR_ID, CHIP_ID, "first read after a reset in mid-frame");
    read_expect(ADDR_IRQ_EN, 32'h0, "IRQ_EN reset");
    wait_ready();

    $display("host_tb: read latency at most %0d core cycles, %0d requests", latency_max, requests);
    check(latency_max > 0 && latency_max < 48, "read latency inside the 8 turnaround clocks");
    if (errors == 0) begin
      $display("host_tb: %0d checks, 1 passed, 0 failed", checks);
    end else begin
      $display("host_tb: %0d checks, 0 passed, 1 failed (%0d errors)", checks, errors);
      $error("host_tb failed");
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("host_tb: watchdog expired");
    $error("host_tb watchdog");
    $finish;
  end

endmodule
