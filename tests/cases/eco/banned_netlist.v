// Netlist with one delay cell and one five-input AOI, for flow/count_cells.tcl
module crg (a, b, c, d, e, y, z);
  input a, b, c, d, e;
  output y, z;
  wire n1, n2;

  sg13g2_nand2_1 u_nand (.A(a), .B(b), .Y(n1));
  sg13g2_o21ai_1 u_oai (.A1(n1), .A2(c), .B1(d), .Y(n2));
  sg13g2_a221oi_1 u_aoi (.A1(n2), .A2(a), .B1(b), .B2(c), .C1(e), .Y(y));
  sg13g2_dlygate4sd3_1 u_delay (.A(n2), .X(z));
endmodule
