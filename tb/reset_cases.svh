  // chip and core resets in the middle of host, hop, tdm and converter activity

  localparam logic [31:0] MIDRESET_IRQ_EN = 32'h00000A00;

  // flat index of a host memory word away from the ends of what load_memories writes
  function automatic int midreset_word(input int memory, input int point);
    case (memory)
      0: return 2 + point % 8;
      1: return 512 + 40 + 23 * point;
      2: return 1024 + 2 + 3 * point;
      default: return 1280 + 2 + 7 * point;
    endcase
  endfunction

  // one word of each memory; the first of these frames is the first one allowed after a reset
  task automatic midreset_memories(input int salt, input string what);
    int index;
    for (int memory = 0; memory < 4; memory++) begin
      index = midreset_word(memory, salt % 18);
      verify_memories(index, index, {what, ": memory read back"});
    end
  endtask

  // registers after the ring clear, with irq following STATUS and IRQ_EN
  task automatic midreset_registers(input logic [31:0] ctrl, input logic [31:0] irq_en, input logic [31:0] entry,
                                    input logic [31:0] status_mask, input string what);
    logic [31:0] expected [9] = '{ID_VALUE, ctrl, STATUS_CLEAR_DONE, irq_en, entry, 32'h0, 32'h0, 32'h0, 32'h0};
    logic [31:0] mask [9] = '{32'hFFFFFFFF, 32'hFFFFFFFF, status_mask, 32'hFFFFFFFF, 32'hFFFFFFFF, 32'hFFFFFFFF,
                              32'hFFFFFFFF, 32'hFFFFFFFF, 32'hFFFFFFFF};
    wait_clk(700);
    spi_read(ADDR_ID, 9);
    for (int k = 0; k < 9; k++)
      if ((burst[k] & mask[k]) !== (expected[k] & mask[k]))
        fail($sformatf("%s: register 0x%04h reads 0x%08h after the clear, expected 0x%08h (mask 0x%08h)",
                       what, k, burst[k], expected[k], mask[k]));
    if (busy !== 1'b0 || irq !== |(burst[2][11:8] & burst[3][11:8]))
      fail($sformatf("%s: busy %b irq %b with STATUS 0x%08h and IRQ_EN 0x%08h", what, busy, irq, burst[2], burst[3]));
  endtask

  // stream from pair 0 as after power-up; pairs before the first due hop come every converter
  // cycle, and hop 1 is released whole by pair 95
  task automatic midreset_restart(input string what);
    reg_write(ADDR_HOP_ENTRY, case_expect[4]);
    reg_write(ADDR_IRQ_EN, MIDRESET_IRQ_EN);
    later_first = 31;
    later_period = 4;
    start_epoch(CTRL_STREAM, 1, 2);
    check_epoch(96, {what, ": first hop after it"});
  endtask

  // after a chip reset: memories in the first frame, converter and tdm silent, registers cleared
  task automatic midreset_after_chip(input realtime reset_time, input int salt, input bit restart, input string what);
    tdm_check_on = 1'b0;
    tdm_zero_check = 1'b1;
    wait_ns(4.0 * period_ns);
    midreset_memories(salt, what);
    check_zero_words(reset_time, what);
    midreset_registers(32'h0, 32'h0, 32'h0, '1, what);
    tdm_zero_check = 1'b0;
    if (restart)
      midreset_restart(what);
  endtask

  // after a core reset, released with the sequencer halted so that the memories can be read
  task automatic midreset_after_core(input realtime words_after, input int salt, input string what);
    logic [31:0] ctrl = CTRL_AFE_ENABLE | CTRL_TDM_ENABLE;
    strobe_period = 0;
    ctrl_write(ctrl);
    midreset_memories(salt, what);
    check_zero_words(words_after, what);
    // sticky bits keep what the stream before set
    midreset_registers(ctrl, MIDRESET_IRQ_EN, case_expect[4], STATUS_HOST_ERROR | 32'h7, what);
    tdm_check_on = 1'b0;
    midreset_restart(what);
  endtask

  // a CTRL write whose last rising edge of SCLK waits for an event: mode 0 is offset clk cycles
  // into the next hop, mode 1 the soc reaching bit offset of its frame, mode 2 offset ns after a
  // converter strobe
  task automatic midreset_ctrl_on(input logic [31:0] value, input int mode, input int offset, output realtime sclk_edge);
    logic [31:0] sampled;
    int unsigned index;
    ctrl_value = value;
    spi_open();
    spi_bits(32'h02, 8, sampled);
    spi_bits({16'h0000, ADDR_CTRL}, 16, sampled);
    spi_bits(value >> 1, 31, sampled);
    spi_mosi = value[0];
    case (mode)
      0: begin
        wait (busy === 1'b0);
        @(posedge busy);
        wait_clk(offset);
      end
      1: begin
        @(negedge tdm_bclk);
        wait (soc_pos == offset);
      end
      default: begin
        index = pair_index;
        wait (pair_index != index);
        wait_ns(real'(offset));
      end
    endcase
    wait_ns(spi_half_ns);
    spi_sclk = 1'b1;
    spi_rises++;
    spi_rise_time = $realtime;
    sclk_edge = $realtime;
    wait_ns(spi_half_ns);
    spi_sclk = 1'b0;
    spi_close();
    mix_log_add(value[4], din_slot0[31:16]);
  endtask

  // one write word whose bit 0 is clocked in at a falling edge of clk, midway between rising edges,
  // with a chip reset of width_ns asserted cycles clk periods after that SCLK edge
  task automatic midreset_write_cut(input logic [15:0] addr, input logic [31:0] value, input int cycles,
                                    input real width_ns);
    logic [31:0] sampled;
    realtime release_time;
    spi_open();
    spi_bits(32'h02, 8, sampled);
    spi_bits({16'h0000, addr}, 16, sampled);
    spi_bits(value >> 1, 31, sampled);
    spi_mosi = value[0];
    wait_ns(spi_half_ns);
    @(negedge clk);
    reset_at_rise(spi_rises + 1, real'(cycles) * period_ns, width_ns);
    spi_sclk = 1'b1;
    spi_rises++;
    spi_rise_time = $realtime;
    release_time = $realtime + (real'(cycles) * period_ns + width_ns) * 1ns;
    wait_ns(spi_half_ns);
    spi_sclk = 1'b0;
    spi_close();
    ctrl_value = '0;
    mix_log_add(1'b0, din_slot0[31:16]);
    // spi_cs_n stays high for 4 clk cycles after the release
    if ($realtime < release_time + 4.0 * period_ns * 1ns)
      #(release_time + 4.0 * period_ns * 1ns - $realtime);
  endtask

  // host write against the chip reset: the word lands at the sixth clk edge after its bit 0
  task automatic midreset_write_sweep();
    int point = 0;
    int memories;
    int memory;
    int index;
    real width;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] expected;
    string what;
    for (int cycles = 2; cycles <= 8; cycles++) begin
      memories = cycles == 5 || cycles == 6 ? 4 : 2;
      for (int k = 0; k < memories; k++) begin
        memory = memories == 4 ? k : (cycles + k) % 4;
        width = k % 2 == 0 ? 20.0 : 60.0;
        index = midreset_word(memory, point);
        old_value = shadow_mem[index];
        new_value = ~old_value & mem_mask(index);
        expected = cycles >= 6 ? new_value : old_value;
        what = $sformatf("chip reset of %0.0f ns %0d clk cycles after bit 0 of a write to 0x%04h",
                         width, cycles, mem_addr(index));
        midreset_write_cut(mem_addr(index), new_value, cycles, width);
        spi_read(mem_addr(index - 1), 3);
        if (burst[1] !== expected)
          fail($sformatf("%s: reads 0x%08h, expected the %s word 0x%08h", what, burst[1],
                         cycles >= 6 ? "new" : "old", expected));
        if (burst[0] !== shadow_mem[index - 1] || burst[2] !== shadow_mem[index + 1])
          fail($sformatf("%s: neighbours read 0x%08h 0x%08h, expected 0x%08h 0x%08h", what, burst[0], burst[2],
                         shadow_mem[index - 1], shadow_mem[index + 1]));
        shadow_mem[index] = burst[1];
        point++;
      end
    end
  endtask

  // midreset: chip and core resets in a hop's butterfly pass, a host write and read, a tdm frame,
  // a converter word and a ring clear, each followed by the checks of a power-up reset
  task automatic run_midreset();
    realtime reset_time;
    realtime sclk_edge;
    logic [31:0] saved [4];
    int index;
    watchdog_ns = 10.0e6;
    first_reset();
    read_case("workload");
    load_memories();

    // chip reset in a memory read burst: spi_miso 0 from the next bit, memory unchanged
    index = 512 + 200;
    reset_at_rise(spi_rises + 72, 25.0, 20.0);
    spi_read(mem_addr(index), 4);
    reset_time = reset_pulse_time;
    ctrl_value = '0;
    mix_log_add(1'b0, din_slot0[31:16]);
    for (int k = 0; k < 4; k++)
      saved[k] = burst[k];
    if (saved[0] !== shadow_mem[index] || saved[1][31:24] !== shadow_mem[index + 1][31:24])
      fail($sformatf("chip reset in a read: bits before it read 0x%08h 0x%02h, expected 0x%08h 0x%02h",
                     saved[0], saved[1][31:24], shadow_mem[index], shadow_mem[index + 1][31:24]));
    if (saved[1][23:0] !== 24'h0 || saved[2] !== 32'h0 || saved[3] !== 32'h0)
      fail($sformatf("chip reset in a read: spi_miso gave 0x%06h 0x%08h 0x%08h after it", saved[1][23:0], saved[2], saved[3]));
    verify_memories(index - 1, index + 4, "chip reset in a read: memory read back");
    midreset_after_chip(reset_time, 1, 1'b0, "chip reset in a read");

    // chip reset in a host write, then the words that landed are put back for the hops
    midreset_write_sweep();
    midreset_registers(32'h0, 32'h0, 32'h0, '1, "chip resets in a write");
    load_memories();
    midreset_restart("chip resets in a write");

    // chip reset in an inverse pass
    wait (busy === 1'b0);
    @(posedge busy);
    wait_clk(1600);
    @(negedge clk);
    reset_time = $realtime;
    chip_reset(20.0);
    midreset_after_chip(reset_time, 2, 1'b1, "chip reset in a butterfly pass");

    // chip reset in slot 0 of a tdm frame, longer than its minimum
    @(negedge tdm_bclk);
    wait (soc_pos == 20);
    wait_ns(tdm_period_ns * 0.5);
    reset_time = $realtime;
    chip_reset(60.0);
    midreset_after_chip(reset_time, 3, 1'b1, "chip reset in a tdm frame");

    // chip reset after a converter strobe is taken and before its receiver word
    index = pair_index;
    wait (pair_index != index);
    wait_ns(250.0);
    reset_time = $realtime;
    chip_reset(20.0);
    midreset_after_chip(reset_time, 4, 1'b0, "chip reset in a converter word");

    // chip reset 2 us into the ring clear of the start
    reg_write(ADDR_IRQ_EN, MIDRESET_IRQ_EN);
    strobe_period = 0;
    reset_at_rise(spi_rises + 56, 2000.0, 20.0);
    ctrl_write(CTRL_STREAM);
    wait (pulse_armed == 1'b0);
    reset_time = reset_pulse_time;
    ctrl_value = '0;
    mix_log_add(1'b0, din_slot0[31:16]);
    midreset_after_chip(reset_time, 5, 1'b1, "chip reset in a ring clear");

    // core reset in a forward pass
    midreset_ctrl_on(CTRL_STREAM | CTRL_SOFT_RESET, 0, 740, sclk_edge);
    midreset_after_core(sclk_edge + 250ns, 6, "core reset in a butterfly pass");

    // core reset in slot 1 of a tdm frame
    midreset_ctrl_on(CTRL_STREAM | CTRL_SOFT_RESET, 1, 44, sclk_edge);
    midreset_after_core(sclk_edge + 250ns, 7, "core reset in a tdm frame");

    // core reset after a converter strobe is taken; strobes go on through it
    midreset_ctrl_on(CTRL_STREAM | CTRL_SOFT_RESET, 2, 150, sclk_edge);
    wait_ns(2000.0);
    midreset_after_core(sclk_edge + 250ns, 8, "core reset in a converter word");
    halt("midreset");

    // chip resets between clk edges in host writes and in passes
    window_write_resets();
    load_memories();
    pass_resets();

    // core reset with rcv_strobe high
    core_reset_in_strobes("core reset with a strobe in every converter cycle");
    halt("midreset");
  endtask
