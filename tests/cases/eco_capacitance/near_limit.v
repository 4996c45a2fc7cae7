// Registers near their capacitance limit
module near_limit (clk, rst_n, d, q0, q1, q2, q3, q4, q5, q6, q7, q8, q9, q10, q11);
  input clk, rst_n, d;
  output q0, q1, q2, q3, q4, q5, q6, q7, q8, q9, q10, q11;
  wire near_over, far_over, near_under;

  sg13g2_dfrbpq_1 drv_near_over (.CLK(clk), .D(d), .RESET_B(rst_n), .Q(near_over));
  sg13g2_dfrbpq_1 drv_far_over (.CLK(clk), .D(d), .RESET_B(rst_n), .Q(far_over));
  sg13g2_dfrbpq_1 drv_near_under (.CLK(clk), .D(d), .RESET_B(rst_n), .Q(near_under));

  sg13g2_dfrbpq_1 load0 (.CLK(clk), .D(near_over), .RESET_B(rst_n), .Q(q0));
  sg13g2_dfrbpq_1 load1 (.CLK(clk), .D(near_over), .RESET_B(rst_n), .Q(q1));
  sg13g2_dfrbpq_1 load2 (.CLK(clk), .D(near_over), .RESET_B(rst_n), .Q(q2));
  sg13g2_dfrbpq_1 load3 (.CLK(clk), .D(near_over), .RESET_B(rst_n), .Q(q3));
  sg13g2_dfrbpq_1 load4 (.CLK(clk), .D(far_over), .RESET_B(rst_n), .Q(q4));
  sg13g2_dfrbpq_1 load5 (.CLK(clk), .D(far_over), .RESET_B(rst_n), .Q(q5));
  sg13g2_dfrbpq_1 load6 (.CLK(clk), .D(far_over), .RESET_B(rst_n), .Q(q6));
  sg13g2_dfrbpq_1 load7 (.CLK(clk), .D(far_over), .RESET_B(rst_n), .Q(q7));
  sg13g2_dfrbpq_1 load8 (.CLK(clk), .D(near_under), .RESET_B(rst_n), .Q(q8));
  sg13g2_dfrbpq_1 load9 (.CLK(clk), .D(near_under), .RESET_B(rst_n), .Q(q9));
  sg13g2_dfrbpq_1 load10 (.CLK(clk), .D(near_under), .RESET_B(rst_n), .Q(q10));
  sg13g2_dfrbpq_1 load11 (.CLK(clk), .D(near_under), .RESET_B(rst_n), .Q(q11));
endmodule
