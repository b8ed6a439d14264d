// ============================================================================
// host_bus_model.sv : memory owner stand-in on one host bus
// ============================================================================

`timescale 1ns/1ps

module host_bus_model (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        host_req,
  input  logic        host_we,
  input  logic [11:0] host_addr,
  input  logic [31:0] host_wdata,
  output logic        host_gnt,
  output logic        host_rvalid,
  output logic [31:0] host_rdata
);

  localparam int RD_LAT = 2;

  // Cycles from the request to the grant, 0 or 1 as the owners promise, set
  // by the testbench.
  int grant_delay = 0;

  logic [31:0] memory [4096];
  int          writes = 0;
  int          reads = 0;
  int          wait_count = 0;
  logic [11:0] last_write_addr;
  logic [31:0] last_write_data;

  logic [RD_LAT-1:0] read_pipe;
  logic [11:0]       read_addr [RD_LAT];

  initial begin
    for (int index = 0; index < 4096; index++) begin
      memory[index] = {4'hA, index[11:0], ~index[15:0]};
    end
  end

  assign host_gnt = host_req && (wait_count >= grant_delay);

  // The testbench also writes the memory, so this is a plain always block.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_count <= 0;
      read_pipe  <= '0;
    end else begin
      wait_count <= (host_req && !host_gnt) ? wait_count + 1 : 0;
      read_pipe  <= {read_pipe[RD_LAT-2:0], host_gnt && !host_we};
      read_addr[0] <= host_addr;
      for (int stage = 1; stage < RD_LAT; stage++) begin
        read_addr[stage] <= read_addr[stage-1];
      end
      if (host_gnt && host_we) begin
        memory[host_addr] <= host_wdata;
        last_write_addr   <= host_addr;
        last_write_data   <= host_wdata;
        writes            <= writes + 1;
      end
      if (host_gnt && !host_we) begin
        reads <= reads + 1;
      end
    end
  end

  // Read data is valid only in the rvalid cycle, as from a wrapper register
  // that the next access overwrites.
  assign host_rvalid = read_pipe[RD_LAT-1];
  assign host_rdata  = host_rvalid ? memory[read_addr[RD_LAT-1]] : 32'hDEAD_BEEF;

endmodule
