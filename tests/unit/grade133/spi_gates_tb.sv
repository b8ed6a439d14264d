// ============================================================================
// spi_gates_tb.sv : SPI clock gates held open by test_mode
// ============================================================================

`timescale 1ns / 1ps

module spi_gates_tb;

  logic        spi_sck   = 1'b0;
  logic        spi_csn   = 1'b1;
  logic        spi_mosi  = 1'b0;
  logic        spi_rst_n = 1'b0;
  logic        test_mode = 1'b1;
  logic [31:0] rsp_rdata = 32'h0;

  logic        spi_miso;
  logic        req_toggle;
  logic        req_we;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;

  flcs_spi dut (.*);

  int mismatches = 0;
  int enable_high = 0;
  int enable_low = 0;
  int edges = 0;

  always #25 spi_sck = ~spi_sck;

  // Both gates must pass spi_sck unchanged whatever their enables do
  always @(spi_sck or dut.request_clk or dut.wdata_clk) begin
    #0.01;
    if (spi_rst_n && (dut.request_clk !== spi_sck || dut.wdata_clk !== spi_sck))
      mismatches++;
  end

  always @(posedge spi_sck) begin
    if (spi_rst_n) begin
      edges++;
      if (dut.issue | dut.issue_write) enable_high++;
      else enable_low++;
    end
  end

  // One write frame of random words, with MOSI moved off the clock edges.
  // The frame reset follows rst_n alone in test mode, so the frame starts
  // with the release of the reset.
  task automatic send(input logic bit_value);
    #($urandom_range(1, 20));
    spi_mosi = bit_value;
    @(negedge spi_sck);
  endtask

  initial begin
    logic [23:0] header;
    void'($value$plusargs("test_mode=%b", test_mode));
    header = {8'h02, 16'h0040};
    repeat (3) @(negedge spi_sck);
    spi_rst_n = 1'b1;
    spi_csn = 1'b0;
    for (int i = 23; i >= 0; i--)
      send(header[i]);
    for (int n = 0; n < 40 * 32; n++)
      send(1'($urandom));
    spi_csn = 1'b1;
    repeat (4) @(negedge spi_sck);
    $display("SPI GATES edges %0d, enables high %0d low %0d, mismatches %0d",
             edges, enable_high, enable_low, mismatches);
    if (enable_high == 0 || enable_low == 0)
      $display("BENCH FAIL the enables never changed");
    else if (mismatches != 0)
      $display("BENCH FAIL a gated clock differs from spi_sck");
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
