// Four-state reset check

`timescale 1ns/1ps

module four_state_tb;

  localparam real PIX_PERIOD = 8.695;
  localparam real FAB_PERIOD = 7.518;
  localparam real CTL_PERIOD = 40.0;
  localparam int PIX_RESET_CYCLES = 8;
  localparam int CTL_RESET_CYCLES = 4;
  localparam int RUN_CYCLES = 1000;

  logic         clk_pix = 1'b0;
  logic         clk_fab = 1'b0;
  logic         clk_ctl = 1'b0;
  logic         rst_pix_n = 1'bx;
  logic         rst_ctl_n = 1'bx;
  logic [31:0]  pix_in_tdata = 'x;
  logic         pix_in_tvalid = 1'bx;
  logic         pix_in_tready;
  logic [31:0]  pix_out_tdata;
  logic         pix_out_tvalid;
  logic         pix_out_tready = 1'bx;
  logic         ctl_req = 1'bx;
  logic         ctl_we = 1'bx;
  logic [11:0]  ctl_addr = 'x;
  logic [31:0]  ctl_wdata = 'x;
  logic         ctl_ack;
  logic [31:0]  ctl_rdata;
  logic [127:0] fab_in_data = 'x;
  logic [31:0]  fab_in_ctl = 'x;
  logic [127:0] fab_out_data;
  logic [31:0]  fab_out_ctl;
  logic [3:0]   fab_credit_in = 'x;
  logic [3:0]   fab_credit_out;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [9:0]   scan_in = 'x;
  logic [9:0]   scan_out;

  crg dut (.*);

  always #(PIX_PERIOD / 2) clk_pix = !clk_pix;
  always #(FAB_PERIOD / 2) clk_fab = !clk_fab;
  always #(CTL_PERIOD / 2) clk_ctl = !clk_ctl;

  // Check windows and counts
  logic pix_watch = 1'b0;
  logic ctl_watch = 1'b0;
  logic scan_watch = 1'b0;
  int   samples = 0;
  int   unknown = 0;

  task automatic sample(input string name, input logic [9:0] value);
    samples++;
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 10) begin
        $display("four_state: %s is %b at %0.3f ns", name, value, $realtime);
      end
    end
  endtask

  // Sample each output mid-cycle in its own clock domain
  always @(negedge clk_pix) begin
    if (pix_watch) begin
      sample("pix_in_tready", 10'(pix_in_tready));
      sample("pix_out_tvalid", 10'(pix_out_tvalid));
    end
    if (scan_watch) begin
      sample("scan_out", scan_out);
    end
  end

  always @(negedge clk_ctl) begin
    if (ctl_watch) begin
      sample("ctl_ack", 10'(ctl_ack));
    end
  end

  // Assert both resets before the first clock edge
  initial begin
    #1;
    rst_pix_n = 1'b0;
    rst_ctl_n = 1'b0;
    pix_watch = 1'b1;
    ctl_watch = 1'b1;
    $display("four_state: both resets asserted at %0.3f ns, inputs unknown", $realtime);
  end

  // Drive the idle values halfway through the pixel reset
  initial begin
    repeat (PIX_RESET_CYCLES / 2) @(posedge clk_pix);
    @(negedge clk_pix);
    pix_in_tvalid = 1'b0;
    pix_out_tready = 1'b1;
    ctl_req = 1'b0;
    fab_in_ctl = '0;
    fab_credit_in = '0;
    $display("four_state: handshake inputs idle at %0.3f ns, data inputs stay unknown", $realtime);
  end

  // Release each reset after exactly its minimum length
  initial begin
    @(negedge rst_pix_n);
    #(PIX_RESET_CYCLES * PIX_PERIOD);
    rst_pix_n = 1'b1;
    $display("four_state: rst_pix_n released at %0.3f ns", $realtime);
  end

  initial begin
    @(negedge rst_ctl_n);
    #(CTL_RESET_CYCLES * CTL_PERIOD);
    rst_ctl_n = 1'b1;
    $display("four_state: rst_ctl_n released at %0.3f ns", $realtime);
  end

  // Run idle after both releases and report
  initial begin
    wait (rst_pix_n === 1'b1 && rst_ctl_n === 1'b1);
    scan_watch = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk_pix);
    $display("four_state: %0d idle clk_pix cycles after release, %0d samples, %0d unknown",
             RUN_CYCLES, samples, unknown);
    if (unknown == 0 && samples > 0) begin
      $display("four_state: simulation passed");
      $finish;
    end else begin
      $display("four_state: simulation failed");
      $fatal(1);
    end
  end

endmodule
