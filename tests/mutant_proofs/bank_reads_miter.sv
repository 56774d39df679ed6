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
  input  logic             extra_dp,
  input  logic [3:0][31:0] shared_word,
  input  logic [3:0][31:0] gold_word,
  input  logic [3:0][31:0] gate_word,
  input  logic [1:0][139:0] rows,
  input  logic [3:0][23:0] products
);
  localparam logic [2:0] StepWindow = 3'd1;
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
  logic [3:0][31:0] bank_rdata;
  logic             gate_dp_enable;

  // The host side opens the mutated design's datapath clock more often only while the
  // sequencer is halted (status-gate proof).
  assign gate_dp_enable = en_dp || (extra_dp && halted);

  // The sequencer, the address generator, the butterfly and the MAC are the gold design's,
  // and both copies of the bank ports take their requests. The sequencer-edges, butterfly
  // and MAC proofs show that the mutated design's units make the same requests wherever a
  // valid flag is set, and the bank ports read no other field. Those proofs assume in turn
  // the bank words checked below. The circle is sound by induction over the edges, because
  // every check here and there is on registers, which depend only on earlier edges.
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

  // Port B output latch and the wrapper's read register, per copy. Writes are checked equal
  // below, so both copies hold the same contents, and a read that both make of one address
  // at one edge returns one word. Any other read returns a word of its own copy.
  logic [3:0] same_read;

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic             dp_enable;
    logic [3:0]       a_men;
    logic [3:0][7:0]  a_addr;
    logic [3:0][31:0] a_din;
    logic [3:0]       b_men;
    logic [3:0][7:0]  b_addr;
    logic [3:0]       busy;
    logic [3:0]       read;
    logic [3:0][31:0] word;
    logic [3:0][31:0] dout;
    logic [3:0][31:0] rdata;

    assign dp_enable = copy == 0 ? en_dp : gate_dp_enable;

    for (genvar b = 0; b < 4; b++) begin : g_bank
      bank_port #(.BANK(2'(b))) u_bank_port (
        .clk         (clk),
        .clock_enable(dp_enable),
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
        .b_men       (b_men[b]),
        .b_addr      (b_addr[b]),
        .a_men       (a_men[b]),
        .a_addr      (a_addr[b]),
        .a_din       (a_din[b]),
        .busy        (busy[b])
      );

      assign read[b] = dp_enable && b_men[b];
      assign word[b] = same_read[b] ? shared_word[b] : copy == 0 ? gold_word[b] : gate_word[b];

      always_ff @(posedge clk) begin
        if (read[b]) begin
          dout[b] <= word[b];
        end
        if (dp_enable) begin
          rdata[b] <= dout[b];
        end
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_same
    assign same_read[b] = g_copy[0].read[b] && g_copy[1].read[b] && g_copy[0].b_addr[b] == g_copy[1].b_addr[b];
  end

  assign bank_rdata = g_copy[0].rdata;
  assign bank_busy = g_copy[0].busy;

  // The banks' read data reach the rest of the chip only where the butterfly loads its four
  // points and where the MAC loads bank_word, both from tag stage 1. A stale read left in
  // rd_men_q by a step stop is made at another edge in each copy, which is harmless as long
  // as both copies agree at these loads.
  always_comb begin
    assert (g_copy[0].busy == g_copy[1].busy);
    for (int b = 0; b < 4; b++) begin
      assert ((en_dp && g_copy[0].a_men[b]) == (gate_dp_enable && g_copy[1].a_men[b]));
      if (en_dp && g_copy[0].a_men[b]) begin
        assert (g_copy[0].a_addr[b] == g_copy[1].a_addr[b] && g_copy[0].a_din[b] == g_copy[1].a_din[b]);
      end
    end
    if (en_dp && u_bfly.valid_q[1]) begin
      assert (g_copy[0].rdata == g_copy[1].rdata);
    end
    if (en_mac && u_mac.valid_q[1] && step_kind != StepWindow) begin
      assert (g_copy[0].rdata[u_mac.rot_q[1]] == g_copy[1].rdata[u_mac.rot_q[1]]);
    end
  end

endmodule
