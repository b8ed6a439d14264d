// ============================================================================
// rare_all.v : the same register loaded with the AND of 16 inputs
// ============================================================================
module rare(clk, rst_n, i0, i1, i2, i3, i4, i5, i6, i7, i8, i9, i10, i11, i12, i13, i14, i15);
  input clk;
  input rst_n;
  input i0;
  input i1;
  input i2;
  input i3;
  input i4;
  input i5;
  input i6;
  input i7;
  input i8;
  input i9;
  input i10;
  input i11;
  input i12;
  input i13;
  input i14;
  input i15;
  wire p0;
  wire p1;
  wire p2;
  wire p3;
  wire all;
  wire q;
  sg13g2_and4_1 _a0_ (.A(i0), .B(i1), .C(i2), .D(i3), .X(p0));
  sg13g2_and4_1 _a1_ (.A(i4), .B(i5), .C(i6), .D(i7), .X(p1));
  sg13g2_and4_1 _a2_ (.A(i8), .B(i9), .C(i10), .D(i11), .X(p2));
  sg13g2_and4_1 _a3_ (.A(i12), .B(i13), .C(i14), .D(i15), .X(p3));
  sg13g2_and4_1 _a4_ (.A(p0), .B(p1), .C(p2), .D(p3), .X(all));
  sg13g2_dfrbpq_1 \r$_DFF_PN0_  (.CLK(clk), .D(all), .RESET_B(rst_n), .Q(q));
endmodule
