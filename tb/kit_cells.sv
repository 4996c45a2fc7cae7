// Kit cell models for the project's own simulations

// clock gate with test enable: latch open while CLK is low
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

// latch transparent while GATE_N is low
module sg13g2_dllrq_1 (
  input  logic D,
  input  logic GATE_N,
  input  logic RESET_B,
  output logic Q
);

  always_latch begin
    if (!RESET_B) begin
      Q = 1'b0;
    end else if (!GATE_N) begin
      Q = D;
    end
  end

endmodule
