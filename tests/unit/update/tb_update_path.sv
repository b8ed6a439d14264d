// ============================================================================
// tb_update_path.sv : behavioural photon path for the update testbench
// ============================================================================

`timescale 1ns/1ps

module tb_update_path #(
  parameter int DETECTOR   = 0,
  parameter int BIN_CYCLES = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold_en,
  input  logic [15:0] hold_bin,
  output logic [15:0] bin_index,
  output logic        held,
  input  logic        eng_req,
  input  logic [8:0]  eng_addr,
  output logic        eng_gnt,
  output logic        eng_rvalid,
  output logic [31:0] eng_rdata,
  input  logic        cpy_req,
  input  logic [8:0]  cpy_addr,
  input  logic [31:0] cpy_wdata,
  output logic        cpy_gnt,
  input  logic        host_access
);

  logic [31:0] hist [512];
  logic [31:0] wgt  [512];

  int unsigned host_wgt_reads   = 0;
  int unsigned withheld_cycles  = 0;
  int unsigned copies           = 0;
  int unsigned engine_reads     = 0;
  logic [15:0] start_index      = '0;

  // ==========================================================================
  // Bin boundaries
  // ==========================================================================

  int   phase;
  logic stopped;
  int   drain;

  assign stopped = hold_en && (bin_index == hold_bin);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_index <= start_index;
      phase     <= (BIN_CYCLES - 2 * DETECTOR) % BIN_CYCLES;
      held      <= 1'b0;
      drain     <= 0;
    end else begin
      if (!stopped) begin
        phase <= (phase == BIN_CYCLES - 1) ? 0 : phase + 1;
        if (phase == BIN_CYCLES - 1) begin
          bin_index <= bin_index + 16'd1;
        end
        drain <= 0;
        held  <= 1'b0;
      end else begin
        drain <= drain + 1;
        held  <= (drain >= 3 + DETECTOR);
      end
    end
  end

  // ==========================================================================
  // Engine histogram reads
  // ==========================================================================

  // A host access to the histogram or the weight table takes the cycle from
  // the engine and the copy.
  logic [31:0] read_pipe [2];
  logic [1:0]  valid_pipe;

  assign eng_gnt = eng_req & ~host_access;
  assign cpy_gnt = cpy_req & ~host_access;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe   <= {valid_pipe[0], eng_gnt};
      read_pipe[0] <= hist[eng_addr];
      read_pipe[1] <= read_pipe[0];
      if (eng_gnt) begin
        engine_reads <= engine_reads + 1;
      end
      if ((eng_req || cpy_req) && host_access) begin
        withheld_cycles <= withheld_cycles + 1;
      end
      if (cpy_gnt) begin
        wgt[cpy_addr] <= cpy_wdata;
        copies        <= copies + 1;
      end
    end
  end

  assign eng_rvalid = valid_pipe[1];
  assign eng_rdata  = read_pipe[1];

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(eng_gnt && !held))
        else $error("path %0d: engine read while the path runs", DETECTOR);
      assert (!(cpy_gnt && !held))
        else $error("path %0d: table copy while the path runs", DETECTOR);
    end
  end

endmodule
