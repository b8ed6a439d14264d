// ============================================================================
// gating_low.v : four of ten flops behind a clock gate
// ============================================================================
module gating_low (clk, rst_n, en, d, q);
  input clk;
  input rst_n;
  input en;
  input [9:0] d;
  output [9:0] q;
  wire gclk;
  wire clk_buf;
  sg13g2_slgcp_1 u_gate (.GCLK(gclk), .CLK(clk), .GATE(en), .SCE(1'b0));
  sg13g2_buf_4 u_root (.A(clk), .X(clk_buf));
  sg13g2_dfrbpq_1 \q_reg[0] (.Q(q[0]), .CLK(gclk), .D(d[0]), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \q_reg[1] (.Q(q[1]), .CLK(gclk), .D(d[1]), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \q_reg[2] (.Q(q[2]), .CLK(gclk), .D(d[2]), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \q_reg[3] (.Q(q[3]), .CLK(gclk), .D(d[3]), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \q_reg[4] (.Q(q[4]), .CLK(clk_buf), .D(d[4]), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \q_reg[5] (.Q(q[5]), .CLK(clk_buf), .D(d[5]), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \q_reg[6] (.Q(q[6]), .CLK(clk_buf), .D(d[6]), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \q_reg[7] (.Q(q[7]), .CLK(clk_buf), .D(d[7]), .RESET_B(rst_n));
  sg13g2_sdfrbpq_1 \q_reg[8] (.Q(q[8]), .CLK(clk), .D(d[8]), .RESET_B(rst_n), .SCD(1'b0), .SCE(1'b0));
  sg13g2_sdfrbpq_1 \q_reg[9] (.Q(q[9]), .CLK(clk), .D(d[9]), .RESET_B(rst_n), .SCD(1'b0), .SCE(1'b0));
endmodule
