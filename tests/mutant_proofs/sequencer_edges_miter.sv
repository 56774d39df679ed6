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

  always_comb begin
    assert (g_copy[0].seq == g_copy[1].seq);
    assert (g_copy[0].agu == g_copy[1].agu);
    assert (g_copy[0].halted == g_copy[1].halted);
  end

endmodule
