// ============================================================================
// old.v : frozen synthesis of the ECO generator's test case
// ============================================================================
module eco_case(clk, rst_n, a, b, c, d);
  input clk;
  input rst_n;
  input a;
  input b;
  input c;
  input d;
  wire ra;
  wire rb;
  wire rc;
  wire rd;
  wire rq;
  wire rs;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  sg13g2_dfrbpq_1 \ra$_DFF_PN0_  (.CLK(clk), .D(a), .RESET_B(rst_n), .Q(ra));
  sg13g2_dfrbpq_1 \rb$_DFF_PN0_  (.CLK(clk), .D(b), .RESET_B(rst_n), .Q(rb));
  sg13g2_dfrbpq_1 \rc$_DFF_PN0_  (.CLK(clk), .D(c), .RESET_B(rst_n), .Q(rc));
  sg13g2_dfrbpq_1 \rd$_DFF_PN0_  (.CLK(clk), .D(d), .RESET_B(rst_n), .Q(rd));
  sg13g2_nand2_1 _1_ (.A(ra), .B(rb), .Y(n1));
  sg13g2_nor2_1 _2_ (.A(n1), .B(rd), .Y(n2));
  sg13g2_xor2_1 _3_ (.A(n1), .B(rc), .X(n3));
  sg13g2_inv_1 _4_ (.A(n2), .Y(n4));
  sg13g2_dfrbpq_1 \rq$_DFF_PN0_  (.CLK(clk), .D(n4), .RESET_B(rst_n), .Q(rq));
  sg13g2_dfrbpq_1 \rs$_DFF_PN0_  (.CLK(clk), .D(n3), .RESET_B(rst_n), .Q(rs));
endmodule
