module saturate_bit_proof #(
  parameter int BIT = 7
) (
  input  logic signed [17:0] value,
  output logic               same
);

  logic signed [17:0] set_bit;
  logic signed [17:0] clear_bit;

  assign set_bit = value | (18'sd1 <<< BIT);
  assign clear_bit = value & ~(18'sd1 <<< BIT);

  // the upper saturation test of the butterfly, with one bit of its operand forced either way
  assign same = (value > 18'sd32767) == (set_bit > 18'sd32767)
             && (value > 18'sd32767) == (clear_bit > 18'sd32767);

endmodule
