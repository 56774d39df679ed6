module miter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             step_start,
  input  logic [1:0]       pass,
  input  logic             inverse,
  input  logic [1:0]       shift,
  input  logic             issue_valid,
  input  logic [5:0]       issue_order,
  input  logic [1:0]       issue_rot,
  input  logic [3:0][31:0] bank_rdata,
  input  logic [31:0]      twiddle_a,
  input  logic [31:0]      twiddle_b,
  input  logic [1:0][139:0] gold_rows,
  input  logic [1:0][139:0] gate_rows
);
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

  butterfly_gold u_gold (
    .clk          (clk),
    .rst_n        (rst_n),
    .step_start   (step_start),
    .pass         (pass),
    .inverse      (inverse),
    .shift        (shift),
    .issue_valid  (issue_valid),
    .issue_order  (issue_order),
    .issue_rot    (issue_rot),
    .bank_rdata   (bank_rdata),
    .twiddle_a    (twiddle_a),
    .twiddle_b    (twiddle_b),
    .wr_valid     (gold_wr_valid),
    .wr_index     (gold_wr_index),
    .wr_rot       (gold_wr_rot),
    .wr_data      (gold_wr_data),
    .headroom     (gold_headroom),
    .busy         (gold_busy),
    .tree_operands(gold_operands),
    .tree_rows    (gold_rows)
  );

  butterfly_mutated u_gate (
    .clk          (clk),
    .rst_n        (rst_n),
    .step_start   (step_start),
    .pass         (pass),
    .inverse      (inverse),
    .shift        (shift),
    .issue_valid  (issue_valid),
    .issue_order  (issue_order),
    .issue_rot    (issue_rot),
    .bank_rdata   (bank_rdata),
    .twiddle_a    (twiddle_a),
    .twiddle_b    (twiddle_b),
    .wr_valid     (gate_wr_valid),
    .wr_index     (gate_wr_index),
    .wr_rot       (gate_wr_rot),
    .wr_data      (gate_wr_data),
    .headroom     (gate_headroom),
    .busy         (gate_busy),
    .tree_operands(gate_operands),
    .tree_rows    (gate_rows)
  );

  // The trees are one function of their operands, so each copy also gets the rows of the
  // cycle before when its operands have not changed. The stuck load reloads unit 1 every
  // cycle from registers that hold still, and only this keeps its rows from drifting.
  logic             started = 1'b0;
  logic [1:0][83:0]  gold_operands_last;
  logic [1:0][83:0]  gate_operands_last;
  logic [1:0][139:0] gold_rows_last;
  logic [1:0][139:0] gate_rows_last;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    gold_operands_last <= gold_operands;
    gate_operands_last <= gate_operands;
    gold_rows_last <= gold_rows;
    gate_rows_last <= gate_rows;
  end

  // same operands, same rows
  always_comb begin
    for (int u = 0; u < 2; u++) begin
      if (gold_operands[u] == gate_operands[u]) begin
        assume (gold_rows[u] == gate_rows[u]);
      end
      if (started && gold_operands[u] == gold_operands_last[u]) begin
        assume (gold_rows[u] == gold_rows_last[u]);
      end
      if (started && gate_operands[u] == gate_operands_last[u]) begin
        assume (gate_rows[u] == gate_rows_last[u]);
      end
    end
  end

  always_comb begin
    assert (gold_wr_valid == gate_wr_valid);
    assert (gold_wr_index == gate_wr_index);
    assert (gold_wr_rot == gate_wr_rot);
    assert (gold_wr_data == gate_wr_data);
    assert (gold_headroom == gate_headroom);
    assert (gold_busy == gate_busy);
  end

endmodule
