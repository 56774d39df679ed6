module miter (
  input  logic             clk,
  input  logic             rst_core_n,
  input  logic             en_mac,
  input  logic             extra_mac,
  input  logic             halted,
  input  logic             step_start,
  input  logic [2:0]       step_kind,
  input  logic             mute,
  input  logic [4:0]       ola_shift,
  input  logic [8:0]       ola_base,
  input  logic             slot_valid,
  input  logic             slot_first,
  input  logic             slot_last,
  input  logic [7:0]       slot_index,
  input  logic [1:0]       slot_rot,
  input  logic [31:0]      hist_rdata,
  input  logic [31:0]      win_rdata,
  input  logic [15:0]      gain_rdata,
  input  logic [31:0]      ola_rdata,
  input  logic             ola_claim,
  input  logic             flush,
  input  logic [3:0][31:0] gold_bank,
  input  logic [3:0][31:0] gate_bank,
  input  logic [3:0][23:0] gold_products,
  input  logic [3:0][23:0] gate_products
);
  localparam logic [2:0] StepWindow = 3'd1;

  logic        gate_mac_enable;
  logic        gold_wr_valid;
  logic        gate_wr_valid;
  logic [7:0]  gold_wr_index;
  logic [7:0]  gate_wr_index;
  logic [1:0]  gold_wr_rot;
  logic [1:0]  gate_wr_rot;
  logic [31:0] gold_wr_data;
  logic [31:0] gate_wr_data;
  logic        gold_queue_valid;
  logic        gate_queue_valid;
  logic [8:0]  gold_queue_addr;
  logic [8:0]  gate_queue_addr;
  logic [31:0] gold_queue_data;
  logic [31:0] gate_queue_data;
  logic [1:0]  gold_headroom;
  logic [1:0]  gate_headroom;
  logic        gold_busy;
  logic        gate_busy;
  logic [47:0] gold_operands;
  logic [47:0] gate_operands;

  // The sequencer, the address generator and the memories are left out, so their outputs
  // and halted are free inputs that both copies share. The window and gain words are the
  // same in both designs by the status-gate proof. The ring words are too, because the ring
  // gates run on the free clock and every ring request matches (queue checks below and the
  // sequencer-edges proof). The mutated design's MAC clock gets extra edges only while the
  // sequencer is halted.
  assign gate_mac_enable = en_mac || (extra_mac && halted);

  mac_cut u_gold (
    .clk             (clk),
    .clock_enable    (en_mac),
    .rst_n           (rst_core_n),
    .step_start      (step_start),
    .step_kind       (step_kind),
    .mute            (mute),
    .ola_shift       (ola_shift),
    .ola_base        (ola_base),
    .slot_valid      (slot_valid),
    .slot_first      (slot_first),
    .slot_last       (slot_last),
    .slot_index      (slot_index),
    .slot_rot        (slot_rot),
    .hist_rdata      (hist_rdata),
    .win_rdata       (win_rdata),
    .gain_rdata      (gain_rdata),
    .ola_rdata       (ola_rdata),
    .bank_rdata      (gold_bank),
    .ola_claim       (ola_claim),
    .flush           (flush),
    .wr_valid        (gold_wr_valid),
    .wr_index        (gold_wr_index),
    .wr_rot          (gold_wr_rot),
    .wr_data         (gold_wr_data),
    .queue_valid     (gold_queue_valid),
    .queue_addr      (gold_queue_addr),
    .queue_data      (gold_queue_data),
    .headroom        (gold_headroom),
    .busy            (gold_busy),
    .product_operands(gold_operands),
    .products        (gold_products)
  );

  mac_cut u_gate (
    .clk             (clk),
    .clock_enable    (gate_mac_enable),
    .rst_n           (rst_core_n),
    .step_start      (step_start),
    .step_kind       (step_kind),
    .mute            (mute),
    .ola_shift       (ola_shift),
    .ola_base        (ola_base),
    .slot_valid      (slot_valid),
    .slot_first      (slot_first),
    .slot_last       (slot_last),
    .slot_index      (slot_index),
    .slot_rot        (slot_rot),
    .hist_rdata      (hist_rdata),
    .win_rdata       (win_rdata),
    .gain_rdata      (gain_rdata),
    .ola_rdata       (ola_rdata),
    .bank_rdata      (gate_bank),
    .ola_claim       (ola_claim),
    .flush           (flush),
    .wr_valid        (gate_wr_valid),
    .wr_index        (gate_wr_index),
    .wr_rot          (gate_wr_rot),
    .wr_data         (gate_wr_data),
    .queue_valid     (gate_queue_valid),
    .queue_addr      (gate_queue_addr),
    .queue_data      (gate_queue_data),
    .headroom        (gate_headroom),
    .busy            (gate_busy),
    .product_operands(gate_operands),
    .products        (gate_products)
  );

  // assumptions, each proved on the units that drive it
  logic gold_idle;

  always_comb begin
    gold_idle = !u_gold.head_valid_q && !u_gold.tail_valid_q;
    for (int s = 0; s < 7; s++) begin
      gold_idle = gold_idle && !u_gold.valid_q[s];
    end
  end

  always_comb begin
    // halted datapath (datapath-idle proof, on the sequencer, address generator and MAC)
    if (halted) begin
      assume (!slot_valid && !step_start && !flush);
      assume (gold_idle);
    end

    // The bank word that the MAC loads matches (bank-reads proof, on the bank ports of both
    // designs). The other banks' words are free.
    if (en_mac && u_gold.valid_q[1] && step_kind != StepWindow) begin
      assume (gold_bank[u_gold.rot_q[1]] == gate_bank[u_gold.rot_q[1]]);
    end

    // The multipliers are cut out, and equal operands give equal products.
    if (gold_operands == gate_operands) begin
      assume (gold_products == gate_products);
    end
  end

  // what the bank ports, the overlap-add ring and the sequencer take from the MAC
  always_comb begin
    assert (gold_wr_valid == gate_wr_valid);
    assert (gold_queue_valid == gate_queue_valid);
    assert (gold_headroom == gate_headroom);
    assert (gold_busy == gate_busy);
    if (gold_wr_valid) begin
      assert (gold_wr_index == gate_wr_index && gold_wr_rot == gate_wr_rot && gold_wr_data == gate_wr_data);
    end
    if (gold_queue_valid) begin
      assert (gold_queue_addr == gate_queue_addr && gold_queue_data == gate_queue_data);
    end
  end

  // The copies differ only in slot tags and queue entries whose valid flag is clear,
  // because every other register moves only with a valid flag or a step start, and none is
  // set while halted. These equalities make the outputs' check inductive.
  always_comb begin
    for (int s = 0; s < 7; s++) begin
      assert (u_gold.valid_q[s] == u_gate.valid_q[s]);
      if (u_gold.valid_q[s]) begin
        assert (u_gold.first_q[s] == u_gate.first_q[s] && u_gold.last_q[s] == u_gate.last_q[s]);
        assert (u_gold.index_q[s] == u_gate.index_q[s] && u_gold.rot_q[s] == u_gate.rot_q[s]);
      end
    end
    assert (u_gold.head_valid_q == u_gate.head_valid_q && u_gold.tail_valid_q == u_gate.tail_valid_q);
    if (u_gold.tail_valid_q) begin
      assert (u_gold.tail_addr_q == u_gate.tail_addr_q && u_gold.tail_data_q == u_gate.tail_data_q);
    end
    for (int c = 0; c < 2; c++) begin
      assert (u_gold.a_q[c] == u_gate.a_q[c]);
      assert (u_gold.low_q[c] == u_gate.low_q[c] && u_gold.high_q[c] == u_gate.high_q[c]);
      assert (u_gold.product_q[c] == u_gate.product_q[c]);
      assert (u_gold.acc_q[c] == u_gate.acc_q[c]);
      assert (u_gold.out_q[c] == u_gate.out_q[c]);
    end
    assert (u_gold.b_q == u_gate.b_q && u_gold.tap_high_q == u_gate.tap_high_q);
    for (int s = 2; s < 7; s++) begin
      assert (u_gold.ring_q[s] == u_gate.ring_q[s]);
    end
    assert (u_gold.shift_q == u_gate.shift_q && u_gold.round_const_q == u_gate.round_const_q);
  end

endmodule
