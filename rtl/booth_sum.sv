module booth_sum (
  input  logic signed [17:0] a,
  input  logic [7:0]         a_one,
  input  logic [7:0]         a_two,
  input  logic [7:0]         a_negative,
  input  logic signed [17:0] b,
  input  logic [7:0]         b_one,
  input  logic [7:0]         b_two,
  input  logic [7:0]         b_negative,
  output logic [34:0]        sum_row,
  output logic [34:0]        carry_row
);

  // Rows are summed modulo 2^35, which is exact since a*x + b*y always fits.
  localparam int ROWS = 17;
  localparam int ADDERS = ROWS - 2;

  // sign extension of all sixteen rows, as one constant
  localparam logic [34:0] SIGN_CONSTANT = 35'd43691 << 19;

  logic [34:0] row [ROWS + 2 * ADDERS];
  logic [15:0] correction;

  // partial product rows
  for (genvar i = 0; i < 8; i++) begin : g_digit
    logic [18:0] a_select;
    logic [18:0] b_select;
    logic [18:0] a_product;
    logic [18:0] b_product;

    assign a_select = ({19{a_one[i]}} & 19'(a)) | ({19{a_two[i]}} & {a, 1'b0});
    assign b_select = ({19{b_one[i]}} & 19'(b)) | ({19{b_two[i]}} & {b, 1'b0});
    assign a_product = a_select ^ {19{a_negative[i]}};
    assign b_product = b_select ^ {19{b_negative[i]}};
    assign row[i] = 35'({~a_product[18], a_product[17:0]}) << (2 * i);
    assign row[8 + i] = 35'({~b_product[18], b_product[17:0]}) << (2 * i);

    // the +1 of each negative digit, two rows added per column pair
    assign correction[2 * i] = a_negative[i] ^ b_negative[i];
    assign correction[2 * i + 1] = a_negative[i] & b_negative[i];
  end

  assign row[16] = SIGN_CONSTANT | 35'(correction);

  // carry-save adders, taking rows in order, six levels deep
  for (genvar k = 0; k < ADDERS; k++) begin : g_adder
    logic [34:0] x;
    logic [34:0] y;
    logic [34:0] z;

    assign x = row[3 * k];
    assign y = row[3 * k + 1];
    assign z = row[3 * k + 2];
    assign row[ROWS + 2 * k] = x ^ y ^ z;
    assign row[ROWS + 2 * k + 1] = ((x & y) | (x & z) | (y & z)) << 1;
  end

  assign sum_row = row[ROWS + 2 * ADDERS - 2];
  assign carry_row = row[ROWS + 2 * ADDERS - 1];

endmodule
