  // falling-edge launch at the converter and tdm_dout, through every local reset

  realtime tdm_fall_time = -1.0;

  always @(armed or test_mode)
    pin_check = armed && test_mode === 1'b0;

  always @(negedge rst_n)
    chip_reset_time = $realtime;

  always @(rst_n)
    chip_reset_low = rst_n !== 1'b1;

  always @(posedge clk)
    clk_rise_time = $realtime;

  always @(launch_faults)
    if (launch_faults > 0)
      fail(launch_fault);

  always @(sram_faults)
    if (sram_faults > 0)
      fail(sram_fault);

  always @(negedge tdm_bclk)
    tdm_fall_time = $realtime;

  // The soc samples tdm_dout at the rising edge, so it may change only at the falling edge. An
  // edge in the same time step may be seen after the change, so the change is judged 1 ps later.
  always @(tdm_dout)
    if (pin_check)
      fork
        judge_dout_change($realtime);
      join_none

  task automatic judge_dout_change(input realtime changed);
    #1ps;
    if (changed != tdm_fall_time && changed != chip_reset_time && !chip_reset_low)
      fail($sformatf("tdm_dout changed to %b %0.1f ns after a falling edge of tdm_bclk, with tdm_bclk %b", tdm_dout,
                     (changed - tdm_fall_time) / 1ns, tdm_bclk));
  endtask

  // core reset with rcv_strobe held high by a strobe in every converter cycle: rcv_strobe and
  // rcv_data fall at a falling edge, and no receiver word follows without a strobe
  task automatic core_reset_in_strobes(input string what);
    logic [31:0] ctrl = CTRL_RUN | CTRL_AFE_ENABLE;
    longint unsigned last_strobe;
    int extra;
    ctrl_write(ctrl);
    rcv_count = 0;
    pair_index = 0;
    pair_count = case_strobes;
    rcv_armed = 1'b1;
    strobe_period = 1;
    wait_ns(2000.0 + real'($urandom % 2083) * 0.1);
    ctrl_write(ctrl | CTRL_SOFT_RESET);
    strobe_period = 0;
    last_strobe = strobe_cycle[pair_index - 1];
    wait_ns(1000.0);
    ctrl_write(ctrl);
    wait_ns(6000.0);
    extra = 0;
    for (int i = 0; i < int'(rcv_count) && i < RCV_DEPTH; i++)
      if (rcv_cycle[i] > last_strobe + 4)
        extra++;
    if (extra > 0)
      fail($sformatf("%s: %0d receiver strobes came after the last converter strobe", what, extra));
    rcv_armed = 1'b0;
  endtask

  // CTRL.tdm_enable cleared while a bit of 1 goes out: the last bit of the write is held until the
  // soc has sampled a 1 as bit 31 of slot 0, so that the port reset takes hold in the bits after it
  task automatic tdm_clear_on_one(input string what);
    logic [31:0] value;
    logic [31:0] sampled;
    bit exercised = 1'b0;
    int ones;
    for (int attempt = 0; attempt < 8 && !exercised; attempt++) begin
      value = ctrl_value & ~CTRL_TDM_ENABLE;
      tdm_check_on = 1'b0;
      spi_open();
      spi_bits(32'h02, 8, sampled);
      spi_bits({16'h0000, ADDR_CTRL}, 16, sampled);
      spi_bits(value >> 1, 31, sampled);
      spi_mosi = value[0];
      forever begin
        @(posedge tdm_bclk);
        if (soc_pos == 0 && tdm_dout === 1'b1)
          break;
      end
      wait_ns(spi_half_ns);
      spi_sclk = 1'b1;
      spi_rises++;
      spi_rise_time = $realtime;
      ctrl_value = value;
      wait_ns(spi_half_ns);
      spi_sclk = 1'b0;
      spi_close();

      // a 1 in each of the next two bits spans the synchronizer delay of the enable
      ones = 0;
      for (int k = 0; k < 3; k++) begin
        @(posedge tdm_bclk);
        if (k < 2 && tdm_dout === 1'b1)
          ones++;
      end
      exercised = ones == 2;
      tdm_zero_check = 1'b1;
      ctrl_write(ctrl_value | CTRL_TDM_ENABLE);
      tdm_zero_check = 1'b0;
      tdm_fsync_soon(3);
      tdm_resync(1);
      wait_frames(3);
    end
    if (!exercised)
      fail($sformatf("%s: no attempt cleared the enable while 1s went out, the check is too weak", what));
  endtask
