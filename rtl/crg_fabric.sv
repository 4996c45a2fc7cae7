// Fabric channel pipeline

module crg_fabric (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [127:0] in_data,
  input  logic [31:0]  in_ctl,
  output logic [127:0] out_data,
  output logic [31:0]  out_ctl,
  input  logic [3:0]   credit_in,
  output logic [3:0]   credit_out
);

  // Beat layout: {ctl[30:0], data}; the valid bit travels ungated beside it
  logic [158:0] west_beat;
  logic         west_valid;
  logic [158:0] mid_beat;
  logic         mid_valid;
  logic [158:0] east_beat;
  logic         east_valid;

  // Gate stage clocks with the incoming valid bit
  logic west_gclk;
  logic east_gclk;

  crg_clock_gate u_gate_west (
    .clk     (clk),
    .en      (in_ctl[31]),
    .test_en (scan_en),
    .gclk    (west_gclk)
  );

  crg_clock_gate u_gate_east (
    .clk     (clk),
    .en      (mid_valid),
    .test_en (scan_en),
    .gclk    (east_gclk)
  );

  // Stage 1, west
  always_ff @(posedge clk) begin
    west_valid <= in_ctl[31];
  end

  always_ff @(posedge west_gclk) begin
    west_beat <= {in_ctl[30:0], in_data};
  end

  // Lockup latches between the stages
  crg_lockup_latch u_valid_latch (
    .clk (clk),
    .d   (west_valid),
    .q   (mid_valid)
  );

  for (genvar i = 0; i < 159; i++) begin : g_beat_latch
    crg_lockup_latch u_latch (
      .clk (clk),
      .d   (west_beat[i]),
      .q   (mid_beat[i])
    );
  end

  // Stage 2, east
  always_ff @(posedge clk) begin
    east_valid <= mid_valid;
  end

  always_ff @(posedge east_gclk) begin
    east_beat <= mid_beat;
  end

  assign out_data = east_beat[127:0];
  assign out_ctl = {east_valid, east_beat[158:128]};

  // Credits run east to west through the same two stages
  logic [3:0] credit_east;
  logic [3:0] credit_mid;

  always_ff @(posedge clk) begin
    credit_east <= credit_in;
  end

  for (genvar i = 0; i < 4; i++) begin : g_credit_latch
    crg_lockup_latch u_latch (
      .clk (clk),
      .d   (credit_east[i]),
      .q   (credit_mid[i])
    );
  end

  always_ff @(posedge clk) begin
    credit_out <= credit_mid;
  end

endmodule
