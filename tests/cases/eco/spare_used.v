// ============================================================================
// spare_used.v : the same with the NAND2B spare of group 01 used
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
  wire net5;
  wire net6;
  wire spare_g01_lo0;
  wire spare_g01_lo1;
  wire spare_g02_lo0;
  wire spare_g02_lo1;
  sg13g2_sdfrbpq_1 \ra$_DFF_PN0_  (.CLK(clk), .D(a), .RESET_B(rst_n), .SCD(rst_n), .SCE(rst_n), .Q(ra));
  sg13g2_sdfrbpq_1 \rb$_DFF_PN0_  (.CLK(clk), .D(b), .RESET_B(rst_n), .SCD(rst_n), .SCE(rst_n), .Q(rb));
  sg13g2_sdfrbpq_1 \rc$_DFF_PN0_  (.CLK(clk), .D(c), .RESET_B(rst_n), .SCD(rst_n), .SCE(rst_n), .Q(rc));
  sg13g2_sdfrbpq_1 \rd$_DFF_PN0_  (.CLK(clk), .D(d), .RESET_B(rst_n), .SCD(rst_n), .SCE(rst_n), .Q(rd));
  sg13g2_inv_1 rebuffer5 (.A(ra), .Y(net5));
  sg13g2_nand2b_1 _1_ (.A_N(net5), .B(rb), .Y(n1));
  sg13g2_nor2_1 _2_ (.A(n1), .B(rd), .Y(n2));
  sg13g2_xor2_1 _3_ (.A(net6), .B(rc), .X(n3));
  sg13g2_inv_2 _4_ (.A(n2), .Y(n4));
  sg13g2_buf_1 split6 (.A(n1), .X(net6));
  sg13g2_sdfrbpq_1 \rq$_DFF_PN0_  (.CLK(clk), .D(n4), .RESET_B(rst_n), .SCD(rst_n), .SCE(rst_n), .Q(rq));
  sg13g2_sdfrbpq_1 \rs$_DFF_PN0_  (.CLK(clk), .D(n3), .RESET_B(rst_n), .SCD(rst_n), .SCE(rst_n), .Q(rs));
  sg13g2_tielo spare_g01_tie0 (.L_LO(spare_g01_lo0));
  sg13g2_tielo spare_g01_tie1 (.L_LO(spare_g01_lo1));
  sg13g2_inv_1 spare_g01_inv0 (.A(spare_g01_lo0));
  sg13g2_inv_1 spare_g01_inv1 (.A(spare_g01_lo1));
  sg13g2_buf_4 spare_g01_buf (.A(spare_g01_lo0));
  sg13g2_nand2_1 spare_g01_nand0 (.A(spare_g01_lo1), .B(spare_g01_lo0));
  sg13g2_nor2_1 spare_g01_nor0 (.A(spare_g01_lo1), .B(spare_g01_lo0));
  sg13g2_nand2b_2 spare_g01_nand2b (.A_N(ra), .B(spare_g01_lo0));
  sg13g2_nor2b_2 spare_g01_nor2b (.A(spare_g01_lo1), .B_N(spare_g01_lo0));
  sg13g2_xor2_1 spare_g01_xor2 (.A(spare_g01_lo1), .B(spare_g01_lo0));
  sg13g2_antennanp spare_g01_diode0 (.A(spare_g01_lo1));
  sg13g2_sdfrbpq_1 spare_g01_flop (.CLK(clk), .D(spare_g01_lo0), .RESET_B(spare_g01_lo1), .SCD(spare_g01_lo0), .SCE(spare_g01_lo1));
  sg13g2_tielo spare_g02_tie0 (.L_LO(spare_g02_lo0));
  sg13g2_tielo spare_g02_tie1 (.L_LO(spare_g02_lo1));
  sg13g2_inv_1 spare_g02_inv0 (.A(spare_g02_lo0));
  sg13g2_inv_1 spare_g02_inv1 (.A(spare_g02_lo1));
  sg13g2_buf_4 spare_g02_buf (.A(spare_g02_lo0));
  sg13g2_nand2_1 spare_g02_nand0 (.A(spare_g02_lo1), .B(spare_g02_lo0));
  sg13g2_nor2_1 spare_g02_nor0 (.A(spare_g02_lo1), .B(spare_g02_lo0));
  sg13g2_nand2b_2 spare_g02_nand2b (.A_N(spare_g02_lo1), .B(spare_g02_lo0));
  sg13g2_nor2b_2 spare_g02_nor2b (.A(spare_g02_lo1), .B_N(spare_g02_lo0));
  sg13g2_xor2_1 spare_g02_xor2 (.A(spare_g02_lo1), .B(spare_g02_lo0));
  sg13g2_antennanp spare_g02_diode0 (.A(spare_g02_lo1));
endmodule
