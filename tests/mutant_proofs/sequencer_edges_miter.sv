module miter (
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        ctrl_run,
  input  logic [8:0]  hop_entry,
  input  logic        sample_strobe,
  input  logic [8:0]  sample_count,
  input  logic        clear_done,
  input  logic        prog_sel,
  input  logic        mute_n,
  input  logic [31:0] code_rdata,
  input  logic        bfly_busy,
  input  logic        mac_busy,
  input  logic        bank_busy,
  input  logic [1:0]  bfly_headroom,
  input  logic [1:0]  mac_headroom,
  input  logic        hist_claim,
  input  logic        ola_claim,
  input  logic        queue_valid,
  input  logic [3:0]  host_open,
  input  logic [3:0]  extra_open
);
  typedef struct packed {
    logic        code_men;
    logic [8:0]  code_addr;
    logic        issue_valid;
    logic [7:0]  issue_index;
    logic        issue_phase;
    logic [2:0]  step_kind;
    logic        step_start;
    logic [1:0]  pass;
    logic        inverse;
    logic [1:0]  rd_buffer;
    logic [1:0]  wr_buffer;
    logic [1:0]  prescale;
    logic [4:0]  ola_shift;
    logic [3:0]  frame;
    logic        prog;
    logic        mute;
    logic        seq_running;
    logic        seq_busy;
    logic        hop_done;
    logic        hop_dropped;
    logic [4:0]  exponent;
    logic        step_stop;
  } sequencer_t;

  typedef struct packed {
    logic        stall;
    logic        hist_served;
    logic        bank_valid;
    logic [7:0]  bank_index;
    logic [1:0]  bank_rot;
    logic        bf_valid;
    logic [5:0]  bf_order;
    logic [1:0]  bf_rot;
    logic        slot_valid;
    logic        slot_first;
    logic        slot_last;
    logic [7:0]  slot_index;
    logic [1:0]  slot_rot;
    logic        hist_men;
    logic [8:0]  hist_addr;
    logic        win_men;
    logic [8:0]  win_addr;
    logic        ola_men;
    logic [8:0]  ola_addr;
    logic        gain_men;
    logic [7:0]  gain_addr;
    logic        tw_men_a;
    logic [7:0]  tw_addr_a;
    logic        tw_men_b;
    logic [7:0]  tw_addr_b;
    logic        busy;
  } agu_t;

  logic gold_halted;

  // The mutated copy's memory port holds host_open high in more cycles, and only while
  // the sequencer is halted.
  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    sequencer_t seq;
    agu_t       agu;
    logic       en_seq;
    logic       halted;
    logic [3:0] open_bits;

    assign open_bits = copy == 0 ? host_open : host_open | (gold_halted ? extra_open : 4'd0);

    sequencer u_seq (
      .clk          (clk),
      .clock_enable (en_seq),
      .rst_n        (rst_core_n),
      .rst_sram_n   (rst_core_n),
      .ctrl_run     (ctrl_run),
      .hop_entry    (hop_entry),
      .sample_strobe(sample_strobe),
      .sample_count (sample_count),
      .clear_done   (clear_done),
      .prog_sel     (prog_sel),
      .mute_n       (mute_n),
      .code_rdata   (code_rdata),
      .code_men     (seq.code_men),
      .code_addr    (seq.code_addr),
      .stall        (agu.stall),
      .hist_served  (agu.hist_served),
      .agu_busy     (agu.busy),
      .bfly_busy    (bfly_busy),
      .mac_busy     (mac_busy),
      .bank_busy    (bank_busy),
      .bfly_headroom(bfly_headroom),
      .mac_headroom (mac_headroom),
      .host_open    (open_bits),
      .issue_valid  (seq.issue_valid),
      .issue_index  (seq.issue_index),
      .issue_phase  (seq.issue_phase),
      .step_kind    (seq.step_kind),
      .step_start   (seq.step_start),
      .pass         (seq.pass),
      .inverse      (seq.inverse),
      .rd_buffer    (seq.rd_buffer),
      .wr_buffer    (seq.wr_buffer),
      .prescale     (seq.prescale),
      .ola_shift    (seq.ola_shift),
      .frame        (seq.frame),
      .prog         (seq.prog),
      .mute         (seq.mute),
      .seq_running  (seq.seq_running),
      .seq_busy     (seq.seq_busy),
      .hop_done     (seq.hop_done),
      .hop_dropped  (seq.hop_dropped),
      .exponent     (seq.exponent),
      .en_dp        (),
      .en_seq       (en_seq),
      .en_mac       (),
      .step_stop    (seq.step_stop),
      .halted       (halted)
    );

    agu u_agu (
      .clk         (clk),
      .clock_enable(en_seq),
      .rst_n       (rst_core_n),
      .step_kind   (seq.step_kind),
      .pass        (seq.pass),
      .frame       (seq.frame),
      .prog        (seq.prog),
      .issue_valid (seq.issue_valid),
      .issue_index (seq.issue_index),
      .issue_phase (seq.issue_phase),
      .hist_claim  (hist_claim),
      .ola_claim   (ola_claim),
      .queue_valid (queue_valid),
      .flush       (seq.step_stop),
      .stall       (agu.stall),
      .hist_served (agu.hist_served),
      .bank_valid  (agu.bank_valid),
      .bank_index  (agu.bank_index),
      .bank_rot    (agu.bank_rot),
      .bf_valid    (agu.bf_valid),
      .bf_order    (agu.bf_order),
      .bf_rot      (agu.bf_rot),
      .slot_valid  (agu.slot_valid),
      .slot_first  (agu.slot_first),
      .slot_last   (agu.slot_last),
      .slot_index  (agu.slot_index),
      .slot_rot    (agu.slot_rot),
      .hist_men    (agu.hist_men),
      .hist_addr   (agu.hist_addr),
      .win_men     (agu.win_men),
      .win_addr    (agu.win_addr),
      .ola_men     (agu.ola_men),
      .ola_addr    (agu.ola_addr),
      .gain_men    (agu.gain_men),
      .gain_addr   (agu.gain_addr),
      .tw_men_a    (agu.tw_men_a),
      .tw_addr_a   (agu.tw_addr_a),
      .tw_men_b    (agu.tw_men_b),
      .tw_addr_b   (agu.tw_addr_b),
      .busy        (agu.busy)
    );
  end

  assign gold_halted = g_copy[0].halted;

  // While halted the sequencer and the address generator hold no request (datapath-idle
  // proof, on the units as wola_core connects them).
  logic gold_idle;

  always_comb begin
    gold_idle = !g_copy[0].u_seq.running_q && !g_copy[0].u_seq.busy_q && !g_copy[0].u_seq.code_men_q
             && !g_copy[0].u_seq.step_start_q && !g_copy[0].u_seq.drained_q && !g_copy[0].u_seq.pending_q
             && g_copy[0].u_seq.step_kind_q == 3'd0;
    gold_idle = gold_idle && !g_copy[0].u_agu.slot_valid_q && !g_copy[0].u_agu.hist_men_q
             && !g_copy[0].u_agu.win_men_q && !g_copy[0].u_agu.ola_men_q && !g_copy[0].u_agu.gain_men_q
             && g_copy[0].u_agu.fetch_q == 2'd0 && !g_copy[0].u_agu.tw_men_a_q && !g_copy[0].u_agu.tw_men_b_q;
    if (gold_halted) begin
      assume (gold_idle);
    end
  end

  always_comb begin
    assert (g_copy[0].seq == g_copy[1].seq);
    assert (g_copy[0].agu == g_copy[1].agu);
    assert (g_copy[0].halted == g_copy[1].halted);
  end

  // An extra edge comes only with every other term of en_seq low, and from an idle halted
  // state such an edge changes no register, so the copies stay equal register for register.
  // These equalities make the outputs' check inductive.
  always_comb begin
    assert (g_copy[0].u_seq.state_q == g_copy[1].u_seq.state_q);
    assert (g_copy[0].u_seq.running_q == g_copy[1].u_seq.running_q);
    assert (g_copy[0].u_seq.busy_q == g_copy[1].u_seq.busy_q);
    assert (g_copy[0].u_seq.pc_q == g_copy[1].u_seq.pc_q);
    assert (g_copy[0].u_seq.code_men_q == g_copy[1].u_seq.code_men_q);
    assert (g_copy[0].u_seq.frame_q == g_copy[1].u_seq.frame_q);
    assert (g_copy[0].u_seq.prog_q == g_copy[1].u_seq.prog_q);
    assert (g_copy[0].u_seq.mute_q == g_copy[1].u_seq.mute_q);
    assert (g_copy[0].u_seq.marked_q == g_copy[1].u_seq.marked_q);
    assert (g_copy[0].u_seq.hop_cleared_q == g_copy[1].u_seq.hop_cleared_q);
    assert (g_copy[0].u_seq.replaced_q == g_copy[1].u_seq.replaced_q);
    assert (g_copy[0].u_seq.served_q == g_copy[1].u_seq.served_q);
    assert (g_copy[0].u_seq.drained_q == g_copy[1].u_seq.drained_q);
    assert (g_copy[0].u_seq.pending_q == g_copy[1].u_seq.pending_q);
    assert (g_copy[0].u_seq.pending_frame_q == g_copy[1].u_seq.pending_frame_q);
    assert (g_copy[0].u_seq.pending_marked_q == g_copy[1].u_seq.pending_marked_q);
    assert (g_copy[0].u_seq.ended_done_q == g_copy[1].u_seq.ended_done_q);
    assert (g_copy[0].u_seq.hop_done_q == g_copy[1].u_seq.hop_done_q);
    assert (g_copy[0].u_seq.hop_dropped_q == g_copy[1].u_seq.hop_dropped_q);
    assert (g_copy[0].u_seq.drops_owed_q == g_copy[1].u_seq.drops_owed_q);
    assert (g_copy[0].u_seq.exponent_q == g_copy[1].u_seq.exponent_q);
    assert (g_copy[0].u_seq.step_kind_q == g_copy[1].u_seq.step_kind_q);
    assert (g_copy[0].u_seq.step_start_q == g_copy[1].u_seq.step_start_q);
    assert (g_copy[0].u_seq.pass_q == g_copy[1].u_seq.pass_q);
    assert (g_copy[0].u_seq.inverse_q == g_copy[1].u_seq.inverse_q);
    assert (g_copy[0].u_seq.rd_buffer_q == g_copy[1].u_seq.rd_buffer_q);
    assert (g_copy[0].u_seq.wr_buffer_q == g_copy[1].u_seq.wr_buffer_q);
    assert (g_copy[0].u_seq.prescale_q == g_copy[1].u_seq.prescale_q);
    assert (g_copy[0].u_seq.ola_shift_q == g_copy[1].u_seq.ola_shift_q);
    assert (g_copy[0].u_seq.index_q == g_copy[1].u_seq.index_q);
    assert (g_copy[0].u_seq.sub_q == g_copy[1].u_seq.sub_q);
    for (int b = 0; b < 4; b++) begin
      assert (g_copy[0].u_seq.buffer_exp_q[b] == g_copy[1].u_seq.buffer_exp_q[b]);
      assert (g_copy[0].u_seq.buffer_shift_q[b] == g_copy[1].u_seq.buffer_shift_q[b]);
    end
    assert (g_copy[0].u_agu.slot_valid_q == g_copy[1].u_agu.slot_valid_q);
    assert (g_copy[0].u_agu.slot_first_q == g_copy[1].u_agu.slot_first_q);
    assert (g_copy[0].u_agu.slot_last_q == g_copy[1].u_agu.slot_last_q);
    assert (g_copy[0].u_agu.slot_index_q == g_copy[1].u_agu.slot_index_q);
    assert (g_copy[0].u_agu.slot_rot_q == g_copy[1].u_agu.slot_rot_q);
    assert (g_copy[0].u_agu.hist_men_q == g_copy[1].u_agu.hist_men_q);
    assert (g_copy[0].u_agu.hist_addr_q == g_copy[1].u_agu.hist_addr_q);
    assert (g_copy[0].u_agu.win_men_q == g_copy[1].u_agu.win_men_q);
    assert (g_copy[0].u_agu.win_addr_q == g_copy[1].u_agu.win_addr_q);
    assert (g_copy[0].u_agu.ola_men_q == g_copy[1].u_agu.ola_men_q);
    assert (g_copy[0].u_agu.ola_addr_q == g_copy[1].u_agu.ola_addr_q);
    assert (g_copy[0].u_agu.gain_men_q == g_copy[1].u_agu.gain_men_q);
    assert (g_copy[0].u_agu.gain_addr_q == g_copy[1].u_agu.gain_addr_q);
    assert (g_copy[0].u_agu.fetch_q == g_copy[1].u_agu.fetch_q);
    assert (g_copy[0].u_agu.step_q == g_copy[1].u_agu.step_q);
    assert (g_copy[0].u_agu.tw_men_a_q == g_copy[1].u_agu.tw_men_a_q);
    assert (g_copy[0].u_agu.tw_addr_a_q == g_copy[1].u_agu.tw_addr_a_q);
    assert (g_copy[0].u_agu.tw_men_b_q == g_copy[1].u_agu.tw_men_b_q);
    assert (g_copy[0].u_agu.tw_addr_b_q == g_copy[1].u_agu.tw_addr_b_q);
  end

endmodule
