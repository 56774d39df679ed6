// One working bank as both copies use it. Writes must match, so the contents do. A read
// that both copies make at one edge returns one word, any other read a word of its own.
module bank_pair (
  input  logic        clk,
  input  logic        gold_enable,
  input  logic        gold_a_men,
  input  logic [7:0]  gold_a_addr,
  input  logic [31:0] gold_a_din,
  input  logic        gold_b_men,
  input  logic [7:0]  gold_b_addr,
  input  logic        gate_enable,
  input  logic        gate_a_men,
  input  logic [7:0]  gate_a_addr,
  input  logic [31:0] gate_a_din,
  input  logic        gate_b_men,
  input  logic [7:0]  gate_b_addr,
  input  logic [31:0] shared_word,
  input  logic [31:0] gold_word,
  input  logic [31:0] gate_word,
  output logic [31:0] gold_rdata,
  output logic [31:0] gate_rdata
);
  logic        gold_read;
  logic        gate_read;
  logic        gold_write;
  logic        gate_write;
  logic        same_read;
  logic [31:0] gold_dout;
  logic [31:0] gate_dout;

  assign gold_read = gold_enable && gold_b_men;
  assign gate_read = gate_enable && gate_b_men;
  assign gold_write = gold_enable && gold_a_men;
  assign gate_write = gate_enable && gate_a_men;
  assign same_read = gold_read && gate_read && gold_b_addr == gate_b_addr;

  always_ff @(posedge clk) begin
    if (gold_read) begin
      gold_dout <= same_read ? shared_word : gold_word;
    end
    if (gate_read) begin
      gate_dout <= same_read ? shared_word : gate_word;
    end
    if (gold_enable) begin
      gold_rdata <= gold_dout;
    end
    if (gate_enable) begin
      gate_rdata <= gate_dout;
    end
  end

  always_comb begin
    assert (gold_write == gate_write);
    if (gold_write) begin
      assert (gold_a_addr == gate_a_addr && gold_a_din == gate_a_din);
    end
  end

endmodule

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
  input  logic             extra_dp,
  input  logic             extra_mac,
  input  logic [31:0]      hist_rdata,
  input  logic [31:0]      win_rdata,
  input  logic [15:0]      gain_rdata,
  input  logic [31:0]      ola_rdata,
  input  logic [31:0]      twiddle_rdata,
  input  logic [3:0][31:0] shared_word,
  input  logic [3:0][31:0] gold_word,
  input  logic [3:0][31:0] gate_word,
  input  logic [1:0][139:0] gold_rows,
  input  logic [1:0][139:0] gate_rows,
  input  logic [3:0][23:0] gold_products,
  input  logic [3:0][23:0] gate_products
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

  typedef struct packed {
    logic             bf_busy;
    logic [1:0]       bf_headroom;
    logic             mac_busy;
    logic [1:0]       mac_headroom;
    logic             queue_valid;
    logic [3:0]       bank_busy;
  } result_t;

  result_t          gold_result;
  result_t          gate_result;
  logic [8:0]       gold_queue_addr;
  logic [8:0]       gate_queue_addr;
  logic [31:0]      gold_queue_data;
  logic [31:0]      gate_queue_data;
  logic [1:0][83:0] gold_operands;
  logic [1:0][83:0] gate_operands;
  logic [47:0]      gold_product_operands;
  logic [47:0]      gate_product_operands;
  logic             gate_dp_enable;
  logic             gate_mac_enable;

  // the host side opens the mutated copy's datapath and mac clocks more often only while
  // the sequencer is halted
  assign gate_dp_enable = en_dp || (extra_dp && halted);
  assign gate_mac_enable = en_mac || (extra_mac && halted);

  // the sequencer and the address generator as wola_core connects them, driven by the
  // gold copy of the datapath, which the assertions below tie to the mutated copy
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
    .code_men     (),
    .code_addr    (),
    .stall        (stall),
    .hist_served  (hist_served),
    .agu_busy     (agu_busy),
    .bfly_busy    (gold_result.bf_busy),
    .mac_busy     (gold_result.mac_busy),
    .bank_busy    (|gold_result.bank_busy),
    .bfly_headroom(gold_result.bf_headroom),
    .mac_headroom (gold_result.mac_headroom),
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
    .queue_valid (gold_result.queue_valid),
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

  // equal operands, equal rows and products
  always_comb begin
    for (int u = 0; u < 2; u++) begin
      if (gold_operands[u] == gate_operands[u]) begin
        assume (gold_rows[u] == gate_rows[u]);
      end
    end
    if (gold_product_operands == gate_product_operands) begin
      assume (gold_products == gate_products);
    end
  end

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic             dp_enable;
    logic             mac_enable;
    logic [3:0][31:0] bank_rdata;
    logic             bf_wr_valid;
    logic [7:0]       bf_wr_index;
    logic [1:0]       bf_wr_rot;
    logic [3:0][31:0] bf_wr_data;
    logic             mac_wr_valid;
    logic [7:0]       mac_wr_index;
    logic [1:0]       mac_wr_rot;
    logic [31:0]      mac_wr_data;
    logic [3:0]       a_men;
    logic [3:0][7:0]  a_addr;
    logic [3:0][31:0] a_din;
    logic [3:0]       b_men;
    logic [3:0][7:0]  b_addr;
    result_t          result;
    logic [8:0]       queue_addr;
    logic [31:0]      queue_data;
    logic [1:0][83:0] operands;
    logic [47:0]      product_operands;

    assign dp_enable = copy == 0 ? en_dp : gate_dp_enable;
    assign mac_enable = copy == 0 ? en_mac : gate_mac_enable;

    butterfly_cut u_bfly (
      .clk          (clk),
      .clock_enable (dp_enable),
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
      .headroom     (result.bf_headroom),
      .busy         (result.bf_busy),
      .tree_operands(operands),
      .tree_rows    (copy == 0 ? gold_rows : gate_rows)
    );

    mac_cut u_mac (
      .clk             (clk),
      .clock_enable    (mac_enable),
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
      .queue_valid     (result.queue_valid),
      .queue_addr      (queue_addr),
      .queue_data      (queue_data),
      .headroom        (result.mac_headroom),
      .busy            (result.mac_busy),
      .product_operands(product_operands),
      .products        (copy == 0 ? gold_products : gate_products)
    );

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
        .busy        (result.bank_busy[b])
      );
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_memory
    bank_pair u_bank (
      .clk        (clk),
      .gold_enable(en_dp),
      .gold_a_men (g_copy[0].a_men[b]),
      .gold_a_addr(g_copy[0].a_addr[b]),
      .gold_a_din (g_copy[0].a_din[b]),
      .gold_b_men (g_copy[0].b_men[b]),
      .gold_b_addr(g_copy[0].b_addr[b]),
      .gate_enable(gate_dp_enable),
      .gate_a_men (g_copy[1].a_men[b]),
      .gate_a_addr(g_copy[1].a_addr[b]),
      .gate_a_din (g_copy[1].a_din[b]),
      .gate_b_men (g_copy[1].b_men[b]),
      .gate_b_addr(g_copy[1].b_addr[b]),
      .shared_word(shared_word[b]),
      .gold_word  (gold_word[b]),
      .gate_word  (gate_word[b]),
      .gold_rdata (g_copy[0].bank_rdata[b]),
      .gate_rdata (g_copy[1].bank_rdata[b])
    );
  end

  assign gold_result = g_copy[0].result;
  assign gate_result = g_copy[1].result;
  assign gold_queue_addr = g_copy[0].queue_addr;
  assign gate_queue_addr = g_copy[1].queue_addr;
  assign gold_queue_data = g_copy[0].queue_data;
  assign gate_queue_data = g_copy[1].queue_data;
  assign gold_operands = g_copy[0].operands;
  assign gate_operands = g_copy[1].operands;
  assign gold_product_operands = g_copy[0].product_operands;
  assign gate_product_operands = g_copy[1].product_operands;

  // what the sequencer, the address generator and the overlap-add ring see
  always_comb begin
    assert (gold_result == gate_result);
    if (gold_result.queue_valid) begin
      assert (gold_queue_addr == gate_queue_addr && gold_queue_data == gate_queue_data);
    end
  end

endmodule
