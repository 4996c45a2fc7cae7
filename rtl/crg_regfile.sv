// Register file

module crg_regfile #(
  parameter int PHASES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        pix_req,
  input  logic        pix_we,
  input  logic [11:0] pix_addr,
  input  logic [31:0] pix_wdata,
  output logic        pix_done,
  output logic [31:0] pix_rdata,

  output logic [10:0] frame_lines,
  output logic [5:0]  grid_origin,
  output logic [7:0]  eshift_h,
  output logic [7:0]  eshift_v,
  output logic [7:0]  sharp_gain,
  output logic [7:0]  sharp_coring,
  output logic [9:0]  sharp_limit,

  output logic        parity_we,
  output logic        parity_wdata,
  input  logic        parity_next,
  input  logic        parity_cur,

  input  logic        ev_offset_range,
  input  logic        ev_early_frame,
  input  logic        ev_late_frame,
  input  logic        ev_short_line,
  input  logic        ev_long_line,

  output logic        coef_we,
  output logic        coef_table,
  output logic [4:0]  coef_phase,
  output logic [1:0]  coef_tap,
  output logic [9:0]  coef_wdata,
  input  logic [9:0]  coef_rdata,

  output logic        grid_req,
  output logic        grid_we,
  output logic [7:0]  grid_addr,
  output logic [59:0] grid_wdata,
  input  logic        grid_ack,
  input  logic [59:0] grid_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4352_4701;
  localparam logic [10:0] LINES_MIN = 11'd16;
  localparam logic [10:0] LINES_MAX = 11'd1080;
  localparam int GRID_POINTS = 234;

  // Address decode
  logic       hit_local;
  logic [2:0] local_index;
  logic       hit_coef;
  logic       hit_grid;

  assign local_index = pix_addr[2:0];
  assign hit_local = (pix_addr[11:3] == 9'd0) && (local_index != 3'd7);
  assign hit_coef = (pix_addr[11:10] == 2'b00) && (pix_addr[9:8] != 2'b00) && (pix_addr[9:8] != 2'b11)
                    && ({1'b0, pix_addr[7:2]} < 7'(PHASES));
  assign hit_grid = (pix_addr[11:9] == 3'b010) && (pix_addr[8:1] < 8'(GRID_POINTS));

  logic write_local;

  assign write_local = pix_req && pix_we && hit_local;

  // Settings, each behind its own clock gate
  // The gates also open during reset. A simulator applies an asynchronous clear only on an edge, and a
  // reset that is low from time zero would otherwise leave these registers unset.
  logic settings_reset;

  assign settings_reset = !rst_n;

  logic lines_gclk;
  logic origin_gclk;
  logic eshift_gclk;
  logic sharpen_gclk;

  crg_clock_gate u_gate_lines (
    .clk     (clk),
    .en      (settings_reset || (write_local && (local_index == 3'd2))),
    .test_en (scan_en),
    .gclk    (lines_gclk)
  );

  crg_clock_gate u_gate_origin (
    .clk     (clk),
    .en      (settings_reset || (write_local && (local_index == 3'd3))),
    .test_en (scan_en),
    .gclk    (origin_gclk)
  );

  crg_clock_gate u_gate_eshift (
    .clk     (clk),
    .en      (settings_reset || (write_local && (local_index == 3'd4))),
    .test_en (scan_en),
    .gclk    (eshift_gclk)
  );

  crg_clock_gate u_gate_sharpen (
    .clk     (clk),
    .en      (settings_reset || (write_local && (local_index == 3'd6))),
    .test_en (scan_en),
    .gclk    (sharpen_gclk)
  );

  // Clamp FRAME_LINES on bits [10:0]
  logic [10:0] lines_clamped;

  always_comb begin
    if (pix_wdata[10:0] < LINES_MIN) begin
      lines_clamped = LINES_MIN;
    end else if (pix_wdata[10:0] > LINES_MAX) begin
      lines_clamped = LINES_MAX;
    end else begin
      lines_clamped = pix_wdata[10:0];
    end
  end

  always_ff @(posedge lines_gclk or negedge rst_n) begin
    if (!rst_n) begin
      frame_lines <= LINES_MAX;
    end else begin
      frame_lines <= lines_clamped;
    end
  end

  always_ff @(posedge origin_gclk or negedge rst_n) begin
    if (!rst_n) begin
      grid_origin <= '0;
    end else begin
      grid_origin <= pix_wdata[5:0];
    end
  end

  always_ff @(posedge eshift_gclk or negedge rst_n) begin
    if (!rst_n) begin
      eshift_h <= '0;
      eshift_v <= '0;
    end else begin
      eshift_h <= pix_wdata[7:0];
      eshift_v <= pix_wdata[15:8];
    end
  end

  always_ff @(posedge sharpen_gclk or negedge rst_n) begin
    if (!rst_n) begin
      sharp_gain <= '0;
      sharp_coring <= '0;
      sharp_limit <= '0;
    end else begin
      sharp_gain <= pix_wdata[7:0];
      sharp_coring <= pix_wdata[15:8];
      sharp_limit <= pix_wdata[25:16];
    end
  end

  // Sticky status; an event in the clearing cycle wins
  logic [4:0] status;
  logic [4:0] status_events;
  logic [4:0] status_clear;

  assign status_events = {ev_long_line, ev_short_line, ev_late_frame, ev_early_frame, ev_offset_range};
  assign status_clear = (write_local && (local_index == 3'd1)) ? pix_wdata[4:0] : 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | status_events;
    end
  end

  // Parity goes to the stream parser, which owns the register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity_we <= 1'b0;
    end else begin
      parity_we <= write_local && (local_index == 3'd5);
    end
  end

  assign parity_wdata = pix_wdata[0];

  // Local read mux
  logic [31:0] local_rdata;

  always_comb begin
    case (local_index)
      3'd0: local_rdata = ID_VALUE;
      3'd1: local_rdata = {23'd0, parity_cur, 3'd0, status};
      3'd2: local_rdata = {21'd0, frame_lines};
      3'd3: local_rdata = {26'd0, grid_origin};
      3'd4: local_rdata = {16'd0, eshift_v, eshift_h};
      3'd5: local_rdata = {31'd0, parity_next};
      3'd6: local_rdata = {6'd0, sharp_limit, sharp_coring, sharp_gain};
      default: local_rdata = '0;
    endcase
  end

  // Coefficient port: address bits go straight across, the write is a pulse
  assign coef_table = pix_addr[9];
  assign coef_phase = pix_addr[6:2];
  assign coef_tap = pix_addr[1:0];
  assign coef_wdata = pix_wdata[9:0];

  // GRID_LO staging; a GRID_HI write stores the whole point
  // The staging register has no reset, like the port's held transfer, because a GRID_HI write that a pixel
  // reset interrupts is performed again after the release and must store the low word of the same point.
  logic [29:0] grid_low;

  always_ff @(posedge clk) begin
    if (pix_req && pix_we && hit_grid && !pix_addr[0]) begin
      grid_low <= pix_wdata[29:0];
    end
  end

  assign grid_we = pix_we;
  assign grid_addr = pix_addr[8:1];
  assign grid_wdata = {pix_wdata[29:0], grid_low};

  // Access sequencing
  logic coef_wait;
  logic coef_read;
  logic grid_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_done <= 1'b0;
      coef_we <= 1'b0;
      coef_wait <= 1'b0;
      coef_read <= 1'b0;
      grid_req <= 1'b0;
    end else begin
      pix_done <= 1'b0;
      coef_we <= 1'b0;
      coef_read <= coef_wait;
      coef_wait <= 1'b0;
      if (pix_req) begin
        if (hit_coef) begin
          coef_we <= pix_we;
          coef_wait <= 1'b1;
        end else if (hit_grid && (pix_addr[0] || !pix_we)) begin
          grid_req <= 1'b1;
        end else begin
          pix_done <= 1'b1;
        end
      end
      if (coef_read) begin
        pix_done <= 1'b1;
      end
      if (grid_ack) begin
        grid_req <= 1'b0;
        pix_done <= 1'b1;
      end
    end
  end

  assign grid_half = pix_addr[0];

  // Read data, valid with pix_done
  always_ff @(posedge clk) begin
    if (pix_req) begin
      pix_rdata <= hit_local ? local_rdata : 32'd0;
    end else if (coef_read) begin
      pix_rdata <= {22'd0, coef_rdata};
    end else if (grid_ack) begin
      pix_rdata <= {2'd0, grid_half ? grid_rdata[59:30] : grid_rdata[29:0]};
    end
  end

endmodule
