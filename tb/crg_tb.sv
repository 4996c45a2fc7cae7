// Ashburton-CRG top-level testbench

module crg_tb;

  localparam int LINE_PIXELS = 672;
  localparam int GRID_POINTS = 234;
  localparam int GRID_COLUMNS = 13;
  localparam int SCRIPT_DEPTH = 1 << 18;
  localparam int OUT_DEPTH = 1 << 18;
  localparam int FRAME_SLOTS = 64;
  localparam logic [31:0] ID_VALUE = 32'h4352_4701;
  localparam logic [47:0] SCRIPT_FILL = 48'hE000_0000_0000;
  localparam logic [35:0] OUT_FILL = 36'hF_FFFF_FFFF;
  localparam logic [35:0] OUT_END = 36'h1_0000_0000;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h001;
  localparam logic [11:0] ADDR_FRAME_LINES = 12'h002;
  localparam logic [11:0] ADDR_GRID_ORIGIN = 12'h003;
  localparam logic [11:0] ADDR_ESHIFT = 12'h004;
  localparam logic [11:0] ADDR_PARITY = 12'h005;
  localparam logic [11:0] ADDR_SHARPEN = 12'h006;
  localparam logic [11:0] ADDR_HCOEF = 12'h100;
  localparam logic [11:0] ADDR_VCOEF = 12'h200;
  localparam logic [11:0] ADDR_GRID = 12'h400;

  localparam int MAX_ERRORS = 20;
  localparam int DRAIN_QUIET = 1000;
  localparam int CTL_TIMEOUT = 2000;
  localparam int STALL_LIMIT = 60000;
  localparam longint RUN_LIMIT = 1500000;
  localparam int LINE_LIMIT = 672;
  localparam int SLOW_READY_PERCENT = 20;
  localparam int TAIL_WORDS = 16;
  localparam int TAIL_STALL_MIN = 16;
  localparam int TAIL_STALL_MAX = 24;
  localparam real FAB_PERIOD = 7.518;
  localparam real CTL_PERIOD = 40.0;
  localparam int PIX_RESET_CYCLES = 8;
  localparam int CTL_RESET_CYCLES = 4;

  // ports
  logic         clk_pix = 1'b0;
  logic         clk_fab = 1'b0;
  logic         clk_ctl = 1'b0;
  logic         rst_pix_n = 1'b1;
  logic         rst_ctl_n = 1'b1;
  logic [31:0]  pix_in_tdata = '0;
  logic         pix_in_tvalid = 1'b0;
  logic         pix_in_tready;
  logic [31:0]  pix_out_tdata;
  logic         pix_out_tvalid;
  logic         pix_out_tready = 1'b0;
  logic         ctl_req = 1'b0;
  logic         ctl_we = 1'b0;
  logic [11:0]  ctl_addr = '0;
  logic [31:0]  ctl_wdata = '0;
  logic         ctl_ack;
  logic [31:0]  ctl_rdata;
  logic [127:0] fab_in_data = '0;
  logic [31:0]  fab_in_ctl = '0;
  logic [3:0]   fab_credit_in = '0;
  logic [127:0] fab_out_data;
  logic [31:0]  fab_out_ctl;
  logic [3:0]   fab_credit_out;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [9:0]   scan_in = '0;
  logic [9:0]   scan_out;

  crg dut (
    .clk_pix        (clk_pix),
    .rst_pix_n      (rst_pix_n),
    .pix_in_tdata   (pix_in_tdata),
    .pix_in_tvalid  (pix_in_tvalid),
    .pix_in_tready  (pix_in_tready),
    .pix_out_tdata  (pix_out_tdata),
    .pix_out_tvalid (pix_out_tvalid),
    .pix_out_tready (pix_out_tready),
    .clk_ctl        (clk_ctl),
    .rst_ctl_n      (rst_ctl_n),
    .ctl_req        (ctl_req),
    .ctl_we         (ctl_we),
    .ctl_addr       (ctl_addr),
    .ctl_wdata      (ctl_wdata),
    .ctl_ack        (ctl_ack),
    .ctl_rdata      (ctl_rdata),
    .clk_fab        (clk_fab),
    .fab_in_data    (fab_in_data),
    .fab_in_ctl     (fab_in_ctl),
    .fab_out_data   (fab_out_data),
    .fab_out_ctl    (fab_out_ctl),
    .fab_credit_in  (fab_credit_in),
    .fab_credit_out (fab_credit_out),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run options
  string test_name = "workload";
  string case_option = "";
  int seed = 1;
  int gap_percent = 0;
  int ready_percent = 100;
  bit long_stalls = 1'b0;
  bit slow_sink = 1'b0;
  int sink_phase = 0;
  real pix_period = 8.695;

  // clocks, started at odd offsets to keep them asynchronous
  initial begin
    void'($value$plusargs("period_ns=%f", pix_period));
    #1.313;
    forever begin
      #(pix_period / 2.0) clk_pix = ~clk_pix;
    end
  end

  initial begin
    #2.707;
    forever begin
      #(FAB_PERIOD / 2.0) clk_fab = ~clk_fab;
    end
  end

  initial begin
    #5.171;
    forever begin
      #(CTL_PERIOD / 2.0) clk_ctl = ~clk_ctl;
    end
  end

  // cycle count and error reporting
  longint pix_cycle = 0;
  longint last_progress = 0;
  int error_count = 0;

  always @(posedge clk_pix) begin
    pix_cycle <= pix_cycle + 1;
  end

  function automatic void fail(string message);
    error_count++;
    $display("error: %0t ps, clk_pix cycle %0d: %s", $time, pix_cycle, message);
    if (error_count >= MAX_ERRORS) begin
      finish_run();
    end
  endfunction

  function automatic string choose(bit condition, string when_true, string when_false);
    return condition ? when_true : when_false;
  endfunction

  function automatic void progress();
    last_progress = pix_cycle;
  endfunction

  // case files
  logic [47:0] script [SCRIPT_DEPTH];
  logic [35:0] expected [OUT_DEPTH];
  string case_name = "";
  int script_length = 0;
  int expected_length = 0;
  int script_frames = 0;
  int expected_frames = 0;
  int script_frame_entry [FRAME_SLOTS];
  int expected_frame_word [FRAME_SLOTS];
  bit case_grid_point [GRID_POINTS];
  int case_grid_points = 0;

  function automatic void load_case(string name);
    case_name = name;
    for (int i = 0; i < SCRIPT_DEPTH; i++) begin
      script[i] = SCRIPT_FILL;
    end
    for (int i = 0; i < OUT_DEPTH; i++) begin
      expected[i] = OUT_FILL;
    end
    $readmemh({"tests/cases/", name, "/script.hex"}, script);
    $readmemh({"tests/cases/", name, "/out.hex"}, expected);

    // find the end entries
    script_length = 0;
    while (script_length < SCRIPT_DEPTH && script[script_length][47:44] != 4'hF
           && script[script_length] != SCRIPT_FILL) begin
      script_length++;
    end
    expected_length = 0;
    while (expected_length < OUT_DEPTH && expected[expected_length] != OUT_END
           && expected[expected_length] != OUT_FILL) begin
      expected_length++;
    end
    if (script_length == 0 || script_length == SCRIPT_DEPTH || script[script_length] == SCRIPT_FILL) begin
      fail($sformatf("case %s: script.hex is missing, empty or has no end entry", name));
    end
    if (expected_length == OUT_DEPTH || expected[expected_length] != OUT_END) begin
      fail($sformatf("case %s: out.hex is missing or has no end word", name));
    end

    // index the subframes on both sides
    script_frames = 0;
    for (int i = 0; i < script_length; i++) begin
      if (script[i][47:44] == 4'h0 && script[i][31] && script_frames < FRAME_SLOTS) begin
        script_frame_entry[script_frames] = i;
        script_frames++;
      end
    end
    expected_frames = 0;
    for (int i = 0; i < expected_length; i++) begin
      if (expected[i][31] && expected_frames < FRAME_SLOTS) begin
        expected_frame_word[expected_frames] = i;
        expected_frames++;
      end
    end
    if (script_frames == 0) begin
      script_frame_entry[0] = script_length;
    end

    // note the grid points that the set-up writes, which the bench may also use
    case_grid_points = 0;
    for (int n = 0; n < GRID_POINTS; n++) begin
      case_grid_point[n] = 1'b0;
    end
    for (int i = 0; i < script_frame_entry[0]; i++) begin
      if (script[i][47:44] == 4'h1 && script[i][43:32] >= ADDR_GRID && int'(script[i][43:32]) < int'(ADDR_GRID) + 2 * GRID_POINTS
          && script[i][32]) begin
        if (!case_grid_point[(int'(script[i][43:32]) - int'(ADDR_GRID)) >> 1]) case_grid_points++;
        case_grid_point[(int'(script[i][43:32]) - int'(ADDR_GRID)) >> 1] = 1'b1;
      end
    end
    $display("case %s: %0d script entries, %0d expected words, %0d input and %0d output subframes, %0d grid points set",
             name, script_length, expected_length, script_frames, expected_frames, case_grid_points);
  endfunction

  // grid contents as written by the bench
  logic [59:0] grid_value [GRID_POINTS];
  bit grid_known [GRID_POINTS];
  logic [29:0] grid_low_held = '0;
  int grid_low_point = -1;

  initial begin
    for (int n = 0; n < GRID_POINTS; n++) begin
      grid_value[n] = '0;
      grid_known[n] = 1'b0;
    end
  end

  function automatic void note_write(logic [11:0] addr, logic [31:0] data);
    int point;
    if (addr >= ADDR_GRID && int'(addr) < int'(ADDR_GRID) + 2 * GRID_POINTS) begin
      point = (int'(addr) - int'(ADDR_GRID)) >> 1;
      if (!addr[0]) begin
        grid_low_held = data[29:0];
        grid_low_point = point;
      end else if (grid_low_point == point) begin
        grid_value[point] = {data[29:0], grid_low_held};
        grid_known[point] = 1'b1;
        grid_low_point = -1;
      end
    end
  endfunction

  // subframe parity as the block should count it
  bit parity_next = 1'b0;
  bit parity_current = 1'b0;

  // output monitor
  bit out_check = 1'b0;
  int out_index = 0;
  int out_stop = 0;
  longint out_words = 0;
  longint out_checked = 0;
  longint last_out_activity = 0;
  longint line_start = 0;
  bit line_open = 1'b0;
  int line_cycles_max = 0;
  int lines_seen = 0;
  longint line_end_cycle = 0;
  int line_gap_max = 0;

  int line_taken = 0;
  bit line_tail_stalled = 1'b0;
  int ready_words_left = 0;

  always @(posedge clk_pix) begin
    if (pix_out_tvalid !== 1'b0) begin
      last_out_activity = pix_cycle;
    end

    if (!rst_pix_n) begin
      line_open = 1'b0;
      line_taken = 0;
      line_tail_stalled = 1'b0;
      ready_words_left = 0;
      if (pix_in_tready !== 1'b0 || pix_out_tvalid !== 1'b0) begin
        fail($sformatf("pix_in_tready %b, pix_out_tvalid %b at %0.3f ns after rst_pix_n was asserted",
                       pix_in_tready, pix_out_tvalid, $realtime - pix_reset_time));
      end
    end else if (pix_out_tvalid && pix_out_tready) begin
      out_words++;
      progress();

      // compare with the expected stream
      if (out_check) begin
        if (out_index >= out_stop) begin
          fail($sformatf("case %s: extra output word %08h after word %0d", case_name, pix_out_tdata, out_index));
        end else if (pix_out_tdata !== expected[out_index][31:0]) begin
          fail($sformatf("case %s: output word %0d (line %0d of its subframe run, x %0d) is %08h, expected %08h",
                         case_name, out_index, out_index / LINE_PIXELS, out_index % LINE_PIXELS,
                         pix_out_tdata, expected[out_index][31:0]));
        end
        out_index++;
        out_checked++;
      end

      // measure line length in cycles
      if (!line_open) begin
        line_start = pix_cycle;
        line_open = 1'b1;
        if (lines_seen > 0 && !pix_out_tdata[31] && int'(pix_cycle - line_end_cycle) > line_gap_max) begin
          line_gap_max = int'(pix_cycle - line_end_cycle);
        end
      end
      line_taken++;
      if (ready_words_left > 0) ready_words_left--;
      if (pix_out_tdata[30]) begin
        line_taken = 0;
        line_tail_stalled = 1'b0;
        line_open = 1'b0;
        line_end_cycle = pix_cycle;
        lines_seen++;
        if (int'(pix_cycle - line_start + 1) > line_cycles_max) begin
          line_cycles_max = int'(pix_cycle - line_start + 1);
        end
      end
    end
  end

  // Drive every pixel-side input on the falling edge and sample on the rising one. Verilator lets a
  // non-blocking write from a resumed task land before the flops of the same edge sample it.
  bit pix_in_fire = 1'b0;

  always @(posedge clk_pix) begin
    pix_in_fire = rst_pix_n && pix_in_tvalid && pix_in_tready;
  end

  // output ready, with random gaps and long stalls when asked
  int stall_left = 0;
  bit tail_stalls = 1'b0;
  int tail_stall_count = 0;

  always @(negedge clk_pix) begin
    if (stall_left > 0) begin
      stall_left--;
      pix_out_tready = 1'b0;
    end else if (ready_words_left > 0) begin
      pix_out_tready = 1'b1;
    end else if (tail_stalls && !line_tail_stalled && pix_out_tvalid === 1'b1 && LINE_PIXELS - line_taken == TAIL_WORDS) begin
      // Stop with 16 words of the line left, so that the block issues the rest of the line and the
      // output FIFO fills up. Then take those words and 0 to 15 words of the next line at full rate.
      // These pass the empty FIFO and move its read position for the next line end.
      line_tail_stalled = 1'b1;
      tail_stall_count++;
      stall_left = $urandom_range(TAIL_STALL_MAX, TAIL_STALL_MIN) - 1;
      ready_words_left = TAIL_WORDS + $urandom_range(TAIL_WORDS - 1);
      pix_out_tready = 1'b0;
    end else if (long_stalls && $urandom_range(2999) == 0) begin
      stall_left = $urandom_range(600, 50);
      pix_out_tready = 1'b0;
    end else if (slow_sink) begin
      sink_phase = (sink_phase + 1) % 1000;
      pix_out_tready = sink_phase < 600 || $urandom_range(99) < SLOW_READY_PERCENT;
    end else begin
      pix_out_tready = (ready_percent >= 100) || ($urandom_range(99) < ready_percent);
    end
  end

  // pixel source
  bit pix_stop = 1'b0;
  longint pixels_accepted = 0;
  realtime pix_accept_time = -1.0;

  // wait for a falling edge unless the last pixel was taken at this one
  task automatic pix_align();
    if ($realtime != pix_accept_time) begin
      @(negedge clk_pix);
    end
  endtask

  task automatic offer_pixel(input logic [31:0] data, output bit accepted);
    accepted = 1'b0;
    pix_align();
    while (gap_percent > 0 && $urandom_range(99) < gap_percent && !pix_stop) begin
      @(negedge clk_pix);
    end
    pix_in_tdata = data;
    pix_in_tvalid = 1'b1;
    while (!accepted && !pix_stop) begin
      @(negedge clk_pix);
      accepted = pix_in_fire;
    end
    if (accepted) begin
      pix_accept_time = $realtime;
      pixels_accepted++;
      progress();
      pix_in_tvalid = 1'b0;
      pix_in_tdata = $urandom;
      if (data[31]) begin
        parity_current = parity_next;
        parity_next = !parity_next;
      end
    end
  endtask

  task automatic send_pixel(input logic [31:0] data);
    bit accepted;
    offer_pixel(data, accepted);
  endtask

  function automatic logic [31:0] random_pixel(bit frame_start, bit line_end);
    return {frame_start, line_end, 30'($urandom)};
  endfunction

  // register port, driven and sampled a quarter period after the rising edge of clk_ctl
  bit ctl_read_active = 1'b0;
  longint ctl_transfers = 0;
  bit ctl_loose = 1'b0;
  realtime ctl_idle_time = -1.0;

  task automatic ctl_step();
    @(posedge clk_ctl);
    #(CTL_PERIOD / 4.0);
  endtask

  // With loose timing the bench also reacts a quarter period after the falling edge, which is
  // still a quarter period away from the edge that samples the inputs.
  task automatic ctl_poll();
    if (ctl_loose) begin
      @(clk_ctl);
      #(CTL_PERIOD / 4.0);
    end else begin
      ctl_step();
    end
  endtask

  task automatic ctl_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit done);
    int waited;
    done = 1'b0;
    rdata = '0;

    // Start in the same cycle that saw ctl_ack low when the timing is loose, else one cycle later.
    if (!(ctl_loose && $realtime == ctl_idle_time && $urandom_range(1) == 0)) begin
      ctl_step();
    end
    if (ctl_loose) begin
      repeat ($urandom_range(3) == 0 ? $urandom_range(4) : 0) ctl_step();
    end
    while (!rst_ctl_n || ctl_ack) begin
      ctl_poll();
    end
    ctl_we = write;
    ctl_addr = addr;
    ctl_wdata = write ? wdata : $urandom;
    ctl_req = 1'b1;
    ctl_read_active = !write;

    // wait for the acknowledge, or give up on a control reset
    waited = 0;
    forever begin
      ctl_poll();
      if (!rst_ctl_n) break;
      if (ctl_ack) begin
        rdata = ctl_rdata;
        done = 1'b1;

        // hold the request a little longer when the timing is loose
        if (ctl_loose) begin
          repeat ($urandom_range(2) == 0 ? $urandom_range(3, 1) : 0) begin
            ctl_poll();
            if (!rst_ctl_n) break;
          end
        end
        break;
      end
      waited++;
      if (waited > (ctl_loose ? 2 * CTL_TIMEOUT : CTL_TIMEOUT)) begin
        fail($sformatf("no ctl_ack for %s of 0x%03h within %0d clk_ctl cycles", choose(write, "write", "read"), addr, CTL_TIMEOUT));
        break;
      end
    end
    ctl_req = 1'b0;
    ctl_we = 1'($urandom);
    ctl_addr = 12'($urandom);
    ctl_wdata = $urandom;

    // wait for the acknowledge to fall
    waited = 0;
    while (rst_ctl_n && ctl_ack) begin
      ctl_poll();
      waited++;
      if (waited > (ctl_loose ? 2 * CTL_TIMEOUT : CTL_TIMEOUT)) begin
        fail($sformatf("ctl_ack stays high after the transfer to 0x%03h", addr));
        break;
      end
    end
    ctl_read_active = 1'b0;
    ctl_idle_time = $realtime;
    if (done) begin
      ctl_transfers++;
      progress();
      if (write) begin
        note_write(addr, wdata);
        if (addr == ADDR_PARITY) begin
          parity_next = wdata[0];
        end
      end
    end
  endtask

  task automatic ctl_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit done;
    ctl_transfer(1'b1, addr, data, unused, done);
    if (!done) fail($sformatf("write of 0x%03h did not complete", addr));
  endtask

  task automatic ctl_read(input logic [11:0] addr, output logic [31:0] data);
    bit done;
    ctl_transfer(1'b0, addr, '0, data, done);
    if (!done) fail($sformatf("read of 0x%03h did not complete", addr));
  endtask

  task automatic ctl_check(input logic [11:0] addr, input logic [31:0] value, input string where);
    logic [31:0] data;
    ctl_read(addr, data);
    if (data !== value) begin
      fail($sformatf("%s: read of 0x%03h gives %08h, expected %08h", where, addr, data, value));
    end
  endtask

  // read data held from one cycle before the acknowledge until it falls
  property rdata_stable;
    @(posedge clk_ctl) disable iff (!rst_ctl_n || !ctl_read_active)
      ctl_ack |-> $stable(ctl_rdata);
  endproperty
  assert property (rdata_stable) else $error("ctl_rdata changed while ctl_ack was high or in the cycle before it rose");

  // handshake outputs defined after the first reset
  bit pix_reset_done = 1'b0;
  bit ctl_reset_done = 1'b0;

  assert property (@(posedge clk_ctl) ctl_reset_done |-> !$isunknown(ctl_ack))
    else $error("ctl_ack is unknown");
  assert property (@(posedge clk_pix) pix_reset_done |-> !$isunknown({pix_in_tready, pix_out_tvalid}))
    else $error("pix_in_tready or pix_out_tvalid is unknown");

  // control outputs cleared by the control reset
  logic rst_ctl_n_past = 1'b0;

  always @(posedge clk_ctl) begin
    if (!rst_ctl_n && !rst_ctl_n_past && ctl_reset_done && (ctl_ack !== 1'b0 || ctl_rdata !== '0)) begin
      fail("ctl_ack or ctl_rdata not 0 during rst_ctl_n");
    end
    rst_ctl_n_past <= rst_ctl_n;
  end

  // one acknowledge for each request, both seen at the edge that samples ctl_req
  logic ctl_req_past = 1'b0;
  logic ctl_ack_past = 1'b0;
  bit ctl_request_open = 1'b0;

  always @(negedge clk_ctl) begin
    if (!rst_ctl_n || !ctl_reset_done) begin
      ctl_request_open = 1'b0;
    end else begin
      if (ctl_ack === 1'b1 && ctl_ack_past === 1'b0) begin
        if (!ctl_request_open) begin
          fail($sformatf("ctl_ack rose with no request raised since the last acknowledge (ctl_req %b, ctl_addr 0x%03h)",
                         ctl_req, ctl_addr));
        end
        ctl_request_open = 1'b0;
      end
      if (ctl_req && !ctl_req_past) ctl_request_open = 1'b1;
    end
    ctl_req_past = ctl_req;
    ctl_ack_past = ctl_ack;
  end

  // fabric channel traffic and check, two clk_fab cycles of latency
  logic [127:0] fab_data_seen [2];
  logic [31:0] fab_ctl_seen [2];
  logic [3:0] fab_credit_seen [2];
  logic [158:0] fab_last_beat = '0;
  bit fab_have_beat = 1'b0;
  longint fab_edges = 0;
  longint fab_beats_in = 0;
  longint fab_beats_out = 0;
  longint fab_credits_in = 0;
  longint fab_credits_out = 0;
  int fab_errors = 0;
  int fab_mode = 0;
  int fab_mode_left = 0;

  initial begin
    for (int i = 0; i < 2; i++) begin
      fab_data_seen[i] = '0;
      fab_ctl_seen[i] = '0;
      fab_credit_seen[i] = '0;
    end
  end

  function automatic void fab_fail(string message);
    fab_errors++;
    if (fab_errors <= 5) fail(message);
  endfunction

  always @(posedge clk_fab) begin
    // check the outputs against the inputs of two edges ago
    if (fab_edges >= 2) begin
      if (fab_out_ctl[31] !== fab_ctl_seen[1][31]) begin
        fab_fail($sformatf("fab_out_ctl[31] is %b, beat valid two cycles earlier was %b", fab_out_ctl[31], fab_ctl_seen[1][31]));
      end
      if (fab_ctl_seen[1][31]) begin
        fab_last_beat = {fab_ctl_seen[1][30:0], fab_data_seen[1]};
        fab_have_beat = 1'b1;
        fab_beats_out++;
      end
      if (fab_have_beat && {fab_out_ctl[30:0], fab_out_data} !== fab_last_beat) begin
        fab_fail($sformatf("fabric beat %0d: fab_out ctl %08h data %032h, expected ctl %08h data %032h",
                           fab_beats_out, fab_out_ctl, fab_out_data, {fab_ctl_seen[1][31], fab_last_beat[158:128]},
                           fab_last_beat[127:0]));
      end
      if (fab_credit_out !== fab_credit_seen[1]) begin
        fab_fail($sformatf("fab_credit_out is %h, expected %h", fab_credit_out, fab_credit_seen[1]));
      end
      fab_credits_out += 64'(fab_credit_seen[1][0]) + 64'(fab_credit_seen[1][1]) + 64'(fab_credit_seen[1][2])
                         + 64'(fab_credit_seen[1][3]);
    end

    // remember what this edge takes in
    fab_data_seen[1] = fab_data_seen[0];
    fab_ctl_seen[1] = fab_ctl_seen[0];
    fab_credit_seen[1] = fab_credit_seen[0];
    fab_data_seen[0] = fab_in_data;
    fab_ctl_seen[0] = fab_in_ctl;
    fab_credit_seen[0] = fab_credit_in;
    fab_edges++;
    if (fab_in_ctl[31]) fab_beats_in++;
    fab_credits_in += 64'(fab_credit_in[0]) + 64'(fab_credit_in[1]) + 64'(fab_credit_in[2]) + 64'(fab_credit_in[3]);
  end

  // switch between bursts, sparse beats and idle
  always @(negedge clk_fab) begin
    if (fab_mode_left == 0) begin
      fab_mode = $urandom_range(2);
      fab_mode_left = $urandom_range(200, 20);
    end
    fab_mode_left--;
    fab_in_ctl = {(fab_mode == 0) ? ($urandom_range(9) != 0) : (fab_mode == 1) ? ($urandom_range(4) == 0) : 1'b0,
                  31'($urandom)};
    fab_in_data = {$urandom, $urandom, $urandom, $urandom};
    fab_credit_in = (fab_mode == 2) ? 4'h0 : 4'($urandom);
  end

  // resets
  realtime pix_reset_time = 0.0;

  function automatic void pix_reset_assert();
    rst_pix_n = 1'b0;
    pix_reset_time = $realtime;
  endfunction

  function automatic void pix_reset_release();
    rst_pix_n = 1'b1;
    pix_reset_done = 1'b1;
    parity_next = 1'b0;
  endfunction

  task automatic pix_reset(input int cycles);
    pix_reset_assert();
    #(cycles * pix_period);
    pix_reset_release();
  endtask

  task automatic ctl_reset(input int cycles);
    rst_ctl_n = 1'b0;
    #(cycles * CTL_PERIOD);
    rst_ctl_n = 1'b1;
    ctl_reset_done = 1'b1;
  endtask

  // random delay below one period
  task automatic jitter(input real period);
    #(period * $urandom_range(999) / 1000.0);
  endtask

  // Assert both resets shortly after time 0 rather than at it, because a 2-state simulator sees no
  // falling edge on a reset that starts low, and flops without a running clock would then keep their start values.
  task automatic start_up();
    #0.5;
    rst_pix_n = 1'b0;
    rst_ctl_n = 1'b0;
    repeat (3) @(posedge clk_ctl);
    jitter(pix_period);
    rst_pix_n = 1'b1;
    pix_reset_done = 1'b1;
    jitter(CTL_PERIOD);
    rst_ctl_n = 1'b1;
    ctl_reset_done = 1'b1;
    repeat (4) @(posedge clk_pix);
    $display("phase start-up: resets released");
  endtask

  // drain: wait until pix_out has been quiet long enough
  task automatic drain();
    int quiet;
    quiet = (out_check && out_index >= out_stop) ? 64 : DRAIN_QUIET;
    last_out_activity = pix_cycle;
    do begin
      @(posedge clk_pix);
      if (out_check && out_index >= out_stop && quiet > 64) begin
        quiet = 64;
      end
    end while (pix_cycle - last_out_activity < longint'(quiet));
    progress();
  endtask

  // script entries
  task automatic run_entries(input int first, input int last, input bit skip_status);
    logic [47:0] entry;
    logic [31:0] data;
    int pixels;
    pixels = 0;
    for (int i = first; i < last; i++) begin
      entry = script[i];
      case (entry[47:44])
        4'h0: begin
          send_pixel(entry[31:0]);
          pixels++;
          if (pixels % (16 * LINE_PIXELS) == 0) begin
            $display("  %0d pixels sent, %0d words out, %0d checked", pixels, out_words, out_checked);
          end
        end
        4'h1: ctl_write(entry[43:32], entry[31:0]);
        4'h2: drain();
        4'h3: begin
          if (!(skip_status && (entry[43:32] == ADDR_STATUS || entry[43:32] == ADDR_PARITY))) begin
            ctl_read(entry[43:32], data);
            if (data !== entry[31:0]) begin
              fail($sformatf("case %s entry %0d: read of 0x%03h gives %08h, expected %08h",
                             case_name, i, entry[43:32], data, entry[31:0]));
            end
          end
        end
        4'h4: repeat (entry[31:0]) begin
          @(posedge clk_pix);
          progress();
        end
        4'hF: break;
        default: fail($sformatf("case %s entry %0d: unknown kind %h", case_name, i, entry[47:44]));
      endcase
    end
  endtask

  task automatic expect_outputs(input int first, input int stop);
    out_index = first;
    out_stop = stop;
    out_check = 1'b1;
  endtask

  task automatic finish_outputs(input string what);
    drain();
    if (out_index != out_stop) begin
      fail($sformatf("%s: %0d output words of case %s arrived, expected %0d", what, out_index, case_name, out_stop));
    end
    out_check = 1'b0;
  endtask

  task automatic replay_case(input string name);
    load_case(name);
    $display("phase replay %s", name);
    expect_outputs(0, expected_length);
    run_entries(0, script_length, 1'b0);
    finish_outputs($sformatf("replay %s", name));
    $display("phase replay %s: done, %0d words checked in all", name, out_checked);
  endtask

  // background traffic for the reset tests
  bit ctl_stop = 1'b0;
  bit pix_traffic_running = 1'b0;
  bit ctl_traffic_running = 1'b0;

  task automatic pixel_traffic();
    int x;
    bit accepted;
    logic [31:0] word;
    pix_traffic_running = 1'b1;
    x = $urandom_range(LINE_PIXELS - 1);
    while (!pix_stop) begin
      word = random_pixel(x == 0 && $urandom_range(15) == 0, x == LINE_PIXELS - 1 || $urandom_range(999) == 0);
      offer_pixel(word, accepted);
      x = word[30] ? 0 : x + 1;
    end
    pix_in_tvalid = 1'b0;
    pix_traffic_running = 1'b0;
  endtask

  // unmapped addresses below 0x100 and from 0x600 up
  function automatic logic [11:0] unmapped_address();
    return ($urandom_range(1) != 0) ? 12'($urandom_range(12'h0FF, 12'h010)) : 12'($urandom_range(12'hFFF, 12'h600));
  endfunction

  task automatic control_traffic();
    logic [31:0] data;
    logic [11:0] addr;
    int point;
    int choice;
    bit done;
    ctl_traffic_running = 1'b1;
    while (!ctl_stop) begin
      choice = $urandom_range(3);
      point = $urandom_range(GRID_POINTS - 1);
      case (choice)
        0: begin
          ctl_transfer(1'b0, ADDR_ID, '0, data, done);
          if (done && data !== ID_VALUE) fail($sformatf("ID reads %08h during traffic", data));
        end
        1: begin
          addr = unmapped_address();
          ctl_transfer(1'b0, addr, '0, data, done);
          if (done && data !== '0) fail($sformatf("unmapped 0x%03h reads %08h", addr, data));
        end
        2: ctl_transfer(1'b1, unmapped_address(), $urandom, data, done);
        default: begin
          if (grid_known[point]) begin
            addr = ADDR_GRID + 12'(2 * point + $urandom_range(1));
            ctl_transfer(1'b0, addr, '0, data, done);
            if (done && data !== {2'b00, addr[0] ? grid_value[point][59:30] : grid_value[point][29:0]}) begin
              fail($sformatf("grid point %0d reads %08h during traffic", point, data));
            end
          end
        end
      endcase
    end
    ctl_traffic_running = 1'b0;
  endtask

  task automatic stop_traffic();
    pix_stop = 1'b1;
    ctl_stop = 1'b1;
    while (pix_traffic_running || ctl_traffic_running) begin
      @(posedge clk_pix);
    end
    pix_stop = 1'b0;
    ctl_stop = 1'b0;
  endtask

  // fill some grid points with known values
  task automatic write_grid(input int point, input logic [59:0] value);
    ctl_write(ADDR_GRID + 12'(2 * point), {2'b00, value[29:0]});
    ctl_write(ADDR_GRID + 12'(2 * point + 1), {2'b00, value[59:30]});
  endtask

  task automatic check_grid(input int point, input string where);
    logic [31:0] low;
    logic [31:0] high;
    ctl_read(ADDR_GRID + 12'(2 * point), low);
    ctl_read(ADDR_GRID + 12'(2 * point + 1), high);
    if ({high[29:0], low[29:0]} !== grid_value[point] || low[31:30] != 0 || high[31:30] != 0) begin
      fail($sformatf("%s: grid point %0d reads %08h %08h, expected %015h", where, point, high, low, grid_value[point]));
    end
  endtask

  // Pick only points that the loaded case writes in its set-up, because a later replay must find the grid it expects.
  function automatic int pick_grid_point();
    int point;
    if (case_grid_points == 0) return -1;
    do begin
      point = $urandom_range(GRID_POINTS - 1);
    end while (!case_grid_point[point]);
    return point;
  endfunction

  task automatic seed_grid(input int count);
    int point;
    for (int i = 0; i < count; i++) begin
      point = pick_grid_point();
      if (point >= 0) write_grid(point, 60'({$urandom, $urandom}));
    end
  endtask

  // replay a case at full rate and require every output line to leave in 672 cycles
  task automatic timed_replay(input string name);
    line_cycles_max = 0;
    line_gap_max = 0;
    lines_seen = 0;
    replay_case(name);
    $display("case %s: %0d lines, longest %0d cycles, largest gap between lines %0d cycles",
             name, lines_seen, line_cycles_max, line_gap_max);
    if (lines_seen == 0) begin
      fail($sformatf("case %s: no output line was seen", name));
    end
    if (line_cycles_max > LINE_LIMIT) begin
      fail($sformatf("case %s: an output line took %0d cycles, more than %0d", name, line_cycles_max, LINE_LIMIT));
    end
  endtask

  // pixel reset between two cases, so that each starts from the reset state
  task automatic next_case(input string name, input bit timed);
    repeat (20) @(posedge clk_pix);
    jitter(pix_period);
    pix_reset(PIX_RESET_CYCLES);
    repeat (10) @(posedge clk_pix);
    if (timed) timed_replay(name);
    else replay_case(name);
  endtask

  // workload: full case at full rate, with the line timing figure
  task automatic test_workload();
    timed_replay(case_option == "" ? "workload" : case_option);
    $display("FIGURE line_cycles %0d", line_cycles_max);
  endtask

  // throughput: a field at the bounds must keep the line timing, fields beyond them may pause
  task automatic test_throughput();
    $display("phase throughput: field at the bounds, output always ready");
    timed_replay(case_option == "" ? "bounds" : case_option);
    $display("phase throughput: field inside the bounds that crosses a line just after each line head");
    next_case("crossing", 1'b1);
    $display("phase throughput: fields beyond the bounds, output ready in 600 of every 1000 cycles and %0d%% of the rest",
             SLOW_READY_PERCENT);
    slow_sink = 1'b1;
    next_case("stall", 1'b0);
    next_case("steep", 1'b0);
  endtask

  // origin, then a subframe taller than 128 lines
  task automatic test_origin();
    replay_case(case_option == "" ? "origin" : case_option);
    next_case("tall", 1'b0);
  endtask

  // test mode without scan shift: both resets act directly and the block works normally
  task automatic test_scan_mode();
    logic [31:0] data;
    bit done;
    $display("phase test mode: register access after the direct resets");
    ctl_loose = 1'b1;
    ctl_check(ADDR_ID, ID_VALUE, "ID in test mode");
    ctl_check(ADDR_FRAME_LINES, 1080, "FRAME_LINES in test mode");
    ctl_check(ADDR_PARITY, 0, "PARITY in test mode");
    replay_case("regs");

    // both resets again, each asserted and released away from its clock edges
    $display("phase test mode: resets in mid-transfer");
    fork
      begin
        ctl_transfer(1'b0, ADDR_FRAME_LINES, '0, data, done);
        if (done && data !== 32'd16) fail($sformatf("FRAME_LINES reads %08h with rst_ctl_n in the transfer", data));
      end
      begin
        repeat (3) @(posedge clk_ctl);
        jitter(CTL_PERIOD);
        ctl_reset(CTL_RESET_CYCLES);
      end
    join
    ctl_check(ADDR_ID, ID_VALUE, "ID after rst_ctl_n in test mode");
    ctl_check(ADDR_FRAME_LINES, 16, "FRAME_LINES after rst_ctl_n in test mode");
    jitter(pix_period);
    pix_reset(PIX_RESET_CYCLES);
    ctl_check(ADDR_FRAME_LINES, 1080, "FRAME_LINES after rst_pix_n in test mode");
    sweep_withdrawn_writes(32);

    // a short case with its pixels
    replay_case(case_option == "" ? "stall" : case_option);
  endtask

  // back-pressure: random gaps on both sides
  task automatic test_backpressure();
    if (!$value$plusargs("gap=%d", gap_percent)) gap_percent = 20;
    if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 70;
    long_stalls = 1'b1;
    tail_stalls = 1'b1;
    $display("phase back-pressure: %0d%% input gaps, %0d%% output ready, long stalls, a stall with %0d words left in each line",
             gap_percent, ready_percent, TAIL_WORDS);
    replay_case(case_option == "" ? "errors" : case_option);
    $display("%0d output lines stalled with %0d words left", tail_stall_count, TAIL_WORDS);
    if (tail_stall_count == 0) fail($sformatf("no output line was stalled with %0d words left", TAIL_WORDS));
    $display("longest output line %0d cycles under back-pressure", line_cycles_max);
  endtask

  // pixel reset alone in mid-traffic, then a full replay of a case
  task automatic test_pixel_reset();
    string name;
    name = case_option == "" ? "stall" : case_option;
    load_case(name);

    $display("phase pixel reset: traffic before the reset");
    ctl_write(ADDR_FRAME_LINES, 16);
    seed_grid(8);
    for (int round = 0; round < 3; round++) begin
      fork
        pixel_traffic();
        control_traffic();
      join_none
      repeat ($urandom_range(3000, 200)) @(posedge clk_pix);
      jitter(pix_period);
      $display("  round %0d: rst_pix_n asserted at cycle %0d, %0d pixels in so far", round, pix_cycle, pixels_accepted);
      pix_reset(round == 0 ? PIX_RESET_CYCLES : $urandom_range(40, PIX_RESET_CYCLES));
      repeat ($urandom_range(400, 20)) @(posedge clk_pix);
      stop_traffic();
    end

    // access in the first cycle after the release
    $display("phase pixel reset: access right after the release");
    @(negedge clk_pix);
    pix_in_tdata = random_pixel(1'b0, 1'b0);
    pix_in_tvalid = 1'b1;
    jitter(pix_period);
    fork
      pix_reset(PIX_RESET_CYCLES);
      begin
        int waited;
        // poll: a process waiting on the reset itself masks the design's asynchronous clear in Verilator 5.046
        do @(negedge clk_pix); while (!rst_pix_n);
        waited = 0;
        do begin
          @(negedge clk_pix);
          waited++;
        end while (!pix_in_fire && waited < 200);
        if (!pix_in_fire) fail("pixel offered from the release of rst_pix_n is not accepted");
        pix_in_tvalid = 1'b0;
      end
      begin
        // poll: a process waiting on the reset itself masks the design's asynchronous clear in Verilator 5.046
        do @(negedge clk_pix); while (!rst_pix_n);
        ctl_check(ADDR_FRAME_LINES, 1080, "FRAME_LINES after rst_pix_n");
      end
    join

    // finish the discarded line, then check the reset state
    for (int x = 0; x < 40; x++) begin
      send_pixel(random_pixel(1'b0, x == 39));
    end
    ctl_check(ADDR_STATUS, 0, "STATUS after rst_pix_n and pixels before a frame start");
    ctl_check(ADDR_PARITY, 0, "PARITY after rst_pix_n");
    ctl_check(ADDR_SHARPEN, 0, "SHARPEN after rst_pix_n");
    ctl_check(ADDR_GRID_ORIGIN, 0, "GRID_ORIGIN after rst_pix_n");
    ctl_check(ADDR_HCOEF + 1, 0, "HCOEF[0][1] after rst_pix_n");
    for (int n = 0; n < GRID_POINTS; n++) begin
      if (grid_known[n]) check_grid(n, "grid after rst_pix_n");
    end
    sweep_withdrawn_writes(16);
    sweep_acknowledge_resets(8);
    sweep_grid_low_resets(4);

    // register set-up again and the whole case
    replay_case(name);
  endtask

  // e-shift parity after a pixel reset in an odd subframe
  task automatic test_parity();
    string name;
    int setup_end;
    int segment_end;
    int word_end;
    bit odd_parity;
    logic [31:0] status;
    name = case_option == "" ? "workload" : case_option;
    load_case(name);
    if (script_frames < 2 || expected_frames < 2) begin
      fail($sformatf("case %s has fewer than two subframes", name));
      return;
    end
    setup_end = script_frame_entry[0];

    // subframe 0 in full and part of subframe 1
    $display("phase parity: subframe 0 and half of subframe 1");
    expect_outputs(0, expected_length);
    run_entries(0, script_frame_entry[1] + 8 * LINE_PIXELS < script_length ? script_frame_entry[1] + 8 * LINE_PIXELS
                : script_length, 1'b0);
    odd_parity = parity_current;
    jitter(pix_period);
    out_check = 1'b0;
    $display("  rst_pix_n asserted in subframe 1 of parity %0d, %0d words checked", odd_parity, out_checked);
    pix_reset(PIX_RESET_CYCLES);
    repeat (20) @(posedge clk_pix);
    ctl_check(ADDR_PARITY, 0, "PARITY after rst_pix_n");
    ctl_check(ADDR_STATUS, 0, "STATUS after rst_pix_n");

    // program again, set PARITY and send subframe 1 again
    $display("phase parity: set-up again, PARITY = %0d, subframe 1 again", odd_parity);
    run_entries(0, setup_end, 1'b1);
    ctl_write(ADDR_PARITY, 32'(odd_parity));
    segment_end = script_frames > 2 ? script_frame_entry[2] : script_length;
    word_end = expected_frames > 2 ? expected_frame_word[2] : expected_length;
    expect_outputs(expected_frame_word[1], word_end);
    run_entries(script_frame_entry[1], script_frame_entry[1] + LINE_PIXELS, 1'b1);
    ctl_read(ADDR_STATUS, status);
    if (status[8] !== odd_parity) begin
      fail($sformatf("STATUS reads %08h in the repeated subframe, parity bit should be %0d", status, odd_parity));
    end
    ctl_check(ADDR_PARITY, 32'(!odd_parity), "PARITY in the repeated subframe");
    run_entries(script_frame_entry[1] + LINE_PIXELS, segment_end, 1'b1);
    finish_outputs("parity: repeated subframe 1");
    $display("phase parity: done, %0d words checked", out_checked);
  endtask

  // control reset alone in mid-traffic, with the pixel stream checked throughout
  task automatic test_control_reset();
    string name;
    bit pixels_only;
    logic [31:0] setup_value [4];
    name = case_option == "" ? "stall" : case_option;
    load_case(name);

    // writes after the first pixel need the port, so the output is not checked then
    pixels_only = 1'b1;
    for (int i = script_frame_entry[0]; i < script_length; i++) begin
      if (script[i][47:44] == 4'h1) pixels_only = 1'b0;
    end
    $display("phase control reset: case %s set-up, output %s", name, choose(pixels_only, "checked", "not checked"));
    run_entries(0, script_frame_entry[0], 1'b0);
    if (pixels_only) expect_outputs(0, expected_length);

    fork
      begin
        for (int i = script_frame_entry[0]; i < script_length; i++) begin
          if (script[i][47:44] == 4'h0) send_pixel(script[i][31:0]);
        end
      end
      begin
        for (int round = 0; round < 4; round++) begin
          fork
            control_traffic();
          join_none
          repeat ($urandom_range(40, 5)) @(posedge clk_ctl);
          jitter(CTL_PERIOD);
          $display("  round %0d: rst_ctl_n asserted at cycle %0d, %0d transfers so far", round, pix_cycle, ctl_transfers);
          ctl_stop = 1'b1;
          ctl_reset(round == 0 ? CTL_RESET_CYCLES : $urandom_range(12, CTL_RESET_CYCLES));
          while (ctl_traffic_running) @(posedge clk_ctl);
          ctl_stop = 1'b0;

          // register request in the first cycle after the release
          ctl_check(ADDR_ID, ID_VALUE, "ID right after rst_ctl_n");
        end
      end
    join
    if (pixels_only) finish_outputs("control reset");
    else drain();

    // pixel-domain registers untouched by the control reset
    setup_value[0] = '0;
    setup_value[1] = '0;
    setup_value[2] = '0;
    setup_value[3] = '0;
    for (int i = 0; i < script_frame_entry[0]; i++) begin
      if (script[i][47:44] == 4'h1) begin
        case (script[i][43:32])
          ADDR_GRID_ORIGIN: setup_value[0] = {26'd0, script[i][5:0]};
          ADDR_ESHIFT: setup_value[1] = {16'd0, script[i][15:0]};
          ADDR_SHARPEN: setup_value[2] = {6'd0, script[i][25:0]};
          ADDR_HCOEF: setup_value[3] = {22'd0, script[i][9:0]};
          default: ;
        endcase
      end
    end
    ctl_check(ADDR_GRID_ORIGIN, setup_value[0], "GRID_ORIGIN after rst_ctl_n");
    ctl_check(ADDR_ESHIFT, setup_value[1], "ESHIFT after rst_ctl_n");
    ctl_check(ADDR_SHARPEN, setup_value[2], "SHARPEN after rst_ctl_n");
    ctl_check(ADDR_HCOEF, setup_value[3], "HCOEF[0][0] after rst_ctl_n");
    for (int n = 0; n < GRID_POINTS; n++) begin
      if (grid_known[n]) check_grid(n, "grid after rst_ctl_n");
    end
  endtask

  // one reset asserted at each clk_ctl cycle of a write and of a read
  task automatic reset_in_transfer(input bit pixel_side, input bit write_grid_point, input int offset);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [59:0] old_point;
    logic [59:0] new_point;
    int point;
    bit done;
    bit write;
    write = offset % 2 == 0;

    if (write_grid_point) begin
      point = pick_grid_point();
      if (point < 0) point = $urandom_range(GRID_POINTS - 1);
      old_point = 60'({$urandom, $urandom});
      new_point = 60'({$urandom, $urandom});
      write_grid(point, old_point);
      if (write) ctl_write(ADDR_GRID + 12'(2 * point), {2'b00, new_point[29:0]});
    end else begin
      old_value = {6'd0, 26'($urandom)};
      new_value = {6'd0, 26'($urandom)};
      ctl_write(ADDR_SHARPEN, old_value);
    end

    // the transfer and the reset at its offset
    fork
      begin
        if (write_grid_point) begin
          ctl_transfer(write, ADDR_GRID + 12'(2 * point + 1), {2'b00, new_point[59:30]}, data, done);
        end else begin
          ctl_transfer(write, ADDR_SHARPEN, new_value, data, done);
        end
      end
      begin
        @(posedge clk_ctl);
        repeat (offset / 2) @(posedge clk_ctl);
        jitter(CTL_PERIOD);
        if (pixel_side) pix_reset(PIX_RESET_CYCLES);
        else ctl_reset(CTL_RESET_CYCLES);
      end
    join
    repeat (2) @(posedge clk_ctl);

    // a read completed by the block returns the stored value
    if (!write && done) begin
      if (write_grid_point && data !== {2'b00, old_point[59:30]}) begin
        fail($sformatf("read of grid point %0d with a reset %0d cycles in gives %08h", point, offset / 2, data));
      end
      if (!write_grid_point && data !== old_value && !(pixel_side && data === '0)) begin
        fail($sformatf("read of SHARPEN with a reset %0d cycles in gives %08h, expected %08h", offset / 2, data, old_value));
      end
    end

    // the point holds its old or its new words
    if (write_grid_point) begin
      if (write && done) begin
        grid_value[point] = new_point;
      end else begin
        grid_value[point] = old_point;
      end
      ctl_read(ADDR_GRID + 12'(2 * point), data);
      ctl_read(ADDR_GRID + 12'(2 * point + 1), new_value);
      if (!({new_value[29:0], data[29:0]} === old_point || (write && {new_value[29:0], data[29:0]} === new_point))
          || data[31:30] != 0 || new_value[31:30] != 0) begin
        fail($sformatf("%s reset %0d cycles into a grid %s: point %0d reads %08h %08h, old %015h, new %015h",
                       choose(pixel_side, "pixel", "control"), offset / 2, choose(write, "write", "read"), point, new_value, data,
                       old_point, new_point));
      end
      grid_value[point] = {new_value[29:0], data[29:0]};
      grid_known[point] = 1'b1;
    end else begin
      ctl_read(ADDR_SHARPEN, data);
      if (!((pixel_side ? data === '0 : data === old_value) || (write && data === new_value))) begin
        fail($sformatf("%s reset %0d cycles into a SHARPEN %s: reads %08h, old %08h, new %08h",
                       choose(pixel_side, "pixel", "control"), offset / 2, choose(write, "write", "read"), data, old_value, new_value));
      end
    end

    // the next transfer works
    ctl_check(ADDR_ID, ID_VALUE, "ID after a reset in a transfer");
  endtask

  task automatic sweep_transfer_resets(input bit pixel_side);
    $display("phase %s reset in each cycle of a transfer", choose(pixel_side, "pixel", "control"));
    for (int offset = 0; offset < 32; offset++) begin
      reset_in_transfer(pixel_side, 1'b0, offset);
      reset_in_transfer(pixel_side, 1'b1, offset);
    end
    $display("  %0d transfers so far", ctl_transfers);
  endtask

  // pick a settings register in turn and a value other than its reset value
  function automatic void pick_setting(input int index, output logic [11:0] addr, output logic [31:0] reset_value,
                                       output logic [31:0] value);
    case (index % 4)
      0: begin
        addr = ADDR_SHARPEN;
        reset_value = '0;
        value = {6'd0, 26'($urandom) | 26'd1};
      end
      1: begin
        addr = ADDR_ESHIFT;
        reset_value = '0;
        value = {16'd0, 16'($urandom) | 16'd1};
      end
      2: begin
        addr = ADDR_GRID_ORIGIN;
        reset_value = '0;
        value = 32'($urandom_range(63, 1));
      end
      default: begin
        addr = ADDR_FRAME_LINES;
        reset_value = 32'd1080;
        value = 32'($urandom_range(1079, 16));
      end
    endcase
  endfunction

  // A write raised while rst_pix_n is asserted and ended by rst_ctl_n before the release was never
  // taken by the pixel side, so it must not be acknowledged or performed.
  task automatic withdraw_in_pixel_reset(input int offset);
    logic [11:0] addr;
    logic [31:0] value;
    logic [31:0] reset_value;
    logic [31:0] data;
    bit done;
    real lead;

    pick_setting(offset, addr, reset_value, value);
    lead = (offset + 1) * pix_period / 8.0;

    // raise the write a cycle into the pixel reset, and end it with a control reset
    jitter(pix_period);
    pix_reset_assert();
    ctl_step();
    fork
      ctl_transfer(1'b1, addr, value, data, done);
      begin
        do @(posedge clk_ctl); while (!ctl_req);
        repeat (3) @(posedge clk_ctl);
        jitter(CTL_PERIOD);
        fork
          ctl_reset(CTL_RESET_CYCLES);
          begin
            #(lead);
            pix_reset_release();
          end
        join
      end
    join

    if (done) begin
      fail($sformatf("write of %08h to 0x%03h acknowledged, expected no acknowledge: %s", value, addr,
                     "rst_pix_n was asserted from before the request until rst_ctl_n ended it"));
    end
    ctl_check(addr, reset_value, $sformatf("write of %08h ended by rst_ctl_n %0.2f ns before the release of rst_pix_n",
                                           value, lead));
  endtask

  task automatic sweep_withdrawn_writes(input int count);
    $display("phase control reset ending a write inside a pixel reset, %0d release offsets", count);
    for (int offset = 0; offset < count; offset++) begin
      withdraw_in_pixel_reset(offset);
    end
    $display("  %0d transfers so far", ctl_transfers);
  endtask

  // A pixel reset between the rise of ctl_ack and the fall of ctl_req clears the pixel side while the
  // request is still up. The pixel side takes the request again after the release and repeats the write,
  // and the control side, still acknowledging, gives no second acknowledge.
  task automatic pixel_reset_in_acknowledge(input int round);
    logic [11:0] addr;
    logic [31:0] value;
    logic [31:0] reset_value;
    int reset_cycles;
    int waited;
    bit ack_dropped;

    pick_setting(round, addr, reset_value, value);
    reset_cycles = round % 2 == 0 ? PIX_RESET_CYCLES : $urandom_range(24, PIX_RESET_CYCLES + 1);

    // raise the write and wait for the acknowledge
    ctl_step();
    while (!rst_ctl_n || ctl_ack) ctl_step();
    ctl_we = 1'b1;
    ctl_addr = addr;
    ctl_wdata = value;
    ctl_req = 1'b1;
    waited = 0;
    do begin
      ctl_step();
      waited++;
    end while (ctl_ack !== 1'b1 && waited <= CTL_TIMEOUT);
    if (ctl_ack !== 1'b1) begin
      fail($sformatf("no ctl_ack for write of %08h to 0x%03h within %0d clk_ctl cycles", value, addr, CTL_TIMEOUT));
      ctl_req = 1'b0;
      return;
    end

    // pixel reset 0 to 3 cycles into the acknowledge, with the request held
    repeat (round % 4) @(posedge clk_ctl);
    jitter(CTL_PERIOD);
    pix_reset(reset_cycles);

    // Hold the request for a whole transfer time after the release, so that the pixel side has
    // certainly seen it again before it falls.
    ack_dropped = 1'b0;
    repeat (12) begin
      ctl_step();
      if (ctl_ack !== 1'b1) ack_dropped = 1'b1;
    end
    if (ack_dropped) begin
      fail($sformatf("ctl_ack of the write of %08h to 0x%03h fell while ctl_req was held through rst_pix_n",
                     value, addr));
    end

    // end the handshake
    ctl_req = 1'b0;
    ctl_we = 1'($urandom);
    ctl_addr = 12'($urandom);
    ctl_wdata = $urandom;
    waited = 0;
    while (rst_ctl_n && ctl_ack && waited <= CTL_TIMEOUT) begin
      ctl_step();
      waited++;
    end
    if (ctl_ack) fail($sformatf("ctl_ack stays high after the write to 0x%03h", addr));
    ctl_transfers++;
    progress();

    // no second acknowledge
    repeat (6) begin
      ctl_step();
      if (ctl_ack !== 1'b0) begin
        fail($sformatf("ctl_ack rose again after the write of %08h to 0x%03h with rst_pix_n in its acknowledge",
                       value, addr));
        break;
      end
    end
    ctl_idle_time = $realtime;

    ctl_check(addr, value, $sformatf("write of %08h repeated after rst_pix_n (%0d cycles) %0d clk_ctl cycles into ctl_ack",
                                     value, reset_cycles, round % 4));
  endtask

  task automatic sweep_acknowledge_resets(input int count);
    $display("phase pixel reset between ctl_ack and the fall of ctl_req, %0d rounds", count);
    for (int round = 0; round < count; round++) begin
      pixel_reset_in_acknowledge(round);
    end
    $display("  %0d transfers so far", ctl_transfers);
  endtask

  // GRID_LO, then GRID_HI of the same point, with and without a pixel reset between them
  task automatic grid_low_across_pixel_reset(input int round);
    int point;
    logic [59:0] value;

    point = pick_grid_point();
    if (point < 0) point = $urandom_range(GRID_POINTS - 1);

    // both words stored without a reset
    value = 60'({$urandom, $urandom});
    write_grid(point, value);
    check_grid(point, "grid point written without a reset");

    // the staging register keeps its word through the reset, so the point takes both new words
    value = 60'({$urandom, $urandom}) | 60'd1;
    ctl_write(ADDR_GRID + 12'(2 * point), {2'b00, value[29:0]});
    jitter(pix_period);
    pix_reset(round == 0 ? PIX_RESET_CYCLES : $urandom_range(24, PIX_RESET_CYCLES));
    ctl_write(ADDR_GRID + 12'(2 * point + 1), {2'b00, value[59:30]});
    ctl_check(ADDR_GRID + 12'(2 * point), {2'b00, value[29:0]},
              $sformatf("GRID_LO of point %0d after GRID_LO %08h, rst_pix_n, GRID_HI", point, value[29:0]));
    ctl_check(ADDR_GRID + 12'(2 * point + 1), {2'b00, value[59:30]},
              $sformatf("GRID_HI of point %0d after GRID_LO, rst_pix_n, GRID_HI", point));
    grid_value[point] = value;
    grid_known[point] = 1'b1;
  endtask

  task automatic sweep_grid_low_resets(input int count);
    $display("phase pixel reset between GRID_LO and GRID_HI, %0d points", count);
    for (int round = 0; round < count; round++) begin
      grid_low_across_pixel_reset(round);
    end
    $display("  %0d transfers so far", ctl_transfers);
  endtask

  // minimum-length resets alone and together from random traffic
  task automatic test_resets();
    int kind;
    string reset_kinds [4] = '{"rst_pix_n alone", "rst_ctl_n alone", "both together", "both staggered"};
    load_case(case_option == "" ? "regs" : case_option);
    $display("phase minimum-length resets from random traffic");
    ctl_write(ADDR_FRAME_LINES, 16);
    seed_grid(8);
    for (int round = 0; round < 6; round++) begin
      fork
        pixel_traffic();
        control_traffic();
      join_none
      repeat ($urandom_range(2500, 100)) @(posedge clk_pix);
      jitter(pix_period);
      kind = (round + seed) % 4;
      $display("  round %0d: %s at cycle %0d", round,
               reset_kinds[kind],
               pix_cycle);
      case (kind)
        0: pix_reset(PIX_RESET_CYCLES);
        1: ctl_reset(CTL_RESET_CYCLES);
        2: fork
             pix_reset(PIX_RESET_CYCLES);
             ctl_reset(CTL_RESET_CYCLES);
           join
        default: fork
          ctl_reset(CTL_RESET_CYCLES);
          begin
            #($urandom_range(150, 20) * 1.0);
            pix_reset(PIX_RESET_CYCLES);
          end
        join
      endcase
      repeat ($urandom_range(300, 20)) @(posedge clk_pix);
      stop_traffic();
    end
    for (int n = 0; n < GRID_POINTS; n++) begin
      if (grid_known[n]) check_grid(n, "grid after the resets");
    end

    // the block works again
    pix_reset(PIX_RESET_CYCLES);
    repeat (10) @(posedge clk_pix);
    replay_case(case_option == "" ? "regs" : case_option);
  endtask

  // identity filters and a zero offset field for subframes of up to 64 lines
  task automatic identity_setup(input int lines);
    // Write tap 1 of all 32 phases that the address map holds, because phases at or above PHASES ignore writes.
    for (int phase = 0; phase < 32; phase++) begin
      ctl_write(ADDR_HCOEF + 12'(4 * phase + 1), 32'd256);
      ctl_write(ADDR_VCOEF + 12'(4 * phase + 1), 32'd256);
    end
    for (int point = 0; point < 2 * GRID_COLUMNS; point++) begin
      write_grid(point, '0);
    end
    ctl_write(ADDR_FRAME_LINES, 32'(lines));
  endtask

  // GRID_HI write with a pixel reset between the words, in the request or in the acknowledge
  localparam int RESET_BETWEEN = 0;
  localparam int RESET_IN_REQUEST = 1;
  localparam int RESET_IN_ACKNOWLEDGE = 2;
  localparam int GRID_RESET_POINT = 8;
  localparam int GRID_RESET_ROUNDS = 24;

  int grid_reset_new = 0;
  int grid_reset_old = 0;

  task automatic grid_high_across_pixel_reset(input int round, input int point, input logic [59:0] old_point,
                                              input logic [59:0] new_point, input int place, input int delay);
    logic [31:0] low;
    logic [31:0] high;
    logic [59:0] seen;
    realtime release_time;
    bit reset_over;
    bit no_ack;
    int reset_cycles;
    int waited;
    longint raise_cycle;
    longint ack_cycle;
    string where;
    string outcome;

    reset_cycles = round % 3 == 0 ? PIX_RESET_CYCLES : $urandom_range(24, PIX_RESET_CYCLES + 1);
    case (place)
      RESET_BETWEEN: where = $sformatf("%0d clk_ctl cycles after the GRID_LO transfer", delay);
      RESET_IN_REQUEST: where = $sformatf("%0d clk_pix cycles after ctl_req of GRID_HI rose", delay);
      default: where = $sformatf("%0d clk_ctl cycles into ctl_ack of GRID_HI, ctl_req held", delay);
    endcase
    write_grid(point, old_point);
    ctl_write(ADDR_GRID + 12'(2 * point), {2'b00, new_point[29:0]});

    // reset between the two words
    reset_over = 1'b0;
    release_time = 0.0;
    if (place == RESET_BETWEEN) begin
      repeat (delay) @(posedge clk_ctl);
      jitter(pix_period);
      pix_reset(reset_cycles);
      release_time = $realtime;
      reset_over = 1'b1;
    end

    // raise GRID_HI
    ctl_step();
    while (!rst_ctl_n || ctl_ack) ctl_step();
    ctl_we = 1'b1;
    ctl_addr = ADDR_GRID + 12'(2 * point + 1);
    ctl_wdata = {2'b00, new_point[59:30]};
    ctl_req = 1'b1;
    raise_cycle = pix_cycle;
    ack_cycle = -1;
    no_ack = 1'b0;

    fork
      begin
        if (place == RESET_IN_REQUEST) begin
          repeat (delay) @(posedge clk_pix);
          jitter(pix_period);
        end else if (place == RESET_IN_ACKNOWLEDGE) begin
          do @(posedge clk_ctl); while (ctl_ack !== 1'b1 && !no_ack);
          repeat (delay) @(posedge clk_ctl);
          jitter(CTL_PERIOD);
        end
        if (place != RESET_BETWEEN && !no_ack) begin
          pix_reset(reset_cycles);
          release_time = $realtime;
        end
        reset_over = 1'b1;
      end
      begin
        waited = 0;
        do begin
          ctl_step();
          waited++;
        end while (ctl_ack !== 1'b1 && waited <= CTL_TIMEOUT);
        if (ctl_ack !== 1'b1) begin
          no_ack = 1'b1;
          fail($sformatf("grid_reset round %0d: no ctl_ack for GRID_HI of point %0d with rst_pix_n %s", round, point, where));
        end else begin
          ack_cycle = pix_cycle;

          // Hold the request for a transfer time after the release, so that the pixel side sees it again.
          while (ctl_ack === 1'b1 && !(reset_over && $realtime - release_time >= 12 * CTL_PERIOD)) ctl_step();
          if (ctl_ack !== 1'b1) begin
            fail($sformatf("grid_reset round %0d: ctl_ack of GRID_HI fell while ctl_req was held, rst_pix_n %s", round, where));
          end
        end
      end
    join

    // end the handshake
    ctl_req = 1'b0;
    ctl_we = 1'($urandom);
    ctl_addr = 12'($urandom);
    ctl_wdata = $urandom;
    waited = 0;
    while (rst_ctl_n && ctl_ack && waited <= CTL_TIMEOUT) begin
      ctl_step();
      waited++;
    end
    if (ctl_ack) fail($sformatf("grid_reset round %0d: ctl_ack stays high after the GRID_HI write", round));
    ctl_idle_time = $realtime;
    ctl_transfers++;
    progress();

    // the point holds the old words or both new words
    ctl_read(ADDR_GRID + 12'(2 * point), low);
    ctl_read(ADDR_GRID + 12'(2 * point + 1), high);
    seen = {high[29:0], low[29:0]};
    outcome = "a mixture";
    if (seen === old_point) begin
      outcome = "the old words";
      grid_reset_old++;
    end
    if (seen === new_point) begin
      outcome = "the new words";
      grid_reset_new++;
    end
    $display("  round %0d: rst_pix_n %s, ctl_ack %0d clk_pix cycles after ctl_req, point %0d holds %s", round, where,
             ack_cycle - raise_cycle, point, outcome);
    if (!(seen === new_point || (place != RESET_BETWEEN && seen === old_point)) || low[31:30] != 0 || high[31:30] != 0) begin
      fail($sformatf("grid_reset round %0d, rst_pix_n %s: point %0d reads GRID_LO %08h GRID_HI %08h, old %08h %08h, new %08h %08h%s",
                     round, where, point, low, high, old_point[29:0], old_point[59:30], new_point[29:0], new_point[59:30],
                     choose(place == RESET_BETWEEN, ", expected the new words", ", expected the old or the new words")));
    end
    grid_value[point] = seen;
    grid_known[point] = 1'b1;
  endtask

  task automatic test_grid_reset();
    logic [59:0] old_point;
    logic [59:0] new_point;
    int place;
    int delay;
    $display("phase grid reset: GRID_HI of point %0d with rst_pix_n in %0d places", GRID_RESET_POINT, GRID_RESET_ROUNDS);
    for (int round = 0; round < GRID_RESET_ROUNDS; round++) begin
      if (round == 0) begin
        old_point = {30'h1d1294fe, 30'h1be56e82};
        new_point = {30'h35ac50a2, 30'h0688e66d};
      end else begin
        old_point = 60'({$urandom, $urandom});
        new_point = 60'({$urandom, $urandom}) | 60'd1;
      end

      // the first round asserts the reset in the clk_pix cycle after the request
      if (round == 0) begin
        place = RESET_IN_REQUEST;
        delay = 1;
      end else if (round < 4) begin
        place = RESET_BETWEEN;
        delay = round - 1;
      end else if (round < 20) begin
        place = RESET_IN_REQUEST;
        delay = 2 * (round - 4) + 2;
      end else begin
        place = RESET_IN_ACKNOWLEDGE;
        delay = round - 20;
      end
      grid_high_across_pixel_reset(round, GRID_RESET_POINT, old_point, new_point, place, delay);
    end
    $display("phase grid reset: %0d rounds stored the new words, %0d kept the old words", grid_reset_new, grid_reset_old);
  endtask

  // sharpen_write: stripes of 450 and 550 give a detail of +100 or -100, and SHARPEN alternates under the stream
  localparam int SHARPEN_LINES = 16;
  localparam int SHARPEN_SETTLE = 32;
  logic [31:0] sharpen_setting [2] = '{{6'd0, 10'd1023, 8'd0, 8'd32}, {6'd0, 10'd1023, 8'd40, 8'd48}};

  bit sharpen_watch = 1'b0;
  int sharpen_x = 0;
  int sharpen_y = 0;
  int sharpen_lines = 0;
  int sharpen_used = 0;
  int sharpen_raised = 0;
  bit sharpen_change_open = 1'b0;
  longint sharpen_settle_cycle = -1;
  int sharpen_pixels = 0;
  int sharpen_mixed = 0;
  int sharpen_changes = 0;
  int sharpen_reverts = 0;
  int sharpen_late = 0;
  int sharpen_late_stale = 0;

  function automatic string sharpen_name(int index);
    return $sformatf("GAIN %0d T %0d LIMIT %0d", sharpen_setting[index][7:0], sharpen_setting[index][15:8],
                     sharpen_setting[index][25:16]);
  endfunction

  function automatic int stripe_level(int x, int y);
    return ((x / 2 + y) % 2 == 0) ? 450 : 550;
  endfunction

  function automatic logic [31:0] sharpened_pixel(int x, int y, logic [31:0] setting);
    int level;
    int detail;
    int cored;
    int boost;
    int limit;
    int coring;
    level = stripe_level(x, y);
    detail = 2 * level - stripe_level(x > 0 ? x - 1 : 0, y) - stripe_level(x < LINE_PIXELS - 1 ? x + 1 : x, y);
    coring = int'(setting[15:8]);
    limit = int'(setting[25:16]);
    if (detail > coring) cored = detail - coring;
    else if (detail < -coring) cored = detail + coring;
    else cored = 0;
    boost = (cored * int'(setting[7:0]) + 8) >>> 4;
    if (boost > limit) boost = limit;
    if (boost < -limit) boost = -limit;
    level = level + boost;
    if (level < 0) level = 0;
    if (level > 1023) level = 1023;
    return {x == 0 && y == 0, x == LINE_PIXELS - 1, 10'(level), 10'(level), 10'(level)};
  endfunction

  // classify each output pixel by the settings that it fits
  always @(posedge clk_pix) begin
    bit fits_first;
    bit fits_second;
    int used;
    if (sharpen_watch && rst_pix_n && pix_out_tvalid && pix_out_tready) begin
      if (pix_out_tdata[31]) begin
        sharpen_x = 0;
        sharpen_y = 0;
      end
      fits_first = pix_out_tdata === sharpened_pixel(sharpen_x, sharpen_y, sharpen_setting[0]);
      fits_second = pix_out_tdata === sharpened_pixel(sharpen_x, sharpen_y, sharpen_setting[1]);
      sharpen_pixels++;
      if (!fits_first && !fits_second) begin
        sharpen_mixed++;
        if (sharpen_mixed <= 5) begin
          $display("  mixed pixel at line %0d x %0d: %08h, %s gives %08h, %s gives %08h", sharpen_y, sharpen_x, pix_out_tdata,
                   sharpen_name(0), sharpened_pixel(sharpen_x, sharpen_y, sharpen_setting[0]),
                   sharpen_name(1), sharpened_pixel(sharpen_x, sharpen_y, sharpen_setting[1]));
        end
      end else if (fits_first != fits_second) begin
        used = fits_second ? 1 : 0;

        // a change of setting needs a write of that setting since the last change
        if (used != sharpen_used) begin
          if (sharpen_change_open && used == sharpen_raised) begin
            sharpen_changes++;
            sharpen_change_open = 1'b0;
          end else begin
            sharpen_reverts++;
            if (sharpen_reverts <= 5) begin
              $display("  line %0d x %0d goes back to %s with no write of it", sharpen_y, sharpen_x, sharpen_name(used));
            end
          end
          sharpen_used = used;
        end
        if (sharpen_settle_cycle >= 0 && pix_cycle > sharpen_settle_cycle) begin
          sharpen_late++;
          if (used != sharpen_raised) sharpen_late_stale++;
        end
      end
      if (pix_out_tdata[30]) begin
        sharpen_x = 0;
        sharpen_y++;
        sharpen_lines++;
      end else begin
        sharpen_x++;
      end
    end
  end

  task automatic test_sharpen_write(input int limit);
    int writes;
    sharpen_setting[0][25:16] = 10'(limit);
    sharpen_x = 0;
    sharpen_y = 0;
    sharpen_lines = 0;
    sharpen_used = 0;
    sharpen_raised = 0;
    sharpen_change_open = 1'b0;
    sharpen_settle_cycle = -1;
    sharpen_pixels = 0;
    sharpen_mixed = 0;
    sharpen_changes = 0;
    sharpen_reverts = 0;
    sharpen_late = 0;
    sharpen_late_stale = 0;
    $display("phase sharpen write: identity filters, stripes of 450 and 550, SHARPEN alternating between %s and %s",
             sharpen_name(0), sharpen_name(1));
    identity_setup(SHARPEN_LINES);
    ctl_write(ADDR_SHARPEN, sharpen_setting[0]);
    sharpen_watch = 1'b1;
    writes = 0;
    fork
      begin
        for (int y = 0; y < SHARPEN_LINES; y++) begin
          for (int x = 0; x < LINE_PIXELS; x++) begin
            send_pixel({x == 0 && y == 0, x == LINE_PIXELS - 1, {3{10'(stripe_level(x, y))}}});
          end
        end
      end
      begin
        // write while the output runs, and stop two lines before its end
        while (sharpen_pixels == 0) @(posedge clk_pix);
        while (sharpen_pixels < (SHARPEN_LINES - 2) * LINE_PIXELS) begin
          repeat ($urandom_range(400, 200)) @(posedge clk_pix);
          sharpen_raised = 1 - sharpen_raised;
          sharpen_change_open = 1'b1;
          ctl_write(ADDR_SHARPEN, sharpen_setting[sharpen_raised]);
          writes++;
        end
        sharpen_settle_cycle = pix_cycle + longint'(SHARPEN_SETTLE);
        $display("  %0d writes of SHARPEN, the last (%s) acknowledged at cycle %0d", writes, sharpen_name(sharpen_raised),
                 pix_cycle);
      end
    join
    drain();
    sharpen_watch = 1'b0;

    $display("sharpen_write: %0d pixels in %0d lines, %0d mixed, %0d changes of setting for %0d writes, %0d pixels after the last write",
             sharpen_pixels, sharpen_lines, sharpen_mixed, sharpen_changes, writes, sharpen_late);
    if (sharpen_lines != SHARPEN_LINES) begin
      fail($sformatf("sharpen_write: %0d output lines, expected %0d", sharpen_lines, SHARPEN_LINES));
    end
    if (sharpen_mixed > 0) begin
      fail($sformatf("sharpen_write: %0d of %0d pixels fit neither SHARPEN value", sharpen_mixed, sharpen_pixels));
    end
    if (sharpen_reverts > 0) begin
      fail($sformatf("sharpen_write: %0d pixels go back to a SHARPEN value with no write of it", sharpen_reverts));
    end
    if (sharpen_late == 0) begin
      fail("sharpen_write: no pixel left after the last write settled");
    end
    if (sharpen_late_stale > 0) begin
      fail($sformatf("sharpen_write: %0d of %0d pixels after the last write settled use %s, not %s", sharpen_late_stale,
                     sharpen_late, sharpen_name(1 - sharpen_raised), sharpen_name(sharpen_raised)));
    end
  endtask

  // Start the next test from a pixel reset
  task automatic next_test();
    jitter(pix_period);
    pix_reset(PIX_RESET_CYCLES);
    repeat (8) @(posedge clk_pix);
  endtask

  // Run both pairs of settings
  // In the second pass the first setting's LIMIT of 190 clips its detail of 200, so a pixel that takes LIMIT from
  // the other setting fits neither.
  task automatic test_sharpen_writes();
    test_sharpen_write(1023);
    next_test();
    test_sharpen_write(190);
  endtask

  // frame_settings: subframes A to E, each of whose pixels names its own column, line and subframe
  localparam int FRAME_SUBFRAMES = 5;
  localparam logic [31:0] ESHIFT_ONE_PIXEL = 32'h0000_2020;

  int frame_parity [FRAME_SUBFRAMES];
  int frame_lines [FRAME_SUBFRAMES];
  int frame_last_input [FRAME_SUBFRAMES];
  int frame_starts_sent = 0;
  bit frame_watch = 1'b0;
  int frame_out = -1;
  int frame_x = 0;
  int frame_y = 0;
  int frame_extra = 0;
  int frame_lines_out [FRAME_SUBFRAMES];
  int frame_words_out [FRAME_SUBFRAMES];
  int frame_wrong [FRAME_SUBFRAMES];
  logic [31:0] frame_head [FRAME_SUBFRAMES];
  string frame_first_wrong [FRAME_SUBFRAMES];

  function automatic string frame_name(int index);
    case (index)
      0: return "A";
      1: return "B";
      2: return "C";
      3: return "D";
      4: return "E";
      default: return "?";
    endcase
  endfunction

  function automatic logic [29:0] frame_colours(int index, int x, int y);
    return {10'(x), 10'(32 * y + index), 10'(37 * x + 101 * y + 211 * index)};
  endfunction

  // With identity filters, a zero grid and ESHIFT of one pixel each way, parity 1 reads input pixel (x + 1, y + 1).
  function automatic logic [31:0] frame_expected(int index, int x, int y);
    int source_x;
    int source_y;
    source_x = x + frame_parity[index];
    source_y = y + frame_parity[index];
    if (source_x > LINE_PIXELS - 1) source_x = LINE_PIXELS - 1;
    if (source_y > frame_last_input[index]) source_y = frame_last_input[index];
    return {x == 0 && y == 0, x == LINE_PIXELS - 1, frame_colours(index, source_x, source_y)};
  endfunction

  function automatic string frame_source(logic [31:0] word);
    int x;
    int y;
    int index;
    x = int'(word[29:20]);
    y = int'(word[19:15]);
    index = int'(word[14:10]);
    if (x < LINE_PIXELS && index < FRAME_SUBFRAMES && word[29:0] == frame_colours(index, x, y)) begin
      return $sformatf("input pixel (%0d,%0d) of %s", x, y, frame_name(index));
    end
    return "no input pixel";
  endfunction

  initial begin
    for (int index = 0; index < FRAME_SUBFRAMES; index++) begin
      frame_lines_out[index] = 0;
      frame_words_out[index] = 0;
      frame_wrong[index] = 0;
      frame_head[index] = '1;
      frame_first_wrong[index] = "";
    end
  end

  // check every output word against its subframe's expected parity and last input line
  always @(posedge clk_pix) begin
    if (frame_watch && rst_pix_n && pix_out_tvalid && pix_out_tready) begin
      if (pix_out_tdata[31]) begin
        frame_out++;
        frame_x = 0;
        frame_y = 0;
        if (frame_out < FRAME_SUBFRAMES) begin
          $display("  output subframe %s starts at cycle %0d with %s", frame_name(frame_out), pix_cycle,
                   frame_source(pix_out_tdata));
        end
      end
      if (frame_out >= 0 && frame_out < FRAME_SUBFRAMES) begin
        if (frame_x == 0 && frame_y == 0) frame_head[frame_out] = pix_out_tdata;
        frame_words_out[frame_out]++;
        if (pix_out_tdata !== frame_expected(frame_out, frame_x, frame_y)) begin
          if (frame_wrong[frame_out] == 0) begin
            frame_first_wrong[frame_out] = $sformatf("line %0d pixel %0d is %08h (%s), expected %08h (%s)", frame_y, frame_x,
                                                     pix_out_tdata, frame_source(pix_out_tdata),
                                                     frame_expected(frame_out, frame_x, frame_y),
                                                     frame_source(frame_expected(frame_out, frame_x, frame_y)));
          end
          frame_wrong[frame_out]++;
        end
        if (pix_out_tdata[30]) frame_lines_out[frame_out]++;
      end else begin
        frame_extra++;
      end
      if (pix_out_tdata[30]) begin
        frame_x = 0;
        frame_y++;
      end else begin
        frame_x++;
      end
    end
  end

  // send whole lines and then a partial line, the first pixel with the frame start
  task automatic send_subframe(input int index, input int lines, input int partial);
    int x;
    int y;
    for (int i = 0; i < lines * LINE_PIXELS + partial; i++) begin
      x = i % LINE_PIXELS;
      y = i / LINE_PIXELS;
      send_pixel({i == 0, x == LINE_PIXELS - 1, frame_colours(index, x, y)});
      if (i == 0) begin
        frame_starts_sent++;
        $display("  frame start of %s taken at the port at cycle %0d, pix_in_tready %b", frame_name(index), pix_cycle,
                 pix_in_tready);
      end
    end
  endtask

  task automatic write_next_frame(input string after, input int lines);
    logic [31:0] status;
    ctl_write(ADDR_FRAME_LINES, 32'(lines));
    ctl_write(ADDR_PARITY, 32'd0);
    ctl_read(ADDR_STATUS, status);
    $display("  FRAME_LINES %0d and PARITY 0 written after the frame start of %s, STATUS %08h at cycle %0d", lines, after,
             status, pix_cycle);
    if (status[8] !== 1'b1) begin
      fail($sformatf("frame_settings: STATUS reads %08h after the frame start of %s, STATUS[8] should be 1", status, after));
    end
  endtask

  task automatic test_frame_settings();
    $display("phase frame settings: FRAME_LINES and PARITY written after a frame start has passed the port");
    identity_setup(16);
    ctl_write(ADDR_ESHIFT, ESHIFT_ONE_PIXEL);
    ctl_write(ADDR_PARITY, 32'd0);

    // A and B of 16 lines, C of 24 ended early after 6 lines by D, D of 24 ended after 6 lines by E
    frame_parity = '{0, 1, 0, 1, 0};
    frame_lines = '{16, 16, 24, 24, 0};
    frame_last_input = '{15, 15, 5, 5, 0};
    frame_watch = 1'b1;
    fork
      begin
        send_subframe(0, 16, 0);
        send_subframe(1, 16, 0);
        send_subframe(2, 6, 300);
        send_subframe(3, 6, 0);
        send_subframe(4, 0, 1);
      end
      begin
        while (frame_starts_sent < 2) @(posedge clk_pix);
        write_next_frame("B", 24);
        while (frame_starts_sent < 4) @(posedge clk_pix);
        write_next_frame("D", 16);
      end
    join
    drain();
    frame_watch = 1'b0;

    // lines, parity and words of each subframe
    for (int index = 0; index < FRAME_SUBFRAMES - 1; index++) begin
      $display("subframe %s: %0d lines out, line 0 pixel 0 from %s, %0d of %0d words differ", frame_name(index),
               frame_lines_out[index], frame_source(frame_head[index]), frame_wrong[index], frame_words_out[index]);
      if (frame_lines_out[index] != frame_lines[index]) begin
        fail($sformatf("frame_settings: subframe %s has %0d output lines, expected %0d", frame_name(index),
                       frame_lines_out[index], frame_lines[index]));
      end
      if (frame_head[index] !== frame_expected(index, 0, 0)) begin
        fail($sformatf("frame_settings: line 0 pixel 0 of subframe %s is %s (%08h), expected %s for parity %0d",
                       frame_name(index), frame_source(frame_head[index]), frame_head[index],
                       frame_source(frame_expected(index, 0, 0)), frame_parity[index]));
      end
      if (frame_wrong[index] > 0) begin
        fail($sformatf("frame_settings: %0d of %0d words of subframe %s differ, first at %s", frame_wrong[index],
                       frame_words_out[index], frame_name(index), frame_first_wrong[index]));
      end
    end
    if (frame_words_out[FRAME_SUBFRAMES - 1] > 0 || frame_extra > 0) begin
      fail($sformatf("frame_settings: %0d output words after subframe D, expected none",
                     frame_words_out[FRAME_SUBFRAMES - 1] + frame_extra));
    end
  endtask

  // summary and verdict
  function automatic void finish_run();
    $display("summary: %0d pixels in, %0d words out, %0d checked, %0d register transfers, %0d clk_pix cycles",
             pixels_accepted, out_words, out_checked, ctl_transfers, pix_cycle);
    $display("fabric: %0d beats in, %0d beats out, %0d credits in, %0d credits out, %0d errors",
             fab_beats_in, fab_beats_out, fab_credits_in, fab_credits_out, fab_errors);
    $display("FIGURE cycles %0d", pix_cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    end
    $finish;
  endfunction

  // watchdog
  always @(posedge clk_pix) begin
    if (pix_cycle - last_progress > longint'(STALL_LIMIT)) begin
      fail($sformatf("watchdog: no progress for %0d clk_pix cycles", STALL_LIMIT));
      finish_run();
    end
    if (pix_cycle > RUN_LIMIT) begin
      fail($sformatf("watchdog: run longer than %0d clk_pix cycles", RUN_LIMIT));
      finish_run();
    end
  end

  // test sequence
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_option));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("gap=%d", gap_percent));
    void'($value$plusargs("ready=%d", ready_percent));
    void'($urandom(seed));
    if (test_name == "test_mode") begin
      test_mode = 1'b1;
    end
    void'($value$plusargs("loose=%d", ctl_loose));
    $display("test %s, seed %0d, clk_pix %0.3f ns, clk_fab %0.3f ns, clk_ctl %0.3f ns",
             test_name, seed, pix_period, FAB_PERIOD, CTL_PERIOD);

    start_up();
    case (test_name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "throughput": test_throughput();
      "origin": test_origin();
      "test_mode": test_scan_mode();
      "range", "errors", "stall", "bounds", "steep", "tall": replay_case(case_option == "" ? test_name : case_option);

      // The sign-off bench allows 12 runs, so the tests of the RTL repairs follow related ones
      "regs": begin
        replay_case(case_option == "" ? test_name : case_option);
        next_test();
        test_sharpen_writes();
      end
      "parity": begin
        test_parity();
        next_test();
        test_frame_settings();
      end
      "reset_pix": begin
        test_pixel_reset();
        next_test();
        test_grid_reset();
      end
      "reset_ctl": begin
        test_control_reset();
        sweep_transfer_resets(1'b1);
        sweep_transfer_resets(1'b0);
      end
      "reset_min": test_resets();
      "grid_reset": test_grid_reset();
      "sharpen_write": test_sharpen_writes();
      "frame_settings": test_frame_settings();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // let the fabric run on briefly
    repeat (20) @(posedge clk_fab);
    if (fab_beats_out == 0 || fab_credits_out == 0) begin
      fail("no fabric beat or credit was checked");
    end
    finish_run();
  end

endmodule
