module afe_if (
  input  logic        clk_free,
  input  logic        adc_clk,
  input  logic        rst_chip_n,
  input  logic        rst_core_n,
  input  logic        rst_sram_n,
  input  logic        scan_en,
  input  logic [15:0] afe_mic0,
  input  logic [15:0] afe_mic1,
  input  logic        afe_mic_strobe,
  output logic [15:0] afe_rcv,
  output logic        afe_rcv_strobe,
  output logic        afe_enable,
  input  logic        ctrl_run,
  input  logic        ctrl_afe_enable,
  input  logic        ctrl_rx_mix,
  output logic        clear_done,
  output logic        ring_clear,
  output logic        tx_slip,
  output logic        hist_claim,
  output logic [8:0]  hist_addr,
  output logic [31:0] hist_wdata,
  output logic        ola_claim,
  output logic        ola_we,
  output logic [8:0]  ola_addr,
  input  logic [31:0] ola_rdata,
  output logic        sample_strobe,
  output logic [8:0]  sample_count,
  output logic [31:0] tx_word,
  output logic        tx_req_tgl,
  input  logic        tx_ack_tgl,
  input  logic [15:0] rx_word,
  input  logic        rx_req_tgl,
  output logic        rx_ack_tgl
);

  // falling-edge registers facing the converter
  logic [15:0] mic0_negq;
  logic [15:0] mic1_negq;
  logic        strobe_tgl_negq;
  logic [15:0] rcv_negq;
  logic        rcv_seen_negq;
  logic        rcv_strobe_negq;
  logic        enable_negq;

  // clk_free register
  logic        reset_open_q;

  // clk_sample registers
  logic        strobe_seen_q;
  logic        clear_request_q;
  logic        run_last_q;
  logic        clearing_q;
  logic        clear_done_q;
  logic [8:0]  hist_addr_q;
  logic [8:0]  sample_count_q;
  logic [31:0] hist_wdata_q;
  logic        hist_claim_q;
  logic        ola_claim_q;
  logic        ola_we_q;
  logic        read1_q;
  logic        read2_q;
  logic        read3_q;
  logic        take1_q;
  logic        take2_q;
  logic        take3_q;
  logic [15:0] rcv_word_q;
  logic        rcv_tgl_q;
  logic        tx_slip_q;
  logic [31:0] tx_word_q;
  logic        tx_req_q;
  logic [15:0] rx_mix_q;
  logic        rx_ack_q;

  logic        tx_ack_sync;
  logic        rx_req_sync;
  logic        new_sample;
  logic        clear_start;
  logic        clear_last;
  logic        clear_next;
  logic        run_new;
  logic [31:0] pair;
  logic [15:0] mix_addend;
  logic [16:0] mix_sum;
  logic [15:0] mix_sat;
  logic        tx_free;
  logic        sample_active;
  logic        clk_sample;

  // converter capture and launch
  // The core reset comes from a clk register, so it is applied here at the falling edge and
  // not as an asynchronous reset: the converter samples rcv_data and rcv_strobe at its rising
  // edge, and only the chip reset may change them between falling edges.
  always_ff @(negedge adc_clk or negedge rst_chip_n) begin
    if (!rst_chip_n) begin
      mic0_negq <= 16'd0;
      mic1_negq <= 16'd0;
      strobe_tgl_negq <= 1'b0;
      rcv_negq <= 16'd0;
      rcv_seen_negq <= 1'b0;
      rcv_strobe_negq <= 1'b0;
    end else if (!rst_core_n) begin
      mic0_negq <= 16'd0;
      mic1_negq <= 16'd0;
      strobe_tgl_negq <= 1'b0;
      rcv_negq <= 16'd0;
      rcv_seen_negq <= 1'b0;
      rcv_strobe_negq <= 1'b0;
    end else begin
      mic0_negq <= afe_mic0;
      mic1_negq <= afe_mic1;
      strobe_tgl_negq <= strobe_tgl_negq ^ afe_mic_strobe;
      rcv_negq <= rcv_word_q;
      rcv_seen_negq <= rcv_tgl_q;
      rcv_strobe_negq <= rcv_tgl_q ^ rcv_seen_negq;
    end
  end

  always_ff @(negedge adc_clk or negedge rst_chip_n) begin
    if (!rst_chip_n) begin
      enable_negq <= 1'b0;
    end else begin
      enable_negq <= ctrl_afe_enable;
    end
  end

  // a strobe toggles strobe_tgl_negq, so strobes in back-to-back adc_clk cycles are all seen
  assign new_sample = strobe_tgl_negq ^ strobe_seen_q;

  // The gate stays open through the core and chip resets, so that the registers behind it
  // see clock edges while reset and not only its falling edge.
  always_ff @(posedge clk_free or negedge rst_core_n) begin
    if (!rst_core_n) begin
      reset_open_q <= 1'b1;
    end else begin
      reset_open_q <= 1'b0;
    end
  end

  // The registers behind the gate load only while a pair, a clear, a run change or a
  // received word is in hand. The read and claim flags of a pair are set together with its
  // take flags, so the take flags cover them.
  assign sample_active = reset_open_q || new_sample || take1_q || take2_q || take3_q
                      || tx_slip_q || clearing_q || ctrl_run != run_last_q
                      || rx_req_sync != rx_ack_q;

  clock_gate u_gate_sample (
    .clk    (clk_free),
    .enable (sample_active),
    .scan_en(scan_en),
    .gclk   (clk_sample)
  );

  // strobe_seen_q has no reset and follows the toggle through every reset, so a reset never
  // shows a strobe, even from an unknown start
  always_ff @(posedge clk_sample) begin
    strobe_seen_q <= strobe_tgl_negq;
  end

  // ring clear after the core reset and on run rising
  assign clear_start = clear_request_q || (ctrl_run && !run_last_q);
  assign clear_last = clearing_q && hist_addr_q == 9'h1FF;
  assign clear_next = clear_start || (clearing_q && !clear_last);
  assign run_new = new_sample && ctrl_run && !clearing_q && !clear_start;

  always_ff @(posedge clk_sample or negedge rst_core_n) begin
    if (!rst_core_n) begin
      clear_request_q <= 1'b1;
      run_last_q <= 1'b1;
      clearing_q <= 1'b0;
      clear_done_q <= 1'b0;
      sample_count_q <= 9'd0;
    end else begin
      clear_request_q <= 1'b0;
      run_last_q <= ctrl_run;
      clearing_q <= clear_next;
      if (clear_start) begin
        clear_done_q <= 1'b0;
      end else if (clear_last) begin
        clear_done_q <= 1'b1;
      end
      if (clear_start) begin
        sample_count_q <= 9'd0;
      end else if (run_new) begin
        sample_count_q <= sample_count_q + 9'd1;
      end
    end
  end

  // ring pins, reset through rst_sram_n so that a chip reset moves them only at a clock edge
  always_ff @(posedge clk_sample or negedge rst_sram_n) begin
    if (!rst_sram_n) begin
      hist_addr_q <= 9'd0;
      hist_wdata_q <= 32'd0;
      hist_claim_q <= 1'b0;
      ola_claim_q <= 1'b0;
      ola_we_q <= 1'b0;
    end else begin
      if (clear_start) begin
        hist_addr_q <= 9'd0;
      end else if (clearing_q) begin
        hist_addr_q <= hist_addr_q + 9'd1;
      end else if (run_new) begin
        hist_addr_q <= sample_count_q;
      end
      hist_wdata_q <= run_new ? {mic1_negq, mic0_negq} : 32'd0;
      hist_claim_q <= clear_next || run_new;
      ola_claim_q <= clear_next || run_new || read1_q;
      ola_we_q <= clear_next || read1_q;
    end
  end

  // history writer and output reader claims
  always_ff @(posedge clk_sample or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read1_q <= 1'b0;
      read2_q <= 1'b0;
      read3_q <= 1'b0;
      take1_q <= 1'b0;
      take2_q <= 1'b0;
      take3_q <= 1'b0;
    end else begin
      read1_q <= run_new;
      read2_q <= read1_q && !clear_next;
      read3_q <= read2_q && !clear_next;
      take1_q <= new_sample;
      take2_q <= take1_q;
      take3_q <= take2_q;
    end
  end

  // output pair, zero unless it was read from the ring
  assign pair = read3_q ? ola_rdata : 32'd0;
  assign mix_addend = ctrl_rx_mix ? rx_mix_q : 16'd0;
  assign mix_sum = {pair[15], pair[15:0]} + {mix_addend[15], mix_addend};
  assign mix_sat = mix_sum[16] != mix_sum[15] ? {mix_sum[16], {15{!mix_sum[16]}}} : mix_sum[15:0];

  always_ff @(posedge clk_sample or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rcv_word_q <= 16'd0;
      rcv_tgl_q <= 1'b0;
      tx_slip_q <= 1'b0;
    end else begin
      if (take3_q) begin
        rcv_word_q <= mix_sat;
        rcv_tgl_q <= !rcv_tgl_q;
      end
      tx_slip_q <= take3_q && !tx_free;
    end
  end

  // tdm mailbox, clk side
  sync_2ff u_sync_tx_ack (
    .clk  (clk_free),
    .rst_n(rst_chip_n),
    .d    (tx_ack_tgl),
    .q    (tx_ack_sync)
  );

  sync_2ff u_sync_rx_req (
    .clk  (clk_free),
    .rst_n(rst_chip_n),
    .d    (rx_req_tgl),
    .q    (rx_req_sync)
  );

  assign tx_free = tx_ack_sync == tx_req_q;

  always_ff @(posedge clk_sample or negedge rst_chip_n) begin
    if (!rst_chip_n) begin
      tx_word_q <= 32'd0;
      tx_req_q <= 1'b0;
      rx_mix_q <= 16'd0;
      rx_ack_q <= 1'b0;
    end else begin
      if (take3_q && tx_free) begin
        tx_word_q <= pair;
        tx_req_q <= !tx_req_q;
      end
      if (rx_req_sync != rx_ack_q) begin
        rx_mix_q <= rx_word;
        rx_ack_q <= rx_req_sync;
      end
    end
  end

  assign afe_rcv = rcv_negq;
  assign afe_rcv_strobe = rcv_strobe_negq;
  assign afe_enable = enable_negq;
  assign clear_done = clear_done_q;
  assign ring_clear = clearing_q;
  assign tx_slip = tx_slip_q;
  assign hist_claim = hist_claim_q;
  assign hist_addr = hist_addr_q;
  assign hist_wdata = hist_wdata_q;
  assign ola_claim = ola_claim_q;
  assign ola_we = ola_we_q;
  assign ola_addr = {hist_addr_q[8:6] - 3'd1, hist_addr_q[5:0]};
  assign sample_strobe = read1_q;
  assign sample_count = sample_count_q;
  assign tx_word = tx_word_q;
  assign tx_req_tgl = tx_req_q;
  assign rx_ack_tgl = rx_ack_q;

endmodule
