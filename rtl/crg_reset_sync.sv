// Reset synchronizer

module crg_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic port_rst_n,
  output logic ram_rst_n,
  output logic rst_n
);

  logic [1:0] port_stage;
  logic [1:0] ram_stage;
  logic [1:0] core_stage;

  // assert at once, release after two edges: port handshake flops only
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      port_stage <= 2'b00;
    end else begin
      port_stage <= {port_stage[0], 1'b1};
    end
  end

  // assert and release on the clock, so memory enables drop before anything else moves
  always_ff @(posedge clk) begin
    ram_stage <= {ram_stage[0], rst_in_n};
  end

  // clear the rest of the domain two cycles after the memory enables
  always_ff @(posedge clk) begin
    core_stage <= {core_stage[0], ram_stage[1]};
  end

  // let the tester own the resets in test mode
  assign port_rst_n = test_mode ? rst_in_n : port_stage[1];
  assign ram_rst_n = test_mode ? rst_in_n : ram_stage[1];
  assign rst_n = test_mode ? rst_in_n : core_stage[1];

endmodule
