// ============================================================================
// chip_core_standin.sv : loop-back core for the pad ring test
// ============================================================================

module flcs_core (
  input  logic       fe_clk,
  input  logic       fe_sync,
  input  logic [1:0] fe_valid,
  input  logic [8:0] fe_mt0,
  input  logic [8:0] fe_mt1,
  input  logic       spi_sck,
  input  logic       spi_csn,
  input  logic       spi_mosi,
  output logic       spi_miso,
  input  logic       clk_core,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out,
  output logic       irq,
  output logic [2:0] status
);

  // Every output follows a different input, so a crossed pad shows.
  assign spi_miso = spi_mosi;
  assign scan_out = scan_in ^ {4{scan_en}};
  assign irq      = fe_sync ^ rst_n;
  assign status   = {fe_valid[1] ^ spi_csn, fe_valid[0] ^ test_mode, spi_sck ^ clk_core ^ fe_clk};

endmodule
