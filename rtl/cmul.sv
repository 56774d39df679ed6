module cmul (
  input  logic               clk,
  input  logic               load,
  input  logic               multiply,
  input  logic               sum,
  input  logic signed [17:0] y_re,
  input  logic signed [17:0] y_im,
  input  logic signed [15:0] w_re,
  input  logic signed [15:0] w_im,
  input  logic               bypass,
  input  logic [1:0]         quad,
  output logic signed [34:0] p_re,
  output logic signed [34:0] p_im
);

  // radix-4 Booth digits of the twiddle parts
  logic [16:0] w_re_padded;
  logic [16:0] w_im_padded;
  logic [7:0]  re_one;
  logic [7:0]  re_two;
  logic [7:0]  im_one;
  logic [7:0]  im_two;

  assign w_re_padded = {w_re, 1'b0};
  assign w_im_padded = {w_im, 1'b0};

  for (genvar i = 0; i < 8; i++) begin : g_recode
    logic [2:0] re_bits;
    logic [2:0] im_bits;

    assign re_bits = w_re_padded[2 * i +: 3];
    assign im_bits = w_im_padded[2 * i +: 3];
    assign re_one[i] = re_bits[1] ^ re_bits[0];
    assign im_one[i] = im_bits[1] ^ im_bits[0];
    assign re_two[i] = (re_bits == 3'b011) || (re_bits == 3'b100);
    assign im_two[i] = (im_bits == 3'b011) || (im_bits == 3'b100);
  end

  // operand registers beside the multiplier, so the select and its fanout end a cycle earlier
  logic signed [17:0] y_re_q;
  logic signed [17:0] y_im_q;
  logic [7:0]         re_one_q;
  logic [7:0]         re_two_q;
  logic [7:0]         re_negative_q;
  logic [7:0]         im_one_q;
  logic [7:0]         im_two_q;
  logic [7:0]         im_negative_q;
  logic               bypass_in_q;
  logic [1:0]         quad_q;

  always_ff @(posedge clk) begin
    if (load) begin
      y_re_q <= y_re;
      y_im_q <= y_im;
      re_one_q <= re_one;
      re_two_q <= re_two;
      re_negative_q <= {w_re[15], w_re[13], w_re[11], w_re[9], w_re[7], w_re[5], w_re[3], w_re[1]};
      im_one_q <= im_one;
      im_two_q <= im_two;
      im_negative_q <= {w_im[15], w_im[13], w_im[11], w_im[9], w_im[7], w_im[5], w_im[3], w_im[1]};
      bypass_in_q <= bypass;
      quad_q <= quad;
    end
  end

  // first stage: both products of each part reduced to carry-save form
  logic [34:0] tree_sum_re;
  logic [34:0] tree_carry_re;
  logic [34:0] tree_sum_im;
  logic [34:0] tree_carry_im;

  // the real part subtracts y_im * w_im by negating its digits
  booth_sum u_real (
    .a         (y_re_q),
    .a_one     (re_one_q),
    .a_two     (re_two_q),
    .a_negative(re_negative_q),
    .b         (y_im_q),
    .b_one     (im_one_q),
    .b_two     (im_two_q),
    .b_negative(~im_negative_q),
    .sum_row   (tree_sum_re),
    .carry_row (tree_carry_re)
  );

  booth_sum u_imaginary (
    .a         (y_re_q),
    .a_one     (im_one_q),
    .a_two     (im_two_q),
    .a_negative(im_negative_q),
    .b         (y_im_q),
    .b_one     (re_one_q),
    .b_two     (re_two_q),
    .b_negative(re_negative_q),
    .sum_row   (tree_sum_im),
    .carry_row (tree_carry_im)
  );

  // multiples of W^64 by swap and negate, the +1 of a negation left to the final adder
  logic               swap;
  logic               negate_re;
  logic               negate_im;
  logic signed [17:0] rot_re;
  logic signed [17:0] rot_im;

  assign swap = quad_q[0];
  assign negate_re = quad_q[1];
  assign negate_im = quad_q[1] ^ quad_q[0];
  assign rot_re = (swap ? y_im_q : y_re_q) ^ {18{negate_re}};
  assign rot_im = (swap ? y_re_q : y_im_q) ^ {18{negate_im}};

  logic [34:0]        sum_re_q;
  logic [34:0]        carry_re_q;
  logic [34:0]        sum_im_q;
  logic [34:0]        carry_im_q;
  logic               bypass_q;
  logic signed [17:0] rot_re_q;
  logic signed [17:0] rot_im_q;
  logic               negate_re_q;
  logic               negate_im_q;

  always_ff @(posedge clk) begin
    if (multiply) begin
      sum_re_q <= tree_sum_re;
      carry_re_q <= tree_carry_re;
      sum_im_q <= tree_sum_im;
      carry_im_q <= tree_carry_im;
      bypass_q <= bypass_in_q;
      rot_re_q <= rot_re;
      rot_im_q <= rot_im;
      negate_re_q <= negate_re;
      negate_im_q <= negate_im;
    end
  end

  // second stage: final adder, its inputs switched for a bypass
  logic [34:0] addend_re;
  logic [34:0] addend_im;
  logic [34:0] carry_in_re;
  logic [34:0] carry_in_im;

  assign addend_re = bypass_q ? 35'(rot_re_q) <<< 15 : sum_re_q;
  assign addend_im = bypass_q ? 35'(rot_im_q) <<< 15 : sum_im_q;
  assign carry_in_re = bypass_q ? 35'(negate_re_q) << 15 : carry_re_q;
  assign carry_in_im = bypass_q ? 35'(negate_im_q) << 15 : carry_im_q;

  logic signed [34:0] p_re_q;
  logic signed [34:0] p_im_q;

  always_ff @(posedge clk) begin
    if (sum) begin
      p_re_q <= addend_re + carry_in_re;
      p_im_q <= addend_im + carry_in_im;
    end
  end

  assign p_re = p_re_q;
  assign p_im = p_im_q;

endmodule
