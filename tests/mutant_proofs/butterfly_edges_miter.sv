module miter (
  input  logic             clk,
  input  logic             rst_core_n,
  input  logic             en_dp,
  input  logic             extra_dp,
  input  logic             halted,
  input  logic             step_start,
  input  logic [1:0]       pass,
  input  logic             inverse,
  input  logic [1:0]       shift,
  input  logic             issue_valid,
  input  logic [5:0]       issue_order,
  input  logic [1:0]       issue_rot,
  input  logic [31:0]      twiddle_rdata,
  input  logic [3:0][31:0] gold_bank,
  input  logic [3:0][31:0] gate_bank,
  input  logic [1:0][139:0] gold_rows,
  input  logic [1:0][139:0] gate_rows
);
  logic             gate_dp_enable;
  logic             gold_wr_valid;
  logic             gate_wr_valid;
  logic [7:0]       gold_wr_index;
  logic [7:0]       gate_wr_index;
  logic [1:0]       gold_wr_rot;
  logic [1:0]       gate_wr_rot;
  logic [3:0][31:0] gold_wr_data;
  logic [3:0][31:0] gate_wr_data;
  logic [1:0]       gold_headroom;
  logic [1:0]       gate_headroom;
  logic             gold_busy;
  logic             gate_busy;
  logic [1:0][83:0] gold_operands;
  logic [1:0][83:0] gate_operands;

  // The sequencer and the address generator are left out, so their outputs and halted are
  // free inputs that both copies share, as is the twiddle word, which the status-gate proof
  // shows to be the same in both designs. The mutated design's datapath clock gets extra
  // edges only while the sequencer is halted.
  assign gate_dp_enable = en_dp || (extra_dp && halted);

  butterfly_cut u_gold (
    .clk          (clk),
    .clock_enable (en_dp),
    .rst_n        (rst_core_n),
    .step_start   (step_start),
    .pass         (pass),
    .inverse      (inverse),
    .shift        (shift),
    .issue_valid  (issue_valid),
    .issue_order  (issue_order),
    .issue_rot    (issue_rot),
    .bank_rdata   (gold_bank),
    .twiddle_a    (twiddle_rdata),
    .twiddle_b    (32'd0),
    .wr_valid     (gold_wr_valid),
    .wr_index     (gold_wr_index),
    .wr_rot       (gold_wr_rot),
    .wr_data      (gold_wr_data),
    .headroom     (gold_headroom),
    .busy         (gold_busy),
    .tree_operands(gold_operands),
    .tree_rows    (gold_rows)
  );

  butterfly_cut u_gate (
    .clk          (clk),
    .clock_enable (gate_dp_enable),
    .rst_n        (rst_core_n),
    .step_start   (step_start),
    .pass         (pass),
    .inverse      (inverse),
    .shift        (shift),
    .issue_valid  (issue_valid),
    .issue_order  (issue_order),
    .issue_rot    (issue_rot),
    .bank_rdata   (gate_bank),
    .twiddle_a    (twiddle_rdata),
    .twiddle_b    (32'd0),
    .wr_valid     (gate_wr_valid),
    .wr_index     (gate_wr_index),
    .wr_rot       (gate_wr_rot),
    .wr_data      (gate_wr_data),
    .headroom     (gate_headroom),
    .busy         (gate_busy),
    .tree_operands(gate_operands),
    .tree_rows    (gate_rows)
  );

  // assumptions, each proved on the units that drive it
  logic gold_idle;

  always_comb begin
    gold_idle = !u_gold.issue_valid_q;
    for (int e = 0; e < 10; e++) begin
      gold_idle = gold_idle && !u_gold.valid_q[e];
    end
    for (int u = 0; u < 2; u++) begin
      gold_idle = gold_idle && !u_gold.op_valid_q[u] && !u_gold.multiply_q[u] && !u_gold.sum_q[u];
    end
  end

  always_comb begin
    // halted datapath (datapath-idle proof, on the sequencer, address generator and butterfly)
    if (halted) begin
      assume (!issue_valid && !step_start);
      assume (gold_idle);
    end

    // Bank words match where the butterfly loads them (bank-reads proof, on the bank ports
    // of both designs), and are free everywhere else.
    if (en_dp && u_gold.valid_q[1]) begin
      assume (gold_bank == gate_bank);
    end

    // The carry-save trees are cut out. A tree is a function of its operands, so equal
    // operands give equal rows.
    for (int u = 0; u < 2; u++) begin
      if (gold_operands[u] == gate_operands[u]) begin
        assume (gold_rows[u] == gate_rows[u]);
      end
    end
  end

  // what the bank ports and the sequencer take from the butterfly
  always_comb begin
    assert (gold_wr_valid == gate_wr_valid);
    assert (gold_headroom == gate_headroom);
    assert (gold_busy == gate_busy);
    if (gold_wr_valid) begin
      assert (gold_wr_index == gate_wr_index && gold_wr_rot == gate_wr_rot && gold_wr_data == gate_wr_data);
    end
  end

  // The copies differ only in tags whose valid flag is clear, because every other register
  // moves only with a valid flag, and no flag is set while halted. These equalities make
  // the outputs' check inductive.
  always_comb begin
    assert (u_gold.issue_valid_q == u_gate.issue_valid_q);
    if (u_gold.issue_valid_q) begin
      assert (u_gold.issue_order_q == u_gate.issue_order_q && u_gold.issue_rot_q == u_gate.issue_rot_q);
    end
    for (int e = 0; e < 10; e++) begin
      assert (u_gold.valid_q[e] == u_gate.valid_q[e]);
      if (u_gold.valid_q[e]) begin
        assert (u_gold.order_q[e] == u_gate.order_q[e] && u_gold.rot_q[e] == u_gate.rot_q[e]);
      end
    end
    for (int k = 0; k < 4; k++) begin
      assert (u_gold.a_re_q[k] == u_gate.a_re_q[k] && u_gold.a_im_q[k] == u_gate.a_im_q[k]);
      assert (u_gold.b_re_q[k] == u_gate.b_re_q[k] && u_gold.b_im_q[k] == u_gate.b_im_q[k]);
      assert (u_gold.y_re_q[k] == u_gate.y_re_q[k] && u_gold.y_im_q[k] == u_gate.y_im_q[k]);
    end
    for (int q = 1; q < 4; q++) begin
      assert (u_gold.w_q[q] == u_gate.w_q[q]);
    end
    for (int u = 0; u < 2; u++) begin
      assert (u_gold.op_valid_q[u] == u_gate.op_valid_q[u]);
      assert (u_gold.multiply_q[u] == u_gate.multiply_q[u] && u_gold.sum_q[u] == u_gate.sum_q[u]);
      assert (u_gold.op_w_q[u] == u_gate.op_w_q[u]);
      assert (u_gold.op_bypass_q[u] == u_gate.op_bypass_q[u] && u_gold.op_quad_q[u] == u_gate.op_quad_q[u]);
    end
    assert (u_gold.g_two.third_q == u_gate.g_two.third_q);
    assert (u_gold.g_two.align_re_q == u_gate.g_two.align_re_q && u_gold.g_two.align_im_q == u_gate.g_two.align_im_q);
    for (int q = 0; q < 2; q++) begin
      assert (u_gold.g_two.y0_re_q[q] == u_gate.g_two.y0_re_q[q] && u_gold.g_two.y0_im_q[q] == u_gate.g_two.y0_im_q[q]);
    end
    assert (u_gold.g_two.out_q == u_gate.g_two.out_q);
    assert (u_gold.headroom_q == u_gate.headroom_q);
  end

  for (genvar u = 0; u < 2; u++) begin : g_unit
    always_comb begin
      assert (u_gold.g_unit[u].u_cmul.tree_operands == u_gate.g_unit[u].u_cmul.tree_operands);
      assert (u_gold.g_unit[u].u_cmul.bypass_in_q == u_gate.g_unit[u].u_cmul.bypass_in_q);
      assert (u_gold.g_unit[u].u_cmul.quad_q == u_gate.g_unit[u].u_cmul.quad_q);
      assert (u_gold.g_unit[u].u_cmul.sum_re_q == u_gate.g_unit[u].u_cmul.sum_re_q);
      assert (u_gold.g_unit[u].u_cmul.carry_re_q == u_gate.g_unit[u].u_cmul.carry_re_q);
      assert (u_gold.g_unit[u].u_cmul.sum_im_q == u_gate.g_unit[u].u_cmul.sum_im_q);
      assert (u_gold.g_unit[u].u_cmul.carry_im_q == u_gate.g_unit[u].u_cmul.carry_im_q);
      assert (u_gold.g_unit[u].u_cmul.bypass_q == u_gate.g_unit[u].u_cmul.bypass_q);
      assert (u_gold.g_unit[u].u_cmul.rot_re_q == u_gate.g_unit[u].u_cmul.rot_re_q);
      assert (u_gold.g_unit[u].u_cmul.rot_im_q == u_gate.g_unit[u].u_cmul.rot_im_q);
      assert (u_gold.g_unit[u].u_cmul.negate_re_q == u_gate.g_unit[u].u_cmul.negate_re_q);
      assert (u_gold.g_unit[u].u_cmul.negate_im_q == u_gate.g_unit[u].u_cmul.negate_im_q);
      assert (u_gold.g_unit[u].u_cmul.p_re_q == u_gate.g_unit[u].u_cmul.p_re_q);
      assert (u_gold.g_unit[u].u_cmul.p_im_q == u_gate.g_unit[u].u_cmul.p_im_q);
    end
  end

endmodule
