module miter (
  input logic  clk,
  input logic  rst_n,
  input logic  ctrl_run,
  input logic [8:0] hop_entry,
  input logic  sample_strobe,
  input logic [8:0] sample_count,
  input logic  clear_done,
  input logic  prog_sel,
  input logic  mute_n,
  input logic [31:0] code_rdata,
  input logic  stall,
  input logic  hist_served,
  input logic  agu_busy,
  input logic  bfly_busy,
  input logic  mac_busy,
  input logic  bank_busy,
  input logic [1:0] bfly_headroom,
  input logic [1:0] mac_headroom,
  input logic [3:0] host_open
);
  logic  gold_code_men;
  logic  gate_code_men;
  logic [8:0] gold_code_addr;
  logic [8:0] gate_code_addr;
  logic  gold_issue_valid;
  logic  gate_issue_valid;
  logic [7:0] gold_issue_index;
  logic [7:0] gate_issue_index;
  logic  gold_issue_phase;
  logic  gate_issue_phase;
  logic [2:0] gold_step_kind;
  logic [2:0] gate_step_kind;
  logic  gold_step_start;
  logic  gate_step_start;
  logic [1:0] gold_pass;
  logic [1:0] gate_pass;
  logic  gold_inverse;
  logic  gate_inverse;
  logic [1:0] gold_rd_buffer;
  logic [1:0] gate_rd_buffer;
  logic [1:0] gold_wr_buffer;
  logic [1:0] gate_wr_buffer;
  logic [1:0] gold_prescale;
  logic [1:0] gate_prescale;
  logic [4:0] gold_ola_shift;
  logic [4:0] gate_ola_shift;
  logic [3:0] gold_frame;
  logic [3:0] gate_frame;
  logic  gold_prog;
  logic  gate_prog;
  logic  gold_mute;
  logic  gate_mute;
  logic  gold_seq_running;
  logic  gate_seq_running;
  logic  gold_seq_busy;
  logic  gate_seq_busy;
  logic  gold_hop_done;
  logic  gate_hop_done;
  logic  gold_hop_dropped;
  logic  gate_hop_dropped;
  logic [4:0] gold_exponent;
  logic [4:0] gate_exponent;
  logic  gold_en_dp;
  logic  gate_en_dp;
  logic  gold_en_seq;
  logic  gate_en_seq;
  logic  gold_en_mac;
  logic  gate_en_mac;
  logic  gold_step_stop;
  logic  gate_step_stop;

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  sequencer u_gold (
    .clk(clk),
    .rst_n(rst_n),
    .rst_sram_n (rst_n),
    .ctrl_run(ctrl_run),
    .hop_entry(hop_entry),
    .sample_strobe(sample_strobe),
    .sample_count(sample_count),
    .clear_done(clear_done),
    .prog_sel(prog_sel),
    .mute_n(mute_n),
    .code_rdata(code_rdata),
    .stall(stall),
    .hist_served(hist_served),
    .agu_busy(agu_busy),
    .bfly_busy(bfly_busy),
    .mac_busy(mac_busy),
    .bank_busy(bank_busy),
    .bfly_headroom(bfly_headroom),
    .mac_headroom(mac_headroom),
    .host_open(host_open),
    .code_men(gold_code_men),
    .code_addr(gold_code_addr),
    .issue_valid(gold_issue_valid),
    .issue_index(gold_issue_index),
    .issue_phase(gold_issue_phase),
    .step_kind(gold_step_kind),
    .step_start(gold_step_start),
    .pass(gold_pass),
    .inverse(gold_inverse),
    .rd_buffer(gold_rd_buffer),
    .wr_buffer(gold_wr_buffer),
    .prescale(gold_prescale),
    .ola_shift(gold_ola_shift),
    .frame(gold_frame),
    .prog(gold_prog),
    .mute(gold_mute),
    .seq_running(gold_seq_running),
    .seq_busy(gold_seq_busy),
    .hop_done(gold_hop_done),
    .hop_dropped(gold_hop_dropped),
    .exponent(gold_exponent),
    .en_dp(gold_en_dp),
    .en_seq(gold_en_seq),
    .en_mac(gold_en_mac),
    .step_stop(gold_step_stop)
  );

  sequencer_mutated u_gate (
    .clk(clk),
    .rst_n(rst_n),
    .rst_sram_n (rst_n),
    .ctrl_run(ctrl_run),
    .hop_entry(hop_entry),
    .sample_strobe(sample_strobe),
    .sample_count(sample_count),
    .clear_done(clear_done),
    .prog_sel(prog_sel),
    .mute_n(mute_n),
    .code_rdata(code_rdata),
    .stall(stall),
    .hist_served(hist_served),
    .agu_busy(agu_busy),
    .bfly_busy(bfly_busy),
    .mac_busy(mac_busy),
    .bank_busy(bank_busy),
    .bfly_headroom(bfly_headroom),
    .mac_headroom(mac_headroom),
    .host_open(host_open),
    .code_men(gate_code_men),
    .code_addr(gate_code_addr),
    .issue_valid(gate_issue_valid),
    .issue_index(gate_issue_index),
    .issue_phase(gate_issue_phase),
    .step_kind(gate_step_kind),
    .step_start(gate_step_start),
    .pass(gate_pass),
    .inverse(gate_inverse),
    .rd_buffer(gate_rd_buffer),
    .wr_buffer(gate_wr_buffer),
    .prescale(gate_prescale),
    .ola_shift(gate_ola_shift),
    .frame(gate_frame),
    .prog(gate_prog),
    .mute(gate_mute),
    .seq_running(gate_seq_running),
    .seq_busy(gate_seq_busy),
    .hop_done(gate_hop_done),
    .hop_dropped(gate_hop_dropped),
    .exponent(gate_exponent),
    .en_dp(gate_en_dp),
    .en_seq(gate_en_seq),
    .en_mac(gate_en_mac),
    .step_stop(gate_step_stop)
  );

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end else begin
      assert (gold_code_men == gate_code_men);
      assert (gold_code_addr == gate_code_addr);
      assert (gold_issue_valid == gate_issue_valid);
      assert (gold_issue_index == gate_issue_index);
      assert (gold_issue_phase == gate_issue_phase);
      assert (gold_step_kind == gate_step_kind);
      assert (gold_step_start == gate_step_start);
      assert (gold_pass == gate_pass);
      assert (gold_inverse == gate_inverse);
      assert (gold_rd_buffer == gate_rd_buffer);
      assert (gold_wr_buffer == gate_wr_buffer);
      assert (gold_prescale == gate_prescale);
      assert (gold_ola_shift == gate_ola_shift);
      assert (gold_frame == gate_frame);
      assert (gold_prog == gate_prog);
      assert (gold_mute == gate_mute);
      assert (gold_seq_running == gate_seq_running);
      assert (gold_seq_busy == gate_seq_busy);
      assert (gold_hop_done == gate_hop_done);
      assert (gold_hop_dropped == gate_hop_dropped);
      assert (gold_exponent == gate_exponent);
      assert (gold_en_dp == gate_en_dp);
      assert (gold_en_seq == gate_en_seq);
      assert (gold_en_mac == gate_en_mac);
      assert (gold_step_stop == gate_step_stop);
    end
  end

endmodule
