module miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ctrl_run,
  input  logic [8:0]  hop_entry,
  input  logic        sample_strobe,
  input  logic [8:0]  sample_count,
  input  logic        clear_done,
  input  logic        prog_sel,
  input  logic        mute_n,
  input  logic [31:0] code_rdata,
  input  logic        bank_busy,
  input  logic [1:0]  bfly_headroom,
  input  logic [1:0]  mac_headroom,
  input  logic [3:0]  host_open,
  input  logic        hist_claim,
  input  logic        ola_claim,
  input  logic [3:0][31:0] bank_rdata,
  input  logic [31:0] twiddle_a,
  input  logic [31:0] hist_rdata,
  input  logic [31:0] win_rdata,
  input  logic [15:0] gain_rdata,
  input  logic [31:0] ola_rdata,
  input  logic        bf_wr_valid,
  input  logic [7:0]  bf_wr_index,
  input  logic [1:0]  bf_wr_rot,
  input  logic [3:0][31:0] bf_wr_data,
  input  logic        mac_wr_valid,
  input  logic [7:0]  mac_wr_index,
  input  logic [1:0]  mac_wr_rot,
  input  logic [31:0] mac_wr_data,
  input  logic [31:0] gold_word,
  input  logic [31:0] gate_word
);
  localparam logic [2:0] StepWindow = 3'd1;
  localparam logic [2:0] StepPass = 3'd2;

  logic       en_dp;
  logic       en_seq;
  logic       en_mac;
  logic       step_stop;
  logic       issue_valid;
  logic [7:0] issue_index;
  logic       issue_phase;
  logic [2:0] step_kind;
  logic       step_start;
  logic [1:0] pass;
  logic       inverse;
  logic [1:0] rd_buffer;
  logic [1:0] wr_buffer;
  logic [1:0] prescale;
  logic [4:0] ola_shift;
  logic [3:0] frame;
  logic       prog;
  logic       mute;
  logic       stall;
  logic       hist_served;
  logic       agu_busy;
  logic       bfly_busy;
  logic       mac_busy;
  logic       queue_valid;
  logic       bank_valid;
  logic [7:0] bank_index;
  logic [1:0] bank_rot;
  logic       bf_valid;
  logic [5:0] bf_order;
  logic [1:0] bf_rot;
  logic       slot_valid;
  logic       slot_first;
  logic       slot_last;
  logic [7:0] slot_index;
  logic [1:0] slot_rot;
  logic       bfly_sample;
  logic       mac_sample;
  logic [1:0] mac_sample_rot;

  // Signals from units left out of the miter are free inputs, which admits everything
  // those units can drive and more.
  sequencer u_seq (
    .clk          (clk),
    .clock_enable (en_seq),
    .rst_n        (rst_n),
    .rst_sram_n   (rst_n),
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
    .bfly_busy    (bfly_busy),
    .mac_busy     (mac_busy),
    .bank_busy    (bank_busy),
    .bfly_headroom(bfly_headroom),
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
    .step_stop    (step_stop)
  );

  agu u_agu (
    .clk         (clk),
    .clock_enable(en_seq),
    .rst_n       (rst_n),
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

  butterfly u_bfly (
    .clk         (clk),
    .clock_enable(en_dp),
    .rst_n       (rst_n),
    .step_start  (step_start),
    .pass        (pass),
    .inverse     (inverse),
    .shift       (prescale),
    .issue_valid (bf_valid),
    .issue_order (bf_order),
    .issue_rot   (bf_rot),
    .bank_rdata  (bank_rdata),
    .twiddle_a   (twiddle_a),
    .twiddle_b   (32'd0),
    .wr_valid    (),
    .wr_index    (),
    .wr_rot      (),
    .wr_data     (),
    .headroom    (),
    .busy        (bfly_busy),
    .bank_sample (bfly_sample)
  );

  mac u_mac (
    .clk            (clk),
    .clock_enable   (en_mac),
    .rst_n          (rst_n),
    .step_start     (step_start),
    .step_kind      (step_kind),
    .mute           (mute),
    .ola_shift      (ola_shift),
    .ola_base       ({frame - 4'd1, 5'd0}),
    .slot_valid     (slot_valid),
    .slot_first     (slot_first),
    .slot_last      (slot_last),
    .slot_index     (slot_index),
    .slot_rot       (slot_rot),
    .hist_rdata     (hist_rdata),
    .win_rdata      (win_rdata),
    .gain_rdata     (gain_rdata),
    .ola_rdata      (ola_rdata),
    .bank_rdata     (bank_rdata),
    .ola_claim      (ola_claim),
    .flush          (step_stop),
    .wr_valid       (),
    .wr_index       (),
    .wr_rot         (),
    .wr_data        (),
    .queue_valid    (queue_valid),
    .queue_addr     (),
    .queue_data     (),
    .headroom       (),
    .busy           (mac_busy),
    .bank_sample    (mac_sample),
    .bank_sample_rot(mac_sample_rot)
  );

  // bank port 2 and its read port, once as written and once mutated
  logic        gold_men;
  logic        gate_men;
  logic [7:0]  gold_addr;
  logic [7:0]  gate_addr;
  logic [31:0] gold_dout;
  logic [31:0] gate_dout;
  logic [31:0] gold_rdata;
  logic [31:0] gate_rdata;

  bank_port_gold #(
    .BANK(2'd2)
  ) u_gold (
    .clk         (clk),
    .clock_enable(en_dp),
    .rst_n       (rst_n),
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
    .b_men       (gold_men),
    .b_addr      (gold_addr),
    .a_men       (),
    .a_addr      (),
    .a_din       (),
    .busy        ()
  );

  bank_port_mutated #(
    .BANK(2'd2)
  ) u_gate (
    .clk         (clk),
    .clock_enable(en_dp),
    .rst_n       (rst_n),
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
    .b_men       (gate_men),
    .b_addr      (gate_addr),
    .a_men       (),
    .a_addr      (),
    .a_din       (),
    .busy        ()
  );

  // Port A writes the same words into bank 2 in both copies for as long as the loads
  // below agree, so the bank gives both copies one word when they read one address at
  // one edge, and any word otherwise.
  always_comb begin
    if (gold_men && gate_men && gold_addr == gate_addr) begin
      assume (gold_word == gate_word);
    end
  end

  // port B output latch and the wrapper's read register, both on the datapath clock
  always_ff @(posedge clk iff en_dp) begin
    if (gold_men) begin
      gold_dout <= gold_word;
    end
    if (gate_men) begin
      gate_dout <= gate_word;
    end
    gold_rdata <= gold_dout;
    gate_rdata <= gate_dout;
  end

  // Bank 2's read data reach the rest of the chip only where the butterfly loads its four
  // points and where the MAC loads bank_word with rot_q[1] at 2. The mutant changes
  // nothing but bank port 2's read request, so agreement in these cycles is agreement at
  // every output.
  always_comb begin
    if (en_dp && bfly_sample) begin
      assert (gold_rdata == gate_rdata);
    end
    if (en_mac && mac_sample && step_kind != StepWindow && mac_sample_rot == 2'd2) begin
      assert (gold_rdata == gate_rdata);
    end
  end

endmodule
