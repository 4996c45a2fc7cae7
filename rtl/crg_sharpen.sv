// Luma detail sharpener

module crg_sharpen (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            in_valid,
  input  logic [2:0][9:0] in_pix,
  input  logic            in_first,
  input  logic            in_last,
  input  logic [7:0]      gain,
  input  logic [7:0]      coring,
  input  logic [9:0]      limit,
  output logic            out_valid,
  output logic [31:0]     out_tdata
);

  // in_pix[0] is red, [1] green, [2] blue. A pixel waits in the luma stage until its
  // right neighbour arrives, or moves on at once when it ends its line. The output is
  // combinational from the limit stage and is registered in the output skid.

  logic            line_begin;
  logic [17:0]     luma_sum;

  logic            luma_valid;
  logic [2:0][9:0] luma_pix;
  logic            luma_first;
  logic            luma_last;
  logic            luma_start;
  logic [9:0]      luma;
  logic            advance;

  logic [9:0]      left;
  logic [11:0]     centre;
  logic            detail_valid;
  logic [2:0][9:0] detail_pix;
  logic            detail_first;
  logic            detail_last;
  logic [9:0]      detail_luma;
  logic [11:0]     centre_low;
  logic [12:0]     centre_high;
  logic [7:0]      detail_gain;
  logic [9:0]      detail_limit;

  logic [9:0]      right;
  logic [12:0]     above;
  logic [12:0]     below;
  logic [11:0]     cored;
  logic [19:0]     scaled_sum_next;
  logic [19:0]     scaled_carry_next;

  logic            gain_valid;
  logic [2:0][9:0] gain_pix;
  logic            gain_first;
  logic            gain_last;
  logic [19:0]     scaled_sum;
  logic [19:0]     scaled_carry;
  logic [9:0]      gain_limit;
  logic [19:0]     scaled;
  logic [15:0]     boost;
  logic [10:0]     bounded_next;

  logic            bound_valid;
  logic [2:0][9:0] bound_pix;
  logic            bound_first;
  logic            bound_last;
  logic [10:0]     bounded;
  logic [2:0][9:0] sharp;

  // Weigh the colours into luma, 256 * 1023 + 128 < 2^18
  assign luma_sum = 18'(77 * in_pix[0]) + 18'(150 * in_pix[1]) + 18'(29 * in_pix[2]) + 18'd128;

  // Hold the newest pixel with its luma
  assign advance = luma_valid && (luma_last || in_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_begin <= 1'b1;
      luma_valid <= 1'b0;
      luma_pix <= '0;
      luma_first <= 1'b0;
      luma_last <= 1'b0;
      luma_start <= 1'b0;
      luma <= '0;
    end else begin
      luma_valid <= in_valid || (luma_valid && !luma_last);
      if (in_valid) begin
        line_begin <= in_last;
        luma_pix <= in_pix;
        luma_first <= in_first;
        luma_last <= in_last;
        luma_start <= line_begin;
        luma <= 10'(luma_sum >> 8);
      end
    end
  end

  // Form 2 * Y(x) - Y(x - 1) ahead of the right neighbour, with the coring threshold
  // already applied: centre_low = that - T in [-1278, 2046], centre_high = that + T in
  // [-1023, 2301]. Y(-1) = Y(0) at the start of a line.
  // GAIN and LIMIT are taken at the same edge as T and travel with the pixel, so a SHARPEN
  // write between the stages cannot give one pixel parts of two settings.
  assign left = luma_start ? luma : detail_luma;
  assign centre = {1'b0, luma, 1'b0} - {2'b00, left};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detail_valid <= 1'b0;
      detail_pix <= '0;
      detail_first <= 1'b0;
      detail_last <= 1'b0;
      detail_luma <= '0;
      centre_low <= '0;
      centre_high <= '0;
      detail_gain <= '0;
      detail_limit <= '0;
    end else begin
      detail_valid <= advance;
      detail_pix <= luma_pix;
      detail_first <= luma_first;
      detail_last <= luma_last;
      centre_low <= centre - {4'h0, coring};
      centre_high <= {centre[11], centre} + {5'h00, coring};
      detail_gain <= gain;
      detail_limit <= limit;
      if (advance) begin
        detail_luma <= luma;
      end
    end
  end

  // Subtract Y(x + 1), Y(672) = Y(671), and core: d - T in [-2301, 2046], d + T in [-2046, 2301]
  assign right = detail_last ? detail_luma : luma;
  assign above = {centre_low[11], centre_low} - {3'b000, right};
  assign below = centre_high - {3'b000, right};

  always_comb begin
    if (!above[12] && (above != '0)) begin
      cored = above[11:0];
    end else if (below[12]) begin
      cored = below[11:0];
    end else begin
      cored = '0;
    end
  end

  // Apply the gain, cored * GAIN + 8 in [-521722, 521738], 20 bits. The product stays in
  // carry-save form across the register, because coring and a full multiply do not fit
  // in one cycle.
  crg_booth_sum #(
    .TERMS (1),
    .XW    (12),
    .OW    (20),
    .ROUND (8)
  ) u_gain (
    .coef  ({2'b00, detail_gain}),
    .x     (cored),
    .sum   (scaled_sum_next),
    .carry (scaled_carry_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_valid <= 1'b0;
      gain_pix <= '0;
      gain_first <= 1'b0;
      gain_last <= 1'b0;
      scaled_sum <= '0;
      scaled_carry <= '0;
      gain_limit <= '0;
    end else begin
      gain_valid <= detail_valid;
      gain_pix <= detail_pix;
      gain_first <= detail_first;
      gain_last <= detail_last;
      scaled_sum <= scaled_sum_next;
      scaled_carry <= scaled_carry_next;
      gain_limit <= detail_limit;
    end
  end

  // Resolve the product and limit the detail
  assign scaled = scaled_sum + scaled_carry;
  assign boost = 16'(scaled >> 4);

  always_comb begin
    if (!boost[15] && (boost > 16'({6'h00, gain_limit}))) begin
      bounded_next = {1'b0, gain_limit};
    end else if (boost[15] && ($signed(boost) < -$signed({6'h00, gain_limit}))) begin
      bounded_next = -{1'b0, gain_limit};
    end else begin
      bounded_next = boost[10:0];
    end
  end

  // Register the limited detail, which leaves only the add, the clamp and the skid bypass
  // in the cycle that ends at the port register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bound_valid <= 1'b0;
      bound_pix <= '0;
      bound_first <= 1'b0;
      bound_last <= 1'b0;
      bounded <= '0;
    end else begin
      bound_valid <= gain_valid;
      bound_pix <= gain_pix;
      bound_first <= gain_first;
      bound_last <= gain_last;
      bounded <= bounded_next;
    end
  end

  // Add the detail to each colour and clamp
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      logic [11:0] total;
      total = {2'b00, bound_pix[c]} + {bounded[10], bounded};
      if (total[11]) begin
        sharp[c] = '0;
      end else if (total[10]) begin
        sharp[c] = '1;
      end else begin
        sharp[c] = total[9:0];
      end
    end
  end

  assign out_valid = bound_valid;
  assign out_tdata = {bound_first, bound_last, sharp[0], sharp[1], sharp[2]};

endmodule
