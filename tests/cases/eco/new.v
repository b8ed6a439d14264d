// ============================================================================
// new.v : patched synthesis of the ECO generator's test case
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
  wire m1;
  wire m2;
  wire m3;
  wire m4;
  wire m5;
  sg13g2_dfrbpq_1 \ra$_DFF_PN0_  (.CLK(clk), .D(a), .RESET_B(rst_n), .Q(ra));
  sg13g2_dfrbpq_1 \rb$_DFF_PN0_  (.CLK(clk), .D(b), .RESET_B(rst_n), .Q(rb));
  sg13g2_dfrbpq_1 \rc$_DFF_PN0_  (.CLK(clk), .D(c), .RESET_B(rst_n), .Q(rc));
  sg13g2_dfrbpq_1 \rd$_DFF_PN0_  (.CLK(clk), .D(d), .RESET_B(rst_n), .Q(rd));
  sg13g2_nand2_1 _10_ (.A(ra), .B(rb), .Y(m1));
  sg13g2_or2_1 _11_ (.A(m1), .B(rd), .X(m2));
  sg13g2_and2_1 _12_ (.A(m2), .B(rc), .X(m3));
  sg13g2_nand2_1 _13_ (.A(ra), .B(rb), .Y(m4));
  sg13g2_xor2_1 _14_ (.A(m4), .B(rc), .X(m5));
  sg13g2_dfrbpq_1 \rq$_DFF_PN0_  (.CLK(clk), .D(m3), .RESET_B(rst_n), .Q(rq));
  sg13g2_dfrbpq_1 \rs$_DFF_PN0_  (.CLK(clk), .D(m5), .RESET_B(rst_n), .Q(rs));
endmodule
