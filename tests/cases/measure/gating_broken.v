// ============================================================================
// gating_broken.v : netlist cut off inside an instance
// ============================================================================
module gating_broken (clk, d, q);
  input clk;
  input d;
  output q;
  sg13g2_dfrbpq_1 q_reg (.Q(q), .CLK(clk), .D(d)
