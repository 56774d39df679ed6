module cmul_tb;

  localparam int RANDOM_COUNT = 400000;

  logic               clk = 1'b0;
  logic               load = 1'b0;
  logic               multiply = 1'b0;
  logic               sum = 1'b0;
  logic signed [17:0] y_re = '0;
  logic signed [17:0] y_im = '0;
  logic signed [15:0] w_re = '0;
  logic signed [15:0] w_im = '0;
  logic               bypass = 1'b0;
  logic [1:0]         quad = '0;
  logic signed [34:0] p_re;
  logic signed [34:0] p_im;

  cmul u_cmul (
    .clk     (clk),
    .load    (load),
    .multiply(multiply),
    .sum     (sum),
    .y_re    (y_re),
    .y_im    (y_im),
    .w_re    (w_re),
    .w_im    (w_im),
    .bypass  (bypass),
    .quad    (quad),
    .p_re    (p_re),
    .p_im    (p_im)
  );

  longint expected_re [$];
  longint expected_im [$];
  int     checked = 0;
  int     errors = 0;

  localparam int Y_CORNERS = 8;
  localparam int W_CORNERS = 8;
  int y_corner [Y_CORNERS] = '{-131072, -131071, -65536, -1, 0, 1, 65535, 131071};
  int w_corner [W_CORNERS] = '{-32768, -32767, -16384, -1, 0, 1, 16384, 32767};

  // reference, with the rotation taken on the exact operands
  task automatic expect_product();
    longint rot_re;
    longint rot_im;

    case (quad)
      2'd0: begin
        rot_re = longint'(y_re);
        rot_im = longint'(y_im);
      end
      2'd1: begin
        rot_re = longint'(y_im);
        rot_im = -longint'(y_re);
      end
      2'd2: begin
        rot_re = -longint'(y_re);
        rot_im = -longint'(y_im);
      end
      default: begin
        rot_re = -longint'(y_im);
        rot_im = longint'(y_re);
      end
    endcase
    if (bypass) begin
      expected_re.push_back(rot_re * 32768);
      expected_im.push_back(rot_im * 32768);
    end else begin
      expected_re.push_back(longint'(y_re) * longint'(w_re) - longint'(y_im) * longint'(w_im));
      expected_im.push_back(longint'(y_re) * longint'(w_im) + longint'(y_im) * longint'(w_re));
    end
  endtask

  // one clock; stage enables follow the load of one and two cycles before
  task automatic step(input logic valid);
    logic sum_now;

    load = valid;
    if (valid) begin
      expect_product();
    end
    #5 clk = 1'b1;
    sum_now = sum;
    #1;
    if (sum_now) begin
      longint want_re;
      longint want_im;

      want_re = expected_re.pop_front();
      want_im = expected_im.pop_front();
      checked++;
      if (longint'(p_re) != want_re || longint'(p_im) != want_im) begin
        errors++;
        if (errors <= 10) begin
          $display("mismatch: p = (%0d, %0d), expected (%0d, %0d)", p_re, p_im, want_re, want_im);
        end
      end
    end
    sum = multiply;
    multiply = load;
    #4 clk = 1'b0;
  endtask

  initial begin
    // corners, every quad and bypass value
    for (int a = 0; a < Y_CORNERS; a++) begin
      for (int b = 0; b < Y_CORNERS; b++) begin
        for (int c = 0; c < W_CORNERS; c++) begin
          for (int d = 0; d < W_CORNERS; d++) begin
            for (int m = 0; m < 8; m++) begin
              y_re = 18'(y_corner[a]);
              y_im = 18'(y_corner[b]);
              w_re = 16'(w_corner[c]);
              w_im = 16'(w_corner[d]);
              quad = 2'(m);
              bypass = m[2];
              step(1'b1);
            end
          end
        end
      end
    end

    // random operands with random gaps
    for (int n = 0; n < RANDOM_COUNT; n++) begin
      y_re = 18'($urandom);
      y_im = 18'($urandom);
      w_re = 16'($urandom);
      w_im = 16'($urandom);
      quad = 2'($urandom);
      bypass = ($urandom_range(3) == 0);
      step(1'b1);
      if ($urandom_range(7) == 0) begin
        step(1'b0);
      end
    end

    repeat (3) begin
      step(1'b0);
    end

    if (errors != 0 || checked == 0 || expected_re.size() != 0) begin
      $fatal(1, "cmul: %0d of %0d products wrong", errors, checked);
    end
    $display("cmul: %0d products exact", checked);
    $finish;
  end

endmodule
