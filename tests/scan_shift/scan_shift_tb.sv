// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 10;
  localparam int PATTERN = 64;

  // Shift clock: rising edge at 0, falling at 20 ns, inputs at 10 ns, strobe at 35 ns
  logic clock = 1'b0;
  logic reset_n = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  wire         ctl_ack;
  wire [31:0]  ctl_rdata;
  wire         pix_in_tready;
  wire [31:0]  pix_out_tdata;
  wire         pix_out_tvalid;
  wire [127:0] fab_out_data;
  wire [31:0]  fab_out_ctl;
  wire [3:0]   fab_credit_out;

  crg dut (
    .clk_pix        (clock),
    .clk_fab        (clock),
    .clk_ctl        (clock),
    .rst_pix_n      (reset_n),
    .rst_ctl_n      (reset_n),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .pix_in_tdata   (32'd0),
    .pix_in_tvalid  (1'b0),
    .pix_in_tready  (pix_in_tready),
    .pix_out_tdata  (pix_out_tdata),
    .pix_out_tvalid (pix_out_tvalid),
    .pix_out_tready (1'b0),
    .ctl_req        (1'b0),
    .ctl_we         (1'b0),
    .ctl_addr       (12'd0),
    .ctl_wdata      (32'd0),
    .ctl_ack        (ctl_ack),
    .ctl_rdata      (ctl_rdata),
    .fab_in_data    (128'd0),
    .fab_in_ctl     (32'd0),
    .fab_out_data   (fab_out_data),
    .fab_out_ctl    (fab_out_ctl),
    .fab_credit_in  (4'd0),
    .fab_credit_out (fab_credit_out)
  );

  initial begin
    forever begin
      clock = 1'b1;
      #20;
      clock = 1'b0;
      #20;
    end
  end

  int length [CHAINS];
  int cycles [CHAINS];
  logic [PATTERN-1:0] pattern [CHAINS];
  int mismatches [CHAINS];
  int arrival [CHAINS];
  int longest;
  int failed;

  // Read the chain lengths from the stitching report
  task automatic read_report(input string path);
    int file;
    string line;
    int chain;
    string clock_name;
    int flops;
    int shift_cycles;
    bit [CHAINS-1:0] seen;
    seen = '0;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan_shift: FAIL, can't open %s", path);
      $fatal(1);
    end
    while ($fgets(line, file)) begin
      if (line.len() <= 1) begin
        break;
      end
      if (line.substr(0, 0) == "#" || line.substr(0, 4) == "chain") begin
        continue;
      end
      if ($sscanf(line, "%d %s %d %d", chain, clock_name, flops, shift_cycles) == 4 && chain >= 0
          && chain < CHAINS) begin
        length[chain] = flops;
        cycles[chain] = shift_cycles;
        seen[chain] = 1'b1;
      end
    end
    $fclose(file);
    if (seen != '1) begin
      $display("scan_shift: FAIL, %s lists chains %b, not all %0d", path, seen, CHAINS);
      $fatal(1);
    end
  endtask

  initial begin
    string report;
    int seed;
    if (!$value$plusargs("report=%s", report)) begin
      $display("scan_shift: FAIL, no +report=PATH given");
      $fatal(1);
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    read_report(report);

    // Draw a pattern for each chain, led by a 1 that marks its arrival
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = {$urandom(seed + chain), $urandom()};
      pattern[chain][0] = 1'b1;
      mismatches[chain] = 0;
      arrival[chain] = -1;
      if (cycles[chain] > longest) begin
        longest = cycles[chain];
      end
      $display("scan_shift: chain %0d has %0d flops and %0d shift cycles", chain, length[chain], cycles[chain]);
    end

    // Hold both resets over two edges, then release them
    repeat (2) @(posedge clock);
    #10 reset_n = 1'b1;

    // Flush zeros through every chain
    $display("scan_shift: flushing %0d cycles of zeros", longest + 4);
    repeat (longest + 4) @(posedge clock);

    // Shift the patterns and compare every strobe
    $display("scan_shift: shifting %0d-bit patterns", PATTERN);
    for (int step = 0; step <= longest + PATTERN; step++) begin
      @(posedge clock);
      #10;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = step < PATTERN ? pattern[chain][step] : 1'b0;
      end
      #25;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        logic expected;
        index = step - cycles[chain];
        expected = index >= 0 && index < PATTERN ? pattern[chain][index] : 1'b0;
        if (scan_out[chain] === 1'b1 && arrival[chain] < 0) begin
          arrival[chain] = step;
        end
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
        end
      end
    end

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && arrival[chain] == cycles[chain]) begin
        $display("scan_shift: chain %0d pass, pattern arrived after %0d cycles", chain, arrival[chain]);
      end else begin
        $display("scan_shift: chain %0d FAIL, %0d of %0d strobes wrong, first 1 after %0d cycles, expected %0d",
          chain, mismatches[chain], longest + PATTERN + 1, arrival[chain], cycles[chain]);
        failed++;
      end
    end
    if (failed != 0) begin
      $display("scan_shift: FAIL, %0d of %0d chains broken", failed, CHAINS);
      $fatal(1);
    end
    $display("scan_shift: PASS, all %0d chains", CHAINS);
    $finish;
  end

endmodule
