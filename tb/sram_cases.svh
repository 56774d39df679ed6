  // chip resets at random points between clk edges, in host memory writes and in passes; only the
  // word in flight may change

  task automatic window_write_resets();
    int first;
    int data_bit;
    real offset;
    bit seen_old;
    logic [31:0] old_words [8];
    logic [31:0] new_words [8];
    string what;
    for (int k = 0; k < 6; k++) begin
      first = 512 + 64 + 16 * k;
      for (int i = 0; i < 8; i++) begin
        old_words[i] = shadow_mem[first + i];
        new_words[i] = ~old_words[i];
        burst[i] = new_words[i];
      end
      data_bit = $urandom % 256;
      offset = real'($urandom % 1000) * period_ns / 1000.0;
      what = $sformatf("chip reset %0.2f ns after data bit %0d of a window burst write at 0x%04h", offset, data_bit,
                       mem_addr(first));
      reset_at_rise(spi_rises + 25 + data_bit, offset, 20.0);
      spi_write(mem_addr(first), 8);
      ctrl_value = '0;
      mix_log_add(1'b0, din_slot0[31:16]);
      expect_reg(ADDR_ID, ID_VALUE, '1, {what, ": first frame after it"});
      spi_read(mem_addr(first), 8);
      seen_old = 1'b0;
      for (int i = 0; i < 8; i++) begin
        if (burst[i] !== old_words[i] && burst[i] !== new_words[i])
          fail($sformatf("%s: 0x%04h reads 0x%08h, neither 0x%08h nor 0x%08h", what, mem_addr(first + i), burst[i],
                         old_words[i], new_words[i]));
        else if (seen_old && burst[i] !== old_words[i])
          fail($sformatf("%s: 0x%04h was written after an earlier word of the burst was not", what, mem_addr(first + i)));
        seen_old |= burst[i] === old_words[i];
        shadow_mem[first + i] = burst[i];
      end
    end
    verify_memories(512, 1023, "window memory after chip resets in burst writes");
  endtask

  task automatic pass_resets();
    string what;
    for (int k = 0; k < 3; k++) begin
      int cycles = 560 + $urandom % 1100;
      real fraction = real'($urandom % 1000) / 1000.0;
      what = $sformatf("chip reset %0.3f cycles into a hop", real'(cycles) + fraction);
      start_epoch(CTRL_STREAM, 4, 2);
      tdm_check_on = 1'b0;
      wait (busy === 1'b0);
      @(posedge busy);
      wait_clk(cycles);
      wait_ns(fraction * period_ns);
      chip_reset(20.0);
      rcv_armed = 1'b0;
      strobe_period = 0;
      first_frame_after_chip_reset(what);
    end
    midreset_restart("chip resets in passes");
    halt("chip resets in passes");
  endtask
