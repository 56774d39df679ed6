module gain_macro_model (
  input  logic        A_CLK,
  input  logic        A_CLK_EN,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [15:0] A_DIN,
  input  logic        A_DLY,
  output logic [15:0] A_DOUT,
  input  logic [15:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [15:0] A_BIST_DIN,
  input  logic [15:0] A_BIST_BM,
  input  logic [15:0] A_WORD
);

  // Output latch of the kit's model. Both copies write the same array, so the miter
  // gives both one A_WORD, the addressed word before the edge.
  always_ff @(posedge A_CLK iff A_CLK_EN) begin
    if (A_MEN && A_WEN) begin
      if (A_REN) begin
        A_DOUT <= (A_WORD & ~A_BM) | (A_DIN & A_BM);
      end
    end else if (A_MEN && A_REN) begin
      A_DOUT <= A_WORD;
    end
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
  input  logic [31:0] code_rdata,
  input  logic        bfly_busy,
  input  logic        bank_busy,
  input  logic [1:0]  bfly_headroom,
  input  logic [1:0]  mac_headroom,
  input  logic        hist_claim,
  input  logic        ola_claim,
  input  logic [31:0] hist_rdata,
  input  logic [31:0] win_rdata,
  input  logic [31:0] ola_rdata,
  input  logic [3:0][31:0] bank_rdata,
  input  logic [31:0] code_word,
  input  logic [31:0] twiddle_word,
  input  logic [15:0] gain_word
);
  localparam logic [2:0] StepGain = 3'd3;

  logic        rst_core_n;
  logic        ctrl_run;
  logic        ctrl_soft_reset;
  logic [8:0]  hop_entry;
  logic        mem_req;
  logic        mem_we;
  logic [1:0]  mem_sel;
  logic [8:0]  mem_addr;
  logic [31:0] mem_wdata;
  logic [31:0] mem_rdata;
  logic        mem_rvalid;
  logic [3:0]  host_men;
  logic        host_we;
  logic [8:0]  host_addr;
  logic [31:0] host_wdata;
  logic [3:0]  host_open;
  logic [1:0]  read_sel;
  logic        read_answer;
  logic        seq_running;
  logic        seq_busy;
  logic        hop_done;
  logic        hop_dropped;
  logic [4:0]  exponent;
  logic        en_dp;
  logic        en_seq;
  logic        en_mac;
  logic        step_stop;
  logic        issue_valid;
  logic [7:0]  issue_index;
  logic        issue_phase;
  logic [2:0]  step_kind;
  logic        step_start;
  logic [1:0]  pass;
  logic [4:0]  ola_shift;
  logic [3:0]  frame;
  logic        prog;
  logic        mute;
  logic        stall;
  logic        hist_served;
  logic        agu_busy;
  logic        mac_busy;
  logic        queue_valid;
  logic        slot_valid;
  logic        slot_first;
  logic        slot_last;
  logic [7:0]  slot_index;
  logic [1:0]  slot_rot;
  logic        eng_gain_men;
  logic [7:0]  eng_gain_addr;
  logic        mac_sample;
  logic [15:0] gold_rdata;
  logic [15:0] gate_rdata;

  // core reset as clk_rst makes it in functional mode
  logic core_reset_n_q;

  always_ff @(posedge clk or negedge rst_chip_n) begin
    if (!rst_chip_n) begin
      core_reset_n_q <= 1'b0;
    end else begin
      core_reset_n_q <= !ctrl_soft_reset;
    end
  end

  assign rst_core_n = core_reset_n_q;

  host_bridge u_host (
    .clk_free       (clk),
    .clk_host       (clk),
    .rst_chip_n     (rst_chip_n),
    .scan_en        (1'b0),
    .spi_req_addr   (spi_req_addr),
    .spi_req_wdata  (spi_req_wdata),
    .spi_req_we     (spi_req_we),
    .spi_req_tgl    (spi_req_tgl),
    .spi_rd_word    (),
    .spi_rd_ack_tgl (),
    .en_host        (),
    .mem_req        (mem_req),
    .mem_we         (mem_we),
    .mem_sel        (mem_sel),
    .mem_addr       (mem_addr),
    .mem_wdata      (mem_wdata),
    .mem_rdata      (mem_rdata),
    .mem_rvalid     (mem_rvalid),
    .ctrl_run       (ctrl_run),
    .ctrl_soft_reset(ctrl_soft_reset),
    .ctrl_afe_enable(),
    .ctrl_tdm_enable(),
    .ctrl_rx_mix    (),
    .hop_entry      (hop_entry),
    .seq_running    (seq_running),
    .seq_busy       (seq_busy),
    .clear_done     (clear_done),
    .ring_clear     (ring_clear),
    .hop_done       (hop_done),
    .hop_dropped    (hop_dropped),
    .tx_slip        (tx_slip),
    .exponent       (exponent),
    .irq            (),
    .read_answer    (read_answer)
  );

  mem_port u_mem_port (
    .clk          (clk),
    .rst_n        (rst_chip_n),
    .scan_en      (1'b0),
    .mem_req      (mem_req),
    .mem_we       (mem_we),
    .mem_sel      (mem_sel),
    .mem_addr     (mem_addr),
    .mem_wdata    (mem_wdata),
    .mem_rdata    (mem_rdata),
    .mem_rvalid   (mem_rvalid),
    .code_rdata   (code_word),
    .win_rdata    (win_rdata),
    .twiddle_rdata(twiddle_word),
    .gain_rdata   (gold_rdata),
    .host_men     (host_men),
    .host_we      (host_we),
    .host_addr    (host_addr),
    .host_wdata   (host_wdata),
    .host_open    (host_open),
    .read_sel     (read_sel)
  );

  // Signals from units left out of the miter are free inputs, which admits everything
  // those units can drive and more.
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
    .inverse      (),
    .rd_buffer    (),
    .wr_buffer    (),
    .prescale     (),
    .ola_shift    (ola_shift),
    .frame        (frame),
    .prog         (prog),
    .mute         (mute),
    .seq_running  (seq_running),
    .seq_busy     (seq_busy),
    .hop_done     (hop_done),
    .hop_dropped  (hop_dropped),
    .exponent     (exponent),
    .en_dp        (en_dp),
    .en_seq       (en_seq),
    .en_mac       (en_mac),
    .step_stop    (step_stop)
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
    .bank_valid  (),
    .bank_index  (),
    .bank_rot    (),
    .bf_valid    (),
    .bf_order    (),
    .bf_rot      (),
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
    .gain_men    (eng_gain_men),
    .gain_addr   (eng_gain_addr),
    .tw_men_a    (),
    .tw_addr_a   (),
    .tw_men_b    (),
    .tw_addr_b   (),
    .busy        (agu_busy)
  );

  mac u_mac (
    .clk           (clk),
    .clock_enable  (en_mac),
    .rst_n         (rst_core_n),
    .step_start    (step_start),
    .step_kind     (step_kind),
    .mute          (mute),
    .ola_shift     (ola_shift),
    .ola_base      ({frame - 4'd1, 5'd0}),
    .slot_valid    (slot_valid),
    .slot_first    (slot_first),
    .slot_last     (slot_last),
    .slot_index    (slot_index),
    .slot_rot      (slot_rot),
    .hist_rdata    (hist_rdata),
    .win_rdata     (win_rdata),
    .gain_rdata    (gold_rdata),
    .ola_rdata     (ola_rdata),
    .bank_rdata    (bank_rdata),
    .ola_claim     (ola_claim),
    .flush         (step_stop),
    .wr_valid      (),
    .wr_index      (),
    .wr_rot        (),
    .wr_data       (),
    .queue_valid   (queue_valid),
    .queue_addr    (),
    .queue_data    (),
    .headroom      (),
    .busy          (mac_busy),
    .operand_sample(mac_sample)
  );

  // the gain memory as written and mutated, on the datapath clock
  sram_gold u_gold (
    .clk         (clk),
    .clock_enable(en_dp),
    .men         (host_men[3] || eng_gain_men),
    .wen         (host_men[3] && host_we),
    .addr        (host_men[3] ? host_addr[7:0] : eng_gain_addr),
    .din         (host_wdata[15:0]),
    .rdata       (gold_rdata),
    .word        (gain_word)
  );

  sram_mutated u_gate (
    .clk         (clk),
    .clock_enable(en_dp),
    .men         (host_men[3] || eng_gain_men),
    .wen         (host_men[3] && host_we),
    .addr        (host_men[3] ? host_addr[7:0] : eng_gain_addr),
    .din         (host_wdata[15:0]),
    .rdata       (gate_rdata),
    .word        (gain_word)
  );

  // The gain memory's read data reach the rest of the chip only where the MAC loads b_q
  // in an unmuted gain step and where the host bridge takes a read answer from the gain
  // memory. The mutant changes nothing but the macro's output, so agreement in these
  // cycles is agreement at every output.
  always_comb begin
    if (en_mac && mac_sample && step_kind == StepGain && !mute) begin
      assert (gold_rdata == gate_rdata);
    end
    if (read_answer && read_sel == 2'd3) begin
      assert (gold_rdata == gate_rdata);
    end
  end

endmodule
