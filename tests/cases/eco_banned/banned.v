// Test netlist with one cell of each banned class, each output read by a buffer
module banned_cells (a, b, c, d, e, y_a22oi, y_a221oi, y_delay);
  input a, b, c, d, e;
  output y_a22oi, y_a221oi, y_delay;
  wire n_a22oi, n_a221oi, n_delay;

  sg13g2_a22oi_1 u_a22oi (.A1(a), .A2(b), .B1(c), .B2(d), .Y(n_a22oi));
  sg13g2_a221oi_1 u_a221oi (.A1(a), .A2(b), .B1(c), .B2(d), .C1(e), .Y(n_a221oi));
  sg13g2_dlygate4sd3_1 u_delay (.A(a), .X(n_delay));
  sg13g2_buf_1 u_read_a22oi (.A(n_a22oi), .X(y_a22oi));
  sg13g2_buf_1 u_read_a221oi (.A(n_a221oi), .X(y_a221oi));
  sg13g2_buf_1 u_read_delay (.A(n_delay), .X(y_delay));
endmodule
