module tdm_port (
  input  logic        tdm_clk,
  input  logic        rst_tdm_n,
  input  logic        rst_port_n,
  input  logic        tdm_fsync,
  input  logic        tdm_din,
  output logic        tdm_dout,
  input  logic [31:0] tx_word,
  input  logic        tx_req_tgl,
  output logic        tx_ack_tgl,
  output logic [15:0] rx_word,
  output logic        rx_req_tgl,
  input  logic        rx_ack_tgl
);

  logic        active_q;
  logic        framed_q;
  logic [5:0]  bit_q;
  logic [31:0] tx_pair_q;
  logic [31:0] tx_next_q;
  logic        next_full_q;
  logic [31:0] rx_shift_q;
  logic        tx_ack_q;
  logic        rx_req_q;
  logic [15:0] rx_held_q;
  logic        dout_negq;
  logic        tx_req_sync;
  logic        rx_ack_sync;

  logic        frame_start;
  logic        tx_take;
  logic        rx_done;
  logic        dout_next;

  sync_2ff u_sync_tx_req (
    .clk  (tdm_clk),
    .rst_n(rst_tdm_n),
    .d    (tx_req_tgl),
    .q    (tx_req_sync)
  );

  sync_2ff u_sync_rx_ack (
    .clk  (tdm_clk),
    .rst_n(rst_tdm_n),
    .d    (rx_ack_tgl),
    .q    (rx_ack_sync)
  );

  // bit_q is the index of the bit that the next falling edge launches
  assign frame_start = tdm_fsync || (framed_q && bit_q == 6'd63);

  // a new pair is taken into tx_next_q as soon as it is seen, not at bit 0, because a pair that
  // arrives within the synchronizer delay before bit 0 would otherwise block the next one for a
  // frame and, with both rates at 24 kHz, every second pair would be discarded
  assign tx_take = active_q && !next_full_q && tx_req_sync != tx_ack_q;
  assign rx_done = framed_q && bit_q == 6'd31 && rx_ack_sync == rx_req_q;
  assign dout_next = framed_q && !bit_q[4] && tx_pair_q[{bit_q[5], ~bit_q[3:0]}];

  // bit counter and slot shifters, cleared by the port reset
  always_ff @(posedge tdm_clk or negedge rst_port_n) begin
    if (!rst_port_n) begin
      active_q <= 1'b0;
      framed_q <= 1'b0;
      bit_q <= 6'd0;
      tx_pair_q <= 32'd0;
      tx_next_q <= 32'd0;
      next_full_q <= 1'b0;
      rx_shift_q <= 32'd0;
    end else begin
      active_q <= 1'b1;
      framed_q <= framed_q || (active_q && tdm_fsync);
      bit_q <= tdm_fsync ? 6'd0 : bit_q + 6'd1;
      if (tx_take) begin
        tx_next_q <= tx_word;
      end
      if (active_q && frame_start && next_full_q) begin
        tx_pair_q <= tx_next_q;
      end
      next_full_q <= tx_take || (next_full_q && !(active_q && frame_start));
      if (framed_q && !bit_q[5]) begin
        rx_shift_q <= {rx_shift_q[30:0], tdm_din};
      end
    end
  end

  // mailbox toggles and the held received word, kept through the port reset: the word
  // behind a request is a copy of the slot taken at the edge that raises the request, so a
  // port reset at that edge, or a frame sync that restarts the shifter while the request
  // waits, cannot change it
  always_ff @(posedge tdm_clk or negedge rst_tdm_n) begin
    if (!rst_tdm_n) begin
      tx_ack_q <= 1'b0;
      rx_req_q <= 1'b0;
      rx_held_q <= 16'd0;
    end else begin
      if (tx_take) begin
        tx_ack_q <= tx_req_sync;
      end
      if (rx_done) begin
        rx_req_q <= !rx_req_q;
        rx_held_q <= rx_shift_q[30:15];
      end
    end
  end

  // dout launch
  // The port reset comes from the enable synchronizer on the rising edge, so it reaches
  // dout only through framed_q at the next falling edge, never between falling edges.
  always_ff @(negedge tdm_clk or negedge rst_tdm_n) begin
    if (!rst_tdm_n) begin
      dout_negq <= 1'b0;
    end else begin
      dout_negq <= dout_next;
    end
  end

  assign tdm_dout = dout_negq;
  assign tx_ack_tgl = tx_ack_q;
  assign rx_word = rx_held_q;
  assign rx_req_tgl = rx_req_q;

endmodule
