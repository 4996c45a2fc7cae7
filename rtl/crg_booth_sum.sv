// Booth product sum in carry-save form

module crg_booth_sum #(
  parameter int TERMS = 4,
  parameter int XW = 11,
  parameter int OW = 22,
  parameter int ROUND = 128
) (
  input  logic [TERMS-1:0][9:0]    coef,
  input  logic [TERMS-1:0][XW-1:0] x,
  output logic [OW-1:0]            sum,
  output logic [OW-1:0]            carry
);

  // sum + carry = sum of coef[j] * x[j] + ROUND, modulo 2^OW, with signed operands.
  // Every coefficient gives five radix-4 digit rows, XW+1 bits wide with the sign bit
  // inverted, so each row carries a bias of 2^XW * 4^i. The offset row takes the bias
  // back and adds ROUND. ROUND must stay below 256 because bit 8 of that row is borrowed.
  localparam int ROWS = 6 * TERMS;
  localparam int LEVELS = levels();
  localparam logic [OW-1:0] OFFSET = OW'(longint'(ROUND) - (longint'(TERMS * 341) <<< XW));

  logic [OW-1:0] rows [ROWS];
  logic [OW-1:0] tree [LEVELS][ROWS];

  function automatic int level_rows(input int level);
    int count;
    count = 6 * TERMS;
    for (int l = 0; l < level; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int levels();
    int count;
    count = 1;
    while (level_rows(count - 1) > 2) begin
      count++;
    end
    return count;
  endfunction

  // Recode the coefficients and select the digit rows
  always_comb begin
    logic [10:0]   recode;
    logic [2:0]    triple;
    logic          one;
    logic          two;
    logic          negative;
    logic [3:0]    select;
    logic [XW+1:0] wide;
    logic [XW:0]   digit;

    for (int n = 0; n < ROWS; n++) begin
      rows[n] = '0;
    end
    rows[5*TERMS] = OFFSET;

    for (int j = 0; j < TERMS; j++) begin
      recode = {coef[j], 1'b0};
      for (int i = 0; i < 5; i++) begin
        triple = recode[2*i +: 3];
        one = triple[1] ^ triple[0];
        two = (triple == 3'b011) || (triple == 3'b100);
        negative = triple[2];
        // Pick each digit bit from a four-entry row table addressed by two multiplicand
        // bits, which maps to one mux4 per bit
        select = {negative ^ (one | two), negative ^ one, negative ^ two, negative};
        wide = {x[j][XW-1], x[j], 1'b0};
        for (int k = 0; k <= XW; k++) begin
          digit[k] = select[wide[k+1 -: 2]];
        end
        digit[XW] = ~digit[XW];
        rows[TERMS*i+j] = rows[TERMS*i+j] | (OW'(digit) << (2*i));

        // Place the +1 of a negative digit in the free low column of the next row
        if (i < 4) begin
          rows[TERMS*(i+1)+j] = rows[TERMS*(i+1)+j] | (OW'(negative) << (2*i));
        end else if (j == 0) begin
          rows[5*TERMS] = rows[5*TERMS] | (OW'(negative) << 8);
        end else begin
          rows[5*TERMS+j] = OW'(negative) << 8;
        end
      end
    end
  end

  // Reduce the rows with 3:2 compressors
  always_comb begin
    logic [OW-1:0] a;
    logic [OW-1:0] b;
    logic [OW-1:0] c;

    for (int l = 0; l < LEVELS; l++) begin
      for (int n = 0; n < ROWS; n++) begin
        tree[l][n] = '0;
      end
    end
    tree[0] = rows;

    for (int l = 1; l < LEVELS; l++) begin
      for (int n = 0; n < level_rows(l - 1) / 3; n++) begin
        a = tree[l-1][3*n];
        b = tree[l-1][3*n+1];
        c = tree[l-1][3*n+2];
        tree[l][2*n] = a ^ b ^ c;
        // Write the carry as a mux on a ^ b so the sum and carry share one XOR
        tree[l][2*n+1] = (((a ^ b) & c) | (~(a ^ b) & a)) << 1;
      end
      for (int n = 3 * (level_rows(l - 1) / 3); n < level_rows(l - 1); n++) begin
        tree[l][n - level_rows(l - 1) / 3] = tree[l-1][n];
      end
    end
  end

  assign sum = tree[LEVELS-1][0];
  assign carry = tree[LEVELS-1][1];

endmodule
