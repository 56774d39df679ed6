module wola_chip (
  input  wire clk,
  input  wire rst_n,
  input  wire spi_sclk,
  input  wire spi_cs_n,
  input  wire spi_mosi,
  output wire spi_miso,
  input  wire tdm_bclk,
  input  wire tdm_fsync,
  input  wire tdm_din,
  output wire tdm_dout,
  output wire irq,
  output wire busy,
  input  wire prog_sel,
  input  wire mute_n,
  input  wire test_mode,
  input  wire scan_en,
  input  wire scan_in0,
  input  wire scan_in1,
  input  wire scan_in2,
  input  wire scan_in3,
  output wire scan_out0,
  output wire scan_out1,
  output wire scan_out2,
  output wire scan_out3,
  inout  wire mic0_p,
  inout  wire mic0_n,
  inout  wire mic1_p,
  inout  wire mic1_n,
  inout  wire vref,
  inout  wire mic_bias,
  inout  wire rcv_p,
  inout  wire rcv_n,
  inout  wire avdd,
  inout  wire avss
);

  wire        clk_core;
  wire        rst_n_core;
  wire        spi_sclk_core;
  wire        spi_cs_n_core;
  wire        spi_mosi_core;
  wire        spi_miso_core;
  wire        tdm_bclk_core;
  wire        tdm_fsync_core;
  wire        tdm_din_core;
  wire        tdm_dout_core;
  wire        irq_core;
  wire        busy_core;
  wire        prog_sel_core;
  wire        mute_n_core;
  wire        test_mode_core;
  wire        scan_en_core;
  wire [3:0]  scan_in_core;
  wire [3:0]  scan_out_core;
  wire        afe_clk;
  wire        afe_enable;
  wire [15:0] afe_mic0;
  wire [15:0] afe_mic1;
  wire        afe_mic_strobe;
  wire [15:0] afe_rcv;
  wire        afe_rcv_strobe;

  // microphone inputs behind each pad's series resistor and secondary diodes
  wire        afe_mic0_p;
  wire        afe_mic0_n;
  wire        afe_mic1_p;
  wire        afe_mic1_n;

  // south, west to east
  (* keep *)
  sg13g2_IOPadAnalog u_pad_mic0_p (
    .pad   (mic0_p),
    .padres(afe_mic0_p)
  );

  (* keep *)
  sg13g2_IOPadAnalog u_pad_mic0_n (
    .pad   (mic0_n),
    .padres(afe_mic0_n)
  );

  (* keep *)
  sg13g2_IOPadAnalog u_pad_mic1_p (
    .pad   (mic1_p),
    .padres(afe_mic1_p)
  );

  (* keep *)
  sg13g2_IOPadAnalog u_pad_mic1_n (
    .pad   (mic1_n),
    .padres(afe_mic1_n)
  );

  (* keep *)
  sg13g2_IOPadAnalog u_pad_south_avdd0 (
    .pad   (avdd),
    .padres()
  );

  (* keep *)
  sg13g2_IOPadAnalog u_pad_south_avss0 (
    .pad   (avss),
    .padres()
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_south_vdd0 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_south_iovss0 ();

  sg13g2_IOPadOut16mA u_pad_scan_out0 (
    .pad(scan_out0),
    .c2p(scan_out_core[0])
  );

  sg13g2_IOPadOut16mA u_pad_scan_out1 (
    .pad(scan_out1),
    .c2p(scan_out_core[1])
  );

  (* keep *)
  sg13g2_IOPadVss u_pad_south_vss0 ();

  sg13g2_IOPadOut16mA u_pad_scan_out2 (
    .pad(scan_out2),
    .c2p(scan_out_core[2])
  );

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_south_iovdd0 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_south_vdd1 ();

  // east, south to north
  sg13g2_IOPadOut16mA u_pad_scan_out3 (
    .pad(scan_out3),
    .c2p(scan_out_core[3])
  );

  (* keep *)
  sg13g2_IOPadVss u_pad_east_vss0 ();

  sg13g2_IOPadIn u_pad_spi_sclk (
    .pad(spi_sclk),
    .p2c(spi_sclk_core)
  );

  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad(spi_cs_n),
    .p2c(spi_cs_n_core)
  );

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_east_iovdd0 ();

  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad(spi_mosi),
    .p2c(spi_mosi_core)
  );

  sg13g2_IOPadOut16mA u_pad_spi_miso (
    .pad(spi_miso),
    .c2p(spi_miso_core)
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_east_vdd0 ();

  sg13g2_IOPadIn u_pad_tdm_bclk (
    .pad(tdm_bclk),
    .p2c(tdm_bclk_core)
  );

  sg13g2_IOPadIn u_pad_tdm_fsync (
    .pad(tdm_fsync),
    .p2c(tdm_fsync_core)
  );

  (* keep *)
  sg13g2_IOPadIOVss u_pad_east_iovss0 ();

  sg13g2_IOPadIn u_pad_tdm_din (
    .pad(tdm_din),
    .p2c(tdm_din_core)
  );

  sg13g2_IOPadOut16mA u_pad_tdm_dout (
    .pad(tdm_dout),
    .c2p(tdm_dout_core)
  );

  (* keep *)
  sg13g2_IOPadVss u_pad_east_vss1 ();

  // north, east to west
  sg13g2_IOPadOut16mA u_pad_irq (
    .pad(irq),
    .c2p(irq_core)
  );

  sg13g2_IOPadOut16mA u_pad_busy (
    .pad(busy),
    .c2p(busy_core)
  );

  (* keep *)
  sg13g2_IOPadIOVss u_pad_north_iovss0 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_north_vdd0 ();

  sg13g2_IOPadIn u_pad_mute_n (
    .pad(mute_n),
    .p2c(mute_n_core)
  );

  sg13g2_IOPadIn u_pad_prog_sel (
    .pad(prog_sel),
    .p2c(prog_sel_core)
  );

  sg13g2_IOPadIn u_pad_clk (
    .pad(clk),
    .p2c(clk_core)
  );

  (* keep *)
  sg13g2_IOPadVss u_pad_north_vss0 ();

  sg13g2_IOPadIn u_pad_rst_n (
    .pad(rst_n),
    .p2c(rst_n_core)
  );

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_north_iovdd0 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_north_vdd1 ();

  sg13g2_IOPadIn u_pad_test_mode (
    .pad(test_mode),
    .p2c(test_mode_core)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad(scan_en),
    .p2c(scan_en_core)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_scan_in3 (
    .pad(scan_in3),
    .p2c(scan_in_core[3])
  );

  // west, north to south
  (* keep *)
  sg13g2_IOPadVss u_pad_west_vss0 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_west_iovss0 ();

  (* keep *)
  sg13g2_IOPadIn u_pad_scan_in2 (
    .pad(scan_in2),
    .p2c(scan_in_core[2])
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_west_vdd0 ();

  (* keep *)
  sg13g2_IOPadIn u_pad_scan_in1 (
    .pad(scan_in1),
    .p2c(scan_in_core[1])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_scan_in0 (
    .pad(scan_in0),
    .p2c(scan_in_core[0])
  );

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_west_iovdd0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_west_vss1 ();

  (* keep *)
  sg13g2_IOPadAnalog u_pad_west_avss0 (
    .pad   (avss),
    .padres()
  );

  (* keep *)
  sg13g2_IOPadAnalog u_pad_west_avdd0 (
    .pad   (avdd),
    .padres()
  );

  (* keep *)
  sg13g2_IOPadAnalog u_pad_vref (
    .pad   (vref),
    .padres()
  );

  (* keep *)
  sg13g2_IOPadAnalog u_pad_mic_bias (
    .pad   (mic_bias),
    .padres()
  );

  (* keep *)
  sg13g2_IOPadAnalog u_pad_rcv_n (
    .pad   (rcv_n),
    .padres()
  );

  (* keep *)
  sg13g2_IOPadAnalog u_pad_rcv_p (
    .pad   (rcv_p),
    .padres()
  );
  // converter; its supply pins join the avdd and avss nets in the flow
  afe u_afe (
    .clk       (afe_clk),
    .enable    (afe_enable),
    .mic0_data (afe_mic0),
    .mic1_data (afe_mic1),
    .mic_strobe(afe_mic_strobe),
    .rcv_data  (afe_rcv),
    .rcv_strobe(afe_rcv_strobe),
    .mic0_p    (afe_mic0_p),
    .mic0_n    (afe_mic0_n),
    .mic1_p    (afe_mic1_p),
    .mic1_n    (afe_mic1_n),
    .vref      (vref),
    .mic_bias  (mic_bias),
    .rcv_p     (rcv_p),
    .rcv_n     (rcv_n)
  );

  // core
  wola_core u_core (
    .clk           (clk_core),
    .rst_n         (rst_n_core),
    .test_mode     (test_mode_core),
    .scan_en       (scan_en_core),
    .scan_in       (scan_in_core),
    .scan_out      (scan_out_core),
    .spi_sclk      (spi_sclk_core),
    .spi_cs_n      (spi_cs_n_core),
    .spi_mosi      (spi_mosi_core),
    .spi_miso      (spi_miso_core),
    .tdm_bclk      (tdm_bclk_core),
    .tdm_fsync     (tdm_fsync_core),
    .tdm_din       (tdm_din_core),
    .tdm_dout      (tdm_dout_core),
    .irq           (irq_core),
    .busy          (busy_core),
    .prog_sel      (prog_sel_core),
    .mute_n        (mute_n_core),
    .afe_clk       (afe_clk),
    .afe_enable    (afe_enable),
    .afe_mic0      (afe_mic0),
    .afe_mic1      (afe_mic1),
    .afe_mic_strobe(afe_mic_strobe),
    .afe_rcv       (afe_rcv),
    .afe_rcv_strobe(afe_rcv_strobe)
  );

endmodule
