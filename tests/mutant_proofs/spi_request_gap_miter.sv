module miter (
  input  logic        clk,
  input  logic        rst_frame_n,
  input  logic        rst_hold_n,
  input  logic        spi_mosi,
  input  logic [31:0] rd_word,
  input  logic        rd_ack_tgl
);
  logic req_tgl;

  // clk is spi_clk here
  spi_slave u_spi (
    .spi_clk    (clk),
    .rst_frame_n(rst_frame_n),
    .rst_hold_n (rst_hold_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (),
    .req_addr   (),
    .req_wdata  (),
    .req_we     (),
    .req_tgl    (req_tgl),
    .rd_word    (rd_word),
    .rd_ack_tgl (rd_ack_tgl)
  );

  // clk_rst holds the frame reset through every chip reset
  always_comb begin
    if (!rst_hold_n) begin
      assume (!rst_frame_n);
    end
  end

  // edges since req_tgl last changed
  logic       tgl_last = 1'b0;
  logic [2:0] tgl_age = 3'd7;

  always_ff @(posedge clk) begin
    tgl_last <= req_tgl;
    if (req_tgl != tgl_last) begin
      tgl_age <= 3'd0;
    end else if (tgl_age != 3'd7) begin
      tgl_age <= tgl_age + 3'd1;
    end
  end

  // A request comes eight SCLK edges at least after the last change of req_tgl, which
  // may be the chip reset's. That change is no request, since the reset clears the host
  // bridge as well.
  always_comb begin
    if (req_tgl != tgl_last && rst_hold_n) begin
      assert (tgl_age == 3'd7);
    end
  end

endmodule
