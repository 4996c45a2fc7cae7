// Front end: input parser, line buffers and fetch

module crg_linebuf #(
  parameter int PHASES = 16,
  localparam int PB = $clog2(PHASES)
) (
  input  logic                        clk,
  input  logic                        port_rst_n,
  input  logic                        ram_rst_n,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic [31:0]                 in_tdata,
  input  logic                        in_tvalid,
  output logic                        in_tready,

  input  logic [10:0]                 frame_lines,
  input  logic                        parity_we,
  input  logic                        parity_wdata,
  output logic                        parity_next,
  output logic                        parity_cur,
  output logic                        ev_early_frame,
  output logic                        ev_late_frame,
  output logic                        ev_short_line,
  output logic                        ev_long_line,

  output logic                        line_start,
  output logic [10:0]                 line_y,
  output logic                        line_parity,
  input  logic                        off_valid,
  output logic                        off_ready,
  input  logic [2:0][10:0]            off_dx,
  input  logic [2:0][7:0]             off_dy,

  output logic                        ph_valid,
  output logic [2:0][PB-1:0]          ph_p,
  output logic [2:0][PB-1:0]          ph_q,
  output logic                        tap_valid,
  output logic [2:0][3:0][3:0][9:0]   tap_pix,
  output logic                        tap_first,
  output logic                        tap_last,
  input  logic                        room
);

  localparam logic [1:0] MODE_HUNT = 2'd0;
  localparam logic [1:0] MODE_LINE = 2'd1;
  localparam logic [1:0] MODE_DROP = 2'd2;
  localparam logic [1:0] MODE_FILL = 2'd3;

  // ---------------------------------------------------------------------------
  // Input skid
  // ---------------------------------------------------------------------------

  logic [31:0] skid_head;
  logic [31:0] skid_spare;
  logic [10:0] head_lines;
  logic [10:0] spare_lines;
  logic        head_parity;
  logic        spare_parity;
  logic        push_frame;
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic        in_push;
  logic        in_pop;
  logic        running;

  assign in_push = in_tvalid && in_tready;
  assign push_frame = in_push && in_tdata[31];
  assign skid_count_next = skid_count + 2'(in_push) - 2'(in_pop);

  // hold the port off until the rest of the domain is out of reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      skid_count <= '0;
    end else begin
      running <= 1'b1;
      skid_count <= skid_count_next;
    end
  end

  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      in_tready <= 1'b0;
    end else begin
      in_tready <= running && (skid_count_next != 2'd2);
    end
  end

  // Store FRAME_LINES and PARITY with each pixel as it enters
  // A frame start is accepted at its transfer on the port, so the settings of its subframe are taken there
  // and wait in the skid with it until the previous subframe's output is complete.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_head <= '0;
      skid_spare <= '0;
      head_lines <= '0;
      spare_lines <= '0;
      head_parity <= 1'b0;
      spare_parity <= 1'b0;
    end else begin
      if (in_pop && skid_count == 2'd2) begin
        skid_head <= skid_spare;
        head_lines <= spare_lines;
        head_parity <= spare_parity;
      end else if (in_push && (skid_count == 2'd0 || in_pop)) begin
        skid_head <= in_tdata;
        head_lines <= frame_lines;
        head_parity <= parity_next;
      end
      if (in_push && skid_count == 2'd1 && !in_pop) begin
        skid_spare <= in_tdata;
        spare_lines <= frame_lines;
        spare_parity <= parity_next;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stream parser
  // ---------------------------------------------------------------------------

  logic [1:0]  mode;
  logic [6:0]  col_word;
  logic [2:0]  col_pix;
  logic [10:0] in_done;
  logic [3:0]  in_m12;
  logic [10:0] sub_lines;
  logic        sub_parity;
  logic        in_ended;
  logic        late_armed;
  logic        sub_active;
  logic [10:0] out_done;
  logic [3:0]  out_m12;

  logic        head_valid_in;
  logic        head_fs;
  logic        head_le;
  logic        col_first;
  logic        col_last;
  logic        hold_ok;
  logic        out_finished;
  logic        out_clear;

  assign head_valid_in = (skid_count != 2'd0);
  assign head_fs = skid_head[31];
  assign head_le = skid_head[30];
  assign col_first = (col_word == 7'd0) && (col_pix == 3'd0);
  assign col_last = (col_word == 7'd111) && (col_pix == 3'd5);

  // a new line may overwrite the line twelve above it once no unfinished output line needs it
  assign hold_ok = (out_done < 11'd4) ? (in_done <= 11'd11) : ({1'b0, in_done} <= {1'b0, out_done} + 12'd7);

  assign out_finished = (out_done == sub_lines) || (in_ended && in_done == 11'd0);
  assign out_clear = !sub_active || out_finished;

  logic       take;
  logic       take_fill;
  logic       frame_begin;
  logic       frame_early;
  logic       frame_late;
  logic       line_short;
  logic       line_long;
  logic       line_done;
  logic [1:0] mode_next;

  always_comb begin
    in_pop = 1'b0;
    take = 1'b0;
    take_fill = 1'b0;
    frame_begin = 1'b0;
    frame_early = 1'b0;
    frame_late = 1'b0;
    line_short = 1'b0;
    line_long = 1'b0;
    line_done = 1'b0;
    mode_next = mode;

    case (mode)
      MODE_HUNT: begin
        if (head_valid_in) begin
          if (!head_fs) begin
            in_pop = 1'b1;
            frame_late = late_armed;
          end else if (out_clear) begin
            in_pop = 1'b1;
            take = 1'b1;
            frame_begin = 1'b1;
            mode_next = MODE_LINE;
          end
        end
      end
      MODE_LINE: begin
        if (head_valid_in) begin
          if (head_fs) begin
            frame_early = 1'b1;
            mode_next = MODE_HUNT;
          end else if (!col_first || hold_ok) begin
            in_pop = 1'b1;
            take = 1'b1;
          end
        end
      end
      MODE_DROP: begin
        if (head_valid_in) begin
          if (head_fs) begin
            frame_early = !in_ended;
            mode_next = MODE_HUNT;
          end else begin
            in_pop = 1'b1;
            if (head_le) begin
              mode_next = in_ended ? MODE_HUNT : MODE_LINE;
            end
          end
        end
      end
      default: begin
        take = 1'b1;
        take_fill = 1'b1;
      end
    endcase

    // end of line: normal, short or long
    if (take) begin
      if (col_last) begin
        line_done = 1'b1;
        if (!take_fill && !head_le) begin
          line_long = 1'b1;
          mode_next = MODE_DROP;
        end else if (in_done + 11'd1 == sub_lines) begin
          mode_next = MODE_HUNT;
        end else begin
          mode_next = MODE_LINE;
        end
      end else if (!take_fill && head_le) begin
        line_short = 1'b1;
        mode_next = MODE_FILL;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= MODE_HUNT;
      col_word <= '0;
      col_pix <= '0;
      in_done <= '0;
      in_m12 <= '0;
      sub_lines <= '0;
      in_ended <= 1'b0;
      late_armed <= 1'b0;
      sub_active <= 1'b0;
      sub_parity <= 1'b0;
      parity_cur <= 1'b0;
      parity_next <= 1'b0;
      ev_early_frame <= 1'b0;
      ev_late_frame <= 1'b0;
      ev_short_line <= 1'b0;
      ev_long_line <= 1'b0;
    end else begin
      mode <= mode_next;
      ev_early_frame <= frame_early;
      ev_late_frame <= frame_late;
      ev_short_line <= line_short;
      ev_long_line <= line_long;

      if (frame_late) begin
        late_armed <= 1'b0;
      end

      // column position of the next pixel
      if (frame_early) begin
        col_word <= '0;
        col_pix <= '0;
      end else if (take) begin
        if (col_pix == 3'd5) begin
          col_pix <= '0;
          col_word <= col_last ? 7'd0 : col_word + 7'd1;
        end else begin
          col_pix <= col_pix + 3'd1;
        end
      end

      // count complete lines; the subframe input ends at its last line or an early frame start
      if (frame_begin) begin
        in_done <= '0;
        in_m12 <= '0;
        sub_lines <= head_lines;
        in_ended <= 1'b0;
        late_armed <= 1'b0;
        sub_active <= 1'b1;
        sub_parity <= head_parity;
      end else if (line_done) begin
        in_done <= in_done + 11'd1;
        in_m12 <= (in_m12 == 4'd11) ? 4'd0 : in_m12 + 4'd1;
        if (in_done + 11'd1 == sub_lines) begin
          in_ended <= 1'b1;
          late_armed <= 1'b1;
        end
      end else if (frame_early) begin
        in_ended <= 1'b1;
      end

      // Take the parity at the frame start's transfer; a host write wins over the toggle of the same cycle
      if (push_frame) begin
        parity_cur <= parity_next;
      end
      if (parity_we) begin
        parity_next <= parity_wdata;
      end else if (push_frame) begin
        parity_next <= !parity_next;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Packers and bank writes
  // ---------------------------------------------------------------------------

  logic [2:0][59:0] pack_word;
  logic [2:0][9:0]  pack_in;
  logic [2:0]       write_bank;
  logic [8:0]       write_addr;
  logic [1:0]       in_bank;
  logic [1:0]       in_slot;

  always_comb begin
    in_bank = 2'(in_m12 % 4'd3);
    in_slot = 2'(in_m12 / 4'd3);
    write_bank = '0;
    if (take && col_pix == 3'd5) begin
      write_bank[in_bank] = 1'b1;
    end
    write_addr = {in_slot, col_word};
  end

  // repeat the newest pixel while a short line is completed
  for (genvar gc = 0; gc < 3; gc++) begin : g_pack
    logic        pack_clk;
    logic [59:0] pack_q;

    assign pack_in[gc] = take_fill ? pack_word[gc][59:50] : skid_head[20 - 10 * gc +: 10];

    crg_clock_gate u_gate (
      .clk     (clk),
      .en      (take),
      .test_en (scan_en),
      .gclk    (pack_clk)
    );

    always_ff @(posedge pack_clk) begin
      pack_q <= {pack_in[gc], pack_q[59:10]};
    end

    assign pack_word[gc] = pack_q;
  end

  // ---------------------------------------------------------------------------
  // Line sequencer
  // ---------------------------------------------------------------------------

  logic       out_busy;
  logic       load_busy;
  logic       new_line;
  logic       start_ok;
  logic [6:0] x_word;
  logic [2:0] x_pix;
  logic [1:0] x_word_m3;

  logic [3:0]        ref_m12;
  logic [2:0]        ref_top;
  logic signed [3:0] ref_bot;

  logic        head_valid;
  logic        head_first;
  logic        head_last;
  logic        head_line_head;
  logic        issue;
  logic        load;
  logic [2:0]  fetch_ready;
  logic        sel_first;
  logic        sel_last;

  // output line y starts once input line y + 5 is complete or the input has ended
  assign start_ok = sub_active && !out_busy && !out_finished &&
                    (in_ended || ({1'b0, in_done} >= {1'b0, out_done} + 12'd6));

  // line parameters: reference line, and its distance to the first and last lines
  logic              far_below;
  logic [3:0]        start_ref_m12;
  logic [2:0]        start_ref_top;
  logic signed [3:0] start_ref_bot;

  always_comb begin
    logic signed [12:0] to_last;
    far_below = in_ended && ({1'b0, out_done} >= {1'b0, in_done} + 12'd4);
    to_last = $signed({2'd0, in_done}) - 13'sd1 - $signed({2'd0, out_done});
    if (far_below) begin
      start_ref_m12 = (in_m12 >= 4'd9) ? in_m12 - 4'd9 : in_m12 + 4'd3;
      start_ref_top = (in_done >= 11'd2) ? 3'd5 : 3'd4;
      start_ref_bot = -4'sd4;
    end else begin
      start_ref_m12 = out_m12;
      start_ref_top = (out_done >= 11'd5) ? 3'd5 : 3'(out_done);
      if (!in_ended || to_last >= 13'sd6) begin
        start_ref_bot = 4'sd6;
      end else begin
        start_ref_bot = 4'(to_last);
      end
    end
  end

  assign off_ready = load_busy && (!head_valid || issue);
  assign load = off_valid && off_ready;
  assign issue = head_valid && room && (&fetch_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_busy <= 1'b0;
      load_busy <= 1'b0;
      new_line <= 1'b0;
      out_done <= '0;
      out_m12 <= '0;
      x_word <= '0;
      x_pix <= '0;
      x_word_m3 <= '0;
      ref_m12 <= '0;
      ref_top <= '0;
      ref_bot <= '0;
      line_start <= 1'b0;
      line_y <= '0;
      line_parity <= 1'b0;
      head_valid <= 1'b0;
      head_first <= 1'b0;
      head_last <= 1'b0;
      head_line_head <= 1'b0;
    end else begin
      line_start <= start_ok;

      if (frame_begin) begin
        out_done <= '0;
        out_m12 <= '0;
      end else if (issue && head_last) begin
        out_done <= out_done + 11'd1;
        out_m12 <= (out_m12 == 4'd11) ? 4'd0 : out_m12 + 4'd1;
      end

      if (start_ok) begin
        out_busy <= 1'b1;
        load_busy <= 1'b1;
        new_line <= 1'b1;
        line_y <= out_done;
        line_parity <= sub_parity;
        ref_m12 <= start_ref_m12;
        ref_top <= start_ref_top;
        ref_bot <= start_ref_bot;
        x_word <= '0;
        x_pix <= '0;
        x_word_m3 <= '0;
      end else begin
        if (issue && head_last) begin
          out_busy <= 1'b0;
        end
        if (head_valid) begin
          new_line <= 1'b0;
        end
        if (load) begin
          if (x_pix == 3'd5) begin
            x_pix <= '0;
            x_word <= x_word + 7'd1;
            x_word_m3 <= (x_word_m3 == 2'd2) ? 2'd0 : x_word_m3 + 2'd1;
            if (x_word == 7'd111) begin
              load_busy <= 1'b0;
            end
          end else begin
            x_pix <= x_pix + 3'd1;
          end
        end
      end

      // head pixel of the fetch
      if (load) begin
        head_valid <= 1'b1;
        head_first <= (out_done == 11'd0) && (x_word == 7'd0) && (x_pix == 3'd0);
        head_last <= (x_word == 7'd111) && (x_pix == 3'd5);
        head_line_head <= (x_word == 7'd0) && (x_pix == 3'd0);
      end else if (issue) begin
        head_valid <= 1'b0;
      end
    end
  end

  // issue flags towards the back end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ph_valid <= 1'b0;
      sel_first <= 1'b0;
      sel_last <= 1'b0;
      tap_valid <= 1'b0;
      tap_first <= 1'b0;
      tap_last <= 1'b0;
    end else begin
      ph_valid <= issue;
      sel_first <= issue && head_first;
      sel_last <= issue && head_last;
      tap_valid <= ph_valid;
      tap_first <= sel_first;
      tap_last <= sel_last;
    end
  end

  // ---------------------------------------------------------------------------
  // Fetch and banks, one set per colour
  // ---------------------------------------------------------------------------

  logic [2:0][2:0]       bank_men;
  logic [2:0][2:0]       bank_wen;
  logic [2:0][2:0]       bank_ren;
  logic [2:0][2:0][8:0]  bank_addr;
  logic [2:0][2:0][63:0] bank_dout;
  logic [2:0][2:0][59:0] bank_data;

  // the top four bits of every word are zero and never read back
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      for (int b = 0; b < 3; b++) begin
        bank_data[c][b] = bank_dout[c][b][59:0];
      end
    end
  end

  crg_fetch #(.PHASES(PHASES)) u_fetch_r (
    .clk           (clk),
    .ram_rst_n     (ram_rst_n),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .ref_m12       (ref_m12),
    .ref_top       (ref_top),
    .ref_bot       (ref_bot),
    .load          (load),
    .x_word        (x_word),
    .x_pix         (x_pix),
    .x_word_m3     (x_word_m3),
    .dx            (off_dx[0]),
    .dy            (off_dy[0]),
    .head_valid    (head_valid),
    .sel_valid     (ph_valid),
    .realign_force (new_line),
    .line_head     (head_line_head),
    .ready         (fetch_ready[0]),
    .wr_bank       (write_bank),
    .wr_addr       (write_addr),
    .bank_men      (bank_men[0]),
    .bank_wen      (bank_wen[0]),
    .bank_ren      (bank_ren[0]),
    .bank_addr     (bank_addr[0]),
    .bank_dout     (bank_data[0]),
    .ph_p          (ph_p[0]),
    .ph_q          (ph_q[0]),
    .tap_pix       (tap_pix[0])
  );

  crg_fetch #(.PHASES(PHASES)) u_fetch_g (
    .clk           (clk),
    .ram_rst_n     (ram_rst_n),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .ref_m12       (ref_m12),
    .ref_top       (ref_top),
    .ref_bot       (ref_bot),
    .load          (load),
    .x_word        (x_word),
    .x_pix         (x_pix),
    .x_word_m3     (x_word_m3),
    .dx            (off_dx[1]),
    .dy            (off_dy[1]),
    .head_valid    (head_valid),
    .sel_valid     (ph_valid),
    .realign_force (new_line),
    .line_head     (head_line_head),
    .ready         (fetch_ready[1]),
    .wr_bank       (write_bank),
    .wr_addr       (write_addr),
    .bank_men      (bank_men[1]),
    .bank_wen      (bank_wen[1]),
    .bank_ren      (bank_ren[1]),
    .bank_addr     (bank_addr[1]),
    .bank_dout     (bank_data[1]),
    .ph_p          (ph_p[1]),
    .ph_q          (ph_q[1]),
    .tap_pix       (tap_pix[1])
  );

  crg_fetch #(.PHASES(PHASES)) u_fetch_b (
    .clk           (clk),
    .ram_rst_n     (ram_rst_n),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .ref_m12       (ref_m12),
    .ref_top       (ref_top),
    .ref_bot       (ref_bot),
    .load          (load),
    .x_word        (x_word),
    .x_pix         (x_pix),
    .x_word_m3     (x_word_m3),
    .dx            (off_dx[2]),
    .dy            (off_dy[2]),
    .head_valid    (head_valid),
    .sel_valid     (ph_valid),
    .realign_force (new_line),
    .line_head     (head_line_head),
    .ready         (fetch_ready[2]),
    .wr_bank       (write_bank),
    .wr_addr       (write_addr),
    .bank_men      (bank_men[2]),
    .bank_wen      (bank_wen[2]),
    .bank_ren      (bank_ren[2]),
    .bank_addr     (bank_addr[2]),
    .bank_dout     (bank_data[2]),
    .ph_p          (ph_p[2]),
    .ph_q          (ph_q[2]),
    .tap_pix       (tap_pix[2])
  );

  crg_sram_512x64 u_bank_r0 (
    .clk  (clk),
    .men  (bank_men[0][0]),
    .wen  (bank_wen[0][0]),
    .ren  (bank_ren[0][0]),
    .addr (bank_addr[0][0]),
    .din  ({4'd0, pack_word[0]}),
    .dout (bank_dout[0][0])
  );

  crg_sram_512x64 u_bank_r1 (
    .clk  (clk),
    .men  (bank_men[0][1]),
    .wen  (bank_wen[0][1]),
    .ren  (bank_ren[0][1]),
    .addr (bank_addr[0][1]),
    .din  ({4'd0, pack_word[0]}),
    .dout (bank_dout[0][1])
  );

  crg_sram_512x64 u_bank_r2 (
    .clk  (clk),
    .men  (bank_men[0][2]),
    .wen  (bank_wen[0][2]),
    .ren  (bank_ren[0][2]),
    .addr (bank_addr[0][2]),
    .din  ({4'd0, pack_word[0]}),
    .dout (bank_dout[0][2])
  );

  crg_sram_512x64 u_bank_g0 (
    .clk  (clk),
    .men  (bank_men[1][0]),
    .wen  (bank_wen[1][0]),
    .ren  (bank_ren[1][0]),
    .addr (bank_addr[1][0]),
    .din  ({4'd0, pack_word[1]}),
    .dout (bank_dout[1][0])
  );

  crg_sram_512x64 u_bank_g1 (
    .clk  (clk),
    .men  (bank_men[1][1]),
    .wen  (bank_wen[1][1]),
    .ren  (bank_ren[1][1]),
    .addr (bank_addr[1][1]),
    .din  ({4'd0, pack_word[1]}),
    .dout (bank_dout[1][1])
  );

  crg_sram_512x64 u_bank_g2 (
    .clk  (clk),
    .men  (bank_men[1][2]),
    .wen  (bank_wen[1][2]),
    .ren  (bank_ren[1][2]),
    .addr (bank_addr[1][2]),
    .din  ({4'd0, pack_word[1]}),
    .dout (bank_dout[1][2])
  );

  crg_sram_512x64 u_bank_b0 (
    .clk  (clk),
    .men  (bank_men[2][0]),
    .wen  (bank_wen[2][0]),
    .ren  (bank_ren[2][0]),
    .addr (bank_addr[2][0]),
    .din  ({4'd0, pack_word[2]}),
    .dout (bank_dout[2][0])
  );

  crg_sram_512x64 u_bank_b1 (
    .clk  (clk),
    .men  (bank_men[2][1]),
    .wen  (bank_wen[2][1]),
    .ren  (bank_ren[2][1]),
    .addr (bank_addr[2][1]),
    .din  ({4'd0, pack_word[2]}),
    .dout (bank_dout[2][1])
  );

  crg_sram_512x64 u_bank_b2 (
    .clk  (clk),
    .men  (bank_men[2][2]),
    .wen  (bank_wen[2][2]),
    .ren  (bank_ren[2][2]),
    .addr (bank_addr[2][2]),
    .din  ({4'd0, pack_word[2]}),
    .dout (bank_dout[2][2])
  );

endmodule
