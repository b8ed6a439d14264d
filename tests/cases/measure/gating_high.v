// ============================================================================
// gating_high.v : nine of ten flops gated behind buffers and a mux
// ============================================================================
module gating_high (clk, test_clk, test_mode, rst_n, en, d, q);
  input clk;
  input test_clk;
  input test_mode;
  input rst_n;
  input [1:0] en;
  input [9:0] d;
  output [9:0] q;
  wire [1:0] gclk;
  wire [1:0] gclk_buf;
  wire gclk_inv;
  wire gclk_mux;
  wire clk_mux;
  sg13g2_mux2_2 u_mux (.A0(clk), .A1(test_clk), .S(test_mode), .X(clk_mux));
  sg13g2_slgcp_1 u_gate_0 (.GCLK(gclk[0]), .CLK(clk_mux), .GATE(en[0]), .SCE(1'b0));
  sg13g2_slgcp_1 u_gate_1 (.GCLK(gclk[1]), .CLK(clk_mux), .GATE(en[1]), .SCE(1'b0));
  sg13g2_buf_8 u_leaf_0 (.A(gclk[0]), .X(gclk_buf[0]));
  sg13g2_buf_8 u_leaf_1 (.A(gclk_buf[0]), .X(gclk_buf[1]));
  sg13g2_inv_2 u_leaf_2 (.A(gclk[1]), .Y(gclk_inv));
  sg13g2_mux2_1 u_leaf_3 (.A0(gclk[0]), .A1(gclk[1]), .S(test_mode), .X(gclk_mux));
  sg13g2_dfrbpq_1 \q_reg[0] (.Q(q[0]), .CLK(gclk[0]), .D(d[0]), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \q_reg[1] (.Q(q[1]), .CLK(gclk_buf[1]), .D(d[1]), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \q_reg[2] (.Q(q[2]), .CLK(gclk_buf[1]), .D(d[2]), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \q_reg[3] (.Q(q[3]), .CLK(gclk_inv), .D(d[3]), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \q_reg[4] (.Q(q[4]), .CLK(gclk_inv), .D(d[4]), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \q_reg[5] (.Q(q[5]), .CLK(gclk_mux), .D(d[5]), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \q_reg[6] (.Q(q[6]), .CLK(gclk_mux), .D(d[6]), .RESET_B(rst_n));
  sg13g2_sdfrbpq_1 \q_reg[7] (.Q(q[7]), .CLK(gclk[1]), .D(d[7]), .RESET_B(rst_n), .SCD(1'b0), .SCE(1'b0));
  sg13g2_sdfrbpq_1 \q_reg[8] (.Q(q[8]), .CLK(gclk[1]), .D(d[8]), .RESET_B(rst_n), .SCD(1'b0), .SCE(1'b0));
  sg13g2_dfrbpq_1 \q_reg[9] (.Q(q[9]), .CLK(clk_mux), .D(d[9]), .RESET_B(rst_n));
  sg13g2_dllrq_1 u_latch (.Q(), .D(d[0]), .GATE_N(clk), .RESET_B(rst_n));
endmodule
