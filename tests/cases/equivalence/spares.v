// ============================================================================
// spares.v : one used spare, an unused group and a spare driving a port
// ============================================================================
module spares (a, b, y, z);
  input a;
  input b;
  output y;
  output z;
  wire lo;
  wire used;
  wire idle;
  sg13g2_tielo spare_g01_tie0 (.L_LO(lo));
  sg13g2_inv_1 spare_g01_inv0 (.Y(used), .A(a));
  sg13g2_nand2_1 keep_gate (.Y(y), .A(used), .B(b));
  sg13g2_inv_1 spare_g01_inv1 (.Y(idle), .A(lo));
  sg13g2_nor2_1 spare_g01_nor0 (.Y(), .A(idle), .B(lo));
  sg13g2_sdfrbpq_1 spare_g01_flop (.CLK(a), .D(lo), .RESET_B(lo), .SCD(lo), .SCE(lo));
  sg13g2_buf_4 spare_g02_buf (.X(z), .A(b));
endmodule
