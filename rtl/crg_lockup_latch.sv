// Lockup latch wrapper

module crg_lockup_latch (
  input  logic clk,
  input  logic d,
  output logic q
);

  // transparent while clk is low, so the next flop sees a half-cycle-late copy
  sg13g2_dllrq_1 u_cell (
    .GATE_N  (clk),
    .D       (d),
    .RESET_B (1'b1),
    .Q       (q)
  );

endmodule
