// ============================================================================
// tb_common.sv : smoke test of the SRAM wrappers and clock cells
// ============================================================================

`timescale 1ns/1ps

module tb_common;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   errors = 0;

  always #4.166 clk = ~clk;

  // ==========================================================================
  // Wrappers under test
  // ==========================================================================

  logic        men, wen;
  logic [8:0]  addr;
  logic [63:0] wdata, bmask;
  logic        bist_en, bist_men, bist_wen;
  logic [8:0]  bist_addr;
  logic [63:0] bist_wdata;

  logic [31:0] rdata_512x32, bist_rdata_512x32;
  logic [63:0] rdata_512x64, bist_rdata_512x64;
  logic [63:0] rdata_256x64, bist_rdata_256x64;
  logic [31:0] rdata_2p, bist_rdata_2p;
  logic [3:0]  active;

  logic        a_men, b_men;
  logic [8:0]  a_addr, b_addr;
  logic [31:0] b_wdata;

  flcs_sram_1p512x32 u_sram_512x32 (
    .clk, .rst_n, .scan_en(1'b0), .men, .wen, .addr, .wdata(wdata[31:0]), .bmask(bmask[31:0]), .rdata(rdata_512x32),
    .bist_en, .bist_men, .bist_wen, .bist_addr, .bist_wdata(bist_wdata[31:0]),
    .bist_rdata(bist_rdata_512x32), .active(active[0])
  );

  flcs_sram_1p512x64 u_sram_512x64 (
    .clk, .rst_n, .scan_en(1'b0), .men, .wen, .addr, .wdata, .bmask, .rdata(rdata_512x64),
    .bist_en, .bist_men, .bist_wen, .bist_addr, .bist_wdata,
    .bist_rdata(bist_rdata_512x64), .active(active[1])
  );

  flcs_sram_1p256x64 u_sram_256x64 (
    .clk, .rst_n, .scan_en(1'b0), .men, .wen, .addr(addr[7:0]), .wdata, .bmask, .rdata(rdata_256x64),
    .bist_en, .bist_men, .bist_wen, .bist_addr(bist_addr[7:0]), .bist_wdata,
    .bist_rdata(bist_rdata_256x64), .active(active[2])
  );

  flcs_sram_2p512x32 u_sram_2p (
    .clk, .rst_n, .scan_en(1'b0), .a_men, .a_addr, .a_rdata(rdata_2p), .b_men, .b_addr, .b_wdata,
    .bist_en, .bist_men, .bist_wen, .bist_addr, .bist_wdata(bist_wdata[31:0]),
    .bist_rdata(bist_rdata_2p), .active(active[3])
  );

  logic [3:0] sync_d, sync_q;
  logic       gate_en, test_en, gclk;
  logic       mux_sel, mux_clk;
  logic       slow_clk = 1'b0;
  int         gated_edges = 0;

  always #10 slow_clk = ~slow_clk;

  flcs_sync #(.WIDTH(4), .STAGES(3)) u_sync (.clk, .rst_n, .d(sync_d), .q(sync_q));
  flcs_icg u_icg (.clk, .en(gate_en), .test_en, .gclk);
  flcs_clkmux u_clkmux (.clk0(clk), .clk1(slow_clk), .sel(mux_sel), .clk(mux_clk));

  always @(posedge gclk) gated_edges++;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic logic [63:0] pattern(input int index);
    return {index[15:0] ^ 16'hA5C3, ~index[15:0], index[15:0] * 16'd7 + 16'd3, index[15:0]};
  endfunction

  task automatic idle();
    men = 1'b0; wen = 1'b0; a_men = 1'b0; b_men = 1'b0;
    bist_men = 1'b0; bist_wen = 1'b0;
  endtask

  task automatic check(input string what, input logic [63:0] got, input logic [63:0] expected);
    if (got !== expected) begin
      $display("BENCH FAIL %s: got %h expected %h", what, got, expected);
      errors++;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    idle();
    addr = '0; wdata = '0; bmask = '1; bist_en = 1'b0; bist_addr = '0; bist_wdata = '0;
    a_addr = '0; b_addr = '0; b_wdata = '0;
    sync_d = 4'h0; gate_en = 1'b0; test_en = 1'b0; mux_sel = 1'b0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    @(posedge clk);

    // functional write then read, 1P and 2P
    for (int i = 0; i < 16; i++) begin
      @(negedge clk);
      men = 1'b1; wen = 1'b1; addr = 9'(i * 17); wdata = pattern(i); bmask = '1;
      b_men = 1'b1; b_addr = 9'(i * 31); b_wdata = pattern(i + 100);
    end
    @(negedge clk);
    idle();

    // partial write through the bit mask
    @(negedge clk);
    men = 1'b1; wen = 1'b1; addr = 9'(3 * 17); wdata = '0; bmask = 64'h0000_FFFF_0000_FFFF;
    @(negedge clk);
    idle();

    // Read data for the request of cycle i is checked in cycle i + 2.
    for (int i = 0; i < 18; i++) begin
      @(negedge clk);
      if (i >= 2) begin
        automatic int          index = i - 2;
        automatic logic [63:0] want = pattern(index);
        if (index == 3) want = want & 64'hFFFF_0000_FFFF_0000;
        check($sformatf("1p512x32[%0d]", index), {32'h0, rdata_512x32}, {32'h0, want[31:0]});
        check($sformatf("1p512x64[%0d]", index), rdata_512x64, want);
        if (index * 17 < 256) check($sformatf("1p256x64[%0d]", index), rdata_256x64, want);
        check($sformatf("2p512x32[%0d]", index), {32'h0, rdata_2p}, pattern(index + 100) & 64'hFFFF_FFFF);
      end
      if (i < 16) begin
        men = 1'b1; wen = 1'b0; addr = 9'(i * 17);
        a_men = 1'b1; a_addr = 9'(i * 31);
      end else begin
        idle();
      end
    end
    repeat (4) @(posedge clk);

    // read data holds without a new read
    @(negedge clk);
    check("1p512x32 hold", {32'h0, rdata_512x32}, {32'h0, pattern(15) & 64'hFFFF_FFFF});

    // BIST write and read, with the enable change guarded
    @(negedge clk);
    bist_en = 1'b1;
    repeat (3) @(negedge clk);
    for (int i = 0; i < 8; i++) begin
      bist_men = 1'b1; bist_wen = 1'b1; bist_addr = 9'(200 + i); bist_wdata = ~pattern(i);
      @(negedge clk);
    end
    // BIST reads take one more cycle for the input register.
    for (int i = 0; i < 11; i++) begin
      if (i >= 3) begin
        automatic int          index = i - 3;
        automatic logic [63:0] want = ~pattern(index);
        check($sformatf("bist 1p512x32[%0d]", index), {32'h0, bist_rdata_512x32}, {32'h0, want[31:0]});
        check($sformatf("bist 1p512x64[%0d]", index), bist_rdata_512x64, want);
        check($sformatf("bist 1p256x64[%0d]", index), bist_rdata_256x64, want);
        check($sformatf("bist 2p512x32[%0d]", index), {32'h0, bist_rdata_2p}, {32'h0, want[31:0]});
      end
      bist_men = (i < 8); bist_wen = 1'b0; bist_addr = 9'(200 + i);
      @(negedge clk);
    end
    bist_men = 1'b0;
    repeat (4) @(negedge clk);

    // enables held during the switch back must not reach the macro
    bist_men = 1'b1; bist_wen = 1'b1; bist_en = 1'b0;
    @(negedge clk);
    if (active !== 4'b0000) begin
      $display("BENCH FAIL active %b in the cycle after the BIST enable change", active);
      errors++;
    end
    bist_men = 1'b0;
    @(negedge clk);

    // BIST writes are visible on the functional side
    men = 1'b1; wen = 1'b0; addr = 9'(203); a_men = 1'b1; a_addr = 9'(203);
    @(negedge clk);
    idle();
    @(negedge clk);
    check("1p512x64 after bist", rdata_512x64, ~pattern(3));
    check("2p512x32 after bist", {32'h0, rdata_2p}, {32'h0, ~pattern(3) & 64'hFFFF_FFFF});

    // synchronizer latency
    @(negedge clk);
    sync_d = 4'hA;
    @(negedge clk);
    @(negedge clk);
    check("sync after 2", {60'h0, sync_q}, 64'h0);
    @(negedge clk);
    check("sync after 3", {60'h0, sync_q}, 64'hA);

    // clock gate and test enable
    gated_edges = 0;
    repeat (10) @(negedge clk);
    check("gated edges off", 64'(gated_edges), 64'd0);
    gate_en = 1'b1;
    repeat (10) @(negedge clk);
    check("gated edges on", 64'(gated_edges), 64'd10);
    gate_en = 1'b0;
    test_en = 1'b1;
    gated_edges = 0;
    repeat (5) @(negedge clk);
    check("gated edges test", 64'(gated_edges), 64'd5);
    test_en = 1'b0;

    // clock mux
    mux_sel = 1'b1;
    #1;
    check("clkmux sel 1", {63'h0, mux_clk}, {63'h0, slow_clk});
    mux_sel = 1'b0;
    #1;
    check("clkmux sel 0", {63'h0, mux_clk}, {63'h0, clk});

    repeat (4) @(posedge clk);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #100000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
