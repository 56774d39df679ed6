module wola_core #(
  parameter int NUM_CMUL = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        tdm_bclk,
  input  logic        tdm_fsync,
  input  logic        tdm_din,
  output logic        tdm_dout,
  output logic        irq,
  output logic        busy,
  input  logic        prog_sel,
  input  logic        mute_n,
  output logic        afe_clk,
  output logic        afe_enable,
  input  logic [15:0] afe_mic0,
  input  logic [15:0] afe_mic1,
  input  logic        afe_mic_strobe,
  output logic [15:0] afe_rcv,
  output logic        afe_rcv_strobe
);

  localparam logic [2:0] StepPass = 3'd2;

  // clocks and resets
  logic clk_free;
  logic clk_dp;
  logic clk_seq;
  logic clk_mac;
  logic clk_host;
  logic adc_clk;
  logic spi_clk;
  logic tdm_clk;
  logic rst_chip_n;
  logic rst_core_n;
  logic rst_sram_n;
  logic rst_spi_frame_n;
  logic rst_tdm_n;
  logic rst_tdm_port_n;
  logic en_dp;
  logic en_seq;
  logic en_mac;
  logic en_host;

  // host side
  logic [15:0] spi_req_addr;
  logic [31:0] spi_req_wdata;
  logic        spi_req_we;
  logic        spi_req_tgl;
  logic [31:0] spi_rd_word;
  logic        spi_rd_ack_tgl;
  logic        mem_req;
  logic        mem_we;
  logic [1:0]  mem_sel;
  logic [8:0]  mem_addr;
  logic [31:0] mem_wdata;
  logic [31:0] mem_rdata;
  logic        mem_rvalid;
  logic        ctrl_run;
  logic        ctrl_soft_reset;
  logic        ctrl_afe_enable;
  logic        ctrl_tdm_enable;
  logic        ctrl_rx_mix;
  logic [8:0]  hop_entry;
  logic [3:0]  host_men;
  logic        host_we;
  logic [8:0]  host_addr;
  logic [31:0] host_wdata;
  logic [3:0]  host_open;

  // converter side and the rings
  logic        clear_done;
  logic        ring_clear;
  logic        tx_slip;
  logic        hist_claim;
  logic [8:0]  hist_claim_addr;
  logic [31:0] hist_claim_wdata;
  logic        ola_claim;
  logic        ola_claim_we;
  logic [8:0]  ola_claim_addr;
  logic        sample_strobe;
  logic [8:0]  sample_count;
  logic [31:0] tx_word;
  logic        tx_req_tgl;
  logic        tx_ack_tgl;
  logic [15:0] rx_word;
  logic        rx_req_tgl;
  logic        rx_ack_tgl;
  logic        prog_sync;
  logic        mute_n_sync;

  // sequencer
  logic        seq_running;
  logic        hop_done;
  logic        hop_dropped;
  logic [4:0]  exponent;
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
  logic        step_stop;

  // address generator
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
  logic        eng_hist_men;
  logic [8:0]  eng_hist_addr;
  logic        eng_win_men;
  logic [8:0]  eng_win_addr;
  logic        eng_ola_men;
  logic [8:0]  eng_ola_addr;
  logic        eng_gain_men;
  logic [7:0]  eng_gain_addr;
  logic        tw_men_a;
  logic [7:0]  tw_addr_a;
  logic        tw_men_b;
  logic [7:0]  tw_addr_b;
  logic        agu_busy;

  // datapath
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
  logic [8:0]       queue_addr;
  logic [31:0]      queue_data;
  logic [1:0]       mac_headroom;
  logic             mac_busy;
  logic [3:0]       bank_busy;
  logic [3:0][31:0] bank_rdata;
  logic [3:0]       bank_a_men;
  logic [3:0][7:0]  bank_a_addr;
  logic [3:0][31:0] bank_a_din;
  logic [3:0]       bank_b_men;
  logic [3:0][7:0]  bank_b_addr;

  // memories
  logic [31:0] hist_rdata;
  logic [31:0] ola_rdata;
  logic [31:0] win_rdata;
  logic [31:0] code_rdata;
  logic [31:0] twiddle_a_rdata;
  logic [31:0] twiddle_b_rdata;
  logic [15:0] gain_rdata;

  logic seq_busy_pin;

  assign scan_out = 4'd0;

  // busy leaves from a register on the free-running clock, placed at its pad,
  // so that no gated branch and no wire across the die lie between the clock
  // and the pad; it follows the sequencer's flag one cycle later
  logic busy_pad_q;

  always_ff @(posedge clk_free or negedge rst_chip_n) begin
    if (!rst_chip_n) begin
      busy_pad_q <= 1'b0;
    end else begin
      busy_pad_q <= seq_busy_pin;
    end
  end

  assign busy = busy_pad_q;

  clk_rst u_clk_rst (
    .clk_pad        (clk),
    .rst_n_pad      (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .spi_sclk_pad   (spi_sclk),
    .spi_cs_n_pad   (spi_cs_n),
    .tdm_bclk_pad   (tdm_bclk),
    .soft_reset     (ctrl_soft_reset),
    .tdm_enable     (ctrl_tdm_enable),
    .en_dp          (en_dp),
    .en_seq         (en_seq),
    .en_mac         (en_mac),
    .en_host        (en_host),
    .clk_free       (clk_free),
    .clk_dp         (clk_dp),
    .clk_seq        (clk_seq),
    .clk_mac        (clk_mac),
    .clk_host       (clk_host),
    .adc_clk        (adc_clk),
    .afe_clk        (afe_clk),
    .spi_clk        (spi_clk),
    .tdm_clk        (tdm_clk),
    .rst_chip_n     (rst_chip_n),
    .rst_core_n     (rst_core_n),
    .rst_sram_n     (rst_sram_n),
    .rst_spi_frame_n(rst_spi_frame_n),
    .rst_tdm_n      (rst_tdm_n),
    .rst_tdm_port_n (rst_tdm_port_n)
  );

  spi_slave u_spi (
    .spi_clk    (spi_clk),
    .rst_frame_n(rst_spi_frame_n),
    .rst_hold_n (rst_chip_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .req_addr   (spi_req_addr),
    .req_wdata  (spi_req_wdata),
    .req_we     (spi_req_we),
    .req_tgl    (spi_req_tgl),
    .rd_word    (spi_rd_word),
    .rd_ack_tgl (spi_rd_ack_tgl)
  );

  host_bridge u_host (
    .clk_free       (clk_free),
    .clk_host       (clk_host),
    .rst_chip_n     (rst_chip_n),
    .scan_en        (scan_en),
    .spi_req_addr   (spi_req_addr),
    .spi_req_wdata  (spi_req_wdata),
    .spi_req_we     (spi_req_we),
    .spi_req_tgl    (spi_req_tgl),
    .spi_rd_word    (spi_rd_word),
    .spi_rd_ack_tgl (spi_rd_ack_tgl),
    .en_host        (en_host),
    .mem_req        (mem_req),
    .mem_we         (mem_we),
    .mem_sel        (mem_sel),
    .mem_addr       (mem_addr),
    .mem_wdata      (mem_wdata),
    .mem_rdata      (mem_rdata),
    .mem_rvalid     (mem_rvalid),
    .ctrl_run       (ctrl_run),
    .ctrl_soft_reset(ctrl_soft_reset),
    .ctrl_afe_enable(ctrl_afe_enable),
    .ctrl_tdm_enable(ctrl_tdm_enable),
    .ctrl_rx_mix    (ctrl_rx_mix),
    .hop_entry      (hop_entry),
    .seq_running    (seq_running),
    .seq_busy       (seq_busy_pin),
    .clear_done     (clear_done),
    .ring_clear     (ring_clear),
    .hop_done       (hop_done),
    .hop_dropped    (hop_dropped),
    .tx_slip        (tx_slip),
    .exponent       (exponent),
    .irq            (irq)
  );

  tdm_port u_tdm (
    .tdm_clk   (tdm_clk),
    .rst_tdm_n (rst_tdm_n),
    .rst_port_n(rst_tdm_port_n),
    .tdm_fsync (tdm_fsync),
    .tdm_din   (tdm_din),
    .tdm_dout  (tdm_dout),
    .tx_word   (tx_word),
    .tx_req_tgl(tx_req_tgl),
    .tx_ack_tgl(tx_ack_tgl),
    .rx_word   (rx_word),
    .rx_req_tgl(rx_req_tgl),
    .rx_ack_tgl(rx_ack_tgl)
  );

  afe_if u_afe_if (
    .clk_free       (clk_free),
    .adc_clk        (adc_clk),
    .rst_chip_n     (rst_chip_n),
    .rst_core_n     (rst_core_n),
    .rst_sram_n     (rst_sram_n),
    .scan_en        (scan_en),
    .afe_mic0       (afe_mic0),
    .afe_mic1       (afe_mic1),
    .afe_mic_strobe (afe_mic_strobe),
    .afe_rcv        (afe_rcv),
    .afe_rcv_strobe (afe_rcv_strobe),
    .afe_enable     (afe_enable),
    .ctrl_run       (ctrl_run),
    .ctrl_afe_enable(ctrl_afe_enable),
    .ctrl_rx_mix    (ctrl_rx_mix),
    .clear_done     (clear_done),
    .ring_clear     (ring_clear),
    .tx_slip        (tx_slip),
    .hist_claim     (hist_claim),
    .hist_addr      (hist_claim_addr),
    .hist_wdata     (hist_claim_wdata),
    .ola_claim      (ola_claim),
    .ola_we         (ola_claim_we),
    .ola_addr       (ola_claim_addr),
    .ola_rdata      (ola_rdata),
    .sample_strobe  (sample_strobe),
    .sample_count   (sample_count),
    .tx_word        (tx_word),
    .tx_req_tgl     (tx_req_tgl),
    .tx_ack_tgl     (tx_ack_tgl),
    .rx_word        (rx_word),
    .rx_req_tgl     (rx_req_tgl),
    .rx_ack_tgl     (rx_ack_tgl)
  );

  sync_2ff u_sync_prog (
    .clk  (clk_free),
    .rst_n(rst_chip_n),
    .d    (prog_sel),
    .q    (prog_sync)
  );

  sync_2ff u_sync_mute (
    .clk  (clk_free),
    .rst_n(rst_chip_n),
    .d    (mute_n),
    .q    (mute_n_sync)
  );

  mem_port u_mem_port (
    .clk          (clk_free),
    .rst_n        (rst_chip_n),
    .scan_en      (scan_en),
    .mem_req      (mem_req),
    .mem_we       (mem_we),
    .mem_sel      (mem_sel),
    .mem_addr     (mem_addr),
    .mem_wdata    (mem_wdata),
    .mem_rdata    (mem_rdata),
    .mem_rvalid   (mem_rvalid),
    .code_rdata   (code_rdata),
    .win_rdata    (win_rdata),
    .twiddle_rdata(twiddle_a_rdata),
    .gain_rdata   (gain_rdata),
    .host_men     (host_men),
    .host_we      (host_we),
    .host_addr    (host_addr),
    .host_wdata   (host_wdata),
    .host_open    (host_open)
  );

  sequencer #(
    .NUM_CMUL(NUM_CMUL)
  ) u_seq (
    .clk          (clk_seq),
    .rst_n        (rst_core_n),
    .rst_sram_n   (rst_sram_n),
    .ctrl_run     (ctrl_run),
    .hop_entry    (hop_entry),
    .sample_strobe(sample_strobe),
    .sample_count (sample_count),
    .clear_done   (clear_done),
    .prog_sel     (prog_sync),
    .mute_n       (mute_n_sync),
    .code_rdata   (code_rdata),
    .code_men     (code_men),
    .code_addr    (code_addr),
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
    .seq_running  (seq_running),
    .seq_busy     (seq_busy_pin),
    .hop_done     (hop_done),
    .hop_dropped  (hop_dropped),
    .exponent     (exponent),
    .en_dp        (en_dp),
    .en_seq       (en_seq),
    .en_mac       (en_mac),
    .step_stop    (step_stop)
  );

  agu #(
    .NUM_CMUL(NUM_CMUL)
  ) u_agu (
    .clk        (clk_seq),
    .rst_n      (rst_sram_n),
    .step_kind  (step_kind),
    .pass       (pass),
    .frame      (frame),
    .prog       (prog),
    .issue_valid(issue_valid),
    .issue_index(issue_index),
    .issue_phase(issue_phase),
    .hist_claim (hist_claim),
    .ola_claim  (ola_claim),
    .queue_valid(queue_valid),
    .flush      (step_stop),
    .stall      (stall),
    .hist_served(hist_served),
    .bank_valid (bank_valid),
    .bank_index (bank_index),
    .bank_rot   (bank_rot),
    .bf_valid   (bf_valid),
    .bf_order   (bf_order),
    .bf_rot     (bf_rot),
    .slot_valid (slot_valid),
    .slot_first (slot_first),
    .slot_last  (slot_last),
    .slot_index (slot_index),
    .slot_rot   (slot_rot),
    .hist_men   (eng_hist_men),
    .hist_addr  (eng_hist_addr),
    .win_men    (eng_win_men),
    .win_addr   (eng_win_addr),
    .ola_men    (eng_ola_men),
    .ola_addr   (eng_ola_addr),
    .gain_men   (eng_gain_men),
    .gain_addr  (eng_gain_addr),
    .tw_men_a   (tw_men_a),
    .tw_addr_a  (tw_addr_a),
    .tw_men_b   (tw_men_b),
    .tw_addr_b  (tw_addr_b),
    .busy       (agu_busy)
  );

  butterfly #(
    .NUM_CMUL(NUM_CMUL)
  ) u_bfly (
    .clk        (clk_dp),
    .rst_n      (rst_core_n),
    .step_start (step_start),
    .pass       (pass),
    .inverse    (inverse),
    .shift      (prescale),
    .issue_valid(bf_valid),
    .issue_order(bf_order),
    .issue_rot  (bf_rot),
    .bank_rdata (bank_rdata),
    .twiddle_a  (twiddle_a_rdata),
    .twiddle_b  (twiddle_b_rdata),
    .wr_valid   (bf_wr_valid),
    .wr_index   (bf_wr_index),
    .wr_rot     (bf_wr_rot),
    .wr_data    (bf_wr_data),
    .headroom   (bf_headroom),
    .busy       (bf_busy)
  );

  mac u_mac (
    .clk        (clk_mac),
    .rst_n      (rst_sram_n),
    .step_start (step_start),
    .step_kind  (step_kind),
    .mute       (mute),
    .ola_shift  (ola_shift),
    .ola_base   ({frame - 4'd1, 5'd0}),
    .slot_valid (slot_valid),
    .slot_first (slot_first),
    .slot_last  (slot_last),
    .slot_index (slot_index),
    .slot_rot   (slot_rot),
    .hist_rdata (hist_rdata),
    .win_rdata  (win_rdata),
    .gain_rdata (gain_rdata),
    .ola_rdata  (ola_rdata),
    .bank_rdata (bank_rdata),
    .ola_claim  (ola_claim),
    .flush      (step_stop),
    .wr_valid   (mac_wr_valid),
    .wr_index   (mac_wr_index),
    .wr_rot     (mac_wr_rot),
    .wr_data    (mac_wr_data),
    .queue_valid(queue_valid),
    .queue_addr (queue_addr),
    .queue_data (queue_data),
    .headroom   (mac_headroom),
    .busy       (mac_busy)
  );

  // working banks, port B reads and port A writes
  bank_port #(.BANK(2'd0)) u_bank_port0 (
    .clk         (clk_dp),
    .rst_n       (rst_sram_n),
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
    .b_men       (bank_b_men[0]),
    .b_addr      (bank_b_addr[0]),
    .a_men       (bank_a_men[0]),
    .a_addr      (bank_a_addr[0]),
    .a_din       (bank_a_din[0]),
    .busy        (bank_busy[0])
  );

  bank_port #(.BANK(2'd1)) u_bank_port1 (
    .clk         (clk_dp),
    .rst_n       (rst_sram_n),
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
    .b_men       (bank_b_men[1]),
    .b_addr      (bank_b_addr[1]),
    .a_men       (bank_a_men[1]),
    .a_addr      (bank_a_addr[1]),
    .a_din       (bank_a_din[1]),
    .busy        (bank_busy[1])
  );

  bank_port #(.BANK(2'd2)) u_bank_port2 (
    .clk         (clk_dp),
    .rst_n       (rst_sram_n),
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
    .b_men       (bank_b_men[2]),
    .b_addr      (bank_b_addr[2]),
    .a_men       (bank_a_men[2]),
    .a_addr      (bank_a_addr[2]),
    .a_din       (bank_a_din[2]),
    .busy        (bank_busy[2])
  );

  bank_port #(.BANK(2'd3)) u_bank_port3 (
    .clk         (clk_dp),
    .rst_n       (rst_sram_n),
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
    .b_men       (bank_b_men[3]),
    .b_addr      (bank_b_addr[3]),
    .a_men       (bank_a_men[3]),
    .a_addr      (bank_a_addr[3]),
    .a_din       (bank_a_din[3]),
    .busy        (bank_busy[3])
  );

  sram_2p_256x32 u_bank0 (
    .clk    (clk_dp),
    .a_men  (bank_a_men[0]),
    .a_wen  (1'b1),
    .a_addr (bank_a_addr[0]),
    .a_din  (bank_a_din[0]),
    .a_rdata(),
    .b_men  (bank_b_men[0]),
    .b_wen  (1'b0),
    .b_addr (bank_b_addr[0]),
    .b_din  (32'd0),
    .b_rdata(bank_rdata[0])
  );

  sram_2p_256x32 u_bank1 (
    .clk    (clk_dp),
    .a_men  (bank_a_men[1]),
    .a_wen  (1'b1),
    .a_addr (bank_a_addr[1]),
    .a_din  (bank_a_din[1]),
    .a_rdata(),
    .b_men  (bank_b_men[1]),
    .b_wen  (1'b0),
    .b_addr (bank_b_addr[1]),
    .b_din  (32'd0),
    .b_rdata(bank_rdata[1])
  );

  sram_2p_256x32 u_bank2 (
    .clk    (clk_dp),
    .a_men  (bank_a_men[2]),
    .a_wen  (1'b1),
    .a_addr (bank_a_addr[2]),
    .a_din  (bank_a_din[2]),
    .a_rdata(),
    .b_men  (bank_b_men[2]),
    .b_wen  (1'b0),
    .b_addr (bank_b_addr[2]),
    .b_din  (32'd0),
    .b_rdata(bank_rdata[2])
  );

  sram_2p_256x32 u_bank3 (
    .clk    (clk_dp),
    .a_men  (bank_a_men[3]),
    .a_wen  (1'b1),
    .a_addr (bank_a_addr[3]),
    .a_din  (bank_a_din[3]),
    .a_rdata(),
    .b_men  (bank_b_men[3]),
    .b_wen  (1'b0),
    .b_addr (bank_b_addr[3]),
    .b_din  (32'd0),
    .b_rdata(bank_rdata[3])
  );

  // afe_if's claims on the rings go first, and an engine access in a claimed cycle is not served
  logic        hist_men;
  logic        ola_engine_write;
  logic        ola_men;
  logic        ola_wen;
  logic [8:0]  ola_addr;
  logic [31:0] ola_din;

  assign hist_men = hist_claim || eng_hist_men;
  assign ola_engine_write = queue_valid;
  assign ola_men = ola_claim || ola_engine_write || eng_ola_men;
  assign ola_wen = ola_claim ? ola_claim_we : ola_engine_write;
  assign ola_addr = ola_claim ? ola_claim_addr : ola_engine_write ? queue_addr : eng_ola_addr;
  assign ola_din = ola_claim ? 32'd0 : queue_data;

  // Each ring gate opens for an access and for the cycle after a read, in which the read
  // register loads. The macro changes dout only at a read, so while the gate is closed the
  // read register already holds what it would load.
  logic clk_hist;
  logic clk_ola;
  logic hist_read_q;
  logic ola_read_q;

  clock_gate u_gate_hist (
    .clk    (clk_free),
    .enable (hist_men || hist_read_q),
    .scan_en(scan_en),
    .gclk   (clk_hist)
  );

  clock_gate u_gate_ola (
    .clk    (clk_free),
    .enable (ola_men || ola_read_q),
    .scan_en(scan_en),
    .gclk   (clk_ola)
  );

  // The read flags run on the free clock and are set by the chip reset, so that the gates
  // stay open through it and a read that the reset cut short still reaches the read register.
  always_ff @(posedge clk_free or negedge rst_chip_n) begin
    if (!rst_chip_n) begin
      hist_read_q <= 1'b1;
    end else begin
      hist_read_q <= hist_men && !hist_claim;
    end
  end

  always_ff @(posedge clk_free or negedge rst_chip_n) begin
    if (!rst_chip_n) begin
      ola_read_q <= 1'b1;
    end else begin
      ola_read_q <= ola_men && !ola_wen;
    end
  end

  sram_1p_512x32 u_hist (
    .clk  (clk_hist),
    .men  (hist_men),
    .wen  (hist_claim),
    .addr (hist_claim ? hist_claim_addr : eng_hist_addr),
    .din  (hist_claim_wdata),
    .rdata(hist_rdata)
  );

  sram_1p_512x32 u_ola (
    .clk  (clk_ola),
    .men  (ola_men),
    .wen  (ola_wen),
    .addr (ola_addr),
    .din  (ola_din),
    .rdata(ola_rdata)
  );

  // host memories, reached by the host only while the sequencer is halted
  sram_1p_512x32 u_win (
    .clk  (clk_mac),
    .men  (host_men[1] || eng_win_men),
    .wen  (host_men[1] && host_we),
    .addr (host_men[1] ? host_addr : eng_win_addr),
    .din  (host_wdata),
    .rdata(win_rdata)
  );

  sram_1p_512x32 u_code (
    .clk  (clk_seq),
    .men  (host_men[0] || code_men),
    .wen  (host_men[0] && host_we),
    .addr (host_men[0] ? host_addr : code_addr),
    .din  (host_wdata),
    .rdata(code_rdata)
  );

  sram_1p_256x16 u_gain (
    .clk  (clk_dp),
    .men  (host_men[3] || eng_gain_men),
    .wen  (host_men[3] && host_we),
    .addr (host_men[3] ? host_addr[7:0] : eng_gain_addr),
    .din  (host_wdata[15:0]),
    .rdata(gain_rdata)
  );

  // twiddles, single-port or with both ports read for three multipliers
  if (NUM_CMUL == 3) begin : g_twiddle_two_port
    sram_2p_256x32 u_twid (
      .clk    (clk_dp),
      .a_men  (host_men[2] || tw_men_a),
      .a_wen  (host_men[2] && host_we),
      .a_addr (host_men[2] ? host_addr[7:0] : tw_addr_a),
      .a_din  (host_wdata),
      .a_rdata(twiddle_a_rdata),
      .b_men  (tw_men_b),
      .b_wen  (1'b0),
      .b_addr (tw_addr_b),
      .b_din  (32'd0),
      .b_rdata(twiddle_b_rdata)
    );
  end else begin : g_twiddle_one_port
    sram_1p_256x32 u_twid (
      .clk  (clk_dp),
      .men  (host_men[2] || tw_men_a),
      .wen  (host_men[2] && host_we),
      .addr (host_men[2] ? host_addr[7:0] : tw_addr_a),
      .din  (host_wdata),
      .rdata(twiddle_a_rdata)
    );

    assign twiddle_b_rdata = 32'd0;
  end

  // from the second cycle of a ring clear the overlap-add step neither reads nor writes the ring
  ola_clear_check: assert property (@(posedge clk_free)
    !(ring_clear && $past(ring_clear)) || (!queue_valid && !eng_ola_men));

  // A pass's first read is sampled only after every write of the step before it. clk_dp stops
  // in a reset, so the check skips the first edge after one, whose past is older.
  logic dp_history_q;

  always_ff @(posedge clk_dp or negedge rst_core_n) begin
    if (!rst_core_n) begin
      dp_history_q <= 1'b0;
    end else begin
      dp_history_q <= 1'b1;
    end
  end

  pass_order_check: assert property (@(posedge clk_dp)
    !(dp_history_q && $past(step_start && step_kind == StepPass))
    || (|bank_b_men && bank_a_men == 4'd0 && !mac_busy && !$past(bf_busy)));

endmodule
