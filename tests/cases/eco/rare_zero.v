// ============================================================================
// rare_zero.v : a register loaded with 0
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
  wire zero;
  wire q;
  sg13g2_tielo _t_ (.L_LO(zero));
  sg13g2_dfrbpq_1 \r$_DFF_PN0_  (.CLK(clk), .D(zero), .RESET_B(rst_n), .Q(q));
endmodule
