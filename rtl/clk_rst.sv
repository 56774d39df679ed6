module clk_rst (
  input  logic clk_pad,
  input  logic rst_n_pad,
  input  logic test_mode,
  input  logic scan_en,
  input  logic spi_sclk_pad,
  input  logic spi_cs_n_pad,
  input  logic tdm_bclk_pad,
  input  logic soft_reset,
  input  logic tdm_enable,
  input  logic en_dp,
  input  logic en_seq,
  input  logic en_mac,
  input  logic en_host,
  output logic clk_free,
  output logic clk_dp,
  output logic clk_seq,
  output logic clk_mac,
  output logic clk_host,
  output logic adc_clk,
  output logic afe_clk,
  output logic spi_clk,
  output logic tdm_clk,
  output logic rst_chip_n,
  output logic rst_core_n,
  output logic rst_sram_n,
  output logic rst_spi_frame_n,
  output logic rst_tdm_n,
  output logic rst_tdm_port_n
);

  logic [3:0] divider_count_q;
  logic       divider_q;
  logic       test_mode_n;
  logic       core_reset_n_q;
  logic       sram_reset_n_q;
  logic       cs_high_sync;
  logic       spi_released_q;
  logic       spi_release_pulse_q;
  logic       tdm_enable_sync;

  assign clk_free = clk_pad;

  // root clock gates
  clock_gate u_gate_dp (
    .clk    (clk_pad),
    .enable (en_dp),
    .scan_en(scan_en),
    .gclk   (clk_dp)
  );

  clock_gate u_gate_seq (
    .clk    (clk_pad),
    .enable (en_seq),
    .scan_en(scan_en),
    .gclk   (clk_seq)
  );

  clock_gate u_gate_mac (
    .clk    (clk_pad),
    .enable (en_mac),
    .scan_en(scan_en),
    .gclk   (clk_mac)
  );

  clock_gate u_gate_host (
    .clk    (clk_pad),
    .enable (en_host),
    .scan_en(scan_en),
    .gclk   (clk_host)
  );

  // chip reset on clk
  reset_sync u_reset_chip (
    .clk       (clk_pad),
    .rst_n     (rst_n_pad),
    .test_mode (test_mode),
    .rst_sync_n(rst_chip_n)
  );

  // converter clock, divide by 24
  always_ff @(posedge clk_pad or negedge rst_chip_n) begin
    if (!rst_chip_n) begin
      divider_count_q <= 4'd0;
      divider_q <= 1'b0;
    end else if (divider_count_q == 4'd11) begin
      divider_count_q <= 4'd0;
      divider_q <= !divider_q;
    end else begin
      divider_count_q <= divider_count_q + 4'd1;
    end
  end

  // test clock muxes
  clock_mux u_mux_adc (
    .clk0   (divider_q),
    .clk1   (clk_pad),
    .select (test_mode),
    .clk_out(adc_clk)
  );

  clock_mux u_mux_spi (
    .clk0   (spi_sclk_pad),
    .clk1   (clk_pad),
    .select (test_mode),
    .clk_out(spi_clk)
  );

  clock_mux u_mux_tdm (
    .clk0   (tdm_bclk_pad),
    .clk1   (clk_pad),
    .select (test_mode),
    .clk_out(tdm_clk)
  );

  // the converter is not scanned, so its clock pin is held low in test
  assign test_mode_n = !test_mode;

  sg13g2_and2_1 u_afe_clk_and (
    .A(divider_q),
    .B(test_mode_n),
    .X(afe_clk)
  );

  // core reset
  always_ff @(posedge clk_pad or negedge rst_chip_n) begin
    if (!rst_chip_n) begin
      core_reset_n_q <= 1'b0;
    end else begin
      core_reset_n_q <= !soft_reset;
    end
  end

  assign rst_core_n = test_mode ? rst_n_pad : core_reset_n_q;

  // SRAM port reset
  // The registers that drive SRAM pins take the core reset from this copy, which has no
  // asynchronous reset, so that a chip reset changes those pins only just after a clk edge.
  // rst_chip_n stays low for two edges after rst_n rises, so the copy is low at an edge of
  // every chip reset.
  always_ff @(posedge clk_pad) begin
    sram_reset_n_q <= rst_chip_n && !soft_reset;
  end

  assign rst_sram_n = test_mode ? rst_n_pad : sram_reset_n_q;

  // spi frame reset, locked after a chip reset until spi_cs_n is seen high
  sync_2ff u_sync_cs (
    .clk  (clk_pad),
    .rst_n(rst_chip_n),
    .d    (spi_cs_n_pad),
    .q    (cs_high_sync)
  );

  always_ff @(posedge clk_pad or negedge rst_chip_n) begin
    if (!rst_chip_n) begin
      spi_released_q <= 1'b0;
      spi_release_pulse_q <= 1'b0;
    end else begin
      spi_released_q <= spi_released_q || cs_high_sync;
      spi_release_pulse_q <= cs_high_sync && !spi_released_q;
    end
  end

  // the frame reset is lifted for one cycle at the release, while sclk is idle, so that it falls
  // after every chip reset and a simulation from an unknown state also clears the frame logic
  assign rst_spi_frame_n = test_mode ? rst_n_pad
                         : spi_released_q && (!spi_cs_n_pad || spi_release_pulse_q);

  // tdm resets
  reset_sync u_reset_tdm (
    .clk       (tdm_clk),
    .rst_n     (rst_n_pad),
    .test_mode (test_mode),
    .rst_sync_n(rst_tdm_n)
  );

  sync_2ff u_sync_tdm_enable (
    .clk  (tdm_clk),
    .rst_n(rst_tdm_n),
    .d    (tdm_enable),
    .q    (tdm_enable_sync)
  );

  assign rst_tdm_port_n = test_mode ? rst_n_pad : tdm_enable_sync;

endmodule
