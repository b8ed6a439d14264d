// ============================================================================
// gating_spare.v : nine of ten flops gated, three ungated spare flops
// ============================================================================
module gating_spare (clk, rst_n, en, d, q);
  input clk;
  input rst_n;
  input en;
  input [9:0] d;
  output [9:0] q;
  wire gclk;
  wire lo;
  sg13g2_slgcp_1 u_gate (.GCLK(gclk), .CLK(clk), .GATE(en), .SCE(1'b0));
  sg13g2_tielo spare_g01_tie0 (.L_LO(lo));
  sg13g2_dfrbpq_1 \q_reg[0] (.Q(q[0]), .CLK(gclk), .D(d[0]), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \q_reg[1] (.Q(q[1]), .CLK(gclk), .D(d[1]), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \q_reg[2] (.Q(q[2]), .CLK(gclk), .D(d[2]), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \q_reg[3] (.Q(q[3]), .CLK(gclk), .D(d[3]), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \q_reg[4] (.Q(q[4]), .CLK(gclk), .D(d[4]), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \q_reg[5] (.Q(q[5]), .CLK(gclk), .D(d[5]), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \q_reg[6] (.Q(q[6]), .CLK(gclk), .D(d[6]), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \q_reg[7] (.Q(q[7]), .CLK(gclk), .D(d[7]), .RESET_B(rst_n));
  sg13g2_sdfrbpq_1 \q_reg[8] (.Q(q[8]), .CLK(gclk), .D(d[8]), .RESET_B(rst_n), .SCD(1'b0), .SCE(1'b0));
  sg13g2_sdfrbpq_1 \q_reg[9] (.Q(q[9]), .CLK(clk), .D(d[9]), .RESET_B(rst_n), .SCD(1'b0), .SCE(1'b0));
  sg13g2_sdfrbpq_1 spare_g01_flop (.CLK(clk), .D(lo), .RESET_B(lo), .SCD(lo), .SCE(lo));
  sg13g2_sdfrbpq_1 spare_g02_flop (.CLK(clk), .D(lo), .RESET_B(lo), .SCD(lo), .SCE(lo));
  sg13g2_sdfrbpq_1 spare_g03_flop (.CLK(gclk), .D(lo), .RESET_B(lo), .SCD(lo), .SCE(lo));
endmodule
