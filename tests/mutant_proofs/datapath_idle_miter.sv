module miter (
  input  logic             clk,
  input  logic             rst_core_n,
  input  logic             ctrl_run,
  input  logic [8:0]       hop_entry,
  input  logic             sample_strobe,
  input  logic [8:0]       sample_count,
  input  logic             clear_done,
  input  logic             prog_sel,
  input  logic             mute_n,
  input  logic [31:0]      code_rdata,
  input  logic [3:0]       host_open,
  input  logic             hist_claim,
  input  logic             ola_claim,
  input  logic [31:0]      hist_rdata,
  input  logic [31:0]      win_rdata,
  input  logic [15:0]      gain_rdata,
  input  logic [31:0]      ola_rdata,
  input  logic [31:0]      twiddle_rdata,
  input  logic [3:0][31:0] bank_rdata,
  input  logic [1:0][139:0] rows,
  input  logic [3:0][23:0] products
);
  localparam logic [2:0] StepPass = 3'd2;

  logic             en_dp;
  logic             en_seq;
  logic             en_mac;
  logic             halted;
  logic             step_start;
  logic [2:0]       step_kind;
  logic [1:0]       pass;
  logic             inverse;
  logic [1:0]       prescale;
  logic [1:0]       rd_buffer;
  logic [1:0]       wr_buffer;
  logic             mute;
  logic [4:0]       ola_shift;
  logic [3:0]       frame;
  logic             prog;
  logic             stall;
  logic             step_stop;
  logic             issue_valid;
  logic [7:0]       issue_index;
  logic             issue_phase;
  logic             hist_served;
  logic             agu_busy;
  logic             bank_valid;
  logic [7:0]       bank_index;
  logic [1:0]       bank_rot;
  logic             bf_valid;
  logic [5:0]       bf_order;
  logic [1:0]       bf_rot;
  logic             slot_valid;
  logic             slot_first;
  logic             slot_last;
  logic [7:0]       slot_index;
  logic [1:0]       slot_rot;
  logic             bf_wr_valid;
  logic [7:0]       bf_wr_index;
  logic [1:0]       bf_wr_rot;
  logic [3:0][31:0] bf_wr_data;
  logic [1:0]       bf_headroom;
  logic             bf_busy;
  logic             mac_wr_valid;
  logic [7:0]       mac_wr_index;
  logic [1:0]       mac_wr_rot;
  logic [31:0]      mac_wr_data;
  logic             queue_valid;
  logic [1:0]       mac_headroom;
  logic             mac_busy;
  logic [3:0]       bank_busy;

  // the datapath as wola_core connects it, on the gold design's clocks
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
    .code_men     (),
    .code_addr    (),
    .stall        (stall),
    .hist_served  (hist_served),
    .agu_busy     (agu_busy),
    .bfly_busy    (bf_busy),
    .mac_busy     (mac_busy),
    .bank_busy    (|bank_busy),
    .bfly_headroom(bf_headroom),
    .mac_headroom (mac_headroom),
    .host_open    (host_open),
    .issue_valid  (issue_valid),
    .issue_index  (issue_index),
    .issue_phase  (issue_phase),
    .step_kind    (step_kind),
    .step_start   (step_start),
    .pass         (pass),
    .inverse      (inverse),
    .rd_buffer    (rd_buffer),
    .wr_buffer    (wr_buffer),
    .prescale     (prescale),
    .ola_shift    (ola_shift),
    .frame        (frame),
    .prog         (prog),
    .mute         (mute),
    .seq_running  (),
    .seq_busy     (),
    .hop_done     (),
    .hop_dropped  (),
    .exponent     (),
    .en_dp        (en_dp),
    .en_seq       (en_seq),
    .en_mac       (en_mac),
    .step_stop    (step_stop),
    .halted       (halted)
  );

  agu u_agu (
    .clk         (clk),
    .clock_enable(en_seq),
    .rst_n       (rst_core_n),
    .step_kind   (step_kind),
    .pass        (pass),
    .frame       (frame),
    .prog        (prog),
    .issue_valid (issue_valid),
    .issue_index (issue_index),
    .issue_phase (issue_phase),
    .hist_claim  (hist_claim),
    .ola_claim   (ola_claim),
    .queue_valid (queue_valid),
    .flush       (step_stop),
    .stall       (stall),
    .hist_served (hist_served),
    .bank_valid  (bank_valid),
    .bank_index  (bank_index),
    .bank_rot    (bank_rot),
    .bf_valid    (bf_valid),
    .bf_order    (bf_order),
    .bf_rot      (bf_rot),
    .slot_valid  (slot_valid),
    .slot_first  (slot_first),
    .slot_last   (slot_last),
    .slot_index  (slot_index),
    .slot_rot    (slot_rot),
    .hist_men    (),
    .hist_addr   (),
    .win_men     (),
    .win_addr    (),
    .ola_men     (),
    .ola_addr    (),
    .gain_men    (),
    .gain_addr   (),
    .tw_men_a    (),
    .tw_addr_a   (),
    .tw_men_b    (),
    .tw_addr_b   (),
    .busy        (agu_busy)
  );

  butterfly_cut u_bfly (
    .clk          (clk),
    .clock_enable (en_dp),
    .rst_n        (rst_core_n),
    .step_start   (step_start),
    .pass         (pass),
    .inverse      (inverse),
    .shift        (prescale),
    .issue_valid  (bf_valid),
    .issue_order  (bf_order),
    .issue_rot    (bf_rot),
    .bank_rdata   (bank_rdata),
    .twiddle_a    (twiddle_rdata),
    .twiddle_b    (32'd0),
    .wr_valid     (bf_wr_valid),
    .wr_index     (bf_wr_index),
    .wr_rot       (bf_wr_rot),
    .wr_data      (bf_wr_data),
    .headroom     (bf_headroom),
    .busy         (bf_busy),
    .tree_operands(),
    .tree_rows    (rows)
  );

  mac_cut u_mac (
    .clk             (clk),
    .clock_enable    (en_mac),
    .rst_n           (rst_core_n),
    .step_start      (step_start),
    .step_kind       (step_kind),
    .mute            (mute),
    .ola_shift       (ola_shift),
    .ola_base        ({frame - 4'd1, 5'd0}),
    .slot_valid      (slot_valid),
    .slot_first      (slot_first),
    .slot_last       (slot_last),
    .slot_index      (slot_index),
    .slot_rot        (slot_rot),
    .hist_rdata      (hist_rdata),
    .win_rdata       (win_rdata),
    .gain_rdata      (gain_rdata),
    .ola_rdata       (ola_rdata),
    .bank_rdata      (bank_rdata),
    .ola_claim       (ola_claim),
    .flush           (step_stop),
    .wr_valid        (mac_wr_valid),
    .wr_index        (mac_wr_index),
    .wr_rot          (mac_wr_rot),
    .wr_data         (mac_wr_data),
    .queue_valid     (queue_valid),
    .queue_addr      (),
    .queue_data      (),
    .headroom        (mac_headroom),
    .busy            (mac_busy),
    .product_operands(),
    .products        (products)
  );

  for (genvar b = 0; b < 4; b++) begin : g_bank
    bank_port #(.BANK(2'(b))) u_bank_port (
      .clk         (clk),
      .clock_enable(en_dp),
      .rst_n       (rst_core_n),
      .pass_mode   (step_kind == StepPass),
      .pass        (pass),
      .rd_buffer   (rd_buffer),
      .wr_buffer   (wr_buffer),
      .hold        (stall),
      .rd_valid    (bank_valid),
      .rd_index    (bank_index),
      .rd_rot      (bank_rot),
      .bf_wr_valid (bf_wr_valid),
      .bf_wr_index (bf_wr_index),
      .bf_wr_rot   (bf_wr_rot),
      .bf_wr_data  (bf_wr_data),
      .mac_wr_valid(mac_wr_valid),
      .mac_wr_index(mac_wr_index),
      .mac_wr_rot  (mac_wr_rot),
      .mac_wr_data (mac_wr_data),
      .b_men       (),
      .b_addr      (),
      .a_men       (),
      .a_addr      (),
      .a_din       (),
      .busy        (bank_busy[b])
    );
  end

  // While the sequencer is halted, every valid flag of the butterfly, the MAC and the bank
  // write registers is clear, and so is every input that would set one. The sequencer and
  // the address generator hold no request, so an edge with en_seq low changes none of their
  // registers. The sequencer, butterfly and MAC proofs take exactly these as assumptions.
  logic seq_idle;
  logic bfly_idle;
  logic mac_idle;

  always_comb begin
    seq_idle = !u_seq.running_q && !u_seq.busy_q && !u_seq.code_men_q && !u_seq.step_start_q
            && !u_seq.drained_q && !u_seq.pending_q && u_seq.step_kind_q == 3'd0;
    seq_idle = seq_idle && !u_agu.slot_valid_q && !u_agu.hist_men_q && !u_agu.win_men_q && !u_agu.ola_men_q
            && !u_agu.gain_men_q && u_agu.fetch_q == 2'd0 && !u_agu.tw_men_a_q && !u_agu.tw_men_b_q;
    bfly_idle = !u_bfly.issue_valid_q;
    for (int e = 0; e < 10; e++) begin
      bfly_idle = bfly_idle && !u_bfly.valid_q[e];
    end
    for (int u = 0; u < 2; u++) begin
      bfly_idle = bfly_idle && !u_bfly.op_valid_q[u] && !u_bfly.multiply_q[u] && !u_bfly.sum_q[u];
    end
    mac_idle = !u_mac.head_valid_q && !u_mac.tail_valid_q;
    for (int s = 0; s < 7; s++) begin
      mac_idle = mac_idle && !u_mac.valid_q[s];
    end
  end

  always_comb begin
    if (halted) begin
      assert (seq_idle);
      assert (!step_start && !step_stop);
      assert (!bf_valid && !bank_valid && !slot_valid);
      assert (bfly_idle);
      assert (mac_idle);
      assert (bank_busy == 4'd0);
    end
  end

endmodule
