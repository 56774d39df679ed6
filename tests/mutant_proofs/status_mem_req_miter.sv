// One host memory as both copies use it. The macro changes its output only at a read,
// and reads must match, so both copies share one output register that takes the free
// word at a read. Each copy keeps its own read register on its own gated clock.
module memory_pair #(
  parameter int ADDR = 9,
  parameter int DATA = 32
) (
  input  logic            clk,
  input  logic            gold_enable,
  input  logic            gold_men,
  input  logic            gold_wen,
  input  logic [ADDR-1:0] gold_addr,
  input  logic [DATA-1:0] gold_din,
  input  logic            gate_enable,
  input  logic            gate_men,
  input  logic            gate_wen,
  input  logic [ADDR-1:0] gate_addr,
  input  logic [DATA-1:0] gate_din,
  input  logic [DATA-1:0] word,
  output logic [DATA-1:0] gold_rdata,
  output logic [DATA-1:0] gate_rdata
);
  logic            gold_read;
  logic            gate_read;
  logic            gold_write;
  logic            gate_write;
  logic [DATA-1:0] dout;
  logic            written;
  logic [ADDR-1:0] written_addr;
  logic [DATA-1:0] written_din;

  assign gold_read = gold_enable && gold_men && !gold_wen;
  assign gate_read = gate_enable && gate_men && !gate_wen;
  assign gold_write = gold_enable && gold_men && gold_wen;
  assign gate_write = gate_enable && gate_men && gate_wen;

  always_ff @(posedge clk) begin
    if (gold_read) begin
      dout <= word;
    end
    if (gold_enable) begin
      gold_rdata <= dout;
    end
    if (gate_enable) begin
      gate_rdata <= dout;
    end
  end

  // last word that the gold copy wrote
  always_ff @(posedge clk) begin
    if (gold_write) begin
      written <= 1'b1;
      written_addr <= gold_addr;
      written_din <= gold_din;
    end
  end

  // A write of the mutated copy that the gold copy does not make must repeat the gold
  // copy's last write, so that the contents stay the same.
  always_comb begin
    assert (gold_read == gate_read);
    if (gold_read) begin
      assert (gold_addr == gate_addr);
    end
    if (gold_write) begin
      assert (gate_write && gate_addr == gold_addr && gate_din == gold_din);
    end
    if (gate_write && !gold_write) begin
      assert (written && gate_addr == written_addr && gate_din == written_din);
    end
    assert (gold_rdata == gate_rdata);
  end

endmodule

module miter (
  input  logic        clk,
  input  logic        rst_chip_n,
  input  logic [15:0] spi_req_addr,
  input  logic [31:0] spi_req_wdata,
  input  logic        spi_req_we,
  input  logic        spi_req_tgl,
  input  logic        ring_clear,
  input  logic        tx_slip,
  input  logic        sample_strobe,
  input  logic [8:0]  sample_count,
  input  logic        clear_done,
  input  logic        prog_sel,
  input  logic        mute_n,
  input  logic        bfly_busy,
  input  logic        mac_busy,
  input  logic        bank_busy,
  input  logic [1:0]  bfly_headroom,
  input  logic [1:0]  mac_headroom,
  input  logic        hist_claim,
  input  logic        ola_claim,
  input  logic        queue_valid,
  input  logic [31:0] code_word,
  input  logic [31:0] win_word,
  input  logic [31:0] twiddle_word,
  input  logic [15:0] gain_word
);
  typedef struct packed {
    logic [31:0] spi_rd_word;
    logic        spi_rd_ack_tgl;
    logic        en_host;
    logic        mem_req;
    logic        mem_we;
    logic [1:0]  mem_sel;
    logic [8:0]  mem_addr;
    logic [31:0] mem_wdata;
    logic        ctrl_run;
    logic        ctrl_soft_reset;
    logic        ctrl_afe_enable;
    logic        ctrl_tdm_enable;
    logic        ctrl_rx_mix;
    logic [8:0]  hop_entry;
    logic        irq;
  } host_t;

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

  host_t       gold_host;
  host_t       gate_host;
  sequencer_t  gold_seq;
  sequencer_t  gate_seq;
  agu_t        gold_agu;
  agu_t        gate_agu;

  // The spi slave raises a request eight SCLK edges at least after the last change of its
  // toggle (the address and the word of a read frame are the closest), which is 92 cycles
  // at 10 MHz. Eight cycles are assumed. A change in the chip reset is free.
  logic       toggle_last = 1'b0;
  logic [2:0] toggle_age = 3'd0;

  always_ff @(posedge clk) begin
    toggle_last <= spi_req_tgl;
    if (spi_req_tgl != toggle_last) begin
      toggle_age <= 3'd0;
    end else if (toggle_age != 3'd7) begin
      toggle_age <= toggle_age + 3'd1;
    end
  end

  always_comb begin
    if (spi_req_tgl != toggle_last && rst_chip_n) begin
      assume (toggle_age == 3'd7);
    end
  end

  // gold copy
  logic [31:0] gold_mem_rdata;
  logic        gold_mem_rvalid;
  logic [3:0]  gold_host_men;
  logic        gold_host_we;
  logic [8:0]  gold_host_addr;
  logic [31:0] gold_host_wdata;
  logic [3:0]  gold_host_open;
  logic        gold_core_reset_n;
  logic        gold_en_dp;
  logic        gold_en_seq;
  logic        gold_en_mac;
  logic        gold_halted;
  logic [31:0] gold_code_rdata;
  logic [31:0] gold_win_rdata;
  logic [31:0] gold_twiddle_rdata;
  logic [15:0] gold_gain_rdata;

  always_ff @(posedge clk or negedge rst_chip_n) begin
    if (!rst_chip_n) begin
      gold_core_reset_n <= 1'b0;
    end else begin
      gold_core_reset_n <= !gold_host.ctrl_soft_reset;
    end
  end

  host_bridge_gold u_gold_host (
    .clk_free       (clk),
    .clk_host       (clk),
    .rst_chip_n     (rst_chip_n),
    .scan_en        (1'b0),
    .spi_req_addr   (spi_req_addr),
    .spi_req_wdata  (spi_req_wdata),
    .spi_req_we     (spi_req_we),
    .spi_req_tgl    (spi_req_tgl),
    .spi_rd_word    (gold_host.spi_rd_word),
    .spi_rd_ack_tgl (gold_host.spi_rd_ack_tgl),
    .en_host        (gold_host.en_host),
    .mem_req        (gold_host.mem_req),
    .mem_we         (gold_host.mem_we),
    .mem_sel        (gold_host.mem_sel),
    .mem_addr       (gold_host.mem_addr),
    .mem_wdata      (gold_host.mem_wdata),
    .mem_rdata      (gold_mem_rdata),
    .mem_rvalid     (gold_mem_rvalid),
    .ctrl_run       (gold_host.ctrl_run),
    .ctrl_soft_reset(gold_host.ctrl_soft_reset),
    .ctrl_afe_enable(gold_host.ctrl_afe_enable),
    .ctrl_tdm_enable(gold_host.ctrl_tdm_enable),
    .ctrl_rx_mix    (gold_host.ctrl_rx_mix),
    .hop_entry      (gold_host.hop_entry),
    .seq_running    (gold_seq.seq_running),
    .seq_busy       (gold_seq.seq_busy),
    .clear_done     (clear_done),
    .ring_clear     (ring_clear),
    .hop_done       (gold_seq.hop_done),
    .hop_dropped    (gold_seq.hop_dropped),
    .tx_slip        (tx_slip),
    .exponent       (gold_seq.exponent),
    .irq            (gold_host.irq)
  );

  mem_port u_gold_mem_port (
    .clk          (clk),
    .rst_n        (rst_chip_n),
    .scan_en      (1'b0),
    .mem_req      (gold_host.mem_req),
    .mem_we       (gold_host.mem_we),
    .mem_sel      (gold_host.mem_sel),
    .mem_addr     (gold_host.mem_addr),
    .mem_wdata    (gold_host.mem_wdata),
    .mem_rdata    (gold_mem_rdata),
    .mem_rvalid   (gold_mem_rvalid),
    .code_rdata   (gold_code_rdata),
    .win_rdata    (gold_win_rdata),
    .twiddle_rdata(gold_twiddle_rdata),
    .gain_rdata   (gold_gain_rdata),
    .host_men     (gold_host_men),
    .host_we      (gold_host_we),
    .host_addr    (gold_host_addr),
    .host_wdata   (gold_host_wdata),
    .host_open    (gold_host_open)
  );

  sequencer u_gold_seq (
    .clk          (clk),
    .clock_enable (gold_en_seq),
    .rst_n        (gold_core_reset_n),
    .rst_sram_n   (gold_core_reset_n),
    .ctrl_run     (gold_host.ctrl_run),
    .hop_entry    (gold_host.hop_entry),
    .sample_strobe(sample_strobe),
    .sample_count (sample_count),
    .clear_done   (clear_done),
    .prog_sel     (prog_sel),
    .mute_n       (mute_n),
    .code_rdata   (gold_code_rdata),
    .code_men     (gold_seq.code_men),
    .code_addr    (gold_seq.code_addr),
    .stall        (gold_agu.stall),
    .hist_served  (gold_agu.hist_served),
    .agu_busy     (gold_agu.busy),
    .bfly_busy    (bfly_busy),
    .mac_busy     (mac_busy),
    .bank_busy    (bank_busy),
    .bfly_headroom(bfly_headroom),
    .mac_headroom (mac_headroom),
    .host_open    (gold_host_open),
    .issue_valid  (gold_seq.issue_valid),
    .issue_index  (gold_seq.issue_index),
    .issue_phase  (gold_seq.issue_phase),
    .step_kind    (gold_seq.step_kind),
    .step_start   (gold_seq.step_start),
    .pass         (gold_seq.pass),
    .inverse      (gold_seq.inverse),
    .rd_buffer    (gold_seq.rd_buffer),
    .wr_buffer    (gold_seq.wr_buffer),
    .prescale     (gold_seq.prescale),
    .ola_shift    (gold_seq.ola_shift),
    .frame        (gold_seq.frame),
    .prog         (gold_seq.prog),
    .mute         (gold_seq.mute),
    .seq_running  (gold_seq.seq_running),
    .seq_busy     (gold_seq.seq_busy),
    .hop_done     (gold_seq.hop_done),
    .hop_dropped  (gold_seq.hop_dropped),
    .exponent     (gold_seq.exponent),
    .en_dp        (gold_en_dp),
    .en_seq       (gold_en_seq),
    .en_mac       (gold_en_mac),
    .step_stop    (gold_seq.step_stop),
    .halted       (gold_halted)
  );

  agu u_gold_agu (
    .clk         (clk),
    .clock_enable(gold_en_seq),
    .rst_n       (gold_core_reset_n),
    .step_kind   (gold_seq.step_kind),
    .pass        (gold_seq.pass),
    .frame       (gold_seq.frame),
    .prog        (gold_seq.prog),
    .issue_valid (gold_seq.issue_valid),
    .issue_index (gold_seq.issue_index),
    .issue_phase (gold_seq.issue_phase),
    .hist_claim  (hist_claim),
    .ola_claim   (ola_claim),
    .queue_valid (queue_valid),
    .flush       (gold_seq.step_stop),
    .stall       (gold_agu.stall),
    .hist_served (gold_agu.hist_served),
    .bank_valid  (gold_agu.bank_valid),
    .bank_index  (gold_agu.bank_index),
    .bank_rot    (gold_agu.bank_rot),
    .bf_valid    (gold_agu.bf_valid),
    .bf_order    (gold_agu.bf_order),
    .bf_rot      (gold_agu.bf_rot),
    .slot_valid  (gold_agu.slot_valid),
    .slot_first  (gold_agu.slot_first),
    .slot_last   (gold_agu.slot_last),
    .slot_index  (gold_agu.slot_index),
    .slot_rot    (gold_agu.slot_rot),
    .hist_men    (gold_agu.hist_men),
    .hist_addr   (gold_agu.hist_addr),
    .win_men     (gold_agu.win_men),
    .win_addr    (gold_agu.win_addr),
    .ola_men     (gold_agu.ola_men),
    .ola_addr    (gold_agu.ola_addr),
    .gain_men    (gold_agu.gain_men),
    .gain_addr   (gold_agu.gain_addr),
    .tw_men_a    (gold_agu.tw_men_a),
    .tw_addr_a   (gold_agu.tw_addr_a),
    .tw_men_b    (gold_agu.tw_men_b),
    .tw_addr_b   (gold_agu.tw_addr_b),
    .busy        (gold_agu.busy)
  );

  // mutated copy
  logic [31:0] gate_mem_rdata;
  logic        gate_mem_rvalid;
  logic [3:0]  gate_host_men;
  logic        gate_host_we;
  logic [8:0]  gate_host_addr;
  logic [31:0] gate_host_wdata;
  logic [3:0]  gate_host_open;
  logic        gate_en_dp;
  logic        gate_en_seq;
  logic        gate_en_mac;
  logic        gate_halted;
  logic [31:0] gate_code_rdata;
  logic [31:0] gate_win_rdata;
  logic [31:0] gate_twiddle_rdata;
  logic [15:0] gate_gain_rdata;

  host_bridge_mutated u_gate_host (
    .clk_free       (clk),
    .clk_host       (clk),
    .rst_chip_n     (rst_chip_n),
    .scan_en        (1'b0),
    .spi_req_addr   (spi_req_addr),
    .spi_req_wdata  (spi_req_wdata),
    .spi_req_we     (spi_req_we),
    .spi_req_tgl    (spi_req_tgl),
    .spi_rd_word    (gate_host.spi_rd_word),
    .spi_rd_ack_tgl (gate_host.spi_rd_ack_tgl),
    .en_host        (gate_host.en_host),
    .mem_req        (gate_host.mem_req),
    .mem_we         (gate_host.mem_we),
    .mem_sel        (gate_host.mem_sel),
    .mem_addr       (gate_host.mem_addr),
    .mem_wdata      (gate_host.mem_wdata),
    .mem_rdata      (gate_mem_rdata),
    .mem_rvalid     (gate_mem_rvalid),
    .ctrl_run       (gate_host.ctrl_run),
    .ctrl_soft_reset(gate_host.ctrl_soft_reset),
    .ctrl_afe_enable(gate_host.ctrl_afe_enable),
    .ctrl_tdm_enable(gate_host.ctrl_tdm_enable),
    .ctrl_rx_mix    (gate_host.ctrl_rx_mix),
    .hop_entry      (gate_host.hop_entry),
    .seq_running    (gate_seq.seq_running),
    .seq_busy       (gate_seq.seq_busy),
    .clear_done     (clear_done),
    .ring_clear     (ring_clear),
    .hop_done       (gate_seq.hop_done),
    .hop_dropped    (gate_seq.hop_dropped),
    .tx_slip        (tx_slip),
    .exponent       (gate_seq.exponent),
    .irq            (gate_host.irq)
  );

  mem_port u_gate_mem_port (
    .clk          (clk),
    .rst_n        (rst_chip_n),
    .scan_en      (1'b0),
    .mem_req      (gate_host.mem_req),
    .mem_we       (gate_host.mem_we),
    .mem_sel      (gate_host.mem_sel),
    .mem_addr     (gate_host.mem_addr),
    .mem_wdata    (gate_host.mem_wdata),
    .mem_rdata    (gate_mem_rdata),
    .mem_rvalid   (gate_mem_rvalid),
    .code_rdata   (gate_code_rdata),
    .win_rdata    (gate_win_rdata),
    .twiddle_rdata(gate_twiddle_rdata),
    .gain_rdata   (gate_gain_rdata),
    .host_men     (gate_host_men),
    .host_we      (gate_host_we),
    .host_addr    (gate_host_addr),
    .host_wdata   (gate_host_wdata),
    .host_open    (gate_host_open)
  );

  // The mutated copy's sequencer and address generator are the gold copy's, which the
  // sequencer-edges proof allows for, and only its clock enables see its own host_open.
  // Its host_open is never low where the gold copy's is high, so an enable with the extra
  // host_open bits ORed in is the enable the mutated sequencer gives.
  assign gate_seq = gold_seq;
  assign gate_agu = gold_agu;
  assign gate_halted = gold_halted;
  assign gate_en_seq = gold_en_seq || gate_host_open[0];
  assign gate_en_dp = gold_en_dp || gate_host_open[2] || gate_host_open[3];
  assign gate_en_mac = gold_en_mac || gate_host_open[1];

  // host memories, with the host first as in wola_core
  memory_pair #(.ADDR(9), .DATA(32)) u_code (
    .clk        (clk),
    .gold_enable(gold_en_seq),
    .gold_men   (gold_host_men[0] || gold_seq.code_men),
    .gold_wen   (gold_host_men[0] && gold_host_we),
    .gold_addr  (gold_host_men[0] ? gold_host_addr : gold_seq.code_addr),
    .gold_din   (gold_host_wdata),
    .gate_enable(gate_en_seq),
    .gate_men   (gate_host_men[0] || gate_seq.code_men),
    .gate_wen   (gate_host_men[0] && gate_host_we),
    .gate_addr  (gate_host_men[0] ? gate_host_addr : gate_seq.code_addr),
    .gate_din   (gate_host_wdata),
    .word       (code_word),
    .gold_rdata (gold_code_rdata),
    .gate_rdata (gate_code_rdata)
  );

  memory_pair #(.ADDR(9), .DATA(32)) u_win (
    .clk        (clk),
    .gold_enable(gold_en_mac),
    .gold_men   (gold_host_men[1] || gold_agu.win_men),
    .gold_wen   (gold_host_men[1] && gold_host_we),
    .gold_addr  (gold_host_men[1] ? gold_host_addr : gold_agu.win_addr),
    .gold_din   (gold_host_wdata),
    .gate_enable(gate_en_mac),
    .gate_men   (gate_host_men[1] || gate_agu.win_men),
    .gate_wen   (gate_host_men[1] && gate_host_we),
    .gate_addr  (gate_host_men[1] ? gate_host_addr : gate_agu.win_addr),
    .gate_din   (gate_host_wdata),
    .word       (win_word),
    .gold_rdata (gold_win_rdata),
    .gate_rdata (gate_win_rdata)
  );

  memory_pair #(.ADDR(8), .DATA(32)) u_twiddle (
    .clk        (clk),
    .gold_enable(gold_en_dp),
    .gold_men   (gold_host_men[2] || gold_agu.tw_men_a),
    .gold_wen   (gold_host_men[2] && gold_host_we),
    .gold_addr  (gold_host_men[2] ? gold_host_addr[7:0] : gold_agu.tw_addr_a),
    .gold_din   (gold_host_wdata),
    .gate_enable(gate_en_dp),
    .gate_men   (gate_host_men[2] || gate_agu.tw_men_a),
    .gate_wen   (gate_host_men[2] && gate_host_we),
    .gate_addr  (gate_host_men[2] ? gate_host_addr[7:0] : gate_agu.tw_addr_a),
    .gate_din   (gate_host_wdata),
    .word       (twiddle_word),
    .gold_rdata (gold_twiddle_rdata),
    .gate_rdata (gate_twiddle_rdata)
  );

  memory_pair #(.ADDR(8), .DATA(16)) u_gain (
    .clk        (clk),
    .gold_enable(gold_en_dp),
    .gold_men   (gold_host_men[3] || gold_agu.gain_men),
    .gold_wen   (gold_host_men[3] && gold_host_we),
    .gold_addr  (gold_host_men[3] ? gold_host_addr[7:0] : gold_agu.gain_addr),
    .gold_din   (gold_host_wdata[15:0]),
    .gate_enable(gate_en_dp),
    .gate_men   (gate_host_men[3] || gate_agu.gain_men),
    .gate_wen   (gate_host_men[3] && gate_host_we),
    .gate_addr  (gate_host_men[3] ? gate_host_addr[7:0] : gate_agu.gain_addr),
    .gate_din   (gate_host_wdata[15:0]),
    .word       (gain_word),
    .gold_rdata (gold_gain_rdata),
    .gate_rdata (gate_gain_rdata)
  );

  // Everything that leaves the host bridge for the pads and the core is the same in both
  // copies. The memory port may open the core clocks more often in the mutated copy, and
  // only while the sequencer is halted.
  always_comb begin
    assert (gold_host.spi_rd_word == gate_host.spi_rd_word);
    assert (gold_host.spi_rd_ack_tgl == gate_host.spi_rd_ack_tgl);
    assert (gold_host.en_host == gate_host.en_host);
    assert (gold_host.mem_we == gate_host.mem_we);
    assert (gold_host.mem_sel == gate_host.mem_sel);
    assert (gold_host.mem_addr == gate_host.mem_addr);
    assert (gold_host.mem_wdata == gate_host.mem_wdata);
    assert (gold_host.ctrl_run == gate_host.ctrl_run);
    assert (gold_host.ctrl_soft_reset == gate_host.ctrl_soft_reset);
    assert (gold_host.ctrl_afe_enable == gate_host.ctrl_afe_enable);
    assert (gold_host.ctrl_tdm_enable == gate_host.ctrl_tdm_enable);
    assert (gold_host.ctrl_rx_mix == gate_host.ctrl_rx_mix);
    assert (gold_host.hop_entry == gate_host.hop_entry);
    assert (gold_host.irq == gate_host.irq);
    assert ((gold_host_open & ~gate_host_open) == 4'd0);
    if (gold_host_open != gate_host_open) begin
      assert (gold_halted);
    end
  end

endmodule
