// Read-to-output latency measurement

`timescale 1ns/1ps

module latency_tb #(
  parameter int PHASES = 8
);

  localparam real PIX_PERIOD = 8.695;
  localparam real FAB_PERIOD = 7.518;
  localparam real CTL_PERIOD = 40.0;
  localparam int SCRIPT_DEPTH = 65536;

  logic         clk_pix = 1'b0;
  logic         clk_fab = 1'b0;
  logic         clk_ctl = 1'b0;
  logic         rst_pix_n = 1'b0;
  logic         rst_ctl_n = 1'b0;
  logic [31:0]  pix_in_tdata = '0;
  logic         pix_in_tvalid = 1'b0;
  logic         pix_in_tready;
  logic [31:0]  pix_out_tdata;
  logic         pix_out_tvalid;
  logic         pix_out_tready = 1'b1;
  logic         ctl_req = 1'b0;
  logic         ctl_we = 1'b0;
  logic [11:0]  ctl_addr = '0;
  logic [31:0]  ctl_wdata = '0;
  logic         ctl_ack;
  logic [31:0]  ctl_rdata;
  logic [127:0] fab_in_data = '0;
  logic [31:0]  fab_in_ctl = '0;
  logic [127:0] fab_out_data;
  logic [31:0]  fab_out_ctl;
  logic [3:0]   fab_credit_in = '0;
  logic [3:0]   fab_credit_out;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [9:0]   scan_in = '0;
  logic [9:0]   scan_out;

  crg #(.PHASES(PHASES)) dut (.*);

  always #(PIX_PERIOD / 2) clk_pix = !clk_pix;
  always #(FAB_PERIOD / 2) clk_fab = !clk_fab;
  always #(CTL_PERIOD / 2) clk_ctl = !clk_ctl;

  // Count clk_pix edges
  int edge_count = 0;

  always @(posedge clk_pix) begin
    edge_count <= edge_count + 1;
  end

  // Trace bank reads into the window words of each colour
  int bank_read [3][3][8];
  int word_fill [3][6][3];
  int trace_errors = 0;

  initial begin
    for (int c = 0; c < 3; c++) begin
      for (int b = 0; b < 3; b++) for (int i = 0; i < 8; i++) bank_read[c][b][i] = -100;
      for (int s = 0; s < 6; s++) for (int p = 0; p < 3; p++) word_fill[c][s][p] = -100;
    end
  end

  // Pixels between issue and output
  int issue_queue [$];
  int read_queue [$];

  // Values seen after edge E: a read enable here is sampled by the macro at E + 1, and a returning
  // word is written into the window at E + 1 with the data of the read sampled at E - 1.
  `define TRACE_COLOUR(C, FETCH, BANK0, BANK1, BANK2) \
    begin \
      logic [2:0] bank_read_now; \
      bank_read_now = {BANK2.men & BANK2.ren & ~BANK2.wen, \
                       BANK1.men & BANK1.ren & ~BANK1.wen, \
                       BANK0.men & BANK0.ren & ~BANK0.wen}; \
      if (dut.u_front.ph_valid) begin \
        int top; \
        top = int'(FETCH.sel_shift) + int'(FETCH.sel_edge3); \
        if (int'(FETCH.sel_edge2) > int'(FETCH.sel_edge3)) top = int'(FETCH.sel_shift) + int'(FETCH.sel_edge2); \
        for (int k = 0; k < 4; k++) begin \
          int slot; \
          slot = int'(FETCH.sel_slot[k]); \
          if (word_fill[C][slot][FETCH.sel_pos_lo] > pixel_read) pixel_read = word_fill[C][slot][FETCH.sel_pos_lo]; \
          if (top >= 6 && word_fill[C][slot][FETCH.sel_pos_hi] > pixel_read) pixel_read = word_fill[C][slot][FETCH.sel_pos_hi]; \
        end \
      end \
      for (int s = 0; s < 6; s++) begin \
        for (int p = 0; p < 3; p++) begin \
          if (FETCH.word_return[s][p]) begin \
            if (bank_read[C][s % 3][(edge_count - 1) % 8] != edge_count - 1) begin \
              trace_errors++; \
              if (trace_errors <= 5) $display("latency: colour %0d slot %0d word %0d returned at edge %0d without a read at edge %0d", C, s, p, edge_count + 1, edge_count - 1); \
            end \
            word_fill[C][s][p] = edge_count - 1; \
          end \
        end \
      end \
      for (int b = 0; b < 3; b++) begin \
        if (bank_read_now[b]) bank_read[C][b][(edge_count + 1) % 8] = edge_count + 1; \
      end \
    end

  int pixels_issued = 0;
  int words_out = 0;
  int just_in_time = 0;
  int jit_gap = 1 << 30;
  int jit_min = 1 << 30;
  int jit_max = -1;
  int latency_min = 1 << 30;
  int gap_seen [int];
  bit debug = $test$plusargs("debug");

  always @(negedge clk_pix) begin
    int pixel_read;
    pixel_read = -100;
    `TRACE_COLOUR(0, dut.u_front.u_fetch_r, dut.u_front.u_bank_r0, dut.u_front.u_bank_r1, dut.u_front.u_bank_r2)
    `TRACE_COLOUR(1, dut.u_front.u_fetch_g, dut.u_front.u_bank_g0, dut.u_front.u_bank_g1, dut.u_front.u_bank_g2)
    `TRACE_COLOUR(2, dut.u_front.u_fetch_b, dut.u_front.u_bank_b0, dut.u_front.u_bank_b1, dut.u_front.u_bank_b2)

    // queue the pixel issued at this edge with its latest read
    if (dut.u_front.ph_valid) begin
      pixels_issued++;
      issue_queue.push_back(edge_count);
      read_queue.push_back(pixel_read);
    end

    // take the word loaded into pix_out_tdata at this edge
    if (pix_out_tvalid && pix_out_tready) begin
      int issued;
      int read;
      int gap;
      int latency;
      if (issue_queue.size() == 0) begin
        trace_errors++;
        $display("latency: output word at edge %0d with no pixel issued", edge_count);
      end else begin
        issued = issue_queue.pop_front();
        read = read_queue.pop_front();
        gap = issued - read;
        latency = edge_count - read;
        if (read >= 0) begin
          gap_seen[gap] = gap_seen.exists(gap) ? gap_seen[gap] + 1 : 1;
          if (gap < jit_gap) begin
            jit_gap = gap;
            just_in_time = 0;
            jit_min = 1 << 30;
            jit_max = -1;
          end
          if (gap == jit_gap) begin
            if (debug) $display("latency: pixel %0d read at edge %0d, issued at edge %0d, out at edge %0d", words_out, read, issued, edge_count);
            just_in_time++;
            if (latency < jit_min) jit_min = latency;
            if (latency > jit_max) jit_max = latency;
          end
          if (latency < latency_min) latency_min = latency;
        end
      end
      words_out++;
    end
  end

  // Compare the output words with the case
  logic [35:0] expected [SCRIPT_DEPTH];
  int          mismatches = 0;
  int          checked = 0;

  always @(posedge clk_pix) begin
    if (rst_pix_n && pix_out_tvalid && pix_out_tready) begin
      if (expected[checked][32] || pix_out_tdata !== expected[checked][31:0]) begin
        mismatches++;
        if (mismatches <= 5) $display("latency: word %0d is %08h, expected %09h", checked, pix_out_tdata, expected[checked]);
      end
      checked++;
    end
  end

  // Register port
  task automatic ctl_transfer(input logic write, input logic [11:0] addr, input logic [31:0] data,
                              output logic [31:0] rdata);
    @(posedge clk_ctl);
    #(CTL_PERIOD / 4);
    ctl_we = write;
    ctl_addr = addr;
    ctl_wdata = data;
    ctl_req = 1'b1;
    do @(posedge clk_ctl); while (!ctl_ack);
    rdata = ctl_rdata;
    #(CTL_PERIOD / 4);
    ctl_req = 1'b0;
    do @(posedge clk_ctl); while (ctl_ack);
  endtask

  // Replay the script
  logic [47:0] script [SCRIPT_DEPTH];
  string       case_dir;
  int          limit;

  initial begin
    logic [31:0] rdata;
    int          quiet;
    int          entry;

    if (!$value$plusargs("case=%s", case_dir)) case_dir = "tests/cases/workload";
    if (!$value$plusargs("limit=%d", limit)) limit = 12;
    for (int i = 0; i < SCRIPT_DEPTH; i++) begin
      script[i] = 48'hF00000000000;
      expected[i] = 36'h100000000;
    end
    $readmemh({case_dir, "/script.hex"}, script);
    $readmemh({case_dir, "/out.hex"}, expected);
    $display("latency: replaying %s, limit %0d cycles", case_dir, limit);

    repeat (20) @(posedge clk_pix);
    rst_pix_n = 1'b1;
    rst_ctl_n = 1'b1;
    repeat (20) @(posedge clk_pix);

    entry = 0;
    while (script[entry][47:44] != 4'hF && entry < SCRIPT_DEPTH) begin
      case (script[entry][47:44])
        4'h0: begin
          @(negedge clk_pix);
          pix_in_tdata = script[entry][31:0];
          pix_in_tvalid = 1'b1;
          do @(posedge clk_pix); while (!pix_in_tready);
          @(negedge clk_pix);
          pix_in_tvalid = 1'b0;
          if (script[entry][31]) $display("latency: frame start at edge %0d", edge_count);
        end
        4'h1: ctl_transfer(1'b1, script[entry][43:32], script[entry][31:0], rdata);
        4'h3: ctl_transfer(1'b0, script[entry][43:32], '0, rdata);
        4'h2: begin
          quiet = 0;
          while (quiet < 1000) begin
            @(posedge clk_pix);
            quiet = pix_out_tvalid ? 0 : quiet + 1;
          end
          $display("latency: drained, %0d words out", words_out);
        end
        4'h4: repeat (script[entry][31:0]) @(posedge clk_pix);
        default: begin
          $display("latency: unknown entry %012h", script[entry]);
          trace_errors++;
        end
      endcase
      entry++;
    end

    // wait for the rest of the output
    quiet = 0;
    while (quiet < 2000) begin
      @(posedge clk_pix);
      quiet = pix_out_tvalid ? 0 : quiet + 1;
    end

    $display("latency: %0d script entries, %0d pixels issued, %0d words out, %0d mismatches, %0d trace errors",
             entry, pixels_issued, words_out, mismatches, trace_errors);
    foreach (gap_seen[gap]) $display("latency: %0d pixels issued %0d edges after their latest read", gap_seen[gap], gap);
    $display("latency: %0d just-in-time pixels (issued %0d edges after the read), read to pix_out_tdata %0d to %0d cycles",
             just_in_time, jit_gap, jit_min, jit_max);
    $display("latency: minimum over all pixels %0d cycles", latency_min);
    if (just_in_time > 0 && mismatches == 0 && trace_errors == 0 && checked == words_out && words_out > 0
        && expected[checked][32] && jit_min <= limit) begin
      $display("latency: PASS (%0d <= %0d)", jit_min, limit);
      $finish;
    end else begin
      $display("latency: FAIL (%0d cycles against a limit of %0d)", jit_min, limit);
      $fatal(1);
    end
  end

endmodule
